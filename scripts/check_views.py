#!/usr/bin/env python3
# ============================================================================
# check_views.py  Block abstract and timing views against the netlist
# ============================================================================
"""Holds a block's LEF abstract and Liberty views to its routed netlist.

usage: check_views.py --lef BLOCK.lef --netlist BLOCK.v --settings setup.tcl
                      --ss SS.lib --ff FF.lib --tt TT.lib [--cell qsf_top]
                      [--pins FILE] [--clocks core_clk ring_clk]

The outline is the settings' frozen_die or frozen_outline, and the pin order
that of their pin_file unless --pins names another.

Exit 0 when every check passes, 1 when one fails, 2 when an input can't be
read.
"""

import argparse
import re
import sys

# Sizes in the LEF have three decimals at most.
SIZE_TOLERANCE = 0.0005


# ----------------------------------------------------------------------------
# Netlist and settings
# ----------------------------------------------------------------------------

def read_settings(path):
    """The 'set NAME VALUE' lines of a Tcl settings file, without braces."""
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_ports(path, module):
    """Every bit of the module's ports, with its direction."""
    with open(path) as text:
        content = text.read()
    body = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(module), content, re.S | re.M)
    if not body:
        raise ValueError(f"no module {module} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body.group(1), re.M):
        for name in (item.strip().lstrip("\\") for item in names.split(",")):
            if msb == "":
                ports[name] = direction
                continue
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ValueError(f"module {module} in {path} has no ports")
    return ports


def read_pin_order(path):
    """Pin names of a pin-order file, buses expanded from their first bit."""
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
    if not order:
        raise ValueError(f"{path} names no pin")
    return order


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path, cell):
    with open(path) as text:
        content = text.read()
    macro = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(cell), re.escape(cell)),
                      content, re.S | re.M)
    if not macro:
        return None
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
        shape = re.search(r"^\s*LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                          pin, re.M)
        pins[name.replace("\\", "")] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1).upper() if use else "SIGNAL",
            "layer": shape.group(1) if shape else None,
            "rect": tuple(float(value) for value in shape.groups()[1:]) if shape else None,
        }
    return {"size": tuple(float(value) for value in size.groups()) if size else None, "pins": pins}


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    """The library group, with attributes as strings or argument lists."""
    with open(path) as text:
        content = text.read()
    content = re.sub(r"/\*.*?\*/", " ", content, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(content)
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(unquote(tokens[position]))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(unquote(tokens[position]))
                    position += 1
                if tokens[position] == ";":
                    position += 1
                group.attrs[name] = " ".join(value)
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    position += 1
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        position += 1
                    group.attrs[name] = values
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after {name} in {path}")

    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        raise ValueError(f"{path} does not start with a library group")
    position = 1
    library = Group("library", arguments())
    position += 1
    body(library)
    return library


def cell_pins(cell):
    """Pin groups of a cell by name, those inside buses included."""
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.children("pin"):
                pins[pin.args[0]] = pin
    return pins


def clock_to_output(pins):
    """The fastest value of every clock-to-output table, by output, clock,
    edge, early or late group and table."""
    arcs = {}
    for name, pin in pins.items():
        if pin.attrs.get("direction") != "output":
            continue
        for timing in pin.children("timing"):
            edge = timing.attrs.get("timing_type", "")
            if edge not in ("rising_edge", "falling_edge"):
                continue
            group = "early" if "sdf_cond" in timing.attrs else "late"
            for table in timing.groups:
                if table.kind not in ("cell_rise", "cell_fall"):
                    continue
                values = [float(value) for row in table.attrs.get("values", [])
                          for value in row.split(",") if value.strip()]
                if values:
                    arcs[(name, timing.attrs.get("related_pin"), edge, group, table.kind)] = min(values)
    return arcs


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


def listed(names, count=5):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def check_lef(report, lef, cell, die, ports):
    report.check(lef is not None, f"LEF: MACRO {cell}")
    if lef is None:
        return
    size = lef["size"]
    fits = size is not None and all(abs(size[axis] - die[axis]) <= SIZE_TOLERANCE for axis in (0, 1))
    report.check(fits, f"LEF: SIZE {die[0]:g} BY {die[1]:g}",
                 "" if fits else f"found {size[0]:g} BY {size[1]:g}" if size else "no SIZE")

    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {pin["use"] for pin in lef["pins"].values()} & {"POWER", "GROUND"}
    missing = set(ports) - set(signals)
    extra = set(signals) - set(ports)
    turned = [name for name in set(ports) & set(signals) if signals[name]["direction"] != ports[name]]
    report.check(not missing, f"LEF: a PIN for each of the {len(ports)} ports",
                 f"missing {listed(missing)}" if missing else "")
    report.check(not extra, "LEF: no signal PIN beyond the ports", listed(extra))
    report.check(not turned, "LEF: pin directions those of the netlist", listed(turned))
    report.check(supplies == {"POWER", "GROUND"}, "LEF: power and ground pins",
                 ", ".join(sorted(supplies)) if supplies else "none")


def pin_edges(rect, die):
    """The outline edges that a pin rectangle touches."""
    x1, y1, x2, y2 = rect
    touches = {"west": abs(x1) <= SIZE_TOLERANCE, "east": abs(x2 - die[0]) <= SIZE_TOLERANCE,
               "south": abs(y1) <= SIZE_TOLERANCE, "north": abs(y2 - die[1]) <= SIZE_TOLERANCE}
    return {edge for edge, touching in touches.items() if touching}


def check_pin_order(report, lef, die, layer, order):
    """Every signal pin on one edge and one layer, in the pin file's order:
    south to north on a side edge, west to east on the south or north edge."""
    if lef is None:
        return
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    shapeless = [name for name, pin in signals.items() if pin["rect"] is None]
    report.check(not shapeless, "LEF: a shape for every signal pin", listed(shapeless))
    placed = {name: pin for name, pin in signals.items() if pin["rect"] is not None}
    wrong_layer = [name for name, pin in placed.items() if pin["layer"] != layer]
    report.check(not wrong_layer, f"LEF: every signal pin on {layer}", listed(wrong_layer))

    edges = {name: pin_edges(pin["rect"], die) for name, pin in placed.items()}
    common = set.intersection(*edges.values()) if edges else set()
    edge = sorted(common)[0] if len(common) == 1 else None
    report.check(edge is not None, "LEF: every signal pin on one edge",
                 f"{edge} edge" if edge else f"shared edges: {', '.join(sorted(common)) or 'none'}")
    if edge is None:
        return
    axis = 1 if edge in ("east", "west") else 0
    along = sorted(placed, key=lambda name: (placed[name]["rect"][axis] + placed[name]["rect"][axis + 2], name))
    expected = [name for name in order if name in placed]
    unlisted = sorted(set(placed) - set(order))
    report.check(not unlisted, "LEF: every signal pin in the pin file", listed(unlisted))
    first = next((index for index, (found, wanted) in enumerate(zip(along, expected)) if found != wanted), None)
    direction = "south to north" if axis else "west to east"
    report.check(along == expected, f"LEF: pins in the pin file's order, {direction}",
                 "" if first is None else f"place {first + 1} holds {along[first]}, the file has {expected[first]}")


def check_liberty(report, corner, library, cell, ports):
    name = f"{cell}_{corner}"
    found = library.args[:1] == [name]
    report.check(found, f"{corner}: library {name}", "" if found else f"found {listed(library.args)}")
    cells = [group for group in library.children("cell") if group.args[:1] == [cell]]
    report.check(len(cells) == 1, f"{corner}: cell {cell}")
    if len(cells) != 1:
        return {}
    pins = cell_pins(cells[0])
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    turned = [item for item in set(ports) & set(pins) if pins[item].attrs.get("direction") != ports[item]]
    report.check(not missing, f"{corner}: a pin for each of the {len(ports)} ports",
                 f"missing {listed(missing)}" if missing else "")
    report.check(not extra, f"{corner}: no pin beyond the ports", listed(extra))
    report.check(not turned, f"{corner}: pin directions those of the netlist", listed(turned))
    return pins


def check_corners(report, slow_pins, fast_pins, corner):
    """A faster corner's view written with the slow corner loaded beside it
    carries the slow clock-to-output, so every arc of it must be quicker."""
    slow = clock_to_output(slow_pins)
    fast = clock_to_output(fast_pins)
    missing = set(slow) - set(fast)
    report.check(bool(slow) and not missing, f"{corner}: the clock-to-output arcs of ss",
                 f"missing {len(missing)}, such as {sorted(missing)[0][0]}" if missing else f"{len(fast)} tables")
    shared = sorted(set(slow) & set(fast))
    slower = [key for key in shared if fast[key] >= slow[key]]
    ratio = [fast[key] / slow[key] for key in shared if slow[key] > 0]
    detail = f"{corner}/ss {min(ratio):.2f} to {max(ratio):.2f}" if ratio else ""
    if slower:
        worst = max(slower, key=lambda key: fast[key] - slow[key])
        detail = (f"{len(slower)} of {len(shared)} not faster, such as {worst[0]} from {worst[1]}: "
                  f"{corner} {fast[worst]:.1f} ps, ss {slow[worst]:.1f} ps")
    report.check(bool(shared) and not slower, f"{corner}: every clock-to-output faster than ss", detail)


def clock_insertion(pins):
    """The largest early and late clock tree delay of every clock pin."""
    found = {}
    for name, pin in pins.items():
        if pin.attrs.get("clock") != "true":
            continue
        found[name] = {}
        for timing in pin.children("timing"):
            kind = timing.attrs.get("timing_type", "")
            if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            values = [float(value) for table in timing.groups if table.kind in ("cell_rise", "cell_fall")
                      for row in table.attrs.get("values", []) for value in row.split(",") if value.strip()]
            if values:
                found[name][kind] = max(values)
    return found


def check_insertion(report, pins, clocks):
    """The top balances its tree to the insertion that the views give, so each
    clock pin must carry it at every corner, quicker at FF and TT than at SS."""
    insertion = {corner: clock_insertion(corner_pins) for corner, corner_pins in pins.items()}
    for corner in ("ss", "ff", "tt"):
        found = insertion[corner]
        missing = [f"{clock} {kind}" for clock in clocks
                   for kind in ("min_clock_tree_path", "max_clock_tree_path")
                   if kind not in found.get(clock, {})]
        report.check(not missing, f"{corner}: clock tree delays of {', '.join(clocks)}",
                     f"missing {listed(missing)}" if missing else
                     ", ".join(f"{clock} {found[clock]['max_clock_tree_path']:.1f} ps" for clock in clocks))
    for corner in ("ff", "tt"):
        slower = [clock for clock in clocks
                  if "max_clock_tree_path" in insertion[corner].get(clock, {})
                  and "max_clock_tree_path" in insertion["ss"].get(clock, {})
                  and insertion[corner][clock]["max_clock_tree_path"] >= insertion["ss"][clock]["max_clock_tree_path"]]
        report.check(not slower, f"{corner}: clock tree delays below those of ss", listed(slower))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--ss", required=True)
    parser.add_argument("--ff", required=True)
    parser.add_argument("--tt", required=True)
    parser.add_argument("--cell", default="qsf_top")
    parser.add_argument("--pins")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "ring_clk"])
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        outline = settings.get("frozen_die", settings.get("frozen_outline"))
        if outline is None:
            raise KeyError(f"no frozen_die or frozen_outline in {args.settings}")
        die = tuple(float(value) for value in outline.split())
        layer = settings["pin_layer"]
        order = read_pin_order(args.pins or settings["pin_file"])
        ports = read_ports(args.netlist, args.cell)
        lef = read_lef(args.lef, args.cell)
        libraries = {corner: read_liberty(getattr(args, corner)) for corner in ("ss", "ff", "tt")}
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"check_views: can't read the inputs: {error!r}")
        return 2

    report = Report()
    check_lef(report, lef, args.cell, die, ports)
    check_pin_order(report, lef, die, layer, order)
    pins = {corner: check_liberty(report, corner, library, args.cell, ports)
            for corner, library in libraries.items()}
    for corner in ("ff", "tt"):
        check_corners(report, pins["ss"], pins[corner], corner)
    check_insertion(report, pins, args.clocks)
    print(f"check_views: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
