#!/usr/bin/env bash
# checks run on every landing; each step's log goes to build/ci
set -uo pipefail
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

# a step records its exit status and seconds in build/ci/NAME.status
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name started"
    "$@" > "build/ci/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "build/ci/$name.status"
    echo "== $name ended"
}

# The sign-off function checks and the flow through placement share nothing,
# so they run side by side: 8 cores for sign-off, 6 for the flow.
(
    step signoff_function signoff run signoff/quetta.toml --only lock,design,bench,mutants,coverage -j 8 \
        --out build/signoff/ci
    step model_agreement python3 scripts/check_model_agreement.py build/signoff/ci
) &
(
    step model make model
    step xcheck make xcheck
    step xcheck_bad make xcheck-bad
    step eco_bench make eco-bench
    step eco_model make eco-model
) &
(
    step flow make flow-ci FLOW_THREADS=6
    step flow_checks_bad make check-ci-bad check-floorplan-bad &
    step scan_shift make scan-sim &
    step scan_shift_bad make scan-sim-bad &
    wait
) &
wait

passed=0
failed=0
failures=()
for name in signoff_function model_agreement model xcheck xcheck_bad eco_bench eco_model flow flow_checks_bad scan_shift \
    scan_shift_bad; do
    if [ ! -f "build/ci/$name.status" ]; then
        status=1
        seconds=0
        echo "no status recorded" >> "build/ci/$name.log"
    else
        read -r status seconds < "build/ci/$name.status"
    fi
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "$name: pass ($seconds s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "$name: FAIL ($seconds s), last lines of build/ci/$name.log:"
        tail -25 "build/ci/$name.log" | sed 's/^/   /'
    fi
done

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
