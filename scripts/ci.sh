#!/usr/bin/env bash
# Continuous-integration checks, in order; prints a pass/fail tally
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

# Signed-off checks are run by signoff alone
step model make bench-model
step rtl-equiv make rtl-equiv
step rtl-equiv-selftest make rtl-equiv-selftest
step function signoff run signoff/aulla_ftm.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# The 1.1 GHz grade's configuration: its design file in step with design.json,
# and the bench at 909 ps
step design-grade make design-grade-check
step function-1g1 signoff run signoff/aulla_ftm-1g1.toml --only lock,design,bench --out build/ci/function-1g1

step flow make ci-flow NUM_CORES=8
step early signoff run signoff/aulla_ftm.toml --early build/flow/3_1_gplace.odb --out build/ci/early
step floorplan make check-floorplan
step floorplan-selftest make check-floorplan-selftest
step eco-timing-selftest make eco-timing-selftest

for name in function function-1g1 early; do
    if [ -f build/ci/$name.log ]; then
        grep -E "^SIGNOFF " build/ci/$name.log | tail -n 1 | sed "s/^/$name: /"
    fi
done
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
