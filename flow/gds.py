import os
import re
import sys
from collections import Counter

import klayout.db as kdb

top_name = os.environ["DESIGN_NAME"]
def_file = os.environ["INPUT_DEF"]
lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
gds_files = os.environ["GDS_FILES"].split()
allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])
errors = []

# TECHNOLOGY
# The kit's .lyt carries the layer map and names its technology LEF relative to the DEF's folder.
# Streamed from any other folder, the DEF then loses the vias of its signal wires with only a
# warning, so every LEF is given here by its full path. LEFs that lie beside the DEF, the block's
# own abstract among them, are not read.
technology = kdb.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# WIRE ENDS
# OpenDB keeps the default extension at the far end of a segment that a short stub with its own
# extension of 0 continues, but KLayout ends the whole path at the stub. Such a segment lost up to
# 6 nm in the GDS (sign-off's gds/wires, 18 places in full run 2). The path is therefore ended at
# the segment and the stub drawn as a new path from the same point.
def via_layers(name):
    match = re.match(r"VIA(\d)(\d)", name)
    return (f"M{match.group(1)}", f"M{match.group(2)}") if match else None


def split_stubs(tokens):
    result = []
    layer = None
    x = y = None
    split = 0
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens):
            layer = tokens[index + 1]
            result += [token, layer]
            index += 2
            continue
        if token in (";", "+", "-"):
            layer = None
        if token == "(" and layer is not None:
            end = tokens.index(")", index)
            point = tokens[index + 1:end]
            if len(point) == 3 and result[-1] == ")":
                result += ["NEW", layer, "(", str(x), str(y), ")"]
                split += 1
            x = x if point[0] == "*" else int(point[0])
            y = y if point[1] == "*" else int(point[1])
            result += tokens[index:end + 1]
            index = end + 1
            continue
        if layer is not None:
            pair = via_layers(token)
            if pair and layer in pair:
                layer = pair[1] if layer == pair[0] else pair[0]
        result.append(token)
        index += 1
    return result, split


with open(def_file) as design:
    text = design.read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
head, body = text[start:end].split(";", 1)
tokens, stubs = split_stubs(body.split())
def_path = os.path.join(os.path.dirname(os.path.abspath(os.environ["OUTPUT_GDS"])), top_name + "_stream.def")
with open(def_path, "w") as design:
    design.write(text[:start] + head + ";\n" + re.sub(r" ; ", " ;\n", " ".join(tokens)) + text[end:])
print(f"gds: {stubs} wire stubs drawn as paths of their own")

# DEF
layout = kdb.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# Via cells stay as the DEF reader drew them. Every other cell is cleared and filled from the kit.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# KIT CELLS
for path in gds_files:
    layout.read(path)

# TOP ONLY
# The kit's libraries bring every cell of each flavour. Only the tree below the top is kept.
stream = kdb.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)

# EMPTY AND ORPHAN CELLS
for cell in stream.each_cell():
    if cell.cell_index() == stream_top.cell_index():
        continue
    if cell.is_empty():
        if allow_empty.fullmatch(cell.name):
            print(f"gds: cell {cell.name} left empty")
        else:
            errors.append(f"cell {cell.name} has no GDS")
    if cell.parent_cells() == 0:
        errors.append(f"orphan cell {cell.name}")

# SIGNAL VIAS
# Each via that a signal wire of the DEF places must come out as a placed via cell. In the NETS
# section a via name is the word that follows a point, so the count does not rest on the LEFs.
def_vias = Counter()
with open(def_file) as design:
    in_nets = False
    previous = None
    for line in design:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        for token in re.sub(r"\bMASK \d+", "", line).split():
            if previous == ")" and token not in ("(", "NEW", "+", ";", "RECT", "VIRTUAL"):
                def_vias[token] += 1
            previous = token

placed = Counter()
for instance in stream_top.each_inst():
    placed[instance.cell.name] += instance.size()
stream_vias = Counter()
for name in def_vias:
    stream_vias[name] = placed.get(f"VIA_{name}", 0)
    if stream_vias[name] < def_vias[name]:
        errors.append(f"via {name}: {def_vias[name]} in the DEF's signal wires, {stream_vias[name]} in the GDS")
print(f"gds: signal vias {sum(def_vias.values())} in the DEF, {sum(stream_vias.values())} in the GDS")

# WRITE
stream.write(os.environ["OUTPUT_GDS"])
print(f"gds: {len(list(stream.each_cell())) - 1} cells below {top_name}")
for error in errors:
    print(f"gds: ERROR {error}")
sys.exit(1 if errors else 0)
