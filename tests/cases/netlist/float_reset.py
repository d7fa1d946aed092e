"""Reset synchronizer with an open input, for reset_xcheck.sh"""

# Run with openroad -python: float_reset.py DATABASE BROKEN.odb
# The tx domain then never sees its reset, so its control outputs stay unknown.

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Open the data pin of the first stage of u_reset_tx
stages = [inst for inst in block.getInsts() if inst.getName().startswith("u_reset_tx.stage1")]
if len(stages) != 1:
    sys.exit(f"found {len(stages)} first stages of u_reset_tx, expected one")
stages[0].findITerm("D").disconnect()
print(f"opened D of {stages[0].getName()}")

odb.write_db(db, target)
