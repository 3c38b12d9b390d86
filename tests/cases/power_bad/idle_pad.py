import csv
import os
import re
import shutil
import sys

# sign-off's output with no current through the first VDD feed point, as from a pad strap without its via to the ring
source, target = sys.argv[1:3]
os.makedirs(os.path.join(target, "ir"), exist_ok=True)
shutil.copy(os.path.join(source, "report.json"), target)
for name in os.listdir(os.path.join(source, "ir")):
    link = os.path.join(target, "ir", name)
    if os.path.lexists(link):
        os.remove(link)
    if name != "VDD.current.csv":
        os.symlink(os.path.abspath(os.path.join(source, "ir", name)), link)

line = next(line for line in open(os.path.join(source, "ir", "VDD.tcl")) if line.startswith("set ::so::sources"))
x0, y0, x1, y1 = (float(value) / 1000 for value in re.search(r'\[list "\w+" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line).groups())


def inside(x, y):
    return x0 <= x <= x1 and y0 <= y <= y1


cut = 0
with open(os.path.join(source, "ir", "VDD.current.csv")) as stream, \
        open(os.path.join(target, "ir", "VDD.current.csv"), "w", newline="") as out:
    reader = csv.reader(stream)
    writer = csv.writer(out)
    writer.writerow(next(reader))
    for row in reader:
        if inside(float(row[1]), float(row[2])) != inside(float(row[4]), float(row[5])):
            row[6] = "0"
            cut += 1
        writer.writerow(row)
print(f"{cut} segments out of the feed point at ({x0}, {y0}) um set to no current")
sys.exit(0 if cut else 1)
