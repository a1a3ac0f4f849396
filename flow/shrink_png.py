#!/usr/bin/env python3
# ============================================================================
# shrink_png.py : halves a layout picture for the documents
# ============================================================================

import argparse
import struct
import sys
import zlib


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise ValueError(f"{path} is not a PNG file")
    position = 8
    idat = b""
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
        position += 12 + length
    width, height, depth, color, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(color)
    if depth != 8 or channels is None or interlace:
        raise ValueError(f"{path}: only 8-bit RGB or RGBA without interlace is read")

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
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 0xFF
            elif kind == 2:
                line[index] = (line[index] + up) & 0xFF
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 0xFF
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                best = left if distances[0] <= distances[1] and distances[0] <= distances[2] \
                    else up if distances[1] <= distances[2] else corner
                line[index] = (line[index] + best) & 0xFF
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(line) for line in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Halves a PNG picture and rounds its colours.")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    try:
        width, height, channels, rows = read_png(args.source)
    except (OSError, ValueError, zlib.error, TypeError) as error:
        print(f"shrink_png: cannot read {args.source}: {error}")
        return 1

    # Average 2 x 2 pixels and keep 16 levels a channel, so that the cell
    # texture compresses.
    small = []
    for row in range(0, height - 1, 2):
        line = bytearray()
        for column in range(0, width - 1, 2):
            for channel in range(3):
                total = sum(rows[row + dy][(column + dx) * channels + channel]
                            for dy in (0, 1) for dx in (0, 1))
                line.append(min(255, (total // 4 + 8) & 0xF0))
        small.append(line)
    write_png(args.target, width // 2, height // 2, small)
    return 0


if __name__ == "__main__":
    sys.exit(main())
