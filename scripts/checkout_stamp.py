#!/usr/bin/env python3
"""Commit and state of the checkout, for the first line of a run's reports."""
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def git(*args):
    result = subprocess.run(["git", "-C", str(ROOT), *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"checkout-stamp: FAIL, git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def stamp():
    commit = git("rev-parse", "--short=7", "HEAD").strip()
    changed = sorted(line[3:] for line in git("status", "--porcelain", "--untracked-files=all").splitlines())

    # CHECKOUT_RUN_WROTE names the tree files that the run itself writes, such as
    # the run table of a sign-off record
    wrote = set(os.environ.get("CHECKOUT_RUN_WROTE", "").split())
    own = [name for name in changed if name in wrote]
    other = [name for name in changed if name not in wrote]
    if other:
        return f"commit {commit}-dirty, changed: {' '.join(other)}"
    if own:
        return f"commit {commit}, clean apart from {' '.join(own)}, which the sign-off record of this run wrote"
    return f"commit {commit}, clean checkout"


if __name__ == "__main__":
    print(stamp())
    sys.exit(0)
