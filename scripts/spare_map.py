import argparse
import re
import sys
from collections import defaultdict

KINDS = ["inv", "buf", "nand2", "nor2", "aoi22", "oai22", "ao22", "dff", "dffr", "tie", "high"]
LOGIC = {
    "apb": "APB interface (``u_apb_regs``)",
    "configtx": "tx configuration (``u_config_tx``)",
    "configobs": "obs configuration (``u_config_obs``)",
    "sequencer": "RLS sequencer (``u_rls_engine.u_sequencer``)",
}
PLACED = re.compile(r"^\s*-\s+(spare_([a-z0-9]+)_([a-z0-9]+)_\d+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                    re.M)


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+\S+\s.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
RADIUS_UM = 10.0


def near(group):
    band = re.fullmatch(r"band(\d+)", group)
    if band:
        return f"band {band.group(1)} control (``gen_band[{band.group(1)}].u_band_control``)"
    if re.fullmatch(r"g\d\d", group):
        return "grid"
    return LOGIC.get(group)


# The block that owns most named cells within the radius of a grid group, taken one level below
# the top, or two below a generate loop or the RLS engine.
def owner(name):
    parts = re.sub(r"\\", "", name).split(".")
    if len(parts) < 2:
        return None
    if parts[0].startswith("gen_") or parts[0] == "u_rls_engine":
        return ".".join(parts[:2]) if len(parts) > 2 else None
    return parts[0]


def neighbours(cells, x, y):
    counts = defaultdict(int)
    for name, cell_x, cell_y in cells:
        if abs(cell_x - x) <= RADIUS_UM and abs(cell_y - y) <= RADIUS_UM:
            block = owner(name)
            if block:
                counts[block] += 1
    if not counts:
        return "grid, no named cell near"
    block = max(counts, key=counts.get)
    return f"grid, mostly ``{block}``"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not components:
        sys.exit(f"{args.def_file}: no units or components")
    dbu = int(units.group(1))

    cells = [(name, int(x) / dbu, int(y) / dbu) for name, x, y in COMPONENT.findall(components.group(1))
             if not name.startswith("spare_")]
    groups = defaultdict(lambda: {"counts": defaultdict(int), "x": [], "y": []})
    for name, group, kind, master, x, y in PLACED.findall(components.group(1)):
        if kind not in KINDS or near(group) is None:
            sys.exit(f"{name}: not a kit cell of a known group")
        groups[group]["counts"][kind] += 1
        groups[group]["x"].append(int(x) / dbu)
        groups[group]["y"].append(int(y) / dbu)
    if not groups:
        sys.exit(f"{args.def_file}: no spare cells")

    def order(group):
        return (group.startswith("g"), group)

    header = ["group", "x, y (um)", "near", "cells"] + KINDS
    rows = []
    for group in sorted(groups, key=order):
        entry = groups[group]
        x = sum(entry["x"]) / len(entry["x"])
        y = sum(entry["y"]) / len(entry["y"])
        counts = [entry["counts"][kind] for kind in KINDS]
        logic = neighbours(cells, x, y) if near(group) == "grid" else near(group)
        rows.append([f"``{group}``", f"{x:.1f}, {y:.1f}", logic, str(sum(counts))]
                    + [str(count) for count in counts])
    totals = [sum(int(row[4 + i]) for row in rows) for i in range(len(KINDS))]
    rows.append(["all", "", f"{len(groups)} groups", str(sum(totals))] + [str(total) for total in totals])

    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
