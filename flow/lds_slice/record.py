#!/usr/bin/env python3
"""Bank slice run record"""

import json
import re
import sys
from pathlib import Path

build = Path(sys.argv[1])
runs = Path(sys.argv[2])
signoff_runs = [Path(name) for name in sys.argv[3:]]
logs = build / "logs"
runs.mkdir(parents=True, exist_ok=True)


def read_log(name):
    path = logs / f"{name}.log"
    if not path.exists():
        sys.exit(f"record: missing {path}")
    return path.read_text(errors="replace").splitlines()


def matching(lines, pattern):
    return [line for line in lines if re.search(pattern, line)]


def block(lines, start, count):
    """The first line that matches start and the count lines after it"""
    for index, line in enumerate(lines):
        if re.search(start, line):
            return lines[index:index + count + 1]
    sys.exit(f"record: no line matches {start!r}")


def write(name, sections):
    text = []
    for title, lines in sections:
        text.append(f"## {title}")
        text.extend(line.rstrip() for line in lines)
        text.append("")
    (runs / name).write_text("\n".join(text))
    print(f"record: wrote {name} ({len(text)} lines)")


stages = ["1_synth", "2_floorplan", "3_pdn", "4_place", "4_place_shift", "4_1_scan", "5_cts",
          "6_1_grt", "6_2_route", "6_3_fill", "7_final", "7_final_shift", "8_gds",
          "9_views_fast", "9_views_typical", "9_views_slow"]
log = {stage: read_log(stage) for stage in stages}

# Run time of each stage
def threads(stage):
    found = matching(log[stage], r"Using \d+ thread")
    return re.search(r"Using (\d+) thread", found[0]).group(1) + " threads" if found else "threads not logged"


write("stages.txt", [("Run time of each stage, with its thread count",
                      [f"{line}, {threads(stage)}" for stage in stages
                       for line in matching(log[stage], rf"^time: {stage} ")])])

# Worst paths by stage, mode and corner
write("timing.txt", [
    ("Placement, ideal clocks", matching(log["4_place"], r"^(worst slack|tns)")),
    ("Clock tree", matching(log["5_cts"], r"^timing: clock tree")),
    ("Global route", matching(log["6_1_grt"], r"^timing: global route|^tns")),
    ("Final, func, extracted", matching(log["7_final"], r"^timing: |^tns")),
    ("Final, func, worst setup endpoints at slow", block(log["7_final"], r"^ +slack levels", 6)),
    ("Final, shift, extracted", matching(log["7_final_shift"], r"^timing: ")),
])

# Clock tree
write("clock.txt", [
    ("Tree built", block(log["5_cts"], r'CTS-0098\] Clock net "clk"$', 4)),
    ("SRAM clocks", matching(log["5_cts"], r"^clock: ")),
    ("Final skew at slow, setup", block(log["7_final"], r"^Clock clk$", 7)),
    ("Final latency at slow", block(log["7_final"], r"^rise -> rise$", 7)),
])

# Routing
write("route.txt", [
    ("Global route, final congestion", block(log["6_1_grt"], r"GRT-0096\] Final congestion report", 9)),
    ("Global route, wire length", matching(log["6_1_grt"], r"GRT-0018")[-1:]),
    ("Detailed route", matching(log["6_2_route"], r"^route: |DRT-0199")[-2:]
     + matching(log["6_2_route"], r"Total wire length =|Total number of vias =")[-2:]),
    ("Stream", matching(log["8_gds"], r"GDS_ALLOW_EMPTY|ignored|matching GDS|orphan")),
])

# Area and utilization
write("area.txt", [
    ("Placement", matching(log["4_place"], r"^Design area")),
    ("Clock tree", matching(log["5_cts"], r"^Design area|^cells: ")),
    ("Global route", matching(log["6_1_grt"], r"^Design area|^cells: ")),
    ("Final", matching(log["7_final"], r"^Design area|^cells: ")),
])

# Sign-off verdicts, figures and every item that did not pass
sections = []
for run in signoff_runs:
    report_path = run / "report.json"
    if not report_path.exists():
        sys.exit(f"record: missing {report_path}")
    report = json.loads(report_path.read_text())
    lines = [f"verdict {report['verdict']}"]
    for check, result in report["checks"].items():
        lines.append(f"{check}: {result['status']}")
        for item in result.get("items", []):
            if item["status"] != "pass":
                lines.append(f"    {item['name']}: {item['status']}, {item.get('text', '')}")
        lines.extend(f"    note: {note}" for note in result.get("notes", []))
    figures = [f"{name} = {value}" for name, value in sorted(report["figures"].items())]
    sections += [(f"Sign-off run {run.name}", lines), (f"Figures of {run.name}", figures)]
if sections:
    write("signoff.txt", sections)
