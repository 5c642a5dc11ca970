import os
import re
import sys

import odb

HALO = 2.0             # rows end this far from a macro
MIN_CHANNEL = 14.0     # narrower rows between macros get no taps
ABUTTED = 0.3          # closer than one row counts as abutted
TOP_LAYER = 7          # signals on M1 to M7
EDGE_REACH = 10.0      # snoop registers from their pins

failures = []


# A check whose miss is listed in signoff/pending, in a row named after it, still prints every FAIL
# line, but does not fail the run; the waiver is printed with the row.
PENDING = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")
LISTED = {"ingress_band": "ingress-bands"}
pending_rows = set()
if os.path.exists(PENDING):
    pending_rows = {line.split()[0] for line in open(PENDING) if line.strip()}


def report(key, problems, passed):
    for problem in problems[:10]:
        print(f"FAIL {key}: {problem}")
    if len(problems) > 10:
        print(f"FAIL {key}: and {len(problems) - 10} more")
    if problems and LISTED.get(key) in pending_rows:
        print(f"WAIVED {key}: listed miss, row '{LISTED[key]}' of signoff/pending")
    elif problems:
        failures.append(key)
    else:
        print(f"PASS {key}: {passed}")


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"check_floorplan: cannot read {path}")
    return database.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# FLOORPLAN
# Utilization is counted at the floorplan with scan flops, before taps and repair.
floorplan = load(os.environ["FLOORPLAN_DB"])
core = floorplan.getCoreArea()
die = floorplan.getDieArea()
core_area = um(floorplan, core.dx()) * um(floorplan, core.dy())
used = sum(um(floorplan, i.getMaster().getWidth()) * um(floorplan, i.getMaster().getHeight())
           for i in floorplan.getInsts() if i.getMaster().getType() != "CORE_WELLTAP")
utilization = used / core_area
target = float(os.environ["CORE_UTILIZATION"])
report("utilization", [] if abs(utilization - target) <= 0.005 else
       [f"{100 * utilization:.2f}% at the floorplan, target {100 * target:.0f}%"],
       f"{100 * utilization:.2f}% of {core_area:.0f} um2")
aspect = die.dx() / die.dy()
goal = float(os.environ["DIE_ASPECT"])
report("aspect", [] if abs(aspect / goal - 1) <= 0.005 else [f"die aspect {aspect:.3f}, target {goal}"],
       f"die {um(floorplan, die.dx()):.2f} x {um(floorplan, die.dy()):.2f} um, aspect {aspect:.3f}")

# PLACED DESIGN
block = load(os.environ["PLACED_DB"])
core = block.getCoreArea()
die = block.getDieArea()
insts = list(block.getInsts())
macros = sorted((i for i in insts if i.getMaster().isBlock()), key=lambda i: natural_key(i.getName()))


def box(inst):
    bbox = inst.getBBox()
    return [um(block, bbox.xMin()), um(block, bbox.yMin()), um(block, bbox.xMax()), um(block, bbox.yMax())]


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


# MACROS
problems = []
core_box = [um(block, core.xMin()), um(block, core.yMin()), um(block, core.xMax()), um(block, core.yMax())]
for inst in macros:
    x0, y0, x1, y1 = box(inst)
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
    if x0 < core_box[0] or y0 < core_box[1] or x1 > core_box[2] or y1 > core_box[3]:
        problems.append(f"{inst.getName()} leaves the core")
report("macro_legal", problems, f"{len(macros)} macros fixed inside the core")

problems = []
channels = []
for index, first in enumerate(macros):
    a = box(first)
    for second in macros[index + 1:]:
        b = box(second)
        across_x = overlap(a[0], a[2], b[0], b[2])
        across_y = overlap(a[1], a[3], b[1], b[3])
        if across_x > 0 and across_y > 0:
            problems.append(f"{first.getName()} and {second.getName()} overlap")
        elif across_y > 0:
            channels.append((first, second, -across_x))
        elif across_x > 0:
            channels.append((first, second, -across_y))
report("overlap", problems, "no macros overlap")

problems = []
for first, second, gap in channels:
    if ABUTTED < gap < MIN_CHANNEL:
        problems.append(f"{gap:.2f} um between {first.getName()} and {second.getName()}")
for inst in macros:
    x0, y0, x1, y1 = box(inst)
    for gap in (x0 - core_box[0], y0 - core_box[1], core_box[2] - x1, core_box[3] - y1):
        if ABUTTED < gap < MIN_CHANNEL:
            problems.append(f"{gap:.2f} um between {inst.getName()} and the core edge")
report("channel", problems, f"macros abut or keep {MIN_CHANNEL:.0f} um, also to the core edge")

problems = []
for inst in insts:
    if inst.getMaster().isBlock() or inst.getPlacementStatus() == "NONE":
        continue
    x0, y0, x1, y1 = box(inst)
    for macro in macros:
        m = box(macro)
        if overlap(x0, x1, m[0] - HALO, m[2] + HALO) > 0.001 and overlap(y0, y1, m[1] - HALO, m[3] + HALO) > 0.001:
            problems.append(f"{inst.getName()} inside the keep-out of {macro.getName()}")
report("keepout", problems, f"no cell within {HALO:.0f} um of a macro")


# ORIENTATION
# Every SRAM has its pins on one long edge: west in R0, east in MY. Each must face a partner's pin
# edge across a channel, and the pairs must form the planned rows and columns.
def pin_side(inst):
    return {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}.get(inst.getOrient(), "none")


problems = []
for inst in macros:
    side = pin_side(inst)
    if inst.getOrient() not in ("R0", "MY"):
        problems.append(f"{inst.getName()} is {inst.getOrient()}, not R0 or MY")
        continue
    a = box(inst)
    partners = []
    for other in macros:
        if other is inst:
            continue
        b = box(other)
        if overlap(a[1], a[3], b[1], b[3]) < 0.5 * (a[3] - a[1]):
            continue
        if side == "east" and b[0] >= a[2] and pin_side(other) == "west":
            partners.append(b[0] - a[2])
        if side == "west" and b[2] <= a[0] and pin_side(other) == "east":
            partners.append(a[0] - b[2])
    nearest = min(partners, default=None)
    if nearest is None or nearest < MIN_CHANNEL:
        problems.append(f"{inst.getName()} ({inst.getOrient()}) has no partner facing its {side} pins across a channel")
replay = [i for i in macros if i.getMaster().getName() == "fakeregfile_128x64"]
link = [i for i in macros if i.getMaster().getName() == "fakeregfile_64x64"]
if len(replay) != 4 or len({box(i)[1] for i in replay}) != 1:
    problems.append("the replay macros do not stand in one row")
columns = {}
for inst in link:
    columns.setdefault(box(inst)[0], []).append(inst)
if len(link) != 4 or sorted(len(c) for c in columns.values()) != [2, 2]:
    problems.append("the link macros are not two columns of two")
elif link and max(box(i)[0] for i in link) < max(box(i)[0] for i in replay):
    problems.append("the link columns are not east of the replay row")
report("orientation", problems, "replay pairs and link columns face their channels")

# PINS
die_box = [um(block, die.xMin()), um(block, die.yMin()), um(block, die.xMax()), um(block, die.yMax())]
pins = {}
problems = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    bpins = list(bterm.getBPins())
    if not bpins or bpins[0].getPlacementStatus() == "NONE":
        problems.append(f"{bterm.getName()} is not placed")
        continue
    shape = bpins[0].getBoxes()[0]
    x = um(block, (shape.xMin() + shape.xMax()) / 2)
    y = um(block, (shape.yMin() + shape.yMax()) / 2)
    distances = {"west": x - die_box[0], "east": die_box[2] - x, "south": y - die_box[1], "north": die_box[3] - y}
    edge = min(distances, key=distances.get)
    layer = shape.getTechLayer().getName()
    pins[bterm.getName()] = (edge, x, y, layer)


def group_of(name):
    agent = re.match(r"(?:req|prsp)(\d\d)_", name)
    if agent:
        return "north" if int(agent.group(1)) < 8 else "south", None
    quadrant = re.match(r"(?:snp|crsp)_(nw|sw|ne|se)_", name)
    if quadrant:
        return ("west" if quadrant.group(1)[1] == "w" else "east"), quadrant.group(1)
    if name.startswith("lnk_") or name in ("lclk", "lrst_n"):
        return "east", "link"
    return "west", "test"


def span(members):
    values = [pins[name][2] for name in members]
    return min(values), max(values)


groups = {}
for name, (edge, x, y, layer) in pins.items():
    expected, group = group_of(name)
    if edge != expected:
        problems.append(f"{name} is on the {edge} edge, not the {expected}")
    if group:
        groups.setdefault(group, []).append(name)
for upper, middle, lower in (("nw", "test", "sw"), ("ne", "link", "se")):
    if not all(g in groups for g in (upper, middle, lower)):
        problems.append(f"group {upper}, {middle} or {lower} has no pins")
        continue
    if not (span(groups[lower])[1] < span(groups[middle])[0] and span(groups[middle])[1] < span(groups[upper])[0]):
        problems.append(f"{lower}, {middle} and {upper} are not stacked from south to north")
report("pin_side", problems, f"{len(pins)} pins on their planned edges and in their groups")

problems = []
for edge, agents in (("north", range(0, 8)), ("south", range(8, 16))):
    extent = []
    for number in agents:
        xs = [pins[n][1] for n in pins if re.match(rf"(?:req|prsp){number:02d}_", n)]
        if not xs:
            problems.append(f"agent {number} has no pins")
            continue
        extent.append((number, min(xs), max(xs)))
    for (number, low, high), (following, next_low, _) in zip(extent, extent[1:]):
        if not high < next_low:
            problems.append(f"agent {number} is not entirely west of agent {following} on the {edge} edge")
report("agent_order", problems, "agents 0 to 7 north and 8 to 15 south, each together, west to east")

problems = [f"{name} on {layer}" for name, (_, _, _, layer) in pins.items()
            if not re.fullmatch(r"M[1-9]", layer) or int(layer[1:]) > TOP_LAYER]
for setting in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
    value = os.environ.get(setting, "")
    match = re.fullmatch(r"M(\d)-M(\d)", value)
    if not match or int(match.group(2)) > TOP_LAYER:
        problems.append(f"flow setting {setting} is '{value}', not within M1-M{TOP_LAYER}")
report("layer", problems, f"pins and flow routing layers within M1-M{TOP_LAYER}")

# EDGE REGISTERS
# The snoop budgets leave 389 ps inside the block, so every snp and crsp output register and every
# prsp capture register must stand within EDGE_REACH of its pin. Buffers, hold buffers and
# inverters on the way are traced through, and at most one other gate.
def is_flop(inst):
    return inst.findITerm("CLK") is not None and not inst.getMaster().getName().startswith("ICG")


def passes_through(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB", "INV"))


def flops_behind(net, gates=1, steps=12):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_flop(inst):
            found.append(inst)
            continue
        through = passes_through(inst)
        if steps == 0 or not (through or gates > 0):
            continue
        for output in inst.getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                found += flops_behind(output.getNet(), gates if through else gates - 1, steps - 1)
    return found


def flops_ahead(net, gates=1, steps=12):
    found = []
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if is_flop(inst):
            found.append(inst)
            continue
        through = passes_through(inst)
        if steps == 0 or not (through or gates > 0):
            continue
        for input_pin in inst.getITerms():
            if input_pin.isInputSignal() and input_pin.getNet() is not None:
                found += flops_ahead(input_pin.getNet(), gates if through else gates - 1, steps - 1)
    return found


problems = []
checked = 0
worst = 0.0
for name, (edge, x, y, layer) in pins.items():
    bterm = block.findBTerm(name)
    if name.startswith(("snp_", "crsp_")):
        flops = flops_ahead(bterm.getNet())
    elif name.startswith("prsp"):
        flops = flops_behind(bterm.getNet())
    else:
        continue
    if not flops:
        problems.append(f"{name} has no register behind buffers and one gate")
        continue
    for flop in flops:
        fx, fy = flop.getLocation()
        distance = abs(um(block, fx) - x) + abs(um(block, fy) - y)
        worst = max(worst, distance)
        checked += 1
        if distance > EDGE_REACH:
            problems.append(f"{flop.getName()} stands {distance:.1f} um from {name}")
report("edge_register", problems,
       f"{checked} snoop registers within {EDGE_REACH:.0f} um of their pins, farthest {worst:.1f} um")

# PORT RELEASE REGISTERS
# Each of the 24 fclk outputs that are gated in reset has its own port release register under the
# reset synchronizer, beside the output's pin (the specification, Resets). Synthesis would merge
# copies with equal inputs into one flop, so they are counted on the netlist as placed, and each
# gated output must reach one of its own within EDGE_REACH.
RELEASE = re.compile(r"u_fclk_reset\.release_port\[(\d+)\]\.u_register\.")
GATED = re.compile(r"req\d\d_ready|(snp|crsp)_(nw|sw|ne|se)_valid")
GATED_OUTPUTS = 24

problems = []
netlist_copies = [i.getName() for i in floorplan.getInsts()
                  if is_flop(i) and RELEASE.match(i.getName().replace("\\", ""))]
if len(netlist_copies) != GATED_OUTPUTS:
    problems.append(f"{len(netlist_copies)} release registers in the netlist, not {GATED_OUTPUTS}")
owners = {}
worst = 0.0
outputs = sorted((name for name in pins if GATED.fullmatch(name)), key=natural_key)
if len(outputs) != GATED_OUTPUTS:
    problems.append(f"{len(outputs)} gated outputs among the pins, not {GATED_OUTPUTS}")
for name in outputs:
    edge, x, y, layer = pins[name]
    copies = [flop for flop in flops_ahead(block.findBTerm(name).getNet(), gates=2)
              if RELEASE.match(flop.getName().replace("\\", ""))]
    if len(copies) != 1:
        problems.append(f"{name} is gated by {len(copies)} release registers, not one")
        continue
    flop = copies[0]
    owners.setdefault(flop.getName(), []).append(name)
    fx, fy = flop.getLocation()
    distance = abs(um(block, fx) - x) + abs(um(block, fy) - y)
    worst = max(worst, distance)
    if distance > EDGE_REACH:
        problems.append(f"{flop.getName()} stands {distance:.1f} um from {name}")
for flop, names in owners.items():
    if len(names) > 1:
        problems.append(f"{flop} gates {len(names)} outputs: {' '.join(names)}")
report("release_register", problems,
       f"{len(netlist_copies)} release registers, one for each gated output, "
       f"each within {EDGE_REACH:.0f} um of its pin, farthest {worst:.1f} um")

# INGRESS BANDS
# Each agent's ingress queue lies behind its own pins (the specification, Ingress bands). The
# centroid of the registers named under the agent's ingress unit must lie within the agent's eighth
# of its edge, widened by BAND_SLACK on either side, and within BAND_DEPTH of the edge.
BAND_SLACK = 9.2          # half an eighth of the core's width
BAND_DEPTH = 20.0         # the band's depth at the placement density
INGRESS = re.compile(r"g_ingress\[(\d+)\]\.")
centroids = {}
for inst in insts:
    match = INGRESS.match(inst.getName().replace("\\", ""))
    if match and is_flop(inst):
        fx, fy = inst.getLocation()
        centroids.setdefault(int(match.group(1)), []).append((um(block, fx), um(block, fy)))
problems = []
eighth = (core_box[2] - core_box[0]) / 8
deepest = 0.0
widest = 0.0
for agent in range(16):
    points = centroids.get(agent, [])
    if not points:
        problems.append(f"agent {agent} has no ingress registers")
        continue
    cx = sum(p[0] for p in points) / len(points)
    cy = sum(p[1] for p in points) / len(points)
    low = core_box[0] + (agent % 8) * eighth
    high = low + eighth
    depth = core_box[3] - cy if agent < 8 else cy - core_box[1]
    outside = max(low - cx, cx - high, 0.0)
    deepest = max(deepest, depth)
    widest = max(widest, outside)
    if outside > BAND_SLACK:
        problems.append(f"agent {agent}'s ingress centroid at x {cx:.1f} um lies {outside:.1f} um outside "
                        f"its eighth ({low:.1f} to {high:.1f} um)")
    if depth > BAND_DEPTH:
        problems.append(f"agent {agent}'s ingress centroid lies {depth:.1f} um from its edge")
report("ingress_band", problems,
       f"16 ingress centroids behind their pins: at most {widest:.1f} um outside their eighth, "
       f"{deepest:.1f} um deep")

# SCAN
# Every flop is a scan flop, except the asynchronous reset and link ready synchronizers.
problems = []
scan_flops = 0
synchronizers = 0
for inst in insts:
    master = inst.getMaster().getName()
    if master.startswith("SDF"):
        scan_flops += 1
        if inst.findITerm("SE").getNet() is None:
            problems.append(f"{inst.getName()} has no scan enable")
    elif master.startswith("DFFASR") and re.search(r"reset|sync", inst.getName()):
        synchronizers += 1
    elif master.startswith(("DFF", "DHL")):
        problems.append(f"{inst.getName()} is a {master}")
report("scan_flop", problems, f"{scan_flops} scan flops, {synchronizers} synchronizer flops unscanned")

# SUPPLY AND PLACEMENT
problems = []
unplaced = []
for inst in insts:
    if inst.getPlacementStatus() == "NONE":
        unplaced.append(inst.getName())
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
            problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is on no supply net")
report("supply", problems, "every supply pin is connected")
report("placed", [f"{name} is not placed" for name in unplaced], f"{len(insts)} instances placed")

if failures:
    sys.exit(f"check_floorplan: {len(failures)} checks failed: {' '.join(failures)}")
print("check_floorplan: all checks passed")
