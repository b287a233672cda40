# Reserved M6 band check of an abstract

import argparse
import re
import sys

BAND_PITCH = 5.4
BAND_WIDTH = 29 * 0.064
SLICE_HEIGHT = 135.0
TOP_ROWS = (5.4, 172.8)


class Unparsed(Exception):
    pass


def read_lef(path):
    size = None
    shapes = []
    section = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
                if not match:
                    raise Unparsed(f"{path}:{number}: {line.strip()}")
                size = (float(match.group(1)), float(match.group(2)))
            elif words[0] == "PIN":
                section = "pin " + words[1]
            elif words[0] == "OBS":
                section = "obstruction"
            elif words[0] == "LAYER" and section:
                layer = words[1]
            elif words[0] == "RECT" and section:
                match = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
                if not match or layer is None:
                    raise Unparsed(f"{path}:{number}: {line.strip()}")
                if layer == "M6":
                    shapes.append((section, match.groups(), number))
            elif words[0] in ("POLYGON", "PATH") and section and layer == "M6":
                raise Unparsed(f"{path}:{number}: M6 {words[0]} not handled")
    if size is None:
        raise Unparsed(f"{path}: no SIZE")
    return size, shapes


# Bands of the interface's floorplan, in the level's coordinates
def bands_of(level, size):
    width, height = size
    if level == "rwe_slice":
        rows = [(0.0, height)]
    else:
        rows = [(low, low + SLICE_HEIGHT) for low in TOP_ROWS]
    bands = []
    for low, high in rows:
        middle = (low + high) / 2
        count = int((high - low) / BAND_PITCH) + 1
        for k in range(-count, count + 1):
            centre = middle + k * BAND_PITCH
            if centre - BAND_WIDTH / 2 >= low - 1e-6 and centre + BAND_WIDTH / 2 <= high + 1e-6:
                bands.append((centre - BAND_WIDTH / 2, centre + BAND_WIDTH / 2))
    return width, bands


def main():
    parser = argparse.ArgumentParser(description="Reserved M6 band check of an abstract")
    parser.add_argument("--level", choices=("rwe_slice", "rwe_top"), required=True)
    parser.add_argument("lef")
    arguments = parser.parse_args()

    print(f"bands: reading {arguments.lef}", flush=True)
    try:
        size, shapes = read_lef(arguments.lef)
    except OSError as error:
        print(f"bands: FAIL cannot read {arguments.lef}: {error.strerror}")
        return 1
    except Unparsed as error:
        print(f"bands: FAIL unparsed {error}")
        return 1
    width, bands = bands_of(arguments.level, size)
    if arguments.level == "rwe_slice" and abs(size[1] - SLICE_HEIGHT) > 1e-3:
        print(f"bands: FAIL slice height {size[1]} um, the bands are placed for {SLICE_HEIGHT} um")
        return 1
    if not shapes:
        print("bands: FAIL no M6 shape in the abstract, so its M6 is not described")
        return 1
    print(f"bands: {len(bands)} bands of {BAND_WIDTH:.3f} um across {width} um, {len(shapes)} M6 shapes")

    # Report every shape that enters a band
    closed = set()
    for section, text, number in shapes:
        x0, y0, x1, y1 = (float(value) for value in text)
        for index, (low, high) in enumerate(bands):
            if y0 < high - 1e-4 and y1 > low + 1e-4 and x1 > x0 and y1 > y0:
                if index not in closed:
                    print(f"bands: FAIL band {low:.3f} to {high:.3f} um closed by the {section}"
                          f" RECT {' '.join(text)} (line {number})")
                closed.add(index)
    if closed:
        print(f"bands: FAIL {len(closed)} of {len(bands)} reserved M6 bands closed")
        return 1
    print(f"bands: PASS all {len(bands)} reserved M6 bands open from x = 0 to {width} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
