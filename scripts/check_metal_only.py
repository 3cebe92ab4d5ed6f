#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT_KEYWORDS = {"EEQMASTER", "SOURCE", "FIXED", "COVER", "PLACED", "UNPLACED", "MASKSHIFT",
                      "HALO", "ROUTEHALO", "WEIGHT", "REGION", "PROPERTY"}
PLACEMENTS = {"FIXED", "COVER", "PLACED"}


class DefError(Exception):
    pass


def sections(path):
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    with handle:
        section = None
        for number, line in enumerate(handle, 1):
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if section is None and word in ("COMPONENTS", "NETS"):
                match = re.match(r"^(COMPONENTS|NETS) (\d+) ;$", line.strip())
                if not match:
                    raise DefError(f"{path}:{number}: unreadable section head: {line.strip()}")
                section = word
                yield section, "head", int(match.group(2)), number
                continue
            if section is not None and line.strip() == f"END {section}":
                yield section, "end", None, number
                section = None
                continue
            if section is not None:
                yield section, "line", line, number


# COMPONENTS
def component(path, number, text):
    tokens = text.replace(";", " ; ").split()
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise DefError(f"{path}:{number}: unreadable component: {text.strip()}")
    name, master = tokens[1], tokens[2]
    status, location, orientation = "UNPLACED", None, None
    index = 3
    while tokens[index] != ";":
        if tokens[index] != "+" or tokens[index + 1] not in COMPONENT_KEYWORDS:
            raise DefError(f"{path}:{number}: unreadable component field: {text.strip()}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in PLACEMENTS:
            if tokens[index] != "(" or tokens[index + 3] != ")":
                raise DefError(f"{path}:{number}: unreadable placement: {text.strip()}")
            status = keyword
            location = (int(tokens[index + 1]), int(tokens[index + 2]))
            orientation = tokens[index + 4]
            index += 5
        while tokens[index] not in ("+", ";"):
            index += 1
    return name, (master, status, location, orientation)


# NETS
# Only the connections before the first field of a net are read; the wiring is left alone.
def net_pins(path, number, text, pins):
    depth_open = False
    for token in text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split():
        if token == "(":
            if depth_open:
                raise DefError(f"{path}:{number}: nested connection: {text.strip()}")
            depth_open = True
            pair = []
        elif token == ")":
            if not depth_open or len(pair) < 2:
                raise DefError(f"{path}:{number}: unreadable connection: {text.strip()}")
            pins.add(f"{pair[0]}/{pair[1]}")
            depth_open = False
        elif depth_open:
            pair.append(token)
        elif token in ("+", ";"):
            return token
        else:
            raise DefError(f"{path}:{number}: unreadable net: {text.strip()}")
    if depth_open:
        raise DefError(f"{path}:{number}: connection runs past its line: {text.strip()}")
    return None


def read_def(path):
    components = {}
    nets = {}
    counts = {}
    ended = set()
    statement = ""
    start = 0
    net_name = None
    in_pins = False
    for section, kind, value, number in sections(path):
        if kind == "head":
            counts[section] = value
            continue
        if kind == "end":
            if statement or net_name is not None:
                raise DefError(f"{path}:{number}: {section} ends inside a statement")
            ended.add(section)
            continue
        text = value
        if section == "COMPONENTS":
            if not statement:
                start = number
            statement += " " + text.strip()
            if statement.rstrip().endswith(";"):
                name, fields = component(path, start, statement)
                if name in components:
                    raise DefError(f"{path}:{start}: component {name} given twice")
                components[name] = fields
                statement = ""
            continue
        stripped = text.strip()
        if net_name is None:
            match = re.match(r"^- (\S+)(.*)$", stripped)
            if not match:
                raise DefError(f"{path}:{number}: unreadable net head: {stripped}")
            net_name = match.group(1)
            if net_name in nets:
                raise DefError(f"{path}:{number}: net {net_name} given twice")
            nets[net_name] = set()
            in_pins = True
            stripped = match.group(2)
        if in_pins:
            stop = net_pins(path, number, stripped, nets[net_name])
            if stop is not None:
                in_pins = False
            if stop == ";":
                net_name = None
                continue
        if stripped.endswith(";"):
            net_name = None
            in_pins = False
    for section in ("COMPONENTS", "NETS"):
        if section not in counts or section not in ended:
            raise DefError(f"{path}: no complete {section} section")
    if counts["COMPONENTS"] != len(components) or counts["NETS"] != len(nets):
        raise DefError(f"{path}: {len(components)} components and {len(nets)} nets read, "
                       f"{counts['COMPONENTS']} and {counts['NETS']} declared")
    return components, nets


def place(fields):
    master, status, location, orientation = fields
    if location is None:
        return status
    return f"{status} ( {location[0]} {location[1]} ) {orientation}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--expect", nargs="*", default=[], metavar="NET")
    args = parser.parse_args()

    try:
        before_components, before_nets = read_def(args.before)
        after_components, after_nets = read_def(args.after)
    except DefError as error:
        print(f"FAIL metal only: {error}")
        return 1

    faults = 0
    for name in sorted(before_components.keys() | after_components.keys()):
        old = before_components.get(name)
        new = after_components.get(name)
        if old == new:
            continue
        faults += 1
        if old is None:
            print(f"FAIL component {name} added: {new[0]} {place(new)}")
        elif new is None:
            print(f"FAIL component {name} removed: {old[0]} {place(old)}")
        elif old[0] != new[0]:
            print(f"FAIL component {name} changed master: {old[0]} to {new[0]}")
        else:
            print(f"FAIL component {name} moved: {place(old)} to {place(new)}")

    expected = set(args.expect)
    changed = []
    for name in sorted(before_nets.keys() | after_nets.keys()):
        old = before_nets.get(name, set())
        new = after_nets.get(name, set())
        if name in before_nets and name in after_nets and old == new:
            continue
        changed.append(name)
        state = "new" if name not in before_nets else "gone" if name not in after_nets else "changed"
        added = " ".join(f"+{pin}" for pin in sorted(new - old))
        removed = " ".join(f"-{pin}" for pin in sorted(old - new))
        line = f"net {name} ({state}): {' '.join(part for part in (added, removed) if part)}"
        if name in expected:
            print(line)
        else:
            faults += 1
            print(f"FAIL {line}, not expected")
    for name in sorted(expected - set(changed)):
        faults += 1
        print(f"FAIL net {name} expected to change, unchanged")

    if faults:
        print(f"FAIL metal only: {faults} faults")
        return 1
    print(f"PASS metal only: {len(after_components)} components equal, {len(changed)} nets changed, "
          f"all expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
