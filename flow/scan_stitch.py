import os
import re
import sys

import odb
from openroad import Design, Tech

CHAINS = 16
BAND_HEIGHT = 10.8        # rows of leaf clusters, serpentine from the south edge

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_DB"])
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"scan_stitch: no master {name}")
    return found


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan_stitch: no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


# DOMAINS
# A flop belongs to the tree whose clock mux its clock pin traces back to, through buffers,
# inverters and clock gates.
def clock_domain(net):
    for _ in range(40):
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        name = inst.getName()
        if name.startswith("u_fclk_mux"):
            return "fclk"
        if name.startswith("u_lclk_mux"):
            return "lclk"
        cell = inst.getMaster().getName()
        pin = "CLK" if cell.startswith("ICG") else "A"
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            return None
        net = iterm.getNet()
    return None


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
leaves = {}
for flop in flops:
    leaf = flop.findITerm("CLK").getNet()
    domain = clock_domain(leaf)
    if domain is None:
        sys.exit(f"scan_stitch: {flop.getName()} has no clock from either tree")
    leaves.setdefault((domain, leaf.getName()), []).append(flop)


def location(inst):
    x, y = inst.getLocation()
    return um(x), um(y)


# ORDER
# Leaf clusters follow a serpentine over the die, and the flops of one leaf follow each other by
# nearest neighbour, so that neighbours in a chain share a clock buffer and shift hold is met by
# clock-to-output.
def centroid(members):
    points = [location(inst) for inst in members]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def serpentine_key(point):
    band = int(point[1] // BAND_HEIGHT)
    x = point[0] if band % 2 == 0 else -point[0]
    return (band, x)


def nearest_order(members, start):
    remaining = list(members)
    ordered = []
    here = start
    while remaining:
        best = min(remaining, key=lambda inst: abs(location(inst)[0] - here[0]) + abs(location(inst)[1] - here[1]))
        remaining.remove(best)
        ordered.append(best)
        here = location(best)
    return ordered


sequence = {}
for domain in ("fclk", "lclk"):
    clusters = [(centroid(members), members) for (leaf_domain, _), members in leaves.items() if leaf_domain == domain]
    clusters.sort(key=lambda item: serpentine_key(item[0]))
    ordered = []
    here = (0.0, 0.0)
    for _, members in clusters:
        part = nearest_order(members, here)
        ordered.extend(part)
        here = location(part[-1])
    sequence[domain] = ordered

# SYNCHRONIZERS
# A synchronizer's first stage is followed by its own second stage, so that its output reaches
# one flop only and no chain ends on it.
first_stage = re.compile(r"(.*sync\.)stage1(\[\d+\].*)")
for domain, ordered in sequence.items():
    names = {inst.getName(): inst for inst in ordered}
    second = set()
    for inst in ordered:
        match = first_stage.fullmatch(inst.getName())
        if match:
            partner = names.get(f"{match.group(1)}stage2{match.group(2)}")
            if partner is None:
                sys.exit(f"scan_stitch: no second stage for {inst.getName()} in {domain}")
            second.add(partner.getName())
    rebuilt = []
    for inst in ordered:
        if inst.getName() in second:
            continue
        rebuilt.append(inst)
        match = first_stage.fullmatch(inst.getName())
        if match:
            rebuilt.append(names[f"{match.group(1)}stage2{match.group(2)}"])
    sequence[domain] = rebuilt

# CHAINS
# One sequence of every fclk flop and then every lclk flop is cut into 16 chains whose lengths
# differ by one at most. A cut never follows a first stage.
whole = sequence["fclk"] + sequence["lclk"]
total = len(whole)
cuts = [0]
for chain in range(1, CHAINS):
    cut = round(chain * total / CHAINS)
    while first_stage.fullmatch(whole[cut - 1].getName()):
        cut += 1
    cuts.append(cut)
cuts.append(total)
domain_of = {inst.getName(): domain for domain, ordered in sequence.items() for inst in ordered}

test_mode = block.findBTerm("test_mode").getNet()
lockup_master = master("DLLx1_ASAP7_75t_L")
gate_master = master("AND2x2_ASAP7_75t_L")
buffer_master = master("BUFx2_ASAP7_75t_L")


def place_near(inst, target):
    x, y = target.getLocation()
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


def place_at_port(inst, bterm):
    box = bterm.getBBox()
    inst.setLocation((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    inst.setPlacementStatus("PLACED")


def disconnect_driver(net):
    # The RTL ties scan_out low, so its tie cell goes.
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        if iterm.isOutputSignal() and inst.getMaster().getName().startswith(("TIELO", "TIEHI")):
            iterm.disconnect()
            if all(other.getNet() is None for other in inst.getITerms() if other.isOutputSignal()):
                odb.dbInst_destroy(inst)
        elif iterm.isOutputSignal():
            sys.exit(f"scan_stitch: {net.getName()} is driven by {inst.getName()}")


lockups = 0
report = []
for chain in range(CHAINS):
    members = whole[cuts[chain]:cuts[chain + 1]]

    # Input buffer at the port.
    scan_in = port_net(f"scan_in[{chain}]")
    in_buffer = odb.dbInst_create(block, buffer_master, f"scan_in_buffer_{chain}")
    in_buffer.findITerm("A").connect(scan_in)
    previous_net = odb.dbNet_create(block, f"scan_chain_{chain}_in")
    in_buffer.findITerm("Y").connect(previous_net)
    place_at_port(in_buffer, block.findBTerm(f"scan_in[{chain}]"))
    previous = None

    for flop in members:
        if previous is not None and domain_of[previous.getName()] != domain_of[flop.getName()]:
            # Lockup latch on the launching leaf, open while that clock is low.
            latch = odb.dbInst_create(block, lockup_master, f"scan_lockup_{chain}")
            latch.findITerm("CLK").connect(previous.findITerm("CLK").getNet())
            latch.findITerm("D").connect(previous_net)
            previous_net = odb.dbNet_create(block, f"scan_lockup_{chain}_out")
            latch.findITerm("Q").connect(previous_net)
            place_near(latch, previous)
            lockups += 1
        scan_input = flop.findITerm("SI")
        scan_input.disconnect()
        scan_input.connect(previous_net)
        previous = flop
        previous_net = flop.findITerm("QN").getNet()

    # Output gated by test_mode, then a port buffer.
    scan_out = port_net(f"scan_out[{chain}]")
    disconnect_driver(scan_out)
    gate = odb.dbInst_create(block, gate_master, f"scan_out_gate_{chain}")
    gate.findITerm("A").connect(previous_net)
    gate.findITerm("B").connect(test_mode)
    gated = odb.dbNet_create(block, f"scan_chain_{chain}_out")
    gate.findITerm("Y").connect(gated)
    out_buffer = odb.dbInst_create(block, buffer_master, f"scan_out_buffer_{chain}")
    out_buffer.findITerm("A").connect(gated)
    out_buffer.findITerm("Y").connect(scan_out)
    place_at_port(gate, block.findBTerm(f"scan_out[{chain}]"))
    place_at_port(out_buffer, block.findBTerm(f"scan_out[{chain}]"))

    domains = sorted({domain_of[inst.getName()] for inst in members})
    report.append(f"chain {chain}: {len(members)} flops, {'+'.join(domains)}, "
                  f"{members[0].getName()} to {members[-1].getName()}")

# SI pins that no chain reached would still be tied to their own QN.
loose = [flop.getName() for flop in flops if flop.findITerm("SI").getNet() == flop.findITerm("QN").getNet()]
if loose:
    sys.exit(f"scan_stitch: {len(loose)} flops on no chain, first {loose[0]}")

print(f"scan_stitch: {total} flops in {CHAINS} chains, {len(sequence['fclk'])} fclk and "
      f"{len(sequence['lclk'])} lclk, {lockups} lockup latches")
for line in report:
    print(f"scan_stitch: {line}")

with open(os.environ["CHAIN_REPORT"], "w") as out:
    for chain in range(CHAINS):
        members = whole[cuts[chain]:cuts[chain + 1]]
        out.write(f"chain {chain} {len(members)}\n")
        for inst in members:
            out.write(f"  {inst.getName()} {domain_of[inst.getName()]}\n")

# LEGALIZE
design.evalTclString("detailed_placement")
violations = design.evalTclString("check_placement -verbose")
design.evalTclString("global_connect")

design.writeDb(os.environ["OUTPUT_DB"])
