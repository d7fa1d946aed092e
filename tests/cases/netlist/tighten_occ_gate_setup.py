"""OCC A with an impossible setup limit on its burst gate, for occ_pulse_sim.py --sdf-edit"""

# Run as: tighten_occ_gate_setup.py SDF (the file is changed in place)
# The enable of the burst gate then misses its setup at every change, so the timing check must fail the capture.

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()

# Find the clock gate of OCC A, or of the one OCC that a module SDF describes
cell = re.search(r'\(CELL\s+\(CELLTYPE "ICG\w+"\)\s+\(INSTANCE (u_occ_core\\\.)?u_pll_gate\\\.u_icg\)(.*?)\n \)', text,
                 re.S)
if cell is None:
    print(f"no OCC A clock gate in {path}, left as it is")
    sys.exit(0)

# Ask for 1,200 ps of setup on ENA, more than a clk_core period
body, count = re.subn(r"\(SETUP \((posedge|negedge) ENA\) \(posedge CLK\) \(-?[\d.]+::-?[\d.]+\)\)",
                      lambda match: f"(SETUP ({match.group(1)} ENA) (posedge CLK) (1200.000::1200.000))", cell.group(2))
if count != 2:
    sys.exit(f"expected two ENA setup limits in the OCC A clock gate of {path}, found {count}")
path.write_text(text[:cell.start(2)] + body + text[cell.end(2):])
print(f"set the ENA setup limit of the OCC A clock gate to 1200 ps in {path}")
