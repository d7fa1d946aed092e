"""OCC with its scan path ungated, for occ_pulse_sim.py"""

# Run with openroad -python: bypass_scan_gate.py DATABASE BROKEN.odb
# scan_clk then reaches the clk_core registers in every mode, so the pulse counts must fail.

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Join the scan input of OCC A's clock OR straight to scan_clk
clock_or = block.findInst("u_occ_core.u_clock_or")
if clock_or is None:
    sys.exit("no u_occ_core.u_clock_or in the database")
scan_clock = block.findBTerm("scan_clk").getNet()
scan_input = clock_or.findITerm("B")
scan_input.disconnect()
scan_input.connect(scan_clock)
print(f"connected B of {clock_or.getName()} to {scan_clock.getName()}")

odb.write_db(db, target)
