#!/usr/bin/env python3
# LEF abstract against the layout

import argparse
import re
import sys

KEEPOUT_UM = 24.0
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

failures = []


def say(text):
    print(f"lef_abstract: {text}", flush=True)


def stop(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def check(condition, text):
    if not condition:
        failures.append(text)
        say(f"FAIL  {text}")
    return condition


def read_lef(path, dbu):
    """The macro's size, pins {name: (direction, {(layer, rect)})} and obstructions {layer: [rect]}."""
    size = None
    pins = {}
    obstructions = {}
    section = None
    pin = None
    layer = None

    def units(text):
        return round(float(text) * dbu)

    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "SIZE":
                size = (units(words[1]), units(words[3]))
            elif keyword == "PIN":
                section, pin, layer = "PIN", words[1], None
                pins[pin] = [None, set()]
            elif keyword == "OBS":
                section, layer = "OBS", None
            elif keyword == "END" and len(words) > 1 and section == "PIN" and words[1] == pin:
                section = None
            elif keyword == "END" and len(words) == 1 and section == "OBS":
                section = None
            elif keyword == "DIRECTION" and section == "PIN":
                pins[pin][0] = words[1]
            elif keyword == "LAYER" and section in ("PIN", "OBS"):
                layer = words[1]
            elif keyword == "RECT" and section in ("PIN", "OBS"):
                values = [word for word in words[1:] if word != ";"]
                if values and values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    stop(f"{path} line {number} cannot be read: {line.strip()}")
                rect = tuple(units(value) for value in values)
                if section == "PIN":
                    pins[pin][1].add((layer, rect))
                else:
                    obstructions.setdefault(layer, []).append(rect)
            elif keyword in ("POLYGON", "PATH", "VIA") and section in ("PIN", "OBS"):
                stop(f"{path} line {number} holds a {keyword}, which this check does not read")
    if size is None:
        stop(f"{path} has no SIZE")
    return size, {name: (direction, shapes) for name, (direction, shapes) in pins.items()}, obstructions


def read_def_pins(path):
    """The die, the database units and the pins {name: (direction, {(layer, rect)})} of the DEF."""
    dbu = None
    die = None
    pins = {}
    inside = False
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(word) for word in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    stop(f"{path} line {number}: only a rectangular die is read")
                die = tuple(values)
            elif words[0] == "PINS":
                inside = True
                statement = ""
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    name, pin = parse_def_pin(statement, path)
                    if name in pins:
                        pins[name][1].update(pin[1])
                    else:
                        pins[name] = pin
                    statement = ""
    if dbu is None or die is None or not pins:
        stop(f"{path} lacks its units, die or pins")
    return dbu, die, pins


def parse_def_pin(statement, path):
    name = re.match(r"\s*-\s+(\S+)", statement)
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    if not name:
        stop(f"{path}: a pin statement cannot be read: {statement[:80]}")
    if "POLYGON" in statement or "+ VIA" in statement:
        stop(f"{path}: pin {name[1]} has a polygon or via, which this check does not read")
    shapes = set()
    # Each port is its shapes, then the placement that they are relative to
    for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                            r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        if not placed or not layers or placed[3] not in ORIENTATIONS:
            stop(f"{path}: pin {name[1]} has no placement or shapes that this check reads")
        turn = ORIENTATIONS[placed[3]]
        x, y = int(placed[1]), int(placed[2])
        for layer, *values in layers:
            corners = [turn(int(values[0]), int(values[1])), turn(int(values[2]), int(values[3]))]
            xs = sorted(corner[0] + x for corner in corners)
            ys = sorted(corner[1] + y for corner in corners)
            shapes.add((layer, (xs[0], ys[0], xs[1], ys[1])))
    return name[1], (direction[1] if direction else None, shapes)


def overlaps(rect, box):
    return rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]


def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the signed layout's DEF")
    arguments = parser.parse_args()

    say(f"reading {arguments.layout}")
    dbu, die, layout_pins = read_def_pins(arguments.layout)
    say(f"reading {arguments.lef}")
    size, pins, obstructions = read_lef(arguments.lef, dbu)

    # Size and keep-out
    width, height = die[2] - die[0], die[3] - die[1]
    check(size == (width, height), f"LEF size {size} differs from the layout's die {width} x {height}")
    side = round(KEEPOUT_UM * dbu)
    corner = (width - side, height - side, width, height)
    footprint = width * height - side * side
    say(f"keep-out ({corner[0] / dbu}, {corner[1] / dbu}) to ({corner[2] / dbu}, {corner[3] / dbu}) um")

    # Nothing inside the corner on any layer
    for name, (direction, shapes) in pins.items():
        for layer, rect in shapes:
            check(not overlaps(rect, corner), f"pin {name} on {layer} enters the keep-out at {rect}")
    for layer, rects in obstructions.items():
        for rect in rects:
            check(not overlaps(rect, corner), f"obstruction on {layer} enters the keep-out at {rect}")

    # L-shaped outline, and every obstructed layer blocked outside the corner
    if check("OVERLAP" in obstructions, "the abstract has no OVERLAP outline"):
        check(union_area(obstructions["OVERLAP"]) == footprint,
              "the OVERLAP outline does not cover the die less the keep-out")
    for layer, rects in sorted(obstructions.items()):
        outside = [rect for rect in rects if not overlaps(rect, corner)]
        check(union_area(outside) == footprint, f"the obstruction on {layer} leaves part of the block open")
    say(f"{len(obstructions)} obstructed layers: {' '.join(sorted(obstructions))}")

    # Pins against the layout
    check(set(pins) == set(layout_pins),
          f"pins only in the LEF: {sorted(set(pins) - set(layout_pins))[:5]}, "
          f"only in the layout: {sorted(set(layout_pins) - set(pins))[:5]}")
    compared = 0
    for name in sorted(set(pins) & set(layout_pins)):
        direction, shapes = pins[name]
        layout_direction, layout_shapes = layout_pins[name]
        check(direction == layout_direction, f"pin {name} is {direction} in the LEF, {layout_direction} in the layout")
        if shapes != layout_shapes:
            moved = sorted(shapes ^ layout_shapes)[:2]
            check(False, f"pin {name} differs in layer or position from the layout: {moved}")
        compared += 1
    say(f"compared {compared} pins with the layout")

    if failures:
        say(f"FAIL, {len(failures)} faults in {arguments.lef}")
        sys.exit(1)
    say(f"PASS, {arguments.lef} keeps the keep-out free and matches the layout's pins")


if __name__ == "__main__":
    main()
