#!/usr/bin/env python3
"""Copy a kit SEQ Liberty file with the condition dropped from each clock gate's enabled CLK to GCLK arc."""
# OpenSTA disables the conditional CLK to GCLK arc of an ICG cell when a case analysis holds ENA or
# SE at 1, and then passes no rising edge to the gated registers (scan_en in shift, for example),
# so it leaves them untimed. Without the condition the arc is always enabled; the other fall arc
# keeps its own condition (ENA and SE both low).
import argparse
import gzip
import re
import sys

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    groups = []
    cells = 0
    dropped = {}
    lines = []
    with open_text(options.input) as liberty:
        for line in liberty:
            text = line.strip()
            opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
            if opened:
                groups.append((opened.group(1), opened.group(2).strip().strip('"')))
                if opened.group(1) == "cell" and opened.group(2).startswith("ICG"):
                    cells += 1
            in_arc = (len(groups) >= 4 and groups[1][0] == "cell" and groups[1][1].startswith("ICG")
                      and groups[2] == ("pin", "GCLK") and groups[3][0] == "timing" and len(groups) == 4)
            if in_arc and text == CONDITION:
                dropped[groups[1][1]] = dropped.get(groups[1][1], 0) + 1
                continue
            lines.append(line)
            groups = groups[:len(groups) - text.count("}")] if text.count("}") else groups
    if cells == 0 or len(dropped) != cells or any(count != 1 for count in dropped.values()):
        print("FAIL %s: %d clock gate cells, arcs changed in %s" % (options.input, cells, dropped or "none"))
        sys.exit(1)
    with open(options.output, "w") as output:
        output.writelines(lines)
    print("%s: condition dropped from one CLK to GCLK arc in each of %d clock gate cells" % (options.output, cells))


if __name__ == "__main__":
    main()
