#!/usr/bin/env python3
# ============================================================================
# drc_windows.py  SRAM pin edges under sampled DRC windows
# ============================================================================
"""Reads the windows that sign-off's DRC drew (window*.gds in each run's drc
folder) and tells, for every SRAM of the slice, how much of its signal pin
column they covered, and which windows did. The SRAMs and their orientation
come from the routed DEF. Needs the klayout Python module.

    drc_windows.py --def build/flow/qsf_slice/11_final.def RUN_DIR [RUN_DIR ...]
    drc_windows.py --def SLICE_DEF --top-def build/flow/qsf_top/11_final.def RUN_DIR

Over the top, each SRAM of every slice copy is told apart.

Exits 1 unless every pin column lies under at least one window.
"""

import argparse
import glob
import os
import re
import sys

import klayout.db as kdb

SRAM_MASTER = "fakeram_256x64"
SRAM_SIZE = (16.720, 42.000)
PIN_COLUMN = 0.024
PINS_WEST = {"N", "FS"}

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+" + SRAM_MASTER +
                       r"\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
UNITS = re.compile(r"UNITS DISTANCE MICRONS (\d+)")


def pin_columns(def_path):
    units = None
    columns = []
    with open(def_path) as text:
        for line in text:
            if units is None:
                found = UNITS.search(line)
                if found:
                    units = int(found.group(1))
                continue
            found = COMPONENT.match(line)
            if not found:
                continue
            name, x, y, orient = found.groups()
            x, y = int(x) / units, int(y) / units
            width, height = SRAM_SIZE
            if orient in PINS_WEST:
                x1 = x
            else:
                x1 = x + width - PIN_COLUMN
            columns.append((name.replace("\\", ""), orient, (x1, y, x1 + PIN_COLUMN, y + height)))
    if units is None or not columns:
        raise SystemExit(f"no {SRAM_MASTER} found in {def_path}")
    return columns


# A window's GDS keeps every shape that touches it, whole. Upright wires
# (M3, M5) are cut short only in x by the window's edges and flat ones (M2,
# M4) only in y, so those layers give the window's extent.
UPRIGHT = {(30, 0), (50, 0)}
FLAT = {(20, 0), (40, 0)}


def extent(layout, layers, low, high):
    top = layout.top_cell()
    box = kdb.Box()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in layers:
            box += kdb.Region(top.begin_shapes_rec(index)).bbox()
    if box.empty():
        return None
    box = box.to_dtype(layout.dbu)
    return (getattr(box, low), getattr(box, high))


def windows(run_dir):
    found = []
    paths = glob.glob(os.path.join(run_dir, "drc", "window*.gds"))
    if not paths:
        raise SystemExit(f"no DRC windows in {run_dir}/drc")
    for path in sorted(paths, key=lambda p: int(re.search(r"window(\d+)", p).group(1))):
        layout = kdb.Layout()
        layout.read(path)
        x_range = extent(layout, UPRIGHT, "left", "right")
        y_range = extent(layout, FLAT, "bottom", "top")
        if x_range is None or y_range is None:
            raise SystemExit(f"{path}: no upright or flat wires to place the window by")
        found.append((os.path.basename(path)[:-4], (x_range[0], y_range[0], x_range[1], y_range[1])))
    return found


SLICE = re.compile(r"^\s*-\s+(\S+)\s+qsf_slice\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
DIE = re.compile(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def slice_places(top_def, slice_def):
    """Each slice copy of the top, with its origin and whether it is mirrored
    in x (FN), and the slice's own width."""
    width = None
    with open(slice_def) as text:
        for line in text:
            found = DIE.search(line)
            if found:
                units = int(UNITS.search(open(slice_def).read(4000)).group(1))
                width = (int(found.group(3)) - int(found.group(1))) / units
                break
    places = []
    units = None
    with open(top_def) as text:
        for line in text:
            if units is None:
                found = UNITS.search(line)
                if found:
                    units = int(found.group(1))
                continue
            found = SLICE.match(line)
            if found:
                name, x, y, orient = found.groups()
                if orient not in ("N", "FN"):
                    raise SystemExit(f"slice {name} in orientation {orient} is not handled")
                places.append((name, int(x) / units, int(y) / units, orient == "FN"))
    if width is None or not places:
        raise SystemExit(f"no slices in {top_def} or no die in {slice_def}")
    return width, places


def in_top(columns, width, places):
    moved = []
    for slice_name, x0, y0, mirrored in places:
        for name, orient, (x1, y1, x2, y2) in columns:
            if mirrored:
                x1, x2 = width - x2, width - x1
            moved.append((f"{slice_name}/{name}", orient, (x0 + x1, y0 + y1, x0 + x2, y0 + y2)))
    return moved


def overlap(a, b):
    x1, y1 = max(a[0], b[0]), max(a[1], b[1])
    x2, y2 = min(a[2], b[2]), min(a[3], b[3])
    return (x1, y1, x2, y2) if x2 > x1 and y2 > y1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the routed slice DEF")
    parser.add_argument("--top-def", help="the routed top DEF, for windows drawn over the top")
    parser.add_argument("--list", action="store_true", help="print every window's extent")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    columns = pin_columns(args.def_path)
    if args.top_def:
        columns = in_top(columns, *slice_places(args.top_def, args.def_path))
    drawn = [(os.path.basename(os.path.normpath(run)), windows(run)) for run in args.runs]
    if args.list:
        for run, boxes in drawn:
            for window, box in boxes:
                print(f"{run}/{window} x {box[0]:.3f} to {box[2]:.3f}, y {box[1]:.3f} to {box[3]:.3f}")
    uncovered = 0
    for name, orient, column in columns:
        spans = []
        hits = []
        for run, boxes in drawn:
            for window, box in boxes:
                common = overlap(column, box)
                if common:
                    spans.append((common[1], common[3]))
                    hits.append(f"{run}/{window}")
        spans.sort()
        covered, reach = 0.0, column[1]
        for low, high in spans:
            low = max(low, reach)
            if high > low:
                covered += high - low
                reach = high
        share = 100.0 * covered / (column[3] - column[1])
        if not hits:
            uncovered += 1
        print(f"{name:36s} {orient:3s} x {column[0]:8.3f}  covered {share:5.1f}%  "
              f"{', '.join(hits) if hits else 'no window'}")
    print(f"{len(columns) - uncovered} of {len(columns)} pin columns under a window")
    return 1 if uncovered else 0


if __name__ == "__main__":
    sys.exit(main())
