import bisect
import csv
import os
import re
import sys

import odb

# the solver's segment file, as analyze_power_grid -em_outfile writes it
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# automotive derate of the DC limits
SHARE = 0.60

# grid of the shape index, in um
BIN = 10.0

results = []


def record(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


# DC limits of each layer: mA per um of width, or mA per cut
def read_limits(lef_path):
    limits = {}
    layer = None
    for line in open(lef_path):
        words = line.split("#")[0].split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[layer] = float(words[2])
    return limits


def box_of(shape, microns):
    return (shape.xMin() / microns, shape.yMin() / microns, shape.xMax() / microns, shape.yMax() / microns)


def holds(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


class Shapes:
    def __init__(self):
        self.boxes = []
        self.bins = {}

    def add(self, layer, box, owner):
        index = len(self.boxes)
        self.boxes.append((layer, box, owner))
        for column in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
            for row in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                self.bins.setdefault((layer, column, row), []).append(index)

    def nearest(self, layer, x, y):
        candidates = {index for column in (-1, 0, 1) for row in (-1, 0, 1)
                      for index in self.bins.get((layer, int(x // BIN) + column, int(y // BIN) + row), [])}
        distance = {index: max(self.boxes[index][1][0] - x, x - self.boxes[index][1][2], 0.0)
                    + max(self.boxes[index][1][1] - y, y - self.boxes[index][1][3], 0.0) for index in candidates}
        return sorted((index for index in distance if distance[index] <= BIN), key=distance.get)[:1]

    def holding(self, layer, points):
        x, y = points[0]
        candidates = self.bins.get((layer, int(x // BIN), int(y // BIN)), [])
        return [index for index in candidates if all(holds(self.boxes[index][1], px, py) for px, py in points)]


# wires, via metal, pins and cells of one supply net
def net_shapes(block, net, microns):
    wires = Shapes()
    vias = Shapes()
    cells = Shapes()
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia():
                wires.add(shape.getTechLayer().getName(), box_of(shape, microns), "wire")
                continue
            via = shape.getBlockVia() or shape.getTechVia()
            origin_x, origin_y = shape.getViaXY()
            cuts = []
            cut_layer = None
            for part in via.getBoxes():
                layer = part.getTechLayer()
                box = box_of(part, microns)
                box = (box[0] + origin_x / microns, box[1] + origin_y / microns, box[2] + origin_x / microns, box[3] + origin_y / microns)
                if layer.getType() == "CUT":
                    cuts.append(box)
                    cut_layer = layer.getName()
                else:
                    wires.add(layer.getName(), box, "via metal")
            if not cuts:
                raise ValueError(f"via {via.getName()} of {net.getName()} has no cuts")
            pair = (via.getBottomLayer().getName(), via.getTopLayer().getName())
            vias.add(pair, box_of(shape, microns), (cut_layer, cuts))
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                wires.add(box.getTechLayer().getName(), box_of(box, microns), "block pin")
    for iterm in net.getITerms():
        inst = iterm.getInst()
        cells.add("cell", box_of(inst.getBBox(), microns), inst.getName())
        if not (inst.getMaster().isBlock() or inst.getMaster().isPad()):
            continue
        for layer, rect in iterm.getGeometries():
            wires.add(layer.getName(), box_of(rect, microns), f"pin of {inst.getMaster().getName()}")
    return wires, vias, cells


def read_segments(path):
    rows = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise ValueError(f"{path}: unknown header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != len(HEADER):
                    raise ValueError
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), abs(float(row[6]))))
            except ValueError:
                raise ValueError(f"{path} line {number}: unparsed {','.join(row)}")
    if not rows:
        raise ValueError(f"{path}: no segments")
    return rows


def check_net(block, net, path, limits, microns, report, items, layers):
    wires, vias, cells = net_shapes(block, net, microns)
    rows = read_segments(path)
    name = net.getName()

    # segments: the current across each cross-section of a shape, over the shape's width
    groups = {}
    segments = []
    via_current = {}
    unmatched = []
    in_cells = 0
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        points = [(x0, y0), (x1, y1)]
        if layer0 == layer1:
            along_x = abs(x1 - x0) >= abs(y1 - y0)
            found = wires.holding(layer0, points)
            if not found:
                # A segment between two shapes of the net that meet (a pad strap widened to meet a stripe, in run
                # rc5) lies in no one shape: it takes the narrower of the shapes that hold its ends.
                ends = [wires.holding(layer0, [point]) for point in points]
                if all(ends):
                    found = [min(ends[0] + ends[1], key=lambda index: wires.boxes[index][1][3] - wires.boxes[index][1][1]
                                 if along_x else wires.boxes[index][1][2] - wires.boxes[index][1][0])]
            if not found and all(cells.holding("cell", [point]) for point in points):
                in_cells += 1
                continue
            if not found:
                unmatched.append(f"{layer0} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                continue
            index = max(found, key=lambda index: wires.boxes[index][1][3] - wires.boxes[index][1][1] if along_x
                        else wires.boxes[index][1][2] - wires.boxes[index][1][0])
            box = wires.boxes[index][1]
            width = box[3] - box[1] if along_x else box[2] - box[0]
            span = sorted((x0, x1) if along_x else (y0, y1))
            groups.setdefault((index, along_x), []).append((span[0], span[1], current))
            segments.append((layer0, points, current, width, index, along_x, span))
            continue
        # the solver may join a via to nodes outside the via itself, so the nearest via serves
        found = []
        for pair in ((layer0, layer1), (layer1, layer0)):
            for where in (points, points[:1], points[1:]):
                found = found or vias.holding(pair, where)
        for pair in ((layer0, layer1), (layer1, layer0)):
            found = found or vias.nearest(pair, (x0 + x1) / 2, (y0 + y1) / 2)
        if found:
            via_current[found[0]] = via_current.get(found[0], 0.0) + current
        elif all(cells.holding("cell", [point]) for point in points):
            in_cells += 1
        else:
            unmatched.append(f"{layer0} to {layer1} at ({x0:g}, {y0:g})")
    record(f"{name} segments", not unmatched,
           f"{len(rows)} rows, {len(unmatched)} on no shape of the net, {in_cells} inside cells and left out"
           + (f", first {unmatched[0]}" if unmatched else ""))

    crossing = {}
    for key, spans in groups.items():
        change = {}
        for low, high, current in spans:
            change[low] = change.get(low, 0.0) + current
            change[high] = change.get(high, 0.0) - current
        places = sorted(change)
        running = []
        total = 0.0
        for place in places:
            total += change[place]
            running.append(total)
        crossing[key] = (places, running)

    worst = {}
    missing = set()
    lines = []
    for layer, points, current, width, index, along_x, span in segments:
        if layer not in limits:
            missing.add(layer)
            continue
        places, running = crossing[(index, along_x)]
        across = running[bisect.bisect_right(places, (span[0] + span[1]) / 2) - 1]
        share = 1e3 * across / width / limits[layer] if width > 0 else float("inf")
        (x0, y0), (x1, y1) = points
        where = f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) in a {wires.boxes[index][2]}"
        lines.append((share, f"{name} {layer} {where}: {1e3 * current:.4g} mA, {1e3 * across:.4g} mA across "
                             f"{width:g} um, {100 * share:.1f}% of {limits[layer]:g} mA/um"))
        items.writerow([name, layer, where, f"{1e3 * across:.4g}", f"{width:g} um", f"{100 * share:.2f}"])
        if share > worst.get(layer, (-1.0,))[0]:
            worst[layer] = (share, where, "", [name, layer, "wire", where, f"{1e3 * across:.4g}", f"{width:g} um",
                                               f"{limits[layer]:g} mA/um", f"{100 * share:.2f}", ""])

    # vias: the array's current shared over its cuts, and over their area as a second reading
    for index, current in via_current.items():
        pair, box, (layer, cuts) = vias.boxes[index]
        if layer not in limits:
            missing.add(layer)
            continue
        per_cut = 1e3 * current / len(cuts)
        area = (cuts[0][2] - cuts[0][0]) * (cuts[0][3] - cuts[0][1])
        share = per_cut / limits[layer]
        share_area = per_cut / area / limits[layer]
        where = f"{pair[0]} to {pair[1]} at ({(box[0] + box[2]) / 2:g}, {(box[1] + box[3]) / 2:g})"
        lines.append((share, f"{name} {layer} {where}: {1e3 * current:.4g} mA over {len(cuts)} cuts, "
                             f"{100 * share:.1f}% of {limits[layer]:g} mA a cut, "
                             f"{100 * share_area:.1f}% of {limits[layer]:g} mA/um2 over {area:.4g} um2 a cut"))
        items.writerow([name, layer, where, f"{1e3 * current:.4g}", f"{len(cuts)} cuts", f"{100 * share:.2f}", f"{100 * share_area:.2f}"])
        if share > worst.get(layer, (-1.0,))[0]:
            worst[layer] = (share, where, f", {100 * share_area:.1f}% by area",
                            [name, layer, "via", where, f"{1e3 * current:.4g}", f"{len(cuts)} cuts of {area:.4g} um2",
                             f"{limits[layer]:g} mA a cut", f"{100 * share:.2f}", f"{100 * share_area:.2f}"])
    record(f"{name} limits", not missing, f"{len(limits)} layers with a DC limit"
           + (f", none for {', '.join(sorted(missing))}" if missing else ""))

    lines.sort(key=lambda line: -line[0])
    over = [text for share, text in lines if share >= SHARE]
    report.write(f"{name}: {len(segments)} segments, {len(via_current)} vias, {len(over)} at or over {100 * SHARE:.0f}%\n")
    for text in over:
        report.write(f"over {text}\n")
    for share, text in lines[:40]:
        report.write(f"worst {text}\n")
    print(f"{'net':5} {'layer':18} {'worst':>7}  place")
    for layer in sorted(worst):
        share, where, extra, row = worst[layer]
        layers.writerow(row)
        print(f"{name:5} {layer:18} {100 * share:6.1f}%  {where}{extra}")
        report.write(f"layer {name} {layer} {100 * share:.1f}% at {where}{extra}\n")
    record(f"{name} electromigration", bool(lines) and not over,
           f"{len(over)} of {len(lines)} wire segments and vias at or over {100 * SHARE:.0f}% of the DC limit, "
           f"worst {100 * lines[0][0]:.1f}%" if lines else "nothing judged")


def main(signoff_folder, database_path, lef_path, out_folder):
    for path in (database_path, lef_path):
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
    limits = read_limits(lef_path)
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    microns = block.getDbUnitsPerMicron()

    # the core supplies are the supply nets of the standard cells
    nets = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") and any(iterm.getInst().getMaster().isCore() for iterm in net.getITerms()):
            nets[net.getName()] = net
    record("core supplies", len(nets) >= 2, ", ".join(sorted(nets)))

    # every segment and via in em_items.csv, the worst of them in em_report.txt, the worst of each layer in em_layers.csv
    os.makedirs(out_folder, exist_ok=True)
    with open(os.path.join(out_folder, "em_report.txt"), "w") as report, \
            open(os.path.join(out_folder, "em_items.csv"), "w") as listing, \
            open(os.path.join(out_folder, "em_layers.csv"), "w") as worst_listing:
        items = csv.writer(listing)
        items.writerow(["net", "layer", "place", "current_ma", "width_or_cuts", "share_pct", "share_by_area_pct"])
        layers = csv.writer(worst_listing)
        layers.writerow(["net", "layer", "kind", "place", "current_ma", "size", "limit", "share_pct", "share_by_area_pct"])
        for name, net in sorted(nets.items()):
            path = os.path.join(signoff_folder, "ir", re.sub(r"[^\w.!-]", "_", name) + ".current.csv")
            try:
                check_net(block, net, path, limits, microns, report, items, layers)
            except Exception as error:
                record(f"{name} read", False, f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    try:
        main(*sys.argv[1:5])
    except Exception as error:
        record("read", False, f"{type(error).__name__}: {error}")
    failed = results.count(False)
    print(f"{results.count(True)} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)
