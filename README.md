# kencur-dfe

kencur-dfe is a two-antenna ATSC 8-VSB diversity equalizer for in-vehicle tuner modules, in IHP SG13G2 at
137.25 MHz. Each antenna's 10-bit I/Q samples are derotated by a shared pilot-locked NCO and estimated once per field
from the field sync by a 256-lag PN511 correlator. A weight generator loads 24 conjugate taps per branch into
double-buffered tap banks, the two matched filters are combined, and one LMS decision-feedback equalizer with 12
feedforward and 96 feedback taps delivers soft symbols on an 8-bit bus timed to the ADC clock. The chip is one flat
level with 65 pads and 10 SRAMs: four correlator stores, two tap banks and four coefficient memories.

![routed layout of run rc8](runs/final.png)

## Status

The chip is not signed off. The figures below come from run rc8 (`runs/34_clean_run_rc8.rst`): commit 2ac12d6 built
from an empty build folder with `make signoff`, the whole sign-off and every own check. Its verdict is SIGNOFF FAIL:
25 checks passed; routing failed only on a pending row for shorts that no longer occur (now removed) and on its
'tool:' row; slack, electrical and goals are open (`signoff/pending`). Release 1.0 (tag `v1.0`, commit 9f038a2, run
rc4) is described in `doc/release_notes.rst`.

Closed on rc8: hold in every mode and corner (worst +0.046 ns at the fast corner; the SRAM data input that missed by
0.008 ns in rc7 now has a delay cell ahead of it), routing rules (0 violations; rc7's 9 shorts against leftover
blockages are gone), clocks (scan-mode port register skew 0.848 ns, limit 1.2), every net whole in the extraction,
antennas, drc (0 markers) and lvs (0 opens, 0 shorts); slew (no miss); the supply grid, static drop (VDD 1.115%, VSS
1.378% at peak, limit 1.6%) and supply EM at peak, the core clock trunk on Metal4 and Metal5, and every logic, bench,
coverage and mutant check. Open, each with its figure and cause in `signoff/pending`:

- setup at the slow corner in func and bist, -0.228 ns on 3 of 25,708 endpoints (-0.370 ns in all; rc7 -0.361 ns on
  44), on paths from `core.derotator_a` into `core.acquisition.pairing` and inside the correlator engine;
- one capacitance miss, `fanout5965/X`, an `sg13g2_buf_1` at 345.9 fF against 300 fF, whose raise to `buf_8` the
  ECO's legalization took back for want of room;
- the clock tree's skew targets (own check `clock-skew`, see the table);
- the outline goal (8,130,930 um2 against 7,450,000), which the specification's 52% utilization and the grown
  netlist rule out.

After rc8, run rc9 built commit d1c0a3c from an empty build folder through both ECO rounds and was stopped before
the whole sign-off, when a second make inside `make signoff` began the first ECO round again
(`runs/38_clean_run_rc9.rst`). Sign-off's routing, antenna, slack, parasitics and electrical items on its second
round read no slew, capacitance or fanout miss (the drive buffer of 8f5c7ed beside a buffer whose raise is taken
back), hold +0.045 ns, and setup -0.663 ns on 6 endpoints, on nets between `core.weights` cells that global placement
had put in the gap between the two correlator channels and the rest of the unit below the SRAM rows. Changes since,
each through a trial only, not a whole run:

- the second ECO round's setup margin is 0.35 ns (d1c0a3c; trial t15 on rc8's first round read +0.130 ns at
  sign-off, `runs/35_eco_margin_t15.rst`);
- setup is repaired by sizing on the global route's parasitics (db0ba2c; trial t16: global route -1.45 -> -0.45 ns,
  detailed route -1.29 -> -0.51 ns, `runs/36_groute_setup_t16.rst`);
- the correlator channel regions reach into the gap between them, so that global placement puts no logic of the
  units below the rows there (trial t19: 184 `core.weights` cells in the gap became 15, and the unit's clock skew at
  the global route 0.342 -> 0.181 ns; but one of the 15 left in a channel after repair gave -2.97 ns at t19's
  detailed route, `runs/39_channel_gap_t19.rst`).

Zone taps behind the clock gates (trials t17 and t18) missed the clock targets and were not kept
(`runs/37_gate_zones_t17.rst`). The design is one flat level, so its flat timing is its own sign-off timing.

| target | specification | measured (run rc8, commit 2ac12d6, unless named) | state |
|---|---|---|---|
| throughput, workload | 10.76 Msym/s | 10.7601 (`bench`, RTL) | met |
| throughput, ADC clock 6% fast | 11.4 Msym/s, no symbol lost | 11.4057 (`bench`, RTL) | met |
| new taps in service | by segment boundary 3 | boundary 2 (`bench`, RTL) | met |
| bench runs, RTL and gate level | all pass | 17 of 17 bench items; `gatesim` 24 of 24 on the synthesized and final netlists | met |
| coverage | 90% of lines and branches | lines 98.0%, branches 97.2% (`coverage`) | met |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (`mutants`, default draw); the survivors are listed in `doc/verification.rst` | met |
| cells after synthesis | at most 96,000 | 74,366 (`size`) | met |
| die and core | south pad row, 52% utilization; outline goal at most 7,450,000 um2 | die 3,638 x 2,235 um (8,130,930 um2), core 2,917.92 x 1,512.00 um; 52% at placement, 55.9% routed | 52% met, outline goal open, `signoff/pending` |
| logic checks: equivalence, RTL match, structure, crossings | pass | pass | met |
| supply grid | every supply pin connected | 0 VDD and 0 VSS pins cut off (`grid`) | met |
| routing | no open, short or rule fault | 0 opens, 0 shorts, 0 rule violations (`routing`); every net whole in the extraction (`parasitics`, `make spef_pieces`) | met |
| signal layers | Metal1 to Metal5 | no signal or clock wire or via above Metal5 on 89,556 routed nets (`make layer-check`); sign-off's item counts the 43 signal ports on their bond pads' TopMetal2 | met by the own check, `signoff/pending` (tool) |
| antennas | no violation | no net over the ratio (`antenna`) | met |
| setup, slow corner | 0 ns | func and bist -0.228 ns, 3 endpoints, -0.370 ns in all (`core.derotator_a` to `core.acquisition.pairing`, and the correlator engine); typical +2.673, fast +4.229; scan +3.267 | open, `signoff/pending` |
| hold | 0 ns | met in every mode and corner: +0.046 ns at fast, +0.117 typical, +0.176 slow | met |
| recovery and removal | 0 ns | met in every mode and corner | met |
| slew and capacitance | Liberty and SDC limits | no slew miss; one capacitance miss at the slow and typical corners (`fanout5965/X`, a `buf_1`, 345.9 fF against 300) | open, `signoff/pending` |
| clock slew and port register skew | 150 ps; 1.2 ns | clock slew 105.5 ps; scan-mode port register skew 0.848 ns at the slow corner | met |
| constraints and clocks (`sdc`, `constrained`, `exceptions`) | pass | pass | met |
| power at peak | reported | 208.9 mW in the workload's peak window at the typical corner (`power`) | reported |
| static IR drop at peak | 2% per rail at 1.25 times peak | VDD 1.115%, VSS 1.378% at peak (`ir`, limit 1.6%); 1.394% and 1.723% at 1.25 times (`make power-report`) | met |
| supply EM at peak | under 60% of the LEF's DC limit | worst 50.4% (VDD Metal1), VSS 38.5% (`make em-check`, `doc/power_integrity.rst`) | met |
| core clock trunk | double width and spacing on Metal4 and Metal5 | pad net 63.4 of 64.4 um on Metal4 and Metal5 (1 um of Metal2 out of the pad's pin), root net 3,594.0 of 3,594.0 um (`make final-check`, 7 of 7) | met |
| clock tree targets (`doc/floorplan.rst`) | latest flop 2.60 ns, chip skew 0.50 ns, 0.20 ns inside a unit | latest 2.863 ns, chip skew 0.632 ns, five units over 0.20 ns (`core.weights` 0.570, `core.matched_filter_a` 0.336, `core.delay_line_b` 0.335, `core.equalizer` 0.276, `core.matched_filter_b` 0.229) (`make clock-skew`) | open, `signoff/pending` |
| LVS | pass | 26 of 26 items, 0 opens, 0 shorts | met |
| DRC, seal ring and fill | clean | 0 markers (`drc`, 6,015 s) | met |
| own checks on the routed chip | pass | reset, BIST of all ten SRAMs and a planted fault in each, scan shift through all eight chains (1,783 cycles at 40 ns), pads against the pad order sheet, trunk and supply entry, signal layers, no net in pieces, the far-echo eye on the final netlist; `clock-skew` fails as above | open where named |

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
| `make ci` | sign-off lock, design, bench, coverage and mutants; the flow through placement with the floorplan check and the channel check on its bad input; `signoff run --early` on the placed database; the reset and BIST checks; the extraction pieces check on its bad input |
| `make cases` | regenerates `tests/cases` from the model |
| `make units` | unit checks of each unit's RTL against its model |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `groute`, `droute`, `eco`, `eco2`, `finish` | flow stages into `build/flow`, each redone only when the content of its inputs, or of the sections of `flow/settings.json` that it reads, changes; `eco` repairs the routed database and routes its changes, any open clock net and any net that the extraction gives in pieces again, and `eco2` does so once more on the first round's extraction; `finish` writes `final.odb`, `final.v` and `final.gds` with seal ring and fill |
| `make views` | hand-off views of the routed chip into `build/flow/views`: the GDS with seal ring and fill, abstract LEF, Liberty and SPEF at the slow, typical and fast corners, netlist, and the SDC of the func, scan and bist modes (`doc/integration.rst`) |
| `make checks` | the own simulations on `build/flow/synth.v` and the placed database |
| `make em-check`, `final-check`, `pad-check`, `power-report`, `clock-skew`, `layer-check`, `spef_pieces` | supply EM from the sign-off run's currents; utilization, clock trunk rule and supply entry on the final database; its pads against `doc/pad_order.rst`; IR and EM figures at the peak window with a drop map into `build/emcheck/power`; the core clock's insertion delay and skew per unit on sign-off's slow extraction; no signal or clock wire or via above Metal5; no net of the ECO's extraction in pieces; `em-check-bad`, `final-check-bad`, `pad-check-bad`, `power-report-bad`, `clock-skew-bad`, `layer-check-bad`, `fill_bad`, `route_opens_bad`, `spef_pieces_bad`, `row_orientation_bad` (the ECO's check that every cell stands in its row's orientation) and `channels_bad` (placement's check that no other unit's cell stands in a correlator channel) show each own check failing on a bad input |
| `make pad-sheet` | regenerates `doc/pad_order.rst` from `flow/pad_order.csv` and the placed database |
| `make signoff` | the chip from a clean checkout to GDS and the hand-off views, the full sign-off run into `build/signoff/kencur_dfe`, and every own check on the routed chip |
