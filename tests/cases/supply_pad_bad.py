import sys

import odb

# the placed chip with the west VDD pad's rail via taken out, for the floorplan check's supply pad item
source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
pad = next(inst for inst in block.getInsts() if inst.getName().startswith("pad_vdd_west"))
box = pad.getBBox()
wires = block.findNet("VDD").getSWires()
strap = next(shape for wire in wires for shape in wire.getWires()
             if not shape.isVia() and shape.getWireShapeType() == "STRIPE" and shape.xMin() < box.xMax()
             and shape.xMax() > box.xMin() and shape.yMin() < box.yMax() and shape.yMax() > box.yMin())
removed = 0
for wire in wires:
    for shape in list(wire.getWires()):
        if not shape.isVia() or shape.xMax() <= strap.xMin() or shape.xMin() >= strap.xMax() \
                or shape.yMax() <= strap.yMin() or shape.yMin() >= strap.yMax():
            continue
        via = shape.getBlockVia() or shape.getTechVia()
        if via.getTopLayer().getName() == "TopMetal2":
            odb.dbSBox.destroy(shape)
            removed += 1
print(f"{removed} TopMetal1 to TopMetal2 vias of VDD removed beside {pad.getName()}")
odb.write_db(database, target)
sys.exit(0 if removed else 1)
