# Outline and pin check of both revisions

import argparse
import re
import sys

SIDES = ("west", "south", "east", "north")


class Unparsed(Exception):
    pass


def sides_of(rect, die):
    x0, y0, x1, y1 = rect
    dx0, dy0, dx1, dy1 = die
    touched = []
    if x0 <= dx0:
        touched.append("west")
    if y0 <= dy0:
        touched.append("south")
    if x1 >= dx1:
        touched.append("east")
    if y1 >= dy1:
        touched.append("north")
    return "+".join(touched) or "inside"


def read_lef(path):
    size = None
    pins = {}
    name = None
    direction = None
    layer = None
    in_port = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
                if not match:
                    raise Unparsed(f"{path}:{number}: {line.strip()}")
                size = (round(float(match.group(1)), 4), round(float(match.group(2)), 4))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "shapes": []}
            elif name is None:
                continue
            elif words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif in_port and words[0] == "LAYER":
                layer = words[1]
            elif in_port and words[0] == "RECT":
                match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
                if not match or layer is None:
                    raise Unparsed(f"{path}:{number}: {line.strip()}")
                pins[name]["shapes"].append((layer, tuple(round(float(value), 4) for value in match.groups())))
            elif in_port and words[0] == "END":
                in_port = False
            elif in_port:
                raise Unparsed(f"{path}:{number}: {line.strip()}")
            elif words[0] == "END" and words[1:2] == [name]:
                name = None
            elif words[0] == "OBS":
                name = None
    if size is None:
        raise Unparsed(f"{path}: no SIZE")
    if not pins:
        raise Unparsed(f"{path}: no PIN")
    die = (0.0, 0.0) + size
    records = {}
    for name, pin in pins.items():
        if not pin["shapes"]:
            raise Unparsed(f"{path}: pin {name} has no rectangle")
        records[name] = (pin["direction"], tuple(sorted(
            (layer, rect, sides_of(rect, die)) for layer, rect in pin["shapes"])))
    return size, records


def transform(point, orient):
    x, y = point
    table = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x), "FN": (-x, y), "FS": (x, -y)}
    if orient not in table:
        raise Unparsed(f"pin orientation {orient} not handled")
    return table[orient]


def read_def(path, want_pins):
    die = None
    pins = {}
    statement = None
    in_pins = False
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            text = line.strip()
            if text.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
                if len(points) != 2:
                    raise Unparsed(f"{path}:{number}: {text}")
                die = points[0] + points[1]
                if not want_pins:
                    break
            elif text.startswith("PINS "):
                in_pins = True
            elif text.startswith("END PINS"):
                break
            elif in_pins:
                statement = text if text.startswith("- ") else (statement or "") + " " + text
                if statement.endswith(";"):
                    name, record = parse_pin(statement.rstrip(";"), path, number)
                    pins[name] = record
                    statement = None
    if die is None:
        raise Unparsed(f"{path}: no DIEAREA")
    if want_pins and not pins:
        raise Unparsed(f"{path}: no PINS section")
    records = {}
    for name, (direction, ports) in pins.items():
        shapes = []
        for layers, place in ports:
            if place is None or not layers:
                raise Unparsed(f"{path}: pin {name} has a port without a layer or placement")
            (x, y), orient = place
            for layer, low, high in layers:
                ax, ay = transform(low, orient)
                bx, by = transform(high, orient)
                rect = (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))
                shapes.append((layer, rect, (x, y), orient, sides_of(rect, die)))
        records[name] = (direction, tuple(sorted(shapes)))
    return die, records


def parse_pin(statement, path, number):
    parts = [part.strip() for part in statement.split("+")]
    name = parts[0][1:].strip()
    direction = None
    ports = []
    for part in parts[1:]:
        words = part.split()
        keyword = words[0]
        if keyword in ("NET", "USE", "SPECIAL"):
            continue
        if keyword == "DIRECTION":
            direction = words[1]
        elif keyword == "PORT":
            ports.append([[], None])
        elif keyword == "LAYER":
            match = re.match(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)$", part)
            if not match:
                raise Unparsed(f"{path}:{number}: pin {name}: {part}")
            if not ports:
                ports.append([[], None])
            values = [int(value) for value in match.groups()[1:]]
            ports[-1][0].append((match.group(1), tuple(values[:2]), tuple(values[2:])))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            match = re.match(r"\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)$", part)
            if not match or not ports:
                raise Unparsed(f"{path}:{number}: pin {name}: {part}")
            ports[-1][1] = ((int(match.group(1)), int(match.group(2))), match.group(3))
        else:
            raise Unparsed(f"{path}:{number}: pin {name}: {part}")
    return name, (direction, [tuple(port) for port in ports])


def compare_pins(label, base, final):
    differences = []
    for name in sorted(set(base) | set(final)):
        if name not in final:
            differences.append(f"pin {name} only in base")
        elif name not in base:
            differences.append(f"pin {name} only in final")
        elif base[name] != final[name]:
            differences.append(f"pin {name}: base {describe(base[name])}, final {describe(final[name])}")
    for line in differences[:10]:
        print(f"outline: FAIL {label}: {line}")
    if len(differences) > 10:
        print(f"outline: FAIL {label}: {len(differences) - 10} more pins differ")
    return len(differences)


def describe(record):
    direction, shapes = record
    first = shapes[0]
    extra = f" and {len(shapes) - 1} more shapes" if len(shapes) > 1 else ""
    return f"{direction} {first[0]} {first[1]} {first[-1]}{extra}"


def main():
    parser = argparse.ArgumentParser(description="Outline and pin check of both revisions")
    parser.add_argument("--slice-lef", nargs=2, metavar=("BASE", "FINAL"),
                        default=["build/rwe_slice-base/views/rwe_slice.lef", "build/rwe_slice-final/views/rwe_slice.lef"])
    parser.add_argument("--slice-def", nargs=2, metavar=("BASE", "FINAL"),
                        default=["build/rwe_slice-base/6_final.def", "build/rwe_slice-final/6_final.def"])
    parser.add_argument("--top-def", nargs=2, metavar=("BASE", "FINAL"),
                        default=["build/rwe_top-base/6_final.def", "build/rwe_top-final/6_final.def"])
    arguments = parser.parse_args()

    failures = 0

    # Read one view of each revision
    def both(label, reader, paths):
        nonlocal failures
        views = []
        for path in paths:
            print(f"outline: {label}: reading {path}", flush=True)
            try:
                views.append(reader(path))
            except OSError as error:
                print(f"outline: FAIL {label}: cannot read {path}: {error.strerror}")
            except Unparsed as error:
                print(f"outline: FAIL {label}: unparsed {error}")
        if len(views) != 2:
            failures += 1
            return None
        return views

    # Compare the slice abstracts
    views = both("slice LEF", read_lef, arguments.slice_lef)
    if views:
        (base_size, base_pins), (final_size, final_pins) = views
        if base_size != final_size:
            print(f"outline: FAIL slice LEF: SIZE {base_size} in base, {final_size} in final")
            failures += 1
        else:
            print(f"outline: slice LEF: SIZE {base_size[0]} BY {base_size[1]} in both")
        differing = compare_pins("slice LEF", base_pins, final_pins)
        failures += differing
        if not differing:
            print(f"outline: slice LEF: {len(base_pins)} pins alike in direction, layer, rectangle and side")

    # Compare the slice die areas
    views = both("slice DEF", lambda path: read_def(path, False), arguments.slice_def)
    if views:
        (base_die, _), (final_die, _) = views
        if base_die != final_die:
            print(f"outline: FAIL slice DEF: DIEAREA {base_die} in base, {final_die} in final")
            failures += 1
        else:
            print(f"outline: slice DEF: DIEAREA {base_die} in both")

    # Compare the top's outline and pins
    views = both("top DEF", lambda path: read_def(path, True), arguments.top_def)
    if views:
        (base_die, base_pins), (final_die, final_pins) = views
        if base_die != final_die:
            print(f"outline: FAIL top DEF: DIEAREA {base_die} in base, {final_die} in final")
            failures += 1
        else:
            print(f"outline: top DEF: DIEAREA {base_die} in both")
        differing = compare_pins("top DEF", base_pins, final_pins)
        failures += differing
        if not differing:
            print(f"outline: top DEF: {len(base_pins)} pins alike in direction, layer, rectangle, placement and side")

    if failures:
        print(f"outline: FAIL {failures} differences or unreadable views")
        return 1
    print("outline: PASS both revisions have the same outlines and pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
