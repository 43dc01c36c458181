#!/usr/bin/env python3
"""Workload power of one database at each sign-off run's clock, from the runs' report.json."""

import argparse
import json
import sys
import textwrap
from pathlib import Path

from checkout_stamp import stamp
from timing_tables import shown, table

GROUPS = (("clock_power_mw", "Clock network"), ("sequential_power_mw", "Sequential cells"),
          ("combinational_power_mw", "Combinational cells"))
NEEDED = ("period_ns", "power_mw", "macro_power_mw", "workload_ns", *(name for name, _ in GROUPS))


def read_run(folder):
    """Verdict, figures and judged database of one sign-off run."""
    path = folder / "report.json"
    if not path.exists():
        raise SystemExit(f"power-table: FAIL, {shown(path)} is missing")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    missing = [name for name in NEEDED if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise SystemExit(f"power-table: FAIL, {shown(path)} has no {', '.join(missing)}")
    groups = sum(figures[name] for name, _ in GROUPS)
    cells = figures["power_mw"] - figures["macro_power_mw"] - figures.get("pad_power_mw", 0.0)
    if abs(groups - cells) > 0.01:
        raise SystemExit(f"power-table: FAIL, {shown(path)}: clock, sequential and combinational power add up to "
                         f"{groups:.3f} mW, and total less macros to {cells:.3f} mW")
    databases = sorted(f"{name} ({digest[:12]})" for name, digest in report.get("inputs", {}).items()
                       if name.endswith(".odb"))
    return {"name": report.get("name", folder.name), "verdict": report.get("verdict", "none"),
            "figures": figures, "cells": cells, "database": ", ".join(databases) or "not named"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", type=Path, nargs="+", help="sign-off output folders, each with report.json")
    parser.add_argument("--source", required=True, help="name of the database, such as 6_eco")
    parser.add_argument("--base-mw", type=float, required=True, help="standard-cell power of the last release")
    parser.add_argument("--base-period-ns", type=float, required=True, help="clock at which the bar applies")
    parser.add_argument("--rise-pct", type=float, required=True, help="allowed rise over --base-mw")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    runs = [read_run(folder) for folder in args.runs]
    barred = [run for run in runs if abs(run["figures"]["period_ns"] - args.base_period_ns) < 1e-6]
    if len(barred) != 1:
        raise SystemExit(f"power-table: FAIL, {len(barred)} runs at {args.base_period_ns:g} ns, not one")
    limit = args.base_mw * (1 + args.rise_pct / 100)
    cells = barred[0]["cells"]
    passed = cells <= limit
    verdict = (f"power-table: {'pass' if passed else 'FAIL'}, standard cells {cells:.2f} mW at "
               f"{1 / args.base_period_ns:.1f} GHz against at most {limit:.2f} mW ({args.rise_pct:g}% over "
               f"{args.base_mw:g} mW)")

    header = ("Figure", *(f"{run['name']}, {1 / run['figures']['period_ns']:.1f} GHz" for run in runs))
    rows = [(label, *(f"{run['figures'][name]:.2f} mW" for run in runs)) for name, label in GROUPS]
    rows.append(("Standard cells in all", *(f"{run['cells']:.2f} mW" for run in runs)))
    rows.append(("SRAMs (sign-off's load)", *(f"{run['figures']['macro_power_mw']:.2f} mW" for run in runs)))
    rows.append(("Block", *(f"{run['figures']['power_mw']:.2f} mW" for run in runs)))
    rows.append(("Workload length", *(f"{run['figures']['workload_ns']:.1f} ns" for run in runs)))
    ir_names = sorted({name for run in runs for name in run["figures"] if name.startswith("ir_")})
    for name in ir_names:
        rows.append((f"Sign-off's ``{name}``", *(f"{run['figures'][name]:.3g}" if name in run["figures"] else "none"
                                                   for run in runs)))
    rows.append(("Verdict", *(run["verdict"] for run in runs)))

    title = f"Workload power of {args.source} at each sign-off clock"
    text = (f"The figures come from sign-off's power check of each run (the workload on the final netlist at "
            f"TT, functional mode, with sign-off's extraction). Standard-cell power is the block's less the "
            f"SRAMs'. Sign-off's ir figures keep the locked SRAM figures (3.0 and 1.2 mW) at either clock, "
            f"which understate the SRAMs at 1.1 GHz, so the project's own IR map scales them by the clock ratio. "
            f"The bar is at most {args.rise_pct:g}% over {args.base_mw:g} mW at {1 / args.base_period_ns:.1f} GHz. "
            f"The table was made in a checkout at {stamp()}.")
    lines = [title, "=" * len(title), "", *textwrap.wrap(text, 100), ""]
    lines += table(header, rows)
    lines += ["", *(f"{run['name']} judged {run['database']}." for run in runs), "", verdict, ""]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print("\n".join(table(header, rows)))
    print(verdict)
    print(shown(args.out))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
