#!/usr/bin/env python3
"""Synthesis cell count"""

import re
import sys

path = sys.argv[1]
try:
    text = open(path).read()
except OSError as error:
    sys.exit(f"synth_report: cannot read {path}: {error}")

# Take the last summary, which is the design after flattening
cells = re.findall(r"^\s*(\d+)\s+[\d.Ee+-]*\s*cells\s*$", text, re.M) or re.findall(r"Number of cells:\s+(\d+)", text)
area = re.findall(r"Chip area.*?:\s+([\d.]+)", text)
if not cells or not area:
    sys.exit(f"synth_report: no cell count or area in {path}")
print(f"synthesis: {int(cells[-1])} cells, {float(area[-1]):.1f} um2 (macros included)")
