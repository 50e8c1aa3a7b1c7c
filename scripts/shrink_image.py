"""Writes a layout picture as a 16-colour PNG, small enough to keep in the documents.

usage: shrink_image.py PICTURE.png SMALL.png WIDTH
"""

import struct
import sys
import zlib

import numpy


def paeth(left, up, corner):
    estimate = left + up - corner
    to_left, to_up, to_corner = abs(estimate - left), abs(estimate - up), abs(estimate - corner)
    if to_left <= to_up and to_left <= to_corner:
        return left
    return up if to_up <= to_corner else corner


def read_png(path):
    with open(path, "rb") as stream:
        data = stream.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG file")
    position = 8
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    raw = zlib.decompress(compressed)
    stride = width * channels
    previous = bytearray(stride)
    rows = []
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + previous[index]) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + previous[index]) // 2) & 255
            elif kind == 4:
                line[index] = (line[index] + paeth(left, previous[index], corner)) & 255
        rows.append(bytes(line))
        previous = line
    pixels = numpy.frombuffer(b"".join(rows), numpy.uint8).reshape(height, width, channels)
    if channels == 3:
        return pixels.astype(numpy.int32)

    # transparent parts go over black, as the picture is shown
    alpha = pixels[..., 3:].astype(numpy.int32)
    return pixels[..., :3].astype(numpy.int32) * alpha // 255


NOTE = b"drawn from the layout by make image-LEVEL (scripts/layout_image.tcl, scripts/shrink_image.py)"


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def write_indexed_png(path, indices, palette):
    height, width = indices.shape
    packed = (indices[:, 0::2] << 4) | numpy.pad(indices[:, 1::2], ((0, 0), (0, width % 2)))
    rows = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), packed.astype(numpy.uint8)])
    header = struct.pack(">IIBBBBB", width, height, 4, 3, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"PLTE", palette.astype(numpy.uint8).tobytes()))
        stream.write(chunk(b"tEXt", b"Comment\x00" + NOTE))
        stream.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    pixels = read_png(sys.argv[1])

    # the drawing skips cells under a pixel high, so it is drawn large and averaged down here
    factor = max(1, -(-pixels.shape[1] // int(sys.argv[3])))
    height, width = pixels.shape[0] // factor * factor, pixels.shape[1] // factor * factor
    blocks = pixels[:height, :width].reshape(height // factor, factor, width // factor, factor, 3)
    pixels = blocks.mean(axis=(1, 3)).astype(numpy.int32)

    # the 16 commonest colours, on a coarse grid, become the palette
    coarse = (pixels // 32) * 32 + 16
    keys = (coarse[..., 0] << 16) | (coarse[..., 1] << 8) | coarse[..., 2]
    values, counts = numpy.unique(keys, return_counts=True)
    common = values[numpy.argsort(counts)[::-1][:16]]
    palette = numpy.stack([(common >> 16) & 255, (common >> 8) & 255, common & 255], axis=1)

    # every pixel takes the nearest palette colour
    distances = ((pixels[:, :, None, :] - palette[None, None, :, :]) ** 2).sum(axis=3)
    indices = distances.argmin(axis=2).astype(numpy.uint8)
    write_indexed_png(sys.argv[2], indices, palette)


if __name__ == "__main__":
    main()
