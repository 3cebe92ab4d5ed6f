#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bump_sources  # noqa: E402

# L OUTLINE
# The abstract blocks every layer over the whole bounding box. Each obstruction is cut to the L,
# so the notch stays free for the SerDes and its wires, and the L is stated with OVERLAP shapes.
# The supply pins become the M9 strap pieces under the bump pads, the rest of the M9 straps an
# obstruction, and the Pad layer is left to the top.

DROPPED_LAYERS = ("M9", "Pad")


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


def micron(value):
    return ("%.4f" % value).rstrip("0").rstrip(".")


def rect_text(indent, rect):
    return "%sRECT  %s ;" % (indent, " ".join(micron(v) for v in rect))


def bump_pieces(straps, side):
    """Per net, the strap pieces under each bump pad (one port a bump) and the pieces outside."""
    pins = {}
    rest = {}
    half_pad = bump_sources.PAD / 2.0
    for net in ("VDD", "VSS"):
        anchor = bump_sources.ANCHOR[net]
        pads = []
        y = anchor
        while y < side:
            x = anchor
            while x < side:
                if bump_sources.pad_inside(x, y, side):
                    pads.append((x, y))
                x += bump_sources.PITCH
            y += bump_sources.PITCH
        ports = []
        covered = {}
        for bx, by in pads:
            shapes = []
            for index, (x0, y0, x1, y1, width) in enumerate(straps[net]):
                vertical = abs(x0 - x1) < 1e-6
                if vertical and abs(x0 - bx) <= half_pad:
                    low, high = max(min(y0, y1), by - half_pad), min(max(y0, y1), by + half_pad)
                    if high > low:
                        shapes.append((x0 - width / 2, low, x0 + width / 2, high))
                        covered.setdefault(index, []).append((low, high))
                elif not vertical and abs(y0 - by) <= half_pad:
                    low, high = max(min(x0, x1), bx - half_pad), min(max(x0, x1), bx + half_pad)
                    if high > low:
                        shapes.append((low, y0 - width / 2, high, y0 + width / 2))
                        covered.setdefault(index, []).append((low, high))
            if shapes:
                ports.append(shapes)
        if not ports:
            sys.exit("FAIL no bump pad over the M9 straps of " + net)
        pins[net] = ports
        pieces = []
        for index, (x0, y0, x1, y1, width) in enumerate(straps[net]):
            vertical = abs(x0 - x1) < 1e-6
            start, end = (min(y0, y1), max(y0, y1)) if vertical else (min(x0, x1), max(x0, x1))
            for low, high in sorted(covered.get(index, [])):
                if low > start:
                    pieces.append((vertical, x0 if vertical else y0, width, start, low))
                start = max(start, high)
            if end > start:
                pieces.append((vertical, x0 if vertical else y0, width, start, end))
        rest[net] = [(c - w / 2, a, c + w / 2, b) if v else (a, c - w / 2, b, c + w / 2) for v, c, w, a, b in pieces]
    return pins, rest


def supply_pin(net, ports):
    lines = ["  PIN %s" % net, "    DIRECTION INOUT ;", "    USE %s ;" % ("POWER" if net == "VDD" else "GROUND")]
    for shapes in ports:
        lines += ["    PORT", "      LAYER M9 ;"]
        lines += [rect_text("        ", shape) for shape in shapes]
        lines.append("    END")
    lines.append("  END %s" % net)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: lef_outline.py RAW_LEF FINAL_DEF LEF")
    text = open(sys.argv[1]).read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if size is None or size.group(1) != size.group(2):
        sys.exit("FAIL the abstract has no square SIZE")
    side = float(size.group(1))
    outline, straps = bump_sources.read_def(sys.argv[2])
    if len(outline) != 6:
        sys.exit("FAIL the die is not an L: %d corners" % len(outline))
    pins, rest = bump_pieces(straps, side)

    # SUPPLY PINS
    for net in ("VDD", "VSS"):
        block = re.search(r"\n  PIN %s\n.*?\n  END %s\n" % (net, net), text, re.S)
        if block is None:
            sys.exit("FAIL the abstract has no pin " + net)
        text = text[:block.start() + 1] + supply_pin(net, pins[net]) + "\n" + text[block.end():]

    # OBSTRUCTIONS
    start = text.find("\n  OBS\n")
    end = text.find("\n  END", start + 1)
    if start < 0 or end < 0:
        sys.exit("FAIL the abstract has no OBS section")
    lines = ["  OBS"]
    layer = None
    count = 0
    for line in text[start + 1:end].split("\n")[1:]:
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            if layer not in DROPPED_LAYERS:
                lines.append(line)
            continue
        match = re.match(r"(\s*)RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
        if match is None:
            sys.exit("FAIL unparsed line in the abstract's OBS: " + line)
        if layer in DROPPED_LAYERS:
            continue
        for part in clip(tuple(float(v) for v in match.groups()[1:]), side):
            lines.append(rect_text(match.group(1), part))
            count += 1
    half = side / 2.0
    overlap = ["    LAYER OVERLAP ;", rect_text("     ", (0, 0, side, half)), rect_text("     ", (0, half, half, side))]
    strap_rest = ["    LAYER M9 ;"] + [rect_text("     ", r) for net in ("VDD", "VSS") for r in rest[net]]
    lines = lines[:1] + overlap + lines[1:] + strap_rest
    open(sys.argv[3], "w").write(text[:start + 1] + "\n".join(lines) + text[end:])
    print("lef outline: %d obstruction rectangles cut to the L of %g um, notch from %g um; "
          "VDD %d and VSS %d bump ports on M9, %d M9 strap pieces as obstruction"
          % (count, side, half, len(pins["VDD"]), len(pins["VSS"]), len(strap_rest) - 1))


if __name__ == "__main__":
    main()
