"""Draws a placed database's macros and cells, coloured by unit, as a PNG, with the global router's overflow or the
detailed router's markers on top."""
import re
import struct
import sys
import zlib

import numpy as np

UNITS = [
    ("u_q_np", (70, 130, 180)),
    ("u_q_p", (60, 170, 90)),
    ("u_q_cpl", (200, 120, 40)),
    ("u_ingress", (190, 60, 160)),
    ("u_desc", (120, 90, 200)),
    ("u_sched", (220, 40, 40)),
    ("u_credit", (220, 40, 40)),
    ("u_read", (40, 160, 170)),
    ("u_cpl_shape", (230, 200, 40)),
    ("u_packer", (230, 200, 40)),
    ("u_fdi", (150, 150, 30)),
    ("u_regs", (110, 110, 110)),
    ("u_axi", (110, 110, 110)),
]


def colour(name):
    for prefix, rgb in UNITS:
        if name.startswith(prefix):
            return rgb
    return (150, 150, 150)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def read_overflow(report_path):
    """Overflowed routing cells of a global_route -congestion_report_file, or the markers of a detailed_route
    -output_drc report, each counted as an overflow of 1: (x0, y0, x1, y1, overflow)."""
    text = open(report_path).read()
    if "overflow:" in text:
        found = re.findall(r"overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    else:
        found = [("1",) + box for box in
                 re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer \S+", text)]
    if text.count("violation type") != len(found):
        raise SystemExit(f"{report_path}: {text.count('violation type')} entries, {len(found)} parsed")
    return [(float(x0), float(y0), float(x1), float(y1), int(overflow)) for overflow, x0, y0, x1, y1 in found]


def main(boxes_path, png_path, report_path=None, pixels_per_um=2.0):
    lines = open(boxes_path).read().split("\n")
    _, die_x, die_y = lines[0].split()
    width = int(float(die_x) * pixels_per_um) + 1
    height = int(float(die_y) * pixels_per_um) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    # cells, macros, overflow, then the macro frames
    macros = []
    for line in lines[1:]:
        if not line:
            continue
        kind, name, x0, y0, x1, y1 = line.split()
        box = [int(float(value) * pixels_per_um) for value in (x0, y0, x1, y1)]
        if kind == "macro":
            macros.append(box)
            continue
        rgb = colour(name)
        if report_path:
            rgb = tuple(255 - (255 - value) // 3 for value in rgb)
        image[height - 1 - box[3]:height - box[1], box[0]:box[2] + 1] = rgb
    for x0, y0, x1, y1 in macros:
        image[height - 1 - y1:height - y0, x0:x1 + 1] = (225, 225, 225)

    # overflow summed over 5 um tiles, from yellow (1) to dark red (40 and more)
    if report_path:
        tile = 5.0
        totals = {}
        for x0, y0, x1, y1, overflow in read_overflow(report_path):
            key = (int((x0 + x1) / 2 // tile), int((y0 + y1) / 2 // tile))
            totals[key] = totals.get(key, 0) + overflow
        for (column, row), total in totals.items():
            share = min(total, 40) / 40.0
            rgb = (int(255 - 90 * share), int(230 * (1 - share)), 0)
            x0, y0 = int(column * tile * pixels_per_um), int(row * tile * pixels_per_um)
            x1, y1 = min(int((column + 1) * tile * pixels_per_um), width - 1), min(int((row + 1) * tile * pixels_per_um), height - 1)
            image[height - 1 - y1:height - y0, x0:x1 + 1] = rgb
    for x0, y0, x1, y1 in macros:
        image[height - 1 - y1:height - y0, [x0, x1]] = (40, 40, 40)
        image[[height - 1 - y1, height - 1 - y0], x0:x1 + 1] = (40, 40, 40)
    write_png(png_path, image)


if __name__ == "__main__":
    main(*sys.argv[1:4])
