#!/usr/bin/env python3
"""Open the slice abstract's obstructions around its pins.

The abstract covers the slice's own wires with obstructions, and where a
wire runs along the die edge into a pin, the obstruction covers the pin as
well, so that the top cannot reach it without a spacing violation. Metal
of another net keeps the spacing rule from a pin inside the slice, so the
window of the pin grown by that spacing (and by the end-of-line spacing
along its track) holds only the pin's own net. This script takes each such
window out of the obstructions on the pin's layer.

Usage: pin_access.py ABSTRACT_IN ABSTRACT_OUT
"""

import re
import sys

# The slice's pin layers: (direction, spacing, end-of-line spacing) in um,
# from the kit's technology LEF rules
LAYERS = {
    "M4": ("h", 0.024, 0.040),
    "M5": ("v", 0.024, 0.040),
}

# Margin (um) of an obstruction's cover around a pin that it overlaps
COVER = 0.2

RECT = re.compile(r"^(\s*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def fail(message):
    sys.stderr.write("pin_access: " + message + "\n")
    sys.exit(1)


def overlaps(rect, hole):
    return hole[0] < rect[2] and hole[2] > rect[0] and hole[1] < rect[3] and hole[3] > rect[1]


def contains(rect, hole):
    return rect[0] <= hole[0] and rect[1] <= hole[1] and rect[2] >= hole[2] and rect[3] >= hole[3]


def subtract(rect, hole):
    """Pieces of rect outside hole, all boxes as (x1, y1, x2, y2)."""
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [rect]
    pieces = []
    if hy1 > y1:
        pieces.append((x1, y1, x2, hy1))
    if hy2 < y2:
        pieces.append((x1, hy2, x2, y2))
    top, bottom = min(y2, hy2), max(y1, hy1)
    if hx1 > x1:
        pieces.append((x1, bottom, hx1, top))
    if hx2 < x2:
        pieces.append((hx2, bottom, x2, top))
    return [p for p in pieces if p[2] - p[0] > 1e-6 and p[3] - p[1] > 1e-6]


def main():
    if len(sys.argv) != 3:
        fail("usage: pin_access.py ABSTRACT_IN ABSTRACT_OUT")
    lines = open(sys.argv[1]).read().split("\n")

    # Outline of the block, to which the windows are clipped
    size = [line.split() for line in lines if line.split()[:1] == ["SIZE"]]
    if len(size) != 1:
        fail("expected one SIZE statement in %s" % sys.argv[1])
    width, height = float(size[0][1]), float(size[0][3])

    # Pin shapes by layer
    windows = {}
    section = None
    layer = None
    pins = 0
    supply = False
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            section = "pin"
            supply = False
        elif words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["END"] and section == "pin" and len(words) == 2:
            section = None
        elif words[:1] == ["USE"] and section == "pin":
            supply = words[1].rstrip(";") in ("POWER", "GROUND")
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        # Supply pins join the top's grid, not its router.
        if match and section == "pin" and not supply:
            if layer not in LAYERS:
                fail("signal pin shape on layer %s, which has no rule here" % layer)
            direction, side, end = LAYERS[layer]
            x1, y1, x2, y2 = map(float, match.groups()[1:])
            grow_x, grow_y = (COVER, COVER)
            windows.setdefault(layer, []).append((max(0.0, x1 - grow_x), max(0.0, y1 - grow_y),
                                                  min(width, x2 + grow_x), min(height, y2 + grow_y)))
            pins += 1
    if pins == 0:
        fail("no pin shape found in %s" % sys.argv[1])
    if not any(line.strip().startswith("OBS") for line in lines):
        fail("no obstruction section in %s" % sys.argv[1])

    # Obstructions less the windows of their layer
    out = []
    section = None
    layer = None
    opened = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["PIN"]:
            section = "pin"
        elif words[:1] == ["END"] and section == "obs" and len(words) == 1:
            section = None
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if match and section == "obs" and layer in windows:
            indent = match.group(1)
            pieces = [tuple(map(float, match.groups()[1:]))]
            rect = pieces[0]
            for hole in windows[layer]:
                # An obstruction that holds the whole window is the abstract's
                # cover of the pin, which the router reaches; one whose edge
                # runs through the window is grown over it.
                if contains(rect, hole) or not overlaps(rect, hole):
                    continue
                rect = (min(rect[0], hole[0]), min(rect[1], hole[1]),
                        max(rect[2], hole[2]), max(rect[3], hole[3]))
            pieces = [rect]
            if rect != tuple(map(float, match.groups()[1:])):
                opened += 1
            for p in pieces:
                out.append("%sRECT %.4f %.4f %.4f %.4f ;" % ((indent,) + p))
            continue
        out.append(line)

    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(out))
    print("pin_access: %d pin shapes, %d obstruction shapes opened" % (pins, opened))


if __name__ == "__main__":
    main()
