import sys
import threading
import time

import pya

start = time.time()
threads = int(globals().get("threads", 1))
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def elapsed():
    return f"{time.time() - start:.0f} s"


# fill area inside the seal ring
# Every cell is kept out with its whole extent and the widest spacing of the fill rules (Activ
# filler to PWell:block edges, 1.5 um), which also covers the 1.1 um of GatPoly filler to Activ,
# GatPoly, Cont, implants and NWell, so no shape inside a cell needs to be read.
margin = um(1.5)
seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0)))
area = seal.holes().sized(-margin)

# Cells of metal fill are no obstacle, so a cell is kept out only where it has device layers, an
# outline or a pad opening.
devices = (1, 5, 6, 7, 14, 26, 28, 31, 32, 44, 46)
blocking = [index for index in layout.layer_indexes() if layout.get_info(index).layer in devices + (9, 189)]
blocks = {}
keepout = pya.Region()
for instance in top.each_inst():
    cell = instance.cell
    if cell.cell_index() not in blocks:
        blocks[cell.cell_index()] = cell.name != "sealring" and any(not cell.bbox_per_layer(index).empty() for index in blocking)
    if blocks[cell.cell_index()]:
        keepout.insert(instance.bbox())
for index in blocking:
    if layout.get_info(index).layer in devices:
        keepout.insert(top.shapes(index))
area -= keepout.sized(margin)
print(f"fill area {area.area() * dbu * dbu / 1e6:.3f} mm2 after {elapsed()}")

# fill tile
# An Activ filler square of 3.4 um in a 5 um tile, and two GatPoly fillers of 1.4 um at a pitch of
# 2.5 um across its lower and upper edges, as in the kit's fill. The GatPoly fillers are 4.2 um
# long where the kit's are 5 um: they then stop 0.4 um short of the tile's edges, so any two tiles
# keep the 0.8 um GatPoly filler spacing, whatever their origins.
if "output" in globals():
    tile = layout.create_cell("kencur_dfe_fill")
    tile.shapes(layout.layer(1, 22)).insert(pya.Box(um(0.8), um(0.8), um(4.2), um(4.2)))
    tile.shapes(layout.layer(5, 22)).insert(pya.Box(um(0.4), um(0.55), um(4.6), um(1.95)))
    tile.shapes(layout.layer(5, 22)).insert(pya.Box(um(0.4), um(3.05), um(4.6), um(4.45)))
    frame = pya.Box(0, 0, um(5.0), um(5.0))

    # tiles on each polygon's own grid, then more in what that grid leaves
    remaining = pya.Region()
    top.fill_region(area, tile.cell_index(), frame, None, remaining, pya.Vector(), None)
    top.fill_region(remaining, tile.cell_index(), frame, None, None, pya.Vector(), None)
    count = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == tile.cell_index())
    print(f"placed {count} fill tiles after {elapsed()}")


# density in the deck's windows
# Windows of 800 um step by 400 um from the chip's lower left corner. Where they miss the top or
# right edge, one more row or column ends on it, as in the kit's density deck.
# Tiles report from several threads at once, so the sums are taken under a lock.
class WindowAreas(pya.TileOutputReceiver):
    def __init__(self, windows):
        self.windows = windows
        self.areas = [0.0] * len(windows)
        self.total = 0.0
        self.lock = threading.Lock()

    def put(self, ix, iy, tile_box, region, dbu, clip):
        with self.lock:
            self.total += region.area()
            for number, window in enumerate(self.windows):
                if window.overlaps(region.bbox()):
                    self.areas[number] += region.area(window)


def starts(low, high, size, step):
    positions = list(range(low, high - size + 1, step))
    if positions[-1] + size < high:
        positions.append(high - size)
    return positions


boundary = layout.find_layer(39, 4)
chip = top.bbox() if boundary is None else top.bbox_per_layer(boundary)
size = um(800.0)
step = um(400.0)
windows = [pya.Box(x, y, x + size, y + size)
           for x in starts(chip.left, chip.right, size, step)
           for y in starts(chip.bottom, chip.top, size, step)]

# density limits, global and in each window
rules = (
    ("Activ", ((1, 0), (1, 20), (1, 22)), (0.35, 0.55), (0.25, 0.65)),
    ("GatPoly", ((5, 0), (5, 22)), (0.15, 1.0), None),
)
failed = False
for name, layers, global_limits, window_limits in rules:
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(400.0, 400.0)
    processor.tile_origin(chip.left * dbu, chip.bottom * dbu)
    names = []
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            names.append(f"layer{number}_{datatype}")
            processor.input(names[-1], layout, top.cell_index(), index)
    receiver = WindowAreas(windows)
    processor.output("areas", receiver)
    processor.queue(f"_output(areas, ({' + '.join(names)}) & _tile)")
    processor.execute(f"{name} density")

    density = receiver.total / chip.area()
    passed = global_limits[0] <= density <= global_limits[1]
    print(f"{name} density {100 * density:.2f}%, limits {100 * global_limits[0]:.0f}% to {100 * global_limits[1]:.0f}%")
    if window_limits is not None:
        ratios = [area / window.area() for area, window in zip(receiver.areas, windows)]
        low = min(range(len(windows)), key=lambda number: ratios[number])
        high = max(range(len(windows)), key=lambda number: ratios[number])
        passed = passed and window_limits[0] <= ratios[low] and ratios[high] <= window_limits[1]
        print(f"{name} windows {100 * ratios[low]:.2f}% at {windows[low].p1 * dbu} to {100 * ratios[high]:.2f}% "
              f"at {windows[high].p1 * dbu}, limits {100 * window_limits[0]:.0f}% to {100 * window_limits[1]:.0f}%")
    if not passed:
        print(f"FAIL {name} density")
        failed = True
    print(f"{name} checked after {elapsed()}")

if "output" in globals():
    layout.write(output)
    print(f"wrote {output} after {elapsed()}")
sys.exit(1 if failed else 0)
