#!/usr/bin/env python3
"""Rewrites a layout picture as an 8-bit palette PNG, which is several times smaller."""

import argparse
import struct
import sys
import zlib

SAMPLES = {2: 3, 6: 4}


class PictureError(Exception):
    pass


def chunks(data):
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise PictureError("not a PNG file")
    at = 8
    while at < len(data):
        if at + 8 > len(data):
            raise PictureError("the file is cut short")
        length, kind = struct.unpack(">I4s", data[at:at + 8])
        yield kind, data[at + 8:at + 8 + length]
        at += 12 + length


def paeth(left, above, corner):
    estimate = left + above - corner
    to_left = abs(estimate - left)
    to_above = abs(estimate - above)
    to_corner = abs(estimate - corner)
    if to_left <= to_above and to_left <= to_corner:
        return left
    return above if to_above <= to_corner else corner


def read_pixels(path):
    """Rows of (r, g, b) tuples from an 8-bit RGB or RGBA PNG."""
    with open(path, "rb") as source:
        data = source.read()
    header = None
    compressed = bytearray()
    for kind, body in chunks(data):
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
    if header is None:
        raise PictureError("no IHDR chunk")
    width, height, depth, colour_type, _, _, interlace = header
    if depth != 8 or colour_type not in SAMPLES or interlace:
        raise PictureError(f"depth {depth}, colour type {colour_type}, interlace {interlace} is not handled")
    step = SAMPLES[colour_type]
    stride = width * step
    raw = zlib.decompress(bytes(compressed))
    if len(raw) != height * (stride + 1):
        raise PictureError("the image data has the wrong length")

    rows = []
    above = bytearray(stride)
    for y in range(height):
        at = y * (stride + 1)
        kind = raw[at]
        row = bytearray(raw[at + 1:at + 1 + stride])
        if kind == 1:
            for i in range(step, stride):
                row[i] = (row[i] + row[i - step]) & 255
        elif kind == 2:
            for i in range(stride):
                row[i] = (row[i] + above[i]) & 255
        elif kind == 3:
            for i in range(stride):
                left = row[i - step] if i >= step else 0
                row[i] = (row[i] + ((left + above[i]) >> 1)) & 255
        elif kind == 4:
            for i in range(stride):
                left = row[i - step] if i >= step else 0
                corner = above[i - step] if i >= step else 0
                row[i] = (row[i] + paeth(left, above[i], corner)) & 255
        elif kind != 0:
            raise PictureError(f"unknown row filter {kind}")
        rows.append([tuple(row[i:i + 3]) for i in range(0, stride, step)])
        above = row
    return width, height, rows


def build_palette(rows, levels):
    """A colour cube of a few levels a channel, which keeps the pure highlight
    colours exact and puts every blend on its nearest corner."""
    spacing = 255 / (levels - 1)
    palette = [(round(r * spacing), round(g * spacing), round(b * spacing))
               for r in range(levels) for g in range(levels) for b in range(levels)]
    index = {}
    for row in rows:
        for colour in row:
            if colour not in index:
                r, g, b = (round(value / spacing) for value in colour)
                index[colour] = (r * levels + g) * levels + b
    return palette, index


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def write_palette_png(path, width, height, rows, palette, index):
    raw = bytearray()
    for row in rows:
        raw.append(0)
        raw.extend(index[colour] for colour in row)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        output.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        output.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        output.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--levels", type=int, default=6, help="levels a channel, 6 at most")
    args = parser.parse_args()
    try:
        width, height, rows = read_pixels(args.input)
    except (OSError, PictureError, zlib.error) as error:
        print(f"palette_png: {args.input}: {error}", file=sys.stderr)
        return 1
    palette, index = build_palette(rows, max(2, min(args.levels, 6)))
    write_palette_png(args.output, width, height, rows, palette, index)
    print(f"palette_png: {args.output}, {width} x {height}, {len(palette)} colours of {len(index)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
