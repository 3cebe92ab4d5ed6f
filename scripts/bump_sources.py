#!/usr/bin/env python3

import re
import sys

# BUMP LATTICES
# One square lattice a supply, half a pitch apart. A bump feeds its net's M9 straps under its pad,
# each at points 3.2 um apart along the strap's run beneath the pad.
PITCH = 50.0
PAD = 16.0
ALONG = (-6.4, -3.2, 0.0, 3.2, 6.4)
ANCHOR = {"VDD": 15.0, "VSS": 40.0}


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA ((?:\( [-\d]+ [-\d]+ \) ?)+);", text)
    if die is None:
        sys.exit("FAIL no DIEAREA in " + path)
    points = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\( ([-\d]+) ([-\d]+) \)", die.group(1))]
    start = text.find("\nSPECIALNETS")
    end = text.find("\nEND SPECIALNETS")
    if start < 0 or end < 0:
        sys.exit("FAIL no SPECIALNETS in " + path)
    straps = {"VDD": [], "VSS": []}
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for width, x0, y0, x1, y1 in re.findall(
                r"M9 (\d+) \+ SHAPE STRIPE \( ([-\d]+) ([-\d]+) \) \( ([-\d*]+) ([-\d*]+) \)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            straps[net].append(tuple(float(v) / units for v in (x0, y0, x1, y1)) + (float(width) / units,))
    for net, shapes in straps.items():
        if not shapes:
            sys.exit("FAIL no M9 straps on " + net)
    return points, straps


def inside_l(x, y, side):
    half = side / 2.0
    if not (0.0 <= x <= side and 0.0 <= y <= side):
        return False
    return not (x > half and y > half)


def pad_inside(x, y, side):
    r = PAD / 2.0
    return all(inside_l(x + dx, y + dy, side) for dx in (-r, r) for dy in (-r, r))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bump_sources.py DEF")
    outline, straps = read_def(sys.argv[1])
    side = max(max(x for x, _ in outline), max(y for _, y in outline))
    if len(outline) != 6:
        sys.exit("FAIL the die is not an L: %d corners" % len(outline))
    print("# Feed points written by scripts/bump_sources.py from the %.2f um L outline." % side)
    for net in ("VDD", "VSS"):
        sources = []
        anchor = ANCHOR[net]
        y = anchor
        while y < side:
            x = anchor
            while x < side:
                if pad_inside(x, y, side):
                    for x0, y0, x1, y1, width in straps[net]:
                        vertical = abs(x0 - x1) < 1e-6
                        if vertical and abs(x0 - x) <= PAD / 2.0 and min(y0, y1) <= y <= max(y0, y1):
                            sources.extend((round(x0, 3), y + d) for d in ALONG if min(y0, y1) <= y + d <= max(y0, y1))
                        elif not vertical and abs(y0 - y) <= PAD / 2.0 and min(x0, x1) <= x <= max(x0, x1):
                            sources.extend((x + d, round(y0, 3)) for d in ALONG if min(x0, x1) <= x + d <= max(x0, x1))
                x += PITCH
            y += PITCH
        if not sources:
            sys.exit("FAIL no feed point on " + net)
        sources = sorted(set(sources), key=lambda p: (p[1], p[0]))
        rows = ['["M9", %g, %g]' % p for p in sources]
        print("sources.%s = [" % net)
        for i in range(0, len(rows), 5):
            print("    " + ", ".join(rows[i:i + 5]) + ("," if i + 5 < len(rows) else ""))
        print("]")
        print("# %s: %d feed points" % (net, len(sources)), file=sys.stderr)


if __name__ == "__main__":
    main()
