#!/usr/bin/env bash
# Scan shift simulation on faulty netlists
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-lds_slice}
design=${2:-build/$level/4_1_scan.odb}
blocks=("${@:3}")
good=build/scan_shift/$level
out=build/scan_shift_fault/$level
mkdir -p "$out"

# Check the good netlist first, whose chains are the reference for the faults
echo "scan shift fault: good netlist"
scripts/scan_shift.sh --work "$good" "$level" "$design" "${blocks[@]}" > "$out/good.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$out/good.log"
if [ $status -ne 0 ]; then
    echo "FAIL scan shift fault: the good netlist does not pass (log $out/good.log)"
    exit 1
fi
netlist=$good/$level.v
case $design in
    *.v) netlist=$design ;;
esac

# Plant each fault in a copy and simulate it against the good chains
caught=0
faults=(break swap enable gate)
for fault in "${faults[@]}"; do
    echo "scan shift fault: $fault"
    rm -rf "${out:?}/$fault"
    mkdir -p "$out/$fault"
    python3 sim/scan_fault.py --chains "$good/chains.json" --fault "$fault" --out "$out/$fault/$level.v" "$netlist" \
        || { echo "FAIL scan shift fault: could not plant $fault"; exit 1; }
    scripts/scan_shift.sh --reference "$netlist" --work "$out/$fault" "$level" "$out/$fault/$level.v" "${blocks[@]}" \
        > "$out/$fault/run.log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -q '^FAIL' "$out/$fault/run.log"; then
        grep -E '^FAIL (chain [^ ]+ to |scan shift)' "$out/$fault/run.log"
        echo "scan shift fault: $fault caught"
        caught=$((caught + 1))
    else
        grep -E '^(PASS|FAIL)' "$out/$fault/run.log"
        echo "scan shift fault: $fault MISSED (status $status, log $out/$fault/run.log)"
    fi
done

if [ $caught -ne ${#faults[@]} ]; then
    echo "FAIL scan shift fault: $caught of ${#faults[@]} faults caught"
    exit 1
fi
echo "PASS scan shift fault: $caught of ${#faults[@]} faults caught"
