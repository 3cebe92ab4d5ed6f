#!/usr/bin/env python3
import argparse
import os
import re
import sys

# A stand-alone file may be pessimistic at a port, never optimistic: its worst slack may exceed the
# project's by this many ps at most.
TOLERANCE = 1.0

GROUPS = [
    ("carrier in", r"car_tdata\[\d+\]|car_tvalid"),
    ("DAC out", r"dac_data\[\d+\]"),
    ("observation in", r"obs_data_[iq]\[\d+\]"),
    ("APB in", r"apb_addr\[\d+\]|apb_sel|apb_enable|apb_write|apb_wdata\[\d+\]"),
    ("APB out", r"apb_rdata\[\d+\]|apb_ready|apb_slverr"),
    ("scan in", r"scan_in\[\d+\]"),
    ("scan out", r"scan_out\[\d+\]"),
    ("resets and test controls", r"tx_rst_n|obs_rst_n|presetn|scan_en|scan_mode|scan_occ_\w+"),
    ("clocks", r"tx_clk|obs_clk|pclk|scan_clk"),
]

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return None


def read_slacks(path):
    """{(check, port): slack or None} from one read-back session; the file must end with its end line."""
    slacks = {}
    ended = False
    for line in open(path):
        fields = line.split()
        if ended or not fields:
            raise ValueError("unparsed line: " + line.strip())
        if fields == ["end"]:
            ended = True
            continue
        if fields[0] not in ("setup", "hold") or len(fields) not in (3, 5) or (fields[1], fields[0]) in slacks:
            raise ValueError("unparsed line: " + line.strip())
        if len(fields) == 3:
            if fields[2] != "none":
                raise ValueError("unparsed line: " + line.strip())
            slacks[(fields[0], fields[1])] = None
        else:
            slacks[(fields[0], fields[1])] = float(fields[2])
    if not ended:
        raise ValueError("no end line")
    return slacks


def compare(run, project, standalone, summary):
    for key in sorted(set(project) | set(standalone), key=lambda k: (k[1], k[0])):
        check, port = key
        if port == "all":
            continue
        group = group_of(port)
        if group is None:
            fail("%s: port %s is in no group" % (run, port))
            continue
        ours = project.get(key, "missing")
        theirs = standalone.get(key, "missing")
        if ours is None and theirs is None:
            continue
        entry = summary.setdefault((run, group, check), {"ports": 0, "highest": None, "lowest": None, "fail": 0})
        entry["ports"] += 1
        if ours in (None, "missing") or theirs in (None, "missing"):
            def state(slack):
                return "no line" if slack == "missing" else "no path" if slack is None else "%.2f ps" % slack
            fail("%s: %s %s has %s under the project's constraints and %s under the stand-alone file"
                 % (run, check, port, state(ours), state(theirs)))
            entry["fail"] += 1
            continue
        difference = theirs - ours
        if entry["highest"] is None or difference > entry["highest"]:
            entry["highest"] = difference
        if entry["lowest"] is None or difference < entry["lowest"]:
            entry["lowest"] = difference
        if difference > TOLERANCE:
            fail("%s: %s %s is %.2f ps stand-alone, %.2f ps under the project's constraints, %.2f ps optimistic"
                 % (run, check, port, theirs, ours, difference))
            entry["fail"] += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--project", required=True, help="folder of the read-backs under the project's constraints")
    parser.add_argument("--standalone", required=True, help="folder of the read-backs under the stand-alone files")
    parser.add_argument("--modes", default="func shift capture")
    parser.add_argument("--corners", default="ss ff")
    parser.add_argument("--floor", type=float, help="least worst setup and hold slack in ps under the project's constraints")
    options = parser.parse_args()

    summary = {}
    for mode in options.modes.split():
        for corner in options.corners.split():
            run = "%s %s" % (mode, corner.upper())
            name = "%s_%s.txt" % (mode, corner)
            try:
                project = read_slacks(os.path.join(options.project, name))
                standalone = read_slacks(os.path.join(options.standalone, name))
            except (OSError, ValueError) as error:
                fail("%s: cannot read the read-back: %s" % (run, error))
                continue
            compare(run, project, standalone, summary)
            if options.floor is not None:
                for check in ("setup", "hold"):
                    worst = project.get((check, "all"), "missing")
                    if worst in (None, "missing"):
                        fail("%s: no worst %s under the project's constraints" % (run, check))
                    elif worst < options.floor:
                        fail("%s: worst %s is %.2f ps under the project's constraints, below %.2f ps"
                             % (run, check, worst, options.floor))

    # Per port group, the least and the most that the stand-alone slack exceeds the project's.
    print("%-10s %-25s %-6s %5s %8s %8s" % ("run", "ports", "check", "ports", "highest", "lowest"))
    for (run, group, check), entry in sorted(summary.items()):
        figures = ["n/a" if entry[key] is None else "%+.2f" % entry[key] for key in ("highest", "lowest")]
        print("%-10s %-25s %-6s %5d %8s %8s%s" % (run, group, check, entry["ports"], *figures,
                                                  "  %d failed" % entry["fail"] if entry["fail"] else ""))
    if not summary:
        fail("no port compared")
    if failures:
        print("FAIL sdc readback: %d faults" % len(failures))
        sys.exit(1)
    print("PASS sdc readback")


if __name__ == "__main__":
    main()
