# Broken scan chains

# Run with openroad -python: break_chains.py LAYOUT.odb BROKEN.odb
# Restitches a stitched layout so that chain 0 takes a clk_tx flop, chain 1 grows past 400 flops and the last
# clk_core chain that holds a synchronizer ends on that synchronizer's first stage. One flop of chain 3 is left off
# every chain.

import re
import sys

import odb

PASS_PATTERN = re.compile(r"^(BUF|HB|INV|CKINV)")


# Follow a net through buffers to the next scan input or scan output port, with the terminal it leaves the net by
def next_link(net):
    queue = [(net, None)]
    while queue:
        current, entry = queue.pop(0)
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out["):
                return bterm, entry or bterm
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                return inst, entry or iterm
            if PASS_PATTERN.match(inst.getMaster().getName()):
                output = next(term for term in inst.getITerms() if term.isOutputSignal())
                if output.getNet() is not None:
                    queue.append((output.getNet(), entry or iterm))
    raise RuntimeError(f"net {net.getName()} reaches no scan input")


def trace(block, index):
    flops = []
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    while True:
        item, _ = next_link(net)
        if isinstance(item, odb.dbBTerm):
            return flops
        flops.append(item)
        net = item.findITerm("QN").getNet()


def reconnect(terminal, net):
    terminal.disconnect()
    terminal.connect(net)


# Take a flop out of its chain, joining its neighbours
def unlink(flop):
    _, entry = next_link(flop.findITerm("QN").getNet())
    reconnect(entry, flop.findITerm("SI").getNet())


# Put a flop into a chain after another flop, or at the chain's end
def link_after(flop, previous):
    previous_net = previous.findITerm("QN").getNet()
    _, entry = next_link(previous_net)
    reconnect(flop.findITerm("SI"), entry.getNet())
    reconnect(entry, flop.findITerm("QN").getNet())


source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Move a clk_tx flop into chain 0
tx_chain = trace(block, 44)
core_chain = trace(block, 0)
moved = tx_chain[1]
unlink(moved)
link_after(moved, core_chain[0])
print(f"moved clk_tx flop {moved.getName()} into chain 0")

# Grow chain 1 past 400 flops with flops from chain 2
first = trace(block, 1)
donors = trace(block, 2)
needed = 401 - len(first)
for flop in donors[1:needed + 1]:
    unlink(flop)
    link_after(flop, first[0])
print(f"moved {needed} flops from chain 2 into chain 1, which now has {len(trace(block, 1))}")

# End a chain on a synchronizer's first stage
for index in range(43, 2, -1):
    chain = trace(block, index)
    first_stages = [flop for flop in chain[:-1] if re.search(r"(^|\.)stage1\b", flop.getName())]
    if first_stages:
        unlink(first_stages[0])
        link_after(first_stages[0], chain[-1])
        print(f"chain {index} now ends on {first_stages[0].getName()}")
        break
else:
    sys.exit("no clk_core chain holds a synchronizer first stage")

# Leave a flop off every chain
orphan = trace(block, 3)[10]
unlink(orphan)
orphan.findITerm("SI").disconnect()
print(f"took {orphan.getName()} off chain 3")

odb.write_db(db, target)
