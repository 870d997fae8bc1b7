# ============================================================================
# layout_boxes.py
# Instance boxes of a layout for its picture
# ============================================================================
#
# openroad -python -exit scripts/layout_boxes.py -- DEF CSV [--lef FILE ...]

import os
import sys

import odb

words = sys.argv[sys.argv.index("--") + 1:]
def_path, csv_path = words[0], words[1]
extra = [words[i + 1] for i, word in enumerate(words) if word == "--lef"]

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
database = odb.dbDatabase.create()
odb.read_lef(database, os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
for flavor in ("R", "L", "SL"):
    odb.read_lef(database, os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"))
odb.read_lef(database, os.path.join(platform, "lef", "fakeram_256x128.lef"))
for path in extra:
    odb.read_lef(database, path)
odb.read_def(database.getTech(), def_path)
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

with open(csv_path, "w") as out:
    die = block.getDieArea()
    out.write(f"die,,{die.xMin() / scale},{die.yMin() / scale},{die.xMax() / scale},{die.yMax() / scale}\n")
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        box = inst.getBBox()
        out.write(f"{inst.getName()},{master},{box.xMin() / scale},{box.yMin() / scale},"
                  f"{box.xMax() / scale},{box.yMax() / scale}\n")
    m6 = block.getTech().findLayer("M6")
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() == m6:
            out.write(f"band,M6,{box.xMin() / scale},{box.yMin() / scale},{box.xMax() / scale},{box.yMax() / scale}\n")
