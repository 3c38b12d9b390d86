import csv
import fnmatch
import json
import os
import re
import sys

import odb

results = []


def record(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# each plan entry names wrapper instances by a pattern and gives their orientations in turn
def plan_macros(entries, macros):
    planned = {}
    unplanned = []
    for inst in macros:
        names = inst.getName().replace("/", ".").split(".")
        matches = [(entry, name) for entry in entries for name in names if fnmatch.fnmatchcase(name, entry["instances"])]
        if len(matches) != 1:
            unplanned.append(inst.getName())
            continue
        entry, name = matches[0]
        planned[name] = (inst, entry)
    result = {}
    for entry in entries:
        found = sorted((name for name, (inst, owner) in planned.items() if owner is entry),
                       key=lambda name: int(re.search(r"(\d*)$", name).group(1) or 0))
        if not found:
            unplanned.append(f"plan entry {entry['instances']}")
        for index, name in enumerate(found):
            orientations = entry["orientations"]
            result[name] = (planned[name][0], entry["column"], orientations[index % len(orientations)])
    return result, unplanned


def is_repeater(inst):
    name = inst.getMaster().getName()
    return name.startswith(("sg13g2_buf", "sg13g2_inv"))


# the source of a net through the buffers and inverters that repair and the clock tree add
sources = {}


def source_of(net):
    if net is None:
        return None, None, 0
    if net.getId() not in sources:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not is_repeater(drivers[0].getInst()):
            sources[net.getId()] = (net, drivers[0] if len(drivers) == 1 else None, 0)
        else:
            inst = drivers[0].getInst()
            upstream = next(iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal())
            source, driver, inversions = source_of(upstream)
            sources[net.getId()] = (source, driver, inversions + inst.getMaster().getName().startswith("sg13g2_inv"))
    return sources[net.getId()]


def check_chains(block, scan, targets):
    def pad_net(name):
        inst = block.findInst(f"{name}.kit_cell")
        return inst.findITerm("p2c").getNet() if inst else None

    # each flop's predecessor in its chain, from its scan data pin back through repeaters
    enable = pad_net("pad_scan_en")
    previous = {}
    wrong_enable = []
    for flop in scan:
        source, driver, inversions = source_of(flop.findITerm("SCD").getNet())
        previous[flop.getName()] = (driver.getInst().getName() if driver else source.getName() if source else None, inversions)
        if source_of(flop.findITerm("SCE").getNet())[0] != enable:
            wrong_enable.append(flop.getName())
    record("scan enable", enable is not None and not wrong_enable,
           f"{len(wrong_enable)} scan enable pins not on the scan_en pin" + (f", first {wrong_enable[0]}" if wrong_enable else ""))

    following = {}
    for name, (source, inversions) in previous.items():
        following.setdefault(source, []).append(name)
    clock_sense = {}
    for flop in scan:
        clock_sense[flop.getName()] = source_of(flop.findITerm("CLK").getNet())[2] % 2

    lengths = []
    stitched = 0
    for chain in range(targets["chains"]):
        bus, bit = ("adc_a_data", chain) if chain < 4 else ("adc_b_data", chain - 4)
        start = pad_net(f"pad_{bus}_{bit}")
        mux = next((inst for inst in block.getInsts()
                    if inst.getName().replace("\\", "") == f"core.g_scan_out[{chain}].data_mux.kit_cell"), None)
        if start is None or mux is None:
            record(f"scan chain {chain}", False, f"scan input {bus}[{bit}] or output mux {chain} missing")
            continue
        order = []
        node = f"pad_{bus}_{bit}.kit_cell"
        faults = []
        while len(following.get(node, [])) == 1 and len(order) <= len(scan):
            node = following[node][0]
            order.append(node)
            if previous[node][1] % 2:
                faults.append(f"inverted into {node}")
        if len(following.get(node, [])) > 1:
            faults.append(f"{node} feeds {len(following[node])} scan inputs")
        end_source, end_driver, end_inversions = source_of(mux.findITerm("A1").getNet())
        end = end_driver.getInst().getName() if end_driver else None
        if not order or end != order[-1]:
            faults.append(f"ends on {end}, not on the chain's last flop")
        elif re.search(r"\.stage\[0\]\$", order[-1].replace("\\", "")):
            faults.append(f"ends on a synchronizer's first stage {order[-1]}")
        senses = [clock_sense[name] for name in order]
        if any(first == 1 and second == 0 for first, second in zip(senses, senses[1:])):
            faults.append("a falling-edge flop shifts into a rising-edge one")
        lengths.append(len(order))
        stitched += len(order)
        record(f"scan chain {chain}", not faults,
               f"{bus}[{bit}] to sym_data[{chain}], {len(order)} flops, {sum(senses)} on the falling edge"
               + (", " + "; ".join(faults) if faults else ""))
    balanced = lengths and max(lengths) <= min(lengths) * (1 + targets["balance"])
    record("scan balance", len(lengths) == targets["chains"] and balanced and stitched == len(scan),
           f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
           f"{stitched} of {len(scan)} scan flops stitched")


def main(database_path, settings_path, pad_order_path):
    for path in (database_path, settings_path, pad_order_path):
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
    settings = json.load(open(settings_path))
    floorplan = settings["floorplan"]
    route = settings["route"]
    with open(pad_order_path) as pad_file:
        pad_order = list(csv.DictReader(pad_file))

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    microns = block.getDbUnitsPerMicron()
    die = box_of(block.getDieArea())
    core = box_of(block.getCoreArea())
    instances = block.getInsts()

    macros = [inst for inst in instances if inst.getMaster().isBlock()]
    cells = [inst for inst in instances if inst.getMaster().isCore()]
    pads = [inst for inst in instances if inst.getMaster().isPad()]

    # utilization at placement
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    target = floorplan["utilization"]
    halo = floorplan["halo"] * microns
    planned, unplanned = plan_macros(floorplan["macros"], macros)
    stack = [inst for name, (inst, column, orientation) in planned.items() if column == "coefficients"]
    stack_bottom = min((box_of(inst.getBBox())[1] for inst in stack), default=core[1])
    stack_floor = stack_bottom - halo - floorplan["coefficient_channel"] * microns
    set_by_stack = stack_floor - core[1] < 2 * 3.78 * microns
    low = 0.0 if set_by_stack else target - 0.03
    record("utilization", low <= utilization <= target + 0.03,
           f"{utilization:.3f} against {target:.2f}" + (", core height set by the coefficient stack" if set_by_stack else ""))

    # macros: planned orientation, inside the core, apart from each other
    record("macro count", not unplanned and len(planned) == len(macros),
           f"{len(macros)} macros, {len(planned)} matched by the plan"
           + (f", {unplanned[0]} not" if unplanned else ""))
    for name, (inst, column, orientation) in sorted(planned.items()):
        placed = inst.getOrient()
        box = box_of(inst.getBBox())
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        record(f"macro {name}", placed in ("R0", "MX") and placed == orientation and inside
               and inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "COVER"),
               f"{placed}, planned {orientation}, {'inside' if inside else 'outside'} the core, {inst.getPlacementStatus()}")
    pairs = [(a, b) for index, a in enumerate(macros) for b in macros[index + 1:]
             if overlaps(box_of(a.getBBox()), box_of(b.getBBox()))]
    record("macro overlap", not pairs, f"{len(pairs)} overlapping pairs")

    # every Metal4 supply pin shape of every macro meets a via to the Metal5 straps of its own net
    vias = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                via = (shape.getBlockVia() or shape.getTechVia()) if shape.isVia() else None
                if via and via.getBottomLayer().getName() == "Metal4" and via.getTopLayer().getName() == "Metal5":
                    vias.setdefault(net.getName(), []).append(box_of(shape))
    for inst in macros:
        unreached = []
        pins = 0
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            for layer, rect in iterm.getGeometries():
                if layer.getName() != "Metal4":
                    continue
                pins += 1
                shape = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                if net is None or not any(overlaps(via, shape) for via in vias.get(net.getName(), [])):
                    unreached.append(iterm.getMTerm().getName())
        record(f"macro supply {inst.getName()}", pins > 0 and not unreached,
               f"{pins} Metal4 supply pin shapes, {len(unreached)} without a via to the grid"
               + (f", first on {unreached[0]}" if unreached else ""))

    # every core supply pad joined to its own ring, on one layer or through a via of the two layers
    rings = {}
    straps = {}
    supply_vias = {}
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        for wire in net.getSWires() if net else []:
            for shape in wire.getWires():
                if shape.isVia():
                    via = shape.getBlockVia() or shape.getTechVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                    supply_vias.setdefault(net_name, []).append((layers, box_of(shape)))
                elif shape.getWireShapeType() == "RING":
                    rings.setdefault(net_name, []).append((shape.getTechLayer().getName(), box_of(shape)))
                elif shape.getWireShapeType() == "STRIPE":
                    straps.setdefault(net_name, []).append((shape.getTechLayer().getName(), box_of(shape)))
    supply_pads = [inst for inst in pads if inst.getMaster().getName() in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss")]
    for inst in sorted(supply_pads, key=lambda inst: inst.getName()):
        net_name = "VDD" if inst.getMaster().getName() == "sg13g2_IOPadVdd" else "VSS"
        pad = box_of(inst.getBBox())
        horizontal = [ring for ring in rings.get(net_name, []) if ring[1][2] - ring[1][0] > ring[1][3] - ring[1][1]]
        vertical = [ring for ring in rings.get(net_name, []) if ring not in horizontal]
        if pad[3] <= core[1]:
            side = min(horizontal, key=lambda ring: ring[1][1], default=None)
        elif pad[1] >= core[3]:
            side = max(horizontal, key=lambda ring: ring[1][3], default=None)
        elif pad[2] <= core[0]:
            side = min(vertical, key=lambda ring: ring[1][0], default=None)
        else:
            side = max(vertical, key=lambda ring: ring[1][2], default=None)
        pad_straps = [strap for strap in straps.get(net_name, []) if overlaps(strap[1], pad)]
        joins = []
        if side is not None:
            for layer, strap in pad_straps:
                if layer == side[0] and overlaps(strap, side[1]):
                    joins.append(f"on {layer}")
                for layers, via in supply_vias.get(net_name, []):
                    if layers == {layer, side[0]} and overlaps(via, strap) and overlaps(via, side[1]):
                        joins.append(f"via at ({(via[0] + via[2]) / 2 / microns:.2f}, {(via[1] + via[3]) / 2 / microns:.2f}) um")
        record(f"supply pad {inst.getName()}", bool(joins),
               f"{net_name}, {len(pad_straps)} strap shapes, "
               + (f"joined to its {side[0]} ring {joins[0]}" if joins else "not joined to its ring"))

    # keep-outs around macros
    keep_outs = [grow(box_of(inst.getBBox()), halo) for inst in macros]
    intruders = [inst.getName() for inst in cells
                 if any(overlaps(box_of(inst.getBBox()), zone) for zone in keep_outs)]
    record("macro halos", not intruders,
           f"{len(intruders)} cells within {floorplan['halo']} um of a macro" + (f", first {intruders[0]}" if intruders else ""))

    # pad sides and order
    for edge in ("south", "north", "west", "east"):
        rows = sorted((row for row in pad_order if row["edge"] == edge), key=lambda row: int(row["position"]))
        placed = []
        for row in rows:
            cells_of_pad = [inst for inst in pads if inst.getName().startswith(row["instance"] + ".")
                            or inst.getName().startswith(row["instance"] + "/")]
            if len(cells_of_pad) != 1 or cells_of_pad[0].getMaster().getName() != row["cell"]:
                placed.append(None)
                continue
            placed.append(box_of(cells_of_pad[0].getBBox()))
        missing = sum(box is None for box in placed)
        boxes = [box for box in placed if box is not None]
        if edge == "south":
            on_side = all(box[3] <= core[1] for box in boxes)
            keys = [box[0] for box in boxes]
        elif edge == "north":
            on_side = all(box[1] >= core[3] for box in boxes)
            keys = [box[0] for box in boxes]
        elif edge == "west":
            on_side = all(box[2] <= core[0] for box in boxes)
            keys = [box[1] for box in boxes]
        else:
            on_side = all(box[0] >= core[2] for box in boxes)
            keys = [box[1] for box in boxes]
        in_order = keys == sorted(keys)
        record(f"pads {edge}", not missing and on_side and in_order and rows,
               f"{len(rows)} pads, {missing} missing or of another cell, "
               f"{'on' if on_side else 'off'} the {edge} side, {'in' if in_order else 'out of'} order")

    # routing layers
    metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
    signal = route["signal_layers"]
    clock = route["clock_layers"]
    record("signal layers", all(layer in metals for layer in signal) and signal[-1] == "Metal5",
           f"{signal[0]} to {signal[-1]}")
    record("clock layers", all(layer in metals for layer in clock), f"{clock[0]} to {clock[-1]}")
    record("supply layers", route["supply_layers"] == ["TopMetal1", "TopMetal2"], " and ".join(route["supply_layers"]))
    high_wires = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in metals:
                high_wires += 1
    record("signal wiring", high_wires == 0, f"{high_wires} signal wire segments above Metal5")

    # scan flops
    scan = [inst for inst in cells if inst.getMaster().getName().startswith("sg13g2_sdf")]
    plain = [inst for inst in cells if inst.getMaster().getName().startswith("sg13g2_df")]
    record("scan flops", len(scan) > 0 and not plain, f"{len(scan)} scan flops, {len(plain)} flops without scan")
    check_chains(block, scan, settings["scan"])

    record("die", die[0] == 0 and die[1] == 0 and len(pads) >= len(pad_order),
           f"{(die[2] - die[0]) / microns:.2f} x {(die[3] - die[1]) / microns:.2f} um, {len(pads)} pad cells")


if __name__ == "__main__":
    try:
        main(*sys.argv[1:4])
    except Exception as error:
        record("read", False, f"{type(error).__name__}: {error}")
    failed = results.count(False)
    print(f"{results.count(True)} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)
