#!/usr/bin/env python3
# ============================================================================
# check_cell_drop.py
# Static drop at the top's own cells
# ============================================================================
#
# python3 scripts/check_cell_drop.py VOLTAGE_CSV SUPPLY_V LIMIT_PCT [--block PREFIX]...
#
# Reads the pin voltages that the sign-off drop analysis writes for one supply
# net and fails when any cell pin outside the named hardened blocks drops by
# more than LIMIT_PCT of the supply. A block's own drop comes from its own run.

import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("voltages")
parser.add_argument("supply", type=float)
parser.add_argument("limit_pct", type=float)
parser.add_argument("--block", action="append", default=[])
parser.add_argument("--net", required=True)
args = parser.parse_args()

columns = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
nominal = args.supply if args.net != "VSS" else 0.0
worst = None
cells = 0
blocks = 0

try:
    with open(args.voltages, newline="") as source:
        reader = csv.DictReader(source)
        if reader.fieldnames != columns:
            sys.exit(f"CELL DROP FAIL {args.net}: unexpected columns {reader.fieldnames} in {args.voltages}")
        for line, row in enumerate(reader, start=2):
            try:
                voltage = float(row["Voltage"])
            except (TypeError, ValueError):
                sys.exit(f"CELL DROP FAIL {args.net}: unreadable voltage on line {line} of {args.voltages}")
            if any(row["Instance"].startswith(prefix) for prefix in args.block):
                blocks += 1
                continue
            cells += 1
            drop = abs(voltage - nominal)
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["X location"], row["Y location"])
except OSError as error:
    sys.exit(f"CELL DROP FAIL {args.net}: {error}")

if worst is None or blocks == 0:
    sys.exit(f"CELL DROP FAIL {args.net}: {cells} cell pins and {blocks} block pins in {args.voltages}")

drop, instance, x, y = worst
percent = 100.0 * drop / args.supply
verdict = "PASS" if percent <= args.limit_pct else "FAIL"
print(f"CELL DROP {verdict} {args.net}: {drop * 1e3:.2f} mV, {percent:.2f}% of {args.supply:.2f} V "
      f"(at most {args.limit_pct}%) at {instance} ({x}, {y}); {cells} cell pins, {blocks} block pins left out")
sys.exit(0 if verdict == "PASS" else 1)
