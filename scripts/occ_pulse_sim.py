#!/usr/bin/env python3
# OCC pulse simulation

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests" / "netlist"))

import gate_level  # noqa: E402
from gate_level import SimulationError, liberty_file  # noqa: E402

OUTPUT_LINES = (re.compile(r"^occ_pulse: "), re.compile(r"^  clk_(core|tx|ring)[ :]"), re.compile(r"^FAIL "),
                re.compile(r"^OCC PULSE (PASS$|FAIL: )"), re.compile(r"^\S+: \$finish called at \d+ \(1ps\)$"))


def fail(message):
    print(f"OCC PULSE FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    try:
        gate_level.run(command, log, timeout, cwd)
    except SimulationError as error:
        fail(str(error))


def synthesize(build, patch, timeout):
    source = build / "src"
    if source.exists():
        shutil.rmtree(source)
    (source / "rtl").mkdir(parents=True)
    for name in ["sync_2ff.sv", "clock_gate.sv", "occ.sv", "clock_mux.sv"]:
        shutil.copyfile(ROOT / "rtl" / name, source / "rtl" / name)

    # Apply a variant of the RTL, for the negative check
    if patch:
        if not Path(patch).is_file():
            fail(f"no patch at {patch}")
        try:
            result = subprocess.run(["patch", "-p1", "-d", str(source), "-i", str(Path(patch).resolve())],
                                    capture_output=True, text=True, timeout=60)
        except (FileNotFoundError, subprocess.TimeoutExpired) as error:
            fail(f"patch did not run: {error}")
        if result.returncode != 0:
            print(result.stdout, result.stderr)
            fail(f"patch {patch} does not apply")
        print(f"applied {patch}")

    # Map the logic to LVT cells, keeping the kit cells of the RTL
    logic_libs = [liberty_file(group, "L", build) for group in ["SEQ", "SIMPLE", "INVBUF"]]
    kit_libs = [liberty_file("SEQ", "SL", build), liberty_file("SIMPLE", "SL", build),
                liberty_file("AO", "L", build)] + logic_libs[1:]
    netlist = build / "occ_netlist.v"
    script = build / "synth.ys"
    lines = [f"read_liberty -lib {lib}" for lib in kit_libs]
    modules = []
    for top, files in [("occ", ["sync_2ff.sv", "clock_gate.sv", "occ.sv"]), ("clock_mux", ["clock_mux.sv"])]:
        lines += [
            "design -push-copy",
            "read_slang " + " ".join(str(source / "rtl" / f) for f in files) + f" --top {top}",
            f"synth -flatten -top {top}",
            "rename -wire t:*DFF*",
            f"dfflibmap -liberty {logic_libs[0]} -dont_use *x4*",
            "abc " + " ".join(f"-liberty {lib}" for lib in logic_libs[1:]) + " -dont_use *xp*",
            "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L",
            "opt_clean -purge",
            "stat",
            f"write_verilog -noattr -noexpr {build / (top + '_netlist.v')}",
            "design -pop",
        ]
        modules.append(build / (top + "_netlist.v"))
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-l", str(build / "synth.log"), "-s", str(script)], build / "yosys.out", timeout)
    netlist.write_text("".join(m.read_text() for m in modules))
    print(f"netlist {netlist}")
    return netlist


# Find the output pin of a scan-side select flop, and the level that reads as 1
def select_pin(text, occ_instance):
    pattern = rf"^\s*(?:DFF|SDF)\w*\s+(\\?\S*scan_select_q\S*)\s*\(([^;]*?)\);"
    for match in re.finditer(pattern, text, re.M | re.S):
        instance, ports = match.group(1), match.group(2)
        if occ_instance and occ_instance not in instance:
            continue
        pin = "QN" if re.search(r"\.QN\s*\(", ports) else "Q"
        name = f"{instance} " if instance.startswith("\\") else instance
        return f"{name}.{pin}", "1'b0" if pin == "QN" else "1'b1"
    return None, None


# Write the probes and forced pins for the bench
def probe_header(netlist, args, build):
    text = Path(netlist).read_text()
    defines = {}
    for domain, occ_instance in [("CORE", "u_occ_core"), ("TX", "u_occ_tx")]:
        given = getattr(args, f"force_{domain.lower()}")
        if given:
            defines[f"FORCE_{domain}"] = ("dut." if args.block else "") + given
            defines[f"FORCE_{domain}_LEVEL"] = args.force_level
            continue
        hierarchical = not args.block or re.search(r"^module\s+occ\b", text, re.M)
        pin, level = select_pin(text, None if hierarchical else occ_instance)
        if not pin:
            fail(f"no scan_select_q flop found for {occ_instance}; give --force-{domain.lower()}")
        defines[f"FORCE_{domain}"] = ("dut." if args.block else "") + (f"{occ_instance}." if hierarchical else "") + pin
        defines[f"FORCE_{domain}_LEVEL"] = level

    # Probe the clock pin of one reset synchronizer flop per domain
    if args.block:
        for domain, reset_instance in [("CORE", "u_reset_core"), ("TX", "u_reset_tx"), ("RING", "u_reset_ring")]:
            given = getattr(args, f"probe_{domain.lower()}")
            if given:
                defines[f"PROBE_{domain}"] = f"dut.{given}"
                continue
            pattern = rf"^\s*(?:DFF|SDF)\w*\s+(\\{reset_instance}[./]stage1\S*)\s*\("
            found = sorted(set(re.findall(pattern, text, re.M)))
            if not found:
                fail(f"no {reset_instance} stage1 flop found; give --probe-{domain.lower()}")
            defines[f"PROBE_{domain}"] = f"dut.{found[0]} .CLK"

    header = build / "occ_pulse_probes.vh"
    header.write_text("".join(f"`define {key} {value}\n" for key, value in defines.items()))
    for key, value in defines.items():
        print(f"{key}: {value}")


def summary(output):
    bursts = {domain: len(re.findall(rf"^  {domain} capture: 2 pulses", output, re.M)) for domain in ("clk_core", "clk_tx")}
    ring = len(re.findall(r"^  clk_ring capture: 2 pulses", output, re.M))
    counted = re.findall(r"^  (clk_\w+): (\d+) pulses after start-up, (\d+) of them cut", output, re.M)
    pulses = ", ".join(f"{domain} {count} pulses ({cut} cut)" for domain, count, cut in counted)
    return (f"capture windows with two PLL pulses: clk_core {bursts['clk_core']}, clk_tx {bursts['clk_tx']}, "
            f"with two scan_clk pulses: clk_ring {ring}; {pulses or 'no pulse count'}")


def main():
    parser = argparse.ArgumentParser(description="Netlist pulse simulation of the OCCs and the ring clock mux")
    parser.add_argument("--odb", help="write the whole block's netlist from this layout database and simulate it")
    parser.add_argument("--netlist", help="simulate this netlist instead of synthesizing rtl/occ.sv and rtl/clock_mux.sv")
    parser.add_argument("--patch", help="apply this patch to a copy of the RTL before synthesis")
    parser.add_argument("--block", action="store_true", help="the netlist is the whole pompano_rtx block")
    parser.add_argument("--probe-core", help="clock pin of a clk_core register, below dut (block only)")
    parser.add_argument("--probe-tx", help="clock pin of a clk_tx register, below dut (block only)")
    parser.add_argument("--probe-ring", help="clock pin of a clk_ring register, below dut (block only)")
    parser.add_argument("--force-core", help="output pin of the scan-side select flop of OCC A (below dut for --block)")
    parser.add_argument("--force-tx", help="output pin of the scan-side select flop of OCC B (below dut for --block)")
    parser.add_argument("--force-level", default="1'b1", help="level forced on those pins to read as 1 (1'b0 for QN)")
    parser.add_argument("--model", action="append", default=[], help="extra Verilog model, such as a macro")
    parser.add_argument("--build", default=str(ROOT / "build" / "rtl-periph" / "occ_pulse"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    args = parser.parse_args()

    os.environ["TMPDIR"] = "/tmp"
    started = time.time()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    if args.odb and args.netlist:
        fail("give --odb or --netlist, not both")
    if args.odb:
        args.block = True
    if args.block and not (args.netlist or args.odb):
        fail("--block needs --netlist")
    if args.patch and (args.netlist or args.odb):
        fail("--patch applies to the synthesized RTL only")

    try:
        # Get the netlist
        if args.odb or args.netlist:
            netlist = gate_level.netlist_from(args.odb or args.netlist, build, args.timeout)
        else:
            netlist = synthesize(build, args.patch, args.timeout)

        # Build the simulation
        extra = [Path(m).resolve() for m in args.model]
        if args.block:
            extra = gate_level.macro_models() + extra
        defined = gate_level.output_pins(extra).keys()
        models = gate_level.cell_models([netlist], build, args.timeout, defined) + extra
        probe_header(netlist, args, build)
        simulation = build / "occ_pulse.vvp"
        simulation.unlink(missing_ok=True)
        compile_log = build / "iverilog.log"
        gate_level.run(["iverilog", "-g2012", "-o", simulation, "-s", "occ_pulse_tb", "-I", build]
                       + (["-DBLOCK"] if args.block else []) + [ROOT / "tests" / "occ_pulse_tb.sv", netlist] + models,
                       compile_log, args.timeout)
        complaints = [line for line in compile_log.read_text().splitlines() if line.strip()]
        if complaints:
            print("\n".join(complaints[:20]))
            fail(f"iverilog reported {len(complaints)} lines, see {compile_log}")

        # Run the bench
        log = build / "occ_pulse.log"
        gate_level.run(["vvp", "-n", simulation], log, args.timeout)
    except SimulationError as error:
        fail(str(error))

    # Judge the bench's verdict and every line of its output
    output = log.read_text()
    print(output, end="")
    unparsed = [line for line in output.splitlines() if not any(p.match(line) for p in OUTPUT_LINES)]
    figures = f"{netlist.name}, {summary(output)}, {time.time() - started:.0f} s"
    if unparsed:
        fail(f"unexpected simulator output: {unparsed[0]}")
    if not re.search(r"^OCC PULSE PASS$", output, re.M) or re.search(r"^(FAIL|OCC PULSE FAIL)", output, re.M):
        fail(figures)
    print(f"OCC PULSE PASS: {figures}")


if __name__ == "__main__":
    main()
