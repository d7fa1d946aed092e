#!/usr/bin/env python3
# Gate-level simulation inputs

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
VT_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
LIB_GROUPS = ["SEQ", "SIMPLE", "AO", "OA", "INVBUF"]
CELL_PATTERN = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM))\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MACRO_FOLDER = ROOT / "model" / "sram"


class SimulationError(Exception):
    pass


def run(command, log, timeout, cwd=None):
    print("run:", " ".join(str(part) for part in command), flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run([str(part) for part in command], stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=cwd, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SimulationError(f"{Path(str(command[0])).name} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        raise SimulationError(f"{command[0]} is not installed")
    if result.returncode != 0:
        print(Path(log).read_text(errors="replace")[-3000:])
        raise SimulationError(f"{Path(str(command[0])).name} exited with {result.returncode}, see {log}")


def liberty_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SimulationError("FLOW_HOME is not set")
    directory = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    if not directory.is_dir():
        raise SimulationError(f"no ASAP7 Liberty folder at {directory}")
    return directory


# Unpack one SS Liberty file of a group and threshold voltage into the build folder
def liberty_file(group, vt_tag, build):
    matches = sorted(liberty_dir().glob(f"asap7sc7p5t_{group}_{VT_TAGS[vt_tag]}_SS_nldm_*.lib*"))
    matches = [m for m in matches if "FAKE" not in m.name]
    if not matches:
        return None
    source = matches[-1]
    target = Path(build) / "lib" / source.name.removesuffix(".gz")
    if not target.exists():
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.suffix == ".gz":
            with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
                shutil.copyfileobj(packed, plain)
        else:
            shutil.copyfile(source, target)
    return target


# Write the netlist of a layout database with OpenROAD
def write_netlist(database, build, timeout):
    database = Path(database).resolve()
    if not database.is_file():
        raise SimulationError(f"no database at {database}")
    netlist = Path(build) / (database.stem + ".v")
    netlist.unlink(missing_ok=True)
    log = Path(build) / "write_netlist.log"
    os.environ["NETLIST_DATABASE"] = str(database)
    os.environ["NETLIST_OUT"] = str(netlist)
    run(["openroad", "-no_init", "-no_splash", "-exit", ROOT / "tests" / "netlist" / "write_netlist.tcl"], log, timeout)
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if "[ERROR" in line]
    if errors or not netlist.is_file():
        raise SimulationError(f"openroad did not write {netlist}: {errors[:1]}")
    print("\n".join(line for line in lines if line.startswith("renamed ")))
    print(f"netlist {netlist} from {database}")
    return netlist


# Take the netlist as given, or write it from a database
def netlist_from(path, build, timeout):
    path = Path(path)
    if path.suffix == ".odb":
        return write_netlist(path, build, timeout)
    if not path.is_file():
        raise SimulationError(f"no netlist at {path}")
    return path.resolve()


# Give the models of the macros that design.json lists
def macro_models():
    design = ROOT / "design.json"
    if not design.is_file():
        raise SimulationError(f"no design description at {design}")
    models = []
    for macro in json.loads(design.read_text()).get("macros") or []:
        name = macro["name"] if isinstance(macro, dict) else macro
        model = MACRO_FOLDER / f"{name}.sv"
        if not model.is_file():
            raise SimulationError(f"no model for macro {name} at {model}")
        models.append(model)
    return models


# Write simulation models for every kit cell the netlist uses
def cell_models(netlists, build, timeout, defined_elsewhere=()):
    text = "".join(Path(n).read_text() for n in netlists)
    used = {}
    for match in CELL_PATTERN.finditer(text):
        used[match.group(1)] = match.group(2)
    if not used:
        raise SimulationError("the netlist instantiates no ASAP7 cell")
    print(f"{len(used)} cell types in the netlist")

    libraries = []
    for vt_tag in sorted(set(used.values())):
        for group in LIB_GROUPS:
            lib = liberty_file(group, vt_tag, build)
            if lib:
                libraries.append(lib)
    generated = Path(build) / "cells_from_liberty.v"
    run(["yosys", "-q", "-p",
         "read_liberty -ignore_miss_func -ignore_miss_dir " + " ".join(str(l) for l in libraries)
         + f"; write_verilog -noattr {generated}"], Path(build) / "models.log", timeout)
    defined = set(re.findall(r"^module\s+(\w+)", generated.read_text(), re.M)) | set(defined_elsewhere)

    # Clock gates come from the project's own model, renamed per drive strength and threshold voltage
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
            raise SimulationError(f"no model for {cell}")
        extra.append(f"module {cell};\nendmodule\n")
    own = Path(build) / "cells_own.sv"
    own.write_text("\n".join(extra))
    return [generated, own]


# List the output pins of every module in some model files
def output_pins(model_files):
    outputs = {}
    for path in model_files:
        text = Path(path).read_text()
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            declared = re.findall(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)",
                                  module.group(2))
            outputs[module.group(1)] = {name for direction, name in declared if direction == "output"}
    return outputs


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        parts = text[1:].split(None, 1)
        return parts[0] if len(parts) == 1 else f"{parts[0]} {parts[1].replace(' ', '')}"
    return text.replace(" ", "")


# Read a flat netlist into instances and assignments
# Every statement must be understood, so that a pin that the parser skips cannot hide a fault.
def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = []
    assigns = {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement == "endmodule":
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            modules += 1
            continue
        if keyword in ("input", "output", "inout", "wire"):
            continue
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if not match:
                raise SimulationError(f"cannot read the netlist statement: {statement[:120]}")
            assigns[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, re.S)
        if not match:
            raise SimulationError(f"cannot read the netlist statement: {statement[:120]}")
        body = match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            pins[pin] = net_name(value) if value.strip() else None
        leftover = re.sub(r"\.(\w+)\s*\(([^()]*)\)", "", body).replace(",", "").strip()
        if leftover:
            raise SimulationError(f"cannot read the pins of {match.group(2)}: {leftover[:120]}")
        instances.append((match.group(1), match.group(2).lstrip("\\"), pins))
    if modules != 1:
        raise SimulationError(f"{path} holds {modules} modules, expected one flat module")
    return instances, assigns


# Write the netlist and its models, for the shell scripts
def main():
    parser = argparse.ArgumentParser(description="Netlist and cell models for a gate-level simulation")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="layout database to write the netlist from")
    source.add_argument("--netlist", help="netlist to simulate")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    os.environ["TMPDIR"] = "/tmp"
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    try:
        netlist = netlist_from(args.odb or args.netlist, build, args.timeout)
        macros = macro_models()
        defined = output_pins(macros).keys()
        models = cell_models([netlist], build, args.timeout, defined) + macros
    except SimulationError as error:
        print(f"gate_level: {error}")
        sys.exit(1)
    (build / "inputs.txt").write_text(f"netlist {netlist}\n" + "".join(f"model {m}\n" for m in models))
    print(f"gate_level: {len(models)} model files for {netlist}")


if __name__ == "__main__":
    main()
