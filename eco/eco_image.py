import re
import sys

# Draws the ECO's window of a routed DEF as ImageMagick MVG: cells in grey, the new gate in red,
# the cells whose pins moved in blue, and the wires of the changed nets by layer. The gate, pins
# and nets are read from the ECO's report.
#   python3 eco/eco_image.py DEF REPORT LEF... > picture.mvg
definition, report = sys.argv[1:3]
lefs = sys.argv[3:]
report_text = open(report).read()
gate = re.search(r"^gate \S+ at \(([\d.]+), ([\d.]+)\)", report_text, re.M)
centre_x, centre_y = float(gate.group(1)), float(gate.group(2))
x0, y0, x1, y1 = centre_x - 10, centre_y - 10, centre_x + 10, centre_y + 10
marked_cells = ["eco1_link_reset_bypass"]
for moved in re.finditer(r"^(\S+)/\w+: \S+ -> \S+$", report_text, re.M):
    if moved.group(1) not in marked_cells:
        marked_cells.append(moved.group(1))
marked_nets = re.search(r"^nets to route again: (.*)$", report_text, re.M).group(1).split()
scale = 24
width = round((x1 - x0) * scale)
height = round((y1 - y0) * scale)
layer_colours = {"M1": "#9e9e9e", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#d62728",
                 "M5": "#9467bd", "M6": "#ff7f0e", "M7": "#8c564b"}

sizes = {}
for path in lefs:
    text = open(path).read()
    for macro in re.finditer(r"MACRO (\S+)(.*?)END \1", text, re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
        if size:
            sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))

text = open(definition).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def point(x, y):
    return (x / units - x0) * scale, (y1 - y / units) * scale


print(f"viewbox 0 0 {width} {height}")
print("fill white rectangle 0,0 %d,%d" % (width, height))

# CELLS
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
for entry in components.split(";"):
    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
    if not match or match.group(2) not in sizes:
        continue
    name, master = match.group(1), match.group(2)
    cell_width, cell_height = sizes[master]
    if match.group(5) in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    left, top = point(int(match.group(3)), int(match.group(4)) + cell_height * units)
    right, bottom = point(int(match.group(3)) + cell_width * units, int(match.group(4)))
    if right < 0 or left > width or bottom < 0 or top > height:
        continue
    if name in marked_cells:
        colour = "#e31a1c" if marked_cells.index(name) == 0 else "#33a0ff"
        print(f"fill {colour} stroke black stroke-width 1 rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")
    elif not master.startswith("FILLER") and not master.startswith("TAP"):
        print(f"fill #e8e8e8 stroke #b0b0b0 stroke-width 1 rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")

# WIRES
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
for entry in section.split(";"):
    match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
    if not match or match.group(1).replace("\\", "") not in marked_nets:
        continue
    for piece in re.split(r"\b(?:ROUTED|NEW)\b", match.group(2))[1:]:
        words = piece.split("+")[0].split()
        colour = layer_colours.get(words[0])
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece)
        last = None
        path = []
        for x, y in points:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            path.append(point(x, y))
        if colour and len(path) > 1:
            line = " ".join(f"{px:.1f},{py:.1f}" for px, py in path)
            print(f"fill none stroke {colour} stroke-width 4 polyline {line}")
