import re
import sys

import odb

# how far a bond pad may lie from the sheet's centre, in um
TOLERANCE = 0.5

results = []


def record(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


# rows of each edge's table: order, pad, cell, port or net, bond pad centre
def read_sheet(path):
    pads = {}
    edge = None
    for line in open(path):
        title = re.match(r"(South|North|West|East) edge \((\d+) pads", line)
        if title:
            edge = title.group(1).lower()
            continue
        if not (edge and line[:1].isdigit()):
            continue
        row = re.match(r"(\d+)\s+(\S+)\s+(\S+)\s+(?:signal|core supply|I/O supply)\s+(\S+)\s.*?(\S+)\s+(\S+)$", line.strip())
        if not row:
            raise ValueError(f"{path}: unparsed row {line.strip()}")
        pad = row.group(2)
        if pad in pads:
            raise ValueError(f"{path}: pad {pad} stands twice")
        pads[pad] = {"edge": edge, "order": int(row.group(1)), "cell": row.group(3), "net": row.group(4),
                     "centre": (float(row.group(5)), float(row.group(6)))}
    if not pads:
        raise ValueError(f"{path}: no pad rows")
    return pads


def side(box, die):
    distances = {"south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
                 "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax()}
    return min(distances, key=distances.get)


def main(database_path, sheet_path):
    sheet = read_sheet(sheet_path)
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    microns = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # pad cells and their bond pads in the routed database
    found = {}
    bonds = {}
    bond_nets = {}
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith("IO_BOND_"):
            box = inst.getBBox()
            pad = name[len("IO_BOND_"):].split(".")[0]
            bonds[pad] = ((box.xMin() + box.xMax()) / 2 / microns, (box.yMin() + box.yMax()) / 2 / microns)
            # a signal pad by the port on its net, a supply pad by its net
            nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()]
            ports = [bterm.getName() for net in nets for bterm in net.getBTerms()]
            if len(nets) != 1:
                bond_nets[pad] = f"{len(nets)} nets"
            elif nets[0].getSigType() in ("POWER", "GROUND"):
                bond_nets[pad] = nets[0].getName()
            else:
                bond_nets[pad] = ports[0] if len(ports) == 1 else f"{len(ports)} ports"
        elif inst.getMaster().getName().startswith("sg13g2_IOPad"):
            pad = name.split(".")[0]
            if pad in found:
                raise ValueError(f"{database_path}: two pad cells named {pad}")
            found[pad] = {"cell": inst.getMaster().getName(), "edge": side(inst.getBBox(), die), "box": inst.getBBox()}
    for edge in ("south", "north", "west", "east"):
        along = (lambda box: box.xMin()) if edge in ("south", "north") else (lambda box: box.yMin())
        for order, pad in enumerate(sorted((pad for pad in found if found[pad]["edge"] == edge),
                                           key=lambda pad: along(found[pad]["box"])), start=1):
            found[pad]["order"] = order

    record("count", len(found) == len(sheet), f"{len(found)} pad cells in the database, {len(sheet)} in the sheet")
    missing = sorted(set(sheet) - set(found))
    extra = sorted(set(found) - set(sheet))
    record("names", not missing and not extra,
           f"{len(missing)} of the sheet's pads not in the database{': ' + ', '.join(missing) if missing else ''}, "
           f"{len(extra)} pads of the database not in the sheet{': ' + ', '.join(extra) if extra else ''}")
    for what in ("cell", "edge", "order"):
        wrong = [f"{pad} {found[pad][what]} in the database, {sheet[pad][what]} in the sheet"
                 for pad in sorted(set(sheet) & set(found)) if found[pad][what] != sheet[pad][what]]
        record(what, not wrong, f"{len(wrong)} pads differ" + (f": {'; '.join(wrong[:6])}" if wrong else ""))
    wrong = [f"{pad} {bond_nets.get(pad, 'no bond pad')} in the database, {sheet[pad]['net']} in the sheet"
             for pad in sorted(set(sheet) & set(found)) if bond_nets.get(pad) != sheet[pad]["net"]]
    record("nets", not wrong, f"{len(wrong)} bond pads on another port or net" + (f": {'; '.join(wrong[:6])}" if wrong else ""))
    far = []
    for pad in sorted(set(sheet) & set(found)):
        if pad not in bonds:
            far.append(f"{pad} has no bond pad")
            continue
        dx = bonds[pad][0] - sheet[pad]["centre"][0]
        dy = bonds[pad][1] - sheet[pad]["centre"][1]
        if abs(dx) > TOLERANCE or abs(dy) > TOLERANCE:
            far.append(f"{pad} at ({bonds[pad][0]:g}, {bonds[pad][1]:g}), sheet ({sheet[pad]['centre'][0]:g}, "
                       f"{sheet[pad]['centre'][1]:g})")
    record("bond pads", not far, f"{len(far)} bond pads off the sheet's centre by over {TOLERANCE} um"
           + (f": {'; '.join(far[:6])}" if far else ""))


if __name__ == "__main__":
    try:
        main(*sys.argv[1:3])
    except Exception as error:
        record("read", False, f"{type(error).__name__}: {error}")
    failed = results.count(False)
    print(f"{results.count(True)} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)
