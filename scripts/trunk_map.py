import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--size", type=float, default=263.52)
parser.add_argument("--pixels", type=int, default=800)
args = parser.parse_args()

text = open(args.def_file).read()
trunk = re.compile(r"(tx|obs)_clock_(trunk|pad)")

places = {}
start, end = text.index("\nCOMPONENTS"), text.index("\nEND COMPONENTS")
for match in re.finditer(r"^\s*- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", text[start:end], re.M):
    places[match.group(1)] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)

width = args.pixels
scale = width / args.size
image = [[(255, 255, 255)] * width for _ in range(width)]


def pixel(point):
    return int(point[0] * scale), width - 1 - int(point[1] * scale)


def draw_line(first, second, colour):
    (x0, y0), (x1, y1) = pixel(first), pixel(second)
    steps = max(abs(x1 - x0), abs(y1 - y0), 1)
    for step in range(steps + 1):
        x, y = x0 + (x1 - x0) * step // steps, y0 + (y1 - y0) * step // steps
        if 0 <= x < width and 0 <= y < width:
            image[y][x] = colour


def draw_dot(point, colour, radius=2):
    x, y = pixel(point)
    for dx in range(-radius, radius + 1):
        for dy in range(-radius, radius + 1):
            if 0 <= x + dx < width and 0 <= y + dy < width:
                image[y + dy][x + dx] = colour


start, end = text.index("\nNETS"), text.index("\nEND NETS")
wires = 0
for net in re.split(r"(?m)^\s*- ", text[start:end])[1:]:
    name = net.split()[0]
    if not trunk.match(name):
        continue
    pins = re.findall(r"\( (\S+) (\S+) \)", net.split(";")[0])
    drivers = [pin for pin in pins if pin[1] == "Y" and trunk.match(pin[0]) and pin[0] in places]
    if not drivers:
        continue
    colour = (200, 0, 0) if name.startswith("tx") else (0, 0, 200)
    for instance, pin in pins:
        if (instance, pin) != drivers[0] and instance in places:
            draw_line(places[drivers[0][0]], places[instance], colour)
            wires += 1
for name, point in places.items():
    if re.match(r"(tx|obs)_clock_trunk", name):
        draw_dot(point, (0, 0, 0))
    elif re.match(r"(tx|obs)_clock_tap", name):
        draw_dot(point, (0, 150, 0))
if wires == 0:
    raise SystemExit("no trunk nets in " + args.def_file)

rows = b"".join(b"\x00" + bytes(value for point in row for value in point) for row in image)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


with open(args.out, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, width, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows)))
    out.write(chunk(b"IEND", b""))
