#!/usr/bin/env python3
# ============================================================================
# check_top_floorplan.py  Top slice pairs, channels, grid and pins
# ============================================================================
"""Holds a top DEF to its floorplan of slice pairs.

usage: check_top_floorplan.py --def TOP.def --settings setup.tcl
                              --slice-lef qsf_slice.lef [--pins FILE]
                              [--kit kit.tcl]

Exit 0 when every check passes, 1 when one fails, 2 when an input can't be
read.
"""

import argparse
import glob
import os
import re
import sys

# The specification's limit on a plain channel between two pairs, and the
# highest signal layer of the top.
CHANNEL_LIMIT = 10.0
SIGNAL_TOP = "M7"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(paths):
    """The 'set NAME VALUE' lines of Tcl settings files."""
    settings = {}
    for path in paths:
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_pin_order(path):
    order = []
    with open(path) as text:
        for line in text:
            line = line.strip()
            if not line or line.startswith("#") or line == "gap":
                continue
            bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", line)
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                order += [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
            else:
                order.append(line)
    return order


def read_sizes(paths):
    """Width and height of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        with open(path) as text:
            content = text.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              content, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    with open(path) as text:
        content = text.read()
    design = {"components": [], "pins": {}}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content)
    design["die"] = tuple(int(value) for value in die.groups())

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), content, re.S | re.M)
        return match.group(1) if match else ""

    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             section("COMPONENTS")):
        name, master, status, x, y, orient = match.groups()
        design["components"].append({"name": name.replace("\\", ""), "master": master, "status": status,
                                     "x": int(x), "y": int(y), "orient": orient})

    for item in re.split(r"\n\s*-\s+", "\n" + section("PINS"))[1:]:
        name = item.split()[0].replace("\\", "")
        layer = re.search(r"\+ LAYER (\w+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", item)
        if "+ SPECIAL" in item or "+ USE POWER" in item or "+ USE GROUND" in item:
            continue
        design["pins"][name] = {"layer": layer.group(1) if layer else None,
                                "x": int(place.group(1)) if place else None,
                                "y": int(place.group(2)) if place else None}
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, what, detail=""):
        print(f"{'pass' if passed else 'FAIL'}  {what}{'  ' + detail if detail else ''}")
        if not passed:
            self.failures += 1


def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-6


def slice_index(name):
    match = re.search(r"(\d+)$", name)
    return int(match.group(1)) if match else -1


def check_slices(report, design, settings, size):
    dbu = design["dbu"]
    width, height = size
    master = settings["slice_master"]
    pairs = int(settings["pair_count"])
    slices = sorted((item for item in design["components"] if item["master"] == master),
                    key=lambda item: slice_index(item["name"]))
    report.check(len(slices) == 2 * pairs, "slice count", f"{len(slices)} of {2 * pairs}")
    if len(slices) != 2 * pairs:
        return []

    # Slice 2k faces east unturned, slice 2k+1 is its mirror image.
    for item in slices:
        expected = "N" if slice_index(item["name"]) % 2 == 0 else "FN"
        report.check(item["orient"] == expected and item["status"] in ("FIXED", "FIRM"),
                     f"{item['name']} orientation", f"{item['orient']} {item['status']}, {expected} wanted")

    grid_y = float(settings["grid_y"])
    site = float(settings["kit_site_width"])
    for item in slices:
        x, y = item["x"] / dbu, item["y"] / dbu
        report.check(on_grid(y, grid_y) and on_grid(x, site), f"{item['name']} on the grid",
                     f"({x:.3f}, {y:.3f}), {grid_y} um in y, {site} um in x")

    boxes = []
    for pair in range(pairs):
        west, east = slices[2 * pair], slices[2 * pair + 1]
        spine = (east["x"] - west["x"]) / dbu - width
        report.check(west["y"] == east["y"] and spine > 0,
                     f"pair {pair}: {west['name']} west and {east['name']} east, level",
                     f"spine {spine:.3f} um")
        boxes.append((west["x"], west["y"], east["x"] + round(width * dbu), west["y"] + round(height * dbu)))

    for pair in range(1, pairs):
        channel = (boxes[pair][1] - boxes[pair - 1][3]) / dbu
        report.check(0 < channel <= CHANNEL_LIMIT, f"channel between pairs {pair - 1} and {pair}",
                     f"{channel:.3f} um, at most {CHANNEL_LIMIT:.0f}")
    report.check(all(boxes[pair][0] == boxes[0][0] and boxes[pair][2] == boxes[0][2] for pair in range(pairs)),
                 "pairs stacked in one column")
    return [(item["x"], item["y"], item["x"] + round(width * dbu), item["y"] + round(height * dbu)) for item in slices]


def check_cells(report, design, settings, sizes, slice_boxes):
    dbu = design["dbu"]
    halo = round(float(settings["slice_halo"]) * dbu)
    intruders = []
    for item in design["components"]:
        if item["master"] == settings["slice_master"]:
            continue
        width, height = (round(value * dbu) for value in sizes.get(item["master"], (0, 0)))
        if any(item["x"] < box[2] + halo and item["x"] + width > box[0] - halo
               and item["y"] < box[3] + halo and item["y"] + height > box[1] - halo for box in slice_boxes):
            intruders.append(item["name"])
    report.check(not intruders, "no cell over a slice or its halo",
                 f"{len(intruders)}: " + ", ".join(intruders[:3]) if intruders else "")


def check_layers(report, settings):
    highest = max(LAYERS.index(settings[key].split("-")[1]) for key in ("route_layers", "clock_layers"))
    report.check(highest <= LAYERS.index(SIGNAL_TOP), f"signal and clock routing end at {SIGNAL_TOP}",
                 f"signal {settings['route_layers']}, clock {settings['clock_layers']}")


def check_pins(report, design, settings, order):
    dbu = design["dbu"]
    pins = design["pins"]
    report.check(sorted(pins) == sorted(order), "pin file names every port once",
                 f"{len(pins)} ports, {len(order)} in the file")
    south = [name for name, pin in pins.items() if pin["y"] is not None and pin["y"] - design["die"][1] < 1 * dbu]
    report.check(len(south) == len(pins), "every signal pin on the south edge",
                 ", ".join(sorted(set(pins) - set(south))[:5]))
    layer = settings["pin_layer"]
    wrong = [name for name, pin in pins.items() if pin["layer"] != layer]
    report.check(not wrong, f"every signal pin on {layer}", ", ".join(wrong[:5]))
    placed = [name for _, name in sorted((pin["x"], name) for name, pin in pins.items() if pin["x"] is not None)]
    report.check(placed == [name for name in order if name in pins], "pins in the file's order, west to east")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--pins")
    parser.add_argument("--kit", default="flow/lib/kit.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    args = parser.parse_args()

    try:
        settings = read_settings([args.kit, args.settings])
        for key in ("slice_master", "pair_count", "grid_y", "kit_site_width", "slice_halo", "pin_layer",
                    "route_layers", "clock_layers"):
            if key not in settings:
                raise KeyError(f"no setting {key}")
        sizes = read_sizes(sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
                           + [args.slice_lef])
        size = sizes[settings["slice_master"]]
        design = read_def(args.def_file)
        order = read_pin_order(args.pins) if args.pins else None
    except (OSError, KeyError, AttributeError) as error:
        print(f"check_top_floorplan: can't read the inputs: {error}")
        return 2

    report = Report()
    boxes = check_slices(report, design, settings, size)
    check_cells(report, design, settings, sizes, boxes)
    check_layers(report, settings)
    if order is not None:
        check_pins(report, design, settings, order)
    print(f"check_top_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
