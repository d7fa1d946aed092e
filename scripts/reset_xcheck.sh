#!/usr/bin/env bash
# Four-state reset check of the block
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design="$root/design.json"
build="$root/build/rtl-periph/reset_xcheck"
timeout_seconds=1800
direct=0

while [ $# -gt 0 ]; do
  case "$1" in
    --design) design=$(realpath "$2"); shift 2 ;;
    --build) build=$(realpath -m "$2"); shift 2 ;;
    --timeout) timeout_seconds="$2"; shift 2 ;;
    --direct) direct=1; shift ;;
    *) echo "usage: $0 [--design design.json] [--build DIR] [--timeout SECONDS] [--direct]"; exit 2 ;;
  esac
done

fail() {
  echo "RESET XCHECK FAIL: $*"
  exit 1
}

[ -f "$design" ] || fail "no design description at $design"
for tool in python3 yosys iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
mkdir -p "$build"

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
    if isinstance(macro, dict) and macro.get("model"):
        models.append(root / macro["model"])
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

# Compile the bench first, so that its timescale covers the design
echo "reset_xcheck: compiling with iverilog"
iverilog -g2012 -o "$build/reset_xcheck.vvp" -s reset_xcheck_tb $compile_flags \
  "$root/tests/reset_xcheck_tb.sv" $compile_sources $models \
  > "$build/iverilog.log" 2>&1 || { tail -40 "$build/iverilog.log"; fail "iverilog failed, see $build/iverilog.log"; }

# Run and judge the bench's verdict
echo "reset_xcheck: simulating"
status=0
timeout "$timeout_seconds" vvp -n "$build/reset_xcheck.vvp" > "$build/reset_xcheck.log" 2>&1 || status=$?
grep "^reset_xcheck\|FAIL\|PASS" "$build/reset_xcheck.log" || true
[ "$status" -eq 124 ] && fail "simulation timed out after $timeout_seconds s"
[ "$status" -eq 0 ] || fail "vvp exited with $status"
grep -q "RESET XCHECK PASS" "$build/reset_xcheck.log" || fail "no pass line from the bench"
if grep -q "FAIL" "$build/reset_xcheck.log"; then
  fail "the bench reported unknown outputs"
fi
echo "RESET XCHECK PASS"
