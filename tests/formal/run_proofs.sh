#!/bin/sh
# Mutant proofs and their broken inputs
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FORMAL_BUILD:-$root/build/formal}
cases=$root/tests/cases/mutants
status=0

# Hold every solver to 8 GB; sby stops a proof at its own 900 s timeout
ulimit -v 8388608

# Copy the RTL and the proof files, so that patches never touch the checkout
prepare() {
  tree=$build/$1/src
  rm -rf "$build/$1"
  mkdir -p "$tree/tests"
  cp -r "$root/rtl" "$tree/rtl"
  cp -r "$root/tests/formal" "$tree/tests/formal"
}

# Build send_unit_mutant from the RTL and one patch
make_mutant() {
  tree=$build/$1/src
  mkdir -p "$tree/mutant"
  cp -r "$root/rtl" "$tree/mutant/rtl"
  patch -s -p1 -d "$tree/mutant" < "$cases/$2" || return 1
  sed 's/^module send_unit$/module send_unit_mutant/' "$tree/mutant/rtl/send_unit.sv" > "$tree/tests/formal/send_unit_mutant.sv"
  grep -q '^module send_unit_mutant$' "$tree/tests/formal/send_unit_mutant.sv"
}

# Run one sby task and compare its verdict with the expected one
run() {
  name=$1
  config=$2
  task=$3
  expect=$4
  echo "== $name: $config $task, expecting $expect"
  start=$(date +%s)
  (cd "$build/$name/src/tests/formal" && sby -f -d "$build/$name/sby" "$config" "$task") > "$build/$name/sby.log" 2>&1
  verdict=$(cut -d' ' -f1 "$build/$name/sby/status" 2>/dev/null || echo ERROR)
  seconds=$(($(date +%s) - start))
  grep -E 'Trying induction in step|failed assertion|reached cover|Reached TIMEOUT' "$build/$name/sby.log" | tail -n 2 | sed 's/^SBY [0-9:]* \[[^]]*\] /   /'
  if [ "$verdict" = "$expect" ]; then
    echo "== $name: $verdict in $seconds s, as expected"
  else
    echo "== $name: $verdict in $seconds s, expected $expect (log $build/$name/sby.log)"
    status=1
  fi
}

mkdir -p "$build"

# Classify-stage hold: state_at_next cleared while the stage holds
prepare send_state
if make_mutant send_state state_at_next_hold_0.patch; then
  run send_state send_state.sby prove PASS
else
  echo "== send_state: the mutant could not be built"
  status=1
fi

# Broken inputs, each of which must give a counterexample
prepare send_state_bad
if make_mutant send_state_bad state_at_next_refresh_0.patch; then
  run send_state_bad send_state.sby bmc FAIL
else
  echo "== send_state_bad: the mutant could not be built"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "MUTANT PROOFS PASS"
else
  echo "MUTANT PROOFS FAIL"
fi
exit $status
