# ============================================================================
# compare_gds.py
# Geometry comparison of two GDS files
# ============================================================================
#
# $PYTHON_EXE scripts/compare_gds.py FIRST.gds SECOND.gds
#
# Cells, layers and shapes are compared. The library and cell dates that a
# GDS writer stamps are not, so two builds of one layout compare equal.

import sys

import klayout.db as db

if len(sys.argv) != 3:
    print("usage: compare_gds.py FIRST.gds SECOND.gds")
    sys.exit(2)

layouts = []
for path in sys.argv[1:]:
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)

if db.LayoutDiff().compare(layouts[0], layouts[1], 0):
    print(f"GDS SAME {sys.argv[1]} {sys.argv[2]}")
    sys.exit(0)
print(f"GDS DIFFERENT {sys.argv[1]} {sys.argv[2]}")
sys.exit(1)
