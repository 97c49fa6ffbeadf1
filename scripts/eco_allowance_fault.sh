#!/usr/bin/env bash
# ECO allowance check on a bad input: a copy of the start with one cell moved 3 um must fail it
set -uo pipefail
cd "$(dirname "$0")/.."

start=${ECO_START:-build/lds_slice/final.odb}
out=build/eco_allowance_fault
mkdir -p "$out"

# Move the first logic cell 3 um to the east
cat > "$out/move.tcl" <<TCL
read_db $start
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
    set master [\$inst getMaster]
    if {[\$master isFiller] || [string match TAPCELL* [\$master getName]] || [\$master isBlock]} continue
    lassign [\$inst getLocation] x y
    \$inst setLocation [expr {\$x + 3 * [\$block getDbUnitsPerMicron]}] \$y
    puts "fault: [\$inst getName] moved 3 um"
    break
}
write_db $out/bad.odb
TCL
openroad -no_init -exit "$out/move.tcl" > "$out/move.log" 2>&1 || { cat "$out/move.log"; exit 1; }
grep '^fault:' "$out/move.log"

ECO_START=$start ECO_FINAL=$out/bad.odb openroad -no_init -exit scripts/eco_allowance.tcl > "$out/check.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$out/check.log"
if [ "$status" -ne 0 ] && grep -q '^FAIL eco moves' "$out/check.log"; then
    echo "eco_allowance: the moved cell was found"
    exit 0
fi
echo "eco_allowance: the moved cell was missed (exit $status)"
exit 1
