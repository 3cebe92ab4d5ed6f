#!/usr/bin/env python3
"""Find the nets of the base netlist that a metal fix of VERSION[15:8] can join."""
import argparse
import gzip
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}

# The decode registers of the configuration block and the literal each one stands for.
DECODE = {
    "decoded": "u_config_tx.decoded$",
    "write": "u_config_tx.decoded_write$",
    "error": "u_config_tx.decoded_error$",
    "global": "u_config_tx.decoded_global$",
    "register0": "u_config_tx.decoded_register[0]$",
    "register1": "u_config_tx.decoded_register[1]$",
    "register2": "u_config_tx.decoded_register[2]$",
    "register3": "u_config_tx.decoded_register[3]$",
    "register4": "u_config_tx.decoded_register[4]$",
}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def read_functions(paths, masters):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        parts = re.split(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)
        for index in range(1, len(parts), 2):
            if parts[index] not in masters:
                continue
            pins = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', parts[index + 1], re.S):
                function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                if function:
                    pins[pin.group(1)] = function.group(1)
            functions[parts[index]] = pins
    return functions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", default="u_config_tx.read_data[8]$")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, master, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    functions = read_functions(args.liberty, {master for master, _ in cells.values()})

    def find_register(prefix):
        found = [name for name in cells if name.startswith(prefix)]
        if len(found) != 1:
            sys.exit(f"FAIL read path: {len(found)} registers named {prefix}*")
        return found[0]

    # REGISTER INPUT
    # The fix needs the register's D to come from an inverter with one load, whose input it can
    # take over.
    register = find_register(args.register)
    data = cells[register][1]["D"]
    inverter, inverter_master, _ = drivers[data]
    if not inverter_master.startswith("INV") or len(loads[data]) != 1:
        sys.exit(f"FAIL read path: D of {register} comes from {inverter_master} {inverter} with {len(loads[data])} loads")
    data_inverted = cells[inverter][1]["A"]

    # FUNCTIONS OF THE DECODE REGISTERS
    # Each net whose cone ends only at the decode registers gets its truth table over their
    # outputs, one bit a pattern. The registers drive QN.
    outputs = {}
    for literal, prefix in DECODE.items():
        outputs[cells[find_register(prefix)][1]["QN"]] = literal
    order = list(outputs)
    size = 1 << len(order)
    full = (1 << size) - 1
    tables = {}
    for index, net in enumerate(order):
        tables[net] = sum(1 << pattern for pattern in range(size) if (pattern >> index) & 1)

    def table(net, depth=0):
        if net in tables:
            return tables[net]
        tables[net] = None
        driver = drivers.get(net)
        if driver is None or depth > 40:
            return None
        name, master, pin = driver
        function = functions.get(master, {}).get(pin)
        if function is None or master.startswith(("SDF", "DFF", "ICG", "TIE")):
            return None
        values = {}
        for input_pin, input_net in cells[name][1].items():
            if input_pin in OUTPUT_PINS:
                continue
            value = table(input_net, depth + 1)
            if value is None:
                return None
            values[input_pin] = value
        expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
        try:
            tables[net] = eval(expression, {}, values) & full
        except NameError:
            return None
        return tables[net]

    true = {literal: full & ~tables[net] for net, literal in outputs.items()}
    register_zero = full
    for bit in range(5):
        register_zero &= ~true[f"register{bit}"]
    select = true["decoded"] & ~true["write"] & ~true["error"] & true["global"] & full
    wanted = {"select_n": full & ~select, "register_zero_n": full & ~register_zero}

    found = {key: [] for key in wanted}
    for net in list(drivers):
        value = table(net)
        for key, target in wanted.items():
            if value == target:
                found[key].append(net)

    with open(args.out, "w") as plan:
        plan.write(f"register {{{register}}}\n")
        plan.write(f"inverter {{{inverter}}}\n")
        plan.write(f"data_inverted {{{data_inverted}}}\n")
        for key, nets in found.items():
            if not nets:
                sys.exit(f"FAIL read path: no net gives {key}")
            plan.write(f"{key} {{{' '.join(sorted(nets))}}}\n")
    print(open(args.out).read(), end="")


if __name__ == "__main__":
    main()
