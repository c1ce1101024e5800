import argparse
import fnmatch
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--views", required=True)
parser.add_argument("--pins", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--slacks", required=True)
parser.add_argument("--handoff", required=True)
parser.add_argument("--tolerance", action="append", required=True, help="MODE=PS")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
options = parser.parse_args()
failures = []
tolerances = {mode: float(value) for mode, value in (entry.split("=") for entry in options.tolerance)}

# PORTS OF THE FINAL NETLIST
netlist = Path(options.netlist).read_text()
count = netlist[: netlist.index(");")].count(",") + 1
ports = {}
for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\w+);", netlist, re.M):
    for bit in range(int(width) + 1) if width else [None]:
        ports[name if bit is None else f"{name}[{bit}]"] = direction
    count -= 1
    if count == 0:
        break

# ABSTRACT AND LIBERTY AGAINST THE NETLIST
die = None
for line in Path(options.pins).read_text().splitlines():
    if line.startswith("die "):
        die = [float(value) for value in line.split()[1:]]
views = Path(options.views).read_text().splitlines()
lef_pins, liberty_pins, obstructions, size, supplies = {}, {}, {}, None, set()
for line in views:
    fields = line.split()
    if fields[0] == "error":
        failures.append(line)
    elif fields[0] == "size":
        size = (float(fields[1]), float(fields[2]))
    elif fields[0] == "pin" and fields[3] == "signal":
        lef_pins[fields[1]] = (fields[2], fields[4] if len(fields) > 4 else "")
    elif fields[0] == "pin":
        supplies.add(fields[1])
    elif fields[0] == "liberty":
        liberty_pins[fields[1]] = fields[2]
    elif fields[0] == "obstruction":
        obstructions.setdefault(fields[1], []).append([float(value) for value in fields[2:]])

print(f"abstract: {size[0]:.3f} x {size[1]:.3f} um, {len(lef_pins)} signal pins; die of the final database {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
if abs(size[0] - (die[2] - die[0])) > 0.001 or abs(size[1] - (die[3] - die[1])) > 0.001:
    failures.append("the abstract's size differs from the final database's die")
# write_timing_model lists the supply pins as plain inputs without timing.
listed = sorted(supplies & set(liberty_pins))
print(f"supply pins of the abstract: {', '.join(sorted(supplies))}; listed as plain Liberty pins: {', '.join(listed) or 'none'}")
liberty_pins = {port: direction for port, direction in liberty_pins.items() if port not in supplies}
for view, found in (("abstract", lef_pins), ("Liberty", liberty_pins)):
    missing = sorted(set(ports) - set(found))
    extra = sorted(set(found) - set(ports))
    wrong = sorted(port for port in set(ports) & set(found) if (found[port][0] if view == "abstract" else found[port]) != ports[port])
    print(f"{view}: {len(found)} pins, {len(missing)} missing, {len(extra)} not in the netlist, {len(wrong)} of another direction")
    for kind, names in (("missing from", missing), ("not in the netlist but in", extra), ("of another direction in", wrong)):
        if names:
            failures.append(f"{len(names)} ports {kind} the {view}: {', '.join(names[:5])}")
unplaced = sorted(port for port, (_, layers) in lef_pins.items() if not layers)
if unplaced:
    failures.append(f"{len(unplaced)} abstract pins have no shape: {', '.join(unplaced[:5])}")
layers = sorted({layers for _, layers in lef_pins.values()})
print(f"pin layers: {', '.join(layers)}")

# Every routing layer up to the top's own (M7) must be obstructed over the
# whole outline, which covers the macros and the partitions.
covered = []
for layer in [f"M{index}" for index in range(1, 8)]:
    boxes = obstructions.get(layer, [])
    if any(box[0] <= 0 and box[1] <= 0 and box[2] >= size[0] and box[3] >= size[1] for box in boxes):
        covered.append(layer)
    else:
        failures.append(f"{layer} is not obstructed over the whole outline")
print(f"obstructed over the whole outline: {', '.join(covered)}")

# PORT TIMING AGAINST SIGN-OFF
# A port's slack is its worst path's, from an input or to an output, in ps.
print()
print(f"port slack in ps, hand-off views against sign-off; tolerance {', '.join(f'{value:g} ps in {mode}' for mode, value in tolerances.items())}")
print("setup and hold are the worst port slack of the views and of sign-off; bounded checks are set_max_delay")
print("-ignore_clock_latency bounds, which the views cannot time without the block's tree, shown apart")
print(f"{'mode':11} {'corner':6} {'ports':>5} {'setup view':>10} {'signoff':>8} {'hold view':>10} {'signoff':>8} {'largest difference':>22} {'bounded':>7} {'largest bounded':>22}")
optimism = {}
for mode in options.modes:
    for corner in options.corners:
        signoff = {}
        tsv = Path(options.signoff) / "timing" / mode / corner / "sta.tsv"
        for line in tsv.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            side, kind, value, end, start = fields[1], fields[2], float(fields[4]) * 1000, fields[5], fields[6]
            if kind in ("recovery", "removal"):
                continue
            for port in (start, end):
                if port in ports:
                    key = (port, side)
                    signoff[key] = min(value, signoff.get(key, value))
        view = {}
        for line in (Path(options.slacks) / f"{mode}_{corner}.slacks").read_text().splitlines():
            port, _, side, value = line.split()
            if value != "none":
                view[(port, side)] = float(value)
        # Ports bounded with set_max_delay -ignore_clock_latency: the view
        # folds the block's tree into its arcs, so the bound cannot leave it
        # out, and these are shown apart from the tolerance.
        sdc = (Path(options.handoff) / "wce_top" / "sdc" / f"{mode}_{corner}.sdc").read_text()
        bounded_patterns = []
        for line in sdc.splitlines():
            if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
                found = re.search(r"\[get_ports \{?([^}\]]*)\}?\]", line)
                if found:
                    bounded_patterns += found.group(1).split()
        bounded = {port for port in ports if any(fnmatch.fnmatchcase(port, pattern) for pattern in bounded_patterns)}
        unseen = sorted(key for key in signoff if key not in view)
        if unseen:
            failures.append(f"{mode} {corner}: {len(unseen)} port checks of sign-off have no path in the views, first {unseen[0][0]} ({unseen[0][1]})")
        shared = [key for key in signoff if key in view]
        timed = [key for key in shared if not (key[0] in bounded and key[1] == "max")]
        differences = sorted(((abs(view[key] - signoff[key]), key) for key in timed), reverse=True)
        apart = sorted(((abs(view[key] - signoff[key]), key) for key in shared if key not in timed), reverse=True)
        over = [entry for entry in differences if entry[0] > tolerances[mode]]
        if over:
            failures.append(f"{mode} {corner}: {len(over)} port checks differ from sign-off by more than {tolerances[mode]:g} ps, worst {over[0][1][0]} ({over[0][1][1]}) by {over[0][0]:.1f} ps")
        negative = [key for key in shared if view[key] < 0]
        if negative:
            failures.append(f"{mode} {corner}: {len(negative)} port checks fail in the views, first {negative[0][0]}")

        def worst(table, side):
            values = [value for (port, kind), value in table.items() if kind == side and (port, kind) in signoff]
            return f"{min(values):.1f}" if values else "-"

        for port, side in timed:
            group = re.sub(r"^m\d_", "mN_", re.sub(r"\[\d+\]$", "", port))
            entry = optimism.setdefault((mode, corner, group), {"ports": set(), "max": None, "min": None})
            entry["ports"].add(port)
            excess = view[(port, side)] - signoff[(port, side)]
            entry[side] = excess if entry[side] is None else max(entry[side], excess)

        largest = f"{differences[0][0]:.1f} {differences[0][1][0]}" if differences else "-"
        bound = f"{apart[0][0]:.1f} {apart[0][1][0]}" if apart else "-"
        print(f"{mode:11} {corner:6} {len({key[0] for key in shared}):>5} {worst(view, 'max'):>10} {worst(signoff, 'max'):>8} {worst(view, 'min'):>10} {worst(signoff, 'min'):>8} {largest:>22} {len(apart):>7} {bound:>22}")

# OPTIMISM BY PORT GROUP
# The four modules' ports share a group (mN_).
print()
print("largest excess of the views' slack over sign-off's by port group, in ps (positive where the views are optimistic)")
print(f"{'mode':11} {'corner':6} {'group':16} {'ports':>5} {'setup':>7} {'hold':>7}")
for (mode, corner, group), entry in sorted(optimism.items(), key=lambda item: (options.modes.index(item[0][0]), options.corners.index(item[0][1]), item[0][2])):
    setup, hold = (f"{entry[side]:.1f}" if entry[side] is not None else "-" for side in ("max", "min"))
    print(f"{mode:11} {corner:6} {group:16} {len(entry['ports']):>5} {setup:>7} {hold:>7}")

print()
for failure in failures:
    print(f"FAIL handoff_check: {failure}")
if failures:
    sys.exit(1)
print("PASS handoff_check: the top's abstract and Liberty match its netlist, and its ports time within the tolerance of sign-off")
