#!/usr/bin/env python3
# OCC pulse simulation

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VT_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
LIB_GROUPS = ["SEQ", "SIMPLE", "AO", "OA", "INVBUF"]
CELL_PATTERN = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM))\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def fail(message):
    print(f"OCC PULSE FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    print("run:", " ".join(str(part) for part in command))
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def liberty_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    directory = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    if not directory.is_dir():
        fail(f"no ASAP7 Liberty folder at {directory}")
    return directory


# Unpack one SS Liberty file of a group and threshold voltage into the build folder
def liberty_file(group, vt_tag, build):
    source_dir = liberty_dir()
    matches = sorted(source_dir.glob(f"asap7sc7p5t_{group}_{VT_TAGS[vt_tag]}_SS_nldm_*.lib*"))
    matches = [m for m in matches if "FAKE" not in m.name]
    if not matches:
        return None
    source = matches[-1]
    target = build / "lib" / source.name.removesuffix(".gz")
    if not target.exists():
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.suffix == ".gz":
            with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
                shutil.copyfileobj(packed, plain)
        else:
            shutil.copyfile(source, target)
    return target


def synthesize(build, patch, timeout):
    source = build / "src"
    if source.exists():
        shutil.rmtree(source)
    (source / "rtl").mkdir(parents=True)
    for name in ["sync_2ff.sv", "clock_gate.sv", "occ.sv", "clock_mux.sv"]:
        shutil.copyfile(ROOT / "rtl" / name, source / "rtl" / name)

    # Apply a variant of the RTL, for the negative check
    if patch:
        result = subprocess.run(["patch", "-p1", "-d", str(source), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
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


# Write simulation models for every kit cell the netlist uses
def cell_models(netlists, build, timeout):
    text = "".join(Path(n).read_text() for n in netlists)
    used = {}
    for match in CELL_PATTERN.finditer(text):
        used[match.group(1)] = match.group(2)
    if not used:
        fail("the netlist instantiates no ASAP7 cell")
    print(f"{len(used)} cell types in the netlist")

    libraries = []
    for vt_tag in sorted(set(used.values())):
        for group in LIB_GROUPS:
            lib = liberty_file(group, vt_tag, build)
            if lib:
                libraries.append(lib)
    generated = build / "cells_from_liberty.v"
    run(["yosys", "-q", "-p",
         "read_liberty -ignore_miss_func -ignore_miss_dir " + " ".join(str(l) for l in libraries)
         + f"; write_verilog -noattr {generated}"], build / "models.log", timeout)
    defined = set(re.findall(r"^module\s+(\w+)", generated.read_text(), re.M))

    # Clock gates come from the project's own model, renamed per drive strength
    template = (ROOT / "tests" / "models" / "ICGx1_ASAP7_75t_SL.sv").read_text()
    extra = []
    for cell in sorted(used):
        if cell in defined:
            continue
        if cell.startswith("ICG"):
            extra.append(template.replace("ICGx1_ASAP7_75t_SL", cell))
            continue
        connected = re.search(rf"^\s*{cell}\s+\S+\s*\(\s*\.", text, re.M)
        if connected:
            fail(f"no model for {cell}")
        extra.append(f"module {cell};\nendmodule\n")
    own = build / "cells_own.sv"
    own.write_text("\n".join(extra))
    return [generated, own]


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


def design_models():
    design = ROOT / "design.json"
    if not design.exists():
        return []
    import json
    files = json.loads(design.read_text()).get("files", [])
    return [ROOT / f for f in files if Path(f).name.startswith(("fakeram", "fakeregfile"))]


def main():
    parser = argparse.ArgumentParser(description="Netlist pulse simulation of the OCCs and the ring clock mux")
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
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    if args.block and not args.netlist:
        fail("--block needs --netlist")
    if args.patch and args.netlist:
        fail("--patch applies to the synthesized RTL only")

    # Get the netlist
    if args.netlist:
        netlist = Path(args.netlist).resolve()
        if not netlist.exists():
            fail(f"no netlist at {netlist}")
    else:
        netlist = synthesize(build, args.patch, args.timeout)

    # Build the simulation
    models = cell_models([netlist], build, args.timeout)
    probe_header(netlist, args, build)
    defines = []
    if args.block:
        defines = ["-DBLOCK"]
        models += design_models()
    models += [Path(m).resolve() for m in args.model]
    simulation = build / "occ_pulse.vvp"
    run(["iverilog", "-g2012", "-o", str(simulation), "-s", "occ_pulse_tb", "-I", str(build)] + defines
        + [str(ROOT / "tests" / "occ_pulse_tb.sv"), str(netlist)] + [str(m) for m in models],
        build / "iverilog.log", args.timeout)

    # Run it and judge the bench's verdict
    log = build / "occ_pulse.log"
    run(["vvp", "-n", str(simulation)], log, args.timeout)
    output = log.read_text()
    print(output)
    if "OCC PULSE PASS" not in output or "FAIL" in output:
        print("OCC PULSE FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
