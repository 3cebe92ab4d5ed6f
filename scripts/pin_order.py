#!/usr/bin/env python3
import re
import sys

# PIN ORDER
# Every signal pin of the final DEF with its edge, its place along that edge, its layer and the
# centre of its shape. Horizontal edges count from west to east, vertical edges from south to
# north. The supply pins are the M9 bump ports of the LEF and are not listed.

EDGES = ["west", "north", "notch vertical", "notch horizontal", "east", "south"]


def read_pins(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA ((?:\( [-\d]+ [-\d]+ \) ?)+);", text)
    if die is None:
        sys.exit("FAIL no DIEAREA in " + path)
    corners = [(int(x), int(y)) for x, y in re.findall(r"\( ([-\d]+) ([-\d]+) \)", die.group(1))]
    if len(corners) != 6:
        sys.exit("FAIL the die is not an L: %d corners" % len(corners))
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS")
    if start < 0 or end < 0:
        sys.exit("FAIL no PINS section in " + path)
    declared = int(re.match(r"\nPINS (\d+) ;", text[start:]).group(1))
    pins = []
    entries = re.split(r"\n\s*- ", text[start:end])[1:]
    if len(entries) != declared:
        sys.exit("FAIL %d pins declared, %d found" % (declared, len(entries)))
    for entry in entries:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( ([-\d]+) ([-\d]+) \) \( ([-\d]+) ([-\d]+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( ([-\d]+) ([-\d]+) \) (\S+)", entry)
        if len(shapes) != 1 or place is None:
            sys.exit("FAIL pin %s: %d shapes, placed %s" % (name, len(shapes), place is not None))
        if place.group(3) != "N":
            sys.exit("FAIL pin %s has orientation %s" % (name, place.group(3)))
        layer, x0, y0, x1, y1 = shapes[0]
        px, py = int(place.group(1)), int(place.group(2))
        rect = (px + int(x0), py + int(y0), px + int(x1), py + int(y1))
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        pins.append({"name": name, "layer": layer, "rect": rect,
                     "direction": direction.group(1) if direction else "INOUT"})
    return units, corners, pins


def edge_of(rect, side, half):
    x0, y0, x1, y1 = rect
    if x0 == 0:
        return "west"
    if y0 == 0:
        return "south"
    if x1 == side and y1 <= half:
        return "east"
    if y1 == side and x1 <= half:
        return "north"
    if x1 == half and y0 >= half:
        return "notch vertical"
    if y1 == half and x0 >= half:
        return "notch horizontal"
    return None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_order.py FINAL_DEF PIN_ORDER")
    units, corners, pins = read_pins(sys.argv[1])
    side = max(max(x for x, _ in corners), max(y for _, y in corners))
    half = side // 2
    by_edge = {edge: [] for edge in EDGES}
    for pin in pins:
        edge = edge_of(pin["rect"], side, half)
        if edge is None:
            sys.exit("FAIL pin %s lies on no edge of the L" % pin["name"])
        x0, y0, x1, y1 = pin["rect"]
        pin["centre"] = ((x0 + x1) / 2.0 / units, (y0 + y1) / 2.0 / units)
        by_edge[edge].append(pin)
    lines = ["# Signal pins of albacore_duc, written by scripts/pin_order.py from the final DEF.",
             "# Horizontal edges count from west to east, vertical edges from south to north; centres in um.",
             "# %-20s %-17s %5s %5s %9s %9s %s" % ("pin", "edge", "order", "layer", "x", "y", "direction")]
    for edge in EDGES:
        vertical = edge in ("west", "east", "notch vertical")
        ordered = sorted(by_edge[edge], key=lambda pin: pin["centre"][1] if vertical else pin["centre"][0])
        for order, pin in enumerate(ordered, 1):
            lines.append("%-22s %-17s %5d %5s %9.3f %9.3f %s" % (
                pin["name"], edge.replace(" ", "_"), order, pin["layer"], pin["centre"][0], pin["centre"][1],
                pin["direction"].lower()))
    open(sys.argv[2], "w").write("\n".join(lines) + "\n")
    print("pin order: %d signal pins; %s" % (len(pins), ", ".join(
        "%s %d" % (edge, len(by_edge[edge])) for edge in EDGES)))


if __name__ == "__main__":
    main()
