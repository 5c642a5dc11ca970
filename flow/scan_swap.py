import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_DB"])
block = design.getBlock()
db = block.getDataBase()

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit("scan_swap: port scan_en is missing or drives nothing")
scan_enable_net = scan_enable.getNet()

# SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold, under the same name. SE joins
# scan_en. Until the chains are stitched after the clock tree, SI is tied to the flop's own QN: it
# then carries the load that a chain will put on QN, and in func scan_en is 0, so the value is
# never taken.
flop = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(\w+)")
swapped = 0
for inst in list(block.getInsts()):
    match = flop.fullmatch(inst.getMaster().getName())
    if not match:
        continue
    master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    if master is None:
        sys.exit(f"scan_swap: no scan twin for {inst.getMaster().getName()}")
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    odb.dbInst_destroy(inst)

    scan_flop = odb.dbInst_create(block, master, name)
    output_net = nets.get("QN")
    if output_net is None:
        output_net = odb.dbNet_create(block, f"{name}_scan_out")
    scan_flop.findITerm("D").connect(nets["D"])
    scan_flop.findITerm("CLK").connect(nets["CLK"])
    scan_flop.findITerm("QN").connect(output_net)
    scan_flop.findITerm("SI").connect(output_net)
    scan_flop.findITerm("SE").connect(scan_enable_net)
    swapped += 1

# COUNT
plain = [inst.getName() for inst in block.getInsts()
         if inst.getMaster().getName().startswith(("DFFH", "DFFL"))]
print(f"scan_swap: {swapped} flops swapped, {len(plain)} plain flops left")
for name in plain:
    print(f"scan_swap: plain flop {name}")

design.writeDb(os.environ["OUTPUT_DB"])
