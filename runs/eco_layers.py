import collections
import re
import sys

# Compares the routed nets and the cells of two DEF files, as the ECO's run record lists them:
#   python3 runs/eco_layers.py BEFORE.def AFTER.def


def read(path):
    text = open(path).read()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if match:
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
            components[match.group(1)] = (match.group(2), placed.groups() if placed else None)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2)
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])))
        segments = collections.Counter()
        for piece in re.split(r"\b(?:ROUTED|NEW)\b", body)[1:]:
            words = piece.split("+")[0].split()
            segments[(words[0], " ".join(words[1:]))] += 1
        nets[match.group(1)] = (pins, segments)
    return components, nets


before_cells, before_nets = read(sys.argv[1])
after_cells, after_nets = read(sys.argv[2])

# CELLS
added = sorted(set(after_cells) - set(before_cells))
removed = sorted(set(before_cells) - set(after_cells))
moved = sorted(name for name in set(before_cells) & set(after_cells) if before_cells[name] != after_cells[name])
print(f"cells added {len(added)}: {' '.join(f'{n} ({after_cells[n][0]})' for n in added)}")
print(f"cells removed {len(removed)}: {' '.join(f'{n} ({before_cells[n][0]})' for n in removed)}")
print(f"cells moved or changed {len(moved)}: {' '.join(moved)}")

# NETS
layers = collections.Counter()
for name in sorted(set(before_nets) | set(after_nets)):
    old = before_nets.get(name, ((), collections.Counter()))
    new = after_nets.get(name, ((), collections.Counter()))
    if old == new:
        continue
    gone = old[1] - new[1]
    came = new[1] - old[1]
    touched = set()
    for layer, shape in list(gone) + list(came):
        touched.add(layer)
        for word in shape.split():
            if word not in ("(", ")", "*", "RECT", "MASK", "VIRTUAL") and not re.fullmatch(r"-?\d+", word):
                touched.add(word)
    touched = sorted(touched)
    for layer in touched:
        layers[layer] += 1
    pins = "pins changed" if old[0] != new[0] else "same pins"
    print(f"net {name}: {pins}, {sum(gone.values())} segments removed, {sum(came.values())} added, "
          f"layers {' '.join(touched) if touched else 'none'}")
print(f"layers changed: {' '.join(f'{layer} ({count} nets)' for layer, count in sorted(layers.items()))}")
