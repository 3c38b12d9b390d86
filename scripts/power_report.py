import csv
import json
import os
import re
import struct
import sys
import tomllib
import zlib

import odb

# the specification's static drop limit, reached at 1.25 times peak power
DROP_LIMIT_PCT = 2.0
PEAK_SCALE = 1.25

# the automotive derate of the LEF's DC limits
EM_SHARE_PCT = 60.0

# drop map: um per pixel, and the gap between the two rails' maps
PIXEL = 10.0
GAP = 4

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
          "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

results = []
lines = []


def record(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def say(text=""):
    lines.append(text)


def need(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    return path


def item(check, name):
    for entry in check["items"]:
        if entry["name"] == name:
            return entry
    raise KeyError(f"sign-off report has no item {name}")


def figure(report, check, name):
    return report["checks"][check]["figures"][name]["value"]


# feed points of a rail: layer and box in um, as sign-off's solver script sets them
def sources(path):
    text = open(need(path)).read()
    line = next((line for line in text.splitlines() if line.startswith("set ::so::sources")), None)
    if line is None:
        raise ValueError(f"{path}: no sources line")
    boxes = [(float(x0) / 1000, float(y0) / 1000, float(x1) / 1000, float(y1) / 1000)
             for layer, x0, y0, x1, y1 in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)]
    volts = re.search(r'^set ::so::volts "([\d.]+)"', text, re.M)
    if not boxes or not volts:
        raise ValueError(f"{path}: unparsed sources or supply")
    return boxes, float(volts.group(1))


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# current into the rail at each feed point: the segments that leave the feed point's box
def feed_currents(path, boxes):
    currents = [0.0] * len(boxes)
    with open(need(path)) as stream:
        reader = csv.reader(stream)
        next(reader)
        for number, row in enumerate(reader, start=2):
            try:
                x0, y0, x1, y1, current = float(row[1]), float(row[2]), float(row[4]), float(row[5]), abs(float(row[6]))
            except (ValueError, IndexError):
                raise ValueError(f"{path} line {number}: unparsed")
            for index, box in enumerate(boxes):
                if inside(box, x0, y0) != inside(box, x1, y1):
                    currents[index] += current
    return currents


def voltages(path):
    points = []
    with open(need(path)) as stream:
        reader = csv.DictReader(stream)
        for number, row in enumerate(reader, start=2):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (ValueError, KeyError, TypeError):
                raise ValueError(f"{path} line {number}: unparsed")
    if not points:
        raise ValueError(f"{path}: no pins")
    return points


def colour(share):
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 150, 200)), (0.6, (80, 200, 80)), (0.8, (240, 220, 40)), (1.0, (220, 30, 20))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# worst drop in each pixel, VDD above VSS, feed points in white
def drop_map(path, die, rails, low_mv, high_mv):
    width = int(die[0] // PIXEL) + 1
    height = int(die[1] // PIXEL) + 1
    pixels = [(200, 200, 200)] * (width * (2 * height + GAP))
    for number, (name, drops, boxes) in enumerate(rails):
        top = number * (height + GAP)
        worst = {}
        for x, y, drop in drops:
            key = (int(x // PIXEL), int(y // PIXEL))
            worst[key] = max(worst.get(key, 0.0), drop)
        for (column, row), drop in worst.items():
            pixels[(top + height - 1 - row) * width + column] = colour((drop - low_mv) / (high_mv - low_mv))
        for box in boxes:
            for column in range(int(box[0] // PIXEL), int(box[2] // PIXEL) + 1):
                for row in range(int(box[1] // PIXEL), int(box[3] // PIXEL) + 1):
                    if 0 <= column < width and 0 <= row < height:
                        pixels[(top + height - 1 - row) * width + column] = (255, 255, 255)
    for row in range(height, height + GAP):
        for column in range(width):
            pixels[row * width + column] = (255, 255, 255)
    write_png(path, width, 2 * height + GAP, pixels)
    return width, 2 * height + GAP


def main(signoff_folder, config_path, database_path, em_folder, out_folder, run):
    report = json.load(open(need(os.path.join(signoff_folder, "report.json"))))
    config = tomllib.load(open(need(config_path), "rb"))
    os.makedirs(out_folder, exist_ok=True)
    say(f"power integrity of run {run}")
    say(f"sign-off output {signoff_folder}, verdict {report['verdict']}, database {database_path}")
    say()

    # the window
    power = config.get("power", {})
    window = [power.get("from_ns"), power.get("to_ns")]
    workload_ns = figure(report, "power", "workload_ns")
    total = item(report["checks"]["power"], "total")["text"]
    say(f"window: {power.get('workload', 'the workload')}, "
        + (f"from {window[0]} to {window[1]} ns" if None not in window else f"the whole run of {workload_ns:.0f} ns"))
    say(f"  {total}")
    record("window", None not in window,
           f"[power] of {config_path} " + (f"sets {window[0]} to {window[1]} ns" if None not in window
                                           else "sets no from_ns and to_ns, so the figures are the whole workload's average, not the peak's"))

    # power by group
    groups = [("SRAMs", figure(report, "power", "macro_power_mw")),
              ("clock", figure(report, "power", "clock_power_mw")),
              ("logic", figure(report, "power", "sequential_power_mw") + figure(report, "power", "combinational_power_mw")),
              ("pads", figure(report, "power", "pad_power_mw"))]
    power_mw = figure(report, "power", "power_mw")
    say()
    say("power by group       mW   share")
    for name, value in groups:
        say(f"  {name:14} {value:8.2f} {100 * value / power_mw:6.1f}%")
    say(f"  {'total':14} {power_mw:8.2f}")
    say(f"  logic is {figure(report, 'power', 'sequential_power_mw'):.2f} mW of registers and "
        f"{figure(report, 'power', 'combinational_power_mw'):.2f} mW of gates; leakage "
        f"{figure(report, 'power', 'leakage_power_mw'):.3f} mW")
    record("power groups", abs(sum(value for name, value in groups) - power_mw) < 0.1,
           f"SRAMs, clock, logic and pads add up to {sum(value for name, value in groups):.2f} of {power_mw:.2f} mW")

    # static drop per rail
    database = odb.dbDatabase.create()
    odb.read_db(database, need(database_path))
    block = database.getChip().getBlock()
    microns = block.getDbUnitsPerMicron()
    bond_pads = {}
    for inst in block.getInsts():
        if inst.getName().startswith("IO_BOND_"):
            box = inst.getBBox()
            bond_pads[(box.xMin() / microns, box.yMin() / microns, box.xMax() / microns, box.yMax() / microns)] = \
                inst.getName()[len("IO_BOND_"):].split(".")[0]
    die = block.getDieArea()
    die = (die.xMax() / microns, die.yMax() / microns)

    say()
    say(f"static drop         at peak        at {PEAK_SCALE:g} x peak   limit {DROP_LIMIT_PCT:g}%")
    rails = []
    feeds = []
    for net in ("VDD", "VSS"):
        entry = item(report["checks"]["ir"], f"drop/{net}")
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", entry["text"])
        if not match:
            raise ValueError(f"sign-off item drop/{net} unparsed: {entry['text']}")
        percent, millivolts = float(match.group(1)), float(match.group(3))
        scaled = PEAK_SCALE * percent
        say(f"  {net:4} {percent:6.3f}% {millivolts:6.2f} mV   {scaled:6.3f}% {PEAK_SCALE * millivolts:6.2f} mV   "
            f"worst at {match.group(4)} ({match.group(5)}, {match.group(6)})")
        record(f"{net} drop", scaled < DROP_LIMIT_PCT,
               f"{scaled:.3f}% at {PEAK_SCALE:g} times the window's power, limit {DROP_LIMIT_PCT:g}%")
        boxes, volts = sources(os.path.join(signoff_folder, "ir", f"{net}.tcl"))
        points = voltages(os.path.join(signoff_folder, "ir", f"{net}.voltage.csv"))
        drops = [(x, y, 1e3 * (volts - voltage if net == "VDD" else voltage)) for x, y, voltage in points]
        worst = max(drop for x, y, drop in drops)
        if abs(worst - millivolts) > 0.05 * millivolts:
            raise ValueError(f"{net}: the voltage file's worst drop {worst:.2f} mV is not sign-off's {millivolts} mV")
        rails.append((net, drops, boxes))
        currents = feed_currents(os.path.join(signoff_folder, "ir", f"{net}.current.csv"), boxes)
        for box, current in zip(boxes, currents):
            pad = next((name for place, name in bond_pads.items() if all(abs(a - b) < 0.01 for a, b in zip(place, box))), None)
            if pad is None:
                raise ValueError(f"{net}: feed point {box} is no bond pad of the database")
            feeds.append((net, pad, box, current))
    low_mv = min(drop for net, drops, boxes in rails for x, y, drop in drops)
    high_mv = max(drop for net, drops, boxes in rails for x, y, drop in drops)
    picture = os.path.join(out_folder, "drop_map.png")
    size = drop_map(picture, die, rails, low_mv, high_mv)
    say(f"  drop map {picture}: {size[0]} x {size[1]} pixels of {PIXEL:g} um, VDD above VSS, worst drop in each pixel "
        f"from dark blue ({low_mv:.2f} mV) to red ({high_mv:.2f} mV), feed points white")

    # current of each core supply pad
    say()
    say("supply pad              rail   current at peak   share of rail   at 1.25 x peak")
    for net in ("VDD", "VSS"):
        rail_total = sum(current for rail, pad, box, current in feeds if rail == net)
        for rail, pad, box, current in sorted((feed for feed in feeds if feed[0] == net), key=lambda feed: feed[1]):
            say(f"  {pad:20} {rail:4} {1e3 * current:10.2f} mA {100 * current / rail_total:12.1f}% "
                f"{PEAK_SCALE * 1e3 * current:12.2f} mA")
        say(f"  {'all':20} {net:4} {1e3 * rail_total:10.2f} mA")
        south = [current for rail, pad, box, current in feeds if rail == net and pad.endswith("_south")]
        if len(south) != 1:
            raise ValueError(f"{net}: {len(south)} south pads among the feed points")
        say(f"  the south pair's {net} pad carries {100 * south[0] / rail_total:.1f}% of the rail")
        idle = [pad for rail, pad, box, current in feeds if rail == net and current < 0.01 * rail_total]
        record(f"{net} supply pads", not idle and len([feed for feed in feeds if feed[0] == net]) == 6,
               f"{len([feed for feed in feeds if feed[0] == net])} pads, "
               + (f"under 1% of the rail each: {', '.join(sorted(idle))}" if idle else "each carries 1% or more of the rail"))

    # electromigration by layer
    say()
    say(f"electromigration at peak, worst of each layer against {EM_SHARE_PCT:g}% of the LEF's DC limit; cut layers "
        "read per cut, with the reading per um2 of cut beside it")
    say("  net layer      current     size                      limit            share  of 60%  per um2  place")
    rows = list(csv.DictReader(open(need(os.path.join(em_folder, "em_layers.csv")))))
    for net in ("VDD", "VSS"):
        found = {row["layer"]: row for row in rows if row["net"] == net}
        missing = [layer for layer in LAYERS if layer not in found]
        if missing:
            raise ValueError(f"{net}: em_layers.csv has no {', '.join(missing)}")
        for layer in LAYERS:
            row = found[layer]
            area = f"{float(row['share_by_area_pct']):6.1f}%" if row["share_by_area_pct"] else "       "
            say(f"  {net:3} {layer:10} {float(row['current_ma']):8.3f} mA {row['size']:25} {row['limit']:14} "
                f"{float(row['share_pct']):6.1f}% {float(row['share_pct']) / EM_SHARE_PCT:6.2f} {area}  {row['place']}")
        worst = max(found.values(), key=lambda row: float(row["share_pct"]))
        record(f"{net} electromigration", float(worst["share_pct"]) < EM_SHARE_PCT,
               f"worst {float(worst['share_pct']):.1f}% ({worst['layer']}), limit {EM_SHARE_PCT:g}%")
        over = [row["layer"] for row in found.values() if row["share_by_area_pct"] and float(row["share_by_area_pct"]) >= EM_SHARE_PCT]
        if over:
            say(f"  read per um2 of cut, {', '.join(over)} of {net} would stand at or over {EM_SHARE_PCT:g}%")

    say()
    say("not analysed: dynamic drop, signal-net electromigration, the I/O supplies IOVDD and IOVSS, and the pads' own current")
    open(os.path.join(out_folder, "power_integrity.txt"), "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main(*sys.argv[1:7])
    except Exception as error:
        record("read", False, f"{type(error).__name__}: {error}")
    failed = results.count(False)
    print(f"{results.count(True)} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)
