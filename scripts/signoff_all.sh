#!/usr/bin/env bash
# Sign-off of the final database: the signoff command for each configuration, then the project's own checks and reports
set -u
cd "$(dirname "$0")/.."

final=${FINAL:-6_final}
final_db=build/flow/$final.odb
log_dir=build/signoff_all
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

python3 scripts/checkout_stamp.py | tee "$log_dir/checkout.txt"
configs=${SIGNOFF_CONFIGS:-aulla_ftm}
build_config=${BUILD_CONFIG:-aulla_ftm}
grade=0
case " $configs " in *" aulla_ftm-1g1 "*) grade=1 ;; esac
[ "$grade" = 1 ] && step design-grade make design-grade-check

# The sign-off command's verdicts
# aulla_ftm judges the database at 1000 ps and aulla_ftm-1g1 at 909 ps, one
# after the other and each into its own folder. Only SIGNOFF PASS is signed
# off, and OPEN passes this step with every miss listed in signoff/pending.
# SIGNOFF_RECORD=1 writes each configuration's rows of runs/signoff.csv, so
# the logs after the first run say that the checkout is clean apart from it.
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
for config in $configs; do
    step "signoff-$config" signoff run "signoff/$config.toml" -j "${SIGNOFF_CORES:-8}" -D final="$final" \
        --out "build/signoff/$config" "${record[@]}"
    grep -E "^SIGNOFF " "$log_dir/signoff-$config.log" | tail -n 1
    [ "${SIGNOFF_RECORD:-0}" = 1 ] && export CHECKOUT_RUN_WROTE=runs/signoff.csv
done

step xcheck make xcheck
step scan-shift make scan-shift SCAN_DB="$final_db"
step slvt-share make slvt-share SLVT_DB="$final_db"
step utilization make utilization UTILIZATION_DB="$final_db"

# Power of the workload at both speeds, when both configurations ran
[ "$grade" = 1 ] && step power-table make power-table POWER_SOURCE="$final"

# IR map at the build's clock, with the SRAM figures scaled by the clock
# ratio, from the power table of the configuration at that clock
case $build_config in
    aulla_ftm-1g1) clock_ghz=1.1 ;;
    *) clock_ghz=1.0 ;;
esac
step ir-map make ir-map IR_SOURCE="$final" IR_CLOCK_GHZ=$clock_ghz \
    IR_SIGNOFF_DIR="$PWD/build/signoff/$build_config"

# Timing tables at each configuration's period, with the extraction of the
# run that judged the database at that period. Only the SDC reads
# CORE_PERIOD here.
for config in $configs; do
    case $config in
        aulla_ftm-1g1) period=909 ;;
        *) period=1000 ;;
    esac
    step "timing-tables-$period" make timing-tables TIMING_SOURCE="$final" CORE_PERIOD=$period \
        SIGNOFF_DIR="$PWD/build/signoff/$config"
done

step pictures make pictures PICTURE_SOURCE="$final"

[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
