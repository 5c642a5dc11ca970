import math
import os
import re
import sys

from openroad import Design, Tech

UTILIZATION = float(os.environ["CORE_UTILIZATION"])
ASPECT = float(os.environ["DIE_ASPECT"])
MARGIN = 2.16             # die to core, 8 rows and 40 sites
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
MACRO_GRID_Y = 2.16       # rows and M4 tracks both fall on it
REPLAY_CHANNEL = 14.0     # facing pins of a replay pair, with the two queues' logic
LINK_CHANNEL = 18.0       # facing pins of the link columns, with both sides of the FIFO logic
MIN_CHANNEL = 14.0        # narrower rows between macros get no taps

tech = Tech()
for lef in os.environ["LEF_FILES"].split():
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(os.environ["NETLIST"])
design.link("ivh")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def snap(value, grid):
    return round(value / grid) * grid


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# AREA
# Flops are counted at the area of their scan twin, which replaces them before placement, so the
# utilization holds for the netlist that is placed.
def placed_area(master):
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master.getName())
    if match:
        master = block.getDataBase().findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    return um(master.getWidth()) * um(master.getHeight())


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
cell_area = sum(placed_area(i.getMaster()) for i in cells)
macro_area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in macros)
core_area = (cell_area + macro_area) / UTILIZATION

# The die keeps the aspect ratio, so the core is solved with the margins included.
a = ASPECT
b = 2 * MARGIN * (a - 1)
core_height = (-b + math.sqrt(b * b + 4 * a * core_area)) / (2 * a)
core_width = core_area / core_height
core_height = snap(core_height, ROW_HEIGHT)
core_width = snap(core_width, SITE_WIDTH)
# The outline was fixed at RTL freeze. A later netlist keeps it, as long as its utilization stays
# within half a point of the target.
if os.environ.get("CORE_SIZE"):
    print(f"core from the netlist {core_width:.3f} x {core_height:.3f} um, kept at the frozen outline")
    core_width, core_height = (float(value) for value in os.environ["CORE_SIZE"].split())
    utilization = (cell_area + macro_area) / (core_width * core_height)
    if abs(utilization - UTILIZATION) > 0.005:
        sys.exit(f"floorplan: {100 * utilization:.2f}% in the frozen outline, target {100 * UTILIZATION:.0f}%")
die_width = core_width + 2 * MARGIN
die_height = core_height + 2 * MARGIN
print(f"cells {len(cells)} area {cell_area:.1f} um2, macros {len(macros)} area {macro_area:.1f} um2")
print(f"core {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um, "
      f"utilization {100 * (cell_area + macro_area) / (core_width * core_height):.2f}%, "
      f"aspect {die_width / die_height:.3f}")

design.evalTclString(
    f"initialize_floorplan -site asap7sc7p5t"
    f" -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{MARGIN:.3f} {MARGIN:.3f} {MARGIN + core_width:.3f} {MARGIN + core_height:.3f}}}")
design.evalTclString(f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

core = block.getCoreArea()
core_x0, core_y0, core_x1, core_y1 = um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())
middle_y = snap((core_y0 + core_y1) / 2, MACRO_GRID_Y)


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    print(f"macro {inst.getName()} {inst.getMaster().getName()} at {x:.3f} {y:.3f} {orient}")


def macros_of(master):
    found = sorted((i for i in macros if i.getMaster().getName() == master),
                   key=lambda i: natural_key(i.getName()))
    if len(found) != 4:
        sys.exit(f"floorplan: expected 4 instances of {master}, found {len(found)}")
    return found


# LINK MACROS
# Two columns of two, east column flush with the core edge, pins facing the shared channel. The
# inbound FIFOs take the west column, nearer the arbiter that reads them, and operations sit above
# responses, in the order of the link pins.
link = macros_of("fakeregfile_64x64")
link_width = um(link[0].getMaster().getWidth())
link_height = um(link[0].getMaster().getHeight())


def link_slot(inst):
    name = inst.getName().lower()
    column = 0 if "rx" in name else 1
    row = 1 if "rsp" in name else 0
    return column, row


slots = [link_slot(i) for i in link]
if sorted(slots) != [(0, 0), (0, 1), (1, 0), (1, 1)]:
    slots = [(0, 0), (0, 1), (1, 0), (1, 1)]
    print("floorplan: link FIFO names not recognized, placing them in name order")
east_column_x = core_x1 - link_width
west_column_x = east_column_x - LINK_CHANNEL - link_width
for inst, (column, row) in zip(link, slots):
    x = west_column_x if column == 0 else east_column_x
    if row == 0:
        y = middle_y
    else:
        y = math.floor((middle_y - link_height) / 0.048) * 0.048
    place(inst, x, y, "MY" if column == 0 else "R0")

# REPLAY MACROS
# One row across the centre, as two pairs whose pin edges face a shared channel. The gaps west of,
# between and east of the pairs hold the west quadrant logic, the arbiter and the link table.
replay = macros_of("fakeregfile_128x64")
replay_width = um(replay[0].getMaster().getWidth())
replay_height = um(replay[0].getMaster().getHeight())
pair_width = 2 * replay_width + REPLAY_CHANNEL
free = west_column_x - core_x0 - 2 * pair_width
gaps = [0.32 * free, 0.36 * free, 0.32 * free]
if min(gaps) < MIN_CHANNEL:
    sys.exit(f"floorplan: gaps {gaps} around the replay pairs are under {MIN_CHANNEL} um")
# The row stands REPLAY_ROW_SHIFT um south of the core's middle (north if negative), which leaves
# the band on the other side deep enough for the arbiter, bus register and combination.
row_y = snap(middle_y - replay_height / 2 - float(os.environ.get("REPLAY_ROW_SHIFT", "0")), MACRO_GRID_Y)
pair_x = [core_x0 + gaps[0], core_x0 + gaps[0] + pair_width + gaps[1]]
for index, inst in enumerate(replay):
    x = pair_x[index // 2]
    if index % 2 == 0:
        place(inst, snap(x, SITE_WIDTH), row_y, "MY")
    else:
        place(inst, snap(x, SITE_WIDTH) + replay_width + REPLAY_CHANNEL, row_y, "R0")

# PINS
# Each group is spread evenly over its span of the edge. North and south pins are on M5, west and
# east pins on M4, except the link port, which is on M6 so that it crosses the east link column.
ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
placed = set()


def bits(pattern):
    found = sorted((name for name in ports if re.fullmatch(pattern, name)), key=natural_key)
    if not found:
        sys.exit(f"floorplan: no port matches {pattern}")
    return found


def spread(names, edge, start, end, layer):
    step = (end - start) / len(names)
    for index, name in enumerate(names):
        position = start + (index + 0.5) * step
        if edge == "north":
            x, y = position, die_height
        elif edge == "south":
            x, y = position, 0.0
        elif edge == "west":
            x, y = 0.0, position
        else:
            x, y = die_width, position
        if layer in ("M5", "M7"):
            size = "0.024 0.240"
        elif layer == "M6":
            size = "0.240 0.032"
        else:
            size = "0.240 0.024"
        design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}}"
                             f" -pin_size {{{size}}} -force_to_die_boundary -placed_status")
        placed.add(name)


def agent(number):
    return (bits(rf"req{number:02d}_valid") + bits(rf"req{number:02d}_data\[\d+\]")
            + bits(rf"req{number:02d}_ready") + bits(rf"prsp{number:02d}_valid")
            + bits(rf"prsp{number:02d}_retry"))


def quadrant(name):
    return (bits(rf"snp_{name}_valid") + bits(rf"snp_{name}_data\[\d+\]")
            + bits(rf"crsp_{name}_valid") + bits(rf"crsp_{name}_data\[\d+\]"))


def link_group(direction, kind):
    prefix = f"lnk_{direction}_{kind}"
    return bits(rf"{prefix}_valid") + bits(rf"{prefix}_ready") + bits(rf"{prefix}_data\[\d+\]")


# North and south: one slot of an eighth of the core per agent, in agent order from west to east.
slot = core_width / 8
for number in range(16):
    edge = "north" if number < 8 else "south"
    left = core_x0 + (number % 8) * slot
    spread(agent(number), edge, left + 0.1 * slot, left + 0.9 * slot, "M5")

# West: quadrant nw above, sw below, clocks, resets and scan between them.
test_group = (bits(r"scan_in\[\d+\]") + ["fclk", "frst_n", "test_mode", "scan_en", "scan_clk"]
              + bits(r"scan_out\[\d+\]"))
spread(quadrant("sw"), "west", core_y0 + 4, middle_y - 12, "M4")
spread(test_group, "west", middle_y - 10, middle_y + 10, "M4")
spread(quadrant("nw"), "west", middle_y + 12, core_y1 - 4, "M4")

# East: quadrant ne at the top, se at the bottom, the link port centred on the link columns.
link_bottom = middle_y - link_height
link_top = middle_y + link_height
link_pins = (link_group("rx", "rsp") + link_group("tx", "rsp") + ["lrst_n", "lclk"]
             + link_group("rx", "op") + link_group("tx", "op"))
spread(quadrant("se"), "east", core_y0 + 4, link_bottom - 2, "M4")
spread(link_pins, "east", link_bottom, link_top, "M6")
spread(quadrant("ne"), "east", link_top + 2, core_y1 - 4, "M4")

missing = sorted(set(ports) - placed, key=natural_key)
if missing:
    sys.exit(f"floorplan: ports without a place: {' '.join(missing[:20])}")

design.writeDb(os.environ["OUTPUT_DB"])
