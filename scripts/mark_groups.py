#!/usr/bin/env python3
"""Outline groups of cells on a layout picture of the whole die.

usage: mark_groups.py PICTURE.png LAYOUT.def UM_PER_PIXEL PATTERN

PICTURE is an 8-bit RGB or RGBA picture of the die at UM_PER_PIXEL, with
its top left corner at the die's top left corner. The components of the
DEF whose names match the regular expression PATTERN are grouped by the
pattern's first group, and each group is outlined in white, 2 pixels wide
and edged in black, 3 pixels out from its cells' origins. The picture is written back in place. A pattern
that matches nothing fails.
"""
import re
import struct
import sys
import zlib

OUTLINE = (255, 255, 255)
EDGE = (0, 0, 0)
MARGIN = 3


def paeth(left, above, corner):
    estimate = left + above - corner
    distances = (abs(estimate - left), abs(estimate - above), abs(estimate - corner))
    if distances[0] <= distances[1] and distances[0] <= distances[2]:
        return left
    return above if distances[1] <= distances[2] else corner


def read_png(path):
    data = open(path, 'rb').read()
    if data[:8] != b'\x89PNG\r\n\x1a\n':
        sys.exit(f'{path} is not a PNG')
    position = 8
    idat = b''
    while position < len(data):
        length, kind = struct.unpack('>I4s', data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b'IHDR':
            width, height, depth, colour, _, _, interlace = struct.unpack('>IIBBBBB', body)
        elif kind == b'IDAT':
            idat += body
        position += 12 + length
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f'{path}: only 8-bit RGB or RGBA without interlace is read')
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(idat)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            above = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 0xff
            elif kind == 2:
                line[index] = (line[index] + above) & 0xff
            elif kind == 3:
                line[index] = (line[index] + (left + above) // 2) & 0xff
            elif kind == 4:
                line[index] = (line[index] + paeth(left, above, corner)) & 0xff
            elif kind != 0:
                sys.exit(f'{path}: unknown row filter {kind}')
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, channels, rows):
    raw = b''.join(b'\x00' + bytes(line) for line in rows)

    def chunk(kind, body):
        return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body) & 0xffffffff)

    colour = 2 if channels == 3 else 6
    with open(path, 'wb') as file:
        file.write(b'\x89PNG\r\n\x1a\n')
        file.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, colour, 0, 0, 0)))
        file.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        file.write(chunk(b'IEND', b''))


def groups_of(def_path, pattern):
    text = open(def_path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    groups = {}
    for match in re.finditer(r'-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', components):
        name = re.fullmatch(pattern, match.group(1))
        if name:
            point = (int(match.group(2)) / units, int(match.group(3)) / units)
            groups.setdefault(name.group(1), []).append(point)
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    return groups, int(die.group(4)) / units


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    png_path, def_path, resolution, pattern = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    groups, die_top = groups_of(def_path, pattern)
    if not groups:
        sys.exit(f'no component of {def_path} matches {pattern}')
    width, height, channels, rows = read_png(png_path)
    opaque = (255,) if channels == 4 else ()

    def outline(left, top, right, bottom, colour):
        value = bytes(colour + opaque)
        for column in range(left, right + 1):
            for row in (top, bottom):
                if 0 <= column < width and 0 <= row < height:
                    rows[row][column * channels:(column + 1) * channels] = value
        for row in range(top, bottom + 1):
            for column in (left, right):
                if 0 <= column < width and 0 <= row < height:
                    rows[row][column * channels:(column + 1) * channels] = value

    for points in groups.values():
        left = int(min(x for x, _ in points) / resolution) - MARGIN
        right = int(max(x for x, _ in points) / resolution) + MARGIN
        top = int((die_top - max(y for _, y in points)) / resolution) - MARGIN
        bottom = int((die_top - min(y for _, y in points)) / resolution) + MARGIN
        outline(left - 2, top - 2, right + 2, bottom + 2, EDGE)
        outline(left - 1, top - 1, right + 1, bottom + 1, OUTLINE)
        outline(left, top, right, bottom, OUTLINE)
    write_png(png_path, width, height, channels, rows)
    print(f'outlined {len(groups)} groups of {pattern}')


if __name__ == '__main__':
    main()
