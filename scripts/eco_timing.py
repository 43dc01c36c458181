#!/usr/bin/env python3
"""Decides whether the ECO round needs another round.

Reads the finish stage's slack tables of 6_eco (REPORTS_DIR/6_eco_MODE_timing.txt,
one line a corner) and exits 0 when every worst setup and hold slack is at least
zero, 1 when one is negative (another round), and 2 when a file is missing, a line
does not parse or a corner is absent, so that the round stops rather than pass.
"""
import re
import sys

LINE = re.compile(r"^(\S+) (slow|fast)\s+worst setup\s+(-?[0-9.]+) ps\s+TNS\s+(-?[0-9.]+) ps"
                  r"\s+worst hold\s+(-?[0-9.]+) ps\s+TNS\s+(-?[0-9.]+) ps$")


def main(paths):
    if not paths:
        print("eco-timing: FAIL, no slack table given")
        return 2
    misses = []
    for path in paths:
        try:
            lines = [line.rstrip("\n") for line in open(path) if line.strip()]
        except OSError as error:
            print(f"eco-timing: FAIL, {error}")
            return 2
        corners = set()
        for line in lines:
            match = LINE.match(line)
            if not match:
                print(f"eco-timing: FAIL, {path}: line not understood: {line}")
                return 2
            stage, corner, setup, _, hold, _ = match.groups()
            corners.add(corner)
            for kind, value in (("setup", float(setup)), ("hold", float(hold))):
                if value < 0:
                    misses.append(f"{stage} {corner} {kind} {value} ps")
        if corners != {"slow", "fast"}:
            print(f"eco-timing: FAIL, {path}: corners {sorted(corners)}, expected fast and slow")
            return 2
    if misses:
        print("eco-timing: another round for " + "; ".join(misses))
        return 1
    print("eco-timing: no setup or hold miss left")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
