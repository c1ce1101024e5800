import re
import sys

# Writes a port-only Verilog module for a hardened block from its abstract
# LEF, for synthesis of the level above. The RTL module carries a parameter,
# which Yosys would keep on every instance and which neither the Liberty
# black box nor the netlist reader accepts.
lef_path, verilog_path = sys.argv[1], sys.argv[2]

with open(lef_path) as lef:
    text = lef.read()
macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
name, body = macro.group(1), macro.group(2)

ports = {}
for pin, pin_body in re.findall(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", body, re.M | re.S):
    if re.search(r"USE (POWER|GROUND)", pin_body):
        continue
    direction = re.search(r"DIRECTION (\w+)", pin_body).group(1).lower()
    bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    base, bit = (bus.group(1), int(bus.group(2))) if bus else (pin, None)
    entry = ports.setdefault(base, {"direction": direction, "bits": []})
    if bit is not None:
        entry["bits"].append(bit)

lines = [f"module {name} ("]
lines.append(",\n".join(f"  {base}" for base in ports))
lines.append(");")
for base, entry in ports.items():
    width = f"[{max(entry['bits'])}:0] " if entry["bits"] else ""
    lines.append(f"  {entry['direction']} {width}{base};")
lines.append("endmodule")

with open(verilog_path, "w") as verilog:
    verilog.write("\n".join(lines) + "\n")
print(f"{verilog_path}: {name} with {len(ports)} ports")
