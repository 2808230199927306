#!/usr/bin/env python3
# ============================================================================
# eco_top_report.py  Before-and-after table of the top's slew ECO
# ============================================================================
"""Print the figures of the release's routed top and of the ECO'd top.

Reads the change list that the ECO writes (12_eco_changes.txt) and one
figures file for each state, mode and corner (figures_STATE_MODE_CORNER.txt).
A missing or unreadable file ends the run with exit code 2.
"""

import argparse
import pathlib
import sys


def read_pairs(path):
    pairs = {}
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if len(words) == 2:
            pairs[words[0]] = words[1].strip()
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--scenes", required=True, nargs="+", help="MODE:CORNER")
    arguments = parser.parse_args()

    try:
        changes = read_pairs(arguments.folder / "12_eco_changes.txt")
        figures = {}
        for scene in arguments.scenes:
            mode, corner = scene.split(":")
            for state in ("before", "after"):
                name = f"figures_{state}_{mode}_{corner.lower()}.txt"
                figures[state, mode, corner] = read_pairs(arguments.folder / name)
    except (OSError, ValueError) as error:
        print(f"eco_top_report: {error}", file=sys.stderr)
        return 2

    print("ECO 1 of the top: slew margin, release 1.0 against the ECO'd top")
    print()
    print(f"{'figure':<26} {'mode':<6} {'corner':<6} {'before':>10} {'after':>10}")
    for key, unit in (("worst_slew", "ps"), ("pins_over_bar", ""), ("setup_wns", "ps"), ("hold_wns", "ps")):
        for scene in arguments.scenes:
            mode, corner = scene.split(":")
            values = [figures[state, mode, corner].get(key, "-") for state in ("before", "after")]
            print(f"{key + (' (' + unit + ')' if unit else ''):<26} {mode:<6} {corner:<6} {values[0]:>10} {values[1]:>10}")
    print()
    for scene in arguments.scenes:
        mode, corner = scene.split(":")
        for state in ("before", "after"):
            print(f"worst slew pin, {state:<6} {mode:<6} {corner:<6} {figures[state, mode, corner].get('worst_slew_pin', '-')}")
    print()
    for key in ("pins_over_bar", "nets_over_bar", "cells_added", "cells_resized", "cells_removed", "cells_moved",
                "nets_rerouted", "router_violations", "wiring_faults", "antenna_violations"):
        print(f"{key:<26} {changes.get(key, '-'):>10}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
