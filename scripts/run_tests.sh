#!/bin/bash
# runs the project's tests in order; every step runs, and the script fails
# if any of them failed
set -u
cd "$(dirname "$0")/.."
mkdir -p build/tests

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/tests/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# sign-off: lock, design and the bench at both levels
step lock signoff lock
step function-corr signoff run signoff/corr.toml --only "$SIGNOFF_FUNCTION" --out build/signoff/ci_corr
step function-brachium signoff run signoff/brachium.toml --only "$SIGNOFF_FUNCTION" --out build/signoff/ci_brachium

# partition flow through placement, its checks and the equivalence of the
# globally placed netlist with the RTL
step flow-corr make ci-flow
step early-corr signoff run signoff/corr.toml --early build/corr/global.def --out build/signoff/ci_corr_early

# top synthesis, its early constraint check, and both levels placed; the
# top is placed against the routed partition's views, its only views
step synth-brachium make synth-brachium
step reset-race make check-reset-race
step early-brachium signoff run signoff/brachium.toml --early build/brachium/synth.v --out build/signoff/ci_brachium_early
step place make place-corr views-corr-final place-brachium

# floorplan and scan targets on the placed levels, and the checker's own
# failure on bad inputs
step floorplan-corr make check-floorplan-corr
step floorplan-brachium make check-floorplan-brachium
step floorplan-selftest make check-floorplan-selftest

# no functional macro path through BIST logic, on both synthesized levels
step macro-paths make check-macro-paths

for name in ${CHECK_SELFTESTS:-}; do
    step "$name" make "$name"
done

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
