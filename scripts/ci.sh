#!/usr/bin/env bash
# ============================================================================
# ci.sh  Landing checks of the dpd block
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# One step a line, run in order; a step that can't run counts as failed
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

# Function
step model        python3 model/dpd_model.py --selftest
step function     signoff run signoff/dpd.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function

# Flow through global placement
step flow         make place
step sdc          make check-sdc
step floorplan    make check-floorplan
step early        make early

echo
if [ $failed -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
