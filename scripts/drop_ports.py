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

for port in args.port:
    name = re.escape(port)
    count = 0

    # Header list
    text, found = re.subn(r"(\(|,)\s*" + name + r"\s*(?=[,)])", r"\1", text, count=1)
    count += found
    text = re.sub(r"\(\s*,", "(", text, count=1)
    text = re.sub(r",\s*\)\s*;", ");", text, count=1)

    # Declaration and its drivers
    text, found = re.subn(r"^\s*output\s+(\[[^\]]+\]\s*)?" + name + r"\s*;\n", "", text, flags=re.M)
    count += found
    text, found = re.subn(r"^\s*assign\s+" + name + r"(\[\d+\])?\s*=[^;]*;\n", "", text, flags=re.M)
    count += found

    if count < 2:
        sys.exit(f"drop_ports: output {port} not found in {args.netlist}")

with open(args.copy, "w") as copy:
    copy.write(text)
