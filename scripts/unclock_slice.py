# ============================================================================
# unclock_slice.py
# Top netlist and SPEF copies with one slice unclocked
# ============================================================================
#
# python3 scripts/unclock_slice.py NETLIST SPEF INSTANCE OUT_NETLIST OUT_SPEF
# The instance's clk pin is tied low in the netlist copy, and its node leaves
# the SPEF copy, so that both still agree and only the clock is missing.

import re
import sys


def main(argv):
    if len(argv) != 6:
        print("usage: unclock_slice.py NETLIST SPEF INSTANCE OUT_NETLIST OUT_SPEF")
        return 2
    netlist, spef, instance, out_netlist, out_spef = argv[1:]

    text = open(netlist).read()
    text, count = re.subn(rf"^(\s*dof_slice\s+{re.escape(instance)}\s*\(\s*\.clk\()[^)]*\)",
                          r"\g<1>1'b0)", text, count=1, flags=re.M)
    if count != 1:
        print(f"unclock_slice: no clk connection of {instance} in {netlist}")
        return 1
    open(out_netlist, "w").write(text)

    # The SPEF may name the instance through its name map
    names = {instance}
    lines = open(spef).read().split("\n")
    for line in lines:
        found = re.match(rf"^(\*\d+) {re.escape(instance)}$", line)
        if found:
            names.add(found.group(1))
    node = re.compile("|".join(re.escape(f"{name}:clk") for name in names) + r"(\s|$)")
    kept = [line for line in lines if not node.search(line)]
    removed = len(lines) - len(kept)
    if removed == 0:
        print(f"unclock_slice: no node of {instance}:clk in {spef}")
        return 1
    open(out_spef, "w").write("\n".join(kept))
    print(f"unclock_slice: {instance}/clk tied low, {removed} SPEF lines removed")
    return 0


sys.exit(main(sys.argv))
