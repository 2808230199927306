#!/usr/bin/env python3
# ============================================================================
# insertion_table.py  Clock tree delays of a block's timing views
# ============================================================================
"""Prints the shortest and longest clock tree path of each clock pin, for
the rising clock edge at the sharpest input slew of the table, from each
Liberty view given. These are the insertion delays that the integration
notes give for the hand-off views.

usage: insertion_table.py --cell qsf_slice [--clocks core_clk ring_clk] SS.lib ...

Exit 0 when every view has both paths of every clock, 1 when one lacks
one, 2 when a view can't be read.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import cell_pins, read_liberty  # noqa: E402


def first_rise(timing):
    """The first value of the cell_rise table: the sharpest input slew."""
    for table in timing.groups:
        if table.kind == "cell_rise":
            rows = table.attrs.get("values", [])
            if rows:
                return float(rows[0].split(",")[0])
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "ring_clk"])
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    missing = []
    print(f"{'view':<28} {'clock':<10} {'shortest_ps':>12} {'longest_ps':>11}")
    for path in args.views:
        try:
            library = read_liberty(path)
        except (OSError, ValueError, IndexError) as error:
            print(f"insertion_table: {path}: {error}", file=sys.stderr)
            return 2
        cells = [group for group in library.children("cell") if group.args[:1] == [args.cell]]
        if not cells:
            print(f"insertion_table: {path}: no cell {args.cell}", file=sys.stderr)
            return 2
        pins = cell_pins(cells[0])
        for clock in args.clocks:
            found = {}
            for timing in pins.get(clock, None).children("timing") if clock in pins else []:
                kind = timing.attrs.get("timing_type", "")
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    found[kind] = first_rise(timing)
            shortest = found.get("min_clock_tree_path")
            longest = found.get("max_clock_tree_path")
            if shortest is None or longest is None:
                missing.append(f"{os.path.basename(path)} {clock}")
                print(f"{os.path.basename(path):<28} {clock:<10} {'missing':>12} {'missing':>11}")
                continue
            print(f"{os.path.basename(path):<28} {clock:<10} {shortest:12.1f} {longest:11.1f}")
    if missing:
        print(f"insertion_table: no clock tree path for {', '.join(missing)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
