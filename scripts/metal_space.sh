#!/usr/bin/env bash
# Own check of M1 to M3 spacing on a whole GDS (scripts/metal_space.drc); fails on any gap under 18 nm
#   bash scripts/metal_space.sh GDS TOPCELL OUT_DIR [THREADS]
set -uo pipefail
cd "$(dirname "$0")/.."

gds=${1:?GDS}
top=${2:?top cell}
out=${3:?output folder}
threads=${4:-4}
mkdir -p "$out"
out=$(realpath -m "$out")
gds=$(realpath -m "$gds")
report=$out/metal_space.lyrdb
rm -f "$report"

if [ ! -s "$gds" ]; then
    echo "FAIL metal_space: no GDS at $gds"
    exit 1
fi
start=$SECONDS
klayout -b -r scripts/metal_space.drc -rd input="$gds" -rd topcell="$top" -rd report="$report" \
    -rd threads="$threads" > "$out/metal_space.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || [ ! -s "$report" ]; then
    tail -n 20 "$out/metal_space.log"
    echo "FAIL metal_space: klayout exited $status without a report"
    exit 1
fi
python3 - "$report" "$((SECONDS - start))" <<'PY'
import sys
import xml.etree.ElementTree as ET

report, seconds = sys.argv[1], sys.argv[2]
root = ET.parse(report).getroot()
categories = root.find("categories")
rules = [c.findtext("name") for c in categories.findall("category")] if categories is not None else []
if sorted(rules) != ["M1.S.1", "M2.S.1", "M3.S.1"]:
    print(f"FAIL metal_space: report lists rules {rules}, not M1.S.1, M2.S.1 and M3.S.1")
    sys.exit(1)
counts = {rule: 0 for rule in rules}
places = {rule: [] for rule in rules}
for item in root.iter("item"):
    rule = item.findtext("category").strip("'")
    value = item.find("values/value").text
    if rule not in counts or not value.startswith("edge-pair:"):
        print(f"FAIL metal_space: unparsed item {rule}: {value}")
        sys.exit(1)
    numbers = [float(n) for n in value.replace("edge-pair:", "").replace("(", " ").replace(")", " ")
               .replace(";", " ").replace(",", " ").replace("/", " ").replace("|", " ").split()]
    if len(numbers) != 8:
        print(f"FAIL metal_space: unparsed edge pair {value}")
        sys.exit(1)
    xs, ys = numbers[0::2], numbers[1::2]
    place = (round(sum(xs) / 4, 3), round(sum(ys) / 4, 3))
    # A gap between corners comes as two edge pairs at one place: count places
    if place not in places[rule]:
        counts[rule] += 1
        places[rule].append(place)
total = sum(counts.values())
for rule in sorted(counts):
    shown = "; ".join(f"({x:.3f}, {y:.3f})" for x, y in places[rule][:10])
    more = f" and {counts[rule] - 10} more" if counts[rule] > 10 else ""
    print(f"metal_space: {rule} {counts[rule]} gaps under 18 nm{': ' + shown + more if shown else ''}")
if total:
    print(f"FAIL metal_space: {total} gaps under 18 nm on M1 to M3 ({seconds} s)")
    sys.exit(1)
print(f"PASS metal_space: no gap under 18 nm on M1 to M3 ({seconds} s)")
PY
