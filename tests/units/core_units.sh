#!/bin/sh
# Unit testbenches of the core pipeline units
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/units/core}
rtl=$root/rtl
sram=$root/model/sram
status=0

sources() {
  case $1 in
    tb_time_base) echo "$rtl/time_base.sv" ;;
    tb_conn_table) echo "$rtl/pompano_pkg.sv $rtl/conn_table.sv" ;;
    tb_send_ack) echo "$rtl/pompano_pkg.sv $rtl/conn_table.sv $rtl/time_base.sv $rtl/send_unit.sv $rtl/ack_unit.sv \
      $rtl/rtt_bank.sv $rtl/rtt_unit.sv $sram/fakeram7_256x32.sv" ;;
    tb_rtt_unit) echo "$rtl/pompano_pkg.sv $rtl/rtt_bank.sv $rtl/rtt_unit.sv $sram/fakeram7_256x32.sv" ;;
  esac
}

run_one() {
  bench=$1
  shift
  log=$build/$bench.$(echo "$*" | tr -c 'a-z0-9=\n' '_').log
  timeout 60 "$build/$bench/tb" "$@" > "$log" 2>&1
  if grep -v '^- ' "$log" | tail -n 1 | grep -q '^BENCH PASS$' && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    return 0
  fi
  return 1
}

# Run each bench with two seeds, then with +break, which gives it a wrong
# expectation and must make it fail
benches=${*:-"tb_time_base tb_conn_table tb_rtt_unit tb_send_ack"}
mkdir -p "$build"
for bench in $benches; do
  echo "== $bench: building"
  # shellcheck disable=SC2046
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
      -Mdir "$build/$bench" -o tb $(sources "$bench") "$root/tests/units/$bench.sv" > "$build/$bench.build.log" 2>&1; then
    echo "== $bench: build failed, see $build/$bench.build.log"
    status=1
    continue
  fi
  for seed in 1 2; do
    echo "== $bench: running +seed=$seed"
    if run_one "$bench" "+seed=$seed"; then
      grep -v '^- ' "$log" | tail -n 4
    else
      grep -E 'FAIL|Error' "$log" | head -n 5
      echo "== $bench +seed=$seed: FAIL"
      status=1
    fi
  done
  echo "== $bench: running +break, which must fail"
  if run_one "$bench" "+seed=1" "+break"; then
    echo "== $bench +break: passed, so the bench does not check"
    status=1
  else
    grep -m 1 'BENCH FAIL' "$log"
    echo "== $bench +break: failed as it must"
  fi
done

if [ $status -eq 0 ]; then
  echo "== core unit benches passed"
else
  echo "== core unit benches FAILED"
fi
exit $status
