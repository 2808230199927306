#!/usr/bin/env python3
# ============================================================================
# power_sources.py  Supply feed points on the top's M9 mesh
# ============================================================================
"""Print the [power] sources of the top's sign-off configuration.

The package's bumps feed each rail on a square pitch: the die is cut into
the fewest equal steps that keep to the pitch, and each rail has one bump a
step, the VDD bumps a quarter step up from the middle of each step and the
VSS bumps a quarter step down, so that the two rails alternate along each
column. A bump sits on a square pad (--pad, in um) that joins every M9 strap
of its net under it; the pad is drawn as feed points along those straps, one
strap width apart, over the pad's height. With --pad 0 each bump is a single
point on the strap nearest to it.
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
                straps.setdefault(net, []).append((int(x1), min(int(y1), int(y2)), max(int(y1), int(y2)), int(width)))
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA line")
    return units, die, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--pad", type=float, default=16.0)
    args = parser.parse_args()

    units, die, straps = read_straps(args.def_file, args.layer)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    columns = max(1, math.ceil(width / args.pitch))
    rows = max(1, math.ceil(height / args.pitch))
    step_x = width / columns
    step_y = height / rows

    print(f"# {args.layer} feed points of bumps at a {args.pitch:g} um pitch for each rail,"
          f" on {args.pad:g} um pads, written by scripts/power_sources.py")
    for index, net in enumerate(args.nets):
        if not straps.get(net):
            sys.exit(f"{args.def_file}: net {net} has no vertical {args.layer} strap")
        shift = 0.25 if index % 2 == 0 else 0.75
        points = []
        for column in range(columns):
            bump_x = (column + 0.5) * step_x
            for row in range(rows):
                bump_y = (row + shift) * step_y
                points.extend(pad_points(straps[net], units, bump_x, bump_y, args.pad))
        print(f"sources.{net} = [")
        for start in range(0, len(points), 3):
            print("    " + ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points[start:start + 3]) + ",")
        print("]")


def pad_points(straps, units, bump_x, bump_y, pad):
    """Feed points of one bump: along each strap under its pad, or one point
    on the nearest strap without a pad."""
    half = pad / 2
    under = [strap for strap in straps if abs(strap[0] / units - bump_x) <= half
             and strap[1] / units <= bump_y - half and bump_y + half <= strap[2] / units]
    if pad <= 0 or not under:
        reach = [strap for strap in straps if strap[1] / units <= bump_y <= strap[2] / units]
        if not reach:
            sys.exit(f"no strap of the net reaches y = {bump_y:.3f}")
        x = min(reach, key=lambda strap: abs(strap[0] / units - bump_x))[0] / units
        if pad > 0:
            sys.exit(f"no strap of the net lies under the pad at ({bump_x:.3f}, {bump_y:.3f})")
        return [(x, bump_y)]
    points = []
    for x, _, _, strap_width in under:
        size = strap_width / units
        count = max(1, int(pad // size))
        first = bump_y - (count - 1) * size / 2
        points.extend((x / units, first + step * size) for step in range(count))
    return points


if __name__ == "__main__":
    main()
