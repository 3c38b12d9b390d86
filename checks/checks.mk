PYTHON ?= python3
FLOW_BUILD ?= build/flow
CHECKS_BUILD ?= build/checks
CHECKS_NETLIST ?= $(FLOW_BUILD)/synth.v
CHECKS_ODB ?= $(FLOW_BUILD)/place.odb
CHECKS_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
CHECKS_SIMULATE = $(PYTHON) checks/simulate.py

# a stuck bit in one coefficient SRAM: instance, model, word, bit, value
CHECKS_STUCK_BIT = coef_2.macro:2P:0xa5:13:0

# a stuck bit in each of the ten SRAMs, each planted in a run of its own
CHECKS_STUCK_BITS = corr_a_span.macro:1P:0xa5:13:0 corr_a_lag.macro:1P:0x5a:50:1 \
  corr_b_span.macro:1P:0x01:0:1 corr_b_lag.macro:1P:0xff:63:0 \
  taps_a.macro:1P:0x25:7:1 taps_b.macro:1P:0x3f:32:0 \
  coef_0.macro:2P:0x00:31:1 coef_1.macro:2P:0x80:16:0 coef_2.macro:2P:0xa5:13:0 coef_3.macro:2P:0x7e:1:1

# the register behind bist_done, whose reset the bad netlist loses
CHECKS_RESET_REGISTER = core.bist.bist_done$$_DFFE_PN0P_

.PHONY: checks xstate-rtl xstate-netlist xstate-bad scan-shift scan-shift-bad bist-rtl bist-netlist bist-fault bist-bad \
  bench-binary eye-check precursor-check

checks: xstate-rtl xstate-netlist xstate-bad scan-shift scan-shift-bad bist-rtl bist-netlist bist-fault bist-bad

# four-state reset check
xstate-rtl:
	$(CHECKS_SIMULATE) xstate --out $(CHECKS_BUILD)/xstate_rtl

xstate-netlist:
	$(CHECKS_SIMULATE) xstate --netlist $(CHECKS_NETLIST) --out $(CHECKS_BUILD)/xstate_netlist

xstate-bad:
	@mkdir -p $(CHECKS_BUILD)
	! $(CHECKS_SIMULATE) xstate --netlist $(CHECKS_NETLIST) --drop-reset '$(CHECKS_RESET_REGISTER)' \
	  --out $(CHECKS_BUILD)/xstate_bad > $(CHECKS_BUILD)/xstate_bad.log 2>&1
	grep -q "output bist_done is x" $(CHECKS_BUILD)/xstate_bad.log
	grep -q "XSTATE FAIL" $(CHECKS_BUILD)/xstate_bad.log

# scan shift through every chain of the placed database
scan-shift:
	$(CHECKS_SIMULATE) scan --netlist $(CHECKS_ODB) --chains $(CHECKS_CHAINS) --out $(CHECKS_BUILD)/scan

scan-shift-bad:
	@mkdir -p $(CHECKS_BUILD)
	! $(CHECKS_SIMULATE) scan --netlist $(CHECKS_ODB) --chains $(CHECKS_CHAINS) --skip-flop 3 \
	  --out $(CHECKS_BUILD)/scan_bad > $(CHECKS_BUILD)/scan_bad.log 2>&1
	grep -q "chain 3 pattern out after [0-9]* cycles" $(CHECKS_BUILD)/scan_bad.log
	grep -q "SCAN FAIL 1 chains wrong" $(CHECKS_BUILD)/scan_bad.log

# memory BIST, fault-free and with a stuck bit
bist-rtl:
	$(CHECKS_SIMULATE) bist --out $(CHECKS_BUILD)/bist_rtl

bist-netlist:
	$(CHECKS_SIMULATE) bist --netlist $(CHECKS_NETLIST) --out $(CHECKS_BUILD)/bist_netlist

# The test must report each planted bit; result.txt gives one line a run.
bist-fault:
	@rm -rf $(CHECKS_BUILD)/bist_fault
	@mkdir -p $(CHECKS_BUILD)/bist_fault
	status=0; \
	for stuck in $(CHECKS_STUCK_BITS); do \
	  name=$${stuck%%.macro*}; \
	  $(CHECKS_SIMULATE) bist --netlist $(CHECKS_NETLIST) --stuck $$stuck --expect-fail \
	    --out $(CHECKS_BUILD)/bist_fault/$$name || status=1; \
	  echo "$$stuck $$(sed -n 's/^outcome //p' $(CHECKS_BUILD)/bist_fault/$$name/result.txt)" \
	    "$$(grep -h '^bist_done\|^cycles' $(CHECKS_BUILD)/bist_fault/$$name/result.txt | tr '\n' ' ')" \
	    >> $(CHECKS_BUILD)/bist_fault/result.txt; \
	done; \
	cat $(CHECKS_BUILD)/bist_fault/result.txt; \
	exit $$status

bist-bad:
	@mkdir -p $(CHECKS_BUILD)
	! $(CHECKS_SIMULATE) bist --netlist $(CHECKS_NETLIST) --stuck $(CHECKS_STUCK_BIT) \
	  --out $(CHECKS_BUILD)/bist_bad > $(CHECKS_BUILD)/bist_bad.log 2>&1
	grep -q "ERROR bist_done 1 bist_fail 1" $(CHECKS_BUILD)/bist_bad.log

# bench checks kept outside the sign-off bench, so that their runs' other checks and the mutants still count:
# far_echo's eye after the first training, whose margin is small, and the valid segments of the two precursor
# cases, a listed miss (signoff/pending)
BENCH_BUILD = $(CHECKS_BUILD)/bench
EYE_BUILD = $(CHECKS_BUILD)/eye
PRECURSOR_BUILD = $(CHECKS_BUILD)/precursor
BENCH_JOBS ?= 2
BENCH_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_SOURCES = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

bench-binary:
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j $(BENCH_JOBS) --Mdir $(BENCH_BUILD) \
	  --top-module kencur_dfe_tb -o bench -Irtl -Itb $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1

eye-check: bench-binary
	@mkdir -p $(EYE_BUILD)
	$(BENCH_BUILD)/bench +test=far_echo +judge_eye +period_ns=7.286 > $(EYE_BUILD)/far_echo.log 2>&1 || true
	grep "after the first training" $(EYE_BUILD)/far_echo.log
	grep -q "^BENCH PASS" $(EYE_BUILD)/far_echo.log
	! grep -q "BENCH FAIL" $(EYE_BUILD)/far_echo.log

# every valid segment of far_precursor and near_precursor under the bar, in the fading run, and of the equal
# precursor cases under the bar on wrong decisions, in the snr_step run; precursor_near and precursor_weak, the
# longer streams at 32 dB, on wrong decisions in runs of their own, which the sign-off bench does not play
PRECURSOR_RUNS = fading snr_step precursor_near precursor_weak

precursor-check: bench-binary
	@mkdir -p $(PRECURSOR_BUILD)
	for run in $(PRECURSOR_RUNS); do \
	  $(BENCH_BUILD)/bench +test=$$run +judge_precursors +period_ns=7.286 > $(PRECURSOR_BUILD)/$$run.log 2>&1; \
	done; true
	grep "^case \|^valid symbols\|^wrong decisions\|^BENCH" $(PRECURSOR_RUNS:%=$(PRECURSOR_BUILD)/%.log) || true
	for run in $(PRECURSOR_RUNS); do \
	  grep -q "^BENCH PASS" $(PRECURSOR_BUILD)/$$run.log && ! grep -q "BENCH FAIL" $(PRECURSOR_BUILD)/$$run.log || exit 1; \
	done
