# ============================================================================
# abstract_edge.py  Lane abstract with true shapes along the pin edge
# ============================================================================

import re
import sys

full_lef, shapes_lef, edge_y, out_lef = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
routing = {f"M{level}" for level in range(1, 7)}

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def obstruction_lines(path):
    lines = open(path).read().splitlines()
    start = next(i for i, line in enumerate(lines) if line.strip() == "OBS")
    end = next(i for i in range(start, len(lines)) if lines[i].strip() == "END")
    return lines, start, end


# Shapes of the routed lane above the core, layer by layer
lines, start, end = obstruction_lines(shapes_lef)
edge_shapes = {}
layer = None
for line in lines[start + 1:end]:
    match = LAYER.match(line)
    if match:
        layer = match.group(1)
        continue
    match = RECT.match(line)
    if not match:
        sys.exit(f"FAIL abstract edge: unparsed line in {shapes_lef}: {line}")
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    if layer in routing and y1 > edge_y:
        edge_shapes.setdefault(layer, []).append((x0, max(y0, edge_y), x1, y1))

# The whole-layer obstructions stop at the core's edge, and the shapes
# beyond it follow, so the top reaches the pins through the free tracks
lines, start, end = obstruction_lines(full_lef)
body = []
layer = None
cut = 0
for line in lines[start + 1:end]:
    match = LAYER.match(line)
    if match:
        if layer in edge_shapes:
            body.extend(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in edge_shapes[layer])
        layer = match.group(1)
        body.append(line)
        continue
    match = RECT.match(line)
    if not match:
        sys.exit(f"FAIL abstract edge: unparsed line in {full_lef}: {line}")
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    if layer in routing and y1 > edge_y:
        y1 = edge_y
        cut += 1
    body.append(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
if layer in edge_shapes:
    body.extend(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in edge_shapes[layer])

if cut != len(routing):
    sys.exit(f"FAIL abstract edge: {cut} of {len(routing)} routing-layer obstructions reach the pin edge")

with open(out_lef, "w") as out:
    out.write("\n".join(lines[:start + 1] + body + lines[end:]) + "\n")
count = sum(len(shapes) for shapes in edge_shapes.values())
print(f"abstract edge: obstructions end at y = {edge_y}, {count} shapes above it")
