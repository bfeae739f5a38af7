#!/usr/bin/env bash
# checks run on every landing; each step's log goes to build/ci
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -25 "build/ci/$name.log" | sed 's/^/   /'
    fi
}

step signoff_function signoff run signoff/quetta.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci
step model make model
step model_agreement python3 scripts/check_model_agreement.py build/signoff/ci
step xcheck make xcheck
step xcheck_bad make xcheck-bad
step flow make flow-ci
step flow_checks_bad make check-ci-bad check-floorplan-bad
step scan_shift make scan-sim
step scan_shift_bad make scan-sim-bad

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
