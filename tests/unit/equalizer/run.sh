#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/eq/unit}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$root"

sources="tests/unit/equalizer/equalizer_tb.sv rtl/equalizer.sv rtl/equalizer_lane.sv rtl/feedback_sum.sv
  rtl/feedforward_filter.sv rtl/slicer.sv rtl/decision_history.sv rtl/training_sequence.sv rtl/error_power.sv
  rtl/feedback_step.sv rtl/pn_sequence.sv rtl/sram_2p_256x32.sv rtl/sram_collar.sv
  $kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

passed=0
failed=0
built=" "

# a run expects PASS on the model's vectors, and FAIL on vectors with one soft symbol flipped and on those of a
# model with a planted fault: one that keeps the initial steps, or for old_map (0x0008 in both step registers) one
# that takes an initial step of 0 as a shift of 0
check() {
  local taps=$1
  local vectors=$2
  local outcome=$3
  local log="$vectors.log"
  # random memory contents, so that a missing clear shows
  timeout 60 "$build/obj_$taps/sim" +vectors="$vectors" +verilator+rand+reset+2 +verilator+seed+7 > "$log" 2>&1
  local last
  last=$(grep -E "^(PASS|FAIL) equalizer" "$log" | tail -1)
  if [[ $last == "$outcome equalizer"* ]]; then
    echo "ok   $taps taps, $outcome expected: $last"
    passed=$((passed + 1))
  else
    echo "FAIL $taps taps: expected $outcome, got '${last:-no verdict}'"
    grep ERROR "$log" | head -5
    failed=$((failed + 1))
  fi
}

for run in taps_120 taps_108 old_map; do
  case $run in
    old_map) taps=120; fault=literal-steps ;;
    *) taps=${run#taps_}; fault=fixed-steps ;;
  esac
  if ! python3 tests/unit/equalizer/vectors.py "$run" "$build/$run" > "$build/$run.model.log" 2>&1 ||
     ! python3 tests/unit/equalizer/vectors.py "$run" "$build/${run}_corrupt" --corrupt > /dev/null 2>&1 ||
     ! python3 tests/unit/equalizer/vectors.py "$run" "$build/${run}_fault" --$fault > /dev/null 2>&1; then
    cat "$build/$run.model.log"
    echo "FAIL $run: model vectors not generated"
    failed=$((failed + 1))
    continue
  fi
  echo "model $run: $(cat "$build/$run.model.log")"
  # old_map uses the 120-tap build
  if [[ $built != *" $taps "* ]] &&
     ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module equalizer_tb \
      -GFEEDBACK_TAPS="$taps" -Mdir "$build/obj_$taps" -o sim $sources > "$build/obj_$taps.log" 2>&1; then
    tail -20 "$build/obj_$taps.log"
    echo "FAIL $run: does not compile"
    failed=$((failed + 1))
    continue
  fi
  built="$built$taps "
  check "$taps" "$build/$run" PASS
  check "$taps" "$build/${run}_corrupt" FAIL
  check "$taps" "$build/${run}_fault" FAIL
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -eq 9 ]]
