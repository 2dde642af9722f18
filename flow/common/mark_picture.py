import argparse
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "psu"))
from shrink_picture import read_png, write_png  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def cell_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, help="x1 y1 x2 y2 of the picture, um")
    parser.add_argument("--match", nargs="+", required=True, help="patterns of the instances to outline")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    patterns = [re.compile(pattern) for pattern in args.match]
    image = read_png(args.source).astype(np.uint8)
    height, width, _ = image.shape
    x1, y1, x2, y2 = args.area
    scale_x = width / (x2 - x1)
    scale_y = height / (y2 - y1)

    units = 1000.0
    marked = 0
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        found = COMPONENT.match(line)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        name = name.replace("\\", "")
        if not any(pattern.fullmatch(name) for pattern in patterns):
            continue
        if master not in sizes:
            sys.exit(f"no size for {master}")
        cell_width, cell_height = sizes[master]
        left = (int(x) / units - x1) * scale_x
        right = left + cell_width * scale_x
        top = height - (int(y) / units - y1 + cell_height) * scale_y
        bottom = top + cell_height * scale_y
        left, right = max(int(left), 0), min(int(right), width - 1)
        top, bottom = max(int(top), 0), min(int(bottom), height - 1)
        if left >= right or top >= bottom:
            continue
        for edge in (slice(top, top + 3), slice(bottom - 2, bottom + 1)):
            image[edge, left:right + 1] = (255, 0, 255)
        for edge in (slice(left, left + 3), slice(right - 2, right + 1)):
            image[top:bottom + 1, edge] = (255, 0, 255)
        marked += 1
    if marked == 0:
        sys.exit("no instance matched")
    write_png(args.target, image)
    print(f"{args.target}: {marked} cells outlined")


if __name__ == "__main__":
    main()
