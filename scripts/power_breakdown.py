#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Power by cell group from sign-off's instance table
# ============================================================================
#
# python3 scripts/power_breakdown.py INSTANCES.tsv [--macro NAME=MW ...] [--skip PREFIX ...]
#
# Each --macro adds MW to every instance of that master, as the [power]
# macro_mw setting of sign-off does.

import sys

GROUPS = [
    ("SRAM macros", ("fakeram",)),
    ("Clock gates", ("ICG",)),
    ("Registers", ("SDF", "DFF", "DHL", "DLL", "ASYNC")),
    ("Buffers and inverters", ("BUF", "INV", "CKINV", "HB")),
    ("Fill, taps and decap", ("FILLER", "TAP", "DECAP")),
]


def group_of(cell):
    for name, prefixes in GROUPS:
        if cell.startswith(prefixes):
            return name
    return "Logic"


def main(argv):
    if len(argv) < 2:
        print("usage: power_breakdown.py INSTANCES.tsv [--macro NAME=MW ...] [--skip PREFIX ...]")
        return 2
    path = argv[1]
    added = {}
    skipped = []
    words = argv[2:]
    while words:
        flag = words.pop(0)
        if not words:
            print(f"power_breakdown: {flag} needs a value")
            return 2
        value = words.pop(0)
        if flag == "--macro":
            name, milliwatts = value.split("=")
            added[name] = float(milliwatts)
        elif flag == "--skip":
            skipped.append(value)
        else:
            print(f"power_breakdown: unknown option {flag}")
            return 2

    sums = {}
    counts = {}
    macro_counts = {name: 0 for name in added}
    rows = 0
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            print(f"power_breakdown: {path} has columns {header}, expected {expected}")
            return 1
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                print(f"power_breakdown: {path}:{number}: {len(fields)} fields")
                return 1
            instance, cell = fields[0], fields[1]
            if any(instance.startswith(prefix) for prefix in skipped):
                continue
            try:
                internal, switching, leakage, total = (float(value) * 1000 for value in fields[2:])
            except ValueError:
                print(f"power_breakdown: {path}:{number}: unreadable figure")
                return 1
            group = group_of(cell)
            entry = sums.setdefault(group, [0.0, 0.0, 0.0, 0.0])
            for index, value in enumerate((internal, switching, leakage, total)):
                entry[index] += value
            counts[group] = counts.get(group, 0) + 1
            for name in added:
                if cell == name:
                    macro_counts[name] += 1
            rows += 1
    if rows == 0:
        print(f"power_breakdown: no instances in {path}")
        return 1

    print(f"{'Group':<34} {'Cells':>8} {'Internal':>10} {'Switching':>10} {'Leakage':>10} {'Total':>10}")
    order = [name for name, _ in GROUPS[:4]] + ["Logic", GROUPS[4][0]]
    grand = 0.0
    cells_total = [0.0, 0.0, 0.0, 0.0]
    for group in order:
        if group not in sums:
            continue
        internal, switching, leakage, total = sums[group]
        print(f"{group:<34} {counts[group]:>8} {internal:>10.2f} {switching:>10.2f} {leakage:>10.3f} {total:>10.2f}")
        grand += total
        if group != "SRAM macros":
            for index, value in enumerate(sums[group]):
                cells_total[index] += value
    print(f"{'Standard cells':<34} {'':>8} {cells_total[0]:>10.2f} {cells_total[1]:>10.2f} "
          f"{cells_total[2]:>10.3f} {cells_total[3]:>10.2f}")
    for name, milliwatts in added.items():
        extra = milliwatts * macro_counts[name]
        print(f"{'Added for ' + name:<34} {macro_counts[name]:>8} {'':>10} {'':>10} {'':>10} {extra:>10.2f}")
        grand += extra
    print(f"{'Total':<34} {'':>8} {'':>10} {'':>10} {'':>10} {grand:>10.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
