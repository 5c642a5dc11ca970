import os

import odb

# Moves the clock pin of one fclk flop from its tree onto the fclk port net in a copy of the
# database. Its arrival is then the earliest of the domain by the whole insertion delay, so the
# skew check must fail and name it. The flop's name is written as the timer prints it, without
# the escapes of the database.
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT_DB"])
block = db.getChip().getBlock()
port_net = block.findBTerm("fclk").getNet()


def is_flop(inst):
    return inst.getMaster().getName().startswith(("SDFH", "DFFH"))


# The first flop found below the root, through buffers, inverters and the root multiplexer.
flop = None
nets = [port_net]
seen = set()
while nets and flop is None:
    net = nets.pop(0)
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    for iterm in sorted(net.getITerms(), key=lambda iterm: iterm.getInst().getName()):
        inst = iterm.getInst()
        if iterm.isOutputSignal():
            continue
        if is_flop(inst) and iterm.getMTerm().getName() == "CLK":
            flop = inst
            break
        if inst.getMaster().getName().startswith(("BUF", "INV", "AO22", "CKINV")):
            nets += [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet()]

if flop is None:
    raise SystemExit("clock_bypass_plant: no flop found below fclk")

clock_pin = flop.findITerm("CLK")
clock_pin.disconnect()
clock_pin.connect(port_net)
odb.write_db(db, os.environ["OUTPUT_DB"])
with open(os.environ["OUTPUT_DB"] + ".sink", "w") as handle:
    handle.write(flop.getName().replace("\\", "") + "\n")
print(f"clock_bypass_plant: {flop.getName()} now clocked from the fclk port")
