#!/usr/bin/env python3
# ============================================================================
# power_sources.py  Supply feed points on the top's M9 mesh
# ============================================================================
"""Print the [power] sources of the top's sign-off configuration.

The package's bumps feed each rail on a square pitch. Every point is put on
the M9 strap of its net nearest to the bump's grid position, halfway along
each pitch, so that no point lies on the die's edge. The pitch is an upper
bound: the die is cut into the fewest equal steps that keep to it.
"""

import argparse
import math
import re
import sys

STRIPE = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)")


def read_straps(path, layer):
    units = None
    die = None
    net = None
    straps = {}
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            for stripe in STRIPE.finditer(line):
                name, width, x1, y1, x2, y2 = stripe.groups()
                if name != layer or x1 != x2:
                    continue
                straps.setdefault(net, []).append((int(x1), min(int(y1), int(y2)), max(int(y1), int(y2))))
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA line")
    return units, die, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    units, die, straps = read_straps(args.def_file, args.layer)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    columns = max(1, math.ceil(width / args.pitch))
    rows = max(1, math.ceil(height / args.pitch))

    print(f"# {args.layer} feed points at a {args.pitch:g} um pitch for each rail,"
          f" written by scripts/power_sources.py")
    for net in args.nets:
        if not straps.get(net):
            sys.exit(f"{args.def_file}: net {net} has no vertical {args.layer} strap")
        points = []
        for column in range(columns):
            target = (column + 0.5) * width / columns
            x, y_low, y_high = min(straps[net], key=lambda strap: abs(strap[0] / units - target))
            for row in range(rows):
                y = (row + 0.5) * height / rows
                if not y_low / units <= y <= y_high / units:
                    continue
                points.append(f'["{args.layer}", {x / units:.3f}, {y:.3f}]')
        print(f"sources.{net} = [")
        for index in range(0, len(points), 3):
            print("    " + ", ".join(points[index:index + 3]) + ",")
        print("]")


if __name__ == "__main__":
    main()
