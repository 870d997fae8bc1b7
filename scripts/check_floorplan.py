# ============================================================================
# check_floorplan.py
# Placed layout against the floorplan and scan plan
# ============================================================================
#
# Run inside OpenROAD's Python:
#   openroad -python -exit scripts/check_floorplan.py -- LEVEL DEF --part SETTINGS [--stage floorplan|place]
# LEVEL is a sign-off name of the part whose settings file is given. Exit
# status 0 only when every rule holds. A rule that cannot be evaluated fails.

import fnmatch
import math
import os
import re
import subprocess
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# ----------------------------------------------------------------------------
# Plan figures
# ----------------------------------------------------------------------------

PLACED_UTIL_MAX   = 0.80
MACRO_FLUSH_UM    = 1.0
PIN_CHANNEL_UM    = (10.0, 14.0)
BAND_PERIOD_UM    = 7.0
BAND_SHARE        = 1.0 / 3.0
CHANNEL_SLACK_UM  = 0.5
SLICE_TOP_LAYER   = "M6"
TOP_TOP_LAYER     = "M7"
SCAN_CHAINS       = {"slice": 4, "top": 28}
TOP_PIN_SIDES     = [("s_axis_*", "west"), ("rst_n", "west"), ("clk", "south"), ("m_axis_*", "east"),
                     ("scan_*", "south")]

# The part's figures that the rules read, each a list of its Tcl words
PART_FIGURES = ("slice_level", "top_level", "slice_macros", "pipeline_edges", "slice_pin_edges",
                "slice_columns", "slice_rows", "channel", "check_slice_aspect", "check_slice_utilization")


def read_part(path):
    """The part's figures, as tclsh reads its settings file."""
    script = f"source {{{path}}}\n"
    script += "foreach name {%s} {puts \"$name\\t[join [set $name] \\t]\"}\n" % " ".join(PART_FIGURES)
    result = subprocess.run(["tclsh", "/dev/stdin"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(result.stderr.strip() or result.stdout.strip())
    figures = {}
    for line in result.stdout.splitlines():
        name, *words = line.split("\t")
        figures[name] = words
    return figures


class Report:

    def __init__(self):
        self.failed = 0

    def check(self, ok, name, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {name:28s} {detail}")
        if not ok:
            self.failed += 1


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def load(def_path, extra_lefs):
    db = odb.dbDatabase.create()
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(os.path.join(PLATFORM, "lef", name) for name in os.listdir(os.path.join(PLATFORM, "lef"))
                   if name.startswith("asap7sc7p5t_28") or name == "fakeram_256x128.lef")
    lefs += extra_lefs
    for path in lefs:
        odb.read_lef(db, path)
    odb.read_def(db.getTech(), def_path)
    block = db.getChip().getBlock()
    return db, block


def port_side(block, bterm):
    die = block.getDieArea()
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    x = (boxes[0].xMin() + boxes[0].xMax()) / 2
    y = (boxes[0].yMin() + boxes[0].yMax()) / 2
    distance = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distance, key=distance.get), y


def check_pins(report, block, sides):
    wrong = []
    unplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        wanted = next((side for pattern, side in sides if fnmatch.fnmatchcase(name, pattern)), None)
        found = port_side(block, bterm)
        if found is None:
            unplaced.append(name)
        elif wanted is None or found[0] != wanted:
            wrong.append(f"{name}:{found[0]}")
    report.check(not unplaced, "pins placed", f"{len(unplaced)} unplaced {unplaced[:4]}")
    report.check(not wrong, "pin sides", f"{len(wrong)} on a wrong side {wrong[:6]}")


def m6_bands(report, block, core_height_span):
    tech_layer = block.getTech().findLayer("M6")
    bands = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() == tech_layer:
            bands.append((um(block, box.yMin()), um(block, box.yMax()), um(block, box.xMin()), um(block, box.xMax())))
    report.check(bool(bands), "M6 bands present", f"{len(bands)} M6 blockages")
    if not bands:
        return
    low, high = core_height_span
    die = block.getDieArea()
    width = um(block, die.xMax() - die.xMin())
    full = [band for band in bands if band[3] - band[2] >= 0.95 * width]
    report.check(len(full) == len(bands), "M6 bands span the width", f"{len(full)} of {len(bands)}")
    covered = sorted((band[0], band[1]) for band in full)
    worst_share = 1.0
    windows = 0
    start = low
    while start + BAND_PERIOD_UM <= high + 1e-6:
        end = start + BAND_PERIOD_UM
        blocked = sum(max(0.0, min(end, top) - max(start, bottom)) for bottom, top in covered)
        worst_share = min(worst_share, blocked / BAND_PERIOD_UM)
        windows += 1
        start += BAND_PERIOD_UM
    report.check(windows > 0 and worst_share >= BAND_SHARE - 0.03, "M6 band share per 7 um",
                 f"worst {worst_share:.2f} over {windows} windows, plan {BAND_SHARE:.2f}")
    straps = 0
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.getTechLayer() != tech_layer:
                    continue
                bottom, top = um(block, shape.yMin()), um(block, shape.yMax())
                if any(bottom < high_band and top > low_band for low_band, high_band in covered):
                    straps += 1
    report.check(straps == 0, "M6 bands free of straps", f"{straps} M6 supply shapes inside bands")


def utilization(block):
    core = block.getCoreArea()
    core_area = um(block, core.xMax() - core.xMin()) * um(block, core.yMax() - core.yMin())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += um(block, master.getWidth()) * um(block, master.getHeight())
    return used / core_area


def check_slice_macros(report, block, part):
    core = block.getCoreArea()
    core_top = um(block, core.yMax())
    core_bottom = um(block, core.yMin())
    expected = int(part["slice_macros"][0])
    edges = part["pipeline_edges"]
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"]
    report.check(len(macros) == expected, "macro count", f"{len(macros)} of {expected}")
    wrong = []
    blocks = {}
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        orient = inst.getOrient()
        north = abs(um(block, box.yMax()) - core_top) <= MACRO_FLUSH_UM
        south = abs(um(block, box.yMin()) - core_bottom) <= MACRO_FLUSH_UM
        bank = re.search(r"g_bank\D{0,3}(\d)", name)
        pipe = re.search(r"u_pipe(\d)", name)
        if not (north or south):
            wrong.append(f"{name}: not flush with a core edge")
            continue
        if north and orient not in ("R0", "MY"):
            wrong.append(f"{name}: north row in {orient}")
        if south and orient not in ("MX", "R180"):
            wrong.append(f"{name}: south row in {orient}")
        if bank is None or pipe is None:
            wrong.append(f"{name}: bank or pipeline not in its name")
            continue
        row_parity = int(bank.group(1)) >> 1
        if north != (row_parity == 0):
            wrong.append(f"{name}: bank {bank.group(1)} in the {'north' if north else 'south'} row")
        low, high = blocks.get(int(pipe.group(1)), (math.inf, -math.inf))
        blocks[int(pipe.group(1))] = (min(low, um(block, box.xMin())), max(high, um(block, box.xMax())))

    # Each pipeline's block stands flush with its own core edge, apart from the others
    for index, (low, high) in sorted(blocks.items()):
        edge = edges[index] if index < len(edges) else None
        if edge == "west" and abs(low - um(block, core.xMin())) <= MACRO_FLUSH_UM:
            continue
        if edge == "east" and abs(high - um(block, core.xMax())) <= MACRO_FLUSH_UM:
            continue
        wrong.append(f"pipeline {index}: block {low:.1f}-{high:.1f} um not flush with its edge ({edge})")
    spans = sorted(blocks.values())
    for (_, left_high), (right_low, _) in zip(spans, spans[1:]):
        if right_low < left_high:
            wrong.append(f"pipeline blocks overlap at {right_low:.1f}-{left_high:.1f} um")
    report.check(not wrong, "macro rows and orientation", "; ".join(wrong[:6]))

    channels = []
    for row in ("north", "south"):
        edge = core_top if row == "north" else core_bottom
        members = sorted((inst for inst in macros
                          if abs(um(block, inst.getBBox().yMax() if row == "north" else inst.getBBox().yMin()) - edge) <= MACRO_FLUSH_UM),
                         key=lambda inst: inst.getBBox().xMin())
        for left, right in zip(members, members[1:]):
            gap = um(block, right.getBBox().xMin() - left.getBBox().xMax())
            facing = left.getOrient() in ("MY", "R180") and right.getOrient() in ("R0", "MX")
            if facing:
                channels.append(gap)
    ok = len(channels) == expected // 2 and all(PIN_CHANNEL_UM[0] <= gap <= PIN_CHANNEL_UM[1] for gap in channels)
    report.check(ok, "pin channels", f"{len(channels)} facing pairs, gaps {sorted(set(round(gap, 2) for gap in channels))}")


def reachable(net, depth=64):
    """Sinks reached from a net through buffers and inverters: SI pins, output ports and slice scan pins."""
    found = []
    frontier = [net]
    seen = set()
    for _ in range(depth):
        following = []
        for current in frontier:
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                    found.append(("port", bterm.getName(), None))
            for iterm in current.getITerms():
                if iterm.getIoType() != "INPUT":
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                if pin == "SI" and master.startswith("SDF"):
                    found.append(("flop", inst.getName(), inst))
                elif master == "dof_slice" and pin.startswith("scan_in"):
                    found.append(("slice", f"{inst.getName()}/{pin}", iterm))
                elif master.startswith(("BUF", "INV", "HB", "CKINV")):
                    following += [out.getNet() for out in inst.getITerms() if out.getIoType() == "OUTPUT"]
        frontier = following
    return found


def trace_chain(block, start_net, limit):
    """Flops reached from a scan input net, through buffers and inverters, to a scan output."""
    count = 0
    net = start_net
    while count <= limit:
        found = reachable(net)
        if len(found) != 1:
            return count, f"{len(found)} successors {[name for _, name, _ in found][:3]}"
        kind, name, item = found[0]
        if kind == "port":
            return count, "reached " + name
        if kind == "flop":
            count += 1
            net = next((out.getNet() for out in item.getITerms()
                        if out.getIoType() == "OUTPUT" and out.getNet() is not None), None)
        else:
            index = re.search(r"\[(\d+)\]", name)
            inst = item.getInst()
            net = next((out.getNet() for out in inst.getITerms()
                        if index and out.getMTerm().getName() == f"scan_out[{index.group(1)}]"), None)
        if net is None:
            return count, "broken at " + name
    return count, "too long"


def check_scan(report, block, kind):
    chains = SCAN_CHAINS[kind]
    flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF"))
    plain = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF"))
    report.check(plain == 0 and flops > 0, "every flop is a scan flop", f"{flops} scan, {plain} plain")
    lengths = []
    broken = []
    for index in range(chains):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            broken.append(f"scan_in[{index}] unconnected")
            continue
        length, end = trace_chain(block, bterm.getNet(), flops + 1)
        if end != f"reached scan_out[{index}]":
            broken.append(f"chain {index}: {end} after {length}")
        lengths.append(length)
    report.check(not broken, "chains connect in to out", "; ".join(broken[:4]))
    own = [length for length in lengths[-4:]]
    spread = (max(own) - min(own)) if own else math.inf
    report.check(bool(own) and spread <= max(2, 0.02 * max(own)), "own chains balanced", f"lengths {own}")
    report.check(sum(own) == flops, "own chains hold every flop", f"{sum(own)} of {flops}")


def check_layers(report, block, top_layer):
    order = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    limit = order.index(top_layer)
    above = 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in order and order.index(layer.getName()) > limit:
                above += 1
                break
    report.check(above == 0, f"signal routing up to {top_layer}", f"{above} nets above")


def slice_pin_sides(part):
    """Port patterns and edges of the part's slice pin groups, first match first."""
    words = part["slice_pin_edges"]
    return [(pattern, edge) for edge, patterns in zip(words[0::2], words[1::2]) for pattern in patterns.split()]


def main(argv):
    words = argv[argv.index("--") + 1:] if "--" in argv else argv[1:]
    if len(words) < 2 or "--part" not in words:
        print("usage: check_floorplan.py -- LEVEL DEF --part SETTINGS [--stage floorplan|place] [--lef FILE]")
        return 2
    level, def_path = words[0], words[1]
    stage = words[words.index("--stage") + 1] if "--stage" in words else "place"
    part_path = words[words.index("--part") + 1]
    lefs = [words[i + 1] for i, word in enumerate(words) if word == "--lef"]
    report = Report()
    try:
        part = read_part(part_path)
    except ValueError as error:
        report.check(False, "part settings readable", f"{part_path}: {error}")
        return 1
    if not os.path.exists(def_path):
        report.check(False, "layout readable", def_path)
        return 1
    db, block = load(def_path, lefs)
    die = block.getDieArea()
    width, height = um(block, die.xMax() - die.xMin()), um(block, die.yMax() - die.yMin())
    util = utilization(block)
    print(f"INFO  {level} die {width:.2f} x {height:.2f} um, utilization {util:.3f} at {stage}")

    if level == part["slice_level"][0]:
        kind = "slice"
        aspect = [float(word) for word in part["check_slice_aspect"]]
        start_util = [float(word) for word in part["check_slice_utilization"]]
        report.check(aspect[0] <= width / height <= aspect[1], "outline aspect", f"{width / height:.2f}")
        if stage == "floorplan":
            report.check(start_util[0] <= util <= start_util[1], "starting utilization", f"{util:.3f}")
        else:
            report.check(util <= PLACED_UTIL_MAX, "placed utilization", f"{util:.3f}")
        check_slice_macros(report, block, part)
        core = block.getCoreArea()
        m6_bands(report, block, (um(block, core.yMin()), um(block, core.yMax())))
        check_pins(report, block, slice_pin_sides(part))
        check_layers(report, block, SLICE_TOP_LAYER)
    elif level == part["top_level"][0]:
        kind = "top"
        columns_wanted = int(part["slice_columns"][0])
        rows_wanted = int(part["slice_rows"][0])
        channel_max = float(part["channel"][0]) + CHANNEL_SLACK_UM
        slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "dof_slice"),
                        key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
        count = columns_wanted * rows_wanted
        report.check(len(slices) == count, "slice count", f"{len(slices)} of {count}")
        report.check(all(inst.getOrient() == "R0" for inst in slices), "slices in R0",
                     str([inst.getOrient() for inst in slices]))
        columns = sorted({inst.getBBox().xMin() for inst in slices})
        rows = sorted({inst.getBBox().yMin() for inst in slices})
        report.check(len(columns) == columns_wanted and len(rows) == rows_wanted, "slice grid",
                     f"{len(columns)} columns, {len(rows)} rows, planned {columns_wanted} and {rows_wanted}")
        misplaced = []
        for inst in slices:
            index = re.search(r"u_slice(\d+)", inst.getName())
            place = (columns.index(inst.getBBox().xMin()), rows.index(inst.getBBox().yMin()))
            if index is None or place != (int(index.group(1)) % columns_wanted, int(index.group(1)) // columns_wanted):
                misplaced.append(f"{inst.getName()} at column {place[0]}, row {place[1]}")
        report.check(not misplaced, "slice order", "; ".join(misplaced[:4]))
        gaps = []
        by_row = {}
        for inst in slices:
            by_row.setdefault(inst.getBBox().yMin(), []).append(inst)
        for members in by_row.values():
            members.sort(key=lambda inst: inst.getBBox().xMin())
            for left, right in zip(members, members[1:]):
                gaps.append(um(block, right.getBBox().xMin() - left.getBBox().xMax()))
        ordered_rows = [by_row[key][0] for key in sorted(by_row)]
        for lower, upper in zip(ordered_rows, ordered_rows[1:]):
            gaps.append(um(block, upper.getBBox().yMin() - lower.getBBox().yMax()))
        report.check(bool(gaps) and all(0 < gap <= channel_max for gap in gaps),
                     f"channels at most {part['channel'][0]} um", str([round(gap, 2) for gap in gaps]))
        check_pins(report, block, TOP_PIN_SIDES)
        check_layers(report, block, TOP_TOP_LAYER)
    else:
        report.check(False, "known level", f"{level} is neither level of {part_path}")
        return 1

    if stage == "place":
        check_scan(report, block, kind)

    print(f"{'FLOORPLAN CHECK PASS' if report.failed == 0 else 'FLOORPLAN CHECK FAIL'} ({report.failed} failed)")
    return 0 if report.failed == 0 else 1


sys.exit(main(sys.argv))
