import argparse
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "psu"))
from shrink_picture import read_png, write_png  # noqa: E402

LAYER_COLOURS = {"M1": (0, 160, 255), "M2": (0, 90, 255), "M3": (255, 40, 40), "M4": (255, 150, 0),
                 "M5": (0, 200, 0), "M6": (255, 255, 0), "M7": (0, 255, 255)}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def segments(def_file, nets):
    """Wire segments of the named nets in a DEF's NETS section, as (layer, x1, y1, x2, y2) in DEF units."""
    units = 1000.0
    inside = False
    net = None
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if re.match(r"^NETS\s+\d+", line):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        start = re.match(r"^\s*-\s+(\S+)", line)
        if start:
            net = start.group(1).replace("\\", "")
        if net in nets:
            found = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*)", line)
            if found:
                points = POINT.findall(found.group(2))
                if len(points) == 2:
                    (xa, ya), (xb, yb) = points
                    xb = xa if xb == "*" else xb
                    yb = ya if yb == "*" else yb
                    yield found.group(1), int(xa) / units, int(ya) / units, int(xb) / units, int(yb) / units
        if line.rstrip().endswith(";"):
            net = None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--area", nargs=4, type=float, required=True, help="x1 y1 x2 y2 of the picture, um")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    nets = {line.strip() for line in open(args.nets) if line.strip()}
    image = read_png(args.source).astype(np.uint8)
    height, width, _ = image.shape
    x1, y1, x2, y2 = args.area
    scale_x = width / (x2 - x1)
    scale_y = height / (y2 - y1)
    drawn = 0
    for layer, xa, ya, xb, yb in segments(args.def_file, nets):
        colour = LAYER_COLOURS.get(layer, (255, 255, 255))
        left, right = sorted(((xa - x1) * scale_x, (xb - x1) * scale_x))
        low, high = sorted((height - (ya - y1) * scale_y, height - (yb - y1) * scale_y))
        left, right = max(int(left) - 1, 0), min(int(right) + 1, width - 1)
        low, high = max(int(low) - 1, 0), min(int(high) + 1, height - 1)
        if left > right or low > high:
            continue
        image[low:high + 1, left:right + 1] = colour
        drawn += 1
    if drawn == 0:
        sys.exit("no wire of the named nets lies in the picture")
    write_png(args.target, image)
    print(f"{args.target}: {drawn} wire segments drawn")


if __name__ == "__main__":
    main()
