# Prints, for each agent, the centroid of its ingress registers (named under g_ingress[a]) and its
# distance from the agent's pins: how far it lies outside the agent's eighth of its edge, its depth
# from that edge, and its distance from the middle of the agent's pins. Run records quote it.
#   INPUT_DB=... openroad -python -exit runs/ingress_distance.py
import os
import re

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
x0, y0, x1, y1 = (v / dbu for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
eighth = (x1 - x0) / 8
points = {}
for inst in block.getInsts():
    match = re.match(r"g_ingress\[(\d+)\]\.", inst.getName().replace("\\", ""))
    if match and inst.findITerm("CLK") is not None:
        x, y = inst.getLocation()
        points.setdefault(int(match.group(1)), []).append((x / dbu, y / dbu))
pins = {}
for bterm in block.getBTerms():
    match = re.match(r"(?:req|prsp)(\d\d)_", bterm.getName())
    if match:
        box = bterm.getBPins()[0].getBoxes()[0]
        pins.setdefault(int(match.group(1)), []).append((box.xMin() + box.xMax()) / 2 / dbu)
print("agent  registers  centroid x, y (um)  outside eighth (um)  depth (um)  from pin middle (um)")
for agent in range(16):
    if agent not in points:
        print(f"{agent:5d}  none")
        continue
    cx = sum(p[0] for p in points[agent]) / len(points[agent])
    cy = sum(p[1] for p in points[agent]) / len(points[agent])
    low = x0 + (agent % 8) * eighth
    outside = max(low - cx, cx - low - eighth, 0.0)
    depth = y1 - cy if agent < 8 else cy - y0
    middle = sum(pins[agent]) / len(pins[agent])
    print(f"{agent:5d}  {len(points[agent]):9d}  {cx:7.1f}, {cy:6.1f}  {outside:19.1f}  {depth:10.1f}  {abs(cx - middle) + depth:20.1f}")
