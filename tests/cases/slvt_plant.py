import os

import odb

# Swaps cells to their SLVT twins in a copy of the database until 35% of the cells are SLVT,
# above the 28% that the check allows.
TARGET_SHARE = 0.35

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT_DB"])
block = db.getChip().getBlock()
if db.findLib("asap7sc7p5t_28_SL_1x_220121a") is None:
    odb.read_lef(db, os.environ["SLVT_LEF"])

cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE"]
wanted = int(TARGET_SHARE * len(cells)) - sum(inst.getMaster().getName().endswith("_SL") for inst in cells)

swapped = 0
for inst in sorted(cells, key=lambda inst: inst.getName()):
    if swapped >= wanted:
        break
    name = inst.getMaster().getName()
    if name.endswith("_SL"):
        continue
    twin = db.findMaster(name.rsplit("_", 1)[0] + "_SL")
    if twin is not None and inst.swapMaster(twin):
        swapped += 1

if swapped < wanted:
    raise SystemExit(f"slvt_plant: swapped only {swapped} of {wanted} cells")
odb.write_db(db, os.environ["OUTPUT_DB"])
print(f"slvt_plant: {swapped} of {len(cells)} cells swapped to SLVT")
