# ============================================================================
# late_slice_clock.py
# Top SPEF copy with one slice's clock wire made slow
# ============================================================================
#
# python3 scripts/late_slice_clock.py SPEF INSTANCE FACTOR OUT_SPEF
# The resistance of the wire segment that ends on the instance's clk pin is
# multiplied by FACTOR, so that slice's clock arrives late and nothing else
# in the netlist or SPEF changes.

import re
import sys


def main(argv):
    if len(argv) != 5:
        print("usage: late_slice_clock.py SPEF INSTANCE FACTOR OUT_SPEF")
        return 2
    spef, instance, factor, out_spef = argv[1], argv[2], float(argv[3]), argv[4]

    # The SPEF may name the instance through its name map
    lines = open(spef).read().split("\n")
    names = {instance}
    for line in lines:
        found = re.match(rf"^(\*\d+) {re.escape(instance)}$", line)
        if found:
            names.add(found.group(1))
    pin = re.compile(r"^(\d+ \S+ (?:" + "|".join(re.escape(f"{name}:clk") for name in names)
                     + r")) (\S+)$")

    changed = 0
    for index, line in enumerate(lines):
        found = pin.match(line)
        if found:
            lines[index] = f"{found.group(1)} {float(found.group(2)) * factor:g}"
            changed += 1
    if changed != 1:
        print(f"late_slice_clock: {changed} wire segments end on {instance}:clk in {spef}, expected 1")
        return 1
    open(out_spef, "w").write("\n".join(lines))
    print(f"late_slice_clock: the wire into {instance}/clk is {factor:g} times as resistive")
    return 0


sys.exit(main(sys.argv))
