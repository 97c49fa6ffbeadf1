#!/usr/bin/env bash
# Cell mix check on a bad input: a copy with every inverter and buffer in SLVT must fail it
set -uo pipefail
cd "$(dirname "$0")/.."

source_db=${CELL_MIX_DB:-build/lds_slice/4_1_scan.odb}
out=build/cell_mix_fault
mkdir -p "$out"

# Swap each LVT or RVT buffer, inverter and NAND to its SLVT twin
cat > "$out/swap.tcl" <<TCL
read_db $source_db
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[\$inst getMaster] getName]
    if {[regexp {^((BUF|INV|NAND2)x[0-9a-z_]+_ASAP7_75t_)[LR]\$} \$name -> stem]} {
        set twin [\$db findMaster \${stem}SL]
        if {\$twin ne "NULL"} {
            \$inst swapMaster \$twin
            incr swapped
        }
    }
}
puts "fault: \$swapped cells swapped to SLVT"
write_db $out/bad.odb
TCL
openroad -no_init -exit "$out/swap.tcl" > "$out/swap.log" 2>&1 || { cat "$out/swap.log"; exit 1; }
grep '^fault:' "$out/swap.log"

CELL_MIX_DB=$out/bad.odb openroad -no_init -exit scripts/cell_mix.tcl > "$out/check.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$out/check.log"
if [ "$status" -ne 0 ] && grep -q '^FAIL slvt share' "$out/check.log"; then
    echo "cell_mix: the SLVT copy was found"
    exit 0
fi
echo "cell_mix: the SLVT copy was missed (exit $status)"
exit 1
