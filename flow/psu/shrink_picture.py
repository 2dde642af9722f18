import struct
import sys
import zlib

import numpy as np


def read_png(path):
    data = open(path, 'rb').read()
    if data[:8] != b'\x89PNG\r\n\x1a\n':
        sys.exit(f'{path} is no PNG')
    position = 8
    compressed = b''
    while position < len(data):
        length, kind = struct.unpack('>I4s', data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b'IHDR':
            width, height, depth, color, _, _, interlace = struct.unpack('>IIBBBBB', body)
        elif kind == b'IDAT':
            compressed += body
        position += 12 + length
    if depth != 8 or interlace != 0 or color not in (2, 6):
        sys.exit(f'{path}: only 8-bit RGB or RGBA without interlace is read')
    channels = 3 if color == 2 else 4
    raw = np.frombuffer(zlib.decompress(compressed), np.uint8)
    raw = raw.reshape(height, width * channels + 1).astype(np.int32)
    image = np.zeros((height, width * channels), np.int32)
    previous = np.zeros(width * channels, np.int32)
    for row in range(height):
        method, line = raw[row, 0], raw[row, 1:]
        if method == 0:
            current = line.copy()
        elif method == 2:
            current = (line + previous) & 255
        else:
            current = np.zeros_like(line)
            for index in range(len(line)):
                left = current[index - channels] if index >= channels else 0
                up = previous[index]
                corner = previous[index - channels] if index >= channels else 0
                if method == 1:
                    guess = left
                elif method == 3:
                    guess = (left + up) // 2
                else:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    guess = (left, up, corner)[distances.index(min(distances))]
                current[index] = (line[index] + guess) & 255
        image[row] = current
        previous = current
    return image.reshape(height, width, channels)[:, :, :3]


def write_png(path, image):
    def chunk(kind, body):
        return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body))

    height, width, _ = image.shape
    rows = b''.join(b'\x00' + image[row].tobytes() for row in range(height))
    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    source, target, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])
    image = read_png(source)
    height = image.shape[0] // factor * factor
    width = image.shape[1] // factor * factor
    blocks = image[:height, :width].reshape(height // factor, factor, width // factor, factor, 3)
    write_png(target, blocks.mean(axis=(1, 3)).round().astype(np.uint8))


if __name__ == '__main__':
    main()
