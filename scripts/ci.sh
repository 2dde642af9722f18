#!/bin/bash
# Runs every CI step in order, goes on after a failure, and ends with a count.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s"
    fi
}

# A sign-off run passes here when it ends PARTIAL (groups left out) or OPEN
# (every miss listed in signoff/pending); FAIL and ERROR end the step.
signoff_step() {
    local log=$1
    shift
    signoff "$@" > "$log" 2>&1
    local status=$?
    tail -n 25 "$log"
    [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

# A check on its bad input passes here when it fails with its own CHECK
# line, not for any other error.
must_fail() {
    local name=$1
    shift
    local output
    output=$("$@" 2>&1)
    local status=$?
    echo "$output" | tail -n 5
    [ $status -ne 0 ] && echo "$output" | grep -q "^CHECK $name FAIL"
}

mkdir -p build/ci

# PROJECT
# The lock is compared by every sign-off run below.
step model python3 model/test_model.py
step own-checks make --no-print-directory check-scripts check-spares-bad check-compare-lef-bad check-flow-gate check-flat-signoff-bad

# FUNCTION
step bench-top signoff_step build/ci/bench-top.log run signoff/psu.toml \
    --only lock,design,bench,coverage,mutants --out build/ci/bench-top
step bench-tile signoff_step build/ci/bench-tile.log run signoff/psu_tile.toml \
    --only lock,design,bench,coverage,mutants --out build/ci/bench-tile

# TILE FLOW, THROUGH DETAILED ROUTING
step flow-tile make --no-print-directory tile
step gate-tile python3 scripts/flow_gate.py psu_tile final
step early-tile signoff_step build/ci/early-tile.log run signoff/psu_tile.toml \
    --early build/psu_tile/place.def --out build/ci/early-tile
step equiv-tile make --no-print-directory equiv-tile

# TOP FLOW, THROUGH DETAILED ROUTING
step flow-top make --no-print-directory top
step gate-top python3 scripts/flow_gate.py psu final
step early-top signoff_step build/ci/early-top.log run signoff/psu.toml \
    --early build/psu/place.def --out build/ci/early-top
step equiv-top make --no-print-directory equiv-top

# REVISION 0x03 ECO, THROUGH ROUTING
# The metal-only edit on the top just built, its router gate, the sign-off's
# frozen check against that top and the equivalence with the patched RTL.
# The patched copy's bench, coverage and mutants take about a quarter of an
# hour more and run in make signoff, so that CI stays near half an hour.
step eco-source make --no-print-directory eco-source
step flow-eco make --no-print-directory eco
step gate-eco python3 scripts/flow_gate.py psu_cmd_done final
step frozen-eco signoff_step build/ci/frozen-eco.log run signoff/psu_cmd_done.toml \
    --only lock,frozen --out build/ci/frozen-eco
step equiv-eco make --no-print-directory equiv-eco
step equiv-eco-bad must_fail equiv_eco_bad make --no-print-directory equiv-eco-bad

# FLOORPLAN, SCAN AND OWN TARGETS
step floorplan make --no-print-directory check-floorplan check-spares check-floorplan-eco check-spares-eco \
    check-floorplan-eco-bad
step own-targets make -k --no-print-directory intertile-nets cell-mix-tile cell-mix-top array-skew \
    scan-shift-tile scan-shift-top xcheck-rtl xcheck-top scan-shift-eco xcheck-eco

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
