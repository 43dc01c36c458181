#!/usr/bin/env python3
"""Writes or checks a speed grade's design file: design.json with the core clock at the grade's period."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def grade(text, clock, period_ns):
    """The design file's text with one clock's period and target set, every other byte kept."""
    pattern = re.compile(r'(\{"port": "%s", "period_ns": )[0-9.]+(, "target_ns": )[0-9.]+(\})' % re.escape(clock))
    matches = pattern.findall(text)
    if len(matches) != 1:
        raise SystemExit(f"design-grade: FAIL, {len(matches)} entries of clock {clock} in the form "
                         '{"port": ..., "period_ns": ..., "target_ns": ...}, not one')
    graded = pattern.sub(lambda match: f"{match[1]}{period_ns:g}{match[2]}{period_ns:g}{match[3]}", text)

    # The two files differ in that clock's period and target alone
    expected = json.loads(text)
    for entry in expected["clocks"]:
        if entry["port"] == clock:
            entry["period_ns"] = entry["target_ns"] = period_ns
    if json.loads(graded) != expected:
        raise SystemExit("design-grade: FAIL, the graded file differs in more than the clock")
    return graded


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=Path, default=ROOT / "design.json")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ps", type=int, required=True)
    parser.add_argument("--check", action="store_true", help="compare with OUT and write nothing")
    args = parser.parse_args()

    args.period_ns = args.period_ps / 1000
    graded = grade(args.source.read_text(), args.clock, args.period_ns)
    if not args.check:
        args.out.write_text(graded)
        print(f"design-grade: wrote {args.out.name}, {args.clock} at {args.period_ns:g} ns")
        return
    if not args.out.exists():
        sys.exit(f"design-grade: FAIL, {args.out} is missing")
    if args.out.read_text() != graded:
        sys.exit(f"design-grade: FAIL, {args.out.name} is not {args.source.name} with {args.clock} at "
                 f"{args.period_ns:g} ns; run make design-grade and commit it")
    print(f"design-grade: pass, {args.out.name} is {args.source.name} with {args.clock} at {args.period_ns:g} ns")


if __name__ == "__main__":
    main()
