import os
import sys

import odb

# the specification's highest layer for signal and clock wiring
TOP_LAYER = "Metal5"

results = []


def record(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


# layers of a routed net's wire: wire segments and the cut and upper layer of each via
def wire_layers(wire):
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            found.append(("wire", decoder.getLayer()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            found += [("via " + via.getName(), layer) for layer in (via.getTopLayer(), via.getBottomLayer())]
            found += [("via " + via.getName(), box.getTechLayer()) for box in via.getBoxes() if box.getTechLayer()]
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            found += [("via " + via.getName(), layer) for layer in (via.getTopLayer(), via.getBottomLayer())]
            found += [("via " + via.getName(), box.getTechLayer()) for box in via.getBoxes() if box.getTechLayer()]
        elif opcode == odb.dbWireDecoder.RECT:
            found.append(("patch", decoder.getLayer()))
    return found


# layers of a net's special wiring, vias included
def swire_layers(net):
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                found += [("special via " + via.getName(), layer) for layer in (via.getTopLayer(), via.getBottomLayer())]
            else:
                found.append(("special wire", box.getTechLayer()))
    return found


def main(database_path):
    if not os.path.isfile(database_path):
        raise FileNotFoundError(database_path)
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    tech = database.getTech()
    top = tech.findLayer(TOP_LAYER)
    if top is None:
        raise LookupError(f"no layer {TOP_LAYER} in the technology")

    # every net but the supplies, whatever its wiring
    nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
    routed = 0
    shapes = 0
    above = {}
    for net in nets:
        layers = []
        if net.getWire():
            routed += 1
            layers += wire_layers(net.getWire())
        layers += swire_layers(net)
        shapes += len(layers)
        for kind, layer in layers:
            if layer is not None and layer.getNumber() > top.getNumber():
                above.setdefault(net.getName(), []).append(f"{kind} on {layer.getName()}")
    record("routed nets", routed > 0 and shapes > 0,
           f"{routed} of {len(nets)} signal and clock nets with wires, {shapes} wire and via layers read")
    first = sorted(above.items())[:5]
    record(f"signal layers up to {TOP_LAYER}", not above,
           f"{len(above)} signal or clock nets with a wire or via above {TOP_LAYER}"
           + ("".join(f"; {name}: {', '.join(sorted(set(faults)))}" for name, faults in first) if above else
              f", supply nets left out"))


if __name__ == "__main__":
    try:
        main(sys.argv[1])
    except Exception as error:
        record("read", False, f"{type(error).__name__}: {error}")
    failed = results.count(False)
    print(f"{results.count(True)} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)
