#!/usr/bin/env python3
# ==============================================================================
# png_palette.py    rewrites a layout picture as a small palette PNG
# ==============================================================================
"""Usage: png_palette.py IN.png OUT.png [MARK.png BLANK.png]

The layout viewer writes 8-bit RGBA. A layout picture has few colours, so the
same image as a palette PNG of at most 256 colours is several times smaller.
MARK.png, a picture of the same layout and size that shows only some cells and
wires, is laid over the dimmed picture in one bright colour, where it differs
from BLANK.png, the same picture with no cells and no wires."""

import struct
import sys
import zlib

import numpy


def chunks(data):
    position = 8
    while position < len(data):
        length, = struct.unpack(">I", data[position:position + 4])
        yield data[position + 4:position + 8], data[position + 8:position + 8 + length]
        position += 12 + length


def unfilter(raw, width, height, channels):
    stride = width * channels
    image = numpy.zeros((height, stride), dtype=numpy.uint8)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    position = 0
    for row in range(height):
        kind = raw[position]
        line = numpy.frombuffer(raw, dtype=numpy.uint8, count=stride, offset=position + 1).astype(numpy.int32)
        position += stride + 1
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 0xFF
        else:
            current = numpy.zeros(stride, dtype=numpy.int32)
            for x in range(stride):
                left = current[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                if kind == 1:
                    predictor = left
                elif kind == 3:
                    predictor = (left + up) >> 1
                else:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    predictor = (left, up, corner)[distances.index(min(distances))]
                current[x] = (line[x] + predictor) & 0xFF
        image[row] = current
        previous = current
    return image.reshape(height, width, channels)


def write_chunk(stream, kind, payload):
    stream.write(struct.pack(">I", len(payload)) + kind + payload)
    stream.write(struct.pack(">I", zlib.crc32(kind + payload) & 0xFFFFFFFF))


def read_png(source):
    data = open(source, "rb").read()
    header = b""
    compressed = b""
    for kind, payload in chunks(data):
        if kind == b"IHDR":
            header = payload
        elif kind == b"IDAT":
            compressed += payload
    width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", header)
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"{source}: only 8-bit RGB or RGBA without interlace is read")
    channels = 4 if colour == 6 else 3
    return unfilter(zlib.decompress(compressed), width, height, channels)[:, :, :3]


source, target = sys.argv[1], sys.argv[2]
pixels = read_png(source)
height, width = pixels.shape[:2]

MARK_COLOUR = (255, 0, 255)
if len(sys.argv) > 3:
    mark = read_png(sys.argv[3])
    blank = read_png(sys.argv[4])
    for name, picture in ((sys.argv[3], mark), (sys.argv[4], blank)):
        if picture.shape != pixels.shape:
            sys.exit(f"{name} is {picture.shape[1]} x {picture.shape[0]}, not {width} x {height}")
    marked = (mark != blank).any(axis=2)
    if not marked.any():
        sys.exit(f"{sys.argv[3]} marks nothing")
    pixels = pixels // 3
    pixels[marked] = MARK_COLOUR

# The 256 commonest colours make the palette; the rare ones, mostly the edges
# of drawn text, take the nearest of these.
flat = pixels.reshape(-1, 3).astype(numpy.int32)
colours, indexes, counts = numpy.unique(flat, axis=0, return_inverse=True, return_counts=True)
kept = numpy.argsort(-counts)[:256]
palette = colours[kept]
distances = ((colours[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
nearest = distances.argmin(axis=1)
rows = nearest[indexes.reshape(-1)].reshape(height, width).astype(numpy.uint8)
colours = palette
raw = b"".join(b"\x00" + row.tobytes() for row in rows)

with open(target, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    write_chunk(stream, b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    write_chunk(stream, b"PLTE", colours.astype(numpy.uint8).tobytes())
    write_chunk(stream, b"IDAT", zlib.compress(raw, 9))
    write_chunk(stream, b"IEND", b"")
