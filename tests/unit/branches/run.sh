#!/usr/bin/env bash
# Unit check of the matched filters, the weight generator and the combiner against model/branches.py.
# Each run must print its PASS line; the runs marked bad plant a fault in the expected values and must print FAIL.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/mfwg/unit}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
python=${PYTHON:-python3}
mkdir -p "$build"
cd "$root"

cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
srams="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
sources="rtl/matched_filter.sv rtl/weight_generator.sv rtl/branch_combiner.sv rtl/branch_delay.sv rtl/clock_gate.sv
  rtl/sram_1p_64x64.sv rtl/sram_collar.sv"

passed=0
failed=0

# the kit's cell models use timing constructs that Icarus skips with a warning
if ! iverilog -g2012 -DFUNCTIONAL -o "$build/branches_tb.vvp" -s branches_tb tests/unit/branches/branches_tb.sv \
    $sources $srams $cells > "$build/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$build/compile.log"
  echo "FAIL branches_tb: does not compile"
  echo "branches: 0 passed, 1 failed"
  exit 1
fi

# run NAME VECTORS OUTCOME [plusargs]
run() {
  local name=$1
  local vectors=$2
  local outcome=$3
  shift 3
  local log="$build/$name.log"
  local start=$SECONDS
  timeout 60 vvp -n "$build/branches_tb.vvp" +vectors="$build/$vectors" "$@" > "$log" 2>&1
  local last
  last=$(grep -E "^(PASS|FAIL) branches_tb" "$log" | tail -1)
  if [[ $last == "$outcome branches_tb"* ]]; then
    echo "ok   $name ($outcome expected, $((SECONDS - start)) s): $last"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected $outcome, got '${last:-no verdict}'"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
}

for vectors in even_window odd_window frame_turns; do
  if ! "$python" tests/unit/branches/make_vectors.py "$vectors" "$build/$vectors"; then
    echo "FAIL $vectors: vectors not made"
    failed=$((failed + 1))
    continue
  fi
  run "$vectors" "$vectors" PASS
done
run even_window_corrupt even_window FAIL +corrupt

# planted VECTORS PLANT: the vectors of a model with the fault PLANT, which the RTL must not match
planted() {
  if "$python" tests/unit/branches/make_vectors.py "$1" "$build/$1_$2" "$2"; then
    run "$1_$2" "$1_$2" FAIL
  else
    echo "FAIL $1_$2: vectors not made"
    failed=$((failed + 1))
  fi
}

planted even_window early_refill
planted even_window swapped_fade
planted even_window no_quiet
planted even_window no_hold
planted odd_window no_hold
planted even_window no_absent
planted frame_turns no_turn
planted frame_turns turn_open
planted frame_turns swap_at_end

echo "branches: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
