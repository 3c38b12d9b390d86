import json
import os
import re
import sys

# sign-off's output with the VDD drop at 2.5 times its percentage, over 2% at 1.25 times peak
source, target = sys.argv[1:3]
report = json.load(open(os.path.join(source, "report.json")))
for entry in report["checks"]["ir"]["items"]:
    if entry["name"] == "drop/VDD":
        entry["text"] = re.sub(r"^([\d.]+) %", lambda match: f"{2.5 * float(match.group(1)):.5g} %", entry["text"])
os.makedirs(target, exist_ok=True)
json.dump(report, open(os.path.join(target, "report.json"), "w"))
link = os.path.join(target, "ir")
if os.path.lexists(link):
    os.remove(link)
os.symlink(os.path.abspath(os.path.join(source, "ir")), link)
