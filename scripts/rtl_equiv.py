#!/usr/bin/env python3
"""Formal check that changed RTL modules keep the outputs of a reference commit."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The kit's clock gate, read as a black box. Its cells are replaced by enables below.
GATE_CELL = "ICGx1_ASAP7_75t_R"
GATE_STUB = f"""(* blackbox *)
module {GATE_CELL} (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule
"""

INDUCTION_DEPTH = 4


class CheckError(Exception):
    pass


class UnprovenError(CheckError):
    pass


def run(command, log, cwd=ROOT):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def git_show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"reference {commit}:{path} is not in this clone: {result.stderr.strip()}")
    return result.stdout


# Reference sources
def reference_sources(commit, folder):
    design = json.loads(git_show(commit, "design.json"))
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for name in design["files"]:
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(git_show(commit, name))
        files.append(str(target))
    return files


def current_sources():
    design = json.loads((ROOT / "design.json").read_text())
    return [str(ROOT / name) for name in design["files"]]


# Elaboration
def elaborate(module, files, stub, name, folder):
    rtlil = folder / f"{name}.il"
    script = folder / f"{name}.ys"
    script.write_text("\n".join([
        f"read_slang {stub} {' '.join(files)} --top {module} -D SYNTHESIS",
        f"hierarchy -top {module}",
        "proc",
        "setattr -mod -unset keep_hierarchy",
        "flatten",
        "opt_clean",
        f"rename {module} {name}",
        f"write_rtlil {rtlil}",
        "",
    ]))
    if run(["yosys", "-q", "-s", str(script)], folder / f"{name}_read.log") != 0:
        raise CheckError(f"{module}: yosys could not read the {name} sources, see {folder / (name + '_read.log')}")
    return rtlil


# Clock gates to enables
# Each flop behind a gate becomes a flop on the gate's clock whose enable is the gate's
# ENA or SE, which is what the latch-based cell does within one clock.
def module_block(lines, name):
    start = lines.index(f"module \\{name}")
    while start > 0 and lines[start - 1].startswith("attribute "):
        start -= 1
    end = lines.index("end", start)
    return lines[start:end + 1]


def parse_cells(lines):
    cells = []
    index = 0
    while index < len(lines):
        match = re.match(r"  cell (\S+) (\S+)$", lines[index])
        if match:
            end = lines.index("  end", index)
            ports = {}
            for body in lines[index + 1:end]:
                port = re.match(r"    connect \\(\S+) (.+)$", body)
                if port:
                    ports[port.group(1)] = port.group(2).strip()
            cells.append({"type": match.group(1), "name": match.group(2), "start": index,
                          "end": end, "ports": ports})
            index = end
        index += 1
    return cells


def signals(expression):
    return set(re.findall(r"[\\$][^\s{}]+", expression))


def gates_to_enables(rtlil, name):
    lines = module_block(rtlil.read_text().splitlines(), name.split()[-1])
    cells = parse_cells(lines)
    gates = {cell["ports"]["GCLK"]: cell for cell in cells if cell["type"] == "\\" + GATE_CELL}
    port_wires = {match.group(1) for match in
                  (re.match(r"  wire .*(?:input|output|inout) \d+ (\S+)$", line) for line in lines) if match}

    for clock, gate in gates.items():
        if gate["ports"]["CLK"] in gates:
            raise CheckError(f"{name}: clock gate {gate['name']} sits behind another gate")
        if clock in port_wires:
            raise CheckError(f"{name}: gated clock {clock} is a port")

    flop_types = {"$dff": "$dffe", "$adff": "$adffe"}
    roots = set()
    edits = {}
    added_wires = []
    added = []
    for cell in cells:
        for port, signal in cell["ports"].items():
            reads_gate = signals(signal) & set(gates)
            allowed = (port == "CLK" and cell["type"] in flop_types) or \
                (port == "GCLK" and cell["type"] == "\\" + GATE_CELL)
            if reads_gate and not allowed:
                raise CheckError(f"{name}: gated clock reaches {cell['name']} pin {port}")

        clock = cell["ports"].get("CLK")
        if clock is None or cell["type"] == "\\" + GATE_CELL:
            continue
        if cell["type"] not in flop_types:
            raise CheckError(f"{name}: {cell['type']} {cell['name']} is not a plain flop")
        if clock not in gates:
            roots.add(clock)
            continue
        gate = gates[clock]
        roots.add(gate["ports"]["CLK"])
        enable = f"$gate_enable${len(edits)}"
        added_wires.append(f"  wire {enable}")
        added += [
            f"  cell $or {enable}$or",
            "    parameter \\A_SIGNED 0",
            "    parameter \\B_SIGNED 0",
            "    parameter \\A_WIDTH 1",
            "    parameter \\B_WIDTH 1",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {gate['ports']['ENA']}",
            f"    connect \\B {gate['ports']['SE']}",
            f"    connect \\Y {enable}",
            "  end",
        ]
        body = []
        for line in lines[cell["start"]:cell["end"]]:
            if line.startswith("    connect \\CLK "):
                line = f"    connect \\CLK {gate['ports']['CLK']}"
            body.append(line)
        body[0] = body[0].replace(cell["type"], flop_types[cell["type"]], 1)
        body[1:1] = ["    parameter \\EN_POLARITY 1"]
        body += [f"    connect \\EN {enable}", "  end"]
        edits[cell["start"]] = (cell["end"], body)
    if len(roots) > 1:
        raise CheckError(f"{name}: flops on more than one clock ({', '.join(sorted(roots))})")

    gate_lines = set()
    for gate in gates.values():
        first = gate["start"]
        while lines[first - 1].startswith("  attribute "):
            first -= 1
        gate_lines.update(range(first, gate["end"] + 1))
    output = []
    index = 0
    while index < len(lines) - 1:
        if index in edits:
            end, body = edits[index]
            output += body
            index = end
        elif index not in gate_lines:
            output.append(lines[index])
            if lines[index].startswith("module "):
                output += added_wires
        index += 1
    output += added + ["end"]
    rtlil.write_text("\n".join(output) + "\n")
    return len(edits), len(gates)


def ports(rtlil):
    found = set()
    for line in rtlil.read_text().splitlines():
        match = re.match(r"  wire (?:width (\d+) )?(input|output|inout) \d+ (\S+)$", line)
        if match:
            found.add((match.group(3), match.group(2), int(match.group(1) or 1)))
    return found


# Replicated registers: a gate wire NAME_copy pairs bit by bit with the one-bit NAME of gold
def copy_pairs(gold, gate):
    gold_wires = {}
    for line in gold.read_text().splitlines():
        match = re.match(r"\s*wire (?:width (\d+) )?(?:\S+ \d+ )?\\(\S+)$", line)
        if match:
            gold_wires[match.group(2)] = int(match.group(1) or 1)
    pairs = []
    for line in gate.read_text().splitlines():
        match = re.match(r"\s*wire (?:width (\d+) )?(?:\S+ \d+ )?\\(\S+)_copy$", line)
        if match and gold_wires.get(match.group(2)) == 1:
            width = int(match.group(1) or 1)
            pairs += [(match.group(2), f"{match.group(2)}_copy_gate[{bit}]") for bit in range(width)]
    return pairs


def check_module(module, gold_files, gate_files, folder):
    folder.mkdir(parents=True, exist_ok=True)
    stub = folder / "clock_gate_stub.sv"
    stub.write_text(GATE_STUB)

    gold = elaborate(module, gold_files, stub, "gold", folder)
    gate = elaborate(module, gate_files, stub, "gate", folder)
    gold_flops, gold_gates = gates_to_enables(gold, f"{module} gold")
    gate_flops, gate_gates = gates_to_enables(gate, f"{module} gate")
    print(f"{module}: {gold_gates} clock gates, {gold_flops} gated flop groups as enables "
          f"(gold), {gate_gates} and {gate_flops} (gate)")
    if ports(gold) != ports(gate):
        raise CheckError(f"{module}: ports differ from the reference")

    # Registers pair by name and every point is proved by induction over pairs of
    # matching states, the state after reset among them. Any unproven point fails.
    pairs = copy_pairs(gold, gate)
    lines = [
        f"read_rtlil {gold}",
        f"read_rtlil {gate}",
        "dffunmap",
        "opt_clean",
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "cd equiv",
    ]
    lines += [f"equiv_add \\{left}_gold \\{right}" for left, right in pairs]
    lines += [
        "cd ..",
        "opt_clean",
        f"equiv_simple -seq {INDUCTION_DEPTH}",
        f"equiv_induct -seq {INDUCTION_DEPTH}",
        "tee -o " + str(folder / "status.txt") + " equiv_status",
        "equiv_status -assert",
        "",
    ]
    script = folder / "equiv.ys"
    script.write_text("\n".join(lines))
    log = folder / "equiv.log"
    status = run(["yosys", "-s", str(script)], log)
    summary = ""
    if (folder / "status.txt").exists():
        text = (folder / "status.txt").read_text()
        found = re.search(r"Found (\d+) \$equiv cells", text)
        proven = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
        if found and proven:
            summary = f"{found.group(1)} points, {proven.group(1)} proven, {proven.group(2)} unproven"
            if int(found.group(1)) == 0:
                raise CheckError(f"{module}: no points to compare")
    if summary and not summary.endswith(" 0 unproven"):
        raise UnprovenError(f"{module}: not proven ({summary}), see {log}")
    if status != 0 or not summary:
        raise CheckError(f"{module}: yosys stopped ({summary or 'no status'}), see {log}")
    print(f"{module}: {len(pairs)} register copies paired, {summary}")


def check(reference, out, modules, mutant=None):
    if out.exists():
        shutil.rmtree(out)
    results = {}
    try:
        gold_files = reference_sources(reference, out / "reference")
        gate_files = current_sources()
        if mutant:
            source = (ROOT / mutant["file"]).read_text()
            if source.count(mutant["old"]) != 1:
                raise CheckError(f"mutant {mutant['name']}: its text occurs {source.count(mutant['old'])} "
                                 f"times in {mutant['file']}, not once")
            copy = out / "mutant" / mutant["file"]
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(source.replace(mutant["old"], mutant["new"]))
            gate_files = [str(copy) if name == str(ROOT / mutant["file"]) else name for name in gate_files]
            print(f"mutant {mutant['name']}: '{mutant['old']}' -> '{mutant['new']}' in {mutant['file']}")
    except CheckError as error:
        print(f"FAIL {error}")
        return None

    for module in modules:
        try:
            check_module(module, gold_files, gate_files, out / module)
            print(f"PASS {module}")
            results[module] = "pass"
        except UnprovenError as error:
            print(f"FAIL {error}")
            results[module] = "unproven"
        except CheckError as error:
            print(f"FAIL {error}")
            results[module] = "error"
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="commit of the reference RTL")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--selftest", help="mutant list; each mutant must fail the check")
    parser.add_argument("modules", nargs="*")
    args = parser.parse_args()
    out = Path(args.out).resolve()

    if args.selftest:
        mutants = json.loads(Path(args.selftest).read_text())
        if not mutants:
            print(f"FAIL no mutants in {args.selftest}")
            return 1
        failed = 0
        for mutant in mutants:
            results = check(args.reference, out / mutant["name"], [mutant["module"]], mutant)
            # Only an unproven point counts: a mutant that cannot be read proves nothing
            if results and results[mutant["module"]] == "unproven":
                print(f"pass {mutant['name']}: the check failed on the mutant")
            else:
                print(f"FAIL {mutant['name']}: the check did not find the mutant")
                failed += 1
        print(f"rtl equivalence selftest: {len(mutants) - failed} of {len(mutants)} mutants caught")
        return 1 if failed else 0

    if not args.modules:
        print("FAIL no modules to check")
        return 1
    results = check(args.reference, out, args.modules)
    if results is None:
        return 1
    failed = [module for module, result in results.items() if result != "pass"]
    print(f"rtl equivalence to {args.reference}: {len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
