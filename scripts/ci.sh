#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
log=build/ci

# Run one step, with its log and time, and count the result
passed=0
failed=0
failures=""
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: $name started"
    if "$@" > "$log/$name.log" 2>&1; then
        echo "ci: $name passed in $((SECONDS - start)) s"
        return 0
    fi
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log/$name.log:"
    tail -n 20 "$log/$name.log" | sed 's/^/    /'
    return 1
}

# Run a chain of steps in the background; a chain stops at its first failure
chain() {
    local name=$1
    shift
    (
        for target in "$@"; do
            step "$target" make --no-print-directory "$target" || exit 1
        done
    ) > "$log/chain-$name.out" 2>&1 &
    echo $! > "$log/chain-$name.pid"
}

settle() {
    local name=$1
    local pid
    pid=$(cat "$log/chain-$name.pid")
    wait "$pid"
    local status=$?
    cat "$log/chain-$name.out"
    passed=$((passed + $(grep -c ' passed in ' "$log/chain-$name.out")))
    if [ "$status" -ne 0 ]; then
        failed=$((failed + 1))
        failures="$failures $name"
    fi
}

# The slice flow on cores 0-7, the top's synthesis on 8-11, the benches on 12-14
chain slice ci-slice-place ci-slice-early ci-top-views
chain top ci-top-synth ci-top-early
chain bench ci-bench ci-coverage ci-slice-mutants ci-xcheck ci-xcheck-fault ci-bank-tb ci-metal-space-fault
settle top

# The top's mutation run, the longest step, takes the synthesis cores
chain mutants ci-top-mutants
settle slice

# The top's floorplan needs the slice's views and the top's netlist
if [ -z "$failures" ]; then
    chain floorplan ci-top-pdn ci-check-floorplan ci-check-floorplan-fault ci-cell-mix ci-cell-mix-fault ci-scan-shift
    settle floorplan
else
    echo "ci: top floorplan and floorplan check not run, because an earlier chain failed"
    failed=$((failed + 1))
    failures="$failures floorplan"
fi
settle bench
settle mutants

echo "ci: $passed steps passed, $failed chains failed${failures:+ ($failures )}"
[ "$failed" -eq 0 ]
