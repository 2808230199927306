#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed slice against its floorplan and scan targets
# ============================================================================
"""Holds a placed slice DEF and the flow's settings to the floorplan plan.

usage: check_floorplan.py --def PLACED.def --settings setup.tcl --pins FILE
                          [--lef-dir DIR]

Exit 0 when every check passes, 1 when one fails, 2 when an input can't be
read.
"""

import argparse
import glob
import os
import re
import sys

TRACK_M4 = (0.012, 0.048)
ROUTING_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SRAM = "fakeram_256x64"
LOCKUP = "DLLx1_ASAP7_75t_R"


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    """The 'set NAME VALUE' lines of a Tcl settings file."""
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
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


def read_lef(paths):
    """Size and pin directions of every macro."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as text:
        content = text.read()
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "special_layers": set()}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content)
    design["die"] = tuple(int(value) for value in die.groups())

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), content, re.S | re.M)
        return match.group(1) if match else ""

    for item in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = {
                "master": master, "status": status, "x": int(x), "y": int(y), "orient": orient}
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", item)
            if match:
                design["components"][unescape(match.group(1))] = {
                    "master": match.group(2), "status": "UNPLACED", "x": 0, "y": 0, "orient": "N"}

    for item in re.split(r"\n\s*-\s+", "\n" + section("PINS"))[1:]:
        name = unescape(item.split()[0])
        net = re.search(r"\+ NET (\S+)", item)
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", item)
        special = "+ SPECIAL" in item
        design["pins"][name] = {
            "net": unescape(net.group(1)) if net else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
            "special": special,
        }

    for item in section("BLOCKAGES").split(";"):
        match = re.search(r"-\s+(LAYER (\w+)|PLACEMENT).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item, re.S)
        if match:
            layer = match.group(2) or "placement"
            design["blockages"].append((layer,) + tuple(int(value) for value in match.groups()[2:]))

    for item in re.split(r"\n\s*-\s+", "\n" + section("NETS"))[1:]:
        name = unescape(item.split()[0])
        head = item.split("+")[0]
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", item):
            design["special_layers"].add(layer)

    for layer in re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", section("SPECIALNETS")):
        design["special_layers"].add(layer)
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


def check_outline(report, design, settings):
    dbu = design["dbu"]
    x1, y1, x2, y2 = design["die"]
    width, height = (x2 - x1) / dbu, (y2 - y1) / dbu
    report.check(on_grid(width, float(settings["outline_x_grid"])),
                 "outline width on the x grid", f"{width:.3f} um")
    report.check(on_grid(height, float(settings["outline_y_grid"])),
                 "outline height on the y grid", f"{height:.3f} um")
    frozen = [float(value) for value in settings["frozen_outline"].strip("{}").split()]
    report.check(abs(width - frozen[0]) < 1e-6 and abs(height - frozen[1]) < 1e-6,
                 "outline as frozen", f"{width:.3f} x {height:.3f} um against {frozen[0]:.3f} x {frozen[1]:.3f} um")
    return width, height


def check_utilization(report, design, settings, masters, width, height):
    margin = float(settings["core_margin"])
    core = (width - 2 * margin) * (height - 2 * margin)
    area = 0.0
    for component in design["components"].values():
        size = masters.get(component["master"], {}).get("size", (0, 0))
        area += size[0] * size[1]
    target = float(settings["outline_utilization"])
    share = area / core
    # Taps, port buffers and repair come on top of the starting utilization.
    report.check(target - 0.01 <= share <= target + 0.08,
                 "utilization of cells, taps and SRAMs over the core",
                 f"{100 * share:.1f}% against a start of {100 * target:.0f}%")


def check_srams(report, design, settings, masters, width, height):
    dbu = design["dbu"]
    srams = {name: item for name, item in design["components"].items() if item["master"] == SRAM}
    sram_width, sram_height = masters[SRAM]["size"]
    report.check(len(srams) == int(settings["sram_count"]), "SRAM count", str(len(srams)))

    # North row pins face a channel from R0 (N) or MY (FN); the south row is
    # flipped, MX (FS) or R180 (S).
    pins_west = {"N": True, "FS": True, "FN": False, "S": False}
    halo = float(settings["sram_halo"])
    for name, item in sorted(srams.items()):
        x, y = item["x"] / dbu, item["y"] / dbu
        north = y + sram_height / 2 > height / 2
        expected = ("N", "FN") if north else ("FS", "S")
        report.check(item["orient"] in expected and item["status"] in ("FIXED", "FIRM"),
                     f"SRAM {name} orientation", f"{item['orient']} in the {'north' if north else 'south'} row")
        edge = abs((height - y - sram_height) if north else y)
        report.check(edge <= float(settings["core_margin"]) + 0.1,
                     f"SRAM {name} along its edge", f"{edge:.3f} um from the die edge")

        # The neighbour across the channel faces back.
        facing = None
        for other, peer in srams.items():
            if other == name or abs(peer["y"] - item["y"]) > dbu:
                continue
            gap = (x - (peer["x"] / dbu + sram_width)) if pins_west.get(item["orient"]) else (peer["x"] / dbu - x - sram_width)
            if 0 < gap < 2 * float(settings["sram_channel"]) and pins_west.get(peer["orient"]) != pins_west.get(item["orient"]):
                facing = gap
        report.check(facing is not None and abs(facing - float(settings["sram_channel"])) < 0.5,
                     f"SRAM {name} pins face a channel",
                     f"{facing:.2f} um" if facing is not None else "no facing SRAM")

        # Keep-outs: placement over the halo, routing on M1 to M3 over the SRAM.
        box = (item["x"], item["y"], item["x"] + round(sram_width * dbu), item["y"] + round(sram_height * dbu))
        halo_box = (box[0] - round(halo * dbu), box[1] - round(halo * dbu),
                    box[2] + round(halo * dbu), box[3] + round(halo * dbu))
        for layer in ("placement", "M1", "M2", "M3"):
            want = halo_box if layer == "placement" else box
            covered = any(b[0] == layer and b[1] <= want[0] and b[2] <= want[1] and b[3] >= want[2] and b[4] >= want[3]
                          for b in design["blockages"])
            report.check(covered, f"SRAM {name} keep-out on {layer}")

    # No cell inside an SRAM's halo.
    boxes = []
    for item in srams.values():
        boxes.append((item["x"] - halo * dbu, item["y"] - halo * dbu,
                      item["x"] + (sram_width + halo) * dbu, item["y"] + (sram_height + halo) * dbu))
    intruders = 0
    for name, item in design["components"].items():
        if item["master"] == SRAM or item["status"] == "UNPLACED":
            continue
        size = masters.get(item["master"], {}).get("size", (0, 0))
        cx, cy = item["x"] + size[0] * dbu / 2, item["y"] + size[1] * dbu / 2
        if any(b[0] < cx < b[2] and b[1] < cy < b[3] for b in boxes):
            intruders += 1
    report.check(intruders == 0, "no cell inside an SRAM halo", f"{intruders} cells")


def check_pins(report, design, settings, order, width):
    dbu = design["dbu"]
    signal = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    report.check(sorted(signal) == sorted(order), "pin file names every port once",
                 f"{len(signal)} ports, {len(order)} in the file")
    offset, pitch = TRACK_M4
    wrong_edge = [name for name, pin in signal.items() if pin["x"] is None or abs(pin["x"] / dbu - width) > 1.0]
    report.check(not wrong_edge, "every signal pin on the east edge",
                 ", ".join(wrong_edge[:5]))
    wrong_layer = [name for name, pin in signal.items() if pin["layer"] != settings["pin_layer"]]
    report.check(not wrong_layer, f"every signal pin on {settings['pin_layer']}", ", ".join(wrong_layer[:5]))
    off_track = [name for name, pin in signal.items()
                 if pin["y"] is None or not on_grid(pin["y"] / dbu - offset, pitch)]
    report.check(not off_track, "every signal pin on an M4 track", ", ".join(off_track[:5]))
    placed = sorted((pin["y"], name) for name, pin in signal.items() if pin["y"] is not None)
    report.check([name for _, name in placed] == [name for name in order if name in signal],
                 "pins in the file's order, south to north")
    supplies = {pin["layer"] for pin in design["pins"].values() if pin["special"]}
    report.check(supplies == {settings["grid_layer"]}, f"supply pins on {settings['grid_layer']}",
                 ", ".join(sorted(str(layer) for layer in supplies)))


def check_layers(report, design, settings):
    low, high = settings["route_layers"].split("-")
    clock_high = settings["clock_layers"].split("-")[1]
    limit = ROUTING_ORDER.index("M5")
    report.check(ROUTING_ORDER.index(high) <= limit and ROUTING_ORDER.index(clock_high) <= limit,
                 "routing layers end at M5", f"signal {settings['route_layers']}, clock {settings['clock_layers']}")
    report.check(ROUTING_ORDER.index(settings["grid_layer"]) <= limit, "grid ends at M5", settings["grid_layer"])
    above = sorted(layer for layer in design["special_layers"] if ROUTING_ORDER.index(layer) > limit)
    report.check(not above, "no wire above M5", ", ".join(above))


def check_chains(report, design, masters):
    components = design["components"]
    flops = {name for name, item in components.items() if item["master"].startswith("SDFH")}
    plain = sorted(name for name, item in components.items() if item["master"].startswith("DFFHQN"))
    report.check(not plain, "every flop is a scan flop", ", ".join(plain[:5]))

    pin_net = {}
    readers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            readers.setdefault(net, []).append((inst, pin))
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def output_of(inst):
        pins = masters[components[inst]["master"]]["pins"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        return pin_net.get((inst, outputs[0])) if outputs else None

    def driver_of(net):
        for inst, pin in design["nets"].get(net, []):
            if inst != "PIN" and masters[components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                return inst
        return None

    def clock_root(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for owner, pin in design["nets"].get(net, []) if owner == "PIN"]
            if ports:
                return ports[0]
            driver = driver_of(net)
            if driver is None:
                return None
            pins = masters[components[driver]["master"]]["pins"]
            net = pin_net.get((driver, "CLK" if "CLK" in pins else "A"))
        return None

    def is_register(inst):
        return re.match(r"(SDF|DFF)", components[inst]["master"]) is not None

    def pins_of(inst, direction):
        pins = masters[components[inst]["master"]]["pins"]
        return [pin for pin, kind in pins.items() if kind == direction and pin not in ("VDD", "VSS")]

    # Registers and input ports in the fan-in of a D pin, through up to four
    # levels of logic, as the stitch finds them.
    def cone(flop):
        found, todo = set(), [(pin_net.get((flop, "D")), 0)]
        while todo:
            net, depth = todo.pop()
            if net is None:
                continue
            if any(owner == "PIN" for owner, _ in design["nets"].get(net, [])):
                found.add("port")
                continue
            driver = driver_of(net)
            if driver is None:
                continue
            if is_register(driver) or components[driver]["master"] == SRAM or depth >= 4:
                found.add(driver)
                continue
            todo += [(pin_net.get((driver, pin)), depth + 1) for pin in pins_of(driver, "INPUT")]
        return found

    def fanout(flop):
        found, todo = set(), [(pin_net.get((flop, "QN")), 0)]
        while todo:
            net, depth = todo.pop()
            for inst, pin in readers.get(net, []) if net else []:
                if inst == "PIN" or masters[components[inst]["master"]]["pins"].get(pin) != "INPUT":
                    continue
                if is_register(inst):
                    if pin == "D":
                        found.add(inst)
                elif depth < 4 and components[inst]["master"] != SRAM:
                    todo += [(pin_net.get((inst, out)), depth + 1) for out in pins_of(inst, "OUTPUT")]
                else:
                    found.add(inst)
        return found

    domain = {flop: clock_root(flop) for flop in flops}
    first_stages, pairs = set(), {}
    for flop in flops:
        sources = cone(flop)
        other = any(source in domain and domain[source] != domain[flop] for source in sources)
        if other or sources == {"port"}:
            first_stages.add(flop)
            fed = fanout(flop)
            second = next(iter(fed)) if len(fed) == 1 else None
            if second in domain and domain[second] == domain[flop]:
                pairs[flop] = second

    # The next chain element behind a net, through buffers and inverters that
    # repair may add: a flop's SI, the lockup latch, or the scan output port.
    def next_step(net, port):
        found = set()
        todo, visited = [net], set()
        while todo:
            net = todo.pop()
            if net in visited or net is None:
                continue
            visited.add(net)
            for inst, pin in readers.get(net, []):
                if inst == "PIN":
                    if pin == port:
                        found.add("end")
                elif pin == "SI" or (pin == "D" and components[inst]["master"] == LOCKUP):
                    found.add(inst)
                elif re.match(r"(BUF|INV|HB)", components[inst]["master"]):
                    todo.append(output_of(inst))
        return found.pop() if len(found) == 1 else None

    chains = sorted(name for name in design["pins"] if name.startswith("scan_in["))
    report.check(len(chains) == 2, "two scan chains", str(len(chains)))
    seen = set()
    for chain in chains:
        index = chain[chain.index("["):]
        net = port_net[chain]
        path = []
        ended = False
        for _ in range(len(components) + 1):
            step = next_step(net, "scan_out" + index)
            if step in (None, "end"):
                ended = step == "end"
                break
            path.append(step)
            net = output_of(step)
        chain_flops = [inst for inst in path if inst in flops]
        seen.update(chain_flops)
        report.check(ended and bool(chain_flops), f"chain {index} runs from scan_in{index} to scan_out{index}",
                     f"{len(chain_flops)} flops")

        clocks = [domain[inst] if inst in flops else "lockup" for inst in path]
        changes = [position for position in range(1, len(clocks))
                   if clocks[position] != clocks[position - 1] and "lockup" not in clocks[position - 1:position + 1]]
        lockups = clocks.count("lockup")
        crossings = sum(1 for position in range(1, len(clocks) - 1)
                        if clocks[position] == "lockup" and clocks[position - 1] != clocks[position + 1])
        report.check(not changes and lockups <= 1 and crossings == lockups,
                     f"chain {index} changes clock at most once, through a lockup latch",
                     f"{lockups} lockup, {len(changes)} unguarded changes")
        report.check(bool(chain_flops) and chain_flops[-1] not in first_stages,
                     f"chain {index} does not end on a synchronizer's first stage")
        following = {chain_flops[position]: chain_flops[position + 1] for position in range(len(chain_flops) - 1)}
        apart = sorted(first for first, second in pairs.items()
                       if first in following and following[first] != second)
        report.check(not apart, f"chain {index} keeps each synchronizer's stages together",
                     f"{len(apart)} apart: " + ", ".join(apart[:3]) if apart else "")
    missing = flops - seen
    report.check(not missing, "every scan flop on a chain", f"{len(missing)} left off")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        order = read_pin_order(args.pins)
        lefs = sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs.append(os.path.join(args.lef_dir, SRAM + ".lef"))
        masters = read_lef(lefs)
        design = read_def(args.def_file)
        for key in ("outline_x_grid", "outline_y_grid", "outline_utilization", "core_margin", "sram_count",
                    "sram_channel", "sram_halo", "pin_layer", "grid_layer", "route_layers",
                    "clock_layers"):
            if key not in settings:
                raise KeyError(f"{args.settings} has no {key}")
    except (OSError, KeyError, AttributeError) as error:
        print(f"check_floorplan: can't read the inputs: {error}")
        return 2

    report = Report()
    width, height = check_outline(report, design, settings)
    check_utilization(report, design, settings, masters, width, height)
    check_srams(report, design, settings, masters, width, height)
    check_pins(report, design, settings, order, width)
    check_layers(report, design, settings)
    check_chains(report, design, masters)
    print(f"check_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
