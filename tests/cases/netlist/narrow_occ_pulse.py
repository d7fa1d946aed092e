"""OCC A with its clock OR slowed on the rising edge, for occ_pulse_sim.py --sdf-edit"""

# Run as: narrow_occ_pulse.py SDF (the file is changed in place)
# Each clk_core pulse then leaves OCC A 200 ps narrower than the PLL's, so the width check must fail.

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()

# Find the clock OR of OCC A, or of the one OCC that a module SDF describes
cell = re.search(r'\(CELL\s+\(CELLTYPE "OR2\w+"\)\s+\(INSTANCE (u_occ_core\\\.)?u_clock_or\)(.*?)\n \)', text, re.S)
if cell is None:
    print(f"no OCC A clock OR in {path}, left as it is")
    sys.exit(0)


# Delay the rising output of the PLL input by 200 ps
def slower(match):
    low, high = (float(value) + 200 for value in match.group(1, 2))
    return f"(IOPATH A Y ({low:.3f}::{high:.3f})"


body, count = re.subn(r"\(IOPATH A Y \((-?[\d.]+)::(-?[\d.]+)\)", slower, cell.group(2))
if count != 1:
    sys.exit(f"expected one IOPATH A Y in the OCC A clock OR of {path}, found {count}")
path.write_text(text[:cell.start(2)] + body + text[cell.end(2):])
print(f"slowed the rising edge of A to Y of the OCC A clock OR by 200 ps in {path}")
