#!/usr/bin/env python3
# ============================================================================
# check_slice_drop.py
# Static drop where the top's grid meets each slice
# ============================================================================

import argparse
import csv
import math
import re
import sys
import tomllib

import numpy as np

LAYERS = ["M5", "M6", "M7", "M8", "M9"]
SLICE_LAYER = "M6"
CELL_LAYER = "M5"
ENTRY_REACH = 1.0
CELL_REACH = 10.0


class CheckError(Exception):
    pass


def fail(net, message):
    print(f"SLICE DROP FAIL {net}: {message}")
    sys.exit(1)


def open_text(path):
    try:
        return open(path, newline="")
    except OSError as error:
        raise CheckError(str(error))


# ----------------------------------------------------------------------------
# Settings and resistances
# ----------------------------------------------------------------------------

def read_top_settings(path):
    text = open_text(path).read()
    supply = re.search(r"^set\s+supply_voltage\s+([\d.eE+-]+)", text, re.M)
    upper = re.search(r"^set\s+upper_layer_rc\s+\{([^}]*)\}", text, re.M)
    if not supply or not upper:
        raise CheckError(f"no supply_voltage or upper_layer_rc in {path}")
    words = upper.group(1).split()
    if len(words) % 2:
        raise CheckError(f"unparsed upper_layer_rc in {path}")
    return float(supply.group(1)), {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}


def read_layer_rc(path):
    """Resistance in kohm per micron of a minimum wire, and kohm per cut."""
    wires, cuts = {}, {}
    for line in open_text(path):
        words = line.split()
        if words[:1] != ["set_layer_rc"] or "-resistance" not in words:
            continue
        value = float(words[words.index("-resistance") + 1])
        if "-layer" in words:
            wires[words[words.index("-layer") + 1]] = value
        elif "-via" in words:
            cuts[words[words.index("-via") + 1]] = value
        else:
            raise CheckError(f"unparsed line in {path}: {line.strip()}")
    return wires, cuts


def read_min_widths(path):
    widths = {}
    layer = None
    for line in open_text(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = float(words[1])
    return widths


# ----------------------------------------------------------------------------
# Top layout
# ----------------------------------------------------------------------------

def read_top_def(path, net, wanted_instances, block_master):
    """Straps and vias of one supply net, its via rules and some placements."""
    units = None
    vias = {}
    placements = {}
    straps = []
    via_points = []
    section = None
    in_net = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open_text(path) as source:
        for number, line in enumerate(source, start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                if words[1] == "SPECIALNETS":
                    break
            elif section == "VIAS" and words[0] == "-":
                name = words[1]
                if "LAYERS" in words and "ROWCOL" in words:
                    index = words.index("LAYERS")
                    bottom, cut, top = words[index + 1:index + 4]
                    index = words.index("ROWCOL")
                    vias[name] = (bottom, cut, top, int(words[index + 1]) * int(words[index + 2]))
                else:
                    layers = [words[i + 1] for i, word in enumerate(words) if word == "RECT"]
                    metals = sorted({layer for layer in layers if layer.startswith("M")})
                    cuts = [layer for layer in layers if layer.startswith("V")]
                    if len(metals) != 2 or not cuts:
                        raise CheckError(f"unparsed via {name} on line {number} of {path}")
                    vias[name] = (metals[0], cuts[0], metals[1], len(cuts))
            elif section == "COMPONENTS" and words[0] == "-":
                name = words[1].replace("\\", "")
                if name not in wanted_instances and words[2] != block_master:
                    continue
                if "PLACED" in words or "FIXED" in words:
                    index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    placements[name] = (words[2], float(words[index + 2]) / units,
                                        float(words[index + 3]) / units, words[index + 5])
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    in_net = words[1] == net
                    continue
                if not in_net:
                    continue
                body = line.strip().rstrip(";").split()
                if body[:2] in (["+", "ROUTED"], ["+", "FIXED"], ["+", "COVER"]):
                    body = body[2:]
                elif body[:1] == ["NEW"]:
                    body = body[1:]
                elif body[:2] == ["+", "USE"] or not body:
                    continue
                else:
                    raise CheckError(f"unparsed line {number} of {path}")
                layer, width = body[0], float(body[1]) / units
                text = " ".join(body[2:])
                text = re.sub(r"\+\s+(SHAPE|MASK|STYLE)\s+\S+", "", text)
                points = []
                last = (None, None)
                for match in re.finditer(r"\([^)]*\)|\S+", text):
                    token = match.group(0)
                    if token.startswith("("):
                        parts = point.match(token)
                        if not parts:
                            raise CheckError(f"unparsed point on line {number} of {path}")
                        x = last[0] if parts.group(1) == "*" else float(parts.group(1)) / units
                        y = last[1] if parts.group(2) == "*" else float(parts.group(2)) / units
                        last = (x, y)
                        points.append(last)
                    elif token in vias:
                        via_points.append((token, last[0], last[1]))
                    else:
                        raise CheckError(f"unparsed token '{token}' on line {number} of {path}")
                if width > 0 and len(points) >= 2 and layer in LAYERS:
                    for start, end in zip(points, points[1:]):
                        straps.append(Strap(layer, path_box(start, end, width, f"line {number} of {path}")))
    if units is None or not straps:
        raise CheckError(f"no units or no {net} straps in {path}")
    return vias, placements, straps, via_points


class Strap:
    def __init__(self, layer, box):
        self.layer = layer
        self.box = box
        self.horizontal = box[2] - box[0] >= box[3] - box[1]
        self.width = min(box[2] - box[0], box[3] - box[1])
        self.points = []

    def holds(self, x, y):
        tolerance = 1e-4
        return (self.box[0] - tolerance <= x <= self.box[2] + tolerance
                and self.box[1] - tolerance <= y <= self.box[3] + tolerance)


def path_box(start, end, width, where):
    if start[0] != end[0] and start[1] != end[1]:
        raise CheckError(f"a wire from {start} to {end} that is not straight, {where}")
    half = width / 2
    return (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
            max(start[0], end[0]) + half, max(start[1], end[1]) + half)


class StrapIndex:
    """Straps of one layer, binned by position for point queries."""

    def __init__(self, straps, step=10.0):
        self.step = step
        self.bins = {}
        for strap in straps:
            for column in range(int(strap.box[0] // step), int(strap.box[2] // step) + 1):
                for row in range(int(strap.box[1] // step), int(strap.box[3] // step) + 1):
                    self.bins.setdefault((column, row), []).append(strap)

    def holding(self, x, y):
        return [strap for strap in self.bins.get((int(x // self.step), int(y // self.step)), [])
                if strap.holds(x, y)]

    def nearest(self, x, y, reach, accept):
        """The accepted strap whose centre line passes nearest the point, and the point on it."""
        best = None
        for column in range(int((x - reach) // self.step), int((x + reach) // self.step) + 1):
            for row in range(int((y - reach) // self.step), int((y + reach) // self.step) + 1):
                for strap in self.bins.get((column, row), []):
                    if not accept(strap):
                        continue
                    x1, y1, x2, y2 = strap.box
                    if strap.horizontal:
                        point = (min(max(x, x1), x2), (y1 + y2) / 2)
                    else:
                        point = ((x1 + x2) / 2, min(max(y, y1), y2))
                    distance = math.hypot(point[0] - x, point[1] - y)
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, strap, point)
        return best


# ----------------------------------------------------------------------------
# Slice views and the slice's own run
# ----------------------------------------------------------------------------

def read_slice_pin(path, net, layer):
    size = None
    boxes = []
    pin = None
    current_layer = None
    for line in open_text(path):
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[:1] == ["LAYER"] and pin == net:
            current_layer = words[1]
        elif words[:1] == ["RECT"] and pin == net and current_layer == layer:
            boxes.append(tuple(float(word) for word in words[1:5]))
    if size is None or not boxes:
        raise CheckError(f"no SIZE or no {layer} shapes of pin {net} in {path}")

    # Shapes inside another, such as the via landings on a strap, add no metal.
    boxes = sorted(set(boxes), key=lambda box: (box[2] - box[0]) * (box[3] - box[1]), reverse=True)
    outer = []
    for box in boxes:
        if not any(o[0] <= box[0] and o[1] <= box[1] and o[2] >= box[2] and o[3] >= box[3] for o in outer
                   if o[1] <= box[1] <= o[3]):
            outer.append(box)
    return size, outer


def read_slice_currents(path, lower, upper):
    """Current through each via from the layer below into the slice's pin layer."""
    columns = ["Node0 Layer", "Node0 X location", "Node0 Y location",
               "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
    entries = []
    with open_text(path) as source:
        reader = csv.reader(source)
        if next(reader, None) != columns:
            raise CheckError(f"unexpected columns in {path}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise CheckError(f"unparsed line {number} of {path}")
            if {row[0], row[3]} != {lower, upper}:
                continue
            try:
                x, y, current = float(row[1]), float(row[2]), float(row[6])
            except ValueError:
                raise CheckError(f"unparsed line {number} of {path}")
            entries.append((x, y, abs(current)))
    if not entries:
        raise CheckError(f"no {lower} to {upper} vias in {path}")
    return entries


def read_worst_pin_drop(path, nominal):
    columns = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    worst = None
    with open_text(path) as source:
        reader = csv.reader(source)
        if next(reader, None) != columns:
            raise CheckError(f"unexpected columns in {path}")
        for number, row in enumerate(reader, start=2):
            try:
                drop = abs(float(row[5]) - nominal)
            except (IndexError, ValueError):
                raise CheckError(f"unparsed line {number} of {path}")
            if worst is None or drop > worst[0]:
                worst = (drop, row[0])
    if worst is None:
        raise CheckError(f"no pin voltages in {path}")
    return worst


def read_cell_power(path):
    power = {}
    with open_text(path) as source:
        reader = csv.DictReader(source, delimiter="\t")
        if not reader.fieldnames or "instance" not in reader.fieldnames or "total_w" not in reader.fieldnames:
            raise CheckError(f"unexpected columns in {path}")
        for number, row in enumerate(reader, start=2):
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                raise CheckError(f"unparsed line {number} of {path}")
            if watts > 0:
                power[row["instance"]] = watts
    return power


# ----------------------------------------------------------------------------
# Network
# ----------------------------------------------------------------------------

class Network:
    def __init__(self):
        self.keys = {}
        self.load = []
        self.edges = []

    def node(self, layer, x, y):
        key = (layer, round(x * 1000), round(y * 1000))
        if key not in self.keys:
            self.keys[key] = len(self.load)
            self.load.append(0.0)
        return self.keys[key]

    def place(self, straps, layer, x, y):
        node = self.node(layer, x, y)
        for strap in straps:
            strap.points.append((x if strap.horizontal else y, node))
        return node


def solve(count, edges, load, fixed, net):
    """Drop at every node, the fixed nodes held at zero, by preconditioned CG."""
    first = np.array([edge[0] for edge in edges])
    second = np.array([edge[1] for edge in edges])
    conductance = np.array([edge[2] for edge in edges])

    # Nodes not joined to a source carry no current, or the grid is open.
    parent = np.arange(count)

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in zip(first, second):
        ra, rb = root(a), root(b)
        if ra != rb:
            parent[ra] = rb
    roots = np.array([root(node) for node in range(count)])
    fed = np.isin(roots, roots[fixed])
    open_load = load[~fed].sum()
    if open_load > 0:
        fail(net, f"{open_load * 1e3:.3f} mA of load on shapes that reach no source")

    free = fed.copy()
    free[fixed] = False
    diagonal = np.bincount(first, conductance, count) + np.bincount(second, conductance, count)
    keep = free[first] & free[second]
    a, b, g = first[keep], second[keep], conductance[keep]

    def apply(vector):
        result = diagonal * vector
        result -= np.bincount(a, g * vector[b], count)
        result -= np.bincount(b, g * vector[a], count)
        result[~free] = 0.0
        return result

    drop = np.zeros(count)
    residual = np.where(free, load, 0.0)
    inverse = np.where(free, 1.0 / np.where(diagonal > 0, diagonal, 1.0), 0.0)
    direction = inverse * residual
    rho = residual @ direction
    target = 1e-10 * math.sqrt(residual @ residual)
    for _ in range(50000):
        product = apply(direction)
        step = rho / (direction @ product)
        drop += step * direction
        residual -= step * product
        if math.sqrt(residual @ residual) < target:
            return drop
        preconditioned = inverse * residual
        rho_next = residual @ preconditioned
        direction = preconditioned + (rho_next / rho) * direction
        rho = rho_next
    fail(net, "the grid solution did not converge")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--net", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--slice-limits", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--cell-power", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-master", default="dof_slice")
    parser.add_argument("--slice-current", required=True)
    parser.add_argument("--slice-voltage", required=True)
    args = parser.parse_args()
    net = args.net

    # Inputs
    try:
        supply, upper_rc = read_top_settings(args.top_settings)
        nominal = supply if net != "VSS" else 0.0
        wire_rc, cut_rc = read_layer_rc(args.layer_rc)
        wire_rc.update(upper_rc)
        widths = read_min_widths(args.tech_lef)
        sheet = {layer: wire_rc[layer] * 1e3 * widths[layer] for layer in LAYERS}
        with open_text(args.top_limits) as source:
            top_limit = tomllib.loads(source.read())["limits"]["ir_drop_pct"]
        with open_text(args.slice_limits) as source:
            slice_limit = tomllib.loads(source.read())["limits"]["ir_drop_pct"]
        with open_text(args.bumps) as source:
            sources = tomllib.loads(source.read())["power"]["sources"][net]
        cell_power = read_cell_power(args.cell_power)
        size, pin_boxes = read_slice_pin(args.slice_lef, net, SLICE_LAYER)
        entries = read_slice_currents(args.slice_current, "M5", SLICE_LAYER)
        slice_drop, slice_pin = read_worst_pin_drop(args.slice_voltage, nominal)
        vias, placements, straps, via_points = read_top_def(args.top_def, net, set(cell_power),
                                                            args.slice_master)
    except (CheckError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(net, f"cannot run: {error}")

    # Slice straps at each instance
    slices = sorted(name for name, place in placements.items() if place[0] == args.slice_master)
    if not slices:
        fail(net, f"cannot run: no {args.slice_master} instance in {args.top_def}")
    owner = {}
    for name in slices:
        _, origin_x, origin_y, orientation = placements[name]
        if orientation != "N":
            fail(net, f"cannot run: {name} is placed {orientation}, and only N is read")
        for box in pin_boxes:
            strap = Strap(SLICE_LAYER, (box[0] + origin_x, box[1] + origin_y,
                                        box[2] + origin_x, box[3] + origin_y))
            owner[strap] = name
            straps.append(strap)
    index = {layer: StrapIndex([strap for strap in straps if strap.layer == layer]) for layer in LAYERS}
    network = Network()

    # Vias
    crossings = {}
    for via_name, x, y in via_points:
        bottom, cut, top, cuts = vias[via_name]
        if bottom not in LAYERS or top not in LAYERS:
            continue
        ends = []
        for layer in (bottom, top):
            holders = index[layer].holding(x, y)
            if not holders:
                fail(net, f"cannot run: {via_name} at ({x:.3f}, {y:.3f}) lands on no {layer} strap")
            ends.append(network.place(holders, layer, x, y))
            for strap in holders:
                if strap in owner:
                    crossings[ends[-1]] = owner[strap]
        network.edges.append((ends[0], ends[1], cuts / (cut_rc[cut] * 1e3)))

    # Slice load at its own run's via currents
    entry_nodes = {}
    for name in slices:
        _, origin_x, origin_y, _ = placements[name]
        for x, y, current in entries:
            # The slice's run writes merged node points, which can lie up to a
            # few tenths of a micron off the strap's centre line.
            best = index[SLICE_LAYER].nearest(x + origin_x, y + origin_y, ENTRY_REACH,
                                              lambda strap: owner.get(strap) == name)
            if best is None:
                fail(net, f"cannot run: slice load at ({x:.3f}, {y:.3f}) lies on no {SLICE_LAYER} pin")
            _, strap, point = best
            node = network.place([strap], SLICE_LAYER, *point)
            network.load[node] += current
            entry_nodes[node] = name

    # Top cells at the nearest strap of their layer
    cell_current = 0.0
    for name, watts in cell_power.items():
        if name not in placements or placements[name][0] == args.slice_master:
            continue
        _, x, y, _ = placements[name]
        best = index[CELL_LAYER].nearest(x, y, CELL_REACH, lambda strap: True)
        if best is None:
            fail(net, f"cannot run: no {CELL_LAYER} strap near {name} ({x:.3f}, {y:.3f})")
        node = network.place([best[1]], CELL_LAYER, *best[2])
        network.load[node] += watts / supply
        cell_current += watts / supply
    missing = [name for name in cell_power if name not in placements]
    if missing:
        fail(net, f"cannot run: {len(missing)} powered instances not in {args.top_def}, such as {missing[0]}")

    # Sources
    fixed = []
    for layer, x, y in sources:
        holders = index[layer].holding(x, y) if layer in index else []
        if not holders:
            fail(net, f"cannot run: source at ({x:.3f}, {y:.3f}) lies on no {layer} strap")
        fixed.append(network.place(holders, layer, x, y))

    # Straps between their points
    for strap in straps:
        points = sorted(set(strap.points))
        for (start, first), (end, second) in zip(points, points[1:]):
            if first != second:
                length = max(end - start, 1e-3)
                network.edges.append((first, second, strap.width / (sheet[strap.layer] * length)))

    load = np.array(network.load)
    drop = solve(len(load), network.edges, load, np.array(fixed), net)

    # Worst drop on each slice's straps and at its crossings
    keys = {node: key for key, node in network.keys.items()}
    print(f"slice drop {net}: {len(load)} nodes, {len(network.edges)} resistors, {len(fixed)} source points, "
          f"{load.sum() * 1e3:.1f} mA, of which {cell_current * 1e3:.1f} mA in the top's own cells")
    print(f"{'Slice':<10} {'Load (mA)':>10} {'Crossing (mV)':>14} {'Strap (mV)':>11}  Worst strap point")
    worst = None
    for name in slices:
        on_strap = [node for node, owner_name in entry_nodes.items() if owner_name == name]
        on_strap += [node for node, owner_name in crossings.items() if owner_name == name]
        at_crossing = max(drop[node] for node, owner_name in crossings.items() if owner_name == name)
        node = max(on_strap, key=lambda node: drop[node])
        drawn = sum(load[node] for node, owner_name in entry_nodes.items() if owner_name == name)
        _, x, y = keys[node]
        print(f"{name:<10} {drawn * 1e3:>10.1f} {at_crossing * 1e3:>14.2f} {drop[node] * 1e3:>11.2f}"
              f"  ({x / 1000:.3f}, {y / 1000:.3f})")
        if worst is None or drop[node] > worst[0]:
            worst = (drop[node], name, x / 1000, y / 1000)

    top_drop, name, x, y = worst
    top_pct = 100 * top_drop / supply
    total_pct = 100 * (top_drop + slice_drop) / supply
    total_limit = top_limit + slice_limit
    verdict = "PASS" if top_pct <= top_limit and total_pct <= total_limit else "FAIL"
    print(f"SLICE DROP {verdict} {net}: top grid {top_drop * 1e3:.2f} mV, {top_pct:.2f}% "
          f"(at most {top_limit}%) at {name} ({x:.3f}, {y:.3f}); with the slice's own "
          f"{slice_drop * 1e3:.2f} mV at {slice_pin}, {(top_drop + slice_drop) * 1e3:.2f} mV, "
          f"{total_pct:.2f}% (at most {total_limit}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
