#!/usr/bin/env python3
import re
import sys

# L OUTLINE
# The abstract blocks every layer over the whole bounding box. Each obstruction is cut to the L,
# so the notch stays free for the SerDes and its wires, and the L is stated with OVERLAP shapes.


def clip(rect, side):
    half = side / 2.0
    x0, y0, x1, y1 = rect
    parts = []
    lower = (x0, y0, x1, min(y1, half))
    upper = (x0, max(y0, half), min(x1, half), y1)
    for part in (lower, upper):
        if part[2] - part[0] > 1e-9 and part[3] - part[1] > 1e-9:
            parts.append(part)
    return parts


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_outline.py RAW_LEF LEF")
    text = open(sys.argv[1]).read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if size is None or size.group(1) != size.group(2):
        sys.exit("FAIL the abstract has no square SIZE")
    side = float(size.group(1))
    start = text.find("\n  OBS\n")
    end = text.find("\n  END", start + 1)
    if start < 0 or end < 0:
        sys.exit("FAIL the abstract has no OBS section")
    lines = []
    count = 0
    for line in text[start + 1:end].split("\n"):
        match = re.match(r"(\s*)RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
        if match is None:
            lines.append(line)
            continue
        indent = match.group(1)
        rect = tuple(float(v) for v in match.groups()[1:])
        for part in clip(rect, side):
            lines.append("%sRECT  %g %g %g %g ;" % ((indent,) + part))
            count += 1
    half = side / 2.0
    overlap = ["    LAYER OVERLAP ;",
               "     RECT  0 0 %g %g ;" % (side, half),
               "     RECT  0 %g %g %g ;" % (half, half, side)]
    lines = lines[:1] + overlap + lines[1:]
    open(sys.argv[2], "w").write(text[:start + 1] + "\n".join(lines) + text[end:])
    print("lef outline: %d obstruction rectangles cut to the L of %g um, notch from %g um" % (count, side, half))


if __name__ == "__main__":
    main()
