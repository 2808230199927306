#!/usr/bin/env python3
# ============================================================================
# unit_cells.py  Cells of each unit from hierarchical synthesis
# ============================================================================
"""Sums the cells of every module instance of a hierarchical synthesis into
the units of the slice or the top, and sets the totals of the flat synthesis
and of a layout netlist beside them.

usage: unit_cells.py {slice,top} HIER_DIR [--flat FLAT_DIR] [--placed LAYOUT.v]
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# A cell goes to the first unit whose rule fits it. A rule names the module
# the cell lies in (its base name, without the variant suffix), a pattern on
# the instance path of that module, or a pattern on the cell's library name.

SLICE_UNITS = [
    ("walk engines",                 {"module": "qsf_walk_engine"}),
    ("walker control",               {"module": "qsf_walker"}),
    ("way hashes",                   {"module": "qsf_hash"}),
    ("victim buffer",                {"module": "qsf_victim_buffer"}),
    ("pipeline",                     {"module": "qsf_slice_pipe"}),
    ("move tracker",                 {"module": "qsf_move_tracker"}),
    ("bank read",                    {"module": "qsf_bank_read"}),
    ("ECC decoders",                 {"module": "qsf_ecc_decode"}),
    ("bank arbiter",                 {"module": "qsf_bank_arbiter"}),
    ("ECC encoders",                 {"module": "qsf_ecc_encode"}),
    ("response queue",               {"module": "qsf_slice_rsp_queue"}),
    ("register block",               {"module": "qsf_slice_regs"}),
    ("ring station",                 {"path": r"^u_ring(/|$)"}),
    ("age sweep",                    {"module": "qsf_age_sweep"}),
    ("init sweep",                   {"module": "qsf_init_sweep"}),
    ("clock gates",                  {"module": "qsf_clock_gate"}),
    ("slice glue",                   {"module": "qsf_slice"}),
    ("SRAM macros",                  {"master": r"^fakeram"}),
]

TOP_UNITS = [
    ("ingress queues",               {"module": "qsf_ingress_queue"}),
    ("slice crossbars",              {"module": "qsf_slice_xbar"}),
    ("arbiters",                     {"module": "qsf_rr_arbiter"}),
    ("completion inputs",            {"path": r"^gen_cmp_input\["}),
    ("spine stations",               {"path": r"^gen_far\["}),
    ("return-lane skids",            {"split": "skid"}),
    ("port crossbars",               {"module": "qsf_port_xbar"}),
    ("port output registers",        {"path": r"/gen_port\[\d+\]\.u_output$"}),
    ("top ring",                     {"module": "qsf_top_ring"}),
    ("reset synchronizers, stretch", {"module": r"qsf_reset_sync|qsf_reset_stretch|qsf_sync"}),
    ("slices, black boxes",          {"master": r"^qsf_slice$"}),
    ("reset pipeline and glue",      {"module": "qsf_top"}),
]

# The lane skid registers of a port crossbar are written inline, so they
# have no module of their own. Their registers are found by name, and a
# gate goes with them when everything it reads comes from those registers
# or from the crossbar's inputs. A gate shared with the arbiter side stays
# with the crossbar, so the skid figure is a lower bound.
SPLITS = {
    "qsf_port_xbar": ("skid", re.compile(r"^(gen_lane\[|lane_ready\[)")),
}

LEVELS = {
    "slice": ("qsf_slice", SLICE_UNITS),
    "top":   ("qsf_top",   TOP_UNITS),
}

# Macros and the slices' black boxes are counted apart from standard cells,
# and listed last.
NOT_STANDARD = {"SRAM macros", "slices, black boxes"}

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
STATEMENT_INSTANCE = re.compile(rf"^({IDENT})\s+({IDENT})\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)


def base_module(name):
    return re.sub(r"(__[0-9a-f]{8})?(\$v?\d+)*$", "", name)


def clean(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.instances = []


CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")


def split_connections(text):
    """Pin name and connected expression of each .PIN(expr) in text."""
    return [(pin, expression.strip()) for pin, expression in CONNECTION.findall(text)]


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(str(error))
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.M | re.S):
        module = Module(match.group(1))
        body = match.group(2)
        body = body[body.find(";") + 1:]
        for statement in split_statements(body):
            declared = DECLARATION.match(statement)
            if declared:
                kind, _, msb, lsb, names = declared.groups()
                for name in names.split(","):
                    name = clean(name)
                    if not name:
                        continue
                    if msb is not None:
                        module.widths[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        module.directions[name] = kind
                continue
            if statement.startswith("assign"):
                raise InputError(f"{path}: assign in {module.name} is not read")
            instance = STATEMENT_INSTANCE.match(statement)
            if instance:
                module.instances.append((instance.group(1), clean(instance.group(2)),
                                         split_connections(instance.group(3))))
        modules[module.name] = module
    if not modules:
        raise InputError(f"{path}: no module")
    return modules


STATEMENT_TOKEN = re.compile(r"\\\S+\s|;|[^;\\]+")


def split_statements(body):
    statements = []
    current = []
    for token in STATEMENT_TOKEN.findall(body):
        if token == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(token)
    return [statement for statement in statements if statement]


def expand(expression, module):
    """Bit names of a connected expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_concatenation(expression[1:-1]):
            bits.extend(expand(part, module))
        return bits
    if re.match(r"^\d+'[bhd]", expression):
        return ["const"]
    if expression.startswith("\\"):
        return [clean(expression)]
    selected = re.match(r"^(\S+?)\[(\d+):(\d+)\]$", expression)
    if selected:
        name, msb, lsb = selected.group(1), int(selected.group(2)), int(selected.group(3))
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    if expression in module.widths:
        msb, lsb = module.widths[expression]
        step = -1 if msb >= lsb else 1
        return [f"{expression}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [expression]


def split_concatenation(text):
    parts = []
    depth = 0
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


# ----------------------------------------------------------------------------
# Cell report by module
# ----------------------------------------------------------------------------


def read_report(path):
    """Own cells of each module and the total of the whole hierarchy."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(str(error))
    own = {}
    total = None
    for match in re.finditer(r"^=== (.+?) ===\n(.*?)(?=^===|\Z)", text, re.M | re.S):
        cells = re.search(r"^\s*(\d+)\s+[\d.]+\s+cells$", match.group(2), re.M)
        if not cells:
            raise InputError(f"{path}: no cell count for {match.group(1)}")
        if match.group(1) == "design hierarchy":
            total = int(cells.group(1))
        else:
            own[match.group(1)] = int(cells.group(1))
    if total is None:
        total = sum(own.values())
    return own, total


def read_results(folder):
    """Cells, registers and the cells that are not standard cells."""
    path = Path(folder) / "results.txt"
    try:
        text = path.read_text()
        usage = (Path(folder) / "cells.txt").read_text()
    except OSError as error:
        raise InputError(str(error))
    figures = {}
    for key in ("cells", "registers"):
        match = re.search(rf"^{key}\s+(\d+)$", text, re.M)
        if not match:
            raise InputError(f"{path}: no {key}")
        figures[key] = int(match.group(1))
    lines = [(count, name) for count, name in
             re.findall(r"^\s*(\d+)\s+[\d.]+\s+(\S+)$", usage, re.M) if name != "cells"]
    if sum(int(count) for count, _ in lines) != figures["cells"]:
        raise InputError(f"{folder}: cells.txt does not add up to results.txt")
    figures["other"] = sum(int(count) for count, name in lines if not STANDARD.search(name))
    return figures


# ----------------------------------------------------------------------------
# Skid split
# ----------------------------------------------------------------------------


def split_cells(module, modules, pattern):
    """Names of the cells of module that go with the registers of pattern."""
    drivers = {}
    reads = {}
    registers = set()
    for master, name, pins in module.instances:
        inputs = []
        for pin, expression in pins:
            bits = expand(expression, module)
            if master in modules:
                direction = modules[master].directions.get(pin, "input")
            else:
                direction = "output" if pin in OUTPUT_PINS else "input"
            if direction == "output":
                for bit in bits:
                    drivers[bit] = (master, name)
            else:
                inputs.extend(bits)
        reads[name] = inputs
        if master not in modules and not any(pin in OUTPUT_PINS for pin, _ in pins):
            raise InputError(f"{module.name}: no output pin known on {master} {name}")
        if REGISTER.match(master):
            registers.add(name)

    sources = {}

    def sources_of(bit):
        if bit in sources:
            return sources[bit]
        driver = drivers.get(bit)
        if driver is None:
            found = frozenset()
        else:
            master, name = driver
            if master in modules:
                found = frozenset({"other"})
            elif name in registers:
                found = frozenset({"own" if pattern.match(name) else "other"})
            else:
                sources[bit] = frozenset()  # guard against a loop
                found = frozenset().union(*(sources_of(read) for read in reads[name]))
        sources[bit] = found
        return found

    chosen = set()
    for master, name, pins in module.instances:
        if master in modules:
            continue
        if name in registers:
            if pattern.match(name):
                chosen.add(name)
            continue
        found = frozenset().union(*(sources_of(read) for read in reads[name]))
        if "other" not in found:
            chosen.add(name)
    return chosen


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------


def unit_of(rules, path, module, master, split):
    for unit, rule in rules:
        if "split" in rule:
            if split == rule["split"]:
                return unit
            continue
        if "module" in rule and not re.fullmatch(rule["module"], base_module(module)):
            continue
        if "path" in rule and not re.search(rule["path"], path):
            continue
        if "master" in rule and not re.search(rule["master"], master):
            continue
        return unit
    return None


def count_units(level, modules, own):
    top, rules = LEVELS[level]
    if top not in modules:
        raise InputError(f"netlist has no module {top}")

    leaf = {}
    for name, module in modules.items():
        leaf[name] = sum(1 for master, _, _ in module.instances if master not in modules)
        if name in own and own[name] != leaf[name]:
            raise InputError(f"{name}: {leaf[name]} cells in the netlist, {own[name]} in the report")

    splits = {}
    for name, module in modules.items():
        for base, (label, pattern) in SPLITS.items():
            if base_module(name) == base:
                splits[name] = (label, split_cells(module, modules, pattern))

    cells = Counter()
    registers = Counter()
    places = defaultdict(set)
    unplaced = Counter()

    def walk(module_name, path):
        module = modules[module_name]
        label, chosen = splits.get(module_name, (None, set()))
        for master, name, _ in module.instances:
            if master in modules:
                walk(master, f"{path}/{name}" if path else name)
                continue
            split = label if name in chosen else None
            unit = unit_of(rules, path, module_name, master, split)
            if unit is None:
                unplaced[f"{path or top}: {base_module(module_name)}"] += 1
                continue
            cells[unit] += 1
            if REGISTER.match(master):
                registers[unit] += 1
            places[unit].add(path)

    walk(top, "")
    if unplaced:
        lines = ", ".join(f"{where} ({count})" for where, count in unplaced.items())
        raise InputError(f"cells that fit no unit: {lines}")

    def outermost(paths):
        return [path for path in paths
                if not any(path.startswith(f"{other}/") for other in paths if other)]

    return [(unit, cells[unit] if "master" in rule else len(outermost(places[unit])),
             cells[unit], registers[unit]) for unit, rule in rules]


# ----------------------------------------------------------------------------
# Layout netlist
# ----------------------------------------------------------------------------
# Cells that the layout adds carry the names the router's steps give them.

ORIGINS = [
    ("tap and end-cap cells",        "master", r"^TAPCELL"),
    ("fillers",                      "master", r"^(FILLER|DECAP)"),
    ("macros and slices",            "master", r"^(fakeram|qsf_slice$)"),
    ("tie cells",                    "master", r"^TIE(HI|LO)"),
    ("port buffers",                 "name",   r"^(input|output)\d+$"),
    ("clock tree buffers",           "name",   r"^(clkbuf|clkload|cts)"),
    ("hold buffers",                 "name",   r"^hold\d+$"),
    ("slew and capacitance buffers", "name",   r"^(load_slew|max_cap|max_length|wire)\d+$"),
    ("timing repair, buffers",       "name",   r"^(rebuffer|split)\d+$"),
    ("timing repair, new logic",     "name",   r"^(remap|clone)\d+$"),
    ("scan lockups and buffers",     "name",   r"^scan_(lockup|out_buffer)"),
    ("from synthesis",               "name",   r""),
]
NOT_COUNTED = {"tap and end-cap cells", "fillers", "macros and slices"}


def placed_origins(path):
    modules = read_netlist(path)
    if len(modules) != 1:
        raise InputError(f"{path}: a flat layout netlist has one module")
    module = next(iter(modules.values()))
    counts = Counter()
    for master, name, _ in module.instances:
        for origin, field, pattern in ORIGINS:
            if re.search(pattern, master if field == "master" else name):
                counts[origin] += 1
                break
    return counts


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("hier", help="folder of the hierarchical synthesis")
    parser.add_argument("--flat", help="folder of the flat synthesis of the same sources")
    parser.add_argument("--placed", help="layout netlist of the level")
    args = parser.parse_args()

    top, _ = LEVELS[args.level]
    try:
        modules = read_netlist(Path(args.hier) / f"{top}.v")
        own, hier_total = read_report(Path(args.hier) / "cells_by_module.txt")
        hier = read_results(args.hier)
        rows = count_units(args.level, modules, own)
        flat = read_results(args.flat) if args.flat else None
        placed = placed_origins(args.placed) if args.placed else None
    except InputError as error:
        print(f"unit_cells: {error}")
        return 2

    total = sum(row[2] for row in rows)
    if total != hier_total or total != hier["cells"]:
        print(f"unit_cells: units hold {total} cells, the report {hier_total}, "
              f"the results {hier['cells']}")
        return 1
    standard = sum(row[2] for row in rows if row[0] not in NOT_STANDARD)

    print(f"{top}, synthesis with the hierarchy kept")
    print(f"  {'unit':<30} {'places':>6} {'cells':>8} {'registers':>10} {'share':>7}")
    for unit, count, cells, registers in sorted(rows, key=lambda row: row[0] in NOT_STANDARD):
        share = "-" if unit in NOT_STANDARD else f"{100.0 * cells / standard:.1f}%"
        print(f"  {unit:<30} {count:>6} {cells:>8,} {registers:>10,} {share:>7}")
    print(f"  {'standard cells, hierarchy kept':<30} {'':>6} {standard:>8,} {hier['registers']:>10,}")
    if flat:
        flat_standard = flat["cells"] - flat["other"]
        growth = standard - flat_standard
        print(f"  {'standard cells, flat':<30} {'':>6} {flat_standard:>8,} {flat['registers']:>10,}")
        print(f"  {'hierarchy kept less flat':<30} {'':>6} {growth:>+8,} {'':>10} "
              f"{100.0 * growth / flat_standard:>+6.1f}%")

    if placed:
        print()
        print(f"{top}, layout netlist {args.placed}")
        print(f"  {'origin':<30} {'cells':>8}")
        counted = 0
        for origin, _, _ in ORIGINS:
            mark = " (not counted)" if origin in NOT_COUNTED else ""
            print(f"  {origin:<30} {placed[origin]:>8,}{mark}")
            if origin not in NOT_COUNTED:
                counted += placed[origin]
        print(f"  {'placed standard cells':<30} {counted:>8,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
