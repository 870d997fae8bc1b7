# ============================================================================
# b0_check.py
# B0 round limits against the A0 layout
# ============================================================================
#
# python3 scripts/b0_check.py CHECK A0_DEF ROUND_DEF
# CHECK is touch, clock, slvt or supply. The rules are those of the
# specification's B0 section. Exit 0 passes, 1 fails, 2 could not judge.

import re
import sys

PHYSICAL = re.compile(r"(FILLER|TAPCELL)")
FLOP = re.compile(r"(SDF|DFF|DHL|DLL|ICG|ASYNC)")
SINK = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC|fakeram|dof_slice)")
TOUCH_SHARE = 0.05
SLVT_SHARE = 0.32


class Layout:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.clock_nets = {}
        self.supply = []
        section = None
        statement = []
        with open(path) as text:
            for line in text:
                head = line.split(None, 1)[0] if line.strip() else ""
                if head in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                    section = head
                    continue
                if head == "END" and section and line.split()[1:2] == [section]:
                    section = None
                    continue
                if section == "SPECIALNETS":
                    self.supply.append(line.rstrip())
                elif section in ("COMPONENTS", "NETS"):
                    statement.append(line.strip())
                    if line.rstrip().endswith(";"):
                        self.take(section, " ".join(statement))
                        statement = []
        if not self.cells:
            raise ValueError(f"{path} has no components")

    def take(self, section, statement):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise ValueError(f"{self.path}: unread statement '{statement[:60]}'")
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|UNPLACED)\s*(\(\s*\S+\s+\S+\s*\)\s*\S+)?", statement)
            self.cells[words[1]] = (words[2], place.group(0) if place else "")
            return
        if "+ USE CLOCK" not in statement:
            return
        pins = statement.split(" + ", 1)[0]
        self.clock_nets[words[1]] = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins))

    def logic(self):
        return {name: cell for name, cell in self.cells.items() if not PHYSICAL.match(cell[0])}


def touch(a0, round_):
    before = a0.logic()
    after = round_.logic()
    added = set(after) - set(before)
    removed = set(before) - set(after)
    changed = {name for name in set(before) & set(after) if before[name] != after[name]}
    touched = len(added) + len(removed) + len(changed)
    limit = int(TOUCH_SHARE * len(before))
    detail = (f"{touched} of {len(before)} instances touched ({len(added)} added, {len(removed)} removed, "
              f"{len(changed)} resized or moved), limit {limit}")
    return touched <= limit, detail


def clock(a0, round_):
    before = a0.logic()
    after = round_.logic()
    flops_before = {name for name, cell in before.items() if FLOP.match(cell[0])}
    flops_after = {name for name, cell in after.items() if FLOP.match(cell[0])}
    new_flops = sorted(flops_after - flops_before)
    if new_flops:
        return False, f"{len(new_flops)} flops added, first {new_flops[0]}"
    if not a0.clock_nets:
        raise ValueError(f"{a0.path} has no clock nets")
    if set(a0.clock_nets) != set(round_.clock_nets):
        differ = sorted(set(a0.clock_nets) ^ set(round_.clock_nets))
        return False, f"clock nets differ, first {differ[0]}"
    tree_cells = set()
    for net, pins in a0.clock_nets.items():
        if pins != round_.clock_nets[net]:
            return False, f"sinks or drivers of clock net {net} changed"
        tree_cells.update(inst for inst, _ in pins if inst != "PIN" and not SINK.match(before.get(inst, ("",))[0]))
    for inst in sorted(tree_cells):
        if inst in before and before[inst] != after.get(inst):
            return False, f"clock tree cell {inst} changed: {before[inst]} to {after.get(inst)}"
    return True, (f"no flop added ({len(flops_after)} flops), {len(a0.clock_nets)} clock nets "
                  f"and {len(tree_cells)} tree cells unchanged")


def slvt(a0, round_):
    cells = [cell[0] for cell in round_.logic().values() if "_ASAP7_75t_" in cell[0]]
    if not cells:
        raise ValueError(f"{round_.path} has no standard cells")
    share = sum(master.endswith("_ASAP7_75t_SL") for master in cells) / len(cells)
    return share <= SLVT_SHARE, f"SLVT {100 * share:.1f}% of {len(cells)} standard cells, limit {100 * SLVT_SHARE:.0f}%"


def supply(a0, round_):
    if not a0.supply:
        raise ValueError(f"{a0.path} has no supply nets")
    if a0.supply != round_.supply:
        for number, (old, new) in enumerate(zip(a0.supply, round_.supply)):
            if old != new:
                return False, f"supply wiring differs at line {number + 1} of SPECIALNETS: '{new.strip()[:60]}'"
        return False, f"supply wiring has {len(round_.supply)} lines against {len(a0.supply)}"
    return True, f"supply wiring unchanged ({len(a0.supply)} lines)"


CHECKS = {"touch": touch, "clock": clock, "slvt": slvt, "supply": supply}


def main(argv):
    if len(argv) != 4 or argv[1] not in CHECKS:
        print("usage: b0_check.py touch|clock|slvt|supply A0_DEF ROUND_DEF")
        return 2
    name = argv[1]
    try:
        passed, detail = CHECKS[name](Layout(argv[2]), Layout(argv[3]))
    except (OSError, ValueError, IndexError) as error:
        print(f"B0 CHECK FAIL {name}: {error}")
        return 2
    print(f"B0 CHECK {'PASS' if passed else 'FAIL'} {name}: {detail}")
    return 0 if passed else 1


sys.exit(main(sys.argv))
