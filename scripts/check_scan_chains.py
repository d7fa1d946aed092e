# Scan chain trace

# Run with openroad -python:
#   openroad -no_init -no_splash -exit -python scripts/check_scan_chains.py \
#     --odb LAYOUT.odb --config flow/config.mk --report REPORT.txt

import argparse
import collections
import os
import re
import sys

import odb

CHAIN_LIMIT = 400
OCC_PREFIXES = ("u_occ_core.", "u_occ_tx.")
CLOCK_SOURCES = (("u_occ_core.", "clk_core"), ("u_occ_tx.", "clk_tx"), ("u_ring_clock_mux.", "clk_ring"))
FLOP_PATTERN = re.compile(r"^(SDF|DFF)")
PASS_PATTERN = re.compile(r"^(BUF|HB|INV|CKINV)")
FIRST_STAGE = re.compile(r"(^|\.)stage1\b")

# The tree builder splits a clock cell's loads between copies named clone_N_ followed by the original name
CLONE_PREFIX = re.compile(r"^(clone_\d+_)+")

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

figures = {"odb": args.odb, "config": args.config, "chain_limit": CHAIN_LIMIT}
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
    print(f"check_scan_chains: {figures['result']} {summary}")
    sys.exit(0 if passed else 1)


def stop(message):
    fail(message)
    finish(message)


def read_plan(path):
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?SCAN_CHAIN_PLAN\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            words = match.group(1).split()
            if len(words) % 2 or not all(count.isdigit() for count in words[1::2]):
                return None
            return [(domain, int(count)) for domain, count in zip(words[0::2], words[1::2])]
    return None


def is_pass_through(inst):
    return PASS_PATTERN.match(inst.getMaster().getName()) is not None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def port_index(name, stem):
    match = re.fullmatch(rf"{stem}\[(\d+)\]", name)
    return int(match.group(1)) if match else None


# Follow a net through buffers and inverters to the scan inputs and scan output ports that it reaches
def scan_loads(net):
    flops, ports = [], []
    inversions = {}
    queue = [(net, 0)]
    seen = {net.getId()}
    while queue:
        current, inverted = queue.pop()
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and port_index(bterm.getName(), "scan_out") is not None:
                ports.append(bterm)
                inversions[bterm.getName()] = inverted
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and FLOP_PATTERN.match(inst.getMaster().getName()):
                flops.append(inst)
                inversions[inst.getName()] = inverted
            elif is_pass_through(inst):
                following = output_net(inst)
                if following is not None and following.getId() not in seen:
                    seen.add(following.getId())
                    step = 1 if re.match(r"(INV|CKINV)", inst.getMaster().getName()) else 0
                    queue.append((following, inverted + step))
    return flops, ports, inversions


# Find a flop's functional clock from the root of its clock net
domain_of_net = {}


def clock_domain(net):
    trail = []
    domain = "unclocked"
    while net is not None and len(trail) < 64:
        if net.getId() in domain_of_net:
            domain = domain_of_net[net.getId()]
            break
        trail.append(net.getId())
        driver = net.getFirstOutput()
        if driver is None:
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            domain = f"port {ports[0]}" if ports else "undriven"
            break
        inst = driver.getInst()
        name = CLONE_PREFIX.sub("", inst.getName())
        source = next((domain for prefix, domain in CLOCK_SOURCES
                       if name.startswith(prefix) and not FLOP_PATTERN.match(inst.getMaster().getName())), None)
        if source is not None:
            domain = source
            break
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A" if is_pass_through(inst) else None
        if pin is None or inst.findITerm(pin) is None:
            domain = f"logic {inst.getName()}"
            break
        net = inst.findITerm(pin).getNet()
    for net_id in trail:
        domain_of_net[net_id] = domain
    return domain


# Read the chain plan and the layout
plan = read_plan(args.config) if os.path.isfile(args.config) else None
if plan is None:
    stop(f"no readable SCAN_CHAIN_PLAN in {args.config}")
figures["plan"] = " ".join(f"{domain} {count}" for domain, count in plan)
print(f"Chain plan: {figures['plan']}")
print(f"Reading {args.odb}")
if not os.path.isfile(args.odb):
    stop(f"no database at {args.odb}")
db = odb.dbDatabase.create()
try:
    odb.read_db(db, args.odb)
except Exception as error:
    stop(f"cannot read {args.odb}: {error}")
if db.getChip() is None or db.getChip().getBlock() is None:
    stop(f"{args.odb} holds no block")
block = db.getChip().getBlock()

# Sort the flops into OCC control flops, scan flops and plain flops
occ_flops = []
scan_flops = set()
plain_flops = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if not FLOP_PATTERN.match(master):
        continue
    if inst.getName().startswith(OCC_PREFIXES):
        occ_flops.append(inst)
    elif master.startswith("SDF"):
        scan_flops.add(inst.getName())
    else:
        plain_flops.append(inst.getName())
print(f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops and {len(occ_flops)} OCC control flops")
figures["scan_flops"] = len(scan_flops)
figures["plain_flops"] = len(plain_flops)
if plain_flops:
    fail(f"{len(plain_flops)} flops outside the OCCs are not scan flops, such as {plain_flops[:3]}")
if not scan_flops:
    stop("the layout holds no scan flops")

# Find the scan ports
scan_inputs = {port_index(b.getName(), "scan_in"): b for b in block.getBTerms()
               if port_index(b.getName(), "scan_in") is not None}
scan_outputs = {port_index(b.getName(), "scan_out"): b for b in block.getBTerms()
                if port_index(b.getName(), "scan_out") is not None}
planned = sum(count for _, count in plan)
figures["scan_in_ports"] = len(scan_inputs)
figures["scan_out_ports"] = len(scan_outputs)
if sorted(scan_inputs) != list(range(planned)) or sorted(scan_outputs) != list(range(planned)):
    fail(f"the layout has {len(scan_inputs)} scan_in and {len(scan_outputs)} scan_out ports, the plan {planned} chains")

# Trace each chain from its scan_in port, from QN to the next SI
owner = {}
domains = []
lengths = []
for index in sorted(scan_inputs):
    net = scan_inputs[index].getNet()
    chain = []
    inversions = 0
    ending = None
    while net is not None:
        flops, ports, inverted = scan_loads(net)
        if len(flops) + len(ports) != 1:
            names = [flop.getName() for flop in flops] + [port.getName() for port in ports]
            ending = f"forks to {len(names)} scan inputs ({', '.join(names[:4])})" if names else "reaches no scan input"
            break
        if ports:
            inversions += inverted[ports[0].getName()]
            ending = f"ends at {ports[0].getName()}"
            break
        flop = flops[0]
        if flop.getName() in owner:
            ending = f"runs into {flop.getName()} of chain {owner[flop.getName()]}"
            break
        owner[flop.getName()] = index
        chain.append(flop)
        inversions += inverted[flop.getName()] + 1
        net = flop.findITerm("QN").getNet() if flop.findITerm("QN") is not None else flop.findITerm("Q").getNet()
    if net is None:
        ending = f"stops at {chain[-1].getName()}, whose output is unconnected"

    # Judge the chain
    chain_domains = collections.Counter(clock_domain(flop.findITerm("CLK").getNet()) for flop in chain)
    domain = chain_domains.most_common(1)[0][0] if chain_domains else "empty"
    domains.append(domain)
    lengths.append(len(chain))
    figures[f"chain_{index}_domain"] = domain
    figures[f"chain_{index}_flops"] = len(chain)
    figures[f"chain_{index}_inversions"] = inversions
    if ending != f"ends at scan_out[{index}]":
        fail(f"chain {index} from scan_in[{index}] {ending}")
    if not chain:
        fail(f"chain {index} holds no flop")
        continue
    if len(chain) > CHAIN_LIMIT:
        fail(f"chain {index} has {len(chain)} flops, over the limit of {CHAIN_LIMIT}")
    if len(chain_domains) > 1:
        mixed = ", ".join(f"{count} {name}" for name, count in chain_domains.most_common())
        fail(f"chain {index} crosses clock domains ({mixed})")
    if FIRST_STAGE.search(chain[-1].getName()):
        fail(f"chain {index} ends on the synchronizer first stage {chain[-1].getName()}")
    occ_members = [flop.getName() for flop in chain if flop.getName().startswith(OCC_PREFIXES)]
    if occ_members:
        fail(f"chain {index} holds OCC control flops {occ_members}")
    print(f"chain {index:2d}: {len(chain):4d} flops, {domain}, {inversions} inversions, last {chain[-1].getName()}")

# Every scan flop lies on exactly one chain
unchained = sorted(scan_flops - set(owner))
figures["chained_flops"] = len(owner)
figures["unchained_scan_flops"] = len(unchained)
if unchained:
    fail(f"{len(unchained)} scan flops lie on no chain, such as {unchained[:3]}")

# Compare the chains of each domain with the plan
counted = collections.Counter(domains)
for domain, count in plan:
    figures[f"chains_{domain}"] = counted[domain]
    if counted[domain] != count:
        fail(f"{counted[domain]} chains of {domain}, the plan has {count}")
for domain in counted:
    if domain not in dict(plan):
        fail(f"{counted[domain]} chains of {domain}, which the plan does not list")
expected_order = [domain for domain, count in plan for _ in range(count)]
if domains != expected_order:
    fail("the chains' domains are not in the plan's port order")
figures["chains"] = len(domains)
if lengths:
    figures["longest_chain_flops"] = max(lengths)
    figures["shortest_chain_flops"] = min(lengths)

# List the OCC control flops, which stay off the chains
figures["occ_control_flops"] = len(occ_flops)
for number, inst in enumerate(sorted(occ_flops, key=lambda inst: inst.getName()), 1):
    clock = inst.findITerm("CLK")
    root = clock_domain(clock.getNet()) if clock is not None else "no clock pin"
    print(f"OCC control flop {inst.getName()} ({inst.getMaster().getName()}, {root})")
    figures[f"occ_flop_{number}"] = f"{inst.getName()} {inst.getMaster().getName()} {root}"
if not occ_flops:
    fail("no OCC control flops found, so the OCCs could not be told apart")

finish(f"chains={len(domains)} ({', '.join(f'{counted[d]} {d}' for d, _ in plan)}), "
       f"longest={max(lengths, default=0)} flops (limit {CHAIN_LIMIT}), chained={len(owner)} of {len(scan_flops)} "
       f"scan flops, occ_control_flops={len(occ_flops)}, failures={len(failures)}")
