import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--limits", action="append", required=True)
parser.add_argument("--interface", default="doc/interface.rst")
parser.add_argument("--run", required=True)
parser.add_argument("--link-run", required=True)
options = parser.parse_args()
handoff = Path(options.handoff)
modes = ["full_rate", "half_rate", "scan_shift"]
corners = ["SS", "TT", "FF"]
errors = []

# PORTS OF THE FINAL NETLIST
netlist = Path(options.netlist).read_text()
header = netlist[: netlist.index(");") + 2]
ports = {}
for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\w+);", netlist, re.M):
    ports[name] = (direction, int(width) + 1 if width else 1)
    if len(ports) == header.count(",") + 1:
        break

# LINK SIDE OF THE INTERFACE NOTE
# Rows of the table under "Link side of module N": top port, partition
# pin, direction, width, timing.
text = Path(options.interface).read_text()
section = text[text.index("Link side of module N") :]
section = section[: section.index("Byte lane i")]
rows = []
for row in re.split(r"\n   \* - ", section)[1:]:
    cells = [cell.strip().strip("`") for cell in re.split(r"\n     - ?", row)]
    rows.append(cells)
rows = rows[1:]
if len(rows) != 7:
    errors.append(f"{options.interface}: {len(rows)} rows in the link-side table, expected 7")

phy_ports = []
for module in range(4):
    for top_port, _pin, direction, width, _timing in rows:
        name = top_port.replace("mN_", f"m{module}_")
        expected = ({"in": "input", "out": "output"}[direction], int(width))
        if name not in ports:
            errors.append(f"{name} of the interface note is not a port of {options.netlist}")
            continue
        if ports[name] != expected:
            errors.append(f"{name}: {ports[name]} in the netlist, {expected} in the interface note")
        phy_ports.append((module, name))

# BLACK BOX
(handoff / "phy").mkdir(parents=True, exist_ok=True)
lines = [
    f"// Written by flow/handoff/phy_view.py from the final netlist of top run {options.run} and doc/interface.rst.",
    "// The PHY side of wce_top, one group of ports for each link module, with the block's directions.",
    "module wce_top_phy (",
]
lines.append(",\n".join(f"  {name}" for _, name in phy_ports))
lines.append(");")
for module in range(4):
    lines.append("")
    lines.append(f"  // MODULE {module}")
    for _, name in [entry for entry in phy_ports if entry[0] == module]:
        direction, width = ports[name]
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {direction} {vector}{name};")
lines.append("endmodule")
(handoff / "phy" / "wce_top_phy.v").write_text("\n".join(lines) + "\n")

# SOUTH EDGE PINS
pins = []
die = None
for line in (handoff / "wce_top" / "pins.txt").read_text().splitlines():
    fields = line.split()
    if fields[0] == "die":
        die = [float(value) for value in fields[1:]]
    else:
        pins.append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5])))
south = sorted((pin for pin in pins if pin[4] - die[1] < 1.0), key=lambda pin: (pin[3], pin[4]))
south_names = {re.sub(r"\[\d+\]$", "", pin[0]) for pin in south}
missing = sorted({name for _, name in phy_ports} - south_names)
if missing:
    errors.append(f"PHY ports not on the south edge: {', '.join(missing)}")

# BUDGETS
# The budget of each port and mode comes from the locked limits; the clock
# that it counts from, and the measured arrival added to it, from the
# hand-off constraints at each corner.
entries = []
for path in options.limits:
    entries += tomllib.loads(Path(path).read_text()).get("timing", {}).get("port", [])


def limit(port, mode):
    for entry in entries:
        if mode in entry.get("modes", modes) and any(fnmatch.fnmatchcase(port, pattern) for pattern in entry["name"]):
            if "input_ns" in entry or "output_ns" in entry:
                return entry
    return None


def constraints(mode, corner):
    sdc = (handoff / "wce_top" / "sdc" / f"{mode}_{corner}.sdc").read_text()
    found = {"delay": [], "clock": {}, "latency": {}, "case": [], "bound": [], "mean": {}}
    for line in sdc.splitlines():
        objects = re.search(r"\[get_(?:ports|clocks) (?:\{([^}]*)\}|(\S+?))\]", line)
        patterns = (objects.group(1) or objects.group(2)).split() if objects else []
        if match := re.match(r"set_(input|output)_delay -clock (\S+) -(max|min) (\S+)", line):
            found["delay"].append((match.group(1), match.group(2), match.group(3), float(match.group(4)), patterns))
        elif match := re.match(r"create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]", line):
            found["clock"][match.group(3)] = (match.group(1), float(match.group(2)))
        elif match := re.match(r"set_clock_latency -source (\S+)", line):
            for pattern in patterns:
                found["latency"][pattern] = float(match.group(1))
        elif match := re.match(r"# (\S+): mean register arrival (\S+) ps", line):
            found["mean"][match.group(1)] = float(match.group(2))
        elif match := re.match(r"set_case_analysis (\S+)", line):
            found["case"].append((match.group(1), patterns))
        elif match := re.match(r"set_max_delay (\S+) -ignore_clock_latency -from", line):
            found["bound"].append((float(match.group(1)), patterns))
    return found


# SDC patterns, in which only * is a wildcard and brackets are bus bits.
def matches(port, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), port) for pattern in patterns)


def budget(port, mode, found):
    base = re.sub(r"\[\d+\]$", "", port)
    for value, patterns in found["case"]:
        if matches(port, patterns) or matches(base, patterns):
            return f"held {value}"
    if base in found["clock"]:
        name, period = found["clock"][base]
        return f"clock {name} {period:g}"
    delays = [delay for delay in found["delay"] if matches(port, delay[4])]
    if delays:
        kind, clock = delays[0][0], delays[0][1]
        values = {side: value for _, _, side, value, _ in delays}
        entry = limit(port, mode)
        key = f"{kind}_ns"
        if entry is None or key not in entry:
            errors.append(f"{port} in {mode}: no {key} in {' or '.join(options.limits)}")
            return "?"
        low, high = (1000 * value for value in entry[key])
        arrival = found["mean"].get(clock, 0.0) * (1 if kind == "input" else -1)
        if abs(values["min"] - arrival - low) > 0.05 or abs(values["max"] - arrival - high) > 0.05:
            errors.append(f"{port} in {mode}: constraints give {values}, limits {low:g}/{high:g} ps from {clock}")
        return f"{kind[:2]} {low:g}/{high:g} {clock}"
    for value, patterns in found["bound"]:
        if matches(port, patterns):
            return f"async {value:g}"
    errors.append(f"{port} in {mode}: no constraint")
    return "?"


found = {(mode, corner): constraints(mode, corner) for mode in modes for corner in corners}
rows = []
for order, (name, direction, layer, x, y) in enumerate(south):
    bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    port, bit = (bus.group(1), bus.group(2)) if bus else (name, "-")
    budgets = [budget(name, mode, found[(mode, "SS")]) for mode in modes]
    rows.append([str(order), port, bit, {"input": "in", "output": "out"}.get(direction, direction), layer, f"{x:.3f}", f"{y:.3f}", *budgets])

# MODULE CLOCK INSERTION
measured = {}
for mode in modes:
    for corner in corners:
        figures = handoff / "wce_link" / "sdc" / f"{mode}_{corner}.figures"
        for line in figures.read_text().splitlines():
            key, value = line.split("=", 1)
            measured[(mode, corner, key)] = value

out = [
    f"# Written by flow/handoff/phy_view.py from top run {options.run} (final.odb pins, hand-off constraints)",
    f"# and partition run {options.link_run} (measured module-clock arrivals), with {' and '.join(options.limits)}.",
    "# South edge of wce_top, west to east. x and y are the pin centre in um from the die's lower left corner.",
    "# Budgets are min/max in ps, input (in) or output (ou) delay from the named clock, whose edge at the",
    "# port stands for the PHY's clock at the partition's registers; async is a set_max_delay bound in ps",
    "# with no hold check, clock gives the clock and its period in ps, held a constant in that mode.",
    "",
]
titles = ["order", "port", "bit", "dir", "layer", "x_um", "y_um", *modes]
table = [titles, *rows]
widths = [max(len(row[index]) for row in table) for index in range(len(titles))]
for row in table:
    out.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
out.append("")
out.append("# Module clock insertion assumed by the PHY budgets: the source latency of the virtual clocks mN_phy_full_virtual")
out.append(f"# and mN_phy_half_virtual in the top's constraints, against the partition's mean register arrival of its module")
out.append(f"# clock measured on partition run {options.link_run}, in ps.")
out.append("")
clock_table = [["mode", "corner", "virtual_latency", "measured", "clock"]]
for mode, leg in (("full_rate", "phy_full_mux"), ("half_rate", "phy_half_mux")):
    for corner in corners:
        latencies = found[(mode, corner)]["latency"]
        value = next(iter(latencies.values())) if latencies else None
        if value is None:
            errors.append(f"{mode} {corner}: no virtual clock latency in the top's constraints")
            continue
        clock_table.append([mode, corner, f"{value:g}", measured.get((mode, corner, leg), "?"), leg])
widths = [max(len(row[index]) for row in clock_table) for index in range(5)]
for row in clock_table:
    out.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
(handoff / "phy" / "south_pins.txt").write_text("\n".join(out) + "\n")

if errors:
    for error in errors:
        print(f"phy_view: {error}", file=sys.stderr)
    sys.exit(1)
print(f"phy_view: {len(phy_ports)} PHY ports, {len(south)} south pins")
