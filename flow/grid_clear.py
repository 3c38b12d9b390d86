import argparse
import sys
from collections import defaultdict

import odb

# Pad straps are drawn at the pad's center (flow/pdn.tcl) without regard to the other net's grid. Where a side
# strap lands on the end of a TopMetal2 stripe of the other net, as the west VSS strap did on a VDD stripe of run
# rc16, the stripe is cut back to clear the strap by the wide-metal spacing, and its via to the ring under the
# strap is removed. The stripe keeps the ring at its other end and its vias to the grid below.
CLEARANCE = 5000
TILE = 50000

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("output", nargs="?")
parser.add_argument("--check-only", action="store_true")
parser.add_argument("--plant-short", action="store_true")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()


def metal_rects(box):
    if not box.isVia():
        return [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())]
    via = box.getBlockVia() or box.getTechVia()
    x, y = box.getViaXY()
    rects = []
    for shape in via.getBoxes():
        layer = shape.getTechLayer()
        if layer.getType() == "ROUTING":
            rects.append((layer.getName(), x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax()))
    return rects


def overlaps(a, b, margin=0):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


def supply_boxes(net_name):
    boxes = []
    for wire in block.findNet(net_name).getSWires():
        for box in wire.getWires():
            boxes.append((wire, box))
    return boxes


def pad_straps(boxes):
    # a strap reaches out of the core ring's span into the pad ring
    straps = []
    ring_span = None
    for _, box in boxes:
        if not box.isVia() and box.getWireShapeType() == "RING":
            span = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if ring_span is None:
                ring_span = list(span)
            ring_span = [min(ring_span[0], span[0]), min(ring_span[1], span[1]),
                         max(ring_span[2], span[2]), max(ring_span[3], span[3])]
    for wire, box in boxes:
        if box.isVia() or box.getWireShapeType() != "STRIPE":
            continue
        if (box.xMin() < ring_span[0] or box.yMin() < ring_span[1]
                or box.xMax() > ring_span[2] or box.yMax() > ring_span[3]):
            straps.append((wire, box))
    return straps


def clear_straps():
    cut = 0
    removed = 0
    for net_name, other_name in (("VDD", "VSS"), ("VSS", "VDD")):
        others = supply_boxes(other_name)
        for _, strap in pad_straps(supply_boxes(net_name)):
            layer = strap.getTechLayer()
            area = (strap.xMin(), strap.yMin(), strap.xMax(), strap.yMax())
            for wire, box in others:
                if box.isVia():
                    if any(rect[0] == layer.getName() and overlaps(area, rect[1:], layer.getSpacing())
                           for rect in metal_rects(box)):
                        odb.dbSBox_destroy(box)
                        removed += 1
                    continue
                if box.getTechLayer() != layer or box.getWireShapeType() != "STRIPE":
                    continue
                stripe = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if not overlaps(area, stripe, layer.getSpacing()):
                    continue
                x0, y0, x1, y1 = stripe
                if x1 - x0 > y1 - y0:
                    if area[0] - CLEARANCE < x0 <= area[2] + CLEARANCE:
                        x0 = area[2] + CLEARANCE
                    elif area[0] - CLEARANCE <= x1 < area[2] + CLEARANCE:
                        x1 = area[0] - CLEARANCE
                    else:
                        sys.exit(f"FAIL grid: {net_name} strap at {area} crosses the middle of a {other_name} stripe")
                else:
                    if area[1] - CLEARANCE < y0 <= area[3] + CLEARANCE:
                        y0 = area[3] + CLEARANCE
                    elif area[1] - CLEARANCE <= y1 < area[3] + CLEARANCE:
                        y1 = area[1] - CLEARANCE
                    else:
                        sys.exit(f"FAIL grid: {net_name} strap at {area} crosses the middle of a {other_name} stripe")
                shape_type = box.getWireShapeType()
                odb.dbSBox_destroy(box)
                odb.dbSBox_create(wire, layer, x0, y0, x1, y1, shape_type)
                cut += 1
                print(f"{other_name} stripe on {layer.getName()} cut back to "
                      f"({x0 / 1000:.2f}, {y0 / 1000:.2f}) to ({x1 / 1000:.2f}, {y1 / 1000:.2f}) um, "
                      f"clear of the {net_name} strap at ({area[0] / 1000:.2f}, {area[1] / 1000:.2f}) um")
    return cut, removed


def plant_short():
    stripe = max((box for _, box in supply_boxes("VDD")
                  if not box.isVia() and box.getTechLayer().getName() == "TopMetal2"
                  and box.getWireShapeType() == "STRIPE"), key=lambda box: box.xMax() - box.xMin())
    wire = block.findNet("VSS").getSWires()[0]
    x = (stripe.xMin() + stripe.xMax()) // 2
    odb.dbSBox_create(wire, stripe.getTechLayer(), x, stripe.yMin(), x + 10000, stripe.yMax(), "STRIPE")
    print(f"planted a VSS box on a VDD TopMetal2 stripe at ({x / 1000:.2f}, {stripe.yMin() / 1000:.2f}) um")


def shorts():
    tiles = defaultdict(list)
    for _, box in supply_boxes("VDD"):
        for rect in metal_rects(box):
            for tx in range(rect[1] // TILE, rect[3] // TILE + 1):
                for ty in range(rect[2] // TILE, rect[4] // TILE + 1):
                    tiles[(rect[0], tx, ty)].append(rect[1:])
    found = []
    for _, box in supply_boxes("VSS"):
        for rect in metal_rects(box):
            hit = None
            for tx in range(rect[1] // TILE, rect[3] // TILE + 1):
                for ty in range(rect[2] // TILE, rect[4] // TILE + 1):
                    for other in tiles.get((rect[0], tx, ty), ()):
                        if overlaps(rect[1:], other):
                            hit = other
                            break
            if hit:
                found.append((rect[0], max(rect[1], hit[0]), max(rect[2], hit[1])))
    return found


if args.plant_short:
    plant_short()
if not args.check_only:
    cut, removed = clear_straps()
    print(f"grid: {cut} stripe ends cut back, {removed} vias removed under pad straps")

found = shorts()
for layer, x, y in found[:10]:
    print(f"short: VDD to VSS on {layer} at ({x / 1000:.3f}, {y / 1000:.3f}) um")
if found:
    print(f"FAIL grid: {len(found)} VSS shapes overlap VDD on the same layer")
    sys.exit(1)
print("PASS grid: no VSS shape overlaps VDD on the same layer")

if args.output:
    odb.write_db(db, args.output)
