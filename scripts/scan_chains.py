#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chain trace, shift simulation and damaged netlists
# ============================================================================
"""Traces every scan chain of a layout netlist and shifts a pattern through it.

usage: scan_chains.py trace  NETLIST [--block NAME=NETLIST] --out DIR
       scan_chains.py shift  NETLIST [--block NAME=NETLIST] --out DIR --sim "CMD {files}"
                             [--expect CHAINS.json] [--margin N] [--seed N]
       scan_chains.py damage NETLIST --chains CHAINS.json --kind KIND --out FILE

Exit 0 when every chain is whole and delivers the pattern, 1 when a chain
fails or an input can't be read, 2 when the script itself fails.
"""

import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
import traceback

CELL_DIR = "platforms/asap7/verilog/stdcell"
CELL_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "empty.v"]
CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
SRAM_MODEL = "tb/fakeram_256x64.v"
BENCH = "tb/qsf_scan_shift_tb.sv"
RTL_DIR = "rtl"
SYNC_MODULES = ("qsf_sync", "qsf_reset_sync")
SYNC_FIRST_STAGE = "meta"
SCAN_CLOCKS = ("core_clk", "ring_clk")
HELD_HIGH = ("core_rst_n", "ring_rst_n", "scan_en")

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")


class Refused(Exception):
    """An input that cannot be read."""


# ----------------------------------------------------------------------------
# Cell and block pin directions
# ----------------------------------------------------------------------------

def read_directions(path):
    """Module name to {port: (direction, msb, lsb)} of every module in a file."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        ports = {}
        for decl in re.finditer(r"\b(input|output|inout)\b([^;]*);", match.group(2)):
            body = re.sub(r"\b(reg|wire|logic|signed)\b", " ", decl.group(2))
            span = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", body)
            msb, lsb = (int(span.group(1)), int(span.group(2))) if span else (None, None)
            body = re.sub(r"\[[^\]]*\]", " ", body)
            for name in re.findall(r"[A-Za-z_]\w*", body):
                ports[name] = (decl.group(1), msb, lsb)
        modules[match.group(1)] = ports
    return modules


def cell_library(flow_home):
    folder = os.path.join(flow_home, CELL_DIR)
    paths = [os.path.join(folder, name) for name in CELL_FILES]
    for path in paths:
        if not os.path.isfile(path):
            raise Refused(f"cell model {path} not found")
    library = {}
    for path in paths:
        library.update(read_directions(path))
    return library, paths


def base_cell(cell):
    """Cell name without its threshold flavour, e.g. SDFHx1."""
    match = CELL_SUFFIX.match(cell)
    return match.group(1) if match else cell


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.wires = {}
        self.instances = {}
        self.assigns = []

    def span(self, name):
        if name in self.ports:
            return self.ports[name][1:]
        return self.wires.get(name, (None, None))

    def bits(self, name):
        msb, lsb = self.span(name)
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Modules of a structural netlist, by name."""
    if not os.path.isfile(path):
        raise Refused(f"netlist {path} not found")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position] != value:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise Refused(f"{path}: expected '{value}', found '{found}'")
        position += 1

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Refused(f"{path}: ends inside a statement")
        position += 1
        return tokens[position - 1]

    def range_here():
        if tokens[position] != "[":
            return None, None
        take()
        msb = int(take())
        expect(":")
        lsb = int(take())
        expect("]")
        return msb, lsb

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                token = take()
                if token == "}":
                    return bits
                if token != ",":
                    raise Refused(f"{path}: bad concatenation near '{token}'")
        if "'" in token:
            width = int(token.split("'")[0])
            return [f"'{token}"] * width
        name = unescape(token)
        if tokens[position] == "[":
            take()
            high = int(take())
            if tokens[position] == ":":
                take()
                low = int(take())
                expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            expect("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    while position < len(tokens):
        expect("module")
        module = Module(unescape(take()))
        expect("(")
        while tokens[position] != ")":
            token = take()
            if token != ",":
                module.port_order.append(unescape(token))
        expect(")")
        expect(";")
        while tokens[position] != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                msb, lsb = range_here()
                while True:
                    name = unescape(take())
                    if keyword == "wire":
                        module.wires[name] = (msb, lsb)
                    else:
                        module.ports[name] = (keyword, msb, lsb)
                    if take() == ";":
                        break
            elif keyword == "assign":
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                if len(left) != len(right):
                    raise Refused(f"{path}: assign of unequal widths")
                module.assigns += list(zip(left, right))
            else:
                instance = Instance(unescape(keyword), unescape(take()))
                expect("(")
                while tokens[position] != ")":
                    expect(".")
                    pin = unescape(take())
                    expect("(")
                    bits = [] if tokens[position] == ")" else expression(module)
                    expect(")")
                    instance.pins[pin] = bits
                    if tokens[position] == ",":
                        take()
                expect(")")
                expect(";")
                if instance.name in module.instances:
                    raise Refused(f"{path}: instance {instance.name} twice")
                module.instances[instance.name] = instance
            if position >= len(tokens):
                raise Refused(f"{path}: module {module.name} has no endmodule")
        expect("endmodule")
        modules[module.name] = module
    if not modules:
        raise Refused(f"{path}: no module")
    return modules


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Connectivity:
    """Drivers of every net bit of one module."""

    def __init__(self, module, masters):
        self.module = module
        self.masters = masters
        self.drivers = {}
        self.doubles = set()
        for name, (direction, _, _) in module.ports.items():
            if direction == "input":
                for bit in module.bits(name):
                    self.drivers[bit] = ("port", bit)
        for instance in module.instances.values():
            ports = self.master_ports(instance)
            for pin, bits in instance.pins.items():
                if pin not in ports:
                    raise Refused(f"{instance.name}: {instance.cell} has no pin {pin}")
                direction, msb, lsb = ports[pin]
                if direction != "output":
                    continue
                for offset, bit in enumerate(bits):
                    self.add(bit, (instance.name, pin_bit(pin, msb, lsb, offset)))
        for left, right in module.assigns:
            self.add(left, ("assign", right))

    def master_ports(self, instance):
        cell = instance.cell
        match = CELL_SUFFIX.match(cell)
        if match:
            cell = f"{match.group(1)}_ASAP7_75t_R"
        if cell not in self.masters:
            raise Refused(f"{instance.name}: no model of {instance.cell}")
        return self.masters[cell]

    def add(self, bit, driver):
        if bit.startswith("'"):
            return
        if bit in self.drivers:
            self.doubles.add(bit)
        self.drivers[bit] = driver

    def net(self, instance, pin, index=None):
        """The net bit on a pin, or on one bit of a bus pin."""
        bits = instance.pins.get(pin, [])
        if index is None:
            return bits[0] if len(bits) == 1 else None
        _, msb, lsb = self.master_ports(instance)[pin]
        offset = msb - index if msb >= lsb else index - msb
        return bits[offset] if 0 <= offset < len(bits) else None


def pin_bit(pin, msb, lsb, offset):
    if msb is None:
        return pin
    index = msb - offset if msb >= lsb else msb + offset
    return f"{pin}[{index}]"


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# ----------------------------------------------------------------------------
# Synchronizer first stages from the RTL
# ----------------------------------------------------------------------------

def rtl_instances(rtl_dir):
    """Module name to a list of (child module, instance name) from the RTL."""
    texts = {}
    for name in sorted(os.listdir(rtl_dir)):
        if name.endswith((".sv", ".v")):
            with open(os.path.join(rtl_dir, name)) as handle:
                text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
            for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
                texts[match.group(1)] = match.group(2)
    children = {}
    for parent, body in texts.items():
        found = []
        for match in re.finditer(r"\b(\w+)\s*(#\s*\()?", body):
            child = match.group(1)
            if child not in texts:
                continue
            at = match.end()
            if match.group(2):
                depth = 1
                while depth and at < len(body):
                    depth += {"(": 1, ")": -1}.get(body[at], 0)
                    at += 1
            name = re.match(r"\s*(\w+)\s*(\[[^\]]*\])?\s*\(", body[at:])
            if name:
                found.append((child, name.group(1)))
        children[parent] = found
    return children


def sync_paths(children, top, blocks):
    """Instance paths of every synchronizer below top, blocks left out."""
    paths = []

    def walk(module, prefix):
        for child, name in children.get(module, []):
            if child in blocks:
                continue
            path = prefix + [name]
            if child in SYNC_MODULES:
                paths.append(path)
            else:
                walk(child, path)

    walk(top, [])
    return paths


def first_stage_pattern(path):
    """Register names of a synchronizer's first stage; generate scopes may sit between."""
    segments = [re.escape(name) + r"(\[\d+\])?" for name in path]
    return re.compile(r"^(?:[^.]+\.)*?" + r"\.(?:[^.]+\.)*?".join(segments)
                      + r"\." + SYNC_FIRST_STAGE + r"(\[\d+\])?(\$.*)?$")


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

def trace_to_port(link, bit, port_names, allow_gate):
    """Follows a net back through buffers and inverters to an input port."""
    inverted = 0
    seen = set()
    while bit not in seen:
        seen.add(bit)
        driver = link.drivers.get(bit)
        if driver is None:
            return None, inverted, f"net {bit} has no driver"
        kind, where = driver
        if kind == "port":
            name = split_bit(where)[0]
            if name in port_names:
                return where, inverted, None
            return None, inverted, f"reaches port {where}"
        if kind == "assign":
            bit = where
            continue
        instance = link.module.instances[kind]
        cell = base_cell(instance.cell)
        if BUFFER.match(cell):
            bit = link.net(instance, "A")
        elif INVERTER.match(cell):
            inverted ^= 1
            bit = link.net(instance, "A")
        elif allow_gate and CLOCK_GATE.match(cell):
            bit = link.net(instance, "CLK")
        else:
            return None, inverted, f"driven by {instance.cell} {instance.name}.{where}"
        if bit is None:
            return None, inverted, f"{instance.name} has an open input"
    return None, inverted, f"loop through {bit}"


def trace_module(module, masters, blocks, first_stage_patterns):
    """Every chain of a module, with the faults found."""
    link = Connectivity(module, masters)
    faults = []
    width = len(module.bits("scan_out")) if "scan_out" in module.ports else 0
    if width == 0 or len(module.bits("scan_in")) != width:
        faults.append("scan_in and scan_out are missing or of unequal width")
        return [], faults, link

    clock_of = {}

    def clock(instance):
        if instance.name not in clock_of:
            root, inverted, problem = trace_to_port(link, link.net(instance, "CLK"),
                                                    SCAN_CLOCKS, True)
            if problem:
                faults.append(f"clock of {instance.name}: {problem}")
                root = "?"
            elif inverted:
                faults.append(f"clock of {instance.name} is inverted")
            clock_of[instance.name] = split_bit(root)[0]
        return clock_of[instance.name]

    chains = []
    owner = {}
    for index in range(width):
        bit = f"scan_out[{index}]"
        elements = []
        problem = None
        seen = set()
        while True:
            if bit in seen:
                problem = f"loop through {bit}"
                break
            seen.add(bit)
            driver = link.drivers.get(bit)
            if driver is None:
                problem = f"net {bit} has no driver"
                break
            if bit in link.doubles:
                problem = f"net {bit} has two drivers"
                break
            kind, where = driver
            if kind == "port":
                if where != f"scan_in[{index}]":
                    problem = f"reaches {where} instead of scan_in[{index}]"
                break
            if kind == "assign":
                bit = where
                continue
            instance = module.instances[kind]
            cell = base_cell(instance.cell)
            if BUFFER.match(cell):
                elements.append({"kind": "buffer", "name": instance.name})
                bit = link.net(instance, "A")
            elif INVERTER.match(cell):
                elements.append({"kind": "inverter", "name": instance.name})
                bit = link.net(instance, "A")
            elif SCAN_FLOP.match(cell) and where == "QN":
                elements.append({"kind": "flop", "name": instance.name,
                                 "clock": clock(instance)})
                bit = link.net(instance, "SI")
            elif LATCH.match(cell) and where == "Q":
                elements.append({"kind": "latch", "name": instance.name,
                                 "clock": clock(instance)})
                bit = link.net(instance, "D")
            elif instance.cell in blocks and where.startswith("scan_out["):
                inner = split_bit(where)[1]
                segment = blocks[instance.cell]["chains"][inner]
                if "broken" in segment:
                    problem = f"passes {instance.name}, whose chain {inner} is broken"
                    break
                elements.append({"kind": "block", "name": instance.name, "chain": inner,
                                 "length": segment["length"], "inverts": segment["inverts"],
                                 "clocks": segment["clocks"]})
                bit = link.net(instance, "scan_in", inner)
            else:
                problem = f"{bit} driven by {instance.cell} {instance.name}.{where}"
                break
            if bit is None:
                problem = f"{instance.name} has no scan input connected"
                break

        elements.reverse()
        chain = summarize(index, elements, problem, faults, first_stage_patterns)
        for element in elements:
            if element["kind"] in ("flop", "latch", "block"):
                key = (element["name"], element.get("chain"))
                if key in owner:
                    faults.append(f"{element['name']} is on chains {owner[key]} and {index}")
                owner[key] = index
        chains.append(chain)

    # Every scan flop on exactly one chain, shift enable from scan_en
    stray = 0
    for instance in module.instances.values():
        cell = base_cell(instance.cell)
        if SCAN_FLOP.match(cell):
            if (instance.name, None) not in owner:
                stray += 1
                if stray <= 5:
                    faults.append(f"scan flop {instance.name} is on no chain")
            root, inverted, problem = trace_to_port(link, link.net(instance, "SE"),
                                                    ("scan_en",), False)
            if problem or inverted:
                faults.append(f"SE of {instance.name}: {problem or 'inverted from scan_en'}")
    if stray > 5:
        faults.append(f"{stray} scan flops in all are on no chain")
    for block_name, block in blocks.items():
        for instance in module.instances.values():
            if instance.cell == block_name:
                for inner in range(len(block["chains"])):
                    if (instance.name, inner) not in owner:
                        faults.append(f"{instance.name} chain {inner} is on no chain")
    return chains, faults, link


def summarize(index, elements, problem, faults, first_stage_patterns):
    """Length, polarity, clocks and lockups of one traced chain."""
    chain = {"index": index, "length": 0, "inverts": 0, "lockups": [], "inverters": 0,
             "buffers": 0, "blocks": [], "clocks": [], "last_register": None,
             "flops": []}
    if problem:
        faults.append(f"chain {index}: {problem}")
        chain["broken"] = problem
        return chain
    previous_clock = None
    latch_since = None
    for element in elements:
        kind = element["kind"]
        if kind == "buffer":
            chain["buffers"] += 1
            continue
        if kind == "inverter":
            chain["inverters"] += 1
            chain["inverts"] ^= 1
            continue
        if kind == "latch":
            chain["lockups"].append({"name": element["name"], "after": chain["length"],
                                     "clock": element["clock"]})
            if previous_clock and element["clock"] != previous_clock:
                faults.append(f"chain {index}: lockup {element['name']} is clocked by "
                              f"{element['clock']}, the flop ahead of it by {previous_clock}")
            latch_since = element["name"]
            continue
        if kind == "flop":
            chain["flops"].append(element["name"])
            length, inverts = 1, 1
            runs = [[element["clock"], 1]]
        else:
            chain["blocks"].append({"name": element["name"], "chain": element["chain"],
                                    "length": element["length"]})
            length, inverts = element["length"], element["inverts"]
            runs = element["clocks"]
        first, last = runs[0][0], runs[-1][0]
        if previous_clock and first != previous_clock and latch_since is None:
            faults.append(f"chain {index}: {element['name']} on {first} follows a register "
                          f"on {previous_clock} with no lockup latch between")
        for clock_name, count in runs:
            if chain["clocks"] and chain["clocks"][-1][0] == clock_name:
                chain["clocks"][-1][1] += count
            else:
                chain["clocks"].append([clock_name, count])
        chain["length"] += length
        chain["inverts"] ^= inverts
        previous_clock = last
        latch_since = None
        chain["last_register"] = element["name"]
    if chain["length"] == 0:
        faults.append(f"chain {index}: holds no register")
    last = chain["last_register"]
    if last and any(pattern.match(last) for pattern in first_stage_patterns):
        faults.append(f"chain {index}: ends on the synchronizer first stage {last}")
    return chain


def snapshot(path, out_dir, name):
    """A copy of a netlist that the flow cannot rewrite under the run."""
    if not os.path.isfile(path):
        raise Refused(f"netlist {path} not found")
    copy = os.path.join(out_dir, name)
    shutil.copyfile(path, copy)
    return copy


def trace_design(netlist, blocks_given, masters, out_dir):
    """Traces the blocks first, then the netlist's top, which uses their chains."""
    children = rtl_instances(RTL_DIR)
    results = {}
    faults = []
    for name, path in blocks_given:
        copy = snapshot(path, out_dir, f"block_{name}.v")
        result = trace_file(path, copy, name, {}, masters, children)
        results[name] = result
        faults += [f"{name}: {fault}" for fault in result["faults"]]
    copy = snapshot(netlist, out_dir, "netlist.v")
    top = trace_file(netlist, copy, None, results, masters, children)
    faults += top["faults"]
    return top, results, faults


def trace_file(source, path, expect_top, blocks, masters, children):
    modules = read_netlist(path)
    tops = [name for name in modules if name not in masters and
            not any(i.cell == name for m in modules.values() for i in m.instances.values())]
    if expect_top:
        if expect_top not in modules:
            raise Refused(f"{source} does not define {expect_top}")
        tops = [expect_top]
    if len(tops) != 1:
        raise Refused(f"{source}: cannot tell the top module among {tops}")
    module = modules[tops[0]]
    for instance in module.instances.values():
        if instance.cell not in blocks and not CELL_SUFFIX.match(instance.cell) \
                and instance.cell not in masters:
            raise Refused(f"{source}: {instance.name} is a {instance.cell}, which has no model")
    local_masters = dict(masters)
    for name, block in blocks.items():
        local_masters[name] = block["ports"]

    paths = sync_paths(children, module.name, set(blocks))
    patterns = [first_stage_pattern(path) for path in paths]
    chains, faults, link = trace_module(module, local_masters, blocks, patterns)

    registers = [name for name, instance in module.instances.items()
                 if re.match(r"^(SDF|DFF)", base_cell(instance.cell))]
    first_stages = []
    for sync_path, pattern in zip(paths, patterns):
        matched = [name for name in registers if pattern.match(name)]
        if not matched:
            faults.append(f"synchronizer {'.'.join(sync_path)} has no first-stage register "
                          f"named in the netlist")
        first_stages += matched
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    return {"module": module.name, "netlist": source, "copy": path, "sha256": digest,
            "ports": module.ports, "port_order": module.port_order,
            "chains": chains, "faults": faults, "first_stages": sorted(first_stages),
            "scan_flops": sum(1 for i in module.instances.values()
                              if SCAN_FLOP.match(base_cell(i.cell))),
            "cells": sorted({i.cell for i in module.instances.values()})}


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def chain_line(chain):
    if "broken" in chain:
        return f"  {chain['index']:>5}  broken: {chain['broken']}"
    clocks = ", ".join(f"{name} {count}" for name, count in chain["clocks"])
    lockups = ", ".join(item["name"] for item in chain["lockups"]) or "-"
    end = chain["last_register"] or "-"
    return (f"  {chain['index']:>5}  {chain['length']:>6}  "
            f"{'inverted' if chain['inverts'] else 'true':<8}  {chain['inverters']:>4}  "
            f"{chain['buffers']:>5}  {lockups:<16}  {clocks:<28}  {end}")


def write_report(out_dir, top, blocks, faults):
    lines = []
    for result in list(blocks.values()) + [top]:
        lines += [f"{result['module']}: {result['netlist']}",
                  f"  sha256 {result['sha256']}",
                  f"  {result['scan_flops']} scan flops, "
                  f"{len(result['first_stages'])} synchronizer first stages",
                  f"  {'chain':>5}  {'length':>6}  {'polarity':<8}  {'inv':>4}  "
                  f"{'bufs':>5}  {'lockups':<16}  {'clocks in shift order':<28}  last register"]
        lines += [chain_line(chain) for chain in result["chains"]]
        lines.append("")
    lines += [f"FAULT {fault}" for fault in faults]
    lines.append(f"scan chains: {'FAIL' if faults else 'pass'}, "
                 f"{len(top['chains'])} chains of {top['module']}, {len(faults)} faults")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out_dir, "chains.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


def save_chains(out_dir, top, blocks, faults):
    record = {"top": top, "blocks": blocks, "faults": faults}
    with open(os.path.join(out_dir, "chains.json"), "w") as handle:
        json.dump(record, handle, indent=1)


# ----------------------------------------------------------------------------
# Bench inputs
# ----------------------------------------------------------------------------

def write_bench_include(out_dir, top, chains, margin):
    """Chain table and device instance for the shift testbench."""
    ports = top["ports"]
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(f"1'b{chain['inverts']}" for chain in chains)
    lines = [f"localparam int N_CHAINS = {len(chains)};",
             f"localparam int MARGIN = {margin};",
             f"localparam int CHAIN_LENGTH [N_CHAINS] = '{{{lengths}}};",
             f"localparam bit CHAIN_INVERTS [N_CHAINS] = '{{{inverts}}};"]
    with open(os.path.join(out_dir, "qsf_scan_chains.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    lines = [f"{top['module']} dut ("]
    connections = []
    for name in top["port_order"]:
        direction, msb, lsb = ports[name]
        if name in SCAN_CLOCKS or name in HELD_HIGH or name in ("scan_in", "scan_out"):
            connections.append(f"  .{name} ({name})")
        elif direction == "input":
            connections.append(f"  .{name} ('0)")
        else:
            connections.append(f"  .{name} ()")
    lines.append(",\n".join(connections))
    lines.append(");")
    missing = [name for name in SCAN_CLOCKS + HELD_HIGH + ("scan_in", "scan_out")
               if name not in ports]
    if missing:
        raise Refused(f"{top['module']} lacks the ports {', '.join(missing)}")
    with open(os.path.join(out_dir, "qsf_scan_dut.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_flavours(out_dir, cells, masters):
    """Low and super-low threshold cells as wrappers of the regular cell models.

    The platform ships models of the regular flavour alone, and the flavours
    share their logic, so each one used gets a module that instantiates it."""
    lines = []
    for cell in sorted(cells):
        match = CELL_SUFFIX.match(cell)
        if not match or match.group(2) == "R":
            continue
        regular = f"{match.group(1)}_ASAP7_75t_R"
        ports = masters[regular]
        names = list(ports)
        lines.append(f"module {cell} ({', '.join(names)});")
        for name in names:
            direction, msb, lsb = ports[name]
            span = f" [{msb}:{lsb}]" if msb is not None else ""
            lines.append(f"  {direction}{span} {name};")
        lines.append(f"  {regular} regular ({', '.join(f'.{n}({n})' for n in names)});")
        lines.append("endmodule")
    path = os.path.join(out_dir, "cell_flavours.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + "\n".join(lines) + "\n")
    return path


# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

def simulate(args, top, blocks, chains, cell_paths, masters):
    out_dir = args.out
    write_bench_include(out_dir, top, chains, args.margin)
    cells = set(top["cells"])
    for block in blocks.values():
        cells |= set(block["cells"])
    flavours = write_flavours(out_dir, cells, masters)
    netlists = [block["copy"] for block in blocks.values()] + [top["copy"]]
    sources = cell_paths + [flavours]
    if any("fakeram_256x64" in block["cells"] for block in list(blocks.values()) + [top]):
        sources.append(os.path.abspath(SRAM_MODEL))
    sources += [os.path.abspath(path) for path in netlists]
    sources.append(os.path.abspath(BENCH))
    file_list = os.path.join(out_dir, "files.f")
    with open(file_list, "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(out_dir)}\n")
        handle.write("\n".join(sources) + "\n")

    if "{files}" not in args.sim:
        raise Refused("the simulator command has no {files} for the file list")
    command = [word.replace("{files}", file_list) for word in shlex.split(args.sim)]
    command.append(f"+seed={args.seed}")
    log_path = os.path.join(out_dir, "shift.log")
    print(f"shift: {' '.join(command)}")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            status = f"could not start ({error})"
    seconds = time.time() - start
    with open(log_path) as log:
        text = log.read()
    lines = [line for line in text.splitlines() if line.startswith(("SCAN ", "chain "))]
    print("\n".join(lines))
    verdicts = re.findall(r"^SCAN SHIFT (PASS|FAIL)\b.*$", text, re.M)
    passed = status == 0 and verdicts == ["PASS"]
    if not passed:
        tail = "\n".join(text.splitlines()[-5:])
        print(f"shift: simulator ended with {status}, verdict {verdicts or 'none'}\n{tail}")
    print(f"shift: {'pass' if passed else 'FAIL'} in {seconds:.0f} s, log {log_path}")
    with open(os.path.join(out_dir, "shift.txt"), "w") as handle:
        handle.write("\n".join(lines) + f"\nshift: {'pass' if passed else 'FAIL'} "
                     f"in {seconds:.0f} s\n")
    return passed


# ----------------------------------------------------------------------------
# Damaged netlists
# ----------------------------------------------------------------------------

def set_pin(text, instance, pin, net):
    """Text with one scalar pin of one instance moved to another net."""
    name = re.escape(instance if re.fullmatch(r"[A-Za-z_]\w*", instance) else "\\" + instance)
    header = re.compile(r"(?m)^\s*\w+\s+" + name + r"\s+\(")
    match = header.search(text)
    if not match:
        raise Refused(f"instance {instance} not found in the text")
    end = text.index(";", match.end())
    body = text[match.end():end]
    pin_match = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    if not pin_match:
        raise Refused(f"{instance} has no pin {pin} in the text")
    old = pin_match.group(1)
    body = body[:pin_match.start(1)] + net + body[pin_match.end(1):]
    return text[:match.end()] + body + text[end:], old


def pin_net(text, instance, pin):
    _, net = set_pin(text, instance, pin, "")
    return net


def port_buffer(text, port):
    """The header of the buffer whose output is an output port."""
    at = text.find(f".Y({port})")
    headers = list(re.finditer(r"(?m)^\s*BUF\w*?_ASAP7_75t_(R|L|SL)\s+(\S+)\s+\(",
                               text[:max(at, 0)]))
    if at < 0 or not headers or ";" in text[headers[-1].end():at]:
        raise Refused(f"no buffer drives {port}")
    return headers[-1]


def damage(args):
    record = json.load(open(args.chains))
    with open(args.netlist) as handle:
        text = handle.read()
    chains = record["top"]["chains"]
    first_stages = record["top"]["first_stages"]
    if any("broken" in chain for chain in chains):
        raise Refused("the chains given are not whole")
    if args.kind == "swap":
        # Two flops halfway along chains 0 and 1 trade scan inputs.
        one = chains[0]["flops"][len(chains[0]["flops"]) // 2]
        two = chains[1]["flops"][len(chains[1]["flops"]) // 2]
        text, net_one = set_pin(text, one, "SI", "SWAP_PLACEHOLDER")
        text, net_two = set_pin(text, two, "SI", net_one)
        text, _ = set_pin(text, one, "SI", net_two)
        note = f"SI of {one} and {two} swapped"
    elif args.kind == "cut":
        # One flop's scan input left open.
        flop = chains[1]["flops"][len(chains[1]["flops"]) // 3]
        text, _ = set_pin(text, flop, "SI", "")
        note = f"SI of {flop} left open"
    elif args.kind == "skip":
        # Two flops of one chain trade scan inputs; the chain skips a loop.
        flops = chains[0]["flops"]
        one, two = flops[len(flops) // 4], flops[len(flops) // 4 + 10]
        text, net_one = set_pin(text, one, "SI", "SWAP_PLACEHOLDER")
        text, net_two = set_pin(text, two, "SI", net_one)
        text, _ = set_pin(text, one, "SI", net_two)
        note = f"SI of {one} and {two} swapped, ten flops off the chain"
    elif args.kind == "invert":
        # The buffer that drives scan_out[0] becomes an inverter: a whole
        # chain of the opposite polarity.
        header = port_buffer(text, "scan_out[0]")
        cell = f"INVx2_ASAP7_75t_{header.group(1)}"
        text = text[:header.start()] + f" {cell} {header.group(2)} (" + text[header.end():]
        note = f"{header.group(2)}, which drives scan_out[0], made an inverter"
    elif args.kind == "meta-last":
        # A synchronizer first stage moves to the end of its chain.
        chain = next((c for c in chains if any(f in first_stages for f in c["flops"])), None)
        if chain is None:
            raise Refused("no chain holds a synchronizer first stage")
        flops = chain["flops"]
        position = next(i for i, f in enumerate(flops) if f in first_stages)
        meta, after = flops[position], flops[position + 1]
        buffer = port_buffer(text, f"scan_out[{chain['index']}]").group(2)
        text, meta_in = set_pin(text, meta, "SI", "SWAP_PLACEHOLDER")
        text, _ = set_pin(text, after, "SI", meta_in)
        meta_out = pin_net(text, meta, "QN")
        text, last_out = set_pin(text, buffer, "A", meta_out)
        text, _ = set_pin(text, meta, "SI", last_out)
        note = f"{meta} moved to the end of chain {chain['index']}"
    elif args.kind == "truncate":
        text = text[:len(text) // 2]
        note = "second half of the netlist removed"
    elif args.kind == "slice-swap":
        # Two slices trade their first scan inputs at the top.
        pattern = re.compile(r"(qsf_slice\s+(u_slice\d)\s+\(.*?\.scan_in\(\{)([^,}]+),([^}]+)\}",
                             re.S)
        found = list(pattern.finditer(text))
        if len(found) < 2:
            raise Refused("fewer than two slices found")
        one, two = found[2], found[5]
        pieces = [text[:one.start(3)], two.group(3), text[one.end(3):two.start(3)],
                  one.group(3), text[two.end(3):]]
        text = "".join(pieces)
        note = f"scan_in[1] of {one.group(2)} and {two.group(2)} swapped"
    else:
        raise Refused(f"unknown damage {args.kind}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"damage: {note}, written to {args.out}")


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def parse_blocks(items):
    blocks = []
    for item in items or []:
        name, _, path = item.partition("=")
        if not path:
            raise Refused(f"--block takes NAME=NETLIST, not {item}")
        blocks.append((name, path))
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=("trace", "shift", "damage"))
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim")
    parser.add_argument("--expect")
    parser.add_argument("--chains")
    parser.add_argument("--kind")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        if args.command == "damage":
            damage(args)
            return 0
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise Refused("FLOW_HOME is not set, so the cell models cannot be found")
        masters, cell_paths = cell_library(flow_home)
        masters.update(read_directions(SRAM_MODEL))
        os.makedirs(args.out, exist_ok=True)
        start = time.time()
        top, blocks, faults = trace_design(args.netlist, parse_blocks(args.block), masters,
                                           args.out)
        write_report(args.out, top, blocks, faults)
        save_chains(args.out, top, blocks, faults)
        print(f"trace: {time.time() - start:.0f} s")
        if args.command == "trace":
            return 1 if faults else 0

        if not args.sim:
            raise Refused("shift needs --sim")
        if args.expect:
            # The damaged-netlist cases: the chains of the intact netlist are
            # the expectation, whatever the trace of this one found.
            expected = json.load(open(args.expect))["top"]["chains"]
            if any("broken" in chain for chain in expected):
                raise Refused(f"{args.expect} holds a broken chain")
            if len(expected) != len(top["chains"]):
                raise Refused(f"{args.expect} has {len(expected)} chains, the netlist "
                              f"{len(top['chains'])}")
            print(f"shift: expecting the chains of {args.expect}")
            return 0 if simulate(args, top, blocks, expected, cell_paths, masters) else 1
        if faults:
            print("shift: not run, the trace found faults")
            return 1
        return 0 if simulate(args, top, blocks, top["chains"], cell_paths, masters) else 1
    except Refused as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1
    except Exception:
        traceback.print_exc()
        print("scan_chains: crashed, so nothing was checked", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
