# Clock tree with one late leaf

# Run with openroad -python: delay_leaf.py LAYOUT.odb BROKEN.odb
# Moves up to eight clk_tx flops of the largest clk_tx leaf net behind a string of 32 BUFx2 cells placed beside
# them, so that those flops become the latest clk_tx pins at the slow corner and the checker's skew finding names
# them. Eight buffers were too few on run 07's layout, whose send FIFO storage was later still (470.6 ps). The flops
# are renamed late_leaf_flop_N, so that the checker's report shows that it found them.

import re
import sys

import odb

STAGES = 32
FLOPS = 8
PASS_PATTERN = re.compile(r"^(BUF|HB|INV|CKINV)")


# Follow a clock net back through buffers and clock gates to the OCC that drives it
def reaches_occ_tx(net):
    for _ in range(64):
        driver = net.getFirstOutput() if net is not None else None
        if driver is None:
            return False
        inst = driver.getInst()
        if re.sub(r"^(clone_\d+_)+", "", inst.getName()).startswith("u_occ_tx."):
            return True
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A" if PASS_PATTERN.match(master) else None
        if pin is None:
            return False
        net = inst.findITerm(pin).getNet()
    return False


source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Find the clk_tx leaf net with the most scan flops
leaves = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDF"):
        net = inst.findITerm("CLK").getNet()
        leaves.setdefault(net.getName(), [net, []])[1].append(inst.findITerm("CLK"))
candidates = sorted((entry for entry in leaves.values() if reaches_occ_tx(entry[0])), key=lambda entry: -len(entry[1]))
if not candidates:
    sys.exit("no leaf net of clk_tx drives a scan flop")
leaf, loads = candidates[0][0], candidates[0][1][:FLOPS]

# Build the buffer string beside the first flop
buffer_master = db.findMaster("BUFx2_ASAP7_75t_L")
x, y = loads[0].getInst().getLocation()
previous = leaf
for stage in range(STAGES):
    buffer = odb.dbInst_create(block, buffer_master, f"late_leaf_buffer_{stage}")
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(previous)
    previous = odb.dbNet_create(block, f"late_leaf_net_{stage}")
    previous.setSigType("CLOCK")
    buffer.findITerm("Y").connect(previous)

# Hang the flops on its end
for index, iterm in enumerate(loads):
    print(f"moving {iterm.getInst().getName()} behind {STAGES} buffers as late_leaf_flop_{index}")
    iterm.disconnect()
    iterm.connect(previous)
    iterm.getInst().rename(f"late_leaf_flop_{index}")

odb.write_db(db, target)
