#!/usr/bin/env python3
# ============================================================================
# drop_ports.py
# Copy of a flat netlist without some outputs
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, flags=re.M | re.S)
if not header:
    sys.exit(f"drop_ports: no module header in {args.netlist}")
ports = [port.strip() for port in header.group(1).split(",")]

for port in args.port:
    if port not in ports:
        sys.exit(f"drop_ports: {args.netlist} has no port {port}")
    ports.remove(port)

    # The declaration stays as a wire, so the port's drivers need no change.
    text, found = re.subn(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;",
                          r"\1wire\2 " + port + ";", text, count=1, flags=re.M)
    if found != 1:
        sys.exit(f"drop_ports: {port} is not an output of {args.netlist}")

text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

with open(args.copy, "w") as copy:
    copy.write(text)
