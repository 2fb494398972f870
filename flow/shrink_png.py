import struct
import sys
import zlib

STEP = 64       # colour levels are rounded to this step


def chunks(data):
    at = 8
    while at < len(data):
        size = struct.unpack(">I", data[at:at + 4])[0]
        yield data[at + 4:at + 8], data[at + 8:at + 8 + size]
        at += 12 + size


def rows(path):
    parts = list(chunks(open(path, "rb").read()))
    width, height, depth, kind = struct.unpack(">IIBB", dict(parts)[b"IHDR"][:10])
    if depth != 8 or kind not in (2, 6):
        sys.exit("shrink_png: only 8-bit RGB or RGBA pictures")
    size = 3 if kind == 2 else 4
    raw = zlib.decompress(b"".join(body for name, body in parts if name == b"IDAT"))
    stride = width * size
    previous = bytearray(stride)
    at = 0
    for _ in range(height):
        kind_of_filter = raw[at]
        line = bytearray(raw[at + 1:at + 1 + stride])
        at += 1 + stride
        for x in range(stride):
            left = line[x - size] if x >= size else 0
            up = previous[x]
            corner = previous[x - size] if x >= size else 0
            if kind_of_filter == 1:
                line[x] = (line[x] + left) & 255
            elif kind_of_filter == 2:
                line[x] = (line[x] + up) & 255
            elif kind_of_filter == 3:
                line[x] = (line[x] + (left + up) // 2) & 255
            elif kind_of_filter == 4:
                guess = left + up - corner
                near = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))[2]
                line[x] = (line[x] + near) & 255
        previous = line
        yield width, [tuple(line[x:x + 3]) for x in range(0, stride, size)]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: shrink_png.py IN OUT")
    palette, lines, width = {}, [], 0
    for width, pixels in rows(sys.argv[1]):
        line = bytearray([0])
        for pixel in pixels:
            colour = tuple(min(255, value // STEP * STEP + STEP // 2) for value in pixel)
            line.append(palette.setdefault(colour, len(palette)))
        lines.append(bytes(line))

    def chunk(name, body):
        return struct.pack(">I", len(body)) + name + body + struct.pack(">I", zlib.crc32(name + body) & 0xFFFFFFFF)
    colours = b"".join(bytes(colour) for colour in sorted(palette, key=palette.get))
    with open(sys.argv[2], "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, len(lines), 8, 3, 0, 0, 0))
                     + chunk(b"PLTE", colours) + chunk(b"IDAT", zlib.compress(b"".join(lines), 9)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
