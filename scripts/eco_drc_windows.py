#!/usr/bin/env python3
# ============================================================================
# eco_drc_windows.py  ECO cells and wires under sampled DRC windows
# ============================================================================
"""Reads the cells that an ECO added and the nets that it rerouted from its
report, adds every other net whose wiring differs from the start DEF (the
router moves neighbours out of the way), finds their places and the wire
segments that the start DEF does not have in the ECO's DEF, and lays them
under the windows that sign-off's DRC drew
(window*.gds in each run's drc folder). Prints, for each run, the windows
that hold ECO cells or wires, and what of the ECO no window of any run
covers.

    eco_drc_windows.py --def build/eco/qsf_slice/12_eco.def \\
        --start build/flow/qsf_slice/11_final.def \\
        --report build/eco/qsf_slice/reports/12_eco.txt --lef CELLS.lef [--lef ...] \\
        RUN_DIR [RUN_DIR ...]

Exits 1 unless every added cell and every rerouted wire segment lies under a
window of some run. Fillers are left out.
"""

import argparse
import re
import sys

import klayout.db as kdb

from drc_windows import windows

UNITS = re.compile(r"UNITS DISTANCE MICRONS (\d+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def changes(report_path):
    cells, nets = set(), set()
    with open(report_path) as text:
        for line in text:
            words = line.split()
            if len(words) == 3 and words[0] == "cell" and words[1] == "added":
                if not words[2].startswith("FILLER"):
                    cells.add(words[2].replace("\\", ""))
            elif len(words) == 3 and words[0] == "net" and words[1] == "rerouted":
                nets.add(words[2].replace("\\", ""))
    if not cells and not nets:
        raise SystemExit(f"{report_path}: no added cell or rerouted net listed")
    return cells, nets


def wiring(def_path):
    """The routing text of each net of a DEF, by name."""
    routes, in_nets, name, parts = {}, False, None, []
    with open(def_path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if stripped.startswith("- "):
                name, parts = stripped.split()[1].replace("\\", ""), []
            parts.append(stripped)
            if stripped.endswith(";") and name:
                body = " ".join(parts)
                routes[name] = body[body.find("+ ROUTED"):] if "+ ROUTED" in body else ""
                name = None
    if not routes:
        raise SystemExit(f"{def_path}: no nets")
    return routes


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_shapes(def_path, cells, nets, sizes, need_wires=True):
    """(cell boxes by name, wire segments by net) in um."""
    units = None
    boxes, segments = {}, {net: [] for net in nets}
    section = None
    net = None
    with open(def_path) as text:
        statement = ""
        for line in text:
            if units is None:
                found = UNITS.search(line)
                if found:
                    units = int(found.group(1))
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                found = COMPONENT.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    name = name.replace("\\", "")
                    if name in cells:
                        width, height = sizes[master]
                        if orient in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        x, y = int(x) / units, int(y) / units
                        boxes[name] = kdb.DBox(x, y, x + width, y + height)
            elif section == "nets":
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 2 or words[0] != "-":
                    continue
                net = words[1].replace("\\", "")
                if net not in segments:
                    continue
                body = " ".join(words[2:])
                for part in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
                    last = None
                    for x, y in POINT.findall(part.split("RECT")[0]):
                        x = last[0] if x == "*" else int(x) / units
                        y = last[1] if y == "*" else int(y) / units
                        if last is not None:
                            segments[net].append(kdb.DBox(min(last[0], x), min(last[1], y),
                                                          max(last[0], x), max(last[1], y)))
                        else:
                            segments[net].append(kdb.DBox(x, y, x, y))
                        last = (x, y)
    missing = sorted(cells - set(boxes))
    if missing:
        raise SystemExit(f"{def_path}: added cells not placed: {', '.join(missing[:5])}")
    unrouted = sorted(net for net, parts in segments.items() if not parts)
    if unrouted and need_wires:
        raise SystemExit(f"{def_path}: rerouted nets without wires: {', '.join(unrouted[:5])}")
    return boxes, segments


def inside(box, covers):
    """True if the box lies within the union of the covering boxes."""
    scale = 1000
    shape = kdb.Region(kdb.Box(round(box.left * scale), round(box.bottom * scale),
                               round(box.right * scale) + 1, round(box.top * scale) + 1))
    union = kdb.Region()
    for cover in covers:
        union.insert(kdb.Box(round(cover.left * scale), round(cover.bottom * scale),
                             round(cover.right * scale) + 1, round(cover.top * scale) + 1))
    return (shape - union).is_empty()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    cells, nets = changes(args.report)
    before, after = wiring(args.start), wiring(args.def_path)
    moved = {net for net, route in after.items() if net in before and before[net] != route} - nets
    print(f"nets of the ECO: {len(nets)}, other nets with new wires: {len(moved)}")
    nets |= moved
    sizes = cell_sizes(args.lef)
    boxes, segments = def_shapes(args.def_path, cells, nets, sizes)

    # A segment that the start DEF has on the same net was not rerouted.
    _, kept = def_shapes(args.start, set(), nets & set(before), sizes, need_wires=False)
    for net, parts in segments.items():
        old = {(round(part.left, 3), round(part.bottom, 3), round(part.right, 3), round(part.top, 3))
               for part in kept.get(net, [])}
        segments[net] = [part for part in parts if (round(part.left, 3), round(part.bottom, 3),
                                                    round(part.right, 3), round(part.top, 3)) not in old]
    print(f"new wire segments: {sum(map(len, segments.values()))}")
    drawn = [(run, name, kdb.DBox(*box)) for run in args.runs for name, box in windows(run)]
    all_windows = [box for _, _, box in drawn]

    for run, name, box in drawn:
        held = sorted(cell for cell, place in boxes.items() if place.overlaps(box))
        wired = sorted(net for net, parts in segments.items() if any(part.overlaps(box) for part in parts))
        if held or wired:
            print(f"{run} {name} ({box.left:.1f}, {box.bottom:.1f}): {len(held)} cells, {len(wired)} nets")

    open_cells = [cell for cell, place in sorted(boxes.items()) if not inside(place, all_windows)]
    open_parts = [(net, part) for net, parts in sorted(segments.items()) for part in parts
                  if not inside(part, all_windows)]
    open_nets = sorted({net for net, _ in open_parts})
    print(f"cells under a window: {len(boxes) - len(open_cells)} of {len(boxes)}")
    print(f"wire segments under a window: {sum(map(len, segments.values())) - len(open_parts)} "
          f"of {sum(map(len, segments.values()))}, nets wholly covered: "
          f"{len(segments) - len(open_nets)} of {len(segments)}")
    for cell in open_cells[:20]:
        place = boxes[cell]
        print(f"open cell {cell} at ({place.left:.2f}, {place.bottom:.2f})")
    for net, part in open_parts[:20]:
        print(f"open wire {net} ({part.left:.2f}, {part.bottom:.2f}) to ({part.right:.2f}, {part.top:.2f})")
    if open_cells or open_parts:
        print("ECO DRC COVERAGE FAIL")
        return 1
    print("ECO DRC COVERAGE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
