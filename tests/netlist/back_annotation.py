# SDF back-annotation for gate-level simulation

import os
import re
import subprocess
from collections import Counter
from pathlib import Path

from gate_level import CELL_PATTERN, ROOT, SimulationError, output_pins, read_netlist

# Per corner: the flow's Liberty list, and which value of each (min::max) pair the simulation takes
CORNERS = {"ss": ("SLOW_LIB_FILES", "max"), "ff": ("FAST_LIB_FILES", "min")}
KIT_VT = "_ASAP7_75t_R"
MACROS = ("fakeram", "fakeregfile")
SETUP_HOLD = re.compile(r"\$setuphold\s*\(\s*(posedge|negedge)\s+(\w+)[^,]*,\s*(?:posedge|negedge)?\s*(\w+)")
WIDTH = re.compile(r"\$width\s*\(\s*(?:posedge|negedge)\s+(\w+)")
OTHER_CHECKS = re.compile(r"\$(hold|setup|recovery|removal|recrem|skew|period)\s*\(")
TRIPLE = r"\((-?[\d.]+)::(-?[\d.]+)\)"
IOPATH = re.compile(rf"\(IOPATH (\((?:posedge|negedge) \w+\)|\w+) \w+( (\(\)|{TRIPLE}))+\)")


def kit_folder():
    folder = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "verilog" / "stdcell"
    if not list(folder.glob("asap7sc7p5t_*_RVT_*.v")):
        raise SimulationError(f"no ASAP7 cell models at {folder}")
    return folder


# Ask make for the flow's Liberty list of a corner, as flow/config.mk builds it
def corner_liberty(corner):
    variable = CORNERS[corner][0]
    makefile = (f"include {ROOT}/flow/config.mk\n"
                "PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7\n"
                "include $(PLATFORM_DIR)/config.mk\n"
                f"print:\n\t@echo $({variable})\n")
    try:
        result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "-", "print"], input=makefile,
                                capture_output=True, text=True, timeout=120, cwd=ROOT)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        raise SimulationError(f"make did not give {variable}: {error}")
    files = result.stdout.split()
    if result.returncode != 0 or not files:
        raise SimulationError(f"make did not give {variable}: {result.stderr.strip()[:300]}")
    missing = [f for f in files if not Path(f).is_file()]
    if missing:
        raise SimulationError(f"{variable} names a missing file: {missing[0]}")
    return files


# Write the SDF of a database, or of one module of a netlist, at one corner
def write_sdf(corner, build, timeout, database=None, netlist=None, top=None, clock_ports=(), spef=None):
    output = Path(build) / f"{Path(database).stem if database else top}_{corner}.sdf"
    output.unlink(missing_ok=True)
    environment = dict(os.environ, SDF_LIBERTY=" ".join(corner_liberty(corner)), SDF_OUT=str(output))
    if database:
        environment["SDF_DATABASE"] = str(Path(database).resolve())
        environment["SDF_CLOCKS"] = str(ROOT / "flow" / "constraints" / "clocks.sdc")
    else:
        lef = Path(environment.get("FLOW_HOME", "")) / "platforms" / "asap7" / "lef"
        environment["SDF_LEF"] = " ".join(str(lef / name) for name in [
            "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "asap7sc7p5t_28_R_1x_220121a.lef"])
        environment["SDF_NETLIST"] = str(netlist)
        environment["SDF_TOP"] = top
        environment["SDF_CLOCK_PORTS"] = " ".join(clock_ports)
    if spef:
        if not Path(spef).is_file():
            raise SimulationError(f"no SPEF at {spef}")
        environment["SDF_SPEF"] = str(Path(spef).resolve())
    log = Path(build) / f"write_sdf_{output.stem}.log"
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2",
               ROOT / "tests" / "netlist" / "write_sdf.tcl"]
    print("run:", " ".join(str(part) for part in command), flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run([str(part) for part in command], stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SimulationError(f"openroad timed out after {timeout} s writing {output}, see {log}")
    except FileNotFoundError:
        raise SimulationError("openroad is not installed")
    errors = [line for line in log.read_text(errors="replace").splitlines() if "[ERROR" in line or "Error:" in line]
    if result.returncode != 0 or errors or not output.is_file():
        raise SimulationError(f"openroad did not write {output}: {errors[:1]}, see {log}")
    print(f"sdf {output} at {corner}")
    return output


# Write the kit's cell models for every cell the netlist uses, renamed to the netlist's threshold voltages
# The kit holds RVT models only. The function is the same for every threshold voltage, and the delays come from
# the SDF. Every model gets a 1 ps unit, because Icarus reads SDF values in the unit of the annotated module and
# ignores the SDF TIMESCALE.
def kit_models(netlists, build):
    text = "".join(Path(n).read_text() for n in netlists)
    used = sorted({match.group(1) for match in CELL_PATTERN.finditer(text)})
    if not used:
        raise SimulationError("the netlist instantiates no ASAP7 cell")

    # Split the kit files into modules and primitives
    modules = {}
    primitives = {}
    for path in sorted(kit_folder().glob("asap7sc7p5t_*_RVT_*.v")):
        source = path.read_text()
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", source, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", source, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))

    # Add the project's checks in place of the kit's timing checks
    checks = {}
    ignored = Counter()
    empty = []
    written = []
    for cell in used:
        kit_name = re.sub(r"_ASAP7_75t_\w+$", KIT_VT, cell)
        body = modules.get(kit_name)
        if body is None:
            connected = re.search(rf"^\s*{cell}\s+\S+\s*\(\s*\.", text, re.M)
            if connected:
                raise SimulationError(f"no kit model for {cell}")
            empty.append(f"module {cell};\nendmodule\n")
            continue
        pins = {}
        lines = []
        for falling, reference, data in SETUP_HOLD.findall(body):
            if data not in pins:
                pins[data] = reference
                edge = "1'b1" if falling == "negedge" else "1'b0"
                lines.append(f"\tsetup_hold_check #(.FALLING({edge})) setup_hold_{data} (.reference({reference}), "
                             f".data({data}));")
        widths = sorted(set(WIDTH.findall(body)))
        lines += [f"\twidth_check width_{reference} (.reference({reference}));" for reference in widths]
        ignored.update(OTHER_CHECKS.findall(body))
        checks[cell] = {"data": pins, "width": set(widths)}
        body = body.replace(kit_name, cell).replace("\nendmodule", "\n" + "\n".join(lines) + "\nendmodule")
        written.append(body)

    models = Path(build) / "cells_kit.v"
    models.write_text("`timescale 1ps/1fs\n\n" + "\n\n".join(list(primitives.values()) + written + empty) + "\n")
    print(f"{len(written)} kit cell models written to {models}, {len(empty)} cells without pins")
    if ignored:
        print("kit timing checks left unchecked: " + ", ".join(f"{count} ${name}" for name, count in ignored.items()))
    return models, checks


def unescaped(sdf_name):
    return sdf_name.replace("\\", "")


def verilog_name(sdf_name):
    name = sdf_name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# Write the netlist copy for the annotated simulation
# Icarus splits every SDF instance path at each dot, escaped or not, so this copy and the SDF spell a dot in an
# instance name as a slash. Icarus also cannot put an interconnect delay on one bit of a vector net, so the
# internal vectors become scalar nets.
def simulation_netlist(netlist, build):
    text = Path(netlist).read_text()

    # Rename the dotted instances
    renamed = 0

    def rename(match):
        nonlocal renamed
        name = match.group(3)
        if name.startswith("\\") and "." in name:
            renamed += 1
            name = name.replace(".", "/")
        return f"{match.group(1)}{match.group(2)} {name}"

    instance = r"^(\s*)(?!(?:input|output|inout|wire|module|assign)\b)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)(?=\s*\()"
    text = re.sub(instance, rename, text, flags=re.M)
    names = [match.group(3) for match in re.finditer(instance, text, re.M)]
    if len(names) != len(set(names)):
        raise SimulationError("renaming the dotted instances made two names equal")

    # Split the internal vector nets into scalar nets
    vectors = dict((name, (int(high), int(low))) for high, low, name in
                   re.findall(r"^\s*wire\s+\[(\d+):(\d+)\]\s+([A-Za-z_]\w*)\s*;", text, re.M))
    if vectors:
        def scalars(match):
            high, low = vectors[match.group(1)]
            return " ".join(f"wire \\{match.group(1)}[{i}] ;" for i in range(min(high, low), max(high, low) + 1))

        pattern = re.compile(r"\b(" + "|".join(map(re.escape, vectors)) + r")\[(\d+)\]")
        parts = re.split(r"(\\\S+\s)", text)
        for index in range(0, len(parts), 2):
            part = re.sub(r"\bwire\s+\[\d+:\d+\]\s+(" + "|".join(map(re.escape, vectors)) + r")\s*;", scalars,
                          parts[index])
            part = pattern.sub(lambda match: f"\\{match.group(1)}[{match.group(2)}] ", part)
            whole = re.search(r"\b(" + "|".join(map(re.escape, vectors)) + r")\b(?!\[)", part)
            if whole:
                raise SimulationError(f"the vector net {whole.group(1)} is used whole in {netlist}")
            parts[index] = part
        text = "".join(parts)

    copy = Path(build) / (Path(netlist).stem + "_sdf.v")
    copy.write_text("`timescale 1ps/1fs\n" + text)
    print(f"renamed {renamed} dotted instances and split {len(vectors)} vector nets in {copy}")
    return copy


def instance_name(name):
    return name.replace(".", "/")


# List the cells whose delays shape the clocks: every clock tree from the clock ports to the register clock pins,
# and the OCCs and ring clock mux with the whole logic that feeds them, up to the first registers
# The rest of the block keeps zero delay. Annotating every cell takes Icarus hours on the flat netlist, because
# each SDF name is found by a linear search of the top scope.
def clock_network(netlist, models, extra_models, clock_ports, roots):
    instances, assigns = read_netlist(netlist)
    outputs = {}
    sequential = set()
    for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", Path(models).read_text(), re.M | re.S):
        outputs[match.group(1)] = {name.strip() for group in re.findall(r"^\s*output\s+([^;]+);", match.group(2), re.M)
                                   for name in group.split(",")}
        if re.search(r"altos_(dff|latch)", match.group(2)) and not match.group(1).startswith("ICG"):
            sequential.add(match.group(1))
    macros = set()
    for cell, pins in output_pins(extra_models).items():
        outputs[cell] = pins
        macros.add(cell)

    # Index the nets
    driver = {}
    loads = {}
    cells = {}
    for cell, name, pins in instances:
        name = instance_name(name)
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in outputs.get(cell, ()):
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for target, source in assigns.items():
        loads.setdefault(source, []).append((None, target))

    # Follow each clock forward to the register clock pins
    chosen = set()
    queue = [port for port in clock_ports]
    seen = set(queue)
    while queue:
        net = queue.pop()
        for name, pin in loads.get(net, []):
            following = []
            if name is None:
                following = [pin]
            else:
                cell, pins = cells[name]
                if cell in sequential or cell in macros:
                    continue
                chosen.add(name)
                if cell.startswith("ICG"):
                    following = [pins.get("GCLK")] if pin == "CLK" else []
                else:
                    following = [pins.get(out) for out in outputs.get(cell, ())]
            for out in following:
                if out and out not in seen:
                    seen.add(out)
                    queue.append(out)

    # Take every cell that feeds the OCCs and the ring mux, back to the first registers and the ports
    base = {name for name in cells if name.startswith(tuple(f"{root}/" for root in roots))}
    chosen |= base
    stack = list(base)
    visited = set(base)
    while stack:
        name = stack.pop()
        cell, pins = cells[name]
        for pin, net in pins.items():
            if net is None or pin in outputs.get(cell, ()):
                continue
            while net in assigns:
                net = assigns[net]
            source = driver.get(net)
            if source is None or source[0] in visited:
                continue
            visited.add(source[0])
            chosen.add(source[0])
            if cells[source[0]][0] not in sequential and cells[source[0]][0] not in macros:
                stack.append(source[0])
    print(f"{len(chosen)} cells on the clock paths and in the OCCs get delays, {len(cells) - len(chosen)} stay at zero")
    return chosen, base


# Read an OpenSTA SDF into the parts that Icarus annotates and the timing-check limits
# Every line must match a known form, so that nothing is dropped unseen.
def read_sdf(path, corner, checks, keep=None, checked=None):
    column = 1 if CORNERS[corner][1] == "max" else 0
    lines = Path(path).read_text().splitlines()
    header = []
    cells = []
    limits = []
    figures = Counter()
    depth = 0
    block = None
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        opened = depth
        depth += stripped.count("(") - stripped.count(")")
        if block is not None:
            block.append((number, stripped))
            if depth == 1:
                cells.append(block)
                block = None
            continue
        if opened == 1 and stripped == "(CELL":
            block = []
            continue
        if stripped.startswith("(TIMESCALE") and stripped != "(TIMESCALE 1ps)":
            raise SimulationError(f"{path}:{number}: the SDF must be in ps, found {stripped}")
        if re.fullmatch(r"\(DELAYFILE|\((SDFVERSION|DESIGN|DATE|VENDOR|PROGRAM|VERSION|PROCESS) .*\)|\(DIVIDER \.\)|"
                        r"\((VOLTAGE|TEMPERATURE) [-\d.]+::[-\d.]+\)|\(TIMESCALE 1ps\)|\)", stripped):
            header.append(line)
            continue
        raise SimulationError(f"{path}:{number}: unparsed SDF line: {stripped[:120]}")
    if depth != 0 or block is not None or not header or header[-1].strip() != ")":
        raise SimulationError(f"{path}: the SDF is cut short")

    # Find the macros, whose pins take no interconnect delay in Icarus
    macros = set()
    for block in cells:
        match = re.fullmatch(r'\(CELLTYPE "(\S+)"\)', block[0][1])
        instance = re.fullmatch(r"\(INSTANCE\s*(\S*)\)", block[1][1]) if len(block) > 1 else None
        if match and instance and match.group(1).startswith(MACROS):
            macros.add(unescaped(instance.group(1).replace("\\.", "\\/")))

    text = header[:-1]
    for block in cells:
        # Leave out the macros, whose models carry no specify paths
        match = re.fullmatch(r'\(CELLTYPE "(\S+)"\)', block[0][1])
        if match and match.group(1).startswith(MACROS):
            figures["macro cells left without delays"] += 1
            continue
        cell_type = instance = section = None
        entries = []
        condition = False
        for number, stripped in block:
            match = re.fullmatch(r'\(CELLTYPE "(\S+)"\)', stripped)
            if match:
                cell_type = match.group(1)
                continue
            match = re.fullmatch(r"\(INSTANCE\s*(\S*)\)", stripped)
            if match:
                instance = match.group(1).replace("\\.", "\\/")
                continue
            if stripped in ("(DELAY", "(ABSOLUTE", "(TIMINGCHECK"):
                section = "check" if stripped == "(TIMINGCHECK" else "delay"
                continue
            if stripped == ")":
                continue

            # Delays
            if section == "delay" and stripped.startswith("(COND "):
                condition = True
                continue
            if section == "delay" and condition:
                if not IOPATH.fullmatch(stripped.removesuffix(")")):
                    raise SimulationError(f"{path}:{number}: unparsed SDF line after COND: {stripped[:120]}")
                condition = False
                figures["conditional IOPATH entries left out (Icarus ignores COND)"] += 1
                continue
            if section == "delay" and IOPATH.fullmatch(stripped):
                entries.append(stripped)
                continue
            match = re.fullmatch(rf"\(INTERCONNECT \S+ (\S+) {TRIPLE}( {TRIPLE})?\)", stripped)
            if section == "delay" and match:
                target = re.split(r"(?<!\\)\.", match.group(1))
                target = unescaped(target[0].replace("\\.", "\\/")) if len(target) == 2 else None
                if target is None:
                    figures["INTERCONNECT entries to output ports left out"] += 1
                elif target in macros:
                    figures["INTERCONNECT entries to macro pins left out"] += 1
                elif keep is not None and target not in keep:
                    figures["INTERCONNECT entries off the clock paths left at zero"] += 1
                else:
                    figures["INTERCONNECT entries"] += 1
                    entries.append(stripped.replace("\\.", "\\/"))
                continue

            # Timing-check limits
            # A limit under a condition is checked at all times, as is the larger one where two apply
            match = re.fullmatch(rf"\((SETUP|HOLD) (?:\(COND [^()]+ )?\((posedge|negedge) (\w+)\)\)? "
                                 rf"(?:\(COND [^()]+ )?\((posedge|negedge) (\w+)\)\)? {TRIPLE}\)", stripped)
            if section == "check" and match:
                kind, data_edge, data = match.group(1, 2, 3)
                if checked is not None and unescaped(instance) not in checked:
                    continue
                if data in checks.get(cell_type, {}).get("data", {}):
                    side = "RISE" if data_edge == "posedge" else "FALL"
                    limits.append((instance, f"setup_hold_{data}.{kind}_{side}", float(match.group(6 + column))))
                    figures[f"{kind} limits"] += 1
                else:
                    figures[f"{kind} limits on pins without a check"] += 1
                continue
            match = re.fullmatch(rf"\(WIDTH \((posedge|negedge) (\w+)\) {TRIPLE}\)", stripped)
            if section == "check" and match:
                edge, reference = match.group(1, 2)
                if checked is not None and unescaped(instance) not in checked:
                    continue
                if reference in checks.get(cell_type, {}).get("width", set()):
                    side = "HIGH" if edge == "posedge" else "LOW"
                    limits.append((instance, f"width_{reference}.{side}", float(match.group(3 + column))))
                    figures["WIDTH limits"] += 1
                else:
                    figures["WIDTH limits on pins without a check"] += 1
                continue
            match = re.fullmatch(r"\((RECOVERY|REMOVAL|PERIOD|SKEW|SETUPHOLD|RECREM) .*\)", stripped)
            if section == "check" and match:
                figures[f"{match.group(1)} limits left unchecked"] += 1
                continue
            raise SimulationError(f"{path}:{number}: unparsed SDF line: {stripped[:120]}")
        if condition or cell_type is None or instance is None:
            raise SimulationError(f"{path}: incomplete CELL at line {block[0][0]}")

        if instance and keep is not None and unescaped(instance) not in keep:
            if any("(IOPATH" in entry for entry in entries):
                figures["cells off the clock paths left at zero"] += 1
            continue
        if not entries:
            continue
        figures["cells"] += 1
        figures["IOPATH entries"] += sum(entry.startswith("(IOPATH") for entry in entries)
        name = f" {instance}" if instance else ""
        text += [" (CELL", f'  (CELLTYPE "{cell_type}")', f"  (INSTANCE{name})", "  (DELAY", "   (ABSOLUTE"]
        text += [f"    {entry}" for entry in entries]
        text += ["   )", "  )", " )"]
    text.append(")")
    largest = {}
    for instance, parameter, value in limits:
        largest[(instance, parameter)] = max(value, largest.get((instance, parameter), value))
    return "\n".join(text) + "\n", [(i, p, v) for (i, p), v in largest.items()], figures


# Write the SDF copy that Icarus reads, and the limits of the project's timing checks
def prepare(sdf, corner, checks, build, scopes, keep=None, checked=None):
    text, limits, figures = read_sdf(sdf, corner, checks, keep, checked)
    if text.count("(DELAYFILE") != 1 or not figures["cells"]:
        raise SimulationError(f"{sdf} has no cell delays to annotate")
    copy = Path(build) / (Path(sdf).stem + "_icarus.sdf")
    copy.write_text(text)
    lines = []
    for scope in scopes:
        for instance, parameter, value in limits:
            lines.append(f"defparam {scope}.{verilog_name(instance)}.{parameter} = {value};")
    return copy, lines, figures
