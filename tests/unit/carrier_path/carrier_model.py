import argparse
import math


def quarter_wave():
    return [round(32767 * math.sin(2 * math.pi * (a + 0.5) / 1024)) for a in range(256)]


def print_table():
    table = quarter_wave()
    rows = []
    for start in range(0, 256, 8):
        entries = ", ".join("15'd%d" % value for value in table[start:start + 8])
        rows.append("    " + entries + ("," if start < 248 else ""))
    print("\n".join(rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", action="store_true", help="print the NCO quarter-wave table as SystemVerilog")
    arguments = parser.parse_args()
    if arguments.table:
        print_table()


if __name__ == "__main__":
    main()
