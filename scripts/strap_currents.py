#!/usr/bin/env python3
"""Current per power strap and per via layer pair over one box, from a static IR current file."""
import argparse
import collections
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('current_csv', help='NET.current.csv of the drop analysis (amperes)')
    parser.add_argument('--box', nargs=4, type=float, required=True, metavar=('X0', 'Y0', 'X1', 'Y1'))
    parser.add_argument('--layers', default='M5,M6,M7,M8')
    args = parser.parse_args()
    x0, y0, x1, y1 = args.box
    layers = args.layers.split(',')

    def inside(x, y):
        return x0 <= x <= x1 and y0 <= y <= y1

    straps = collections.defaultdict(float)
    vias = collections.defaultdict(float)
    rows = 0
    with open(args.current_csv) as handle:
        for row in csv.DictReader(handle):
            rows += 1
            layer0, layer1 = row['Node0 Layer'], row['Node1 Layer']
            xa, ya = float(row['Node0 X location']), float(row['Node0 Y location'])
            xb, yb = float(row['Node1 X location']), float(row['Node1 Y location'])
            current = abs(float(row['Current'])) * 1000.0
            if not (inside(xa, ya) or inside(xb, yb)):
                continue
            if layer0 != layer1:
                pair = '-'.join(sorted((layer0, layer1)))
                vias[pair] += current
            elif layer0 in layers:
                # A strap is one line of segments: horizontal ones by y, vertical ones by x.
                key = (layer0, 'y', ya) if ya == yb else (layer0, 'x', xa)
                straps[key] = max(straps[key], current)
    if rows == 0:
        sys.exit('no rows in ' + args.current_csv)

    print('via layers   current into the box (mA)')
    for pair in sorted(vias):
        print('%-12s %8.3f' % (pair, vias[pair]))
    print('strap                      largest segment current (mA)')
    for key in sorted(straps):
        layer, axis, where = key
        print('%-4s %s = %8.3f um     %8.3f' % (layer, axis, where, straps[key]))


if __name__ == '__main__':
    main()
