# ============================================================================
# grid_check.py : supply mesh against signal wires and wide-metal rules
# ============================================================================
# Run as: openroad -python -exit flow/grid_check.py DEF LEF...
import sys

import odb
from openroad import Design, Tech

MESH_LAYERS  = ("M7", "M8", "M9")
WIDE_LAYERS  = ("M8", "M9")
SIGNAL_CHECK = ("M7", "M8", "M9", "V7", "V8")
MAX_WIDTH    = {"M8": 2.0}
WIDE_WIDTH   = 1.0
WIDE_RUN     = 1.8
WIDE_SPACING = 1.0

def_file, lefs = sys.argv[1], sys.argv[2:]
tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(def_file)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
failures = []

# ============================================================================
# Mesh shapes
# ============================================================================
mesh = {layer: [] for layer in MESH_LAYERS}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            if layer in mesh:
                mesh[layer].append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), net.getName()))

for layer, boxes in mesh.items():
    area = 0
    for x1, y1, x2, y2, net in boxes:
        width = min(x2 - x1, y2 - y1) / scale
        area += (x2 - x1) * (y2 - y1)
        if layer in MAX_WIDTH and width > MAX_WIDTH[layer] + 1e-9:
            failures.append(f"{layer} {net} strap {width:.3f} um wide, over {MAX_WIDTH[layer]}")
        if x1 < die.xMin() or y1 < die.yMin() or x2 > die.xMax() or y2 > die.yMax():
            failures.append(f"{layer} {net} strap outside the die")
    print(f"grid_check: {layer} {len(boxes)} straps, density {100 * area / die.area():.1f} %")

    # every pair of straps on the layer: overlap of two supplies, or wide spacing
    if layer not in WIDE_LAYERS:
        continue
    for index, (ax1, ay1, ax2, ay2, net_a) in enumerate(boxes):
        for bx1, by1, bx2, by2, net_b in boxes[index + 1:]:
            dx = max(bx1 - ax2, ax1 - bx2)
            dy = max(by1 - ay2, ay1 - by2)
            if dx < 0 and dy < 0:
                if net_a != net_b:
                    failures.append(f"{layer} {net_a} and {net_b} straps overlap at ({ax1 / scale:.3f} {ay1 / scale:.3f})")
                continue
            if dx >= 0 and dy >= 0:
                continue
            gap = (dx if dx >= 0 else dy) / scale
            run = (min(ay2, by2) - max(ay1, by1) if dx >= 0 else min(ax2, bx2) - max(ax1, bx1)) / scale
            wide = min(min(ax2 - ax1, ay2 - ay1), min(bx2 - bx1, by2 - by1)) / scale >= WIDE_WIDTH - 1e-9
            if wide and run >= WIDE_RUN and gap < WIDE_SPACING - 1e-9:
                failures.append(f"{layer} {net_a} and {net_b} straps {gap:.3f} um apart over {run:.1f} um, under {WIDE_SPACING}")

# ============================================================================
# Signal wires on the mesh layers
# ============================================================================
signal_shapes = {layer: 0 for layer in SIGNAL_CHECK}
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                cut = {("M7", "M8"): "V7", ("M8", "M9"): "V8"}.get((via.getBottomLayer().getName(), via.getTopLayer().getName()))
                if cut:
                    signal_shapes[cut] += 1
                continue
            layer = shape.getTechLayer().getName()
            if layer in signal_shapes:
                signal_shapes[layer] += 1
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                for x1, y1, x2, y2, supply in mesh.get(layer, []):
                    if box[0] < x2 and x1 < box[2] and box[1] < y2 and y1 < box[3]:
                        failures.append(f"{layer} signal {net.getName()} overlaps the {supply} strap")
print("grid_check: signal shapes (M7 may hold routes) " + ", ".join(f"{layer} {count}" for layer, count in signal_shapes.items()))

for failure in failures[:20]:
    print(f"grid_check: FAIL {failure}")
if failures:
    print(f"grid_check: {len(failures)} failures")
    sys.exit(1)
print("grid_check: pass")
