SIGNOFF_CONFIG := signoff/kencur_dfe.toml
PYTHON ?= python3
# cores that the whole sign-off run of `make signoff` takes (its own default is every thread it can start)
SIGNOFF_JOBS ?= 14

include flow/Makefile
include checks/checks.mk
include scripts/checks_final.mk

.PHONY: cases units ci ci-function ci-flow ci-early ci-checks signoff clean

# bench vectors from the reference model
cases:
	$(PYTHON) model/make_cases.py

# what every landing runs
ci: ci-function ci-flow ci-early ci-checks

ci-function:
	signoff lock
	$(PYTHON) model/make_cases.py --check
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function

ci-flow: place check_floorplan check_floorplan_bad channels_bad grid_place grid_bad
	openroad -python -no_init -exit scripts/pad_sheet.py --database $(FLOW_BUILD)/place.odb --check

ci-checks: synth spef_pieces_bad
	$(MAKE) xstate-rtl xstate-netlist xstate-bad bist-rtl

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.odb --out build/ci/early

# unit checks of each unit's RTL against its model
units:
	$(PYTHON) tests/unit/front_end/run.py
	$(PYTHON) tests/unit/front_end/field_sync_check.py
	$(PYTHON) tests/unit/sync_correlator/run.py
	bash tests/unit/branches/run.sh
	bash tests/unit/equalizer/run.sh
	bash tests/unit/periph/run.sh

# the chip from a clean checkout to GDS and the hand-off views, the whole sign-off run, and the project's own
# checks on the routed chip, each simulation with a result.txt in its folder under build/checks
# Every part runs even when an earlier one fails, and the target fails if any of them did.
signoff: finish
	status=0; \
	$(MAKE) views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k xstate-netlist bist-netlist bist-fault CHECKS_NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	$(MAKE) scan-shift CHECKS_ODB=$(FLOW_BUILD)/final.odb || status=1; \
	$(MAKE) -k em-check final-check pad-check clock-skew layer-check FINAL_ODB=$(FLOW_BUILD)/final.odb || status=1; \
	$(MAKE) spef_pieces || status=1; \
	$(MAKE) power-report FINAL_ODB=$(FLOW_BUILD)/final.odb || status=1; \
	$(MAKE) eye-check || status=1; \
	$(MAKE) precursor-check || status=1; \
	exit $$status

clean:
	rm -rf build/*
