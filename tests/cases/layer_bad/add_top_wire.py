import os

import odb

# the core clock's pad net gains a TopMetal1 wire over its own Metal5 via stack, in a scratch copy of the database
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["LAYER_BAD_SOURCE"])
block = database.getChip().getBlock()
tech = database.getTech()
net = block.findInst("pad_core_clk.kit_cell").findITerm("p2c").getNet()
box = net.getITerms()[0].getBBox()
x = (box.xMin() + box.xMax()) // 2
y = (box.yMin() + box.yMax()) // 2
via = next(via for via in tech.getVias() if via.getBottomLayer().getName() == "Metal5" and via.getTopLayer().getName() == "TopMetal1")
encoder = odb.dbWireEncoder()
encoder.append(net.getWire())
encoder.newPath(tech.findLayer("Metal5"), "ROUTED")
encoder.addPoint(x, y)
encoder.addTechVia(via)
encoder.addPoint(x + 20000, y)
encoder.end()
odb.write_db(database, os.environ["LAYER_BAD_ODB"])
