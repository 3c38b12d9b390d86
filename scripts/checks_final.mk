FINAL_ODB ?= build/flow/final.odb
SIGNOFF_OUT ?= build/signoff/kencur_dfe
FINAL_BUILD ?= build/emcheck
FINAL_OPENROAD = openroad -python -no_init -exit

# the technology LEF that the flow reads
EM_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# The hand-written current files name shapes of the power grid, which is complete from this stage on.
EM_BAD_ODB ?= build/flow/pdn.odb

FINAL_BAD_SOURCE ?= build/flow/cts.odb
FINAL_BAD_ODB = $(FINAL_BUILD)/final_bad.odb
LAYER_BAD_SOURCE ?= build/flow/eco.odb
LAYER_BAD_ODB = $(FINAL_BUILD)/layer_bad.odb

CLOCK_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
CLOCK_BAD_SOURCE ?= build/flow/cts.odb

.PHONY: em-check em-check-bad final-check final-check-bad pad-check pad-check-bad pad-sheet power-report power-report-bad clock-skew clock-skew-bad layer-check layer-check-bad

# electromigration on the core supplies, from the sign-off run's currents
em-check:
	$(FINAL_OPENROAD) scripts/em_check.py $(SIGNOFF_OUT) $(FINAL_ODB) $(EM_LEF) $(FINAL_BUILD)/em

em-check-bad:
	@mkdir -p $(FINAL_BUILD)
	! $(FINAL_OPENROAD) scripts/em_check.py tests/cases/em_bad/over $(EM_BAD_ODB) $(EM_LEF) $(FINAL_BUILD)/em_over \
	  > $(FINAL_BUILD)/em_over.log 2>&1
	grep -q "FAIL VDD electromigration: 1 of 3 wire segments and vias at or over 60%" $(FINAL_BUILD)/em_over.log
	! $(FINAL_OPENROAD) scripts/em_check.py tests/cases/em_bad/malformed $(EM_BAD_ODB) $(EM_LEF) $(FINAL_BUILD)/em_malformed \
	  > $(FINAL_BUILD)/em_malformed.log 2>&1
	grep -q "FAIL VDD read: .* line 3: unparsed" $(FINAL_BUILD)/em_malformed.log

# IR and EM figures at the peak window, from the sign-off run and em-check, with a drop map
POWER_RUN ?= $(shell git rev-parse --short HEAD)
power-report:
	$(FINAL_OPENROAD) scripts/power_report.py $(SIGNOFF_OUT) $(SIGNOFF_CONFIG) $(FINAL_ODB) $(FINAL_BUILD)/em $(FINAL_BUILD)/power \
	  $(POWER_RUN)

power-report-bad:
	$(PYTHON) tests/cases/power_bad/raise_drop.py $(SIGNOFF_OUT) $(FINAL_BUILD)/power_bad_signoff
	! $(FINAL_OPENROAD) scripts/power_report.py $(FINAL_BUILD)/power_bad_signoff $(SIGNOFF_CONFIG) $(FINAL_ODB) \
	  $(FINAL_BUILD)/em $(FINAL_BUILD)/power_bad $(POWER_RUN) > $(FINAL_BUILD)/power_bad.log 2>&1
	grep -q "FAIL VDD drop: [0-9.]*% at 1.25 times the window's power, limit 2%" $(FINAL_BUILD)/power_bad.log
	grep -q "PASS VSS drop" $(FINAL_BUILD)/power_bad.log
	$(PYTHON) tests/cases/power_bad/idle_pad.py $(SIGNOFF_OUT) $(FINAL_BUILD)/power_idle_signoff
	! $(FINAL_OPENROAD) scripts/power_report.py $(FINAL_BUILD)/power_idle_signoff $(SIGNOFF_CONFIG) $(FINAL_ODB) \
	  $(FINAL_BUILD)/em $(FINAL_BUILD)/power_idle $(POWER_RUN) > $(FINAL_BUILD)/power_idle.log 2>&1
	grep -q "FAIL VDD supply pads: 6 pads, under 1% of the rail each" $(FINAL_BUILD)/power_idle.log
	grep -q "PASS VSS supply pads" $(FINAL_BUILD)/power_idle.log

# floorplan, clock trunk and supply entry on the routed database
final-check:
	$(FINAL_OPENROAD) scripts/check_final.py $(FINAL_ODB)

final-check-bad:
	@mkdir -p $(FINAL_BUILD)
	FINAL_BAD_SOURCE=$(FINAL_BAD_SOURCE) FINAL_BAD_ODB=$(FINAL_BAD_ODB) \
	  openroad -no_init -exit tests/cases/final_bad/drop_trunk_rule.tcl > $(FINAL_BUILD)/final_bad_edit.log 2>&1
	! $(FINAL_OPENROAD) scripts/check_final.py $(FINAL_BAD_ODB) > $(FINAL_BUILD)/final_bad.log 2>&1
	grep -q "FAIL trunk rule core.acquisition.clock: no non-default rule" $(FINAL_BUILD)/final_bad.log
	rm -f $(FINAL_BAD_ODB)

# the pad order sheet from flow/pad_order.csv and the placed pads
pad-sheet:
	$(FINAL_OPENROAD) scripts/pad_sheet.py --database $(FLOW_BUILD)/place.odb

# pads of the routed database against the pad order sheet
pad-check:
	$(FINAL_OPENROAD) scripts/check_pads.py $(FINAL_ODB) doc/pad_order.rst

pad-check-bad:
	@mkdir -p $(FINAL_BUILD)
	$(PYTHON) tests/cases/pad_bad/edit_sheet.py doc/pad_order.rst $(FINAL_BUILD)/pad_order_bad.rst
	! $(FINAL_OPENROAD) scripts/check_pads.py $(FINAL_ODB) $(FINAL_BUILD)/pad_order_bad.rst > $(FINAL_BUILD)/pad_bad.log 2>&1
	grep -q "FAIL order: 2 pads differ: pad_adc_b_data_8 4 in the database, 3 in the sheet" $(FINAL_BUILD)/pad_bad.log
	grep -q "FAIL cell: 1 pads differ: pad_spi_miso sg13g2_IOPadOut16mA in the database, sg13g2_IOPadIn in the sheet" $(FINAL_BUILD)/pad_bad.log

# insertion delay and skew of core_clk per unit, on sign-off's slow extraction
clock-skew:
	CLOCK_DB=$(FINAL_ODB) CLOCK_SPEF=$(CLOCK_SPEF) openroad -no_init -exit scripts/clock_skew.tcl

# the check must fail on a tree with one flop clocked late
clock-skew-bad:
	@mkdir -p $(FINAL_BUILD)
	CLOCK_BAD_SOURCE=$(CLOCK_BAD_SOURCE) CLOCK_BAD_ODB=$(FINAL_BUILD)/clock_skew_bad.odb \
	  openroad -no_init -exit tests/cases/clock_skew_bad/late_flop.tcl > $(FINAL_BUILD)/clock_skew_bad_edit.log 2>&1
	! CLOCK_DB=$(FINAL_BUILD)/clock_skew_bad.odb openroad -no_init -exit scripts/clock_skew.tcl > $(FINAL_BUILD)/clock_skew_bad.log 2>&1
	grep -q "FAIL skew core.registers" $(FINAL_BUILD)/clock_skew_bad.log
	rm -f $(FINAL_BUILD)/clock_skew_bad.odb

# no signal or clock wire or via above the specification's Metal5 on the routed database, supplies left out
# Sign-off's routing check counts the ports too, which a padded chip has on its bond pads' TopMetal2, so this check
# stands in for the wiring.
layer-check:
	$(FINAL_OPENROAD) scripts/check_layers.py $(FINAL_ODB)

layer-check-bad:
	@mkdir -p $(FINAL_BUILD)
	LAYER_BAD_SOURCE=$(LAYER_BAD_SOURCE) LAYER_BAD_ODB=$(LAYER_BAD_ODB) \
	  $(FINAL_OPENROAD) tests/cases/layer_bad/add_top_wire.py > $(FINAL_BUILD)/layer_bad_edit.log 2>&1
	! $(FINAL_OPENROAD) scripts/check_layers.py $(LAYER_BAD_ODB) > $(FINAL_BUILD)/layer_bad.log 2>&1
	grep -q "FAIL signal layers up to Metal5: 1 signal or clock nets with a wire or via above Metal5; core.acquisition.clock: via" \
	  $(FINAL_BUILD)/layer_bad.log
	! $(FINAL_OPENROAD) scripts/check_layers.py $(FINAL_BUILD)/missing.odb > $(FINAL_BUILD)/layer_missing.log 2>&1
	grep -q "FAIL read: FileNotFoundError" $(FINAL_BUILD)/layer_missing.log
	rm -f $(LAYER_BAD_ODB)
