#!/usr/bin/env python3
"""Hand-off timing tables of the final database, from one OpenROAD session per mode and corner."""

import argparse
import re
import textwrap
from pathlib import Path

from checkout_stamp import stamp

ROOT = Path(__file__).resolve().parent.parent
CLOCKS = ("clk", "hclk")
NUMBER = r"-?\d+\.\d"
SUMMARY = {
    "MODE": re.compile(r"MODE (\S+) CORNER (\S+)"),
    "PERIOD": re.compile(rf"PERIOD ({NUMBER})"),
    "DATABASE": re.compile(r"DATABASE (\S+)"),
    "PARASITICS": re.compile(r"PARASITICS (\S+)"),
    "SDC": re.compile(r"SDC (\S+)"),
    "UNTIMED": re.compile(r"UNTIMED (\d+)"),
    "CLOCK": re.compile(rf"CLOCK (\S+) SETUP ({NUMBER}) ({NUMBER}) (\d+) HOLD ({NUMBER}) ({NUMBER}) (\d+)"),
}
SLACK_HEADER = ("Mode", "Corner", "Clock", "Setup WNS", "Setup TNS", "Setup failing",
                "Hold WNS", "Hold TNS", "Hold failing")


def read_summary(path, mode, corner):
    """Figures of one session. Every line must parse, and every clock must be there."""
    if not path.exists():
        raise SystemExit(f"{path} is missing, so the session of {mode} at {corner} did not finish")
    facts = {"CLOCK": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key = line.split(" ", 1)[0]
        match = SUMMARY[key].fullmatch(line) if key in SUMMARY else None
        if match is None:
            raise SystemExit(f"{path}:{number}: no figures in '{line}'")
        if key == "CLOCK":
            facts["CLOCK"][match[1]] = match.groups()[1:]
        elif key == "MODE" and match.groups() != (mode, corner):
            raise SystemExit(f"{path}:{number}: the session was of {match[1]} at {match[2]}")
        else:
            facts[key] = match[1]
    missing = [key for key in SUMMARY if key not in facts] + [clock for clock in CLOCKS if clock not in facts["CLOCK"]]
    if missing:
        raise SystemExit(f"{path}: no line for {', '.join(missing)}")
    return facts


def worst_path(path):
    """The first path of a report_checks report, with each clock tree cut down to its first and last rows."""
    text = path.read_text() if path.exists() else ""
    start = text.find("Startpoint:")
    end = re.search(r"^ *-?\d+\.\d +slack \((VIOLATED|MET)\)$", text[start:], re.M) if start >= 0 else None
    header = re.search(r"^ *Cap +Slew +Delay +Time +Description$", text[start:], re.M) if start >= 0 else None
    if end is None or header is None or header.start() > end.start():
        raise SystemExit(f"{path}: no path with a column header and a slack line")
    lines = text[start:start + end.end()].splitlines()
    cap_end = header[0].index("Cap") + 3
    description = header[0].index("Description")

    trimmed = []
    tree = None
    for line in lines:
        if tree is None:
            trimmed.append(line.rstrip())
            if line.strip().endswith("clock source latency"):
                tree = []
            continue
        # The clock port row, then a row with a load for each cell of the tree,
        # and the register's clock pin without one
        if not tree or line[:cap_end].strip():
            tree.append(line.rstrip())
            continue
        if len(tree) > 3:
            tree = [tree[0], " " * description + f"({len(tree) - 2} clock tree cells left out)", tree[-1]]
        trimmed += tree + [line.rstrip()]
        tree = None
    if tree is not None:
        raise SystemExit(f"{path}: a clock tree ends without a register clock pin")
    return trimmed


def shown(path):
    """A path inside the checkout or its build folder, from the checkout's root."""
    path = Path(path)
    for folder, prefix in ((ROOT / "build").resolve(), Path("build")), (ROOT.resolve(), Path()):
        if path.is_relative_to(folder):
            return str(prefix / path.relative_to(folder))
    return str(path)


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    return [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule,
            *["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows], rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="the sessions' MODE_CORNER.summary, .setup.rpt and .hold.rpt")
    parser.add_argument("--source", required=True, help="name of the database, such as 6_eco")
    parser.add_argument("--period", type=float, required=True, help="core period in ps that func must have timed")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    sessions = []
    databases = set()
    slack_rows = []
    excerpts = []
    for mode in args.modes:
        for corner in args.corners:
            stem = args.folder / f"{mode}_{corner}"
            facts = read_summary(stem.with_suffix(".summary"), mode, corner)
            if mode == "func" and abs(float(facts["PERIOD"]) - args.period) > 0.05:
                raise SystemExit(f"{stem.with_suffix('.summary')}: clk was timed at {facts['PERIOD']} ps, "
                                 f"not {args.period:g}")
            parasitics = facts["PARASITICS"]
            sessions.append((mode, corner, "placement estimate" if parasitics == "estimate" else shown(parasitics),
                             facts["UNTIMED"]))
            databases.add(shown(facts["DATABASE"]))
            slack_rows += [(mode, corner, clock, *facts["CLOCK"][clock]) for clock in CLOCKS]
            excerpts += [(mode, corner, check, worst_path(stem.with_suffix(f".{check}.rpt")))
                         for check in ("setup", "hold")]

    checkout = stamp()
    if len(databases) != 1:
        raise SystemExit(f"the sessions timed {len(databases)} databases: {', '.join(sorted(databases))}")
    estimated = any(parasitics == "placement estimate" for _, _, parasitics, _ in sessions)

    title = f"Timing of {args.source} at {args.period:g} ps for hand-off (not a sign-off result)"
    paragraphs = [
        f"These tables give the slack of ``{databases.pop()}`` in both modes at every corner, with ``clk`` at "
        f"{args.period:g} ps in func, for the chip's team. They are a report, not a check. The ``signoff`` command judges timing, and nothing here says "
        "that the block passes.",
        "Each mode and corner had an OpenROAD session of its own with the corner's Liberty, propagated clocks "
        "and the SDC's 5% OCV. The mode's SDC was read after the parasitics, so that the port budgets count "
        "from the same mean-arrival register as in sign-off. The SRAMs have typical views only and carry the "
        "SDC's 10% derate, so paths through them are estimates. In shift the clock gates are held open, and "
        "OpenSTA would then pass no rising edge through them, so the sessions read the sequential libraries "
        "without the condition on the gates' falling arc and time the gated registers too.",
    ]
    if estimated:
        paragraphs.append("The parasitics were estimated from placement, because no extraction was given. These "
                          "figures only serve to develop the report and say nothing of the routed block.")
    paragraphs.append(f"The tables were made in a checkout at {checkout}. Slack and TNS are in ps, for "
                      "the endpoints that each clock captures, and the failing counts are of endpoints with "
                      "negative slack.")
    lines = [title, "=" * len(title), ""]
    for paragraph in paragraphs:
        lines += [*textwrap.wrap(paragraph, 100), ""]
    lines += ["Slack", "-----", ""]
    lines += table(SLACK_HEADER, slack_rows)
    lines += ["", "Each session's parasitics, and the endpoints that no constraint reached:", ""]
    lines += table(("Mode", "Corner", "Parasitics", "Unconstrained endpoints"), sessions)
    lines += ["", "Worst paths", "-----------", "",
              "These are the worst setup and hold paths of each mode and corner, from ``report_checks -format",
              "full_clock_expanded -fields {slew cap} -digits 1``, with the middle of each clock tree left out.",
              "The columns are capacitance (fF), slew (ps), delay (ps) and time (ps).", ""]
    for mode, corner, check, path in excerpts:
        heading = f"{mode} at {corner}, {check}"
        lines += [heading, "~" * len(heading), "", "::", ""]
        lines += [f"    {line}" if line else "" for line in path]
        lines += [""]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print("\n".join(table(SLACK_HEADER, slack_rows)))
    print(args.out)


if __name__ == "__main__":
    main()
