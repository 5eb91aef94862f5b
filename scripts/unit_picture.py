#!/usr/bin/env python3
# ============================================================================
# unit_picture.py
# Placed cells coloured by unit, without the grid
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

UNITS = [
    ("u_store", (230, 80, 60), "store"),
    ("u_matcher", (70, 140, 230), "matcher"),
    ("u_aet", (80, 190, 90), "table, read capture and write registers"),
    ("u_filter", (240, 200, 40), "filter"),
    ("u_renderer", (200, 90, 220), "renderer"),
    ("u_intake", (60, 210, 210), "intake"),
    ("u_edge_port", (60, 210, 210), "intake"),
    ("u_pix_port", (250, 140, 40), "pixel port"),
    ("u_ctrl", (160, 160, 160), "control"),
]
OTHER = (90, 90, 90)
MACRO = (40, 40, 60)
BACKGROUND = (0, 0, 0)
MARK = (255, 255, 255)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    units = 1000
    die = None
    cells = []
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        sys.exit("unit_picture: no DIEAREA in " + path)
    die = [int(value) / units for value in match.groups()]
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
    for name, master, rest in pattern.findall(section):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        cells.append((name.replace("\\", ""), master, x, y, place.group(3)))
    nets = []
    if "\nNETS" in text:
        body = text[text.index("\nNETS"):text.index("END NETS")]
        for net in body.split(";")[1:]:
            pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", net.split("+")[0])
            nets.append([pin.replace("\\", "") for pin in pins if pin != "PIN"])
    return die, cells, nets


# Cells on the lines "added NAME MASTER" of an ECO's edit report, whose
# names lose their escapes as the DEF's do
def read_added(path):
    added = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words or words[0] != "added":
                continue
            if len(words) != 3:
                sys.exit(f"unit_picture: {path}:{number}: unparsed line '{line.strip()}'")
            added[words[1].replace("\\", "")] = words[2]
    if not added:
        sys.exit(f"unit_picture: {path} names no added cell")
    return added


def unit_of(name):
    for prefix, _, _ in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "/"):
            return prefix
    return None


def spread_units(cells, nets, rounds=6, largest_net=32):
    """Give each unnamed cell the unit that most of its neighbours have."""
    unit = {name: unit_of(name) for name, *_ in cells}
    neighbours = {}
    for pins in nets:
        if len(pins) > largest_net:
            continue
        for pin in pins:
            neighbours.setdefault(pin, []).extend(other for other in pins if other != pin)
    for _ in range(rounds):
        changes = {}
        for name, known in unit.items():
            if known is not None:
                continue
            votes = {}
            for other in neighbours.get(name, []):
                if unit.get(other):
                    votes[unit[other]] = votes.get(unit[other], 0) + 1
            if votes:
                changes[name] = max(votes, key=votes.get)
        if not changes:
            break
        unit.update(changes)
    return unit


def colour(name, master, unit):
    if "sram" in master:
        return MACRO
    if "fill" in master or "tap" in master or "decap" in master:
        return None
    for prefix, rgb, _ in UNITS:
        if unit.get(name) == prefix:
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", header))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--mark", metavar="EDITS",
                        help="edit report of an ECO, whose added cells are drawn on top")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells, nets = read_def(args.def_file)
    unit = spread_units(cells, nets)
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[0] * (3 * width) for _ in range(height)]

    def fill(x0, y0, x1, y1, rgb):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width - 1, int((x1 - die[0]) * scale))
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(height - 1, int((die[3] - y0) * scale))
        for row in range(top, bottom + 1):
            line = pixels[row]
            for column in range(left, right + 1):
                line[3 * column:3 * column + 3] = rgb

    counts = {}
    missing = 0
    for name, master, x, y, orient in sorted(cells, key=lambda cell: "sram" not in cell[1]):
        rgb = colour(name, master, unit)
        if rgb is None:
            continue
        if master not in sizes:
            missing += 1
            continue
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        fill(x, y, x + size_x, y + size_y, rgb)
        counts[rgb] = counts.get(rgb, 0) + 1
    if missing:
        sys.exit(f"unit_picture: {missing} placed cells have no size in the LEFs")

    # Marks of at least 3 pixels, so that a small cell still shows
    marked = 0
    if args.mark:
        added = read_added(args.mark)
        places = {name: (master, x, y, orient) for name, master, x, y, orient in cells}
        absent = sorted(name for name in added if name not in places)
        if absent:
            sys.exit(f"unit_picture: {len(absent)} added cells are not placed in {args.def_file}, "
                     f"first {absent[0]}")
        least = 1.5 / scale
        for name in added:
            master, x, y, orient = places[name]
            size_x, size_y = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                size_x, size_y = size_y, size_x
            centre_x, centre_y = x + size_x / 2, y + size_y / 2
            half_x, half_y = max(size_x / 2, least), max(size_y / 2, least)
            fill(centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y, MARK)
            marked += 1

    write_png(args.png, width, height, pixels)
    for prefix, rgb, label in UNITS:
        print(f"{prefix:12s} rgb{rgb}  {label}: {counts.get(rgb, 0)} cells of this colour")
    print(f"other        rgb{OTHER}  clock tree, repair and unassigned: {counts.get(OTHER, 0)} cells")
    if args.mark:
        print(f"added        rgb{MARK}  cells that the ECO added: {marked} cells")
    print(f"unit_picture: {args.png}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
