import re
import sys

# The partition's abstract with M6 open: every other layer keeps the
# obstruction over the whole block, and M6 takes the shapes of the exact
# abstract (its supply straps and its few signal wires).
bloated_path, exact_path, output_path = sys.argv[1:4]
bloated = open(bloated_path).read()
exact = open(exact_path).read()

exact_obs = exact[exact.index("  OBS"):]
exact_obs = exact_obs[:exact_obs.index("  END\n")]
shapes = []
layer = None
for line in exact_obs.splitlines():
    match = re.match(r"\s*LAYER (\S+) ;", line)
    if match:
        layer = match.group(1)
    elif layer == "M6" and line.strip().startswith("RECT"):
        shapes.append(line)
if not shapes:
    sys.exit("open_m6: no M6 shape in the exact abstract")

start = bloated.index("  OBS")
end = bloated.index("  END\n", start)
kept = []
skip = False
for line in bloated[start:end].splitlines():
    match = re.match(r"\s*LAYER (\S+) ;", line)
    if match:
        skip = match.group(1) == "M6"
    if not skip:
        kept.append(line)
kept.append("    LAYER M6 ;")
kept.extend(shapes)
open(output_path, "w").write(bloated[:start] + "\n".join(kept) + "\n" + bloated[end:])
print(f"open_m6: {len(shapes)} M6 shapes")
