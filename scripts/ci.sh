#!/usr/bin/env bash
# ============================================================================
# ci.sh  Landing checks of the dpd block
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

# Each step runs in the background with its own log; a step that can't run
# counts as failed.
start_step() {
    local name=$1
    shift
    echo "=== $name: $*"
    (
        start=$SECONDS
        "$@" > "$log_dir/$name.log" 2>&1
        echo "$? $((SECONDS - start))" > "$log_dir/$name.rc"
    ) &
}

finish_step() {
    local name=$1
    local rc=1
    local seconds=0
    cat "$log_dir/$name.log"
    if [ -f "$log_dir/$name.rc" ]; then
        read -r rc seconds < "$log_dir/$name.rc"
    fi
    if [ "$rc" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== $name passed in $seconds s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $seconds s"
    fi
}

# Model, then function and flow side by side: the flow runs OpenROAD at
# NUM_CORES threads and the function checks take the remaining cores.
start_step model python3 model/dpd_model.py --selftest
wait
finish_step model

start_step function signoff run signoff/dpd.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function
start_step flow make place
wait
finish_step function
finish_step flow

# Checks of the placed database, side by side
if [ -f build/dpd/3_place.odb ]; then
    start_step sdc make check-sdc
    start_step floorplan make check-floorplan
    start_step early make early
    wait
    finish_step sdc
    finish_step floorplan
    finish_step early
else
    for name in sdc floorplan early; do
        echo "=== $name: no placed database" > "$log_dir/$name.log"
        finish_step $name
    done
fi

echo
if [ $failed -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
