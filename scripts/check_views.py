#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bump_sources  # noqa: E402
import pin_order  # noqa: E402

# Timing models are compared with the flat timing of the layout at an input slew of 0 and the
# block's own output load of 4 fF. Figures agree within this many ps.
TOLERANCE = 2.0
OUTPUT_LOAD = 4.0
ROUTING_LAYERS = ["M%d" % n for n in range(1, 9)]

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


# LIBERTY

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.\-+\[\]!\']+|[(){}:;,]', text)


def parse_group(items, index):
    """Parse the body of a group after its '{' up to its '}', returning (group, index)."""
    group = {"attributes": {}, "groups": []}
    while items[index] != "}":
        name = items[index]
        if items[index + 1] == ":":
            value = items[index + 2].strip('"')
            group["attributes"][name] = value
            index += 3
            if items[index] == ";":
                index += 1
            continue
        if items[index + 1] != "(":
            raise ValueError("unexpected %s after %s" % (items[index + 1], name))
        end = items.index(")", index)
        args = [item.strip('"') for item in items[index + 2:end] if item != ","]
        index = end + 1
        if items[index] == "{":
            child, index = parse_group(items, index + 1)
            child["type"], child["args"] = name, args
            group["groups"].append(child)
        else:
            group["attributes"].setdefault(name, []).append(args)
            if items[index] == ";":
                index += 1
    return group, index + 1


def read_liberty(path):
    items = tokens(open(path).read())
    if items[:2] != ["library", "("]:
        raise ValueError("not a library")
    end = items.index("{")
    library, _ = parse_group(items, end + 1)
    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            indices = {}
            for key in ("index_1", "index_2"):
                if key in group["attributes"]:
                    indices[key] = [float(v) for v in group["attributes"][key][0][0].split(",")]
            templates[group["args"][0]] = indices
    cells = [g for g in library["groups"] if g["type"] == "cell"]
    if len(cells) != 1:
        raise ValueError("%d cells" % len(cells))
    pins = {}

    def collect(group):
        for child in group["groups"]:
            if child["type"] == "pin":
                pins[child["args"][0]] = child
            elif child["type"] == "bus":
                collect(child)
    collect(cells[0])
    return cells[0]["args"][0], templates, pins


def table(group, templates, name):
    for child in group["groups"]:
        if child["type"] == name:
            rows = [[float(v) for v in row.split(",")] for row in child["attributes"]["values"][0]]
            index = templates.get(child["args"][0], {}) if child["args"][0] != "scalar" else {}
            return rows, index
    return None


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    i = min(max(bisect.bisect_right(points, x) - 1, 0), len(points) - 2)
    return values[i] + (values[i + 1] - values[i]) * (x - points[i]) / (points[i + 1] - points[i])


def at(entry, load=None):
    """A table's value at slew 0, and at the given load on its second index."""
    rows, index = entry
    if load is None or len(rows) == 1 and len(rows[0]) == 1:
        return rows[0][0]
    return interpolate(index["index_2"], rows[0], load)


def liberty_figures(path):
    cell, templates, pins = read_liberty(path)
    figures = {}
    directions = {}
    for name, pin in pins.items():
        directions[name] = pin["attributes"].get("direction")
        own = float(pin["attributes"].get("capacitance", 0))
        for timing in (g for g in pin["groups"] if g["type"] == "timing"):
            kind = timing["attributes"].get("timing_type")
            related = timing["attributes"].get("related_pin", name)
            if kind in ("setup_rising", "hold_rising"):
                values = [at(t) for t in (table(timing, templates, "rise_constraint"),
                                          table(timing, templates, "fall_constraint")) if t]
                figures[(kind.split("_")[0], name, related)] = max(values)
            elif kind == "rising_edge":
                values = [at(t, own + OUTPUT_LOAD) for t in (table(timing, templates, "cell_rise"),
                                                              table(timing, templates, "cell_fall")) if t]
                early = "sdf_cond" in timing["attributes"]
                figures[("early" if early else "late", name, related)] = min(values) if early else max(values)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for edge in ("rise", "fall"):
                    entry = table(timing, templates, "cell_" + edge)
                    key = ("tree_" + edge, name, name)
                    low, high = figures.get(key, (None, None))
                    if kind.startswith("min"):
                        low = at(entry)
                    else:
                        high = at(entry)
                    figures[key] = (low, high)
    return cell, figures, directions


def flat_figures(path):
    figures = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0].startswith("tree_") and len(fields) == 5:
            figures[(fields[0], fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
        elif fields[0] in ("setup", "hold", "late", "early") and len(fields) == 4:
            figures[(fields[0], fields[1], fields[2])] = float(fields[3])
        else:
            raise ValueError("unparsed line: " + line.strip())
    if not figures:
        raise ValueError("no figure")
    return figures


def check_liberty(name, liberty_path, flat_path, def_pins):
    try:
        cell, model, directions = liberty_figures(liberty_path)
        flat = flat_figures(flat_path)
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail("%s: cannot read the views: %s" % (name, error))
        return
    if cell != "albacore_duc":
        fail("%s: cell %s" % (name, cell))
    for pin, direction in def_pins.items():
        if directions.get(pin) != direction.lower():
            fail("%s: pin %s is %s in the model, %s in the layout" % (name, pin, directions.get(pin), direction.lower()))
    worst = 0.0
    compared = 0
    for key in sorted(set(model) | set(flat)):
        if key not in model:
            fail("%s: %s %s to %s in the layout, not in the model" % ((name,) + key))
            continue
        if key not in flat:
            fail("%s: %s %s to %s in the model, not in the layout" % ((name,) + key))
            continue
        pairs = zip(model[key], flat[key]) if isinstance(flat[key], tuple) else [(model[key], flat[key])]
        for modelled, measured in pairs:
            compared += 1
            if modelled is None:
                fail("%s: %s %s to %s has no model figure" % ((name,) + key))
                continue
            difference = abs(modelled - measured)
            worst = max(worst, difference)
            if difference > TOLERANCE:
                fail("%s: %s %s to %s is %.2f ps in the model and %.2f ps flat" % ((name,) + key + (modelled, measured)))
    print("%s: %d figures compared, largest difference %.2f ps" % (name, compared, worst))


# LEF

def read_lef(path):
    text = open(path).read()
    macro = re.search(r"\nMACRO (\S+)\n(.*?)\nEND \1\n", text, re.S)
    if macro is None:
        raise ValueError("no macro")
    body = macro.group(2)
    pins = {}
    for name, pin in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", body, re.S):
        ports = []
        for port in re.findall(r"PORT\n(.*?)\n    END", pin, re.S):
            layer = None
            for line in port.split("\n"):
                match = re.match(r"\s*LAYER (\S+) ;", line)
                if match:
                    layer = match.group(1)
                    continue
                match = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
                if match:
                    ports.append((layer,) + tuple(float(v) for v in match.groups()))
        pins[name] = ports
    obstructions = []
    block = re.search(r"\n  OBS\n(.*?)\n  END", body, re.S)
    layer = None
    for line in (block.group(1).split("\n") if block else []):
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
        if match:
            obstructions.append((layer,) + tuple(float(v) for v in match.groups()))
    return macro.group(1), pins, obstructions


def check_lef(lef_path, def_path):
    try:
        macro, pins, obstructions = read_lef(lef_path)
        units, corners, def_pins = pin_order.read_pins(def_path)
        _, straps = bump_sources.read_def(def_path)
    except (OSError, ValueError, AttributeError) as error:
        fail("lef: cannot read the views: %s" % error)
        return {}
    side = max(x for x, _ in corners) / units
    half = side / 2.0
    if macro != "albacore_duc":
        fail("lef: macro %s" % macro)
    signal = {pin["name"]: pin for pin in def_pins}
    for name in sorted(set(signal) | (set(pins) - {"VDD", "VSS"})):
        if name not in pins:
            fail("lef: pin %s of the layout is missing" % name)
            continue
        if name not in signal:
            fail("lef: pin %s is not in the layout" % name)
            continue
        expected = (signal[name]["layer"],) + tuple(v / units for v in signal[name]["rect"])
        if len(pins[name]) != 1:
            fail("lef: pin %s has %d shapes" % (name, len(pins[name])))
            continue
        shape = pins[name][0]
        if shape[0] != expected[0] or any(abs(a - b) > 0.0005 for a, b in zip(shape[1:], expected[1:])):
            fail("lef: pin %s is %s %.3f %.3f %.3f %.3f, the layout has %s %.3f %.3f %.3f %.3f"
                 % ((name,) + shape + expected))
    supply = 0
    for net in ("VDD", "VSS"):
        if not pins.get(net):
            fail("lef: no %s pin" % net)
            continue
        for layer, x0, y0, x1, y1 in pins[net]:
            supply += 1
            on_strap = any(x0 >= sx - w / 2 - 1e-3 and x1 <= sx + w / 2 + 1e-3 and min(sy, ty) - 1e-3 <= y0 and y1 <= max(sy, ty) + 1e-3
                           for sx, sy, tx, ty, w in straps[net] if abs(sx - tx) < 1e-6)
            if layer != "M9" or not on_strap:
                fail("lef: %s shape %s %.3f %.3f %.3f %.3f lies on no M9 strap of the net" % (net, layer, x0, y0, x1, y1))
    for layer, x0, y0, x1, y1 in obstructions:
        if layer != "OVERLAP" and x1 > half + 1e-6 and y1 > half + 1e-6:
            fail("lef: %s obstruction %.3f %.3f %.3f %.3f reaches into the notch" % (layer, x0, y0, x1, y1))
    l_area = side * side * 0.75
    for layer in ["OVERLAP"] + ROUTING_LAYERS:
        area = sum((x1 - x0) * (y1 - y0) for name, x0, y0, x1, y1 in obstructions if name == layer)
        if abs(area - l_area) > 1e-3 * l_area:
            fail("lef: %s obstructions cover %.1f um2 of the %.1f um2 L" % (layer, area, l_area))
    print("lef: %d signal pins against the layout, %d supply shapes on M9, %d obstructions"
          % (len(signal), supply, len(obstructions)))
    return {name: pin["direction"] for name, pin in signal.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--views", required=True, help="folder of the Liberty views")
    parser.add_argument("--flat", required=True, help="folder of the flat port timing")
    parser.add_argument("--modes", default="func shift capture")
    parser.add_argument("--corners", default="ss tt ff")
    options = parser.parse_args()

    directions = check_lef(options.lef, options.def_path)
    for mode in options.modes.split():
        for corner in options.corners.split():
            name = "albacore_duc_%s_%s" % (mode, corner)
            check_liberty(name, os.path.join(options.views, name + ".lib"),
                          os.path.join(options.flat, "%s_%s.txt" % (mode, corner)), directions)
    if failures:
        print("FAIL views: %d faults" % len(failures))
        sys.exit(1)
    print("PASS views")


if __name__ == "__main__":
    main()
