#!/usr/bin/env bash
# Sign-off of the metal revision: the signoff command on its own configuration, then the project's own checks
set -u
cd "$(dirname "$0")/.."

eco_db=build/eco/layout/6_eco.odb
log_dir=build/eco/signoff_all
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    python3 scripts/checkout_stamp.py >"$log_dir/$name.log"
    if "$@" >>"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/   | /'
    fi
}

# The sign-off command's verdict on the revision, with the base's 6_eco as the
# start of its frozen check. SIGNOFF_RECORD=1 writes its figures to
# runs/signoff.csv in the checkout, so the logs of the steps after it say that
# the checkout is clean apart from that file.
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
python3 scripts/checkout_stamp.py | tee "$log_dir/checkout.txt"
step signoff signoff run signoff/aulla_ftm-eco.toml -j "${SIGNOFF_CORES:-8}" "${record[@]}"
grep -E "^SIGNOFF " "$log_dir/signoff.log" | tail -n 1
[ "${SIGNOFF_RECORD:-0}" = 1 ] && export CHECKOUT_RUN_WROTE=runs/signoff.csv

# Own checks on the patched RTL and the revision's database
eco_rtl=$(python3 -c "import json; print(' '.join(json.load(open('build/eco/source/design.json'))['files']))")
step xcheck make xcheck CHECKS_RTL="$eco_rtl" XCHECK_DIR=build/eco/checks/xcheck
step scan-shift make scan-shift SCAN_DB="$eco_db" SCAN_DIR=build/eco/checks/scan-shift
step slvt-share make slvt-share SLVT_DB="$eco_db" SLVT_DIR=build/eco/checks/slvt-share
step spare-table make spare-table SPARE_SOURCE=eco
step gds-layers make eco-gds-layers
step views make eco-views

[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
