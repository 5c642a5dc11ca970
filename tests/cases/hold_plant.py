import os
import re

import odb

# Plants hold buffers, named as OpenROAD's hold repair names them, in a copy of the database:
# 3% of the standard-cell area behind the agents' request inputs, 3% in front of SRAM inputs and 3%
# in front of scan inputs, 9% in all against the 8% that the check allows, and a few behind link
# inputs and scan input ports, each of which the check must count as its own source.
SHARE_PER_SOURCE = 0.03
PLANT_MASTER = "BUFx16f_ASAP7_75t_R"
FEW_PER_PORT_SOURCE = 8

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT_DB"])
block = db.getChip().getBlock()
dbu = db.getTech().getDbUnitsPerMicron()
master = db.findMaster(PLANT_MASTER)


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


standard = [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")]
per_source = int(SHARE_PER_SOURCE * sum(area(inst.getMaster()) for inst in standard) / area(master)) + 1
number = 1 + max([int(match.group(1)) for match in
                  (re.fullmatch(r"hold(\d+)", inst.getName()) for inst in block.getInsts()) if match] + [0])


def new_buffer(near):
    global number
    buffer = odb.dbInst_create(block, master, f"hold{number}")
    x, y = near.getLocation()
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    output = odb.dbNet_create(block, f"hold{number}_y")
    buffer.findITerm("Y").connect(output)
    number += 1
    return buffer, output


def in_front_of(load):
    net = load.getNet()
    buffer, output = new_buffer(load.getInst())
    load.disconnect()
    buffer.findITerm("A").connect(net)
    load.connect(output)


# PLACES
sram_pins = [iterm for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeregfile")
             for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None
             and not iterm.getMTerm().getName().endswith("clk")]


def input_ports(pattern):
    return sorted((bterm for bterm in block.getBTerms() if re.fullmatch(pattern, bterm.getName())),
                  key=lambda bterm: bterm.getName())


ports = input_ports(r"req\d\d_data\[\d+\]")
link_ports = input_ports(r"lnk_rx_op_data\[\d+\]")
scan_ports = input_ports(r"scan_in\[\d+\]")

# PORTS
for bterm in ports[:per_source] + link_ports[:FEW_PER_PORT_SOURCE] + scan_ports[:FEW_PER_PORT_SOURCE]:
    net = bterm.getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    # The scan inputs have no load before the chains are stitched, so their buffer drives nothing.
    buffer, output = new_buffer(loads[0].getInst() if loads else sram_pins[0].getInst())
    for load in loads:
        load.disconnect()
        load.connect(output)
    buffer.findITerm("A").connect(net)

# SRAM INPUTS
for load in sram_pins[:per_source]:
    in_front_of(load)

# SCAN INPUTS
scan_pins = [inst.findITerm("SI") for inst in sorted(block.getInsts(), key=lambda inst: inst.getName())
             if inst.getMaster().getName().startswith("SDFH") and inst.findITerm("SI").getNet() is not None]
for load in scan_pins[:per_source]:
    in_front_of(load)

if min(len(ports), len(sram_pins), len(scan_pins)) < per_source:
    raise SystemExit(f"hold_plant: fewer than {per_source} places for a source")
if min(len(link_ports), len(scan_ports)) < FEW_PER_PORT_SOURCE:
    raise SystemExit(f"hold_plant: fewer than {FEW_PER_PORT_SOURCE} link or scan input ports")
odb.write_db(db, os.environ["OUTPUT_DB"])
print(f"hold_plant: {per_source} buffers behind request inputs, {FEW_PER_PORT_SOURCE} behind link inputs,"
      f" {FEW_PER_PORT_SOURCE} behind scan input ports, {per_source} at SRAM inputs, {per_source} at scan inputs")
