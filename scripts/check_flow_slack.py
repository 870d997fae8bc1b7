# ============================================================================
# check_flow_slack.py
# Flow slack against the pending list
# ============================================================================
#
# python3 scripts/check_flow_slack.py LEVEL STAGE_SUMMARY [PENDING]
# Negative setup slack at the flow period fails unless signoff/pending holds a
# row 'flow_slack_LEVEL'. A row with no miss under it fails too.

import re
import sys


def main(argv):
    if len(argv) < 3:
        print("usage: check_flow_slack.py LEVEL STAGE_SUMMARY [PENDING]")
        return 2
    level, summary = argv[1], argv[2]
    pending = argv[3] if len(argv) > 3 else "signoff/pending"
    try:
        text = open(summary).read()
    except OSError as error:
        print(f"FLOW SLACK FAIL {level}: {error}")
        return 1
    found = re.search(r"^Worst setup slack, flow period\s+(-?[\d.]+) ps", text, re.M)
    if not found:
        print(f"FLOW SLACK FAIL {level}: no worst slack line in {summary}")
        return 1
    slack = float(found.group(1))
    try:
        rows = [line.split()[0] for line in open(pending) if line.strip() and not line.startswith("#")]
    except OSError:
        rows = []
    listed = f"flow_slack_{level}" in rows
    if slack < 0 and not listed:
        print(f"FLOW SLACK FAIL {level}: {slack:.1f} ps, not listed in {pending}")
        return 1
    if slack >= 0 and listed:
        print(f"FLOW SLACK FAIL {level}: {slack:.1f} ps meets the period, so its pending row must go")
        return 1
    state = "listed as pending" if listed else "met"
    print(f"FLOW SLACK PASS {level}: {slack:.1f} ps ({state})")
    return 0


sys.exit(main(sys.argv))
