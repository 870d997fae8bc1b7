#!/usr/bin/env python3
# ============================================================================
# break_scan_chain.py
# Netlist copy with one scan link cut or swapped
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("report")
parser.add_argument("copy")
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("--position", type=int, required=True)
parser.add_argument("--mode", choices=["cut", "swap"], required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Flops of the chain in shift order
# ----------------------------------------------------------------------------

order = {}
with open(args.report) as report:
    for line in report:
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and fields[1].isdigit():
            if int(fields[0]) == args.chain:
                order[int(fields[1])] = fields[2]

# A swap ties the SI pins of two flops two apart: the pair between them
# closes into a loop and the chain loses two stages.
positions = [args.position] if args.mode == "cut" else [args.position, args.position + 2]
if any(position not in order for position in positions):
    sys.exit(f"break_scan_chain: chain {args.chain} has no flop at {positions}")

with open(args.netlist) as source:
    text = source.read()

# ----------------------------------------------------------------------------
# SI connections
# ----------------------------------------------------------------------------

def si_match(name):
    escaped = re.escape(name)
    pattern = r"(?:\\" + escaped + r" |" + escaped + r")\s*\([^;]*?\.SI\(([^()]*)\)"
    found = re.search(pattern, text)
    if not found:
        sys.exit(f"break_scan_chain: no SI pin on {name}")
    return found

matches = [si_match(order[position]) for position in positions]
if args.mode == "cut":
    replacements = ["1'b0"]
else:
    replacements = [matches[1].group(1), matches[0].group(1)]

# Replace from the end of the file so earlier offsets stay valid.
for found, net in sorted(zip(matches, replacements), key=lambda pair: -pair[0].start(1)):
    text = text[:found.start(1)] + net + text[found.end(1):]

with open(args.copy, "w") as copy:
    copy.write(text)

for position, found, net in zip(positions, matches, replacements):
    print(f"chain {args.chain} position {position} {order[position]}: SI {found.group(1)} -> {net}")
