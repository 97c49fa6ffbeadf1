#!/usr/bin/env bash
# Clock slew check on a bad input: a copy of the routed slice whose SRAM clock buffers are BUFx4, which
# drive the SRAMs' 25 fF clock pins at about 85 ps, must fail it and name those buffers
#   bash scripts/clock_slew_fault.sh DB SPEF
set -uo pipefail
cd "$(dirname "$0")/.."

source_db=${1:-build/lds_slice/final.odb}
spef=${2:-build/lds_slice/final_slow.spef}
out=build/clock_slew_fault
mkdir -p "$out"
sram_lib=/opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

cat > "$out/swap.tcl" <<TCL
read_db $source_db
set weak [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *macroclock_buffer [\$inst getName]]} {
        \$inst swapMaster \$weak
        incr swapped
    }
}
puts "fault: \$swapped SRAM clock buffers swapped to BUFx4"
write_db $out/bad.odb
TCL
openroad -no_init -exit "$out/swap.tcl" > "$out/swap.log" 2>&1 || { cat "$out/swap.log"; exit 1; }
grep '^fault:' "$out/swap.log"
grep -q '^fault: [1-9]' "$out/swap.log" || { echo "clock_slew: no SRAM clock buffer to swap"; exit 1; }

CLOCK_SLEW_DB=$out/bad.odb CLOCK_SLEW_SPEF=$spef CLOCK_SLEW_SDC=constraints/lds_slice_func.sdc \
    CLOCK_SLEW_LIBS=$sram_lib openroad -no_init -exit scripts/clock_slew.tcl > "$out/check.log" 2>&1
status=$?
grep -E '^(clock_slew|PASS|FAIL)' "$out/check.log"
if [ "$status" -ne 0 ] && grep -q '^FAIL clock_slew: [0-9]* pins over' "$out/check.log" \
        && grep -q '^clock_slew: over .*macroclock_buffer/Y' "$out/check.log"; then
    echo "clock_slew: the weak SRAM clock buffers were found"
    exit 0
fi
echo "clock_slew: the weak SRAM clock buffers were missed (exit $status)"
exit 1
