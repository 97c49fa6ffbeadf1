#!/usr/bin/env bash
# Flat timing of the top and its slices
set -uo pipefail
cd "$(dirname "$0")/.."

out=${FLAT_OUT:-build/flat_timing}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}
top_netlist=${FLAT_TOP_NETLIST:-build/lds/final.v}
slice_netlist=${FLAT_SLICE_NETLIST:-build/lds_slice/final.v}
slice_spef=${FLAT_SLICE_SPEF:-build/lds_slice/final_@corner.spef}
top_spef=${FLAT_TOP_SPEF:-none}
sdc=${FLAT_SDC:-constraints/lds_@mode.sdc}
threads=${FLAT_THREADS:-1}
time_limit=${FLAT_TIME_LIMIT:-3600}
mkdir -p "$out"

# Write the netlist of a database, without taps and fill, as the slice's final stage does
netlist_of() {
    local db=$1 netlist=$2
    if [ ! -f "$db" ]; then
        echo "FAIL flat timing: missing input $db"
        exit 1
    fi
    mkdir -p "$(dirname "$netlist")"
    rm -f "$netlist"
    cat > "$netlist.tcl" <<TCL
read_db $db
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [\$lib getMasters] {
        if {[\$master isFiller] || [string match TAPCELL* [\$master getName]]} {
            lappend physical [\$master getName]
        }
    }
}
write_verilog -remove_cells \$physical $netlist
TCL
    if ! openroad -threads "$threads" -no_init -exit "$netlist.tcl" > "$netlist.log" 2>&1 || [ ! -s "$netlist" ]; then
        echo "FAIL flat timing: no netlist written from $db, see $netlist.log"
        exit 1
    fi
    echo "flat: wrote $netlist from $db"
}

# Write one netlist and stop: scripts/flat_timing.sh netlist DB NETLIST
if [ "${1:-}" = netlist ]; then
    netlist_of "$2" "$3"
    exit 0
fi

if [[ $top_netlist == *.odb ]]; then
    netlist_of "$top_netlist" "$out/lds.v"
    top_netlist=$out/lds.v
fi
if [[ $slice_netlist == *.odb ]]; then
    netlist_of "$slice_netlist" "$out/lds_slice.v"
    slice_netlist=$out/lds_slice.v
fi

# Time each mode at each corner in a session of its own
# With several corners in one session, clock latencies mix the corners.
passed=0
failed=0
for mode in $modes; do
    for corner in $corners; do
        log=$out/${mode}_$corner.log
        start=$SECONDS
        echo "flat: $mode $corner started"
        FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP_NETLIST=$top_netlist FLAT_SLICE_NETLIST=$slice_netlist \
            FLAT_SLICE_SPEF=${slice_spef//@corner/$corner} FLAT_TOP_SPEF=${top_spef//@corner/$corner} \
            FLAT_SDC=${sdc//@mode/$mode} FLAT_REPORTS=$out/${mode}_$corner \
            timeout "$time_limit" sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$log" 2>&1
        status=$?
        if [ "$status" -eq 124 ]; then
            echo "FAIL flat timing $mode $corner: sta stopped after $time_limit s"
            failed=$((failed + 1))
        fi
        grep -E '^(PASS|FAIL|note:|flat:)' "$log"
        passed=$((passed + $(grep -c '^PASS' "$log")))
        failed=$((failed + $(grep -c '^FAIL' "$log")))
        if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && ! grep -q '^FAIL' "$log"; then
            echo "FAIL flat timing $mode $corner: sta exited $status without a verdict, last lines of $log:"
            tail -n 5 "$log" | sed 's/^/    /'
            failed=$((failed + 1))
        elif [ "$status" -eq 0 ] && ! grep -q "^flat: $mode $corner done" "$log"; then
            echo "FAIL flat timing $mode $corner: sta ended without its summary, see $log"
            failed=$((failed + 1))
        fi
        echo "flat: $mode $corner took $((SECONDS - start)) s"
    done
done

echo "flat timing: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
