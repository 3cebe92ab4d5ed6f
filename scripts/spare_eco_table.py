#!/usr/bin/env python3
import argparse
import os
import re
import sys


def read_paths(path):
    try:
        handle = open(path)
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")
    paths = {}
    with handle:
        for number, line in enumerate(handle, 1):
            slack = re.match(r"^(setup|hold) (\S+) slack (-?[\d.]+)$", line.strip())
            point = re.match(r"^(setup|hold) (\S+) pin (\S+) (-?[\d.]+)$", line.strip())
            design = re.match(r"^design (setup|hold) slack (-?[\d.]+) from (\S+) to (\S+)$", line.strip())
            if design:
                paths[("design", design.group(1))] = {"slack": float(design.group(2)), "pins": {},
                                                      "ends": design.group(3, 4)}
            elif slack:
                check, endpoint, value = slack.groups()
                paths[(check, endpoint)] = {"slack": float(value), "pins": {}}
            elif point and (point.group(1), point.group(2)) in paths:
                check, endpoint, pin, arrival = point.groups()
                paths[(check, endpoint)]["pins"][pin] = float(arrival)
            else:
                raise ValueError(f"{path}:{number}: unreadable line: {line.strip()}")
    if not paths:
        raise ValueError(f"{path}: no timed path")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--load", required=True, help="load pin of the fixed net")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--before", default="6_final", help="name of the start layout's files")
    parser.add_argument("--after", default="spare_eco", help="name of the changed layout's files")
    args = parser.parse_args()

    print(f"{'mode':6} {'corner':6} {'check':5} {'endpoint':48} {'slack before':>12} {'after':>9} "
          f"{'change':>8} {'load arrival change':>20}")
    faults = 0
    for mode in args.modes:
        for corner in args.corners:
            try:
                before = read_paths(os.path.join(args.dir, f"{args.before}.{mode}.{corner}.txt"))
                after = read_paths(os.path.join(args.dir, f"{args.after}.{mode}.{corner}.txt"))
            except ValueError as error:
                print(f"FAIL {error}")
                faults += 1
                continue
            for key in sorted(before.keys() | after.keys()):
                check, endpoint = key
                if key not in before or key not in after:
                    print(f"FAIL {mode} {corner} {check} {endpoint}: timed in one layout only")
                    faults += 1
                    continue
                old, new = before[key], after[key]
                if check == "design":
                    print(f"{mode:6} {corner:6} {endpoint:5} {'worst of the design':48} {old['slack']:12.2f} "
                          f"{new['slack']:9.2f} {new['slack'] - old['slack']:8.2f}")
                    continue
                if args.load not in old["pins"] or args.load not in new["pins"]:
                    print(f"FAIL {mode} {corner} {check} {endpoint}: path misses {args.load}")
                    faults += 1
                    continue
                load_change = new["pins"][args.load] - old["pins"][args.load]
                print(f"{mode:6} {corner:6} {check:5} {endpoint:48} {old['slack']:12.2f} "
                      f"{new['slack']:9.2f} {new['slack'] - old['slack']:8.2f} {load_change:20.2f}")
    if faults:
        print(f"FAIL spare ECO timing: {faults} faults")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
