import gzip
import itertools
import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_DB"])
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
report_lines = []


def note(text):
    print(f"eco: {text}", flush=True)
    report_lines.append(text)


def stop(text):
    print(f"eco: FAIL {text}", flush=True)
    sys.exit(1)


def tcl(command):
    design.evalTclString(command)


tcl("source flow/setup.tcl")

# CELL FUNCTIONS
# The netlist is queried by logic function, read from the Liberty files that the flow reads.
functions = {}
for path in os.environ["LIB_FILES"].split():
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        end = text.find("\n  cell (", cell.end())
        body = text[cell.end():end if end > 0 else len(text)]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
            section = body[pin.end():].split("pin (")[0]
            found = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", section)
            if found:
                pins[pin.group(1)] = found.group(1)
        functions.setdefault(cell.group(1), pins)


def python_expression(function):
    for old, new in (("!", " not "), ("&", " and "), ("*", " and "), ("|", " or "), ("+", " or ")):
        function = function.replace(old, new)
    return function


# VARIABLES
# lclk_release and lclk_frst_release are the QN nets of the second stages of the two lclk
# synchronizers (so 1 while in reset), fclk_release that of the fclk synchronizer being changed.
def single_inst(prefix):
    found = [inst for inst in block.getInsts() if inst.getName().startswith(prefix)
             and inst.getMaster().getName().startswith("DFFASR")]
    if len(found) != 1:
        stop(f"{len(found)} asynchronous flops named {prefix}*")
    return found[0]


def output_net(inst, pin="QN"):
    return inst.findITerm(pin).getNet()


lclk_stage2 = single_inst("u_link.u_lclk_reset.stage2_n")
lclk_frst_stage2 = single_inst("u_link.u_lclk_fclk_reset.stage2_n")
fclk_stage1 = single_inst("u_link.u_fclk_lclk_reset.stage1_n")
fclk_stage2 = single_inst("u_link.u_fclk_lclk_reset.stage2_n")
variables = {
    "lclk_q": output_net(lclk_stage2),
    "frst_q": output_net(lclk_frst_stage2),
    "fclk_q": output_net(fclk_stage2),
    "test_mode": block.findBTerm("test_mode").getNet(),
    "lrst_n": block.findBTerm("lrst_n").getNet(),
    "frst_n": block.findBTerm("frst_n").getNet(),
}
names = list(variables)
by_net = {net.getName(): name for name, net in variables.items()}
patterns = [dict(zip(names, bits)) for bits in itertools.product((False, True), repeat=len(names))]


class Unknown(Exception):
    pass


def value(net, pattern, depth=0):
    if net.getName() in by_net:
        return pattern[by_net[net.getName()]]
    driver = net.getFirstOutput()
    if depth > 40 or driver is None:
        raise Unknown(net.getName())
    inst = driver.getInst()
    function = functions.get(inst.getMaster().getName(), {}).get(driver.getMTerm().getName())
    if function is None or "^" in function:
        raise Unknown(net.getName())
    inputs = {}
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        if iterm.isInputSignal() and re.search(rf"\b{pin}\b", function):
            if iterm.getNet() is None:
                raise Unknown(net.getName())
            inputs[pin] = value(iterm.getNet(), pattern, depth + 1)
    try:
        return bool(eval(python_expression(function), {}, inputs))
    except NameError:
        raise Unknown(net.getName())


def table(net):
    try:
        return tuple(value(net, pattern) for pattern in patterns)
    except Unknown:
        return None


def target(rule):
    return tuple(bool(rule(p)) for p in patterns)


def lclk_release(p):
    return p["lrst_n"] if p["test_mode"] else not p["lclk_q"]


def lclk_frst_release(p):
    return p["frst_n"] if p["test_mode"] else not p["frst_q"]


def lclk_side(p):
    return lclk_release(p) and lclk_frst_release(p)


def fclk_release_old(p):
    return p["lrst_n"] if p["test_mode"] else not p["fclk_q"]


def fclk_release_new(p):
    return lclk_side(p) if p["test_mode"] else not p["fclk_q"]


LCLK_SIDE = target(lclk_side)
LRST_N = target(lambda p: p["lrst_n"])
TEST_MODE = target(lambda p: p["test_mode"])
OLD_BYPASS = target(lambda p: not (p["test_mode"] and p["lrst_n"]))

# Nets within eight cells of the variables, through combinational cells.
cone = set()
frontier = [net for net in variables.values()]
for level in range(8):
    following = []
    for net in frontier:
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName() not in functions or inst.getMaster().isSequential():
                continue
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None and out.getNet().getName() not in cone:
                    cone.add(out.getNet().getName())
                    following.append(out.getNet())
    frontier = following
tables = {name: table(block.findNet(name)) for name in sorted(cone)}


def distance(net, inst):
    x, y = inst.getLocation()
    best = None
    for iterm in net.getITerms():
        px, py = iterm.getInst().getLocation()
        gap = abs(px - x) + abs(py - y)
        best = gap if best is None or gap < best else best
    return best


# THE LCLK SIDE'S RESET
# Synthesis forms it as one net (the AND of the two lclk releases) for the lclk side's
# synchronous clears, and buffers it. The copy with a pin nearest the fclk synchronizer is taken.
copies = [block.findNet(name) for name, t in tables.items() if t == LCLK_SIDE]
if not copies:
    stop("no net of the routed netlist carries the lclk side's reset; the ECO needs its AND gate")
copies.sort(key=lambda net: (distance(net, fclk_stage2), net.getName()))
lclk_side_net = copies[0]
note(f"lclk side reset carried by {len(copies)} nets ({' '.join(n.getName() for n in copies)}); "
     f"taken: {lclk_side_net.getName()}, "
     f"{distance(lclk_side_net, fclk_stage2) / dbu:.1f} um from the synchronizer")

# CLEAR PINS
# The pins of the two fclk stages that lrst_n reaches, through its input buffer.
clear_pins = []
for flop in (fclk_stage1, fclk_stage2):
    for iterm in flop.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None and table(iterm.getNet()) == LRST_N:
            clear_pins.append(iterm)
if len(clear_pins) != 2:
    stop(f"{len(clear_pins)} clear pins on lrst_n in the fclk synchronizer, 2 expected")

# BYPASS INPUTS
# The test-mode bypass of the synchronizer's output is folded into the cells that read its
# second stage: each takes test_mode, the stage's QN and NAND(test_mode, lrst_n), which synthesis
# shares with the lclk synchronizer's bypass. The cells that read fclk_q and take that NAND
# move to NAND(test_mode, lclk side reset).
bypass_pins = []
test_mode_net = None
for iterm in variables["fclk_q"].getITerms():
    if not iterm.isInputSignal():
        continue
    inst = iterm.getInst()
    for other in inst.getITerms():
        if not other.isInputSignal() or other.getNet() is None:
            continue
        other_table = table(other.getNet())
        if other_table == OLD_BYPASS:
            bypass_pins.append(other)
        elif other_table == TEST_MODE:
            test_mode_net = other.getNet()
if not bypass_pins or test_mode_net is None:
    stop("the synchronizer's test-mode bypass was not found")
bypass_cells = sorted({pin.getInst().getName() for pin in bypass_pins})
old_bypass_net = bypass_pins[0].getNet()
old_clear_net = clear_pins[0].getNet()


def outputs_of(cells):
    result = {}
    for name in cells:
        for iterm in block.findInst(name).getITerms():
            if iterm.isOutputSignal():
                result[name] = table(iterm.getNet())
    return result


before = outputs_of(bypass_cells)
OLD = target(fclk_release_old)
NEW = target(fclk_release_new)
inverse = lambda t: tuple(not v for v in t)
for name, t in before.items():
    if t not in (OLD, inverse(OLD)):
        stop(f"{name} does not form the synchronizer's output")
note(f"bypass cells {' '.join(bypass_cells)} read {old_bypass_net.getName()} "
     f"(NAND of test_mode and lrst_n); test_mode from {test_mode_net.getName()}")

# FREE SITE
# The gate takes the place of the fillers nearest the bypass cells whose widths add up to its own,
# in the threshold flavour of those fillers, so that no other cell moves and the implants of the
# row stay as they were.
gate_width = db.findMaster("NAND2x1_ASAP7_75t_R").getWidth()
centre_x = sum(block.findInst(n).getLocation()[0] for n in bypass_cells) // len(bypass_cells)
centre_y = sum(block.findInst(n).getLocation()[1] for n in bypass_cells) // len(bypass_cells)
rows = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("FILLER"):
        x, y = inst.getLocation()
        if abs(x - centre_x) < 10 * dbu and abs(y - centre_y) < 5 * dbu:
            rows.setdefault(y, []).append(inst)
best = None
for y, fillers in rows.items():
    fillers.sort(key=lambda inst: inst.getLocation()[0])
    for start in range(len(fillers)):
        width = 0
        run = []
        for inst in fillers[start:]:
            if run and inst.getLocation()[0] != run[-1].getLocation()[0] + run[-1].getMaster().getWidth():
                break
            run.append(inst)
            width += inst.getMaster().getWidth()
            if width >= gate_width:
                break
        flavours = {inst.getMaster().getName().rsplit("_", 1)[1] for inst in run}
        if width != gate_width or len(flavours) != 1:
            continue
        gap = abs(run[0].getLocation()[0] - centre_x) + abs(y - centre_y)
        if best is None or gap < best[0]:
            best = (gap, run, flavours.pop())
if best is None:
    stop("no run of fillers as wide as the gate near the synchronizer")
gap, run, flavour = best
gate_master = db.findMaster(f"NAND2x1_ASAP7_75t_{flavour}")
gate_x, gate_y = run[0].getLocation()
gate_orient = run[0].getOrient()
note(f"gate {gate_master.getName()} at ({gate_x / dbu:.3f}, {gate_y / dbu:.3f}) {gate_orient}, "
     f"in place of {' '.join(inst.getName() for inst in run)}, {gap / dbu:.1f} um from the bypass cells")

# EDIT
tcl("global_route -start_incremental")
for inst in run:
    odb.dbInst_destroy(inst)
gate = odb.dbInst_create(block, gate_master, "eco1_link_reset_bypass")
gate.setOrient(gate_orient)
gate.setLocation(gate_x, gate_y)
gate.setPlacementStatus("FIRM")
bypass_net = odb.dbNet_create(block, "eco1_link_reset_bypass_n")
gate.findITerm("A").connect(test_mode_net)
gate.findITerm("B").connect(lclk_side_net)
gate.findITerm("Y").connect(bypass_net)
for pin in clear_pins:
    pin.disconnect()
    pin.connect(lclk_side_net)
    note(f"{pin.getInst().getName()}/{pin.getMTerm().getName()}: {old_clear_net.getName()} -> {lclk_side_net.getName()}")
for pin in bypass_pins:
    pin.disconnect()
    pin.connect(bypass_net)
    note(f"{pin.getInst().getName()}/{pin.getMTerm().getName()}: {old_bypass_net.getName()} -> {bypass_net.getName()}")
tcl("global_connect")
tcl("set violations [check_placement -verbose]; if {$violations > 0} { utl::error FLW 130 \"$violations placement violations\" }")

# The cells that read the stage now form the new release, with either polarity kept.
after = outputs_of(bypass_cells)
for name in bypass_cells:
    wanted = NEW if before[name] == OLD else inverse(NEW)
    if after[name] != wanted:
        stop(f"{name} does not form the new release after the edit")
    note(f"{name}: output checked against the new release over all {len(patterns)} input states")
if table(lclk_side_net) != LCLK_SIDE:
    stop("the clear net changed function")

# WIRES TO REDO
touched = [old_clear_net, old_bypass_net, lclk_side_net, test_mode_net, bypass_net]
for net in touched:
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
note(f"nets to route again: {' '.join(net.getName() for net in touched)}")
tcl("set block [ord::get_db_block]")
tcl("source flow/eco_window.tcl")
tcl("global_route -end_incremental -allow_congestion")

# ROUTE
# The router reads the written database in a session of its own, as in the other ECO stages.
preroute = os.path.splitext(os.environ["OUTPUT_DB"])[0] + "_preroute.odb"
design.writeDb(preroute)
environment = dict(os.environ, INPUT_DB=preroute,
                   DRC_REPORT=os.path.join(os.environ["REPORTS"], "eco_link_reset_drc.rpt"))
with open(os.path.join(os.environ["REPORTS"], "eco_link_reset_route.log"), "w") as log:
    routed = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", os.environ["FLOW_THREADS"],
                             "flow/eco_route.tcl"], env=environment, stdout=log, stderr=subprocess.STDOUT)
if routed.returncode != 0:
    stop("detailed route failed, see eco_link_reset_route.log")
os.remove(preroute)

with open(os.path.join(os.environ["REPORTS"], "eco_link_reset.txt"), "w") as handle:
    handle.write("\n".join(report_lines) + "\n")
note("done")
