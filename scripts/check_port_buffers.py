#!/usr/bin/env python3
"""Scope of the top's port_buffers sign-off item.

The item (electrical, port_buffers) may fail only on the 588 PHY data ports
(mN_rx_data, mN_rx_valid, mN_phy_rst_n, mN_rate_half and mN_sideband of the
four modules), which lie on the partitions' own pins. This reads the item
from the sign-off report and the port rows of the timing sessions that it
rests on, names every port that the item counts, and fails where one of them
is not a PHY data port. It also fails where the report or a session is
missing, or where the named ports do not agree with the item's own count and
first names, since the item's ports are then not known.
"""
import argparse
import json
import re
import sys
from pathlib import Path

PHY = re.compile(r"^m[0-3]_(rx_data\[([0-9]+)\]|rx_valid|phy_rst_n|rate_half|sideband\[([0-9]+)\])$")


def fail(message):
    print(f"FAIL port_buffers: {message}")
    sys.exit(1)


def phy_port(name):
    found = PHY.match(name)
    if not found:
        return False
    if found.group(2) is not None:
        return int(found.group(2)) < 128
    if found.group(3) is not None:
        return int(found.group(3)) < 16
    return True


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("out", help="the top's sign-off output folder, for example build/signoff/wce_top")
options = parser.parse_args()
out = Path(options.out)

report_path = out / "report.json"
if not report_path.is_file():
    fail(f"no {report_path}")
try:
    report = json.loads(report_path.read_text())
    items = report["checks"]["electrical"]["items"]
except (ValueError, KeyError, TypeError) as error:
    fail(f"{report_path} has no electrical check ({error})")
matching = [item for item in items if item.get("name") == "port_buffers"]
if len(matching) != 1:
    fail(f"{report_path} has {len(matching)} port_buffers items, expected 1")
item = matching[0]
status, text = item.get("status"), item.get("text", "")
print(f"item: {status}: {text}")

# PORT ROWS
# Each timing session lists every port with its direction, three flags (the
# last marks a clock, the middle one a port held constant by case analysis)
# and the kind of cell that the port meets. A port that meets logic in a
# session where it is neither constant nor a clock is one that the item
# counts, unless it is a clock in another session: the item leaves clock
# ports out, and core_clk, no clock in scan_shift, meets the core clock
# mux there (588 ports in the item of release_1.4, 589 without this rule).
sessions = sorted(out.glob("timing/*/SS/sta.tsv"))
if not sessions:
    fail(f"no timing sessions under {out}/timing")
counted = set()
clocks = set()
rows = 0
for session in sessions:
    for line in session.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "port":
            continue
        if len(fields) < 7:
            fail(f"unparsed port row in {session}: {line}")
        rows += 1
        name, flags, kind = fields[1], fields[3:6], fields[6].split()[0] if fields[6] else ""
        if flags[2] == "1":
            clocks.add(name)
        if flags == ["0", "0", "0"] and kind not in ("buffer", "pad"):
            counted.add(name)
if rows == 0:
    fail("no port rows in the timing sessions")
counted -= clocks

if status == "pass":
    if counted:
        fail(f"the item passes, but {len(counted)} ports meet logic in the sessions, first {sorted(counted)[0]}")
    print(f"PASS port_buffers: the item passes and no port meets logic ({len(sessions)} sessions)")
    sys.exit(0)

found = re.match(r"^(\d+) ports? meets? logic with no buffer or pad between: (.*?)(?: and (\d+) more)?(?: \[.*\])?$", text)
if not found:
    fail(f"unparsed item text: {text}")
count = int(found.group(1))
first = [name.strip() for name in found.group(2).split(",")]
if len(counted) != count:
    fail(f"the item counts {count} ports and the sessions name {len(counted)}")
names = sorted(counted)
if names[:len(first)] != first:
    fail(f"the item's first ports {', '.join(first)} are not the sessions' {', '.join(names[:len(first)])}")

outside = [name for name in names if not phy_port(name)]
phy = len(names) - len(outside)
print(f"ports in the item: {len(names)}, of them PHY data ports: {phy}")
for name in outside:
    print(f"  not a PHY data port: {name}")
if outside:
    fail(f"{len(outside)} ports outside the 588 PHY data ports, first {outside[0]}")
print(f"PASS port_buffers: all {len(names)} ports of the item are PHY data ports")
