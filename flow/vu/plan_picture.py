#!/usr/bin/env python3
"""usage: plan_picture.py SNAPSHOT PLAN TRIAL OUT.png [PIXELS]"""
import struct
import sys
import zlib


def read_records(path, kinds):
    with open(path) as text:
        for line in text:
            fields = line.split()
            if fields and fields[0] in kinds:
                yield fields


def write_png(path, pixels, size):
    raw = b''.join(b'\x00' + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    header = struct.pack('>IIBBBBB', size, size, 8, 2, 0, 0, 0)
    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header)
                  + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    snapshot, plan, trial, out = sys.argv[1:5]
    size = int(sys.argv[5]) if len(sys.argv) == 6 else 512

    masters, insts, die = {}, {}, None
    for fields in read_records(snapshot, {'master', 'inst', 'die'}):
        if fields[0] == 'die':
            die = [int(v) for v in fields[1:5]]
        elif fields[0] == 'master':
            masters[fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
        else:
            insts[fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
    if die is None:
        sys.exit('plan_picture: no die record in ' + snapshot)

    arrays, cells, displaced, chosen = {}, {}, {}, set()
    for fields in read_records(plan, {'array', 'cell', 'displace', 'trial'}):
        if fields[0] == 'array':
            arrays[fields[1]] = [int(v) for v in fields[4:8]]
        elif fields[0] == 'cell':
            cells[fields[2]] = (fields[1], int(fields[3]), int(fields[4]))
        elif fields[0] == 'trial' and fields[1] == trial:
            chosen = set(fields[3:])
        elif fields[0] == 'displace' and fields[1] == trial:
            displaced[fields[2]] = (int(fields[3]), int(fields[4]))

    scale = (size - 1) / max(die[2] - die[0], die[3] - die[1])
    pixels = [bytearray([255] * (3 * size)) for _ in range(size)]

    def dot(x, y, colour):
        px = int((x - die[0]) * scale)
        py = size - 1 - int((y - die[1]) * scale)
        if 0 <= px < size and 0 <= py < size:
            pixels[py][3 * px:3 * px + 3] = bytes(colour)

    def box(x0, y0, x1, y1, colour, fill):
        step = 0.5 / scale
        y = y0
        while y <= y1:
            x = x0
            while x <= x1:
                edge = min(x - x0, x1 - x, y - y0, y1 - y) < 1.5 / scale
                if fill or edge:
                    dot(x, y, colour)
                x += step
            y += step

    for name, (master, x, y) in insts.items():
        kind, width, height = masters[master]
        if kind == 'BLOCK':
            box(x, y, x + width, y + height, (160, 160, 160), True)
    for name, (master, x, y) in insts.items():
        kind, width, height = masters[master]
        if kind != 'CORE':
            continue
        if name in cells and cells[name][0] in chosen:
            x, y = cells[name][1:3]
            colour = (20, 20, 20)
        elif name in displaced:
            x, y = displaced[name]
            colour = (0, 160, 170)
        else:
            colour = (200, 200, 200)
        dot(x + width / 2, y + height / 2, colour)
    for number in chosen:
        box(*arrays[number], (210, 0, 0), False)
    write_png(out, pixels, size)


if __name__ == '__main__':
    main()
