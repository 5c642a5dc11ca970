import os

import odb

# Moves the clock input of one SRAM clock gate from its leaf onto the root net of its clock, the
# output of the clock mux, in a copy of the database. The SRAM pin then arrives ahead of its launch
# flops by nearly the whole insertion delay, so the offset check must fail and name it. A database
# from before the gates has a buffer of its own on the pin instead, and that buffer is moved. The
# pin is written as the timer prints it, without the escapes of the database.
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT_DB"])
block = db.getChip().getBlock()


def clock_input(inst):
    for name in ("CLK", "A"):
        iterm = inst.findITerm(name)
        if iterm is not None and iterm.getNet() is not None:
            return iterm
    return None


def root_net(net):
    for _ in range(30):
        driver = net.getFirstOutput()
        if driver is None:
            return net
        inst = driver.getInst()
        if not inst.getMaster().getName().startswith(("BUF", "ICG", "INV", "CKINV")):
            return net
        net = clock_input(inst).getNet()
    return None


# The first SRAM clock pin, by name, whose driver clocks nothing else.
chosen = None
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
for macro in macros:
    for pin_name in ("rclk", "wclk"):
        net = macro.findITerm(pin_name).getNet()
        driver = net.getFirstOutput()
        if driver is None or len([iterm for iterm in net.getITerms() if iterm.isInputSignal()]) != 1:
            continue
        if not driver.getInst().getMaster().getName().startswith(("ICG", "BUF")):
            continue
        chosen = (macro, pin_name, driver.getInst())
        break
    if chosen:
        break

if chosen is None:
    raise SystemExit("sram_clock_plant: no SRAM clock pin with a driver of its own")

macro, pin_name, gate = chosen
gate_clock = clock_input(gate)
root = root_net(gate_clock.getNet())
if root is None or root.getName() == gate_clock.getNet().getName():
    raise SystemExit(f"sram_clock_plant: no clock root found above {gate.getName()}")

gate_clock.disconnect()
gate_clock.connect(root)
odb.write_db(db, os.environ["OUTPUT_DB"])
pin = macro.getName().replace("\\", "") + "/" + pin_name
with open(os.environ["OUTPUT_DB"] + ".pin", "w") as handle:
    handle.write(pin + "\n")
print(f"sram_clock_plant: {gate.getName()} on {root.getName()}, so {pin} is early")
