#!/usr/bin/env python3
# ============================================================================
# pin_file.py
# Partition pin positions from a released routed DEF
# ============================================================================
#
# Usage: pin_file.py DEF LEVEL RELEASE > flow/pins/LEVEL.pins
#
# Each signal pin of the DEF is written as one line: name, layer, the
# centre x and y and the width and height of its shape, in microns. The
# clock and scan pins are included. Supply pins are left out. Every speed
# grade places its pins from this file, so that both grades keep the pins
# and pin orders of the release named.

import re
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: pin_file.py DEF LEVEL RELEASE")
    path, level, release = sys.argv[1:]
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"pin_file: no PINS section in {path}")
    pins = []
    for entry in section.group(1).split(";\n"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not shape or not place:
            raise SystemExit(f"pin_file: {name} has no shape or placement in {path}")
        layer = shape.group(1)
        x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient != "N":
            raise SystemExit(f"pin_file: {name} has orientation {orient}, only N is read")
        centre_x = (2 * x + x0 + x1) / (2 * units)
        centre_y = (2 * y + y0 + y1) / (2 * units)
        pins.append((name, layer, centre_x, centre_y, (x1 - x0) / units, (y1 - y0) / units))
    print(f"# {level} pins of release {release}, written by scripts/pin_file.py from its routed DEF")
    print("# name layer centre_x centre_y width height (um)")
    for pin in pins:
        print("%s %s %.4f %.4f %.4f %.4f" % pin)


if __name__ == "__main__":
    main()
