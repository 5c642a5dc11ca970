import os
import re
import sys

import odb

# Hold repair in OpenROAD names each buffer it inserts hold<number>.
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
LIMIT_PERCENT = 8.0
# A buffer whose chain leads back to an input port is counted by that port: the agents' request
# and partial-response inputs, the link inputs, the scan inputs and the rest (test and reset
# inputs). The others by their loads: SRAM inputs, scan flops' scan inputs, and the rest.
PORT_SOURCES = [
    ("agent_ports", re.compile(r"(req\d\d_(valid|data\[\d+\])|prsp\d\d_\w+)")),
    ("link_ports", re.compile(r"lnk_\w+(\[\d+\])?")),
    ("scan_ports", re.compile(r"scan_in\w*(\[\d+\])?")),
    ("other_ports", re.compile(r".*")),
]
SOURCES = [name for name, _ in PORT_SOURCES] + ["sram", "scan", "other"]


def fail(message):
    print(f"hold-share: {message}")
    print(f"CHECK hold-share unreadable {LIMIT_PERCENT:.0f}% FAIL")
    sys.exit(1)


def is_standard_cell(master):
    if master.isBlock():
        return False
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.getType().startswith("ENDCAP"):
        return False
    return not master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def pins(inst, output):
    return [iterm for iterm in inst.getITerms()
            if (iterm.isOutputSignal() if output else iterm.isInputSignal()) and iterm.getNet() is not None]


path = os.environ.get("CHECK_DB", "")
if not os.path.isfile(path):
    fail(f"database {path!r} not found")
db = odb.dbDatabase.create()
odb.read_db(db, path)
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"no block in {path}")
block = db.getChip().getBlock()
dbu = db.getTech().getDbUnitsPerMicron()


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


# AREAS
cells = [inst for inst in block.getInsts() if is_standard_cell(inst.getMaster())]
cell_area = sum(area(inst) for inst in cells)
if not cells or cell_area <= 0:
    fail(f"no standard cells in {path}")

hold = {inst.getName(): inst for inst in cells if HOLD_NAME.search(inst.getName())}


# CHAINS
# Hold repair puts its buffers at the driver, so a chain is followed through repeaters (hold
# buffers, buffers and inverters) up to its first other driver and down to every other load.
def is_repeater(inst):
    return inst.getName() in hold or inst.getMaster().getName().startswith(("BUF", "INV", "HB"))


def chain_root(inst):
    seen = set()
    while is_repeater(inst) and inst.getName() not in seen:
        seen.add(inst.getName())
        inputs = pins(inst, output=False)
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            return ports[0] if ports else None
        inst = drivers[0]
    return inst


def chain_loads(inst):
    loads = []
    stack = [inst]
    seen = set()
    while stack:
        current = stack.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for output in pins(current, output=True):
            for iterm in output.getNet().getITerms():
                if iterm.isOutputSignal() or iterm.getInst().getName() == current.getName():
                    continue
                if is_repeater(iterm.getInst()):
                    stack.append(iterm.getInst())
                else:
                    loads.append(iterm)
    return loads


def source_of(inst):
    root = chain_root(inst)
    if isinstance(root, odb.dbBTerm):
        return next(name for name, pattern in PORT_SOURCES if pattern.fullmatch(root.getName()))
    loads = chain_loads(inst)
    if any(load.getInst().getMaster().getName().startswith("fakeregfile") for load in loads):
        return "sram"
    if any(load.getInst().getMaster().getName().startswith("SDFH") and load.getMTerm().getName() == "SI"
           for load in loads):
        return "scan"
    return "other"


# BY SOURCE
count = {source: 0 for source in SOURCES}
delay_cells = {source: 0 for source in SOURCES}
source_area = {source: 0.0 for source in SOURCES}
for inst in hold.values():
    source = source_of(inst)
    count[source] += 1
    source_area[source] += area(inst)
    if inst.getMaster().getName().startswith("HB"):
        delay_cells[source] += 1

hold_area = sum(source_area.values())
share = 100.0 * hold_area / cell_area
other_delay_cells = sum(1 for inst in cells
                        if inst.getMaster().getName().startswith("HB") and inst.getName() not in hold)

print(f"hold-share: {path}")
print(f"hold-share: standard cells {len(cells)}, {cell_area:.1f} um2 without macros, taps and fill")
print(f"{'source':<12} {'buffers':>8} {'HB cells':>9} {'um2':>9} {'share':>7}")
for source in SOURCES:
    print(f"{source:<12} {count[source]:>8} {delay_cells[source]:>9} {source_area[source]:>9.2f}"
          f" {100.0 * source_area[source] / cell_area:>6.2f}%")
print(f"{'total':<12} {len(hold):>8} {sum(delay_cells.values()):>9} {hold_area:>9.2f} {share:>6.2f}%")
print(f"hold-share: HB cells not named as hold buffers {other_delay_cells}")

verdict = "pass" if share < LIMIT_PERCENT else "FAIL"
print(f"CHECK hold-share {share:.2f}% {LIMIT_PERCENT:.0f}% {verdict}")
sys.exit(0 if verdict == "pass" else 1)
