import math


def quarter_wave():
    return [round(32767 * math.sin(2 * math.pi * (a + 0.5) / 1024)) for a in range(256)]


def main():
    table = quarter_wave()
    for start in range(0, 256, 8):
        entries = ", ".join("15'd%d" % value for value in table[start:start + 8])
        print("    " + entries + ("," if start < 248 else ""))


if __name__ == "__main__":
    main()
