"""Layout picture"""
import struct
import sys
import zlib

COLOURS = {
    "core": (40, 40, 55), "blockage": (70, 40, 40), "tap": (90, 90, 90),
    "logic": (60, 170, 60), "buffer": (240, 120, 30), "flop": (230, 200, 40),
    "gate": (255, 0, 255), "macro": (50, 90, 220), "pin": (255, 40, 40),
}
ORDER = ["core", "blockage", "tap", "logic", "buffer", "flop", "gate", "macro", "pin"]


def main(source, target, width):
    rows = [line.split() for line in open(source)]
    if not rows or rows[0][0] != "die":
        sys.exit(f"picture: {source} has no die line")
    die = [int(value) for value in rows[0][1:]]
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = bytearray(b"\x10\x10\x18" * (width * height))

    # Fill one box, or draw its outline
    def fill(kind, x0, y0, x1, y1):
        colour = bytes(COLOURS[kind])
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width - 1, int((x1 - die[0]) * scale))
        bottom = max(0, int((y0 - die[1]) * scale))
        top = min(height - 1, int((y1 - die[1]) * scale))
        if kind == "pin":
            right = max(right, left + 1)
            top = max(top, bottom + 2)
        for y in range(bottom, top + 1):
            row = (height - 1 - y) * width
            if kind == "blockage" and y not in (bottom, top):
                image[(row + left) * 3:(row + left) * 3 + 3] = colour
                image[(row + right) * 3:(row + right) * 3 + 3] = colour
            else:
                image[(row + left) * 3:(row + right + 1) * 3] = colour * (right - left + 1)

    # Paint kinds from the back
    for kind in ORDER:
        for row in rows:
            if row[0] == kind:
                fill(kind, *[int(value) for value in row[1:5]])

    # Write the PNG
    raw = b"".join(b"\x00" + bytes(image[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(target, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))
    print(f"picture: wrote {target}, {width} x {height}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]))
