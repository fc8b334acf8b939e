import argparse
import struct
import sys
import zlib

import klayout.lay as lay
import numpy


def palette_from(text):
    colors = []
    for item in text.split(","):
        item = item.strip().lstrip("#")
        if len(item) != 6:
            raise ValueError(f"colour {item!r} is not RRGGBB")
        colors.append(tuple(int(item[i:i + 2], 16) for i in (0, 2, 4)))
    return colors


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main():
    parser = argparse.ArgumentParser(description="reduce a layout picture to a small palette")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--colors", required=True, help="file of comma-separated RRGGBB, at most 16")
    parser.add_argument("--max-bytes", type=int, default=0)
    args = parser.parse_args()

    with open(args.colors) as handle:
        palette = palette_from(handle.read())
    if not 2 <= len(palette) <= 16:
        sys.exit(f"picture_palette: {len(palette)} colours, 2 to 16 are allowed")

    buffer = lay.PixelBuffer.read_png(args.input)
    width, height = buffer.width(), buffer.height()
    raw = buffer.to_bytes()
    if len(raw) != 8 + 4 * width * height:
        sys.exit(f"picture_palette: {args.input}: pixel buffer of {len(raw)} bytes not understood")

    # pixels are stored as B, G, R, A after a header of width and height
    pixels = numpy.frombuffer(raw, dtype=numpy.uint8, offset=8).reshape(height, width, 4)
    rgb = pixels[:, :, 2::-1].astype(numpy.int32)
    reference = numpy.array(palette, dtype=numpy.int32)
    distance = ((rgb[:, :, None, :] - reference[None, None, :, :]) ** 2).sum(axis=3)
    index = distance.argmin(axis=2).astype(numpy.uint8)

    # four bits a pixel, two pixels a byte, filter type 0 on every row
    if width % 2:
        index = numpy.concatenate([index, numpy.zeros((height, 1), dtype=numpy.uint8)], axis=1)
    packed = (index[:, 0::2] << 4) | index[:, 1::2]
    rows = numpy.concatenate([numpy.zeros((height, 1), dtype=numpy.uint8), packed], axis=1)
    data = zlib.compress(rows.tobytes(), 9)

    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 4, 3, 0, 0, 0))
    png += chunk(b"PLTE", bytes(value for color in palette for value in color))
    png += chunk(b"IDAT", data)
    png += chunk(b"IEND", b"")
    with open(args.output, "wb") as handle:
        handle.write(png)

    print(f"picture_palette: {args.output}, {width} x {height}, {len(palette)} colours, {len(png)} bytes")
    if args.max_bytes and len(png) > args.max_bytes:
        sys.exit(f"picture_palette: {len(png)} bytes, over the limit of {args.max_bytes}")


if __name__ == "__main__":
    main()
