#!/usr/bin/env bash
# Metal spacing check on bad and good inputs (tests/cases/metal_space_cases.py): the bad layout's gap on
# each of M1, M2 and M3 must be found at its place, and the good one must pass
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/metal_space_fault
rm -rf "$out"
mkdir -p "$out"
python3 tests/cases/metal_space_cases.py "$out" > "$out/expected.txt" || { echo "metal_space: cases not written"; exit 1; }

bash scripts/metal_space.sh "$out/bad.gds" CASE "$out/bad" 1 > "$out/bad.txt"
bad=$?
cat "$out/bad.txt"
bash scripts/metal_space.sh "$out/good.gds" CASE "$out/good" 1 > "$out/good.txt"
good=$?
cat "$out/good.txt"

status=0
if [ "$bad" -eq 0 ] || ! grep -q '^FAIL metal_space: 3 gaps' "$out/bad.txt"; then
    echo "metal_space: the bad layout was not failed with three gaps"
    status=1
fi
while read -r rule place; do
    if ! grep -qxF "metal_space: $rule 1 gaps under 18 nm: $place" "$out/bad.txt"; then
        echo "metal_space: $rule gap at $place not reported there"
        status=1
    fi
done < "$out/expected.txt"
if [ "$good" -ne 0 ] || ! grep -q '^PASS metal_space' "$out/good.txt"; then
    echo "metal_space: the good layout, with 18 nm gaps, did not pass"
    status=1
fi
[ "$status" -eq 0 ] && echo "metal_space: the three gaps were found at their places and the good layout passed"
exit $status
