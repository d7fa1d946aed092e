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

import back_annotation  # noqa: E402
import gate_level  # noqa: E402
from gate_level import SimulationError, liberty_file  # noqa: E402

TIMING_LINE = re.compile(r"^TIMING (SETUP|HOLD|WIDTH) (.+?)\.(setup_hold|width)_(\w+)(?:\.judge)? "
                         r"at ([\d.]+) ps: (.*)$")
OUTPUT_LINES = (re.compile(r"^occ_pulse: "), re.compile(r"^  clk_(core|tx|ring)[ :]"), re.compile(r"^FAIL "),
                re.compile(r"^OCC PULSE (PASS$|FAIL: )"), re.compile(r"^\S+: \$finish called at \d+ \(1(ps|fs)\)$"),
                TIMING_LINE)
IGNORED_WARNING = re.compile(r"^\S+:\d+: warning: Timing checks are not supported\.( Delayed reference and data "
                             r"signals become copies of the original reference and data signals\.)?$")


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


# Spell a given pin as the SDF simulation's netlist does
def dotted_instance(pin, args):
    if not pin or not args.sdf_corner or not pin.startswith("\\"):
        return pin
    instance, _, rest = pin.partition(" ")
    return instance.replace(".", "/") + " " + rest


# Write the probes and forced pins for the bench
def probe_header(netlist, args, build):
    text = Path(netlist).read_text()
    defines = {}
    for domain, occ_instance in [("CORE", "u_occ_core"), ("TX", "u_occ_tx")]:
        given = dotted_instance(getattr(args, f"force_{domain.lower()}"), args)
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
            given = dotted_instance(getattr(args, f"probe_{domain.lower()}"), args)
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


# Write the SDF files, the cell models and the annotation calls for the bench
def back_annotate(args, netlist, build, macros):
    corner = args.sdf_corner
    if args.odb:
        runs = [(back_annotation.write_sdf(corner, build, args.timeout, database=args.odb, spef=args.spef), ["dut"])]
    else:
        runs = [(back_annotation.write_sdf(corner, build, args.timeout, netlist=netlist, top=top, clock_ports=ports),
                 scopes)
                for top, ports, scopes in [("occ", ["pll_clk", "scan_clk"], ["u_occ_core", "u_occ_tx"]),
                                           ("clock_mux", ["clk0", "clk1"], ["u_ring_clock_mux"])]]

    # Change the delays, for the negative checks
    if args.sdf_edit:
        for sdf, _ in runs:
            run([sys.executable, Path(args.sdf_edit).resolve(), sdf], build / f"edit_{sdf.stem}.log", args.timeout)
            print((build / f"edit_{sdf.stem}.log").read_text(), end="")

    simulated = back_annotation.simulation_netlist(netlist, build)
    models, checks = back_annotation.kit_models([simulated], build)
    keep = checked = None
    if args.annotate == "clock":
        keep, checked = back_annotation.clock_network(netlist, models, macros,
                                                      ["clk_core", "clk_tx", "clk_ring", "scan_clk"],
                                                      ["u_occ_core", "u_occ_tx", "u_ring_clock_mux"])
    lines = ["initial begin"]
    limits = []
    totals = {}
    for sdf, scopes in runs:
        copy, defparams, figures = back_annotation.prepare(sdf, corner, checks, build, scopes, keep, checked)
        for scope in scopes:
            lines.append(f'  $sdf_annotate("{copy}", {scope});')
        limits += defparams
        for key, value in figures.items():
            totals[key] = totals.get(key, 0) + value * len(scopes)
    lines.append("end")
    header = build / "occ_pulse_sdf.vh"
    header.write_text("\n".join(lines + limits) + "\n")
    print(f"annotation at {corner}: " + ", ".join(f"{value} {key}" for key, value in sorted(totals.items())))
    print(f"{len(limits)} timing-check limits set from the SDF")
    if not limits:
        fail("the SDF gave no limit to any timing check")
    return simulated, [models, ROOT / "tests" / "netlist" / "timing_check.sv"], totals


# Sort the timing-check reports by capture window and cell
# A capture window is where the burst is timed, so any report there fails. The first stage of a synchronizer
# samples an asynchronous input by design and is only counted. Elsewhere a report fails only inside an OCC,
# because the bench moves scan_en and scan_mode while the PLL clocks run, which the block's other flops may see.
def judge_timing(output):
    windows = [(int(a), int(b)) for a, b in re.findall(r"^occ_pulse: capture window (\d+) to (\d+) ps$", output, re.M)]
    counts = {"capture": 0, "synchronizer": 0, "occ": 0, "elsewhere": 0}
    failures = []
    for line in output.splitlines():
        match = TIMING_LINE.match(line)
        if not match:
            continue
        kind, instance, _, pin, at, detail = match.groups()
        instance = instance.rstrip()
        at = float(at)
        if "stage1" in instance:
            counts["synchronizer"] += 1
            continue
        if any(start <= at < stop for start, stop in windows):
            counts["capture"] += 1
            failures.append(f"FAIL timing {kind} in a capture window: {instance} pin {pin} at {at:.1f} ps, {detail}")
        elif "u_occ_" in instance:
            counts["occ"] += 1
            failures.append(f"FAIL timing {kind} in an OCC: {instance} pin {pin} at {at:.1f} ps, {detail}")
        else:
            counts["elsewhere"] += 1
    print(f"timing checks: {counts['capture']} reports in capture windows, {counts['occ']} in the OCCs elsewhere, "
          f"{counts['synchronizer']} at synchronizer first stages (allowed), {counts['elsewhere']} at other flops "
          f"outside capture windows (reported only)")
    if not windows:
        failures.append("FAIL no capture window reported by the bench")
    for failure in failures[:10]:
        print(failure)
    return failures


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
    parser.add_argument("--sdf-corner", choices=sorted(back_annotation.CORNERS),
                        help="back-annotate delays at this corner from an SDF written by OpenSTA (zero delay without)")
    parser.add_argument("--spef", help="parasitics for the SDF of --odb (estimated from placement without)")
    parser.add_argument("--sdf-edit", help="run this script on each SDF before annotation, for the negative checks")
    parser.add_argument("--annotate", choices=["all", "clock"],
                        help="annotate every cell, or only the clock paths and the OCCs with their input logic "
                             "(default: clock with --odb, all for the synthesized OCC)")
    parser.add_argument("--width-tolerance", type=int, default=50,
                        help="ps by which an annotated pulse may differ from the functional clock's high and low time")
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
    if args.sdf_corner and args.netlist:
        fail("--sdf-corner needs --odb or the synthesized OCC")
    if (args.spef or args.sdf_edit) and not args.sdf_corner:
        fail("--spef and --sdf-edit need --sdf-corner")
    if args.spef and not args.odb:
        fail("--spef needs --odb")
    if args.annotate == "clock" and not args.odb:
        fail("--annotate clock needs --odb")
    if args.annotate is None:
        args.annotate = "clock" if args.odb else "all"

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
        flags = []
        plusargs = [f"+netlist={netlist}", f"+database={Path(args.odb).resolve() if args.odb else 'none'}"]
        if args.sdf_corner:
            simulated, models, totals = back_annotate(args, netlist, build, extra)
            models += extra
            selection = back_annotation.CORNERS[args.sdf_corner][1]
            flags = ["-gspecify", "-ginterconnect", f"-T{selection}", "-DSDF"]
            plusargs += [f"+corner={args.sdf_corner}", f"+width_tolerance={args.width_tolerance}"]
        else:
            simulated = netlist
            defined = gate_level.output_pins(extra).keys()
            models = gate_level.cell_models([netlist], build, args.timeout, defined) + extra
        probe_header(simulated, args, build)
        simulation = build / "occ_pulse.vvp"
        simulation.unlink(missing_ok=True)
        compile_log = build / "iverilog.log"
        gate_level.run(["iverilog", "-g2012", "-o", simulation, "-s", "occ_pulse_tb", "-I", build] + flags
                       + (["-DBLOCK"] if args.block else [])
                       + [ROOT / "tests" / "occ_pulse_tb.sv", simulated] + models, compile_log, args.timeout)
        compile_lines = [line for line in compile_log.read_text().splitlines() if line.strip()]
        complaints = [line for line in compile_lines if not IGNORED_WARNING.match(line)]
        if complaints:
            print("\n".join(complaints[:20]))
            fail(f"iverilog reported {len(complaints)} lines, see {compile_log}")
        if args.sdf_corner:
            print(f"iverilog ignored {len(compile_lines)} of the kit's $setuphold and $width checks "
                  "(the cell models carry the project's checks instead)")

        # Run the bench
        log = build / "occ_pulse.log"
        gate_level.run(["vvp", "-n", simulation] + (["-sdf-warn"] if args.sdf_corner else []) + plusargs, log,
                       args.timeout)
    except SimulationError as error:
        fail(str(error))

    # Judge the bench's verdict and every line of its output
    output = log.read_text()
    timing = [line for line in output.splitlines() if line.startswith("TIMING ")]
    print("".join(line + "\n" for line in output.splitlines() if not line.startswith("TIMING ")), end="")
    for line in timing[:20]:
        print(line)
    if len(timing) > 20:
        print(f"... {len(timing) - 20} more timing-check reports in {log}")
    annotation = [line for line in output.splitlines() if line.startswith("SDF ")]
    if annotation:
        print("\n".join(annotation[:10]))
        fail(f"SDF annotation reported {len(annotation)} problems, see {log}")
    unparsed = [line for line in output.splitlines() if not any(p.match(line) for p in OUTPUT_LINES)]
    corner = f"at {args.sdf_corner}" if args.sdf_corner else "in zero delay"
    source = f"{netlist.name} from {Path(args.odb).name}" if args.odb else netlist.name
    figures = f"{source} {corner}, {summary(output)}, {time.time() - started:.0f} s"
    if unparsed:
        fail(f"unexpected simulator output: {unparsed[0]}")
    timing_failures = judge_timing(output) if args.sdf_corner else []
    if not re.search(r"^OCC PULSE PASS$", output, re.M) or re.search(r"^(FAIL|OCC PULSE FAIL)", output, re.M) \
            or timing_failures:
        fail(figures)
    print(f"OCC PULSE PASS: {figures}")


if __name__ == "__main__":
    main()
