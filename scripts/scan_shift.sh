#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/.."
project=$PWD
started=$SECONDS

fail() {
    echo "FAIL scan shift: $*"
    exit 1
}

# Read the arguments
reference=
work=
while [ $# -gt 0 ]; do
    case $1 in
        --reference)
            [ $# -ge 2 ] || fail "--reference needs a file"
            reference=$2
            shift 2 ;;
        --work)
            [ $# -ge 2 ] || fail "--work needs a folder"
            work=$2
            shift 2 ;;
        -*) fail "unknown option $1" ;;
        *) break ;;
    esac
done
[ $# -ge 1 ] || fail "no level given (scripts/scan_shift.sh [--reference FILE] [--work DIR] LEVEL [DESIGN [BLOCK...]])"

# Take the stitched database or netlist, and those of the hard blocks inside it
level=$1
design=${2:-build/$level/4_1_scan.odb}
blocks=("${@:3}")
work=${work:-build/scan_shift/$level}
cpus=${CPUS:-14}
kit=${ASAP7_CELL_MODELS:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}
mkdir -p "$work" || fail "cannot make $work"

# Check the tools
for tool in python3 iverilog vvp taskset timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -d "$kit" ] || fail "no ASAP7 cell models at $kit"

# Write a database's netlist into the work folder, or take a netlist as it is
netlist_of() {
    local source=$1 target=$2
    [ -f "$source" ] || fail "no file $source"
    case $source in
        *.odb)
            command -v openroad > /dev/null || fail "openroad not found, which writes the netlist of $source"
            if [ ! "$target" -nt "$source" ]; then
                echo "scan shift: writing the netlist of $source to $target"
                SCAN_ODB=$source SCAN_NETLIST=$target taskset -c "$cpus" timeout 600 \
                    openroad -threads 1 -no_init -exit sim/scan_netlist.tcl > "$target.log" 2>&1
                [ $? -eq 0 ] && [ -s "$target" ] || { tail -5 "$target.log"; fail "openroad could not write the netlist of $source"; }
            fi
            netlist=$target ;;
        *.v)
            netlist=$source ;;
        *)
            fail "$source is neither a database (.odb) nor a netlist (.v)" ;;
    esac
}

netlist_of "$design" "$work/$level.v"
design_netlist=$netlist
block_netlists=()
for index in "${!blocks[@]}"; do
    netlist_of "${blocks[$index]}" "$work/block_$index.v"
    block_netlists+=("$netlist")
done
reference_netlist=$design_netlist
if [ -n "$reference" ]; then
    netlist_of "$reference" "$work/reference.v"
    reference_netlist=$netlist
fi
echo "scan shift: $level, netlist $design_netlist${blocks:+ with ${block_netlists[*]}}, chains traced from $reference_netlist"

# Build the cell models that the netlist uses
project_models=(sim/*.v)
taskset -c "$cpus" python3 sim/scan_shift.py cells --kit "$kit" --models "${project_models[@]}" \
    --out "$work/cells.v" --model-list "$work/models.txt" "$design_netlist" "${block_netlists[@]}" || exit 1
mapfile -t models < "$work/models.txt"

# Trace the chains and write the testbench setup
taskset -c "$cpus" python3 sim/scan_shift.py trace --project "$project" --level "$level" \
    --models "$work/cells.v" "${models[@]}" --reference "$reference_netlist" "${block_netlists[@]}" \
    --chains-vh "$work/scan_chains.vh" --dut-vh "$work/scan_dut.vh" --json "$work/chains.json" \
    "$design_netlist" "${block_netlists[@]}" || exit 1
chains=$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))))' "$work/chains.json") \
    || fail "cannot read $work/chains.json"

# Compile
echo "scan shift: compiling"
taskset -c "$cpus" timeout 600 iverilog -g2012 -s lds_scan_shift_tb -I "$work" -o "$work/scan_shift.vvp" \
    "$work/cells.v" "${models[@]}" "$design_netlist" "${block_netlists[@]}" tb/lds_scan_shift_tb.v \
    > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    grep -v -i warning "$work/compile.log" | head -20
    fail "iverilog stopped with status $status (log $work/compile.log)"
fi

# Simulate
echo "scan shift: simulating"
taskset -c "$cpus" timeout 1200 vvp -n "$work/scan_shift.vvp" > "$work/simulate.log" 2>&1
status=$?
grep -E '^(scan shift|PASS|FAIL)' "$work/simulate.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status (log $work/simulate.log)"

# Judge the run from its log
passed=$(grep -c '^PASS chain' "$work/simulate.log")
failed=$(grep -c '^FAIL' "$work/simulate.log")
grep -q '^scan shift: .* chains passed$' "$work/simulate.log" || fail "the simulation did not finish (log $work/simulate.log)"
elapsed=$((SECONDS - started))
if [ "$failed" -ne 0 ] || [ "$passed" -ne "$chains" ]; then
    fail "$level, $passed of $chains chains shift as traced, in $elapsed s"
fi
echo "PASS scan shift: $level, $chains chains shift as traced, in $elapsed s"
