#!/usr/bin/env python3
"""Static IR drop of a placed or routed database, as a map and the worst instances of each rail."""

import argparse
import csv
import os
import struct
import subprocess
import sys
import textwrap
import tomllib
import zlib
from pathlib import Path

from checkout_stamp import stamp

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SUPPLY_V = 0.7
SPEC_CLOCK_GHZ = 1.0

# PSM reads ohms a square and ohms a cut. The kit gives them as set_layer_rc lines in kohm a um
# of minimum-width wire, so each is scaled by its layer's width here, as sign-off does.
ANALYSIS = r"""
read_db {odb}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach rc_file {{{rc_files}}} {{
  set rc [open $rc_file]
  foreach line [split [read $rc] \n] {{
    if {{[regexp {{set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)}} $line -> kind name kohms]}} {{
      set layer [$tech findLayer $name]
      set ohms [expr {{$kohms * 1000.0}}]
      if {{$kind eq "layer"}} {{
        set ohms [expr {{$ohms * [ord::dbu_to_microns [$layer getWidth]]}}]
      }}
      $layer setResistance $ohms
    }}
  }}
  close $rc
}}
set_pdnsim_net_voltage -net VDD -voltage {volts}
set_pdnsim_net_voltage -net VSS -voltage 0
set power [open {power}]
foreach line [split [read $power] \n] {{
  if {{$line ne ""}} {{
    lassign [split $line \t] name watts
    psm::set_inst_power [$block findInst $name] [sta::cmd_scene] $watts
  }}
}}
close $power
foreach net {{VDD VSS}} {{
  analyze_power_grid -net $net -voltage_file {out}/$net.voltage.csv
}}
"""


def instance_power(args, odb, folder, macro_mw):
    """Watts per instance: the sign-off power table if given, else the cell total spread by area."""
    listing = folder / "instances.txt"
    script = folder / "instances.tcl"
    script.write_text(f"""read_db {odb}
set out [open {listing} w]
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  puts $out "[$inst getName]\\t[$master getName]\\t[$master isBlock]\\t[$master getType]\\t[expr {{[$master getWidth] * [$master getHeight]}}]"
}}
close $out
""")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                   check=True, stdout=subprocess.DEVNULL)
    instances = [line.split("\t") for line in listing.read_text().splitlines()]
    watts = {}
    if args.power_table:
        table = read_power_table(args.power_table)
        missing = [name for name, *_ in instances if name.replace("\\", "") not in table]
        if missing:
            raise SystemExit(f"{args.power_table}: {len(missing)} instances of {odb.name} have no power, "
                             f"{missing[0]} among them; the table is of another database")
        for name, master, block, kind, area in instances:
            watts[name] = table[name.replace("\\", "")]
    else:
        logic = [(name, float(area)) for name, master, block, kind, area in instances
                 if block == "0" and kind == "CORE"]
        total = sum(area for _, area in logic)
        for name, area in logic:
            watts[name] = args.cell_mw * 1e-3 * area / total
    # The specification's load: each SRAM draws its fixed figure alone, in place of the kit model's
    # placeholder. Sign-off's load: the fixed figure added to the placeholder, as sign-off adds it.
    for name, master, block, kind, area in instances:
        if master in macro_mw:
            base = watts.get(name, 0.0) if args.load == "signoff" else 0.0
            watts[name] = base + macro_mw[master] * 1e-3
    masters = {name.replace("\\", ""): master for name, master, *_ in instances}
    return {name: value * args.scale for name, value in watts.items() if value > 0}, masters


def read_power_table(path):
    """Total watts per instance from sign-off's power table, by its header."""
    lines = path.read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if "instance" not in header or "total_w" not in header:
        raise SystemExit(f"{path}:1: the header names no 'instance' and 'total_w' columns")
    name_column, total_column = header.index("instance"), header.index("total_w")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            table[fields[name_column]] = float(fields[total_column])
        except (IndexError, ValueError):
            raise SystemExit(f"{path}:{number}: no power in '{line}'")
    if not table:
        raise SystemExit(f"{path}: no instances")
    return table


def worst_table(args, odb, masters, macro_mw, total_mw, limit, worst_by_net):
    """The worst instances of each rail as a reStructuredText table, marked as an estimate."""
    if args.power_table:
        source = (f"the workload's power of each cell from sign-off "
                  f"({args.power_table.parent.parent.name}/{args.power_table.parent.name}/{args.power_table.name})")
    else:
        source = f"{args.cell_mw:g} mW of cell power spread over the cells by area, since no workload power was given"
    macros = " and ".join(f"{milliwatts:.3g} mW for each {master}" for master, milliwatts in macro_mw.items())
    if args.load == "signoff":
        title = f"Static IR drop of {odb.stem} at {args.scale:g} times sign-off's load at {args.clock_ghz:g} GHz"
        load = (f"This is sign-off's load: each SRAM draws the placeholder power of the kit's Liberty model, "
                f"as the power table gives it, plus the specification's fixed {macros}, as sign-off adds them. "
                 "These are the locked figures, whatever the clock.")
    else:
        title = (f"Static IR drop of {odb.stem} at {args.scale:g} times the specification's peak load at "
                 f"{args.clock_ghz:g} GHz")
        load = (f"This is the specification's load: each SRAM draws its fixed {macros} alone, active every "
                f"cycle, in place of the placeholder power of the kit's Liberty model.")
        if args.macro_scale != 1.0:
            load += (f" These are the locked figures times {args.macro_scale:.3g}, the ratio of this clock to the "
                     f"specification's {SPEC_CLOCK_GHZ:g} GHz, since the SRAMs have no model that follows the clock.")
    text = (f"These figures are an estimate, because the SRAMs have no power model of their own. {load} "
            f"The cells draw {source}. Everything is scaled by {args.scale:g}, which gives "
            f"{total_mw:.1f} mW, and the limit is {limit:.2f}% of the {SUPPLY_V:g} V supply on each rail. "
            f"Each table lists the {args.rows} instances with the largest drop among those that draw power, "
            "at their supply pin (x and y in um from the die's origin). The map of each rail runs from white "
            "for no drop to red at the limit "
            "and dark red beyond it. Grey marks where no standard cell sits, which covers the macros.")
    text += f" The table was made in a checkout at {stamp()}."
    lines = [title, "=" * len(title), "", *textwrap.wrap(text, 100), ""]
    header = ("Rank", "Instance", "Cell", "Drop (mV)", f"% of {SUPPLY_V:g} V", "x (um)", "y (um)")
    for net, (worst, worst_rows) in worst_by_net.items():
        rows = [(str(rank), f"``{name}``", f"``{masters[name]}``",
                 f"{1e3 * row['drop']:.2f}", f"{100 * row['drop'] / SUPPLY_V:.2f}",
                 f"{float(row['X location']):.2f}", f"{float(row['Y location']):.2f}")
                for rank, (name, row) in enumerate(worst_rows, 1)]
        widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
        rule = "  ".join("=" * width for width in widths)
        lines += [net, "-" * len(net), "",
                  f"The largest drop on {net} is {1e3 * worst:.2f} mV ({100 * worst / SUPPLY_V:.2f}%).", "",
                  rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
        lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
        lines += [rule, ""]
    return "\n".join(lines)


def write_png(path, cells, columns, rows, zoom=8):
    """Drop from white (none) to red (the limit), dark red beyond it, grey where no cell sits."""
    lines = []
    for row in reversed(range(rows)):
        line = b""
        for column in range(columns):
            share = cells.get((column, row))
            if share is None:
                pixel = (60, 60, 60)
            elif share > 1:
                pixel = (120, 0, 0)
            else:
                pixel = (255, int(255 * (1 - share)), int(255 * (1 - share)))
            line += bytes(pixel) * zoom
        lines += [b"\x00" + line] * zoom

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", zoom * columns, zoom * rows, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(b"".join(lines)))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", type=Path)
    parser.add_argument("--power-table", type=Path, help="sign-off power/instances.tsv")
    parser.add_argument("--cell-mw", type=float, default=60.0, help="cell power at peak without a table")
    parser.add_argument("--scale", type=float, default=1.25, help="multiple of peak power")
    parser.add_argument("--load", choices=("spec", "signoff"), default="spec",
                        help="SRAM power: the specification's fixed figure alone (spec), or added to the "
                             "power table's figure as sign-off adds it (signoff)")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "ir")
    parser.add_argument("--bin", type=float, default=5.0, help="map cell, um")
    parser.add_argument("--clock-ghz", type=float, default=SPEC_CLOCK_GHZ,
                        help="core clock of the power table; at the specification's load the SRAM figures "
                             "scale with it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--rows", type=int, default=10, help="worst instances a rail in the table")
    parser.add_argument("--table", type=Path, help="table of the worst instances (default OUT/ir_worst.rst)")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    odb = args.odb.resolve()
    limits = tomllib.loads((ROOT / "signoff" / "aulla_ftm.limits.toml").read_text())

    # SRAM figures
    # The locked figures are of the specification's 1.0 GHz. The specification's load scales them with the
    # clock, and sign-off's load keeps them, as sign-off's own ir check does.
    args.macro_scale = args.clock_ghz / SPEC_CLOCK_GHZ if args.load == "spec" else 1.0
    macro_mw = {master: milliwatts * args.macro_scale for master, milliwatts in limits["power"]["macro_mw"].items()}
    watts, masters = instance_power(args, odb, args.out, macro_mw)
    power = args.out / "power.txt"
    power.write_text("".join(f"{name}\t{value!r}\n" for name, value in watts.items()))
    rc_files = [PLATFORM / "setRC.tcl", ROOT / "flow" / "scripts" / "supply_rc.tcl"]
    script = args.out / "analysis.tcl"
    script.write_text(ANALYSIS.format(odb=odb, rc_files=" ".join(map(str, rc_files)), volts=SUPPLY_V,
                                      power=power, out=args.out))
    log = args.out / "analysis.log"
    with open(log, "w") as stream:
        subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(script)],
                       check=True, stdout=stream, stderr=subprocess.STDOUT)

    limit = limits["limits"]["ir_drop_pct"] * args.scale
    total_mw = sum(watts.values()) * 1e3
    print(f"{args.load} load at {args.clock_ghz:g} GHz, SRAMs at "
          f"{', '.join(f'{value:.3g}' for value in macro_mw.values())} mW: {total_mw:.1f} mW ({args.scale:g} x peak), limit {limit:.2f}%")
    failed = False
    worst_by_net = {}
    powered = {name.replace("\\", "") for name in watts}
    for net in ("VDD", "VSS"):
        voltages = args.out / f"{net}.voltage.csv"
        if not voltages.exists():
            raise SystemExit(f"no voltages for {net}; see {log}")
        rows = list(csv.DictReader(voltages.open()))
        if not rows:
            raise SystemExit(f"no voltages for {net}; see {log}")
        for row in rows:
            volts = float(row["Voltage"])
            row["drop"] = SUPPLY_V - volts if net == "VDD" else volts
        rows.sort(key=lambda row: row["drop"], reverse=True)

        # Worst supply pin of each instance that draws power
        instances = {}
        for row in rows:
            name = row["Instance"].replace("\\", "")
            if name in powered:
                instances.setdefault(name, row)
        worst_rows = list(instances.items())[:args.rows]
        if len(worst_rows) < args.rows:
            raise SystemExit(f"{voltages}: only {len(worst_rows)} instances that draw power have a voltage")
        worst_by_net[net] = (rows[0]["drop"], worst_rows)
        worst = 100 * rows[0]["drop"] / SUPPLY_V
        failed |= worst > limit
        print(f"\n{net}: worst {1e3 * rows[0]['drop']:.2f} mV ({worst:.2f}%)")
        print(f"{'instance':48} {'x um':>9} {'y um':>9} {'drop mV':>8} {'drop %':>7}")
        for name, row in worst_rows:
            print(f"{name:48} {float(row['X location']):9.2f} {float(row['Y location']):9.2f} "
                  f"{1e3 * row['drop']:8.2f} {100 * row['drop'] / SUPPLY_V:7.2f}")

        cells = {}
        for row in rows:
            key = (int(float(row["X location"]) // args.bin), int(float(row["Y location"]) // args.bin))
            cells[key] = max(cells.get(key, 0.0), 100 * row["drop"] / SUPPLY_V / limit)
        columns = max(key[0] for key in cells) + 1
        count = max(key[1] for key in cells) + 1
        write_png(args.out / f"{net}.png", cells, columns, count)

    table = args.table or args.out / "ir_worst.rst"
    table.write_text(worst_table(args, odb, masters, macro_mw, total_mw, limit, worst_by_net))
    print(f"\n{table}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
