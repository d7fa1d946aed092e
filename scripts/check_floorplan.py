"""Floorplan and scan rules"""

# Run with openroad -python, which provides the odb module:
#   openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
#     --floorplan FLOORPLAN.odb --placed PLACED.odb --config flow/config.mk

import argparse
import re
import sys

import odb

TARGET_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 5.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
OCC_PREFIXES = ("u_occ_core.", "u_occ_tx.")
CHAIN_LIMIT = 400

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"FAIL: {message}")
    return condition


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"check_floorplan: cannot read {path}")
    return db.getChip().getBlock()


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def expected_side(name):
    if name.startswith("tx_") or name in ("clk_tx", "rst_tx_n"):
        return "west"
    if name.startswith("ack_"):
        return "north"
    return "south"


parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", required=True)
parser.add_argument("--placed", required=True)
parser.add_argument("--config", required=True)
args = parser.parse_args()

settings = read_settings(args.config)
floorplan = load(args.floorplan)
placed = load(args.placed)

# Utilization at the floorplan: cells and macros over the core, taps left out
print(f"Reading the floorplan {args.floorplan}")
core = floorplan.getCoreArea()
core_area = microns(floorplan, core.dx()) * microns(floorplan, core.dy())
cell_area = 0.0
for inst in floorplan.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
        continue
    cell_area += microns(floorplan, master.getWidth()) * microns(floorplan, master.getHeight())
utilization = 100.0 * cell_area / core_area
print(f"utilization {utilization:.1f}% of a {microns(floorplan, core.dx()):.2f} x "
      f"{microns(floorplan, core.dy()):.2f} um core")
check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE} points of {TARGET_UTILIZATION}%")
aspect = core.dx() / core.dy()
check(1.4 <= aspect <= 1.6, f"core aspect {aspect:.2f}:1 is not about 1.5:1")

# Macros: fixed, R0 or MY, with rows kept a halo away
print(f"Reading the placed design {args.placed}")
halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
check(halo_x > 0 and halo_y > 0, "the flow sets no macro halo (MACRO_ROWS_HALO_X, MACRO_ROWS_HALO_Y)")
dbu = placed.getDbUnitsPerMicron()
macros = [inst for inst in placed.getInsts() if inst.getMaster().isBlock()]
check(len(macros) == 22, f"found {len(macros)} macros, expected 22")
rows = []
for row in placed.getRows():
    x, y = row.getOrigin()
    site = row.getSite()
    horizontal = row.getDirection() == "HORIZONTAL"
    length = row.getSiteCount() * (row.getSpacing() or site.getWidth())
    width, height = (length, site.getHeight()) if horizontal else (site.getWidth(), length)
    rows.append((x, y, x + width, y + height))
for inst in macros:
    name = inst.getName()
    check(inst.getOrient() in ("R0", "MY"), f"macro {name} is oriented {inst.getOrient()}")
    check(inst.isFixed(), f"macro {name} is not fixed")
    box = inst.getBBox()
    keep_out = (box.xMin() - halo_x * dbu, box.yMin() - halo_y * dbu,
                box.xMax() + halo_x * dbu, box.yMax() + halo_y * dbu)
    for row in rows:
        if row[0] < keep_out[2] and keep_out[0] < row[2] and row[1] < keep_out[3] and keep_out[1] < row[3]:
            check(False, f"a row enters the halo of macro {name}")
            break
print(f"{len(macros)} macros checked")

# Pins by edge
die = placed.getDieArea()
middle = (die.xMin() + die.xMax()) / 2
for bterm in placed.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not check(boxes and bterm.getFirstPinPlacementStatus() != "NONE", f"pin {name} is not placed"):
        continue
    box = boxes[0]
    sides = []
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    check(expected_side(name) in sides, f"pin {name} is on the {'/'.join(sides) or 'inside'}, "
          f"expected {expected_side(name)}")
    check(box.getTechLayer().getName() in SIGNAL_LAYERS, f"pin {name} is on {box.getTechLayer().getName()}")
    if name == "clk_core":
        offset = microns(placed, abs((box.xMin() + box.xMax()) / 2 - middle))
        check(offset <= 2.0, f"clk_core is {offset:.1f} um from the middle of the south edge")
print("pins checked")

# Layers: signals M1 to M7, supplies up to M9
check(settings.get("MAX_ROUTING_LAYER") == "M7", f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
check(settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS, f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
for net_name in ("VDD", "VSS"):
    net = placed.findNet(net_name)
    layers = set()
    if net is not None:
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    layers.add(wire.getTechLayer().getName())
    for layer in SUPPLY_LAYERS:
        check(layer in layers, f"{net_name} has no straps on {layer}")
for net in placed.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    check(not net.getSWires(), f"signal net {net.getName()} has special wiring")
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getName() not in SIGNAL_LAYERS:
            check(False, f"signal net {net.getName()} is routed on {layer.getName()}")
            break
print("layers checked")


# Scan: every flop outside the OCCs is a scan flop with its enable on scan_en, and so is every clock gate's test enable
def driver(net):
    return net.getFirstOutput()


def reaches_scan_en(net, depth=0):
    if net is None or depth > 64:
        return False
    if any(bterm.getName() == "scan_en" for bterm in net.getBTerms()):
        return True
    source = driver(net)
    if source is None or not source.getInst().getMaster().getName().startswith("BUF"):
        return False
    buffer_input = source.getInst().findITerm("A")
    return buffer_input is not None and reaches_scan_en(buffer_input.getNet(), depth + 1)


scan_nets = {}
scan_flops = 0
plain_flops = []
for inst in placed.getInsts():
    master = inst.getMaster().getName()
    name = inst.getName()
    if re.match(r"(SDF|DFF|ICG)", master) is None or name.startswith(OCC_PREFIXES):
        continue
    if master.startswith("DFF"):
        plain_flops.append(name)
        continue
    enable = inst.findITerm("SE").getNet()
    key = enable.getName() if enable is not None else None
    if key not in scan_nets:
        scan_nets[key] = reaches_scan_en(enable)
    check(scan_nets[key], f"{name} has its test enable on {key}, not on scan_en")
    if master.startswith("SDF"):
        scan_flops += 1
        check(inst.findITerm("SI").getNet() is not None, f"scan flop {name} has no scan input")
check(not plain_flops, f"{len(plain_flops)} flops outside the OCCs are not scan flops, such as {plain_flops[:3]}")
check(scan_flops > 0, "no scan flops found")
print(f"{scan_flops} scan flops checked")

# Chains: each scan output driven by a chain of one domain, no longer than the limit
def clock_domain(net, depth=0):
    source = driver(net) if net is not None and depth < 32 else None
    if source is None:
        return None
    name = source.getInst().getName()
    master = source.getInst().getMaster().getName()
    for prefix, domain in (("u_occ_core.", "clk_core"), ("u_occ_tx.", "clk_tx"), ("u_ring_clock_mux.", "clk_ring")):
        if name.startswith(prefix):
            return domain
    pin = "CLK" if master.startswith("ICG") else "A" if re.match(r"(BUF|INV|CKINV|HB)", master) else None
    return clock_domain(source.getInst().findITerm(pin).getNet(), depth + 1) if pin else None


plan = settings.get("SCAN_CHAIN_PLAN", "").split()
chain_domains = [domain for domain, count in zip(plan[0::2], plan[1::2]) for _ in range(int(count))]
check(len(chain_domains) == 48, f"SCAN_CHAIN_PLAN gives {len(chain_domains)} chains, not 48")


def source_flop(net, depth=0):
    """The scan flop that drives a net, through buffers and inverters; None at a port or other logic"""
    source = driver(net) if net is not None and depth < 16 else None
    if source is None:
        return None
    inst = source.getInst()
    master = inst.getMaster().getName()
    if master.startswith("SDF"):
        return inst
    if re.match(r"(BUF|INV|HB)", master):
        return source_flop(inst.findITerm("A").getNet(), depth + 1)
    return None


clock_domains = {}
for index, expected in enumerate(chain_domains):
    bterm = placed.findBTerm(f"scan_out[{index}]")
    flop = source_flop(bterm.getNet()) if bterm is not None else None
    if not check(flop is not None, f"scan_out[{index}] is not driven by a chain"):
        continue
    flops = []
    names = set()
    while flop is not None and flop.getName() not in names:
        flops.append(flop)
        names.add(flop.getName())
        flop = source_flop(flop.findITerm("SI").getNet())
    check(len(flops) <= CHAIN_LIMIT, f"chain {index} has {len(flops)} flops, over {CHAIN_LIMIT}")
    domains = set()
    for flop in flops:
        clock = flop.findITerm("CLK").getNet()
        if clock.getName() not in clock_domains:
            clock_domains[clock.getName()] = clock_domain(clock)
        domains.add(clock_domains[clock.getName()])
    check(domains == {expected}, f"chain {index} has flops of {sorted(map(str, domains))}, expected {expected} alone")
    check("stage1" not in flops[0].getName(), f"chain {index} ends on synchronizer stage {flops[0].getName()}")
print(f"{len(chain_domains)} chains checked")

if failures:
    print(f"check_floorplan: {len(failures)} rule(s) missed")
    sys.exit(1)
print("check_floorplan: PASS")
