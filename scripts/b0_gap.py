# ============================================================================
# b0_gap.py
# B0 timing gap of a level by mode and corner
# ============================================================================
#
# python3 scripts/b0_gap.py calibrate SUMMARY SLACK_PS [FIGURE]
# python3 scripts/b0_gap.py report FOLDER A0_DEF REPORT

import csv
import re
import sys
from collections import defaultdict

SESSIONS = [("func", "SS"), ("func", "TT"), ("func", "FF"),
            ("shift", "SS"), ("shift", "TT"), ("shift", "FF")]
TOUCH_SHARE = 0.05


def figure(text, label):
    found = re.search(rf"^{re.escape(label)}\s+(-?[\d.]+)", text, re.M)
    if not found:
        raise ValueError(f"no line '{label}'")
    return float(found.group(1))


def a0_instances(def_path):
    """Standard cells and macros of the A0 layout, fill and taps aside."""
    count = 0
    inside = False
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if found and not re.match(r"(FILLER|TAPCELL)", found.group(1)):
                    count += 1
    if count == 0:
        raise ValueError(f"no components in {def_path}")
    return count


def read_rows(path):
    with open(path) as table:
        return list(csv.DictReader(table, delimiter="\t"))


def calibrate(summary, expected, label="Worst setup slack, func SS"):
    try:
        slack = figure(open(summary).read(), label)
    except (OSError, ValueError) as error:
        print(f"B0 CALIBRATION FAIL: {error}")
        return 1
    verdict = "FAIL" if abs(slack - expected) > 1.0 else "PASS"
    print(f"B0 CALIBRATION {verdict}: {label} {slack:+.1f} ps against sign-off's {expected:+.1f} ps")
    return 1 if verdict == "FAIL" else 0


def report(folder, def_path, out_path):
    lines = []
    cells = defaultdict(set)
    groups = defaultdict(lambda: [0, 0.0])
    aims = {}
    try:
        instances = a0_instances(def_path)
        lines.append(f"B0 timing at 675 ps in {folder}, sign-off parasitics and constraints")
        lines.append("")
        lines.append(f"{'Mode':6} {'Corner':6} {'Setup WNS':>10} {'TNS':>10} {'Failing':>8}"
                     f" {'Hold WNS':>10} {'TNS':>10} {'Failing':>8}")
        for mode, corner in SESSIONS:
            session = f"{folder}/{mode}_{corner}"
            text = open(f"{session}/summary.rpt").read()
            row = [mode, corner]
            for side in ("setup", "hold"):
                row += [figure(text, f"Worst {side} slack, {mode} {corner}"),
                        figure(text, f"Total negative {side} slack, {mode} {corner}"),
                        int(figure(text, f"Failing {side} endpoints, {mode} {corner}"))]
                aims[side] = re.search(rf"^Endpoints under the {side} aim, (\d+) ps", text, re.M).group(1)
                for end in read_rows(f"{session}/{side}_endpoints.tsv"):
                    key = (side, end["start_kind"], end["end_kind"], end["unit"])
                    group = groups[key]
                    if group[0] == 0 or float(end["slack_ps"]) < group[1]:
                        group[1] = float(end["slack_ps"])
                    group[0] += 1
                for cell in read_rows(f"{session}/{side}_cells.tsv"):
                    cells[side].add(cell["instance"])
            lines.append(f"{row[0]:6} {row[1]:6} {row[2]:10.1f} {row[3]:10.1f} {row[4]:8d}"
                         f" {row[5]:10.1f} {row[6]:10.1f} {row[7]:8d}")
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"B0 GAP FAIL: {error}")
        return 1

    lines.append("")
    lines.append(f"Endpoints under the round's aims (setup {aims['setup']} ps, hold {aims['hold']} ps) by kind,")
    lines.append("over all sessions, an endpoint once a session")
    lines.append("")
    lines.append(f"{'Side':6} {'From':9} {'To':9} {'Unit of the endpoint':44} {'Endpoints':>9} {'Worst':>8}")
    for key in sorted(groups, key=lambda key: (key[0], groups[key][1])):
        side, start, end, unit = key
        count, worst = groups[key]
        lines.append(f"{side:6} {start:9} {end:9} {unit:44} {count:9d} {worst:8.1f}")

    touched = cells["setup"] | cells["hold"]
    limit = int(TOUCH_SHARE * instances)
    lines.append("")
    lines.append(f"{'A0 instances (cells and macros, fill and taps aside)':56} {instances:8d}")
    lines.append(f"{'Touch limit, 5% of them':56} {limit:8d}")
    lines.append(f"{'Cells on setup paths under the aim':56} {len(cells['setup']):8d}")
    lines.append(f"{'Cells on hold paths under the aim':56} {len(cells['hold']):8d}")
    lines.append(f"{'Cells on any of these paths':56} {len(touched):8d}")
    text = "\n".join(lines) + "\n"
    with open(out_path, "w") as out:
        out.write(text)
    with open(out_path.replace(".rpt", "_cells.txt"), "w") as out:
        out.write("\n".join(sorted(touched)) + ("\n" if touched else ""))
    print(text, end="")
    return 0


def main(argv):
    if len(argv) in (4, 5) and argv[1] == "calibrate":
        return calibrate(argv[2], float(argv[3]), *argv[4:])
    if len(argv) == 5 and argv[1] == "report":
        return report(argv[2], argv[3], argv[4])
    print("usage: b0_gap.py calibrate SUMMARY SLACK_PS [FIGURE] | report FOLDER A0_DEF REPORT")
    return 2


sys.exit(main(sys.argv))
