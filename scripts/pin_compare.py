#!/usr/bin/env python3
"""Pin compare between the tall and short revisions.

West, north and east pins must keep their layer, size and position measured
from the north-west corner. South pins must keep their layer, size and x,
and sit on the south edge. Both layouts must have the same signal pins and
the same width. It also writes a layout's pin order as a table.
"""

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*-\s+(\S+)\s")
LAYER = re.compile(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")


class DefError(Exception):
    pass


def read_pins(path):
    """Die {width, height} and signal pins {name: (layer, x0, y0, x1, y1)}, in database units."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise DefError(f"{path}: units, outline or pins missing")
    entries = []
    for line in section.group(2).splitlines():
        if ENTRY.match(line):
            entries.append(line)
        elif entries:
            entries[-1] += " " + line
        else:
            raise DefError(f"{path}: unexpected line in PINS: {line.strip()}")
    if len(entries) != int(section.group(1)):
        raise DefError(f"{path}: PINS says {section.group(1)}, {len(entries)} read")
    pins = {}
    for entry in entries:
        if "USE SIGNAL" not in entry:
            continue
        name = ENTRY.match(entry).group(1)
        layer = LAYER.search(entry)
        place = PLACE.search(entry)
        if not (layer and place):
            raise DefError(f"{path}: pin {name} has no shape or place")
        if place.group(3) != "N":
            raise DefError(f"{path}: pin {name} in orientation {place.group(3)}, only N is read")
        x, y = int(place.group(1)), int(place.group(2))
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        pins[name] = (layer.group(1), x + x0, y + y0, x + x1, y + y1)
    return int(units.group(1)), int(die.group(1)), int(die.group(2)), pins


def edge(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    if x0 <= 0:
        return "west"
    if x1 >= width:
        return "east"
    if y1 >= height:
        return "north"
    if y0 <= 0:
        return "south"
    return "inside"


def write_order(path, units, width, height, pins):
    with open(path, "w") as stream:
        stream.write("# pin, edge, layer, centre x and y from the north-west corner in um\n")
        for name in sorted(pins, key=lambda n: (edge(pins[n], width, height), pins[n][1], -pins[n][2])):
            layer, x0, y0, x1, y1 = pins[name]
            stream.write(f"{name},{edge(pins[name], width, height)},{layer},"
                         f"{(x0 + x1) / 2 / units:.3f},{(height - (y0 + y1) / 2) / units:.3f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="DEF of the short revision, or of the layout whose order is written")
    parser.add_argument("--reference", help="DEF of the tall revision; without it nothing is compared")
    parser.add_argument("--order", help="write the layout's pin order here")
    parser.add_argument("--inject", metavar="PIN", help="move this pin of the layout one unit south first, as a test of the compare")
    args = parser.parse_args()

    try:
        short_units, short_width, short_height, short = read_pins(args.layout)
        if args.reference:
            units, tall_width, tall_height, tall = read_pins(args.reference)
    except (DefError, OSError) as error:
        print(f"PIN COMPARE FAIL {error}")
        return 1
    if args.inject:
        if args.inject not in short:
            print(f"PIN COMPARE FAIL no pin {args.inject} to move")
            return 1
        layer, x0, y0, x1, y1 = short[args.inject]
        short[args.inject] = (layer, x0, y0 - 1, x1, y1 - 1)
    if args.order:
        write_order(args.order, short_units, short_width, short_height, short)
        print(f"Pin order of {len(short)} pins written to {args.order}")
    if not args.reference:
        return 0

    faults = []
    if short_units != units:
        faults.append(f"database units {units} and {short_units}")
    if short_width != tall_width:
        faults.append(f"die width {tall_width} and {short_width}")
    for name in sorted(set(tall) ^ set(short)):
        faults.append(f"{name} is in one revision only")

    counts = {}
    for name in sorted(set(tall) & set(short)):
        side = edge(tall[name], tall_width, tall_height)
        if side != edge(short[name], short_width, short_height):
            faults.append(f"{name} moved from the {side} edge")
            continue
        counts[side] = counts.get(side, 0) + 1
        layer, x0, y0, x1, y1 = tall[name]
        # Positions from the north-west corner; south pins from the south-west corner
        if side == "south":
            reference = (layer, x0, y0, x1, y1)
            moved = short[name]
        else:
            reference = (layer, x0, tall_height - y1, x1, tall_height - y0)
            layer, x0, y0, x1, y1 = short[name]
            moved = (layer, x0, short_height - y1, x1, short_height - y0)
        if side == "inside":
            faults.append(f"{name} lies inside the die")
        elif moved != reference:
            faults.append(f"{name} ({side}) {reference} became {moved}")

    kept = sum(counts.get(side, 0) for side in ("west", "north", "east"))
    print(f"Pins: {len(tall)} tall, {len(short)} short; west {counts.get('west', 0)}, north {counts.get('north', 0)}, "
          f"east {counts.get('east', 0)}, south {counts.get('south', 0)}; die height {tall_height / units:.3f} "
          f"and {short_height / units:.3f} um")
    if kept == 0:
        faults.append("no pin on the west, north or east edge")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"PIN COMPARE FAIL {len(faults)} differences")
        return 1
    print(f"PIN COMPARE PASS {kept} west, north and east pins unchanged from the north-west corner, "
          f"{counts.get('south', 0)} south pins on the raised edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
