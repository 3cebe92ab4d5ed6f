#!/usr/bin/env python3
import argparse
import re
import sys

# A fix in metal keeps the block's abstract, so its LEF must equal the base's in every statement,
# pin, shape and obstruction, in the same order, and its pin order file row by row. Coordinates
# agree within this many um, below the 1 nm of the database unit.
TOLERANCE = 1e-6
SHOWN = 20

failures = []
shown = {}


def fail(section, message):
    failures.append(message)
    shown[section] = shown.get(section, 0) + 1
    if shown[section] <= SHOWN:
        print("FAIL %s: %s" % (section, message))


# LEF

def statements(path):
    """The LEF as a list of statements, each a list of words, with END lines as statements."""
    result = []
    words = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if not words and (line.startswith("END") or line in ("UNITS", "PORT", "OBS")
                          or re.match(r"(MACRO|PIN) \S+$", line)):
            result.append(line.split())
            continue
        for word in line.replace(";", " ; ").split():
            if word == ";":
                result.append(words)
                words = []
            else:
                words.append(word)
    if words:
        raise ValueError("unterminated statement: " + " ".join(words))
    return result


def shape(words, layer):
    kind = words[0]
    if kind not in ("RECT", "POLYGON"):
        raise ValueError("unknown shape statement: " + " ".join(words))
    values = [w for w in words[1:] if w != "MASK"]
    return (layer, kind, tuple(float(v) for v in values))


def read_lef(path):
    items = statements(path)
    header = []
    macro = None
    index = 0
    while index < len(items):
        words = items[index]
        index += 1
        if words[0] == "MACRO":
            macro = {"name": words[1], "statements": [], "pins": [], "obstructions": []}
            break
        header.append(" ".join(words))
    if macro is None:
        raise ValueError("no MACRO")
    while True:
        if index >= len(items):
            raise ValueError("MACRO %s has no END" % macro["name"])
        words = items[index]
        index += 1
        if words == ["END", macro["name"]]:
            break
        if words[0] == "PIN":
            pin = {"name": words[1], "attributes": [], "ports": []}
            while items[index] != ["END", pin["name"]]:
                words = items[index]
                index += 1
                if words == ["PORT"]:
                    port = []
                    layer = None
                    while items[index] != ["END"]:
                        words = items[index]
                        index += 1
                        if words[0] == "LAYER":
                            layer = words[1]
                        else:
                            port.append(shape(words, layer))
                    index += 1
                    pin["ports"].append(port)
                else:
                    pin["attributes"].append(" ".join(words))
            index += 1
            macro["pins"].append(pin)
        elif words == ["OBS"]:
            layer = None
            while items[index] != ["END"]:
                words = items[index]
                index += 1
                if words[0] == "LAYER":
                    layer = words[1]
                else:
                    macro["obstructions"].append(shape(words, layer))
            index += 1
        else:
            macro["statements"].append(" ".join(words))
    return header, macro


def same_shape(first, second):
    return (first[:2] == second[:2] and len(first[2]) == len(second[2])
            and all(abs(a - b) <= TOLERANCE for a, b in zip(first[2], second[2])))


def shape_text(item):
    return "%s %s %s" % (item[0], item[1], " ".join("%g" % v for v in item[2]))


def compare_lef(base_path, fix_path):
    try:
        base_header, base = read_lef(base_path)
        fix_header, fix = read_lef(fix_path)
    except (OSError, ValueError, IndexError) as error:
        fail("lef", "cannot read the abstracts: %s" % error)
        return

    # HEADER AND MACRO
    if base_header != fix_header:
        fail("lef", "header is '%s' in the fix, '%s' in the base" % ("; ".join(fix_header), "; ".join(base_header)))
    if base["name"] != fix["name"]:
        fail("lef", "macro %s in the fix, %s in the base" % (fix["name"], base["name"]))
    if base["statements"] != fix["statements"]:
        fail("lef", "macro statements are '%s' in the fix, '%s' in the base"
             % ("; ".join(fix["statements"]), "; ".join(base["statements"])))

    # PINS
    base_names = [pin["name"] for pin in base["pins"]]
    fix_names = [pin["name"] for pin in fix["pins"]]
    for name in sorted(set(base_names) - set(fix_names)):
        fail("lef", "pin %s of the base is missing in the fix" % name)
    for name in sorted(set(fix_names) - set(base_names)):
        fail("lef", "pin %s of the fix is not in the base" % name)
    common_base = [name for name in base_names if name in set(fix_names)]
    common_fix = [name for name in fix_names if name in set(base_names)]
    for position, (first, second) in enumerate(zip(common_base, common_fix), 1):
        if first != second:
            fail("lef", "pin %d in order is %s in the fix, %s in the base" % (position, second, first))
    fix_pins = {pin["name"]: pin for pin in fix["pins"]}
    shapes = 0
    for pin in base["pins"]:
        other = fix_pins.get(pin["name"])
        if other is None:
            continue
        if pin["attributes"] != other["attributes"]:
            fail("lef", "pin %s has '%s' in the fix, '%s' in the base"
                 % (pin["name"], "; ".join(other["attributes"]), "; ".join(pin["attributes"])))
        if len(pin["ports"]) != len(other["ports"]):
            fail("lef", "pin %s has %d ports in the fix, %d in the base" % (pin["name"], len(other["ports"]), len(pin["ports"])))
            continue
        for number, (port, other_port) in enumerate(zip(pin["ports"], other["ports"]), 1):
            shapes += len(port)
            if len(port) != len(other_port):
                fail("lef", "pin %s port %d has %d shapes in the fix, %d in the base"
                     % (pin["name"], number, len(other_port), len(port)))
                continue
            for item, other_item in zip(port, other_port):
                if not same_shape(item, other_item):
                    fail("lef", "pin %s is %s in the fix, %s in the base" % (pin["name"], shape_text(other_item), shape_text(item)))

    # OBSTRUCTIONS
    if len(base["obstructions"]) != len(fix["obstructions"]):
        fail("lef", "%d obstruction shapes in the fix, %d in the base" % (len(fix["obstructions"]), len(base["obstructions"])))
    for position, (item, other_item) in enumerate(zip(base["obstructions"], fix["obstructions"]), 1):
        if not same_shape(item, other_item):
            fail("lef", "obstruction %d is %s in the fix, %s in the base" % (position, shape_text(other_item), shape_text(item)))
    layers = []
    for item in base["obstructions"]:
        if not layers or layers[-1] != item[0]:
            layers.append(item[0])
    print("lef: macro %s, %s; %d pins with %d shapes, %d obstruction shapes on %d layers"
          % (base["name"], next((s for s in base["statements"] if s.startswith("SIZE")), "no SIZE"),
             len(base_names), shapes, len(base["obstructions"]), len(layers)))


# PIN ORDER

def read_order(path):
    rows = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 7:
            raise ValueError("unparsed line: " + line.strip())
        name, edge, order, layer, x, y, direction = fields
        rows.append((name, edge, int(order), layer, float(x), float(y), direction))
    if not rows:
        raise ValueError("no pin in " + path)
    return rows


def compare_order(base_path, fix_path):
    try:
        base = read_order(base_path)
        fix = read_order(fix_path)
    except (OSError, ValueError) as error:
        fail("pin order", "cannot read the pin order: %s" % error)
        return
    if len(base) != len(fix):
        fail("pin order", "%d pins in the fix, %d in the base" % (len(fix), len(base)))
    row = lambda item: "%s %s %s %d %s at %.3f %.3f" % (item[0], item[6], item[1], item[2], item[3], item[4], item[5])
    for first, second in zip(base, fix):
        if first[:4] != second[:4] or first[6] != second[6] or any(abs(a - b) > TOLERANCE for a, b in zip(first[4:6], second[4:6])):
            fail("pin order", "row %s is %s in the fix, %s in the base" % (first[1] + " " + str(first[2]), row(second), row(first)))
    edges = {}
    for row in base:
        edges[row[1]] = edges.get(row[1], 0) + 1
    print("pin order: %d pins; %s" % (len(base), ", ".join("%s %d" % item for item in edges.items())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="LEF of the base")
    parser.add_argument("--fix", required=True, help="LEF of the fix")
    parser.add_argument("--base-pins", help="pin order of the base")
    parser.add_argument("--fix-pins", help="pin order of the fix")
    options = parser.parse_args()
    if bool(options.base_pins) != bool(options.fix_pins):
        parser.error("--base-pins and --fix-pins go together")

    compare_lef(options.base, options.fix)
    if options.base_pins:
        compare_order(options.base_pins, options.fix_pins)
    for section, count in shown.items():
        if count > SHOWN:
            print("FAIL %s: %d more differences not shown" % (section, count - SHOWN))
    if failures:
        print("FAIL lef compare: %d differences" % len(failures))
        sys.exit(1)
    print("PASS lef compare")


if __name__ == "__main__":
    main()
