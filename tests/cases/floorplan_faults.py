import os
import re

import odb

# Plants one fault of each kind in a copy of the placed database. The floorplan check must fail
# on the copy and name every fault.
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT_DB"])
block = db.getChip().getBlock()

# overlap: the second replay macro moves onto the first
replay = sorted((i for i in block.getInsts() if i.getMaster().getName() == "fakeregfile_128x64"),
                key=lambda i: i.getName())
first_x, first_y = replay[0].getLocation()
replay[1].setPlacementStatus("PLACED")
replay[1].setLocation(first_x + 1000, first_y)
replay[1].setPlacementStatus("FIRM")

# orientation: one link macro turns its pins away from the channel
link = sorted((i for i in block.getInsts() if i.getMaster().getName() == "fakeregfile_64x64"),
              key=lambda i: i.getName())
link[0].setPlacementStatus("PLACED")
link[0].setOrient("R0" if link[0].getOrient() == "MY" else "MY")
link[0].setPlacementStatus("FIRM")

# pin_side: fclk moves to the east edge
die = block.getDieArea()
for bpin in block.findBTerm("fclk").getBPins():
    shape = bpin.getBoxes()[0]
    layer = shape.getTechLayer()
    odb.dbBox_destroy(shape)
    odb.dbBox_create(bpin, layer, die.xMax() - 240, die.yMax() // 2, die.xMax(), die.yMax() // 2 + 24)

# agent_order: the data pins of agents 2 and 3 trade places
for bit in range(80):
    pin_a = block.findBTerm(f"req02_data[{bit}]").getBPins()[0]
    pin_b = block.findBTerm(f"req03_data[{bit}]").getBPins()[0]
    box_a, box_b = pin_a.getBoxes()[0], pin_b.getBoxes()[0]
    rect_a = (box_a.getTechLayer(), box_a.xMin(), box_a.yMin(), box_a.xMax(), box_a.yMax())
    rect_b = (box_b.getTechLayer(), box_b.xMin(), box_b.yMin(), box_b.xMax(), box_b.yMax())
    odb.dbBox_destroy(box_a)
    odb.dbBox_destroy(box_b)
    odb.dbBox_create(pin_a, *rect_b)
    odb.dbBox_create(pin_b, *rect_a)

# scan_flop: one scan flop goes back to a plain flop
for inst in block.getInsts():
    match = re.fullmatch(r"SDFHx(\d)_ASAP7_75t_(\w+)", inst.getMaster().getName())
    if match:
        name = inst.getName()
        location = inst.getLocation()
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
        odb.dbInst_destroy(inst)
        plain = odb.dbInst_create(block, db.findMaster(f"DFFHQNx{match.group(1)}_ASAP7_75t_{match.group(2)}"), name)
        plain.setLocation(*location)
        plain.setPlacementStatus("PLACED")
        for pin, net in nets.items():
            plain.findITerm(pin).connect(net)
        break

# edge_register: the register behind snp_nw_valid moves to the middle of the core
net = block.findBTerm("snp_nw_valid").getNet()
driver = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()][0]
while driver.findITerm("CLK") is None:
    source = driver.findITerm("A").getNet()
    driver = [iterm.getInst() for iterm in source.getITerms() if iterm.isOutputSignal()][0]
core = block.getCoreArea()
driver.setLocation((core.xMin() + core.xMax()) // 2, (core.yMin() + core.yMax()) // 2)

# release_register: the port release registers are merged into the first one, as synthesis would
# merge them without their keep
# (by name, since a destroyed instance leaves the other handles stale)
copies = sorted(i.getName() for i in block.getInsts()
                if i.getMaster().getName().startswith("DFFASR") and re.match(r"u_fclk_reset\.release_port\[\d+\]\.u_register\.released_n", i.getName().replace("\\", "")))
kept = block.findInst(copies[0]).findITerm("QN").getNet()
for name in copies[1:]:
    copy = block.findInst(name)
    net = copy.findITerm("QN").getNet()
    for iterm in list(net.getITerms()):
        if iterm.getInst() != copy:
            iterm.disconnect()
            iterm.connect(kept)
    odb.dbInst_destroy(copy)

# ingress_band: agent 12's ingress registers move 60 um west, as in release 1.1
for inst in block.getInsts():
    if inst.getName().replace("\\", "").startswith("g_ingress[12].") and inst.findITerm("CLK") is not None:
        x, y = inst.getLocation()
        inst.setLocation(max(x - 60 * block.getDbUnitsPerMicron(), core.xMin()), y)

# supply: one cell loses its VDD connection
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    supply = inst.findITerm("VDD")
    if supply is not None and supply.getNet() is not None:
        supply.disconnect()
        break

odb.write_db(db, os.environ["OUTPUT_DB"])
