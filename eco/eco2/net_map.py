#!/usr/bin/env python3
"""Draw the nets that ECO 2 routed over the block's outline and macros."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
from congestion_map import write_png  # noqa: E402

SCALE = 4  # pixels per um
LAYER_COLOURS = {"M2": (0, 160, 0), "M3": (0, 90, 255), "M4": (230, 140, 0), "M5": (220, 0, 0),
                 "M6": (160, 0, 200), "M7": (0, 170, 170)}
MACRO = re.compile(r"^\s*- (\S+) (fakeram\S*|fakeregfile\S*) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def segments(lines):
    layer = None
    for line in lines:
        words = line.split()
        if words[:2] in (["+", "ROUTED"], ["NEW"], ["+", "FIXED"]):
            layer = words[2] if words[0] == "NEW" else words[2]
        points = POINT.findall(line)
        if layer is None or len(points) < 2:
            continue
        (x0, y0), (x1, y1) = points[0], points[1]
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        yield layer, int(x0), int(y0), int(x1), int(y1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("nets", type=Path, help="one net name a line")
    parser.add_argument("png", type=Path)
    parser.add_argument("--stream", type=Path, required=True, help="stream.json, for the macros' LEFs")
    args = parser.parse_args()

    names = {name.strip() for name in args.nets.read_text().splitlines() if name.strip()}
    text = args.def_file.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width = die[2] * SCALE // units + 1
    height = die[3] * SCALE // units + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def paint(x0, y0, x1, y1, colour, grow=0):
        for y in range(max(0, min(y0, y1) * SCALE // units - grow), min(height, max(y0, y1) * SCALE // units + grow + 1)):
            for x in range(max(0, min(x0, x1) * SCALE // units - grow), min(width, max(x0, x1) * SCALE // units + grow + 1)):
                pixels[height - 1 - y][x] = colour

    # Draw the macros as grey boxes
    lef_sizes = {}
    for lef in json.loads(args.stream.read_text())["lefs"]:
        for master, x, y in re.findall(r"MACRO (fake\S+).*?SIZE ([\d.]+) BY ([\d.]+)", Path(lef).read_text(), re.S):
            lef_sizes[master] = (float(x), float(y))
    macros = 0
    for match in MACRO.finditer(text):
        master, x, y = match.group(2), int(match.group(3)), int(match.group(4))
        size = lef_sizes.get(master)
        if size is None:
            sys.exit(f"net_map: no LEF size for {master}")
        paint(x, y, x + int(size[0] * units), y + int(size[1] * units), (200, 200, 200))
        macros += 1

    # Draw the changed nets by layer
    nets_section = text[text.index("\nNETS "):text.index("END NETS")]
    drawn = 0
    for block in re.split(r"\n\s*- ", nets_section)[1:]:
        name = block.split()[0].replace("\\", "")
        if name not in names:
            continue
        for layer, x0, y0, x1, y1 in segments(block.splitlines()):
            paint(x0, y0, x1, y1, LAYER_COLOURS.get(layer, (0, 0, 0)), grow=1)
        drawn += 1
    if drawn != len(names):
        sys.exit(f"net_map: found {drawn} of {len(names)} nets in {args.def_file}")
    write_png(args.png, pixels)
    print(f"net_map: {drawn} nets and {macros} macros drawn in {args.png}")


if __name__ == "__main__":
    sys.exit(main())
