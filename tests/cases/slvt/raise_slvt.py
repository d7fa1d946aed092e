# Layout just over the SLVT limit

# Run with openroad -python: raise_slvt.py LAYOUT.odb BROKEN.odb
# Swaps LVT logic cells, spread over the layout, for their SLVT twins until 29% of all standard cells are SLVT,
# one point over the limit.

import math
import sys

import odb

TARGET_SHARE = 0.29

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Find the swap candidates
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
slvt = sum(inst.getMaster().getName().endswith("_ASAP7_75t_SL") for inst in cells)
candidates = []
for inst in cells:
    name = inst.getMaster().getName()
    twin = db.findMaster(name[:-1] + "SL") if name.endswith("_ASAP7_75t_L") else None
    if inst.getMaster().getType() == "CORE" and twin is not None:
        candidates.append((inst, twin))
needed = math.ceil(TARGET_SHARE * len(cells)) - slvt
if needed <= 0 or needed > len(candidates):
    sys.exit(f"cannot bring {slvt} SLVT cells of {len(cells)} to {TARGET_SHARE:.0%} with {len(candidates)} candidates")

# Swap an even spread of them
step = len(candidates) / needed
for index in range(needed):
    inst, twin = candidates[int(index * step)]
    inst.swapMaster(twin)
print(f"{needed} LVT logic cells swapped for SLVT, {slvt + needed} of {len(cells)} standard cells are now SLVT")

odb.write_db(db, target)
