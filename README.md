# kencur-dfe

kencur-dfe is a two-antenna ATSC 8-VSB diversity equalizer for in-vehicle tuner modules, in IHP SG13G2 at
137.25 MHz. Each antenna's 10-bit I/Q samples are derotated by a shared pilot-locked NCO and estimated once per field
from the field sync by a 256-lag PN511 correlator. A weight generator loads 24 conjugate taps per branch into
double-buffered tap banks, the two matched filters are combined, and one LMS decision-feedback equalizer with 12
feedforward and 96 feedback taps delivers soft symbols on an 8-bit bus timed to the ADC clock. The chip is one flat
level with 65 pads and 10 SRAMs: four correlator stores, two tap banks and four coefficient memories.

![routed layout of run rc5](runs/final.png)

## Status

The chip is not signed off. The figures below come from run rc5 (`runs/27_clean_run_rc5.rst`): commit ac6fdcb built
from an empty build folder with `make signoff`, the whole sign-off and every own check. Its verdict is SIGNOFF FAIL:
20 checks passed; routing, antenna and drc failed only on pending rows that no longer fail (now removed), and the
record on figures that rc5 improved (renewed from rc5); parasitics, slack, clocks, electrical and goals are open
(`signoff/pending`). Release 1.0 (tag `v1.0`, commit 9f038a2, run rc4) is described in `doc/release_notes.rst`.

Closed on rc5: routing rules, drc (0 markers) and antennas; hold in every mode and corner (+0.019 ns at fast); the
supply grid, lvs (0 opens, 0 shorts), static drop (VDD 1.114%, VSS 1.377% at peak, limit 1.6%) and supply EM at
peak (worst 50.3% of the DC limit, limit 60%), the core clock trunk on Metal4 and Metal5, clock slew, and every
logic, bench, coverage and mutant check. Open, each with its figure and cause in `signoff/pending`:

- setup at the slow corner, -0.777 ns on 48 endpoints (-11.52 ns in all), inside the weight generator, whose cells
  lie on both sides of a macro row, and on nets that the ECO's repairs sized on placement estimates;
- 22 slew and 15 capacitance misses; scan-mode port register skew 1.326 ns (limit 1.2); the clock tree's skew
  targets (latest flop 2.834 ns, chip skew 0.602 ns, six units over 0.20 ns inside);
- one net extracted in two pieces (`net5172`);
- the outline goal (8,130,930 um2 against 7,450,000).

Of the own checks on rc5, `clock-skew` and `spef_pieces` fail (above); `em-check` failed on its own reading of a
segment between a strap and its widening piece, and passed when run again on rc5 after that was mended in
`scripts/em_check.py`; every other own check passed.

Commits after ac6fdcb change the flow from the ECO on and have not yet been through a whole run: a4a79a4 adds a
second ECO round on the first round's extraction (stage `eco2`) and raises the driver of a net in pieces, 2bcebef
keeps weak buffers and delay cells out of the ECO's electrical and setup repairs. Trials on rc4's detailed route
(`runs/25_second_eco_round_t5.rst` to `runs/28_repair_cells_t7.rst`) measure them: on trial t7, sign-off's slack,
electrical, parasitics, routing and antenna items read setup -0.556 ns on 4 endpoints (-0.98 ns in all), hold met,
no slew miss and 5 capacitance misses, every net whole, and one BIST address net at antenna ratio 366 (limit 200).
These are trial figures on one database, not a whole run. The
design is one flat level, so its flat timing is its own sign-off timing.

| target | specification | measured (run rc5, commit ac6fdcb, unless named) | state |
|---|---|---|---|
| throughput, workload | 10.76 Msym/s | 10.7601 (`bench`, RTL) | met |
| throughput, ADC clock 6% fast | 11.4 Msym/s, no symbol lost | 11.4057 (`bench`, RTL) | met |
| new taps in service | by segment boundary 3 | boundary 2 (`bench`, RTL) | met |
| bench runs, RTL and gate level | all pass | 17 of 17 bench items; `gatesim` 24 of 24 on the synthesized and final netlists | met |
| coverage | 90% of lines and branches | lines 98.0%, branches 97.2% (`coverage`) | met |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (`mutants`, default draw); the survivors are listed in `doc/verification.rst` | met |
| cells after synthesis | at most 96,000 | 74,366 (`size`) | met |
| die and core | south pad row, 52% utilization; outline goal at most 7,450,000 um2 | die 3,638 x 2,235 um (8,130,930 um2), core 2,917.92 x 1,512.00 um; 52% at placement, 55.8% routed | 52% met, outline goal open, `signoff/pending` |
| logic checks: equivalence, RTL match, structure, crossings | pass | pass | met |
| supply grid | every supply pin connected | 0 VDD and 0 VSS pins cut off (`grid`) | met |
| routing | no open, short or rule fault | rules clean, 0 router violations (`routing`); one net extracted in two pieces (`parasitics`, `make spef_pieces`) | rules met; pieces open, `signoff/pending` |
| signal layers | Metal1 to Metal5 | no signal or clock wire or via above Metal5 on 89,348 nets (`make layer-check`); sign-off's item counts the 43 signal ports on their bond pads' TopMetal2 | met by the own check, `signoff/pending` (tool) |
| antennas | no violation | no net over the ratio (`antenna`) | met |
| setup, slow corner | 0 ns | func and bist -0.777 ns, 48 endpoints, -11.52 ns in all (the weight generator); typical +2.408, fast +4.102; scan +3.038 | open, `signoff/pending` |
| hold | 0 ns | met in every mode and corner: +0.033 ns slow, +0.051 typical, +0.019 fast | met |
| recovery and removal | 0 ns | met in every mode and corner | met |
| slew and capacitance | Liberty and SDC limits | 22 slew and 15 capacitance misses at the slow corner | open, `signoff/pending` |
| clock slew and port register skew | 150 ps; 1.2 ns | clock slew 106.3 ps; scan-mode port register skew 1.326 ns at the slow corner | skew open, `signoff/pending` |
| constraints and clocks (`sdc`, `constrained`, `exceptions`) | pass | pass | met |
| power at peak | reported | 208.7 mW in the workload's peak window at the typical corner (SRAMs 43.0, clock 64.4, logic 94.6, pads 6.7 mW) (`power`) | reported |
| static IR drop at peak | 2% per rail at 1.25 times peak | VDD 1.114%, VSS 1.377% at peak (`ir`, limit 1.6%); 1.393% and 1.722% at 1.25 times (`make power-report`) | met |
| supply EM at peak | under 60% of the LEF's DC limit | worst 50.3% (VDD Metal1 rail by the west VDD pad), VSS 38.4% (`make em-check`, `doc/power_integrity.rst`) | met |
| core clock trunk | double width and spacing on Metal4 and Metal5 | pad net 63.4 of 64.4 um on Metal4 and Metal5 (1 um of Metal2 out of the pad's pin), root net 3,594.0 of 3,594.0 um (`make final-check`, 7 of 7) | met |
| clock tree targets (`doc/floorplan.rst`) | latest flop 2.60 ns, chip skew 0.50 ns, 0.20 ns inside a unit | latest 2.834 ns, chip skew 0.602 ns, six units over 0.20 ns (`core.weights` 0.565) (`make clock-skew`) | open, `signoff/pending` |
| LVS | pass | 26 of 26 items, 0 opens, 0 shorts | met |
| DRC, seal ring and fill | clean | 0 markers (`drc`, 5,532 s) | met |
| own checks on the routed chip | pass | reset, BIST of all ten SRAMs and a planted fault in each, scan shift through all eight chains (1,783 cycles at 40 ns), pads against the pad order sheet, trunk and supply entry, signal layers; `clock-skew` and `spef_pieces` fail as above | open where named |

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
| `make ci` | sign-off lock, design, bench, coverage and mutants; the flow through placement with the floorplan check; `signoff run --early` on the placed database; the reset and BIST checks; the extraction pieces check on its bad input |
| `make cases` | regenerates `tests/cases` from the model |
| `make units` | unit checks of each unit's RTL against its model |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `groute`, `droute`, `eco`, `eco2`, `finish` | flow stages into `build/flow`, each redone only when the content of its inputs, or of the sections of `flow/settings.json` that it reads, changes; `eco` repairs the routed database and routes its changes, any open clock net and any net that the extraction gives in pieces again, and `eco2` does so once more on the first round's extraction; `finish` writes `final.odb`, `final.v` and `final.gds` with seal ring and fill |
| `make views` | hand-off views of the routed chip into `build/flow/views`: the GDS with seal ring and fill, abstract LEF, Liberty and SPEF at the slow, typical and fast corners, netlist, and the SDC of the func, scan and bist modes (`doc/integration.rst`) |
| `make checks` | the own simulations on `build/flow/synth.v` and the placed database |
| `make em-check`, `final-check`, `pad-check`, `power-report`, `clock-skew`, `layer-check`, `spef_pieces` | supply EM from the sign-off run's currents; utilization, clock trunk rule and supply entry on the final database; its pads against `doc/pad_order.rst`; IR and EM figures at the peak window with a drop map into `build/emcheck/power`; the core clock's insertion delay and skew per unit on sign-off's slow extraction; no signal or clock wire or via above Metal5; no net of the ECO's extraction in pieces; `em-check-bad`, `final-check-bad`, `pad-check-bad`, `power-report-bad`, `clock-skew-bad`, `layer-check-bad`, `fill_bad`, `route_opens_bad`, `spef_pieces_bad` and `row_orientation_bad` (the ECO's check that every cell stands in its row's orientation) show each own check failing on a bad input |
| `make pad-sheet` | regenerates `doc/pad_order.rst` from `flow/pad_order.csv` and the placed database |
| `make signoff` | the chip from a clean checkout to GDS and the hand-off views, the full sign-off run into `build/signoff/kencur_dfe`, and every own check on the routed chip |
