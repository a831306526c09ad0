"""Plain RGB PNG writer, since the tools' Python has NumPy but no imaging library"""
import struct
import zlib


def write_png(path, image):
    height, width, _ = image.shape
    image = image[::-1]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
              (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            file.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
