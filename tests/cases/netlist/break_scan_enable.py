"""Scan flop with its enable tied low, for scan_shift_sim.py"""

# Run with openroad -python: break_scan_enable.py DATABASE BROKEN.odb
# The flop loads its functional input in shift, so its chain must fail the simulation.

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Pick the middle scan flop by name
flops = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")),
               key=lambda inst: inst.getName())
if not flops:
    sys.exit("no scan flops in the database")
flop = flops[len(flops) // 2]

# Tie its scan enable low
tie = odb.dbInst_create(block, db.findMaster("TIELOx1_ASAP7_75t_L"), "case_scan_enable_tie")
low = odb.dbNet_create(block, "case_scan_enable_low")
tie.findITerm("L").connect(low)
enable = flop.findITerm("SE")
enable.disconnect()
enable.connect(low)
print(f"tied SE of {flop.getName()} low")

odb.write_db(db, target)
