#!/usr/bin/env python3
import argparse
import re
import sys

# STAND-ALONE MODE CONSTRAINTS
# The project's mode files take the port budgets' reference from a helper of the sign-off
# installation, which is not shipped. Here every variable, loop and helper call is resolved,
# the reference becomes the mean clock arrival of the final layout as a number, and the
# commands are regrouped by clock and interface.

CLOCK_ORDER = ["tx_clk", "obs_clk", "pclk", "scan_clk"]
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_clock_groups")


def fail(message):
    sys.exit("FAIL " + message)


def read_arrivals(path):
    arrivals = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            fail("unparsed line in %s: %s" % (path, line.strip()))
        arrivals[fields[0]] = (float(fields[1]), fields[2])
    if not arrivals:
        fail("no clock in " + path)
    return arrivals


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


def resolve(groups, slow, fast):
    """Substitute the variables, unroll the loops and write the mean arrival as numbers."""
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
                command = reference_delay(command.replace(match.group(0), "-clock " + references[name]),
                                          references[name], slow, fast)
            for name, value in variables.items():
                command = re.sub(r"\$%s\b" % name, lambda _: value, command)
            if "$" in command or "[at_mean_arrival" in command or "{*}" in command:
                fail("unresolved command: " + command)
            final.append(command)
        if final:
            resolved.append({"section": group["section"], "comments": comments, "commands": final})
    return resolved


def reference_delay(command, clock, slow, fast):
    # Input data arrive a budget after the mean arrival, and outputs are due a budget before it.
    # The late figure takes the slow corner's arrival and the early figure the fast corner's.
    match = re.match(r"(set_(input|output)_delay) -clock (\w+) -(max|min) ([-\d.]+) (.*)$", command)
    if match is None:
        fail("port delay not understood: " + command)
    kind, direction, name, bound, budget, rest = match.groups()
    table = slow if bound == "max" else fast
    if clock not in table:
        fail("no mean arrival of %s" % clock)
    arrival = table[clock][0]
    value = float(budget) + arrival if direction == "input" else float(budget) - arrival
    corner = "SS" if bound == "max" else "FF"
    return "%s -clock %s -%s %s %s ;# %s %s the mean arrival, %s ps at %s" % (
        kind, name, bound, number(value), rest, number(float(budget)),
        "after" if direction == "input" else "before", number(arrival), corner)


def number(value):
    return ("%.1f" % value).rstrip("0").rstrip(".") if abs(value - round(value)) > 1e-9 else "%d" % round(value)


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
    parser.add_argument("--slow", required=True, help="arrival file of the slow corner")
    parser.add_argument("--typical", required=True, help="arrival file of the typical corner")
    parser.add_argument("--fast", required=True, help="arrival file of the fast corner")
    parser.add_argument("--build", required=True, help="name of the layout the figures come from")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    slow = read_arrivals(options.slow)
    typical = read_arrivals(options.typical)
    fast = read_arrivals(options.fast)
    groups = resolve(read_groups(options.sdc), slow, fast)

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
    out.append("# MEAN CLOCK ARRIVAL")
    out.append("# Port budgets count from the mean clock arrival at the block's registers, from the pin.")
    out.append("# Late port delays below take the SS figure and early ones the FF figure.")
    out.append("#")
    out.append("#   clock       SS       TT       FF   reference register")
    for clock in CLOCK_ORDER:
        if clock in slow:
            out.append("#   %-8s %7.1f  %7.1f  %7.1f   %s" % (clock, slow[clock][0], typical[clock][0], fast[clock][0], slow[clock][1]))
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
    for clock in CLOCK_ORDER:
        if clock not in sections:
            continue
        entries = sections.pop(clock)
        clocks = [g for g in entries if g["commands"][0].split()[0] in ("create_clock", "set_clock_uncertainty")]
        ports = [g for g in entries if g not in clocks]
        out.append("# " + clock.upper())
        for group in clocks:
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
        if line and not line.startswith("#") and re.search(r"\$|\[at_|\{\*\}|^source ", line):
            fail("unresolved line: " + line)
    open(options.output, "w").write(text)
    count = sum(1 for line in text.split("\n") if line and not line.startswith("#"))
    print("sdc %s: %d commands, %d exceptions" % (options.mode, count,
          sum(1 for line in text.split("\n") if line.split(" ")[0] in EXCEPTIONS)))


if __name__ == "__main__":
    main()
