#!/usr/bin/env bash
# Flat timing check on bad inputs: a slice without its clock and a cut clock period must fail it
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/flat_timing_fault
top_netlist=${FLAT_TOP_NETLIST:-build/lds/final.v}
mkdir -p "$out"
status=0

# Take the top's netlist from its database where one is given
if [[ $top_netlist == *.odb ]]; then
    scripts/flat_timing.sh netlist "$top_netlist" "$out/lds.v" || exit 1
    top_netlist=$out/lds.v
fi
if [ ! -f "$top_netlist" ]; then
    echo "flat_timing fault: missing input $top_netlist"
    exit 1
fi

# Run the functional mode at the slow corner on one bad input, and look for its FAIL line
judge() {
    local name=$1 expected=$2
    shift 2
    env "$@" FLAT_OUT=$out/$name FLAT_MODES=func FLAT_CORNERS=slow scripts/flat_timing.sh > "$out/$name.log" 2>&1
    local result=$?
    grep -E '^(PASS|FAIL)' "$out/$name.log"
    if [ "$result" -ne 0 ] && grep -q "^FAIL $expected func slow" "$out/$name.log"; then
        echo "flat_timing fault: $name was found"
    else
        echo "flat_timing fault: $name was missed (exit $result)"
        status=1
    fi
}

# Disconnect u_slice_a0's clock in a copy of the top's netlist
perl -0pe 's/(lds_slice\s+u_slice_a0\s*\(\s*\.clk\s*)\(\s*clk\s*\)/$1()/' "$top_netlist" > "$out/lds_unclocked.v"
if cmp -s "$top_netlist" "$out/lds_unclocked.v"; then
    echo "flat_timing fault: u_slice_a0's clock connection not found in $top_netlist"
    exit 1
fi
echo "flat_timing fault: u_slice_a0's clk disconnected"
judge unclocked "slice clocks" FLAT_TOP_NETLIST=$out/lds_unclocked.v

# Cut the functional clock period to 100 ps, shorter than any register's clock-to-output and setup
sed -E 's/^set period 909$/set period 100/' constraints/lds_func.sdc > "$out/lds_func.sdc"
if cmp -s constraints/lds_func.sdc "$out/lds_func.sdc"; then
    echo "flat_timing fault: the clock period was not found in constraints/lds_func.sdc"
    exit 1
fi
echo "flat_timing fault: clk period cut from 909 to 100 ps"
judge short_period setup FLAT_TOP_NETLIST=$top_netlist FLAT_SDC=$out/lds_func.sdc

exit $status
