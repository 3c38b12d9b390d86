# kencur-dfe

kencur-dfe is a two-antenna ATSC 8-VSB diversity equalizer for in-vehicle tuner modules, in IHP SG13G2 at
137.25 MHz. Each antenna's 10-bit I/Q samples are derotated by a shared pilot-locked NCO and estimated once per field
from the field sync by a 256-lag PN511 correlator. A weight generator loads 24 conjugate taps per branch into
double-buffered tap banks, the two matched filters are combined, and one LMS decision-feedback equalizer with 12
feedforward and 96 feedback taps delivers soft symbols on an 8-bit bus timed to the ADC clock. The chip is one flat
level with 65 pads and 10 SRAMs: four correlator stores, two tap banks and four coefficient memories.

![routed layout of run real13](runs/final.png)

## Status

The chip is not signed off. The last full sign-off run is run real13 (commit 197d51a, `runs/09_clean_rebuild.rst`):
SIGNOFF FAIL with 25 checks passed, slack, electrical and routing open, and drc clean once a stale pending row was
removed. Its figures fill the table below unless a row names another run.

Since real13 the RTL has changed for four reasons, each with its record: the matched-filter and feedforward products
are pipelined for logic depth (`runs/11_pipelined_products.rst`), the remaining carry chains of the equalizer,
matched filters, derotators and error power are cut and the register read is registered (`runs/18_carry_chains.rst`), each branch has its own matched-filter window with
a delay line behind it (design review S2 and findings W1 to W10 in `doc/design_review.rst`,
`runs/14_per_branch_window.rst`), the pairing detector no longer accepts a field sync right after a pairing slip
(`doc/verification.rst`). The synthesized netlist grew from 63,163
to 74,625 cells, and at 52% utilization the die from 3,638 x 2,046 to 3,638 x 2,235 um, over the outline goal
(`signoff/pending`). Run cc3 took that RTL to global route at -1.74/-99.8 ns, where run real15 (before the
carry chains were cut) read -1.07/-227.2: the total fell by half, and the worst path moved to wires in the weight
generator's control.

The flow changed too: the core clock tree is built from the floorplan (`flow/clock_tree.tcl`,
`runs/12_clock_tree.rst`), its trunk is wired on Metal4 and Metal5 and held through detailed routing
(`flow/trunk.tcl`, `runs/16_clock_trunk_wiring.rst`), and the ECO repairs on sign-off's scaled extraction with
bounded legalization and scan-mode hold delays (`runs/13_bounded_eco.rst`). Run real15 built commit 2be3ea5 from an
empty build folder through the ECO (`runs/17_closure_run_real15.rst`). Its ECO stopped twice in the router; the
third attempt, with the setup repair keeping its buffers (taken into the flow since), ran through, and sign-off's
slack, electrical and clocks items read its database: setup at the slow corner -0.777 ns on 68 endpoints, -12.51 ns
in all (real13: -1.027 ns, 404, -57.46), the worst path being one that a later commit registers; scan-mode hold
-0.111 ns on 14 Gray pointer synchronizers; 15 slew and 23 capacitance misses; a clock slew miss on the BIST's gated
tree. On sign-off's slow extraction the core clock reaches every flop 2.21 to 2.79 ns after the pad (real13: 2.15
to 3.50), with skew inside a unit up to 0.50 ns against 0.95. The changed design has no GDS or full sign-off run
yet.

Closed since real13, each on its own run: the trunk's layers (`make final-check`
passes on trial t3d's routed database), the peak power window (run p1, 172.5 mW, IR drop 1.01% and 1.07%), and the
signal-layer item, which the own check `make layer-check` judges because sign-off counts the ports, the TopMetal2
openings of the bond pads, as signal wiring (`signoff/pending`, reason 'tool:'). Open: setup at the slow corner,
scan-mode hold, clock slew, slew and capacitance, the clock tree's skew targets and the die-area goal. Coverage
and mutants run in CI. The design is one flat level, so its flat timing is its own sign-off timing.

| target | specification | measured (real13 unless named) | state |
|---|---|---|---|
| throughput, workload | 10.76 Msym/s | 10.76 (bench, RTL) | met |
| throughput, ADC clock 6% fast | 11.4 Msym/s, no symbol lost | 11.406 (bench, RTL) | met |
| new taps in service | by segment boundary 3 | boundary 2 (bench, RTL) | met |
| bench runs, RTL and gate level | all pass | 17 of 17 bench items; `gatesim` on the synthesized and final netlists | met |
| coverage | 90% of lines and branches | passes (`coverage`) | met |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (`signoff run --only lock,design,bench,coverage,mutants`, default draw); the five survivors are listed in `doc/verification.rst` | met |
| cells after synthesis | at most 96,000 | 62,917 at 96 taps (`size`); 74,625 in run cc3 | met |
| die and core | south pad row, 52% utilization; outline goal at most 7,450,000 um2 | die 3638 x 2046 um, core 2917.92 x 1323.00 um; 52.0% at placement, 55.6% routed (`make final-check`); with the per-branch windows and the cut carry chains 3,638 x 2,235 um (8,130,930 um2, run cc3) | 52% met, outline goal open, `signoff/pending` |
| logic checks: equivalence, RTL match, structure, crossings | pass | pass | met |
| routing | no open, short or rule fault | 0 router violations, no open net (`routing`, `lvs`, `flow/route_opens.py`) | met |
| signal layers | Metal1 to Metal5 | no signal or clock wire or via above Metal5 (`make layer-check`); sign-off's item counts the 43 signal ports on their bond pads' TopMetal2 | met by the own check, `signoff/pending` (tool) |
| antennas | no violation | none | met |
| setup, slow corner | 0 ns | func and bist -1.027 ns, 404 endpoints, -57.5 ns in all; typical +2.00, fast +3.74; scan +3.65; run real15 (changed RTL, new clock tree, through the ECO): -0.777 ns, 68 endpoints, -12.51 ns, typical +2.34 | open, `signoff/pending` |
| hold | 0 ns | func and bist met at every corner (+0.039 ns at fast; real15 +0.037); scan -0.025 ns at fast, 8 endpoints, met in run e2 (+0.038 ns); run real15: scan -0.111 ns at fast, 14 endpoints, the Gray pointers into their synchronizers | open, `signoff/pending` |
| recovery and removal | 0 ns | met in every mode and corner | met |
| slew and capacitance | Liberty and SDC limits | 16 slew and 31 capacitance misses at the slow corner; run e2: 1 and 19; run real15: 15 and 23 | open, `signoff/pending` |
| clock slew and port register skew | 150 ps; 1.2 ns | met; run real15: 484 ps at 5 pins of the BIST's gated tree at the typical corner, scan port register skew 1.226 ns | open in real15, `signoff/pending` |
| constraints and clocks (`sdc`, `constrained`, `exceptions`, `clocks`) | pass | pass | met |
| power at peak | reported | 172.5 mW in the workload's peak window, 131.8 mW over real13's whole old workload (`power`, run p1 on real13's database, `runs/10_peak_power_window.rst`) | reported |
| static IR drop at peak | 2% per rail at 1.25 times peak | VDD 1.01%, VSS 1.07% in the peak window, 1.26% and 1.34% at 1.25 times (`ir`, run p1) | met |
| supply EM at peak | under 60% of the LEF's DC limit | worst 34.6% (VDD Metal1), vias 13.6% per cut (`make em-check` on run p1's currents); read per um2 of cut, Via1 to Via4 of the whole workload stand at 83.1% (`doc/power_integrity.rst`) | met per cut |
| core clock trunk | double width and spacing on Metal4 and Metal5 | real13: pad-to-root net 42.0 of 1,301.1 um on Metal4 and Metal5; trial t3d with `flow/trunk.tcl` (real13's placement, the new tree, routed and through the ECO): pad net 64.7 of 64.7 um, root net 1,981.3 of 1,981.3 um, `make final-check` passes | met on trial t3d, not yet on a rebuild, `signoff/pending` |
| LVS | pass | every pin and port on its net | met |
| DRC, seal ring and fill | clean | no counted marker in the main, front-end, density, wells and extra decks 0 to 5 (`drc`, 88 minutes); 837 Pad.fR markers where the kit's bond pad meets its I/O cell, which sign-off notes and does not count | met |
| own checks on the routed chip | pass | reset, BIST, a planted fault in each of the ten SRAMs, scan shift through all eight chains (1,155 to 1,157 cells), pads against the pad order sheet | met |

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
| `make em-check`, `final-check`, `pad-check`, `power-report`, `clock-skew`, `layer-check` | supply EM from the sign-off run's currents; utilization, clock trunk rule and supply entry on the final database; its pads against `doc/pad_order.rst`; IR and EM figures at the peak window with a drop map into `build/emcheck/power`; the core clock's insertion delay and skew per unit on sign-off's slow extraction; no signal or clock wire or via above Metal5; `em-check-bad`, `final-check-bad`, `pad-check-bad`, `power-report-bad`, `clock-skew-bad`, `layer-check-bad`, `fill_bad` and `route_opens_bad` show each own check failing on a bad input |
| `make pad-sheet` | regenerates `doc/pad_order.rst` from `flow/pad_order.csv` and the placed database |
| `make signoff` | the chip from a clean checkout to GDS and the hand-off views, the full sign-off run into `build/signoff/kencur_dfe`, and every own check on the routed chip |
