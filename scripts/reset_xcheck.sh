#!/usr/bin/env bash
# Four-state reset check of the block
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design="$root/design.json"
build=""
timeout_seconds=1800
direct=0
odb=""
netlist=""
started=$SECONDS

usage() {
  echo "usage: $0 [--design design.json] [--direct] | --odb DATABASE | --netlist NETLIST"
  echo "          [--build DIR] [--timeout SECONDS]"
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --design) design=$(realpath "$2"); shift 2 ;;
    --build) build=$(realpath -m "$2"); shift 2 ;;
    --timeout) timeout_seconds="$2"; shift 2 ;;
    --direct) direct=1; shift ;;
    --odb) odb=$(realpath -m "$2"); shift 2 ;;
    --netlist) netlist=$(realpath -m "$2"); shift 2 ;;
    *) usage ;;
  esac
done

fail() {
  echo "RESET XCHECK FAIL: $*"
  exit 1
}

if [ -n "$odb" ] && [ -n "$netlist" ]; then
  usage
fi
if [ -n "$odb" ] || [ -n "$netlist" ]; then
  mode=netlist
  build=${build:-$root/build/netlist-sims/reset_xcheck}
  bench="$root/tests/netlist/reset_xcheck_netlist_tb.sv"
  bench_top=reset_xcheck_netlist_tb
  tools="python3 openroad yosys iverilog vvp"
else
  mode=rtl
  build=${build:-$root/build/rtl-periph/reset_xcheck}
  bench="$root/tests/reset_xcheck_tb.sv"
  bench_top=reset_xcheck_tb
  tools="python3 yosys iverilog vvp"
  [ -f "$design" ] || fail "no design description at $design"
fi
[ -f "$bench" ] || fail "no bench at $bench"
for tool in $tools timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
mkdir -p "$build"
rm -f "$build/reset_xcheck.vvp" "$build/reset_xcheck.log"

if [ "$mode" = netlist ]; then
  # Write the netlist from the database and the cell models from the kit's Liberty files
  if [ -n "$odb" ]; then
    source_args=(--odb "$odb")
  else
    source_args=(--netlist "$netlist")
  fi
  echo "reset_xcheck: netlist mode, ${source_args[1]}"
  status=0
  timeout "$timeout_seconds" python3 "$root/tests/netlist/gate_level.py" "${source_args[@]}" --build "$build" \
    --timeout "$timeout_seconds" > "$build/prepare.log" 2>&1 || status=$?
  cat "$build/prepare.log"
  [ "$status" -eq 0 ] || fail "cannot prepare the netlist and its models: $(tail -n 1 "$build/prepare.log")"
  compile_sources=$(awk '$1 == "netlist" {print $2}' "$build/inputs.txt")
  models=$(awk '$1 == "model" {print $2}' "$build/inputs.txt")
  [ -n "$compile_sources" ] && [ -n "$models" ] || fail "no netlist or models in $build/inputs.txt"
  compile_flags=""
  subject=$(basename "${source_args[1]}")
else
  # Sort design.json into defines, include folders, sources, and models for modules that the sources leave undefined
  python3 - "$design" "$root" > "$build/inputs.txt" << 'PYTHON' || fail "cannot use $design"
import json, re, sys
from pathlib import Path

design = json.loads(Path(sys.argv[1]).read_text())
root = Path(sys.argv[2])
if design.get("top") != "pompano_rtx":
    sys.exit(f"top is {design.get('top')}, not pompano_rtx")

defines = design.get("defines") or []
if isinstance(defines, dict):
    defines = [k if v is None else f"{k}={v}" for k, v in defines.items()]
for define in defines:
    print("define", define)
for folder in design.get("inc") or []:
    print("inc", root / folder)

models = []
for macro in design.get("macros") or []:
    if isinstance(macro, dict):
        models.append(root / macro["model"])
    else:
        models.append(root / "model" / "sram" / f"{macro}.sv")
defined = set()
for path in [root / name for name in design["files"]] + models:
    if not path.exists():
        sys.exit(f"missing source {path}")
    defined |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
for name in design["files"]:
    print("source", root / name)

for path in sorted((root / "tests" / "models").glob("*.*v")):
    modules = set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    if modules and not modules & defined:
        models.append(path)
for path in models:
    print("model", path)
PYTHON
  defines=$(awk '$1 == "define" {print $2}' "$build/inputs.txt")
  includes=$(awk '$1 == "inc" {print $2}' "$build/inputs.txt")
  sources=$(awk '$1 == "source" {print $2}' "$build/inputs.txt")
  models=$(awk '$1 == "model" {print $2}' "$build/inputs.txt")
  echo "reset_xcheck: $(echo "$sources" | wc -w) sources and $(echo "$models" | wc -w) models from $design"
  subject="RTL"

  slang_flags=""
  icarus_flags=""
  for define in $defines; do
    slang_flags+="-D $define "
    icarus_flags+="-D$define "
  done
  for folder in $includes; do
    slang_flags+="-I $folder "
    icarus_flags+="-I$folder "
  done

  # Elaborate with Yosys into plain Verilog, which Icarus reads in full; macros and kit cells stay behavioural models
  if [ "$direct" -eq 0 ]; then
    echo "reset_xcheck: elaborating with yosys"
    {
      echo "read_verilog -sv -lib $models" | tr '\n' ' '
      echo
      echo "read_slang $slang_flags$sources --top pompano_rtx" | tr '\n' ' '
      echo
      echo "hierarchy -top pompano_rtx"
      echo "proc"
      echo "bwmuxmap"
      echo "memory -nomap"
      echo "opt_clean"
      echo "write_verilog -noattr $build/pompano_rtx_elaborated.v"
    } > "$build/elaborate.ys"
    TMPDIR=/tmp timeout "$timeout_seconds" yosys -q -l "$build/elaborate.log" -s "$build/elaborate.ys" > /dev/null 2>&1 \
      || { tail -20 "$build/elaborate.log"; fail "yosys failed, see $build/elaborate.log"; }
    compile_sources="$build/pompano_rtx_elaborated.v"
    compile_flags=""
  else
    compile_sources="$sources"
    compile_flags="$icarus_flags"
  fi
fi

# Compile the bench first, so that its timescale covers the design
echo "reset_xcheck: compiling with iverilog"
timeout "$timeout_seconds" iverilog -g2012 -o "$build/reset_xcheck.vvp" -s "$bench_top" $compile_flags \
  "$bench" $compile_sources $models \
  > "$build/iverilog.log" 2>&1 || { tail -40 "$build/iverilog.log"; fail "iverilog failed, see $build/iverilog.log"; }

# Refuse any compiler message on a netlist, where it means a pin or a width is wrong
if [ "$mode" = netlist ] && [ -s "$build/iverilog.log" ]; then
  head -20 "$build/iverilog.log"
  fail "iverilog reported $(wc -l < "$build/iverilog.log") lines on the netlist, see $build/iverilog.log"
fi

# Run the bench
echo "reset_xcheck: simulating"
status=0
timeout "$timeout_seconds" vvp -n "$build/reset_xcheck.vvp" > "$build/reset_xcheck.log" 2>&1 || status=$?
grep "^reset_xcheck\|FAIL\|PASS" "$build/reset_xcheck.log" || true
[ "$status" -eq 124 ] && fail "simulation timed out after $timeout_seconds s"
[ "$status" -eq 0 ] || fail "vvp exited with $status"

# Read every line of the log
# RTL assertions on still-unknown state are allowed only before judging starts, while the resets take effect.
read -r early unexpected < <(awk '
  /^reset_xcheck: judging from/ { judging = 1 }
  /^reset_xcheck: / || /^RESET XCHECK (PASS|FAIL)/ || /^FAIL / || /: \$finish called at [0-9]+ \(1ps\)$/ { next }
  !judging && /^ERROR: .*:[0-9]+: *$/ { early++; next }
  !judging && /^ +Time: [0-9]+ +Scope: / { next }
  { unexpected++ }
  END { print early + 0, unexpected + 0 }
' "$build/reset_xcheck.log")
if [ "$unexpected" -ne 0 ]; then
  awk '!/^reset_xcheck: |^RESET XCHECK|^FAIL |finish called|^ERROR: |^ +Time: /' "$build/reset_xcheck.log" | head -5
  fail "$unexpected unexpected lines from the simulation, see $build/reset_xcheck.log"
fi

# Judge the bench's verdict
summary=$(grep -o "^reset_xcheck: [0-9]* samples" "$build/reset_xcheck.log" | grep -o "[0-9]*" || true)
unknown=$(grep -o "^RESET XCHECK FAIL: [0-9]* unknown" "$build/reset_xcheck.log" | grep -o "[0-9]*" || echo 0)
figures="$subject, ${summary:-no} samples, $unknown unknown, $early assertion messages before judging, $((SECONDS - started)) s"
grep -q "^RESET XCHECK PASS" "$build/reset_xcheck.log" || fail "$figures"
grep -q "FAIL" "$build/reset_xcheck.log" && fail "$figures"
echo "RESET XCHECK PASS: $figures"
