# SLVT share

# Run with openroad -python:
#   openroad -no_init -no_splash -exit -python scripts/check_slvt.py --odb LAYOUT.odb --report REPORT.txt

import argparse
import collections
import os
import re
import sys

import odb

SLVT_LIMIT = 28.0
VT_PATTERN = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "slvt", "L": "lvt", "R": "rvt"}
CLASSES = ["logic", "tap", "fill", "decap"]

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

figures = {"odb": args.odb, "limit_percent": f"{SLVT_LIMIT:.0f}"}
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def finish(summary):
    passed = not failures
    figures["failures"] = len(failures)
    for index, message in enumerate(failures, 1):
        figures[f"failure_{index}"] = message
    figures["result"] = "PASS" if passed else "FAIL"
    with open(args.report, "w") as report:
        for key, value in figures.items():
            report.write(f"{key}={value}\n")
    print(f"check_slvt: {figures['result']} {summary}")
    sys.exit(0 if passed else 1)


def cell_class(master):
    name = master.getName()
    kind = master.getType()
    if kind == "CORE_WELLTAP" or name.startswith("TAPCELL"):
        return "tap"
    if name.startswith("DECAP"):
        return "decap"
    if kind == "CORE_SPACER" or name.startswith("FILLER"):
        return "fill"
    return "logic"


# Read the layout
print(f"Reading {args.odb}")
if not os.path.isfile(args.odb):
    fail(f"no database at {args.odb}")
    finish("missing database")
db = odb.dbDatabase.create()
try:
    odb.read_db(db, args.odb)
except Exception as error:
    fail(f"cannot read {args.odb}: {error}")
    finish("unreadable database")
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"{args.odb} holds no block")
    finish("empty database")
block = db.getChip().getBlock()

# Count standard cells by class and threshold voltage
# Every instance that is not a macro counts, physical-only cells included. A cell outside the three ASAP7 flavours
# is counted under "other" and fails the check, because its threshold voltage is unknown.
counts = collections.Counter()
macros = 0
unknown = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros += 1
        continue
    match = VT_PATTERN.search(master.getName())
    flavour = VT_NAMES[match.group(1)] if match else "other"
    if flavour == "other":
        unknown[master.getName()] += 1
    counts[(cell_class(master), flavour)] += 1
print(f"{sum(counts.values())} standard cells and {macros} macros read")

# Report each class
total = 0
total_slvt = 0
for name in CLASSES:
    cells = sum(count for (kind, _), count in counts.items() if kind == name)
    slvt = counts[(name, "slvt")]
    total += cells
    total_slvt += slvt
    figures[f"{name}_cells"] = cells
    figures[f"{name}_slvt"] = slvt
    print(f"  {name:6s} {cells:8d} cells, {slvt:7d} SLVT, {counts[(name, 'lvt')]:7d} LVT, "
          f"{counts[(name, 'rvt')]:5d} RVT, {counts[(name, 'other')]:3d} other")
for flavour in ("slvt", "lvt", "rvt", "other"):
    figures[f"{flavour}_cells"] = sum(count for (_, vt), count in counts.items() if vt == flavour)
figures["standard_cells"] = total
figures["macros"] = macros
figures["counted"] = "every standard cell, taps, fill and decap included"

if total == 0:
    fail("no standard cells in the layout")
    finish("no standard cells")
share = 100.0 * total_slvt / total
logic_share = 100.0 * figures["logic_slvt"] / figures["logic_cells"] if figures["logic_cells"] else 0.0
figures["slvt_share_percent"] = f"{share:.2f}"
figures["logic_slvt_share_percent"] = f"{logic_share:.2f}"
print(f"SLVT share {share:.2f}% of all standard cells, {logic_share:.2f}% of logic cells alone")

# Judge the share
if unknown:
    fail(f"{sum(unknown.values())} cells of unknown threshold voltage, such as {sorted(unknown)[:3]}")
if share > SLVT_LIMIT:
    fail(f"SLVT share {share:.2f}% is over the {SLVT_LIMIT:.0f}% limit")
finish(f"slvt_share={share:.2f}% ({total_slvt} of {total} standard cells, "
       f"logic alone {logic_share:.2f}%), limit {SLVT_LIMIT:.0f}%")
