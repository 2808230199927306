#!/usr/bin/env python3
# ============================================================================
# qsf_top_gate_cells.py  LVT and SLVT cells as wrappers of RVT models
# ============================================================================
"""Write a Verilog file in which every RVT cell model of the given files
gets an LVT (_L) and an SLVT (_SL) twin that instantiates it.

The platform ships behavioural models of the RVT cells only, and the layout
netlists mix all three flavours. Zero-delay logic is the same in each.
"""

import argparse
import re
import sys

RVT_SUFFIX = "_ASAP7_75t_R"
FLAVOURS   = ("_ASAP7_75t_L", "_ASAP7_75t_SL")

MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
PORT   = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?([^;]+);", re.M)


def cells(text):
    for match in MODULE.finditer(text):
        name, header, body = match.group(1), match.group(2) or "", match.group(3)
        if not name.endswith(RVT_SUFFIX):
            continue
        order = [port.strip() for port in header.split(",") if port.strip()]
        direction = {}
        for declared in PORT.finditer(body):
            for port in declared.group(2).split(","):
                direction[port.strip()] = declared.group(1)
        missing = [port for port in order if port not in direction]
        if missing:
            sys.exit(f"{name}: no direction for {', '.join(missing)}")
        yield name[: -len(RVT_SUFFIX)], order, direction


def wrapper(base, flavour, order, direction):
    lines = [f"module {base}{flavour} ({', '.join(order)});"]
    lines += [f"  {direction[port]} {port};" for port in order]
    if order:
        pins = ", ".join(f".{port}({port})" for port in order)
        lines.append(f"  {base}{RVT_SUFFIX} rvt ({pins});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("models", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    seen = {}
    for path in args.models:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for base, order, direction in cells(handle.read()):
                seen.setdefault(base, (order, direction))
    if not seen:
        sys.exit("no RVT cell models found")

    blocks = ["`timescale 1ns/1ps", ""]
    for base in sorted(seen):
        order, direction = seen[base]
        for flavour in FLAVOURS:
            blocks += [wrapper(base, flavour, order, direction), ""]
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(blocks))
    print(f"{len(seen)} cells, {len(seen) * len(FLAVOURS)} wrappers in {args.output}")


if __name__ == "__main__":
    main()
