#!/bin/bash
# Runs every CI step, goes on after a failure, and ends with a count. The
# function steps and the layout steps run side by side, and each layout
# sign-off step runs beside the next stage of the flow.
set -u
cd "$(dirname "$0")/.."

STEPS=build/ci/steps
rm -rf "$STEPS"
mkdir -p "$STEPS"
started=$SECONDS
order=()

# A step writes its output to its own log and its verdict, time and start to
# a result file, so that steps can run in the background.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$STEPS/$name.log" 2>&1; then
        echo "passed $((SECONDS - start)) $((start - started))" > "$STEPS/$name.result"
    else
        echo "FAILED $((SECONDS - start)) $((start - started))" > "$STEPS/$name.result"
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

# PROJECT
# The lock is compared by every sign-off run below.
order+=(model own-checks)
step model python3 model/test_model.py
step own-checks make --no-print-directory check-scripts check-spares-bad check-compare-lef-bad check-flow-gate check-flat-signoff-bad

# FUNCTION
# Both levels run the same bench, each with its own draw of mutants, and the
# stray run with its source and the bench's bad copies follow the tile's. The
# cores are shared out so that the top's mutants, the longest step, keep eight
# and the flow eight, since the flow steps seldom use all of theirs. The reset
# check and the load idle check follow the stray run.
function_steps() {
    {
        step bench-top signoff_step build/ci/bench-top.log run -j 8 signoff/psu.toml \
            --only lock,design,bench --out build/ci/bench-top
        step mutants-top signoff_step build/ci/mutants-top.log run -j 8 signoff/psu.toml \
            --only coverage,mutants --out build/ci/mutants-top
    } &
    {
        step bench-tile signoff_step build/ci/bench-tile.log run -j 3 signoff/psu_tile.toml \
            --only lock,design,bench --out build/ci/bench-tile
        step mutants-tile signoff_step build/ci/mutants-tile.log run -j 3 signoff/psu_tile.toml \
            --only coverage,mutants --out build/ci/mutants-tile
        step bench-stray make --no-print-directory BENCH_JOBS=3 bench-stray bench-stray-bad
        step reset-check make --no-print-directory BENCH_JOBS=3 reset-check reset-check-old
        step load-idle make --no-print-directory BENCH_JOBS=3 load-idle load-idle-bad
    } &
    wait
}
order+=(bench-top mutants-top bench-tile mutants-tile bench-stray reset-check load-idle)

# LAYOUT, THROUGH DETAILED ROUTING
# The make steps run one after another, since they share stage stamps. The
# early sign-off runs only read what the flow wrote, so each goes on beside
# the make steps that follow it.
layout_steps() {
    step flow-tile make --no-print-directory tile
    step gate-tile python3 scripts/flow_gate.py psu_tile final
    step early-tile signoff_step build/ci/early-tile.log run -j 1 signoff/psu_tile.toml \
        --early build/psu_tile/place.def --out build/ci/early-tile &
    step equiv-tile make --no-print-directory equiv-tile

    step flow-top make --no-print-directory top
    step gate-top python3 scripts/flow_gate.py psu final
    step early-top signoff_step build/ci/early-top.log run -j 1 signoff/psu.toml \
        --early build/psu/place.def --out build/ci/early-top &
    step equiv-top make --no-print-directory equiv-top

    # Floorplan, scan and own targets
    step floorplan make --no-print-directory check-floorplan check-spares
    step own-targets make -k --no-print-directory intertile-nets cell-mix-tile cell-mix-top array-skew \
        scan-shift-tile scan-shift-top xcheck-rtl xcheck-top

    # The bad copies of revision 0x03's bound checks build the bench three
    # times. They need only the RTL, but run here, where the cores are free
    # by now, rather than after the tile's bench, which ends last.
    step bench-bounds make --no-print-directory BENCH_JOBS=3 bench-bounds-bad
    step reset-timing make --no-print-directory reset-timing
    step load-idle-gates make --no-print-directory BENCH_JOBS=3 load-idle-gates
    wait
}
order+=(flow-tile gate-tile early-tile equiv-tile flow-top gate-top early-top equiv-top floorplan own-targets
    bench-bounds reset-timing load-idle-gates)

function_steps &
layout_steps &
wait

# REPORT
passed=0
failed=0
failures=()
for name in "${order[@]}"; do
    echo "=== $name"
    cat "$STEPS/$name.log" 2>/dev/null
    if [ -f "$STEPS/$name.result" ]; then
        read -r verdict seconds offset < "$STEPS/$name.result"
    else
        verdict=FAILED seconds=0 offset=0
        echo "no result"
    fi
    echo "--- $name $verdict in $seconds s, started at $offset s"
    if [ "$verdict" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed in $((SECONDS - started)) s"
[ $failed -eq 0 ]
