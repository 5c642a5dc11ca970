import collections
import os
import re

import odb

# Flattening names a register after the net it drives where that net leaves its unit, so these
# registers are matched by the names of their unit's output ports.
UNITS = {  # legend label: colour, instance name pattern
    "ingress, agents 0 to 7": ("#2f6fbf", r"g_ingress\[[0-7]\]\."),
    "ingress, agents 8 to 15": ("#6cc4e0", r"g_ingress\[(8|9|1[0-5])\]\."),
    "arbiter and bus": ("#d8343a", r"u_(arbiter|bus)\.|(snp|record|config)_|grant_valid"),
    "combine": ("#f39a1e", r"u_combine\.|(crsp|done)_"),
    "replay": ("#3fa34d", r"g_replay\[\d+\]\.|replay_level"),
    "link": ("#9b59b6", r"u_link\.|(lnk|rx_op|completion)_|link_(up|flushing|in_reset|op_grant_ok)|"
                        r"global_grant_ok|\w+_credit_return"),
    "configuration": ("#e8d33a", r"u_cfg\.|age_step|agent_mask|link_enable"),
}
NEUTRAL = "#a8a8a8"
CLOCK_PINS = "#404040"
PIN_GROUPS = [  # port name pattern, group label, colour (None takes the unit of the cells behind the pins)
    (r"(req|prsp)(\d+)_", lambda match: f"agent {int(match[2])}", None),
    (r"(snp|crsp)_(nw|ne|sw|se)_", lambda match: match[0].rstrip("_"), None),
    (r"lnk_(tx|rx)_(op|rsp)_", lambda match: match[0].rstrip("_"), None),
    (r"fclk|frst_n|scan_|test_mode", lambda match: "fclk, scan, test", CLOCK_PINS),
    (r"lclk|lrst_n", lambda match: "lclk, lrst_n", CLOCK_PINS),
]
WIDTH = 800
SIDE = 122          # room for the west and east pin labels
TOP = 34
LEGEND = 64
FANOUT_LIMIT = 24   # wider nets (resets, scan enable) would pull cells into the wrong unit

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT_DB"])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = (WIDTH - 2 * SIDE) / die.dx()
height = TOP + round(die.dy() * scale) + TOP + LEGEND


def px(x):
    return SIDE + (x - die.xMin()) * scale


def py(y):
    return TOP + (die.yMax() - y) * scale


def rectangle(left, top, right, bottom, colour, outline=""):
    draw.append(f"fill {colour} stroke {outline or 'none'} stroke-width 2 "
                f"rectangle {left:.2f},{top:.2f} {right:.2f},{bottom:.2f}")


def text(x, y, label, anchor="start"):
    draw.append(f"fill black stroke none text-anchor {anchor} text {x:.1f},{y:.1f} '{label}'")


def connected_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getNet().getSigType() in ("SIGNAL", "CLOCK")]


# UNITS BY NAME
cells = [inst for inst in block.getInsts()
         if inst.getMaster().getType() not in ("BLOCK", "CORE_SPACER", "CORE_WELLTAP")]
index = {inst.getName(): number for number, inst in enumerate(cells)}
unit = {}
clock_tree = set()
for number, inst in enumerate(cells):
    name = inst.getName().replace("\\", "")
    found = [label for label, (colour, pattern) in UNITS.items() if re.match(pattern, name)]
    if found:
        unit[number] = found[0]
    elif all(net.getSigType() == "CLOCK" for net in connected_nets(inst)):
        clock_tree.add(number)

# UNITS BY CONNECTION
# Synthesis leaves most gates and the flops renamed after ports without a hierarchical name, so
# each of them takes the unit that most of its neighbours have, spreading out from the named cells.
neighbours = [[] for _ in cells]
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    members = [index.get(iterm.getInst().getName()) for iterm in net.getITerms()]
    members = [member for member in members if member is not None and member not in clock_tree]
    if len(members) <= FANOUT_LIMIT:
        for member in members:
            neighbours[member].extend(other for other in members if other != member)

open_cells = [number for number in range(len(cells)) if number not in unit and number not in clock_tree]
while open_cells:
    votes = {number: collections.Counter(unit[other] for other in neighbours[number] if other in unit)
             for number in open_cells}
    found = {number: count.most_common(1)[0][0] for number, count in votes.items() if count}
    if not found:
        break
    unit.update(found)
    open_cells = [number for number in open_cells if number not in found]
print(f"unit_image: {len(cells)} cells, {len(clock_tree)} in the clock tree, {len(open_cells)} without a unit")
for label in UNITS:
    print(f"unit_image: {label}: {sum(1 for value in unit.values() if value == label)} cells")

draw = [f"viewbox 0 0 {WIDTH} {height}", "font 'DejaVu-Sans' font-size 11"]
rectangle(0, 0, WIDTH, height, "white")
rectangle(px(die.xMin()), py(die.yMax()), px(die.xMax()), py(die.yMin()), "#f2f2f2")

# CELLS
for number, inst in enumerate(cells):
    box = inst.getBBox()
    colour = UNITS[unit[number]][0] if number in unit else NEUTRAL
    rectangle(px(box.xMin()), py(box.yMax()), px(box.xMax()), py(box.yMin()), colour)

# SRAMS
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    rectangle(px(box.xMin()), py(box.yMax()), px(box.xMax()), py(box.yMin()), "white", "black")
    parts = inst.getName().replace("\\", "").split(".")
    label = parts[1] if parts[0] == "u_link" else parts[0]
    x, y = px((box.xMin() + box.xMax()) / 2), py((box.yMin() + box.yMax()) / 2)
    draw.append(f"push graphic-context translate {x:.1f},{y:.1f} rotate -90")
    text(0, 4, label, "middle")
    draw.append("pop graphic-context")

# PIN GROUPS
groups = collections.defaultdict(list)
for bterm in block.getBTerms():
    for pattern, name_group, colour in PIN_GROUPS:
        match = re.match(pattern, bterm.getName())
        if match:
            groups[name_group(match), colour].append(bterm)
            break

labels = collections.defaultdict(list)
for (label, colour), bterms in groups.items():
    points = [bterm.getFirstPinLocation()[1:] for bterm in bterms]
    xs, ys = [point[0] for point in points], [point[1] for point in points]
    votes = collections.Counter(unit[index[iterm.getInst().getName()]] for bterm in bterms
                                for iterm in bterm.getNet().getITerms()
                                if index.get(iterm.getInst().getName()) in unit)
    colour = colour or (UNITS[votes.most_common(1)[0][0]][0] if votes else CLOCK_PINS)
    distances = {"north": die.yMax() - ys[0], "south": ys[0] - die.yMin(),
                 "west": xs[0] - die.xMin(), "east": die.xMax() - xs[0]}
    edge = min(distances, key=distances.get)
    if edge in ("north", "south"):
        y = py(die.yMax()) - 10 if edge == "north" else py(die.yMin()) + 2
        rectangle(px(min(xs)) - 1, y, px(max(xs)) + 1, y + 8, colour)
        labels[edge].append(((px(min(xs)) + px(max(xs))) / 2, label))
    else:
        x = px(die.xMin()) - 10 if edge == "west" else px(die.xMax()) + 2
        rectangle(x, py(max(ys)) - 1, x + 8, py(min(ys)) + 1, colour)
        labels[edge].append(((py(min(ys)) + py(max(ys))) / 2, label))

# GROUP LABELS
# Labels on the west and east edges are pushed apart where groups are short, with a leader to
# their group.
for edge, placed in labels.items():
    placed.sort()
    if edge in ("north", "south"):
        y = py(die.yMax()) - 14 if edge == "north" else py(die.yMin()) + 23
        for x, label in placed:
            text(x, y, label, "middle")
        continue
    positions = [position for position, _ in placed]
    for step in range(1, len(positions)):
        positions[step] = max(positions[step], positions[step - 1] + 14)
    for step in range(len(positions) - 2, -1, -1):
        positions[step] = min(positions[step], positions[step + 1] - 14)
    side = -1 if edge == "west" else 1
    edge_x = px(die.xMin()) - 10 if edge == "west" else px(die.xMax()) + 10
    for (group_y, label), text_y in zip(placed, positions):
        draw.append(f"fill none stroke #707070 stroke-width 1 line {edge_x:.1f},{group_y:.1f} "
                    f"{edge_x + side * 12:.1f},{text_y:.1f}")
        text(edge_x + side * 14, text_y + 4, label, "end" if edge == "west" else "start")

# LEGEND
entries = list(UNITS.items()) + [("SRAM", ("white", None)), ("clock tree, wide-net buffers", (NEUTRAL, None))]
legend_top = height - LEGEND + 8
for number, (label, (colour, _)) in enumerate(entries):
    x = 16 + (number % 5) * 156
    y = legend_top + (number // 5) * 20
    rectangle(x, y, x + 12, y + 12, colour, "black")
    text(x + 17, y + 10, label)
text(16, legend_top + 50, "Pin groups are drawn outside the die in the colour of the unit behind them.")

with open(os.environ["IMAGE"], "w") as image:
    image.write("\n".join(draw) + "\n")
