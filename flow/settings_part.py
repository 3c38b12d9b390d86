"""Print the sections of flow/settings.json that one flow stage reads.

The Makefile adds this to the stage's content stamp, so that a change of the ECO's settings,
for instance, redoes the ECO alone and not every stage from the floorplan.
"""
import json
import sys

# the sections that each stage's scripts read with 'dict get $settings'
SECTIONS = {
    "synth": [],
    "floorplan": ["floorplan"],
    "scan": [],
    "pdn": [],
    "place": ["place", "route"],
    "check": ["floorplan", "route", "scan"],
    "cts": ["cts", "floorplan", "route"],
    "groute": ["cts", "groute", "route"],
    "droute": ["cts", "route"],
    "eco": ["cts", "eco", "floorplan", "route", "scan"],
    "eco2": ["cts", "eco", "floorplan", "route", "scan"],
    "eco3": ["cts", "eco", "floorplan", "route", "scan"],
    "finish": [],
}


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in SECTIONS:
        sys.exit(f"usage: settings_part.py STAGE, with STAGE one of {', '.join(SECTIONS)}")
    settings = json.load(open("flow/settings.json"))
    part = {name: settings[name] for name in SECTIONS[sys.argv[1]]}
    print(json.dumps(part, sort_keys=True))


if __name__ == "__main__":
    main()
