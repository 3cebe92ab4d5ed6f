#!/usr/bin/env python3
import argparse
import math
import re
import sys

# STAND-ALONE MODE CONSTRAINTS
# The project's mode files take the port budgets' reference from a helper of the sign-off
# installation, which is not shipped. Here every variable, loop and helper call is resolved, each
# budget counts from a register clock pin of the final layout named as in the netlist, generated
# clocks sit on their resolved pins, and the commands are regrouped by clock and interface.

EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_clock_groups")
CORNERS = ("SS", "TT", "FF")


def fail(message):
    sys.exit("FAIL " + message)


def read_references(path):
    """One corner's reference pins, register and tree arrivals, output launchers and generated clocks."""
    data = {"chosen": {}, "arrivals": {}, "nodes": {}, "launch": {}, "generated": {}}
    for line in open(path):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "reference":
            data["chosen"][fields[1]] = fields[2]
        elif len(fields) == 2 and fields[0] == "ideal":
            data["chosen"][fields[1]] = None
        elif len(fields) == 6 and fields[0] in ("arrival", "node"):
            times = (float(fields[3]), float(fields[4]), fields[5])
            data["arrivals" if fields[0] == "arrival" else "nodes"].setdefault(fields[1], {})[fields[2]] = times
        elif len(fields) == 3 and fields[0] == "launch":
            data["launch"].setdefault(fields[1], set()).add(fields[2])
        elif len(fields) == 3 and fields[0] == "generated":
            data["generated"].setdefault(fields[1], []).append(fields[2])
        else:
            fail("unparsed line in %s: %s" % (path, line.strip()))
    if not data["chosen"]:
        fail("no clock in " + path)
    for clock, pin in data["chosen"].items():
        if pin is not None and pin not in data["arrivals"].get(clock, {}):
            fail("%s: no arrival at the reference pin of %s" % (path, clock))
    for pin in set().union(*data["launch"].values()):
        if not any(pin in arrivals for arrivals in data["arrivals"].values()):
            fail("%s: the output register %s is in no clock tree" % (path, pin))
    return data


def chain(nodes, leaf):
    """The tree drivers from a register net's driver up to the clock source."""
    path = []
    while leaf != "-":
        if leaf not in nodes or leaf in path:
            fail("broken clock tree at " + leaf)
        path.append(leaf)
        leaf = nodes[leaf][2]
    return path


def matching(ports, names):
    """The names that the get_ports patterns match, with * and ? as the only wildcards."""
    found = set()
    for pattern in ports.split():
        expression = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
        found.update(name for name in names if re.fullmatch(expression, name))
    return found


def role_margins(clock, references, role, ports):
    """For each register pin and corner, the least and the most that it is pessimistic against the
    project's reference pin in one role.

    Input delays count from the reference's arrival: the maximum from its late one, the minimum from
    its early one. Output delays also get the common path of the reference and the launching
    register back (CRPR), so their figure is the early arrival plus that credit for the maximum and
    the late arrival less it for the minimum, for every register that launches to those ports."""
    late = role in ("input max", "output min")
    sign = 1 if late else -1
    index = 1 if late else 0
    margins = {}
    for corner, data in references.items():
        if data["chosen"].get(clock) is None:
            fail("%s has no reference pin at %s" % (clock, corner))
        arrivals, nodes = data["arrivals"][clock], data["nodes"][clock]
        chosen = data["chosen"][clock]
        launchers = []
        if role.startswith("output"):
            launching = set().union(*(data["launch"][port] for port in matching(ports, data["launch"])))
            launchers = sorted(launching & set(arrivals))
        sets = [set(chain(nodes, arrivals[pin][2])) for pin in launchers]

        def credit(leaf):
            found = []
            path = chain(nodes, leaf)
            for ancestors in sets:
                common = next((node for node in path if node in ancestors), None)
                found.append(0.0 if common is None else nodes[common][1] - nodes[common][0])
            return found

        own = credit(arrivals[chosen][2])
        spread = {}
        for leaf in {times[2] for times in arrivals.values()}:
            gaps = [mine - theirs for mine, theirs in zip(own, credit(leaf))] or [0.0]
            # OpenROAD was found optimistic at the outputs with the credit counted, so an output's
            # pin must also serve without it.
            spread[leaf] = (min(gaps + [0.0]), max(gaps + [0.0]))
        target = arrivals[chosen][index]
        for pin, times in arrivals.items():
            low, high = spread[times[2]]
            shift = sign * (times[index] - target)
            margins.setdefault(pin, {})[corner] = (shift + low, shift + high)
    return margins


def pick(clock, references, direction, ports):
    """One register pin for the maximum and the minimum delay of a port group, and for each the
    amount added to its budget (maximum) or taken from it (minimum) so that it is never optimistic.

    OpenROAD keeps one reference pin for the two delays of a port and clock, the last one read, so
    both count from the same pin. Where that pin is optimistic in one role at some corner, the
    budget of that role is widened by the largest shortfall. Of all pins the one with the least
    pessimism after that is taken."""
    roles = ("%s max" % direction, "%s min" % direction)
    margins = [role_margins(clock, references, role, ports) for role in roles]
    best = None
    for pin in sorted(margins[0]):
        if any(len(table.get(pin, {})) != len(references) for table in margins):
            continue
        shortfalls = [max(0.0, -min(low for low, _ in table[pin].values())) for table in margins]
        worst = max(max(high for _, high in table[pin].values()) + shortfall
                    for table, shortfall in zip(margins, shortfalls))
        if best is None or worst < best[0]:
            best = (worst, pin, shortfalls)
    if best is None:
        fail("no register of %s serves as the reference of the %s delays of %s at every corner" % (clock, direction, ports))
    _, pin, shortfalls = best
    return pin, {role: (shortfall, {corner: table[pin][corner][1] + shortfall for corner in references})
                 for role, table, shortfall in zip(roles, margins, shortfalls)}


def read_groups(path):
    """Split the file into groups: a capital section name, the comment above, the commands."""
    lines = open(path).read().split("\n")
    groups = []
    section = ""
    comments = []
    commands = []
    index = 0

    def close():
        nonlocal comments, commands
        if commands:
            groups.append({"section": section, "comments": comments, "commands": commands})
        elif comments:
            fail("%s: a comment stands without a command: %s" % (path, comments[0]))
        comments, commands = [], []

    while index < len(lines):
        line = lines[index].rstrip()
        index += 1
        if not line.strip():
            close()
            continue
        if line.startswith("#"):
            text = line[1:].strip()
            if text and text == text.upper() and re.search(r"[A-Z]", text):
                close()
                section = text
                continue
            if commands:
                close()
            comments.append(line)
            continue
        if line.rstrip().endswith("{"):
            body = [line]
            depth = line.count("{") - line.count("}")
            while depth > 0:
                if index >= len(lines):
                    fail("%s: unclosed block at %s" % (path, line))
                body.append(lines[index].rstrip())
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
            commands.append(body)
        else:
            commands.append([line])
    close()
    return groups


def resolve(groups, reference, generated):
    """Substitute the variables, unroll the loops and name the reference pins."""
    variables = {}
    references = {}
    resolved = []
    for group in groups:
        commands = []
        comments = group["comments"]
        for body in group["commands"]:
            head = body[0].strip()
            if head.startswith("source "):
                continue
            match = re.match(r"set (\w+) \[at_mean_arrival (\w+)\]$", head)
            if match:
                references[match.group(1)] = match.group(2)
                continue
            match = re.match(r"set (\w+) (.+)$", head)
            if match and len(body) == 1:
                variables[match.group(1)] = match.group(2)
                continue
            match = re.match(r"foreach (\w+) \{([^}]*)\} \{$", head)
            if match:
                for value in match.group(2).split():
                    for inner in body[1:-1]:
                        commands.append(inner.strip().replace("$" + match.group(1), value))
                continue
            if head.startswith("if {[info exists ::clock_tree_built]"):
                commands.extend(inner.strip() for inner in body[1:-1])
                comments = ["# The clock trees are built in the final layout, so every clock is propagated."]
                continue
            if len(body) != 1:
                fail("unknown block: " + head)
            commands.append(head)
        final = []
        for command in commands:
            match = re.search(r"\{\*\}\$(\w+)", command)
            if match:
                name = match.group(1)
                if name not in references:
                    fail("no reference named " + name)
                command = command.replace(match.group(0), "-clock " + references[name])
            for name, value in variables.items():
                command = re.sub(r"\$%s\b" % name, lambda _: value, command)
            if match:
                command = reference_delay(command, reference)
            if command.startswith("create_generated_clock"):
                command = generated_clock(command, generated)
            if re.search(r"\$|\[at_mean_arrival|\{\*\}", unquoted(command)):
                fail("unresolved command: " + command)
            final.append(command)
        if final:
            resolved.append({"section": group["section"], "comments": comments, "commands": final})
    return resolved


def reference_delay(command, reference):
    match = re.match(r"(set_(input|output)_delay) -clock (\w+) -(max|min) ([-\d.]+) (.*)$", command)
    if match is None:
        fail("port delay not understood: " + command)
    kind, direction, clock, bound, budget, rest = match.groups()
    ports = re.search(r"\[get_ports (?:\{([^{}]*)\}|([^\s\[\]{}]+))\]$", rest)
    if ports is None:
        fail("port delay not understood: " + command)
    pin, widened = reference(clock, "%s %s" % (direction, bound), ports.group(1) or ports.group(2))
    if widened:
        step = math.ceil(widened * 10.0) / 10.0
        budget = "%g" % round(float(budget) + (step if bound == "max" else -step), 1)
    return "%s -clock %s -%s %s -reference_pin [get_pins {%s}] %s" % (kind, clock, bound, budget, pin, rest)


def generated_clock(command, generated):
    # The clock's pins as the netlist names them, in place of the pattern of the mode file.
    match = re.match(r"(create_generated_clock .*-name (\w+) .*?)(\[get_pins [^\]]*\])$", command)
    if match is None:
        fail("generated clock not understood: " + command)
    head, name, _ = match.groups()
    if name not in generated:
        fail("no pin of the generated clock %s" % name)
    return "%s[get_pins {%s}]" % (head, " ".join(generated[name]))


def unquoted(command):
    # Netlist names in braces may hold a dollar sign.
    return re.sub(r"\{[^{}*]*\}", "{}", command)


def clock_of(command):
    for pattern in (r"-clock (\w+)", r"-name (\w+)", r"\[get_clocks (\w+)\]"):
        match = re.search(pattern, command)
        if match:
            return match.group(1)
    return None


def place(group):
    """The section that a group belongs to: a clock, or one of the general ones."""
    first = group["commands"][0]
    verb = first.split()[0]
    if verb == "set_case_analysis":
        return "MODE"
    if verb == "set_timing_derate":
        return "DERATES"
    if verb in ("set_driving_cell", "set_load"):
        return "PORT DRIVE AND LOAD"
    if verb == "set_propagated_clock":
        return "CLOCK PROPAGATION"
    if verb in EXCEPTIONS:
        if all(re.search(r"-from \[get_clocks", c) and re.search(r"-to \[get_clocks", c)
               for c in group["commands"] if c.split()[0] != "set_false_path" or "-to" in c):
            return "CROSSINGS"
        return "ASYNCHRONOUS AND STATIC PORTS"
    clock = clock_of(first)
    if clock is None:
        fail("no place for: " + first)
    return clock


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--slow", required=True, nargs="+", help="reference files of the slow corner, one a timer")
    parser.add_argument("--typical", required=True, nargs="+", help="reference files of the typical corner, one a timer")
    parser.add_argument("--fast", required=True, nargs="+", help="reference files of the fast corner, one a timer")
    parser.add_argument("--build", required=True, help="name of the layout the figures come from")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    # A pin must serve in every timer's reading of every corner; the first file of a corner is the
    # corner's name, the others add the timer's number.
    references = {}
    for corner, paths in zip(CORNERS, (options.slow, options.typical, options.fast)):
        for number, path in enumerate(paths, 1):
            references[corner if number == 1 else "%s/%d" % (corner, number)] = read_references(path)
    generated = references["SS"]["generated"]
    if any(data["generated"] != generated for data in references.values()):
        fail("the generated clocks' pins differ between corners")
    groups = read_groups(options.sdc)
    clocks = []
    for group in groups:
        for body in group["commands"]:
            match = re.match(r"create_(?:generated_)?clock .*-name (\w+)", body[0])
            if match:
                clocks.append(match.group(1))
    picked = {}

    def reference(clock, role, ports):
        direction = role.split()[0]
        if direction == "input":
            ports = "inputs"
        if (clock, direction, ports) not in picked:
            picked[(clock, direction, ports)] = pick(clock, references, direction, ports)
        pin, roles = picked[(clock, direction, ports)]
        return pin, roles[role][0]

    groups = resolve(groups, reference, generated)

    for group in groups:
        if group["commands"][0].split()[0] in EXCEPTIONS and not group["comments"]:
            fail("exception without a reason: " + group["commands"][0])

    sections = {}
    for group in groups:
        sections.setdefault(place(group), []).append(group)

    out = []
    out.append("# %s mode of albacore_duc, written by scripts/write_handoff_sdc.py from %s" % (options.mode, options.sdc))
    out.append("# and the final layout of %s. Times in ps, loads in fF." % options.build)
    out.append("")
    out.append("# REFERENCE PINS")
    out.append("# Port budgets count from the clock at a register clock pin, which carries the tree, the clock")
    out.append("# port's driving cell and the derates. The project's constraints take the register nearest the")
    out.append("# mean arrival, which is not the same one at every corner or in every timer. Both delays of a")
    out.append("# port group count from one register here, since OpenSTA keeps one reference pin a port and")
    out.append("# clock. Where that register is early or late against the project's pick at SS, TT or FF, in")
    out.append("# OpenROAD or in the router's timer, the budget is widened by the shortfall, the outputs'")
    out.append("# common clock path with their launching registers included. The figures are the widening")
    out.append("# and the largest pessimism at each corner that remains.")
    out.append("#")
    out.append("#   clock      delay      widened    SS     TT     FF   register")
    for clock in clocks:
        for (name, direction, ports), (pin, roles) in picked.items():
            if name != clock:
                continue
            for role, (widened, excess) in roles.items():
                label = role if direction == "input" else "%s of %s" % (role, ports)
                out.append("#   %-10s %-10s  %5.1f  %5.1f  %5.1f  %5.1f   %s" % (
                    clock, label, widened, *(max(figure for key, figure in excess.items() if key.split("/")[0] == c) for c in CORNERS), pin))
    out.append("")

    def emit(title, entries):
        out.append("# " + title)
        for group in entries:
            out.extend(group["comments"])
            out.extend(group["commands"])
            out.append("")

    for title in ("MODE", "DERATES", "PORT DRIVE AND LOAD"):
        if title in sections:
            emit(title, sections.pop(title))
    for clock in clocks:
        if clock not in sections:
            continue
        entries = sections.pop(clock)
        creation = [g for g in entries if g["commands"][0].split()[0] in
                    ("create_clock", "create_generated_clock", "set_clock_uncertainty")]
        ports = [g for g in entries if g not in creation]
        out.append("# " + clock.upper())
        for group in creation:
            out.extend(group["comments"])
            out.extend(group["commands"])
        out.append("")
        for group in ports:
            out.append("# " + clock.upper() + " " + (group["section"] or "PORTS"))
            out.extend(group["comments"])
            out.extend(group["commands"])
            out.append("")
    if "CLOCK PROPAGATION" in sections:
        emit("CLOCK PROPAGATION", sections.pop("CLOCK PROPAGATION"))
    for title in ("ASYNCHRONOUS AND STATIC PORTS", "CROSSINGS"):
        if title in sections:
            emit(title, sections.pop(title))
    if sections:
        fail("commands left unplaced: %s" % ", ".join(sections))

    text = "\n".join(out).rstrip() + "\n"
    for line in text.split("\n"):
        if line and not line.startswith("#") and re.search(r"\$|\[at_|\{\*\}|^source ", unquoted(line)):
            fail("unresolved line: " + line)
    open(options.output, "w").write(text)
    count = sum(1 for line in text.split("\n") if line and not line.startswith("#"))
    print("sdc %s: %d commands, %d exceptions" % (options.mode, count,
          sum(1 for line in text.split("\n") if line.split(" ")[0] in EXCEPTIONS)))


if __name__ == "__main__":
    main()
