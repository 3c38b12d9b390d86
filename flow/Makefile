FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
DESIGN_JSON ?= design.json
export FLOW_BUILD FLOW_THREADS DESIGN_JSON
export CORE_PERIOD_PS := 7286

# abc hangs on a long TMPDIR
export TMPDIR := /tmp

IHP_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FLOW_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FLOW_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2 $(PDK_ROOT)/ihp-sg13g2
FLOW_COMMON = flow/setup.tcl flow/settings_part.py
# the stages time the functional mode alone; scan.sdc and bist.sdc are sign-off's
FLOW_SDC = constraints/func.sdc constraints/interfaces.sdc constraints/crossings.sdc

inputs_synth = $(DESIGN_JSON) $(FLOW_RTL) flow/synth.tcl flow/cells_by_unit.py
inputs_floorplan = $(FLOW_BUILD)/synth.v flow/floorplan.tcl flow/pad_order.csv $(FLOW_COMMON)
inputs_scan = $(FLOW_BUILD)/floorplan.odb flow/scan.tcl $(FLOW_COMMON)
inputs_pdn = $(FLOW_BUILD)/scan.odb flow/pdn.tcl $(FLOW_COMMON)
inputs_place = $(FLOW_BUILD)/pdn.odb flow/place.tcl flow/channels.tcl flow/scan_stitch.tcl flow/buffer_chains.tcl $(FLOW_SDC) $(FLOW_COMMON)
inputs_check = $(FLOW_BUILD)/place.odb scripts/check_floorplan.py flow/pad_order.csv flow/settings_part.py
inputs_cts = $(FLOW_BUILD)/place.odb flow/cts.tcl flow/clock_tree.tcl flow/buffer_chains.tcl $(FLOW_SDC) $(FLOW_COMMON)
inputs_groute = $(FLOW_BUILD)/cts.odb flow/groute.tcl $(FLOW_SDC) $(FLOW_COMMON)
inputs_droute = $(FLOW_BUILD)/groute.odb flow/droute.tcl flow/trunk.tcl $(FLOW_SDC) $(FLOW_COMMON)
inputs_eco = $(FLOW_BUILD)/droute.odb $(FLOW_BUILD)/droute_opens.txt flow/eco.tcl flow/clock_trim.tcl flow/lockup.tcl flow/row_orientation.tcl flow/trunk.tcl $(FLOW_SDC) $(FLOW_COMMON)
inputs_eco2 = $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco_reroute.txt flow/eco.tcl flow/clock_trim.tcl flow/lockup.tcl flow/row_orientation.tcl flow/trunk.tcl $(FLOW_SDC) $(FLOW_COMMON)
inputs_eco3 = $(FLOW_BUILD)/eco2.odb $(FLOW_BUILD)/eco2_reroute.txt flow/eco.tcl flow/clock_trim.tcl flow/lockup.tcl flow/row_orientation.tcl flow/trunk.tcl $(FLOW_SDC) $(FLOW_COMMON)
inputs_patch = $(FLOW_BUILD)/eco3.odb $(FLOW_BUILD)/eco3_opens.txt flow/patch.tcl flow/row_orientation.tcl flow/trunk.tcl $(FLOW_SDC) $(FLOW_COMMON)
inputs_drv = $(FLOW_BUILD)/patch.odb $(FLOW_BUILD)/patch_opens.txt flow/drv.tcl flow/row_orientation.tcl flow/trunk.tcl $(FLOW_SDC) $(FLOW_COMMON)
inputs_drv2 = $(FLOW_BUILD)/drv.odb $(FLOW_BUILD)/drv_opens.txt flow/drv.tcl flow/row_orientation.tcl flow/trunk.tcl $(FLOW_SDC) $(FLOW_COMMON)
inputs_grid = $(FLOW_BUILD)/drv2.odb $(FLOW_BUILD)/drv2_opens.txt flow/grid_clear.py
inputs_finish = $(FLOW_BUILD)/grid.odb flow/finish.tcl $(FLOW_COMMON)

.PHONY: synth floorplan scan pdn place cts groute droute eco eco2 eco3 patch drv drv2 drv_bad grid finish views grid_place grid_bad fill_bad route_opens_bad spef_pieces spef_pieces_bad row_orientation_bad channels_bad check_floorplan check_floorplan_bad flow_clean FORCE
.DELETE_ON_ERROR:

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
scan: $(FLOW_BUILD)/scan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/place.png
cts: $(FLOW_BUILD)/cts.odb
groute: $(FLOW_BUILD)/groute.odb $(FLOW_BUILD)/groute_congestion.png
droute: $(FLOW_BUILD)/droute.odb
eco: $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco_reroute.txt
eco2: $(FLOW_BUILD)/eco2.odb $(FLOW_BUILD)/eco2_reroute.txt
eco3: $(FLOW_BUILD)/eco3.odb $(FLOW_BUILD)/eco3_opens.txt
patch: $(FLOW_BUILD)/patch.odb $(FLOW_BUILD)/patch_opens.txt
drv: $(FLOW_BUILD)/drv.odb $(FLOW_BUILD)/drv_opens.txt
drv2: $(FLOW_BUILD)/drv2.odb $(FLOW_BUILD)/drv2_opens.txt
grid: $(FLOW_BUILD)/grid.odb
finish: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.png
check_floorplan: $(FLOW_BUILD)/check.done

# a stage is redone when the content of its inputs changes, whatever their dates, and of the
# sections of flow/settings.json that it reads
$(FLOW_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@(sha256sum $(inputs_$*); echo $(FLOW_KIT); python3 flow/settings_part.py $*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/floorplan.inputs: $(FLOW_BUILD)/synth.v
$(FLOW_BUILD)/scan.inputs: $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/pdn.inputs: $(FLOW_BUILD)/scan.odb
$(FLOW_BUILD)/place.inputs: $(FLOW_BUILD)/pdn.odb
$(FLOW_BUILD)/check.inputs: $(FLOW_BUILD)/place.odb
$(FLOW_BUILD)/cts.inputs: $(FLOW_BUILD)/place.odb
$(FLOW_BUILD)/groute.inputs: $(FLOW_BUILD)/cts.odb
$(FLOW_BUILD)/droute.inputs: $(FLOW_BUILD)/groute.odb
$(FLOW_BUILD)/eco.inputs: $(FLOW_BUILD)/droute.odb $(FLOW_BUILD)/droute_opens.txt
$(FLOW_BUILD)/eco2.inputs: $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco_reroute.txt
$(FLOW_BUILD)/eco3.inputs: $(FLOW_BUILD)/eco2.odb $(FLOW_BUILD)/eco2_reroute.txt
$(FLOW_BUILD)/finish.inputs: $(FLOW_BUILD)/grid.odb

# The design-rule patch reads the ECO rounds' sections of flow/settings.json, as the setup patch does.
$(FLOW_BUILD)/drv.inputs: $(FLOW_BUILD)/patch.odb $(FLOW_BUILD)/patch_opens.txt FORCE
	@(sha256sum $(inputs_drv); echo $(FLOW_KIT); python3 flow/settings_part.py eco3) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(FLOW_BUILD)/drv2.inputs: $(FLOW_BUILD)/drv.odb $(FLOW_BUILD)/drv_opens.txt FORCE
	@(sha256sum $(inputs_drv2); echo $(FLOW_KIT); python3 flow/settings_part.py eco3) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The supply grid stage reads no settings.
$(FLOW_BUILD)/grid.inputs: $(FLOW_BUILD)/drv2.odb $(FLOW_BUILD)/drv2_opens.txt FORCE
	@(sha256sum $(inputs_grid); echo $(FLOW_KIT)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The setup patch reads the ECO rounds' sections of flow/settings.json, so its stamp takes the third round's part.
$(FLOW_BUILD)/patch.inputs: $(FLOW_BUILD)/eco3.odb $(FLOW_BUILD)/eco3_opens.txt FORCE
	@(sha256sum $(inputs_patch); echo $(FLOW_KIT); python3 flow/settings_part.py eco3) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.inputs
	yosys -q -l $(FLOW_BUILD)/synth.log -c flow/synth.tcl
	python3 flow/cells_by_unit.py $(FLOW_BUILD)/synth_stat.json kencur_dfe $(FLOW_BUILD)/cells_by_unit.txt

$(FLOW_BUILD)/%.odb: $(FLOW_BUILD)/%.inputs
	openroad -no_init -exit flow/$*.tcl > $(FLOW_BUILD)/$*.log 2>&1 || (tail -30 $(FLOW_BUILD)/$*.log; exit 1)
	tail -12 $(FLOW_BUILD)/$*.log

# clock nets that the detailed route left open, and nets that its extraction gives in pieces, routed again by the
# ECO stage, which must leave none
$(FLOW_BUILD)/droute_opens.txt: $(FLOW_BUILD)/droute.odb flow/route_opens.py flow/spef_pieces.py
	openroad -python -no_init -exit flow/route_opens.py --list $< $(FLOW_BUILD)/droute_clock_opens.txt > $(FLOW_BUILD)/droute_opens.log 2>&1 || (tail -5 $(FLOW_BUILD)/droute_opens.log; exit 1)
	tail -1 $(FLOW_BUILD)/droute_opens.log
	python3 flow/spef_pieces.py --list $(FLOW_BUILD)/droute.spef $(FLOW_BUILD)/droute_pieces.txt > $(FLOW_BUILD)/droute_pieces.log 2>&1 || (tail -5 $(FLOW_BUILD)/droute_pieces.log; exit 1)
	tail -1 $(FLOW_BUILD)/droute_pieces.log
	cat $(FLOW_BUILD)/droute_clock_opens.txt $(FLOW_BUILD)/droute_pieces.txt > $@

# the same lists after the first ECO round, for the second
$(FLOW_BUILD)/eco_reroute.txt: $(FLOW_BUILD)/eco.odb flow/route_opens.py flow/spef_pieces.py
	openroad -python -no_init -exit flow/route_opens.py --list $< $(FLOW_BUILD)/eco_clock_opens.txt > $(FLOW_BUILD)/eco_opens.log 2>&1 || (tail -5 $(FLOW_BUILD)/eco_opens.log; exit 1)
	tail -1 $(FLOW_BUILD)/eco_opens.log
	python3 flow/spef_pieces.py --list $(FLOW_BUILD)/eco.spef $(FLOW_BUILD)/eco_pieces.txt > $(FLOW_BUILD)/eco_pieces.log 2>&1 || (tail -5 $(FLOW_BUILD)/eco_pieces.log; exit 1)
	tail -1 $(FLOW_BUILD)/eco_pieces.log
	cat $(FLOW_BUILD)/eco_clock_opens.txt $(FLOW_BUILD)/eco_pieces.txt > $@

# the second ECO round, on the first round's extraction
$(FLOW_BUILD)/eco2.odb: $(FLOW_BUILD)/eco2.inputs
	ECO_ROUND=2 openroad -no_init -exit flow/eco.tcl > $(FLOW_BUILD)/eco2.log 2>&1 || (tail -30 $(FLOW_BUILD)/eco2.log; exit 1)
	tail -12 $(FLOW_BUILD)/eco2.log

# the same lists after the second round, for the third
$(FLOW_BUILD)/eco2_reroute.txt: $(FLOW_BUILD)/eco2.odb flow/route_opens.py flow/spef_pieces.py
	openroad -python -no_init -exit flow/route_opens.py --list $< $(FLOW_BUILD)/eco2_clock_opens.txt > $(FLOW_BUILD)/eco2_opens.log 2>&1 || (tail -5 $(FLOW_BUILD)/eco2_opens.log; exit 1)
	tail -1 $(FLOW_BUILD)/eco2_opens.log
	python3 flow/spef_pieces.py --list $(FLOW_BUILD)/eco2.spef $(FLOW_BUILD)/eco2_pieces.txt > $(FLOW_BUILD)/eco2_pieces.log 2>&1 || (tail -5 $(FLOW_BUILD)/eco2_pieces.log; exit 1)
	tail -1 $(FLOW_BUILD)/eco2_pieces.log
	cat $(FLOW_BUILD)/eco2_clock_opens.txt $(FLOW_BUILD)/eco2_pieces.txt > $@

# the third ECO round, on the second round's extraction, for the electrical misses that the second reroute leaves
$(FLOW_BUILD)/eco3.odb: $(FLOW_BUILD)/eco3.inputs
	ECO_ROUND=3 openroad -no_init -exit flow/eco.tcl > $(FLOW_BUILD)/eco3.log 2>&1 || (tail -30 $(FLOW_BUILD)/eco3.log; exit 1)
	tail -12 $(FLOW_BUILD)/eco3.log

# the last round must leave no clock net open
$(FLOW_BUILD)/eco3_opens.txt: $(FLOW_BUILD)/eco3.odb flow/route_opens.py
	openroad -python -no_init -exit flow/route_opens.py $< $@ > $(FLOW_BUILD)/eco3_opens.log 2>&1 || (tail -5 $(FLOW_BUILD)/eco3_opens.log; exit 1)
	tail -1 $(FLOW_BUILD)/eco3_opens.log

# the setup patch on the third round's database (flow/patch.tcl), which must leave no clock net open either
$(FLOW_BUILD)/patch_opens.txt: $(FLOW_BUILD)/patch.odb flow/route_opens.py
	openroad -python -no_init -exit flow/route_opens.py $< $@ > $(FLOW_BUILD)/patch_opens.log 2>&1 || (tail -5 $(FLOW_BUILD)/patch_opens.log; exit 1)
	tail -1 $(FLOW_BUILD)/patch_opens.log

# the design-rule patch on the setup patch's database (flow/drv.tcl) and its second pass, which must leave no
# clock net open either
$(FLOW_BUILD)/drv2.odb: $(FLOW_BUILD)/drv2.inputs
	DRV_PASS=2 openroad -no_init -exit flow/drv.tcl > $(FLOW_BUILD)/drv2.log 2>&1 || (tail -30 $(FLOW_BUILD)/drv2.log; exit 1)
	tail -12 $(FLOW_BUILD)/drv2.log

$(FLOW_BUILD)/drv_opens.txt: $(FLOW_BUILD)/drv.odb flow/route_opens.py
	openroad -python -no_init -exit flow/route_opens.py $< $@ > $(FLOW_BUILD)/drv_opens.log 2>&1 || (tail -5 $(FLOW_BUILD)/drv_opens.log; exit 1)
	tail -1 $(FLOW_BUILD)/drv_opens.log

$(FLOW_BUILD)/drv2_opens.txt: $(FLOW_BUILD)/drv2.odb flow/route_opens.py
	openroad -python -no_init -exit flow/route_opens.py $< $@ > $(FLOW_BUILD)/drv2_opens.log 2>&1 || (tail -5 $(FLOW_BUILD)/drv2_opens.log; exit 1)
	tail -1 $(FLOW_BUILD)/drv2_opens.log

# the limit check must fail on the setup patch's database, whose misses the design-rule patch mends
drv_bad: $(FLOW_BUILD)/patch.odb
	! DRV_CHECK=patch openroad -no_init -exit flow/drv.tcl > $(FLOW_BUILD)/drv_bad.log 2>&1
	grep "FAIL drv:" $(FLOW_BUILD)/drv_bad.log

# pad straps clear of the other net's stripes on the routed database, and no short between the supplies
$(FLOW_BUILD)/grid.odb: $(FLOW_BUILD)/grid.inputs
	openroad -python -no_init -exit flow/grid_clear.py $(FLOW_BUILD)/drv2.odb $@ > $(FLOW_BUILD)/grid.log 2>&1 || (tail -12 $(FLOW_BUILD)/grid.log; exit 1)
	grep -E "cut back|grid:" $(FLOW_BUILD)/grid.log

# the same on the placed database, whose grid is the one that routing keeps
grid_place: $(FLOW_BUILD)/place.odb
	openroad -python -no_init -exit flow/grid_clear.py $< > $(FLOW_BUILD)/grid_place.log 2>&1 || (tail -12 $(FLOW_BUILD)/grid_place.log; exit 1)
	grep -E "cut back|grid:" $(FLOW_BUILD)/grid_place.log

# the supply short check must fail on a VSS box planted on a VDD stripe
grid_bad: $(FLOW_BUILD)/place.odb
	! openroad -python -no_init -exit flow/grid_clear.py --plant-short $< > $(FLOW_BUILD)/grid_bad.log 2>&1
	grep -q "FAIL grid: 1 VSS shapes overlap VDD" $(FLOW_BUILD)/grid_bad.log

# hand-off views: GDS, abstract LEF, Liberty and SPEF at each corner, netlist and the SDC of each mode
views: $(foreach corner,slow typ fast,$(FLOW_BUILD)/views/kencur_dfe_$(corner).lib) \
  $(foreach mode,func scan bist,$(FLOW_BUILD)/views/kencur_dfe_$(mode).sdc) $(FLOW_BUILD)/views/kencur_dfe.gds

$(FLOW_BUILD)/views/kencur_dfe_slow.lib: $(FLOW_BUILD)/final.odb flow/views.tcl $(FLOW_SDC) $(FLOW_COMMON)
$(FLOW_BUILD)/views/kencur_dfe_typ.lib: $(FLOW_BUILD)/views/kencur_dfe_slow.lib
$(FLOW_BUILD)/views/kencur_dfe_fast.lib: $(FLOW_BUILD)/views/kencur_dfe_slow.lib
$(FLOW_BUILD)/views/kencur_dfe_%.lib: flow/views.tcl
	@mkdir -p $(@D)
	VIEW_CORNER=$* openroad -no_init -exit flow/views.tcl > $(FLOW_BUILD)/views_$*.log 2>&1 || (tail -20 $(FLOW_BUILD)/views_$*.log; exit 1)
	tail -4 $(FLOW_BUILD)/views_$*.log

$(FLOW_BUILD)/views/kencur_dfe_%.sdc: $(FLOW_BUILD)/final.odb flow/views.tcl constraints/%.sdc constraints/interfaces.sdc \
  constraints/crossings.sdc $(FLOW_COMMON)
	@mkdir -p $(@D)
	VIEW_CORNER=slow VIEW_MODE=$* openroad -no_init -exit flow/views.tcl > $(FLOW_BUILD)/views_$*.log 2>&1 || (tail -20 $(FLOW_BUILD)/views_$*.log; exit 1)
	tail -1 $(FLOW_BUILD)/views_$*.log

$(FLOW_BUILD)/views/kencur_dfe.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# no net of the last extraction, the design-rule patch's second pass, in pieces
spef_pieces: $(FLOW_BUILD)/drv2.odb
	python3 flow/spef_pieces.py $(FLOW_BUILD)/drv2.spef $(FLOW_BUILD)/drv2_pieces.txt

# the pieces check must fail on a net whose driver reaches none of its loads' nodes
spef_pieces_bad:
	@mkdir -p $(FLOW_BUILD)
	! python3 flow/spef_pieces.py tests/cases/spef_pieces_bad.spef $(FLOW_BUILD)/spef_pieces_bad.txt > $(FLOW_BUILD)/spef_pieces_bad.log 2>&1
	grep -q "FAIL net split: 2 pieces" $(FLOW_BUILD)/spef_pieces_bad.log
	grep -q "FAIL nets in pieces: 1 of 2" $(FLOW_BUILD)/spef_pieces_bad.log
	! grep -q "net whole" $(FLOW_BUILD)/spef_pieces_bad.log

# the opens check must fail on a routed database whose clock trunk has lost its wires
route_opens_bad: $(FLOW_BUILD)/eco.odb
	openroad -no_init -exit tests/cases/route_opens_bad/drop_trunk_wire.tcl > $(FLOW_BUILD)/route_opens_bad_edit.log 2>&1
	! openroad -python -no_init -exit flow/route_opens.py $(FLOW_BUILD)/route_opens_bad.odb $(FLOW_BUILD)/route_opens_bad.txt \
	  > $(FLOW_BUILD)/route_opens_bad.log 2>&1
	grep -q "FAIL net clock_root_net[0-9]*: no wires" $(FLOW_BUILD)/route_opens_bad.log
	grep -q "FAIL clock net opens: 1 of" $(FLOW_BUILD)/route_opens_bad.log
	rm -f $(FLOW_BUILD)/route_opens_bad.odb

# a picture of the placed design
$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.odb flow/picture.py
	PICTURE_STAGE=place klayout -zz -r flow/picture.py

# routing demand against capacity from the global route's guides
$(FLOW_BUILD)/groute_congestion.png: $(FLOW_BUILD)/groute.odb flow/congestion.py
	openroad -python -no_init -exit flow/congestion.py > $(FLOW_BUILD)/congestion.log 2>&1 || (tail -20 $(FLOW_BUILD)/congestion.log; exit 1)
	tail -8 $(FLOW_BUILD)/congestion.log

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/finish.inputs
	openroad -no_init -exit flow/finish.tcl > $(FLOW_BUILD)/finish.log 2>&1 || (tail -30 $(FLOW_BUILD)/finish.log; exit 1)
	tail -6 $(FLOW_BUILD)/finish.log

# GDS with the kit's cell views, the seal ring around the die, and fill
# The seal ring script's width is the die's height, since it passes it to the cell's Y size.
# The kit's fill script fills only inside a seal ring, and its Activ and GatPoly step does not
# end in useful time on this die (no_activ). Its metal fill keeps too far from the routed wires
# for the densely routed core, so flow/fill.py fills Activ, GatPoly and Metal1 to Metal5 and
# checks every layer's density in the kit's windows.
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb flow/stream.py flow/fill.py
	klayout -zz -r flow/stream.py > $(FLOW_BUILD)/stream.log 2>&1 || (tail -20 $(FLOW_BUILD)/stream.log; exit 1)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(IHP_KLAYOUT) klayout -n sg13g2 -zz -r $(IHP_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$(cut -d' ' -f2 $(FLOW_BUILD)/die.txt) -rd height=$$(cut -d' ' -f1 $(FLOW_BUILD)/die.txt) \
	  -rd input=$(FLOW_BUILD)/final_cells.gds -rd output=$(FLOW_BUILD)/final_sealed.gds >> $(FLOW_BUILD)/stream.log 2>&1
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(IHP_KLAYOUT) klayout -n sg13g2 -zz -r $(IHP_KLAYOUT)/tech/scripts/filler.py \
	  -rd output_file=$(FLOW_BUILD)/final_metal.gds -rd no_activ $(FLOW_BUILD)/final_sealed.gds >> $(FLOW_BUILD)/stream.log 2>&1
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(IHP_KLAYOUT) klayout -n sg13g2 -zz -r flow/fill.py -rd threads=$(FLOW_THREADS) \
	  -rd input=$(FLOW_BUILD)/final_metal.gds -rd output=$@ > $(FLOW_BUILD)/fill.log 2>&1 || (tail -8 $(FLOW_BUILD)/fill.log; exit 1)
	grep -E "density|windows|FAIL" $(FLOW_BUILD)/fill.log

# the density check must fail on the GDS without its own fill
fill_bad: $(FLOW_BUILD)/final.gds
	! klayout -zz -r flow/fill.py -rd input=$(FLOW_BUILD)/final_metal.gds > $(FLOW_BUILD)/fill_bad.log 2>&1
	grep -q "FAIL Activ density" $(FLOW_BUILD)/fill_bad.log
	grep -q "FAIL GatPoly density" $(FLOW_BUILD)/fill_bad.log
	grep -q "FAIL Metal2 density" $(FLOW_BUILD)/fill_bad.log

$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.gds flow/picture.py
	PICTURE_STAGE=final klayout -zz -r flow/picture.py

$(FLOW_BUILD)/check.done: $(FLOW_BUILD)/check.inputs
	openroad -python -no_init -exit scripts/check_floorplan.py $(FLOW_BUILD)/place.odb flow/settings.json flow/pad_order.csv
	touch $@

# the check must fail on a settings file that breaks the plan, on macros without the power grid, and on a supply
# pad whose strap has lost its via to the ring
check_floorplan_bad: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/scan.odb
	! openroad -python -no_init -exit scripts/check_floorplan.py $(FLOW_BUILD)/place.odb tests/cases/floorplan_bad/settings.json flow/pad_order.csv > $(FLOW_BUILD)/check_bad.log 2>&1
	grep -q "FAIL signal layers" $(FLOW_BUILD)/check_bad.log
	grep -q "FAIL macro coef_1" $(FLOW_BUILD)/check_bad.log
	! openroad -python -no_init -exit scripts/check_floorplan.py $(FLOW_BUILD)/scan.odb flow/settings.json flow/pad_order.csv > $(FLOW_BUILD)/check_bad_supply.log 2>&1
	grep -q "FAIL macro supply" $(FLOW_BUILD)/check_bad_supply.log
	openroad -python -no_init -exit tests/cases/supply_pad_bad.py $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/supply_pad_bad.odb > $(FLOW_BUILD)/check_bad_pad.log 2>&1
	! openroad -python -no_init -exit scripts/check_floorplan.py $(FLOW_BUILD)/supply_pad_bad.odb flow/settings.json flow/pad_order.csv >> $(FLOW_BUILD)/check_bad_pad.log 2>&1
	grep -q "FAIL supply pad pad_vdd_west" $(FLOW_BUILD)/check_bad_pad.log

flow_clean:
	rm -rf $(FLOW_BUILD)

# placement's channel check, shown failing on the chip before placement with one core.weights cell put in a
# correlator channel
channels_bad: $(FLOW_BUILD)/pdn.odb
	CHANNELS_ODB=$< openroad -no_init -exit tests/cases/channels_bad.tcl > $(FLOW_BUILD)/channels_bad.log 2>&1
	grep -q "CHANNELS BAD INPUT CAUGHT" $(FLOW_BUILD)/channels_bad.log
	grep -q "channel intruder channel_correlator_.*: .* 1 other cells inside core.weights 1" $(FLOW_BUILD)/channels_bad.log

# the ECO's row-orientation check, shown failing on the placed chip with one cell flipped against its row
row_orientation_bad: $(FLOW_BUILD)/place.odb
	ORIENTATION_ODB=$< openroad -no_init -exit tests/cases/row_orientation_bad.tcl > $(FLOW_BUILD)/row_orientation_bad.log 2>&1
	grep -q "ROW ORIENTATION BAD INPUT CAUGHT" $(FLOW_BUILD)/row_orientation_bad.log
	grep -q "row orientation: 1 cells against their row" $(FLOW_BUILD)/row_orientation_bad.log
