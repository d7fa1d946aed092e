#!/bin/sh
# Build and run the unit testbenches of the ring crossbar and the timer wheel.
# Each bench also runs once with +wrong_expect, a deliberately wrong expectation, and that run must fail.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/units/xbar_wheel}
rtl=$root/rtl
sram=$root/model/sram
status=0

run_bench() {
  bench=$1
  shift
  echo "== $bench: building"
  if ! verilator --binary --timing -j 4 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
      -Mdir "$build/$bench" -o "$bench" "$@" "$root/tests/units/$bench.sv" > "$build/$bench.build.log" 2>&1; then
    echo "== $bench: build failed, see $build/$bench.build.log"
    status=1
    return
  fi
  for args in +seed=1 +seed=2 +seed=3 +wrong_expect; do
    echo "== $bench: running $args"
    log="$build/$bench.${args#+}.log"
    timeout 60 "$build/$bench/$bench" +verilator+quiet +verilator+rand+reset+2 "$args" > "$log" 2>&1 || true
    grep -E 'ERROR|BENCH' "$log" | tail -n 3
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$args" = "+wrong_expect" ]; then
      case "$last" in
        "BENCH FAIL"*) echo "== $bench $args: failed as it must" ;;
        *) echo "== $bench $args: did not fail"; status=1 ;;
      esac
    elif [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$log"; then
      echo "== $bench $args: FAIL"
      status=1
    fi
  done
}

mkdir -p "$build"

run_bench tb_ring_xbar "$rtl/pompano_pkg.sv" "$rtl/ring_bank.sv" "$rtl/bank_merge_engine.sv" "$rtl/ring_xbar.sv" \
  "$sram/fakeram_256x64.sv"

run_bench tb_timer_wheel "$rtl/pompano_pkg.sv" "$rtl/slot_ram.sv" "$rtl/drain_engine.sv" "$rtl/drain_decision.sv" \
  "$rtl/timer_wheel.sv" "$sram/fakeregfile_128x64.sv"

if [ $status -eq 0 ]; then
  echo "== unit benches passed"
else
  echo "== unit benches FAILED"
fi
exit $status
