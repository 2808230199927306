#!/usr/bin/env python3
# ============================================================================
# slvt_share.py  SLVT share of the cells in a netlist
# ============================================================================
"""Counts ASAP7 standard cells by threshold flavour in a gate netlist and
fails when SLVT cells exceed the budget (28% of cells at each level).

usage: slvt_share.py NETLIST.v [--limit 0.28]
"""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\\?\S+\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=0.28)
    args = parser.parse_args()
    try:
        with open(args.netlist) as netlist:
            text = netlist.read()
    except OSError as error:
        print(f"slvt_share: {error}")
        return 2

    counts = {"R": 0, "L": 0, "SL": 0}
    for cell, flavour in CELL.findall(text):
        if not cell.startswith(PHYSICAL):
            counts[flavour] += 1
    total = sum(counts.values())
    if not total:
        print(f"slvt_share: no ASAP7 cell in {args.netlist}")
        return 2
    share = counts["SL"] / total
    print(f"cells {total}  RVT {counts['R']}  LVT {counts['L']}  SLVT {counts['SL']}  "
          f"SLVT share {100 * share:.1f}% (limit {100 * args.limit:.0f}%)")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
