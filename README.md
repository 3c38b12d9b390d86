# kencur-dfe

kencur-dfe is a two-antenna ATSC 8-VSB diversity equalizer for in-vehicle tuner modules, in IHP SG13G2 at
137.25 MHz. Each antenna's 10-bit I/Q samples are derotated by a shared pilot-locked NCO and estimated once per field
from the field sync by a 256-lag PN511 correlator. A weight generator loads 24 conjugate taps per branch into
double-buffered tap banks, the two matched filters are combined, and one LMS decision-feedback equalizer with 12
feedforward and 96 feedback taps delivers soft symbols on an 8-bit bus timed to the ADC clock. The chip is one flat
level with 65 pads and 10 SRAMs: four correlator stores, two tap banks and four coefficient memories.

![routed layout of run rc2](runs/final.png)

## Status

The chip is not signed off, and release 1.0 is not made. The last full sign-off run is run rc2: commit 47d3510
built from an empty build folder with `make signoff` (`runs/19_release_candidate_rc2.rst`). Its verdict is
SIGNOFF FAIL: 18 checks passed; grid, routing, ir, drc, lvs, parasitics and record failed; slack, clocks,
electrical and goals are open (`signoff/pending`). Its figures fill the table below unless a row names another run.

Most of rc2's failures have one cause in the flow: the ECO's bounded legalization sent cells that had given way back
to their earlier places by location alone, and left 377 cells flipped against their rows, with their VDD pins on the
VSS rails. That cut 1,377 supply pins off the grid, shorted VDD to VSS in `lvs` and `routing`, stopped `ir` and the
EM and power-report checks, and gave 15,890 well and implant markers in `drc`. Commit 70e2cb7 mends the ECO and
stops the stage if any cell stands against its row (`make row_orientation_bad` shows the check failing); it has
not yet been run through a sign-off. Setup at the slow corner reads -5.158 ns because the ECO's reroute gave 13
nets detours of 1.4 to 2.2 mm; before the ECO the detailed route read -3.73 ns, and the ECO's repair, before its
reroute, -0.635 ns on the scaled extraction. Still open beside these: a Via2 cut short and two Metal5 minimum-area
markers at the core clock trunk's pad end, one TopMetal2 spacing marker on the west pad row, one net with partial
parasitics, scan-mode hold on the capture FIFO's scan path, the clock tree's skew targets, and the die-area goal.

Run rc2's earlier figures, real13's (commit 197d51a, `runs/09_clean_rebuild.rst`) and real15's
(`runs/17_closure_run_real15.rst`) stand in the table where rc2 could not measure. Since real13 the RTL has changed
for the reasons in `runs/11_pipelined_products.rst`, `runs/14_per_branch_window.rst` and `runs/18_carry_chains.rst`
(design review S2 and findings W1 to W10 in `doc/design_review.rst`), and the flow builds the core clock tree from
the floorplan (`flow/clock_tree.tcl`), wires its trunk on Metal4 and Metal5 (`flow/trunk.tcl`) and repairs on
sign-off's scaled extraction in a bounded ECO (`flow/eco.tcl`). The design is one flat level, so its flat timing
is its own sign-off timing.

| target | specification | measured (run rc2, commit 47d3510, unless named) | state |
|---|---|---|---|
| throughput, workload | 10.76 Msym/s | 10.7601 (`bench`, RTL) | met |
| throughput, ADC clock 6% fast | 11.4 Msym/s, no symbol lost | 11.4057 (`bench`, RTL) | met |
| new taps in service | by segment boundary 3 | boundary 2 (`bench`, RTL) | met |
| bench runs, RTL and gate level | all pass | 17 of 17 bench items; `gatesim` 24 of 24 on the synthesized and final netlists | met |
| coverage | 90% of lines and branches | lines 98.0%, branches 97.2% (`coverage`) | met |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (`mutants`, default draw); the five survivors are listed in `doc/verification.rst` | met |
| cells after synthesis | at most 96,000 | 74,366 (`size`) | met |
| die and core | south pad row, 52% utilization; outline goal at most 7,450,000 um2 | die 3,638 x 2,235 um (8,130,930 um2), core 2,917.92 x 1,512.00 um; 52% at placement, 55.7% routed | 52% met, outline goal open, `signoff/pending` |
| logic checks: equivalence, RTL match, structure, crossings | pass | pass | met |
| supply grid | every supply pin connected | 1,377 VDD and 1,377 VSS pins cut off by 377 cells that the ECO left flipped against their rows (`grid`); real13 met | failed; ECO mended in 70e2cb7, not yet rerun |
| routing | no open, short or rule fault | one VDD-to-VSS short on Metal1 (a flipped cell), one Via2 cut short and two Metal5 minimum-area markers at the core clock trunk's pad end (`routing`); one net with partial parasitics (`parasitics`); real13 met | failed |
| signal layers | Metal1 to Metal5 | no signal or clock wire or via above Metal5 on 89,094 nets (`make layer-check`); sign-off's item counts the 43 signal ports on their bond pads' TopMetal2 | met by the own check, `signoff/pending` (tool) |
| antennas | no violation | none | met |
| setup, slow corner | 0 ns | func and bist -5.158 ns, 114 endpoints, -66.58 ns in all, on nets that the ECO's reroute detoured (detailed route -3.73 ns); typical +0.413, fast +3.013; scan +3.013; real15 -0.777, real13 -1.027 | open, `signoff/pending` |
| hold | 0 ns | func and bist met at every corner (+0.030 ns at fast); scan -0.012 ns at fast, 4 endpoints, the capture FIFO's Gray pointer into its synchronizer's scan input | open, `signoff/pending` |
| recovery and removal | 0 ns | met in every mode and corner | met |
| slew and capacitance | Liberty and SDC limits | 54 slew and 30 capacitance misses at the slow corner, on the detoured nets; real15 15 and 23 | open, `signoff/pending` |
| clock slew and port register skew | 150 ps; 1.2 ns | clock slew 105.7 ps; scan-mode port register skew 1.323 ns | skew open, `signoff/pending` |
| constraints and clocks (`sdc`, `constrained`, `exceptions`) | pass | pass | met |
| power at peak | reported | 208.7 mW in the workload's peak window at the typical corner (SRAMs 43.0, clock 64.4, pads 6.7 mW) (`power`) | reported |
| static IR drop at peak | 2% per rail at 1.25 times peak | not measured in rc2 (`ir` stopped: VDD not in one piece); run p1 on real13's database: VDD 1.01%, VSS 1.07%, 1.26% and 1.34% at 1.25 times | open in rc2 |
| supply EM at peak | under 60% of the LEF's DC limit | not measured in rc2 (no currents); run p1: worst 34.6% (VDD Metal1), vias 13.6% per cut (`doc/power_integrity.rst`) | open in rc2 |
| core clock trunk | double width and spacing on Metal4 and Metal5 | pad net 64.7 of 64.7 um and root net 3,594.0 of 3,594.0 um on Metal4 and Metal5 (`make final-check`, 7 of 7) | met |
| clock tree targets (`doc/floorplan.rst`) | latest flop 2.60 ns, chip skew 0.50 ns, 0.20 ns inside a unit | 2.243 to 2.867 ns, chip skew 0.624 ns, six units over 0.20 ns (`core.weights` 0.587) (`make clock-skew`) | open, `signoff/pending` |
| LVS | pass | one VDD-to-VSS short at a flipped cell; every other pin and port on its net | failed |
| DRC, seal ring and fill | clean | 15,890 markers, nearly all well and implant rules at the flipped cells, plus M5.d at the trunk's pad end and one TM2.b on the west pad row (`drc`, 101 minutes); real13 clean | failed |
| own checks on the routed chip | pass | reset, BIST, a planted fault in each of the ten SRAMs, scan shift through all eight chains, pads against the pad order sheet, trunk and supply entry | met |

The planned size was 32,000 cells. The first synthesis gave 65,707 at 120 feedback taps, so `FEEDBACK_TAPS` is 96,
the nearest value of the accepted range, and the specification's planned size follows the synthesized figure
(`runs/01_first_synthesis.rst`). Known weaknesses of the equalizer and of the bench are listed in
`doc/verification.rst`, section "Known misses and weaknesses".

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `kencur_dfe` is the chip top with its pads, `dfe_core` the core |
| `model/` | bit-exact Python reference model and the stimulus generator |
| `tb/` | top-level self-checking testbench |
| `tests/` | `cases/` generated bench vectors and check inputs, `unit/` unit checks of RTL against the model |
| `checks/` | four-state reset, scan shift and BIST simulations on the RTL or a netlist |
| `constraints/` | SDC for the modes `func`, `scan` and `bist` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/Makefile` |
| `signoff/` | sign-off configuration, the specification's limits and `signoff/pending` |
| `doc/` | specification, interface, pad order, floorplan, power integrity, integration notes, design review and verification plan |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the chip machine's EDA image: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout,
the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' platform files in `$FLOW_HOME`, Python 3 with NumPy, and the
`signoff` command, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | sign-off lock, design, bench, coverage and mutants; the flow through placement with the floorplan check; `signoff run --early` on the placed database; the reset and BIST checks |
| `make cases` | regenerates `tests/cases` from the model |
| `make units` | unit checks of each unit's RTL against its model |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `groute`, `droute`, `eco`, `finish` | flow stages into `build/flow`, each redone only when the content of its inputs, or of the sections of `flow/settings.json` that it reads, changes; `eco` repairs the routed database and routes its changes and any open clock net again; `finish` writes `final.odb`, `final.v` and `final.gds` with seal ring and fill |
| `make views` | hand-off views of the routed chip into `build/flow/views`: the GDS with seal ring and fill, abstract LEF, Liberty and SPEF at the slow, typical and fast corners, netlist, and the SDC of the func, scan and bist modes (`doc/integration.rst`) |
| `make checks` | the own simulations on `build/flow/synth.v` and the placed database |
| `make em-check`, `final-check`, `pad-check`, `power-report`, `clock-skew`, `layer-check` | supply EM from the sign-off run's currents; utilization, clock trunk rule and supply entry on the final database; its pads against `doc/pad_order.rst`; IR and EM figures at the peak window with a drop map into `build/emcheck/power`; the core clock's insertion delay and skew per unit on sign-off's slow extraction; no signal or clock wire or via above Metal5; `em-check-bad`, `final-check-bad`, `pad-check-bad`, `power-report-bad`, `clock-skew-bad`, `layer-check-bad`, `fill_bad`, `route_opens_bad` and `row_orientation_bad` (the ECO's check that every cell stands in its row's orientation) show each own check failing on a bad input |
| `make pad-sheet` | regenerates `doc/pad_order.rst` from `flow/pad_order.csv` and the placed database |
| `make signoff` | the chip from a clean checkout to GDS and the hand-off views, the full sign-off run into `build/signoff/kencur_dfe`, and every own check on the routed chip |
