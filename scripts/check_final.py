import os
import sys

import odb

# plan figures: utilization at placement, trunk depth and layers
UTILIZATION = 0.52
TRUNK_LEVELS = 2
TRUNK_LAYERS = ("Metal4", "Metal5")

# A trunk wire below Metal4 is taken as pin access while it is this short (um).
PIN_ACCESS = 2.0

results = []


def record(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def area_of(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def is_fill(master):
    return master.getType() == "CORE_SPACER" or master.getName().startswith(("sg13g2_fill", "sg13g2_decap"))


# segments of a routed net: layer, length and width in dbu
def segments_of(wire, rule):
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    layer_rule = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            layer_rule = None
            previous = None
        elif opcode == odb.dbWireDecoder.RULE:
            layer_rule = decoder.getRule()
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()
            if layer_rule is not None and rule is not None:
                layer_rule = rule.getLayerRule(layer)
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if previous is not None and tuple(point) != tuple(previous):
                length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                width = layer_rule.getWidth() if layer_rule is not None else layer.getWidth()
                found.append((layer.getName(), length, width))
            previous = point
    return found


def check_trunk(block, tech, microns, routed):
    pad = block.findInst("pad_core_clk.kit_cell")
    source = pad.findITerm("p2c").getNet() if pad else None
    if source is None:
        record("clock trunk", False, "no net on pad_core_clk.kit_cell/p2c")
        return

    # the pad's net, then the nets of the buffers below it
    levels = [[source]]
    while len(levels) < TRUNK_LEVELS:
        below = []
        for net in levels[-1]:
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if iterm.isInputSignal() and inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_inv")):
                    below += [output.getNet() for output in inst.getITerms() if output.isOutputSignal() and output.getNet()]
        levels.append(below)
    nets = [net for level in levels for net in level]
    record("clock trunk nets", all(levels), f"{' / '.join(str(len(level)) for level in levels)} nets on levels 1 to {TRUNK_LEVELS}: "
           + ", ".join(net.getName() for net in nets))

    for net in nets:
        rule = net.getNonDefaultRule()
        faults = []
        if rule is None:
            record(f"trunk rule {net.getName()}", False, "no non-default rule")
            continue
        for name in TRUNK_LAYERS:
            layer = tech.findLayer(name)
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is None:
                faults.append(f"no {name} entry")
            elif layer_rule.getWidth() != 2 * layer.getWidth() or layer_rule.getSpacing() != 2 * layer.getSpacing():
                faults.append(f"{name} width {layer_rule.getWidth() / microns:g} and spacing {layer_rule.getSpacing() / microns:g} um, "
                              f"default {layer.getWidth() / microns:g} and {layer.getSpacing() / microns:g}")
        record(f"trunk rule {net.getName()}", not faults, f"{rule.getName()}" + (", " + "; ".join(faults) if faults else
               ", double width and spacing on " + " and ".join(TRUNK_LAYERS)))

    # routed wires: Metal4 and Metal5 at the rule's width, below only for pin access
    if not routed:
        print("note: the database is not routed, so the trunk's wires are not judged")
        return
    for net in nets:
        rule = net.getNonDefaultRule()
        segments = segments_of(net.getWire(), rule) if net.getWire() else []
        on_trunk = [segment for segment in segments if segment[0] in TRUNK_LAYERS]
        narrow = [segment for segment in on_trunk
                  if rule is None or rule.getLayerRule(tech.findLayer(segment[0])) is None
                  or segment[2] != rule.getLayerRule(tech.findLayer(segment[0])).getWidth()]
        elsewhere = [segment for segment in segments if segment[0] not in TRUNK_LAYERS]
        long_elsewhere = [segment for segment in elsewhere if segment[1] > PIN_ACCESS * microns]
        total = sum(segment[1] for segment in segments) / microns
        record(f"trunk wires {net.getName()}", bool(on_trunk) and not narrow and not long_elsewhere,
               f"{total:.1f} um, {sum(segment[1] for segment in on_trunk) / microns:.1f} um on "
               f"{' and '.join(TRUNK_LAYERS)}, {len(narrow)} segments off the rule's width, "
               f"{len(elsewhere)} below for pin access, {len(long_elsewhere)} longer than {PIN_ACCESS:g} um")


# supply enters only at the core supply pads, one pin on each
def check_supply_pads(block, microns):
    pads = [inst for inst in block.getInsts() if inst.getMaster().isPad()]
    for sig_type, master in (("POWER", "sg13g2_IOPadVdd"), ("GROUND", "sg13g2_IOPadVss")):
        core_pads = {inst.getName() for inst in pads if inst.getMaster().getName() == master}
        nets = [net for net in block.getNets() if net.getSigType() == sig_type
                and any(iterm.getInst().getMaster().isCore() for iterm in net.getITerms())]
        for net in nets:
            fed = []
            stray = []
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    for box in pin.getBoxes():
                        touching = [inst.getName() for inst in pads if inst.getMaster().getName().startswith("sg13g2_IOPad")
                                    and inst.getBBox().xMin() - microns <= box.xMax() and box.xMin() <= inst.getBBox().xMax() + microns
                                    and inst.getBBox().yMin() - microns <= box.yMax() and box.yMin() <= inst.getBBox().yMax() + microns]
                        if len(touching) == 1 and touching[0] in core_pads:
                            fed.append(touching[0])
                        else:
                            stray.append(f"{box.getTechLayer().getName()} pin at ({box.xMin() / microns:g}, {box.yMin() / microns:g}) "
                                         f"beside {', '.join(touching) or 'no pad'}")
            record(f"supply entry {net.getName()}", len(core_pads) == 6 and sorted(fed) == sorted(core_pads) and not stray,
                   f"{len(fed)} pins on {len(set(fed))} of {len(core_pads)} {master} pads, {len(stray)} elsewhere"
                   + (f", first {stray[0]}" if stray else ""))


def main(database_path):
    if not os.path.isfile(database_path):
        raise FileNotFoundError(database_path)
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    tech = database.getTech()
    microns = block.getDbUnitsPerMicron()

    # utilization, reported only, since 52% sets the core height at placement and no bound applies later
    cells = [inst for inst in block.getInsts() if inst.getMaster().isCore() and not is_fill(inst.getMaster())]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cell_area = sum(area_of(inst.getBBox()) for inst in cells)
    macro_area = sum(area_of(inst.getBBox()) for inst in macros)
    core_area = area_of(block.getCoreArea())
    routed = any(net.getWire() for net in block.getNets() if net.getSigType() == "SIGNAL")
    print(f"utilization {(cell_area + macro_area) / core_area:.3f} {'after routing' if routed else 'before routing'}, "
          f"{cell_area / microns ** 2:,.0f} um2 in {len(cells)} cells, {macro_area / microns ** 2:,.0f} um2 in {len(macros)} macros, "
          f"core {core_area / microns ** 2:,.0f} um2, planned {UTILIZATION:.2f} at placement")

    check_trunk(block, tech, microns, routed)
    check_supply_pads(block, microns)


if __name__ == "__main__":
    try:
        main(sys.argv[1])
    except Exception as error:
        record("read", False, f"{type(error).__name__}: {error}")
    failed = results.count(False)
    print(f"{results.count(True)} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)
