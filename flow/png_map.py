import struct
import zlib

import numpy as np

# blue through green and yellow to red
STOPS = np.array([[0, 0, 160], [0, 160, 255], [0, 200, 80], [255, 220, 0], [220, 0, 0]], dtype=float)


def colour(values, full_scale):
    level = np.clip(values / full_scale, 0.0, 1.0) * (len(STOPS) - 1)
    low = np.floor(level).astype(int).clip(0, len(STOPS) - 2)
    part = (level - low)[..., None]
    return (STOPS[low] * (1 - part) + STOPS[low + 1] * part).astype(np.uint8)


def with_scale_bar(image):
    width = image.shape[1]
    strip = colour(np.linspace(0.0, 1.0, width), 1.0)
    return np.concatenate([image, np.full((4, width, 3), 255, np.uint8), np.repeat(strip[None], 8, axis=0)])


def write_png(path, image, software):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    rows = b"".join(b"\x00" + line.tobytes() for line in image)
    header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", b"Software\x00" + software.encode())
                  + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
