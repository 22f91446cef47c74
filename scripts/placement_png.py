import json
import struct
import sys
import zlib

GROUPS = [
    ("u_core.u_validator", (220, 40, 40), "validator and ring"),
    ("u_core.u_scheduler", (240, 150, 20), "scheduler and fetch"),
    ("u_core.u_exec", (160, 60, 200), "atomic executor"),
    ("u_core.u_trace", (120, 120, 120), "trace"),
    ("u_core.g_lane", (40, 110, 220), "parsers and builders"),
    ("u_core.u_regs", (0, 170, 170), "register bus"),
    ("g_port", (40, 170, 60), "RGMII ports"),
    ("u_mem", (200, 170, 0), "SDRAM bridge"),
    ("u_host", (230, 90, 170), "host port"),
]
OTHER = (180, 180, 180)
SCALE = 4


def colour(name):
    for prefix, rgb, _ in GROUPS:
        if name.startswith(prefix) or ("." + prefix) in name:
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


placed = json.load(open(sys.argv[1]))
points = [(x, y, colour(name), kind) for name, (x, y, kind) in placed.items()]
if not points:
    sys.exit("placement_png: no placed cells")

columns = max(126, max(x for x, _, _, _ in points) + 1)
rows = max(95, max(y for _, y, _, _ in points) + 1)
width, height = columns * SCALE, rows * SCALE
pixels = [[255] * (3 * width) for _ in range(height)]
for x, y, rgb, kind in points:
    size = SCALE if kind in ("DP16KD", "TRELLIS_IO", "EHXPLLL") else SCALE - 1
    for dy in range(size):
        for dx in range(size):
            row = pixels[y * SCALE + dy]
            row[3 * (x * SCALE + dx):3 * (x * SCALE + dx) + 3] = list(rgb)

# floorplan regions as black outlines, from the table the flow applied
regions = []
if len(sys.argv) > 3:
    for line in open(sys.argv[3]):
        if line.strip() and not line.startswith("#"):
            name, x0, y0, x1, y1 = line.split("\t")[:5]
            regions.append((name, int(x0), int(y0), int(x1), int(y1)))
for _, x0, y0, x1, y1 in regions:
    left, top = x0 * SCALE, y0 * SCALE
    right, bottom = min(width, (x1 + 1) * SCALE) - 1, min(height, (y1 + 1) * SCALE) - 1
    for x in range(left, right + 1):
        for y in (top, bottom):
            pixels[y][3 * x:3 * x + 3] = [0, 0, 0]
    for y in range(top, bottom + 1):
        for x in (left, right):
            pixels[y][3 * x:3 * x + 3] = [0, 0, 0]

write_png(sys.argv[2], width, height, pixels)
print(f"{len(points)} placed cells on a {columns} x {rows} grid, {len(regions)} regions, legend:")
for _, rgb, label in GROUPS:
    print(f"  rgb{rgb} {label}")
