#!/usr/bin/env python3
# ============================================================================
# strip_ports.py  Netlist copy without the named output ports
# ============================================================================
"""Turns the named output ports of the top module into plain wires.

usage: strip_ports.py NETLIST TOP PORT... > COPY
"""

import re
import sys


def strip(text, top, ports):
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        raise SystemExit(f"strip_ports: no module {top}")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]

    header_end = body.index(";") + 1
    header = body[:header_end]
    for port in ports:
        header, count = re.subn(r"\s*\b%s\b\s*,|,\s*\b%s\b(?=\s*\))" % (port, port), "", header, count=1)
        if not count:
            raise SystemExit(f"strip_ports: {port} is not a port of {top}")
    rest = body[header_end:]
    for port in ports:
        rest, count = re.subn(r"\boutput\b(\s*(\[[^\]]*\])?\s*)\b%s\s*;" % port, r"wire\1%s;" % port, rest, count=1)
        if not count:
            raise SystemExit(f"strip_ports: {port} is not an output of {top}")
    return text[:start.start()] + header + rest + text[end:]


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    with open(sys.argv[1]) as netlist:
        text = netlist.read()
    sys.stdout.write(strip(text, sys.argv[2], sys.argv[3:]))


if __name__ == "__main__":
    main()
