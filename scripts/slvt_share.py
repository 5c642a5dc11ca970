import collections
import os
import sys

import odb

LIMIT_PERCENT = 28.0


def fail(message):
    print(f"slvt-share: {message}")
    print(f"CHECK slvt-share unreadable {LIMIT_PERCENT:.0f}% FAIL")
    sys.exit(1)


def is_standard_cell(master):
    if master.isBlock():
        return False
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.getType().startswith("ENDCAP"):
        return False
    return not master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


path = os.environ.get("CHECK_DB", "")
if not os.path.isfile(path):
    fail(f"database {path!r} not found")
db = odb.dbDatabase.create()
odb.read_db(db, path)
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"no block in {path}")
block = db.getChip().getBlock()

# COUNT
cells = [inst for inst in block.getInsts() if is_standard_cell(inst.getMaster())]
if not cells:
    fail(f"no standard cells in {path}")

flavour = collections.Counter(inst.getMaster().getName().rsplit("_", 1)[-1] for inst in cells)
slvt = [inst for inst in cells if inst.getMaster().getName().endswith("_SL")]
share = 100.0 * len(slvt) / len(cells)

print(f"slvt-share: {path}")
print("slvt-share: cells by threshold " + ", ".join(f"{name} {number}" for name, number in sorted(flavour.items())))
if slvt:
    masters = collections.Counter(inst.getMaster().getName() for inst in slvt)
    print("slvt-share: most used SLVT cells " + ", ".join(f"{name} {number}" for name, number in masters.most_common(5)))

verdict = "pass" if share <= LIMIT_PERCENT else "FAIL"
print(f"CHECK slvt-share {share:.2f}% {LIMIT_PERCENT:.0f}% {verdict}")
sys.exit(0 if verdict == "pass" else 1)
