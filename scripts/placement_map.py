import argparse
import re
import struct
import zlib

import numpy as np

BIN_UM = 1.0


def read_sizes(lef_paths):
    sizes = {}
    macro = None
    for path in lef_paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == 'SIZE':
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def read_def(path, sizes):
    units = 1000.0
    outline = []
    cells = []
    in_components = False
    pending = None
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        elif line.startswith('DIEAREA'):
            points = re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            outline = [(int(x) / units, int(y) / units) for x, y in points]
        elif line.startswith('COMPONENTS'):
            in_components = True
        elif line.startswith('END COMPONENTS'):
            in_components = False
        elif in_components:
            match = re.match(r'\s*-\s+\S+\s+(\S+)', line)
            if match:
                pending = match.group(1)
            place = re.search(r'\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', line)
            if place and pending in sizes:
                width, height = sizes[pending]
                if place.group(3) in ('E', 'W', 'FE', 'FW'):
                    width, height = height, width
                cells.append((pending, int(place.group(1)) / units, int(place.group(2)) / units, width, height))
                pending = None
    return outline, cells


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b''.join(b'\x00' + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as png:
        png.write(b'\x89PNG\r\n\x1a\n')
        png.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        png.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    outline, cells = read_def(args.def_path, sizes)
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    width_um = max(xs)
    height_um = max(ys)
    columns = int(np.ceil(width_um / BIN_UM))
    rows = int(np.ceil(height_um / BIN_UM))
    density = np.zeros((rows, columns))
    macro = np.zeros((rows, columns), dtype=bool)

    # CELL AREA PER BIN
    for master, x, y, width, height in cells:
        column = min(int((x + width / 2) / BIN_UM), columns - 1)
        row = min(int((y + height / 2) / BIN_UM), rows - 1)
        if master.startswith('fake'):
            macro[int(y / BIN_UM):int((y + height) / BIN_UM), int(x / BIN_UM):int((x + width) / BIN_UM)] = True
        elif not master.startswith(('TAPCELL', 'FILLER', 'DECAP')):
            density[row, column] += width * height
    density = np.clip(density / (BIN_UM * BIN_UM), 0.0, 1.0)

    # COLOURS
    # Grey for empty rows, yellow to red as the bin fills, blue for macros, black outside the die.
    image = np.zeros((rows, columns, 3), dtype=np.uint8)
    inside = np.zeros((rows, columns), dtype=bool)
    centre_x = (np.arange(columns) + 0.5) * BIN_UM
    centre_y = (np.arange(rows) + 0.5) * BIN_UM
    notch_x = sorted(set(xs))[1] if len(outline) > 4 else width_um
    notch_y = sorted(set(ys))[1] if len(outline) > 4 else height_um
    for row in range(rows):
        inside[row] = ~((centre_x > notch_x) & (centre_y[row] > notch_y))
    image[inside] = (40, 40, 40)
    filled = inside & (density > 0)
    image[filled, 0] = 255
    image[filled, 1] = (230 * (1.0 - density[filled])).astype(np.uint8)
    image[filled, 2] = 30
    image[macro] = (60, 110, 220)
    image = image[::-1]
    image = np.repeat(np.repeat(image, 2, axis=0), 2, axis=1)
    write_png(args.out, image)


if __name__ == '__main__':
    main()
