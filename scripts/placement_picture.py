#!/usr/bin/env python3
"""Draw the cells of a placed DEF as a PNG, coloured by lane.

usage: placement_picture.py DEF PNG UM_PER_PIXEL LEF...

Cells of g_lane[k] take the colour of lane k, the link and FIFO one colour,
port_cfg another, every other cell grey, and macros pale green.
"""
import re
import struct
import sys
import zlib

LANES = [(220, 40, 40), (40, 160, 40), (40, 80, 220), (200, 140, 0)]
BAND = (140, 40, 180)
CONFIGURATION = (0, 170, 170)
OTHER = (90, 90, 90)
MACRO = (170, 210, 120)
EMPTY = (235, 235, 235)


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as file:
            for line in file:
                match = re.match(r'\s*MACRO\s+(\S+)', line)
                if match:
                    macro = match.group(1)
                match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def colour_of(name, master):
    if master.startswith('RM_'):
        return MACRO
    name = name.replace('\\', '')
    lane = re.match(r'g_lane\[(\d+)\]', name)
    if lane:
        return LANES[int(lane.group(1)) % len(LANES)]
    if re.match(r'u_(fifo|link_rx)\b', name):
        return BAND
    if name.startswith('u_cfg'):
        return CONFIGURATION
    return OTHER


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b''.join(b'\x00' + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as file:
        file.write(b'\x89PNG\r\n\x1a\n')
        file.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        file.write(chunk(b'IEND', b''))


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    def_path, png_path, resolution, lefs = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4:]
    sizes = read_sizes(lefs)
    with open(def_path) as file:
        text = file.read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    width = int(int(die.group(3)) / units / resolution) + 1
    height = int(int(die.group(4)) / units / resolution) + 1
    pixels = [[EMPTY] * width for _ in range(height)]

    components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    unknown = set()
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)(.*?);', components, re.S):
        name, master, rest = match.groups()
        placement = re.search(r'(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', rest)
        if not placement or master.startswith(('sg13g2_fill', 'sg13g2_decap')):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        x = int(placement.group(2)) / units
        y = int(placement.group(3)) / units
        cell_width, cell_height = sizes[master]
        if placement.group(4) in ('W', 'E', 'FW', 'FE'):
            cell_width, cell_height = cell_height, cell_width
        colour = colour_of(name, master)
        for row in range(int(y / resolution), min(height, int((y + cell_height) / resolution) + 1)):
            line = pixels[height - 1 - row]
            for column in range(int(x / resolution), min(width, int((x + cell_width) / resolution) + 1)):
                line[column] = colour
    if unknown:
        sys.exit('no LEF size for ' + ' '.join(sorted(unknown)))
    write_png(png_path, pixels)


if __name__ == '__main__':
    main()
