#!/usr/bin/env python3
# ============================================================================
# check_views.py  Top abstract and timing views against the netlist
# ============================================================================
"""Holds the top's LEF abstract and Liberty views to its routed netlist.

usage: check_views.py --lef qsf_top.lef --netlist qsf_top.v --settings setup.tcl
                      --ss SS.lib --ff FF.lib --tt TT.lib [--cell qsf_top]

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
        pins[name.replace("\\", "")] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1).upper() if use else "SIGNAL",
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
    args = parser.parse_args()

    try:
        die = tuple(float(value) for value in read_settings(args.settings)["frozen_die"].split())
        ports = read_ports(args.netlist, args.cell)
        lef = read_lef(args.lef, args.cell)
        libraries = {corner: read_liberty(getattr(args, corner)) for corner in ("ss", "ff", "tt")}
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"check_views: can't read the inputs: {error!r}")
        return 2

    report = Report()
    check_lef(report, lef, args.cell, die, ports)
    pins = {corner: check_liberty(report, corner, library, args.cell, ports)
            for corner, library in libraries.items()}
    for corner in ("ff", "tt"):
        check_corners(report, pins["ss"], pins[corner], corner)
    print(f"check_views: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
