import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# FONT
# Three by five pixels a character, rows from the top, for the labels.
FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001010010010",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
    "_": "000000000000111", "-": "000000111000000", ":": "000010000010000", "/": "001001010100100",
    " ": "000000000000000", "A": "010101111101101", "B": "110101110101110", "C": "011100100100011",
    "D": "110101101101110", "E": "111100110100111", "F": "111100110100100", "G": "011100101101011",
    "H": "101101111101101", "I": "111010010010111", "J": "001001001101010", "K": "101101110101101",
    "L": "100100100100111", "M": "101111111101101", "N": "110101101101101", "O": "010101101101010",
    "P": "110101110100100", "Q": "010101101110011", "R": "110101110101101", "S": "011100010001110",
    "T": "111010010010010", "U": "101101101101111", "V": "101101101101010", "W": "101101111111101",
    "X": "101101010101101", "Y": "101101010010010", "Z": "111001010100111",
}
TEXT_SCALE = 2
BACKGROUND = (32, 32, 32)
EMPTY = (64, 64, 64)
INK = (235, 235, 235)

# Drop over the limit: blue at none, green at half, yellow at three quarters and red at the limit. Above
# it the colour runs through magenta to white at the end of the scale, the worst drop or 1.25 times the
# limit, whichever is more.
SCALE_POINTS = [(0.0, (30, 60, 170)), (0.5, (40, 170, 90)), (0.75, (235, 210, 40)), (1.0, (220, 40, 30))]
OVER_POINTS = [(220, 40, 30), (255, 90, 255), (255, 255, 255)]


def colour(fraction, span):
    fraction = np.clip(fraction, 0.0, None)
    out = np.zeros(fraction.shape + (3,))
    stops = [point for point, _ in SCALE_POINTS]
    over_stops = [1.0, (1.0 + span) / 2.0, span]
    for channel in range(3):
        below = np.interp(np.minimum(fraction, 1.0), stops, [rgb[channel] for _, rgb in SCALE_POINTS])
        above = np.interp(fraction, over_stops, [rgb[channel] for rgb in OVER_POINTS])
        out[..., channel] = np.where(fraction > 1.0, above, below)
    return out.astype(np.uint8)


def draw_text(image, x, y, text):
    for character in text.upper():
        glyph = FONT.get(character, FONT[" "])
        for row in range(5):
            for column in range(3):
                if glyph[3 * row + column] == "1":
                    top = y + row * TEXT_SCALE
                    left = x + column * TEXT_SCALE
                    image[top:top + TEXT_SCALE, left:left + TEXT_SCALE] = INK
        x += 4 * TEXT_SCALE
    return x


def text_width(text):
    return 4 * TEXT_SCALE * len(text)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# INPUTS
# The mode's analysis log names its supply and every map that it solved. Each map's table gives the
# voltage at each instance; an instance that several maps hold (the shift windows) takes its worst drop.
def read_analysis(folder, mode):
    log = (folder / f"{mode}_analysis.log").read_text()
    found = re.match(r"supply ([0-9.]+) V", log)
    if not found:
        sys.exit(f"ir map: no supply in {folder}/{mode}_analysis.log")
    items = re.findall(rf"^({mode}\S*) (VDD|VSS)$", log, re.MULTILINE)
    if not items:
        sys.exit(f"ir map: no {mode} map in {folder}/{mode}_analysis.log")
    return float(found.group(1)), items


def read_drops(path, net, supply):
    drops = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            instance, _, _, x, y, volts = line.rstrip("\n").rsplit(",", 5)
            drop = supply - float(volts) if net == "VDD" else float(volts)
            drops[instance.replace("\\", "")] = (float(x), float(y), drop)
    return drops


def read_blocks(path):
    die = None
    blocks = {}
    for line in path.read_text().splitlines():
        name, *box = line.split()
        if name == "die":
            die = [float(value) for value in box]
        else:
            blocks[name.replace("\\", "")] = [float(value) for value in box]
    if die is None:
        sys.exit(f"ir map: no die in {path}")
    return die, blocks


# MAP
# Each pixel shows the worst drop of the instances in it; a macro or partition fills its outline with its
# own drop. Pixels without an instance stay grey.
def draw_net(drops, die, blocks, scale, limit_volts, span):
    x0, y0, x1, y1 = die
    width = int(round((x1 - x0) * scale))
    height = int(round((y1 - y0) * scale))
    worst = np.full((height, width), -1.0)
    for name, box in blocks.items():
        if name in drops:
            left, bottom, right, top = box
            columns = slice(int((left - x0) * scale), max(int((right - x0) * scale), int((left - x0) * scale) + 1))
            rows = slice(height - max(int((top - y0) * scale), 1), height - int((bottom - y0) * scale))
            worst[rows, columns] = np.maximum(worst[rows, columns], drops[name][2])
    cells = [(x, y, drop) for name, (x, y, drop) in drops.items() if name not in blocks]
    if cells:
        values = np.array(cells)
        columns = np.clip(((values[:, 0] - x0) * scale).astype(int), 0, width - 1)
        rows = np.clip(height - 1 - ((values[:, 1] - y0) * scale).astype(int), 0, height - 1)
        np.maximum.at(worst, (rows, columns), values[:, 2])
    image = colour(worst / limit_volts, span)
    image[worst < 0] = EMPTY
    return image


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit-pct", required=True, type=float)
    parser.add_argument("--load-scale", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--size", type=int, default=360, help="pixels along the longer side of one rail's map")
    arguments = parser.parse_args()

    supply, items = read_analysis(arguments.folder, arguments.mode)
    windows = len({item for item, _ in items})
    if arguments.mode == "func":
        title = f"{arguments.level} func at {arguments.load_scale}x workload"
    elif windows > 1:
        title = f"{arguments.level} {arguments.mode}: worst of {windows} windows"
    else:
        title = f"{arguments.level} {arguments.mode}: all flops toggle"
    die, blocks = read_blocks(arguments.folder / f"{arguments.mode}_blocks.txt")
    scale = arguments.size / max(die[2] - die[0], die[3] - die[1])
    limit_volts = supply * arguments.limit_pct / 100.0

    rails = []
    for net in ("VDD", "VSS"):
        drops = {}
        for item, item_net in items:
            if item_net != net:
                continue
            table = arguments.folder / f"{item.replace(':', '_')}_{net}.csv"
            for name, (x, y, drop) in read_drops(table, net, supply).items():
                if name not in drops or drop > drops[name][2]:
                    drops[name] = (x, y, drop)
        if not drops:
            sys.exit(f"ir map: no {net} table for {arguments.mode} in {arguments.folder}")
        rails.append((net, drops, max(drop for _, _, drop in drops.values())))
    span = max(1.25, max(worst for _, _, worst in rails) / limit_volts)
    panels = [(net, draw_net(drops, die, blocks, scale, limit_volts, span), worst) for net, drops, worst in rails]

    # PICTURE
    # Title, the two rails side by side with their worst drop, and the scale below them.
    margin = 12
    line = 5 * TEXT_SCALE + 8
    map_height, map_width, _ = panels[0][1].shape
    bar_height = 12
    width = 3 * margin + 2 * map_width
    height = margin + line + line + map_height + margin + bar_height + 4 + line + margin
    picture = np.zeros((height, width, 3), dtype=np.uint8)
    picture[:, :] = BACKGROUND
    draw_text(picture, margin, margin, title)
    top = margin + line
    for index, (net, image, worst) in enumerate(panels):
        left = margin + index * (map_width + margin)
        draw_text(picture, left, top, f"{net} WORST {100.0 * worst / supply:.2f}%")
        picture[top + line:top + line + map_height, left:left + map_width] = image
    bar_top = top + line + map_height + margin
    bar_width = width - 2 * margin
    fractions = np.linspace(0.0, span, bar_width)
    picture[bar_top:bar_top + bar_height, margin:margin + bar_width] = colour(fractions, span)[None, :, :]
    label_top = bar_top + bar_height + 4
    limit_x = margin + int((bar_width - 1) / span)
    end_x = margin + bar_width - 1
    limit_label = f"{arguments.limit_pct:.1f}% LIMIT"
    end_label = f"{arguments.limit_pct * span:.2f}%"
    for x in (margin, limit_x, end_x):
        picture[bar_top - 3:bar_top + bar_height + 2, x] = INK
    draw_text(picture, margin, label_top, "0")
    end_left = width - margin - text_width(end_label)
    limit_left = min(limit_x - text_width(limit_label) // 2, end_left - text_width(limit_label + " "))
    draw_text(picture, max(limit_left, margin + text_width("0 ")), label_top, limit_label)
    draw_text(picture, end_left, label_top, end_label)
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    write_png(arguments.out, picture)
    print(f"ir map: {arguments.out}, " + ", ".join(f"{net} {100.0 * worst / supply:.2f}%" for net, _, worst in panels))


if __name__ == "__main__":
    main()
