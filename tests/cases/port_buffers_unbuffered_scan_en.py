#!/usr/bin/env python3
"""Bad input for scripts/check_port_buffers.py: a copy of the top's sign-off
output in which scan_en meets logic with no buffer in every timing session,
and the port_buffers item counts it. The check must then fail on scan_en,
which is not a PHY data port.

usage: port_buffers_unbuffered_scan_en.py SIGNOFF_OUT COPY
"""
import json
import re
import shutil
import sys
from pathlib import Path

source, copy = Path(sys.argv[1]), Path(sys.argv[2])
if copy.exists():
    shutil.rmtree(copy)
copy.mkdir(parents=True)

changed = 0
for tsv in sorted(source.glob("timing/*/SS/sta.tsv")):
    target = copy / tsv.relative_to(source)
    target.parent.mkdir(parents=True)
    lines = []
    for line in tsv.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port" and fields[1] == "scan_en":
            fields[3:7] = ["0", "0", "0", "logic u_link0/scan_en"]
            changed += 1
        lines.append("\t".join(fields))
    target.write_text("\n".join(lines) + "\n")
if changed == 0:
    sys.exit("no scan_en port row to change")

report = json.loads((source / "report.json").read_text())
for item in report["checks"]["electrical"]["items"]:
    if item["name"] != "port_buffers":
        continue
    text = item.get("text", "")
    found = re.match(r"^(\d+) (ports? meets? logic with no buffer or pad between: .*?)(?: and (\d+) more)?( \[.*\])?$", text)
    if item["status"] == "pass" or not found:
        item["status"] = "fail"
        item["text"] = "1 ports meet logic with no buffer or pad between: scan_en"
    else:
        count, more = int(found.group(1)), int(found.group(3) or 0)
        item["text"] = f"{count + 1} {found.group(2)} and {more + 1} more{found.group(4) or ''}"
(copy / "report.json").write_text(json.dumps(report))
print(f"scan_en unbuffered in {changed} port rows of {copy}")
