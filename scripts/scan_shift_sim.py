#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests" / "netlist"))

import gate_level  # noqa: E402
from gate_level import SimulationError  # noqa: E402

CHAIN_LIMIT = 400
CLOCK_SOURCES = (("u_occ_core.", "clk_core"), ("u_occ_tx.", "clk_tx"), ("u_ring_clock_mux.", "clk_ring"))
OUTPUT_LINES = (re.compile(r"^scan_shift: "), re.compile(r"^\S+: \$finish called at \d+ \(1ps\)$"))


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


# Read the chain plan of the flow, one domain name per chain in port order
def chain_plan():
    config = ROOT / "flow" / "config.mk"
    match = re.search(r"^export\s+SCAN_CHAIN_PLAN\s*\??=\s*(.+)$", config.read_text(), re.M)
    if not match:
        raise SimulationError(f"no SCAN_CHAIN_PLAN in {config}")
    words = match.group(1).split()
    if len(words) % 2 or not all(count.isdigit() for count in words[1::2]):
        raise SimulationError(f"cannot read SCAN_CHAIN_PLAN = {match.group(1)}")
    return [domain for domain, count in zip(words[0::2], words[1::2]) for _ in range(int(count))]


class Netlist:
    def __init__(self, instances, assigns, outputs):
        self.assigns = assigns
        self.drivers = {}
        self.pins = {}
        for cell, name, pins in instances:
            if cell not in outputs:
                raise SimulationError(f"no model for {cell} ({name})")
            self.pins[name] = pins
            for pin, net in pins.items():
                if net is None or pin not in outputs[cell]:
                    continue
                if net in self.drivers:
                    raise SimulationError(f"net {net} has two drivers, {self.drivers[net][1]} and {name}")
                self.drivers[net] = (cell, name, pin)
        for net in assigns:
            if net in self.drivers:
                raise SimulationError(f"net {net} is driven by {self.drivers[net][1]} and by an assignment")
        self.clock_domains = {}

    # Give the driving cell pin of a net, through the netlist's assignments
    def driver(self, net):
        for _ in range(16):
            if net in self.drivers or net not in self.assigns:
                break
            net = self.assigns[net]
        return net, self.drivers.get(net)

    # Give the domain of a clock net and whether it reaches the flops inverted
    def clock_domain(self, net):
        if net in self.clock_domains:
            return self.clock_domains[net]
        start = net
        inverted = False
        domain = None
        for _ in range(64):
            net, source = self.driver(net)
            if source is None:
                domain = f"port {net}"
                break
            cell, name, pin = source
            original = re.sub(r"^(clone_\d+_)+", "", name)
            domain = next((clock for prefix, clock in CLOCK_SOURCES if original.startswith(prefix)), None)
            if domain:
                break
            if cell.startswith("ICG"):
                net = self.pins[name]["CLK"]
            elif re.match(r"(BUF|HB)", cell):
                net = self.pins[name]["A"]
            elif re.match(r"(INV|CKINV)", cell):
                net = self.pins[name]["A"]
                inverted = not inverted
            else:
                domain = f"{cell} {name}"
                break
        self.clock_domains[start] = (domain, inverted)
        return domain, inverted

    # Walk one chain back from its scan output to its scan input
    def trace_chain(self, index):
        net = f"scan_out[{index}]"
        flops = []
        seen = set()
        inversions = 0
        buffers = 0
        while True:
            net, source = self.driver(net)
            if source is None:
                if net == f"scan_in[{index}]":
                    break
                raise SimulationError(f"chain {index} starts at {net}, not at scan_in[{index}]")
            cell, name, pin = source
            if cell.startswith("SDF"):
                if name in seen:
                    raise SimulationError(f"chain {index} loops through {name}")
                seen.add(name)
                flops.append(name)
                inversions += pin == "QN"
                net = self.pins[name].get("SI")
            elif re.match(r"(BUF|HB)", cell):
                buffers += 1
                net = self.pins[name].get("A")
            elif re.match(r"(INV|CKINV)", cell):
                inversions += 1
                net = self.pins[name].get("A")
            else:
                raise SimulationError(f"chain {index} passes through {cell} {name}")
            if net is None:
                raise SimulationError(f"chain {index} is open at {name}")
        flops.reverse()
        domains = {self.clock_domain(self.pins[flop]["CLK"]) for flop in flops}
        return {"index": index, "flops": flops, "length": len(flops), "inverted": inversions % 2,
                "buffers": buffers, "domains": domains}


# Check every chain against the plan and the limit, and every scan flop against the chains
def check_chains(netlist, instances, plan):
    chains = []
    problems = []
    for index, expected in enumerate(plan):
        chain = netlist.trace_chain(index)
        chains.append(chain)
        names = sorted(f"{domain}{' inverted' if inverted else ''}" for domain, inverted in chain["domains"])
        chain["domain"] = names[0] if len(names) == 1 else "+".join(names)
        if chain["domain"] != expected:
            problems.append(f"chain {index} is clocked by {chain['domain']}, expected {expected} alone")
        if chain["length"] > CHAIN_LIMIT:
            problems.append(f"chain {index} has {chain['length']} flops, over {CHAIN_LIMIT}")
        if chain["length"] == 0:
            problems.append(f"chain {index} holds no flop")

    on_chains = [flop for chain in chains for flop in chain["flops"]]
    if len(on_chains) != len(set(on_chains)):
        problems.append("a flop sits on two chains")
    scan_flops = {name for cell, name, pins in instances if cell.startswith("SDF")}
    left_out = sorted(scan_flops - set(on_chains))
    if left_out:
        problems.append(f"{len(left_out)} scan flops are on no chain, such as {left_out[:3]}")
    plain = sorted(name for cell, name, pins in instances
                   if re.match(r"DFF", cell) and not name.startswith(("u_occ_core.", "u_occ_tx.")))
    if plain:
        problems.append(f"{len(plain)} flops outside the OCCs are not scan flops, such as {plain[:3]}")
    return chains, problems


def report_chains(chains):
    print(f"{'chain':>5}  {'domain':<10} {'length':>6}  {'inverted':<8} {'buffers':>7}")
    for chain in chains:
        print(f"{chain['index']:>5}  {chain['domain']:<10} {chain['length']:>6}  "
              f"{'yes' if chain['inverted'] else 'no':<8} {chain['buffers']:>7}")


# Find the shift length that explains a chain's samples, for the failure report
# Only lengths that leave 32 bits to compare count, because a short tail matches by chance.
def observed_length(stream, bits, inverted, cycles):
    for length in range(cycles - 32):
        if all(stream[t] == str(bits[t - length] ^ inverted) for t in range(length, cycles)):
            return length
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a layout netlist through every chain")
    parser.add_argument("design", help="layout database (.odb) or its netlist (.v)")
    parser.add_argument("--build", default=str(ROOT / "build" / "netlist-sims" / "scan_shift"))
    parser.add_argument("--extra-cycles", type=int, default=100,
                        help="cycles shifted beyond the longest chain, all of them compared")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    args = parser.parse_args()

    os.environ["TMPDIR"] = "/tmp"
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()

    if args.extra_cycles < 64:
        fail("--extra-cycles must be 64 or more, so that a wrong chain length cannot match by chance")

    try:
        plan = chain_plan()
        if len(plan) != 48:
            raise SimulationError(f"SCAN_CHAIN_PLAN gives {len(plan)} chains, but the block has 48 scan ports")

        # Get the netlist and its models
        netlist_path = gate_level.netlist_from(args.design, build, args.timeout)
        macros = gate_level.macro_models()
        models = gate_level.cell_models([netlist_path], build, args.timeout, gate_level.output_pins(macros).keys())
        models += macros

        # Trace the chains in the netlist
        print("scan_shift_sim: tracing the chains")
        instances, assigns = gate_level.read_netlist(netlist_path)
        netlist = Netlist(instances, assigns, gate_level.output_pins(models))
        chains, problems = check_chains(netlist, instances, plan)
        report_chains(chains)
        for problem in problems:
            print(f"FAIL {problem}")
        if problems:
            fail(f"{len(problems)} chain problems in {netlist_path.name}")

        # Write the stimulus, one random bit per chain and cycle
        cycles = max(chain["length"] for chain in chains) + args.extra_cycles
        generator = random.Random(args.seed)
        bits = [[generator.randint(0, 1) for _ in range(cycles)] for _ in plan]
        stimulus = build / "scan_shift_stimulus.hex"
        stimulus.write_text("".join(f"{sum(bits[i][t] << i for i in range(len(plan))):012x}\n"
                                    for t in range(cycles)))
        samples = build / "scan_shift_samples.txt"
        samples.unlink(missing_ok=True)
        (build / "scan_shift_plan.vh").write_text(
            f"`define SHIFT_CYCLES {cycles}\n`define STIMULUS_FILE \"{stimulus}\"\n`define SAMPLE_FILE \"{samples}\"\n")

        # Compile and run the bench
        simulation = build / "scan_shift.vvp"
        compile_log = build / "iverilog.log"
        gate_level.run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", "-I", build,
                        ROOT / "tests" / "netlist" / "scan_shift_tb.sv", netlist_path] + models,
                       compile_log, args.timeout)
        complaints = [line for line in compile_log.read_text().splitlines() if line.strip()]
        if complaints:
            print("\n".join(complaints[:20]))
            fail(f"iverilog reported {len(complaints)} lines, see {compile_log}")
        log = build / "scan_shift.log"
        gate_level.run(["vvp", "-n", simulation], log, args.timeout)
    except SimulationError as error:
        fail(str(error))

    output = log.read_text().splitlines()
    print("\n".join(output))
    unparsed = [line for line in output if not any(pattern.match(line) for pattern in OUTPUT_LINES)]
    if unparsed:
        fail(f"unexpected simulator output: {unparsed[0]}")
    if not any(line.startswith("scan_shift: done") for line in output):
        fail("the bench did not finish")

    # Read the samples, scan_out[47] first on each line
    lines = samples.read_text().splitlines() if samples.exists() else []
    if len(lines) != cycles or not all(re.fullmatch(r"[01xz]{48}", line) for line in lines):
        fail(f"{samples} holds {len(lines)} lines, not {cycles} lines of 48 bits")

    # Compare each scan_out with its scan_in, delayed by the chain length and inverted with the chain
    failed = 0
    for chain in chains:
        index = chain["index"]
        stream = [line[47 - index] for line in lines]
        length = chain["length"]
        wrong = [t for t in range(length, cycles) if stream[t] != str(bits[index][t - length] ^ chain["inverted"])]
        if not wrong:
            print(f"chain {index:2}: {chain['domain']:<8} {length:3} flops, "
                  f"{cycles - length} bits out as shifted in{', inverted' if chain['inverted'] else ''}")
            continue
        failed += 1
        seen = observed_length(stream, bits[index], chain["inverted"], cycles)
        seen_inverted = observed_length(stream, bits[index], 1 - chain["inverted"], cycles)
        if seen is not None:
            found = f"the pattern comes out after {seen} cycles"
        elif seen_inverted is not None:
            found = f"the pattern comes out with the wrong inversion after {seen_inverted} cycles"
        else:
            found = "the pattern never comes out whole"
        print(f"FAIL chain {index}: {len(wrong)} of {cycles - length} bits wrong from cycle {wrong[0]} "
              f"(scan_out {stream[wrong[0]]}), {found}; the netlist gives {length} flops")

    lengths = {domain: [c["length"] for c in chains if c["domain"] == domain] for domain in dict.fromkeys(plan)}
    summary = ", ".join(f"{len(values)} {domain} of {min(values)}"
                        + (f" to {max(values)}" if max(values) > min(values) else "") + " flops"
                        for domain, values in lengths.items())
    total = sum(chain["length"] for chain in chains)
    seconds = time.time() - started
    if failed:
        fail(f"{failed} of {len(chains)} chains wrong; {summary}; {total} flops, {cycles} shift cycles, {seconds:.0f} s")
    print(f"SCAN SHIFT PASS: {len(chains)} chains ({summary}), {total} flops, {cycles} shift cycles, {seconds:.0f} s")


if __name__ == "__main__":
    main()
