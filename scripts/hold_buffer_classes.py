#!/usr/bin/env python3
"""Counts the hold buffers of a routed DEF by the path that each chain of them serves."""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "rd_out", "rdata_out", "CON", "SN", "H", "L"}


def parse(path):
    masters = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS") or line.startswith("SPECIALNETS"):
                section = "nets" if line.startswith("NETS") else "special"
                continue
            if line.startswith("END"):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    masters[match.group(1)] = match.group(2)
            elif section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1)
                    nets[current] = []
                if current is not None and "(" in line and "ROUTED" not in line and "NEW" not in line:
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                        nets[current].append((inst, pin))
    return masters, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--prefix", default="hold")
    args = parser.parse_args()
    masters, nets = parse(args.def_file)
    if not masters or not nets:
        sys.exit("no components or nets read from " + args.def_file)

    driver_of = {}
    loads_of = collections.defaultdict(list)
    net_of_pin = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of_pin[(inst, pin)] = net
            if inst == "PIN":
                if pin.startswith(("dac_", "scan_out", "apb_rdata", "apb_ready", "apb_slverr")):
                    loads_of[net].append((inst, pin))
                else:
                    driver_of[net] = (inst, pin)
            elif pin in OUTPUT_PINS:
                driver_of[net] = (inst, pin)
            else:
                loads_of[net].append((inst, pin))

    def is_hold(inst):
        return re.match(args.prefix + r"\d+$", inst) is not None

    # Clock domain of a register: walk its clock pin back to a controller output.
    domain_cache = {}

    def domain(inst):
        if inst in domain_cache:
            return domain_cache[inst]
        pin = "CLK" if (inst, "CLK") in net_of_pin else None
        result = "none"
        if pin:
            net = net_of_pin[(inst, pin)]
            for _ in range(40):
                driver = driver_of.get(net)
                if driver is None:
                    break
                name = driver[0]
                if name == "PIN":
                    result = "port:" + driver[1]
                    break
                if name.startswith("u_clock_control"):
                    match = re.match(r"u_clock_control\.(u_\w+?)\.", name)
                    result = match.group(1) if match else name
                    break
                master = masters.get(name, "")
                input_pin = "CLK" if master.startswith("ICG") else "A"
                if (name, input_pin) not in net_of_pin:
                    break
                net = net_of_pin[(name, input_pin)]
        domain_cache[inst] = result
        return result

    counts = collections.Counter()
    seen = set()
    for inst in masters:
        if not is_hold(inst) or inst in seen:
            continue
        # Walk back to the first cell that is not a hold buffer.
        head = inst
        while True:
            net = net_of_pin.get((head, "A"))
            driver = driver_of.get(net)
            if driver is None or not is_hold(driver[0]):
                break
            head = driver[0]
        source = driver_of.get(net_of_pin.get((head, "A")))
        # Walk forward over the chain, counting its buffers and collecting its end loads.
        chain = []
        pending = [head]
        ends = []
        while pending:
            cell = pending.pop()
            if cell in seen:
                continue
            seen.add(cell)
            chain.append(cell)
            out = net_of_pin.get((cell, "Y"))
            for load in loads_of.get(out, []):
                if is_hold(load[0]):
                    pending.append(load[0])
                else:
                    ends.append(load)
        if source is None:
            label = "unknown source"
        elif source[0] == "PIN":
            label = "input port"
        elif any(end[0] == "PIN" for end in ends):
            label = "output port"
        elif ends and all(end[1] == "SI" for end in ends):
            source_domain = domain(source[0])
            end_domains = {domain(end[0]) for end in ends}
            if end_domains == {source_domain}:
                label = "shift link, one tree (%s)" % source_domain
            else:
                label = "shift link, across trees (%s to %s)" % (source_domain, ",".join(sorted(end_domains)))
        elif ends and all(end[1] == "SI" for end in ends) is False and any(end[1] == "SI" for end in ends):
            label = "shift link and functional"
        else:
            source_domain = domain(source[0])
            end_domains = {domain(end[0]) for end in ends}
            kind = "macro" if any(masters.get(end[0], "").startswith("fake") for end in ends) else "register"
            if end_domains == {source_domain}:
                label = "functional into %s, one tree (%s)" % (kind, source_domain)
            else:
                label = "functional into %s, across trees" % kind
        counts[label] += len(chain)

    total = sum(counts.values())
    print("%-60s %8s" % ("class", "buffers"))
    for label, count in counts.most_common():
        print("%-60s %8d" % (label, count))
    print("%-60s %8d" % ("total", total))


if __name__ == "__main__":
    main()
