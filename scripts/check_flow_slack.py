# ============================================================================
# check_flow_slack.py
# Flow figures against the pending list
# ============================================================================
#
# python3 scripts/check_flow_slack.py KEY SUMMARY LABEL [--count] [--pending FILE]
# The figure on the summary line LABEL fails when it is negative (a slack) or,
# with --count, above zero (a violation count), unless signoff/pending holds a
# row KEY. A row with no miss under it fails too.

import re
import sys


def main(argv):
    words = argv[1:]
    count = "--count" in words
    words = [word for word in words if word != "--count"]
    pending = "signoff/pending"
    if "--pending" in words:
        index = words.index("--pending")
        pending = words[index + 1]
        del words[index:index + 2]
    if len(words) != 3:
        print("usage: check_flow_slack.py KEY SUMMARY LABEL [--count] [--pending FILE]")
        return 2
    key, summary, label = words
    try:
        text = open(summary).read()
    except OSError as error:
        print(f"FLOW CHECK FAIL {key}: {error}")
        return 1
    found = re.search(rf"^{re.escape(label)}\s+(-?[\d.]+)", text, re.M)
    if not found:
        print(f"FLOW CHECK FAIL {key}: no line '{label}' in {summary}")
        return 1
    value = float(found.group(1))
    missed = value > 0 if count else value < 0
    try:
        rows = [line.split()[0] for line in open(pending) if line.strip() and not line.startswith("#")]
    except OSError:
        rows = []
    listed = key in rows
    if missed and not listed:
        print(f"FLOW CHECK FAIL {key}: {label} {value:g}, not listed in {pending}")
        return 1
    if not missed and listed:
        print(f"FLOW CHECK FAIL {key}: {label} {value:g} is met, so its pending row must go")
        return 1
    print(f"FLOW CHECK PASS {key}: {label} {value:g} ({'listed as pending' if listed else 'met'})")
    return 0


sys.exit(main(sys.argv))
