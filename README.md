# kencur-dfe

kencur-dfe is a two-antenna ATSC 8-VSB diversity equalizer for in-vehicle tuner modules, in IHP SG13G2 at
137.25 MHz. Each antenna's 10-bit I/Q samples are derotated by a shared pilot-locked NCO and estimated once per field
from the field sync by a 256-lag PN511 correlator. A weight generator loads 24 conjugate taps per branch into
double-buffered tap banks, the two matched filters are combined, and one LMS decision-feedback equalizer with 12
feedforward and 96 feedback taps delivers soft symbols on an 8-bit bus timed to the ADC clock. The chip is one flat
level with 65 pads and 10 SRAMs: four correlator stores, two tap banks and four coefficient memories.

![routed layout](runs/final.png)

## Status

The chip builds from a clean checkout to a routed, filled and sealed GDS and its hand-off views in one pass of the
committed flow (about two hours on 12 threads), and the whole `signoff run` and every own check have run on it. It is
not signed off: setup at the slow corner, scan-mode hold at the fast corner, slew and capacitance, the ports' layer and the
clock trunk's layers fail, as the table and `signoff/pending` give them. Sign-off's signal layer item counts the ports,
which are the TopMetal2 openings of the bond pads, so it cannot judge the wiring; the own check `make layer-check`
(no signal or clock wire or via above Metal5) stands in for it. DRC (every deck of the kit, the extra ones
too), LVS, antennas, clocks, crossings, equivalence, gate-level simulation, IR drop and supply EM pass. Sign-off's
verdict on real13 was SIGNOFF FAIL with 25 checks passed, slack, electrical and routing open, and drc failed only on
a row of `signoff/pending` that no longer had a fault under it; with that row gone, `signoff run --only drc` on the
same GDS passes (3 of 3 items, 98 minutes). The RTL was frozen at commit ecded69, and after freeze
an RTL change needs a reason from a report, a review finding or a failing test. The per-branch matched-filter
windows of design review S2 (findings W1 to W10 in `doc/design_review.rst`) changed it since, so the figures of run
real13 below describe the chip before that change, which adds about 5,800 cells (69,536 against 63,723, `runs/14_per_branch_window.rst`). Coverage (90% of lines and branches) and mutants run in CI.

The figures come from run real13 (`runs/09_clean_rebuild.rst`): `make finish views` from an empty build folder on
commit 197d51a, whose flow is the one committed now, then `signoff run signoff/kencur_dfe.toml --record` with every
check, and the own checks on its final netlist and database. Run real14 tried the ECO on sign-off's scaled
extraction and was taken out again (commit 56fe4fa); trial t1 tried synthesis without Booth encoding up to global
route, and trial t2 showed that the core clock's branches that go round the SRAM rows cost about 0.2 ns of setup at
global route. Run p1 repeated `power` and `ir` on real13's database in the workload's peak window, a re-estimation at full rate (`runs/10_peak_power_window.rst`). The design is one flat level, so its flat timing is its own sign-off timing.
Runs e1 to e3 (`runs/13_bounded_eco.rst`) took real13's routed database through the ECO with
sign-off's scaled extraction and bounded legalization: the stage's last figures now equal sign-off's, scan-mode hold
is met, and the slew and capacitance misses fell to 1 and 19. The clock tree is the next step for setup. The design is one flat level, so its flat timing is its own sign-off timing.

| target | specification | measured (real13) | state |
|---|---|---|---|
| throughput, workload | 10.76 Msym/s | 10.76 (bench, RTL) | met |
| throughput, ADC clock 6% fast | 11.4 Msym/s, no symbol lost | 11.406 (bench, RTL) | met |
| new taps in service | by segment boundary 3 | boundary 2 (bench, RTL) | met |
| bench runs, RTL and gate level | all pass | 17 of 17 bench items; `gatesim` on the synthesized and final netlists | met |
| coverage | 90% of lines and branches | passes (`coverage`) | met |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 with the per-branch windows (`signoff run --only mutants` after the merge with the pipelined products); the six survivors are listed in `doc/verification.rst` | met |
| cells after synthesis | at most 96,000 | 62,917 at 96 taps (`size`) | met |
| die and core | south pad row, 52% utilization | die 3638 x 2046 um, core 2917.92 x 1323.00 um; 52.0% at placement, 55.6% routed (`make final-check`) | met |
| logic checks: equivalence, RTL match, structure, crossings | pass | pass | met |
| routing | no open, short or rule fault | 0 router violations, no open net (`routing`, `lvs`, `flow/route_opens.py`) | met |
| signal layers | Metal1 to Metal5 | no signal or clock wire or via above Metal5 (`make layer-check`); sign-off's item counts the 43 signal ports on their bond pads' TopMetal2 | met by the own check, `signoff/pending` (tool) |
| antennas | no violation | none | met |
| setup, slow corner | 0 ns | func and bist -1.027 ns, 404 endpoints, -57.5 ns in all; typical +2.00, fast +3.74; scan +3.65; the ECO of commit 751951e on the same routed database (run e2): -1.121 ns, 277 endpoints, -52.1 ns | open, `signoff/pending` |
| hold | 0 ns | func and bist met at every corner (+0.039 ns at fast); scan -0.025 ns at fast, 8 endpoints: SCE pins fed by `scan_en` and the SPI write data into the register file; run e2: met in every mode (+0.038 ns) | met in run e2 |
| recovery and removal | 0 ns | met in every mode and corner | met |
| slew and capacitance | Liberty and SDC limits | 16 slew and 31 capacitance misses at the slow corner; run e2: 1 and 19 | open, `signoff/pending` |
| clock slew | 150 ps | met | met |
| constraints and clocks (`sdc`, `constrained`, `exceptions`, `clocks`) | pass | pass | met |
| power at peak | reported | 172.5 mW in the workload's peak window, 131.8 mW over real13's whole old workload (`power`, run p1 on real13's database, `runs/10_peak_power_window.rst`) | reported |
| static IR drop at peak | 2% per rail at 1.25 times peak | VDD 1.01%, VSS 1.07% in the peak window, 1.26% and 1.34% at 1.25 times (`ir`, run p1) | met |
| supply EM at peak | under 60% of the LEF's DC limit | worst 34.6% (VDD Metal1), vias 13.6% per cut (`make em-check` on run p1's currents); read per um2 of cut, Via1 to Via4 of the whole workload stand at 83.1% (`doc/power_integrity.rst`) | met per cut |
| core clock trunk | double width and spacing on Metal4 and Metal5 | rule on all three trunk nets; on Metal4 and Metal5: pad-to-root net 42.0 of 1,301.1 um, first buffer net 495.1 of 511.8 um | open, `signoff/pending` |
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
