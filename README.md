# kencur-dfe

kencur-dfe is a two-antenna ATSC 8-VSB diversity equalizer for in-vehicle tuner modules, in IHP SG13G2 at 137.25 MHz.
Each antenna's 10-bit I/Q samples are derotated by a shared pilot-locked NCO and estimated once per field from the
field sync by a 256-lag PN511 correlator. Acquisition follows one antenna and hands over to the other when it fades.
A weight generator loads 24 conjugate taps per branch into double-buffered tap banks, the two matched filters are
combined, and one LMS decision-feedback equalizer with 12 feedforward and 96 feedback taps delivers soft symbols on
an 8-bit bus timed to the ADC clock. The chip is one flat level with 65 pads and 10 SRAMs: four correlator stores,
two tap banks and four coefficient memories.

![routed layout of run rc17](runs/final.png)

## Status

The chip is not signed off, and the layout of the present RTL has not finished. The RTL of commit f9e7e50 carries
the handover of the acquisition branch (`runs/47_handover.rst`) and the mends of the seven second-event cases that
the third review of the handover left open (design review H17 to H23, `runs/48_handover_cases.rst`):

- the sync offset d comes from the correlators' path offsets, 0 on a return to the branch of the last relock, and
  every consistent field sync lies exactly at 514 + d, so a timing jump after a handover relocks as in direct mode
  (H19, H20);
- no freeze is taken within 640 slots of a turn of the NCO, and a swap is final in T + 31, or T + 32 after a
  handover in T + 31, so no estimate spans a turn or goes in service in the other frame (H17, H21);
- a handover and a hand back wait for a trusted Q, which is loaded from a 128-slot window sum of the returned
  branch's pilot (H18, H22);
- a faded branch keeps its flag, its count and Q through a loss of lock and a relock (H23).

The bench plays one stream of each of the four cases at the pins (`handover_jump`, `turn_freeze`, `turn_return`,
`relock_fade`); each failed on the RTL of commit 7236b8c and passes now. The bench, coverage and mutant figures below
come from `.ci/run` on a clean clone of commit 711901b (34 min 54 s); later commits change only documents. The
precursor channels still miss their bars: a study of the adaptation in the chip model found no change that meets them
(`runs/49_precursor_study.rst`).

Run rc20 lays out the RTL of commit f9e7e50 from a clean clone with `make signoff FLOW_THREADS=8`
(`runs/50_mended_layout.rst`). It passed synthesis (90,586 cells in the flow's report), placement on a die of 3,638 x
2,383 um at 52%, the tree stage and global route (0 overflow, setup -0.69 ns with TNS -7.91 ns, hold -0.04 ns), and
was in detailed routing's second round of antenna repair when this commit was made, after 39 minutes of detailed
routing. Run rc19, of commit 0baf922 (the same RTL but for the first, 255-slot wait for a trusted Q), reached the
first ECO round: after detailed routing it read -1.06 ns of setup in the recovery of the datapath reset, whose fanout
runs through `sg13g2_buf_1` buffers with up to 2.37 ns of slew, -0.50 ns on `core_clk` and -0.02 ns of hold.
Sign-off's logic checks on rc20's synthesized netlist and global-route database (`signoff run --only
size,equiv,rtl,structure,crossings,gatesim -D flow=... -D layout=.../groute`) pass `size`, `equiv` 6 of 6, `rtl` 7 of
7, `crossings` 14 of 14 and `gatesim` 24 of 24, and fail `structure` only on its `[[allow]]` of the scan lockup
latches, which the first ECO stage inserts. Neither run has reached a routed chip, so the whole sign-off, the
gate-level simulation of the final netlist and the own checks on the routed chip have not run on the present RTL.

The layout of record is still run rc17, of the RTL of commit 22c0738 (`runs/45_rc17_design_rules.rst`), from before
the handover. Its whole sign-off on the tree of commit 719acf5 gave SIGNOFF FAIL with 25 checks passed, where
`electrical` and `clocks` failed only on their stale pending rows, and `signoff run --only electrical,clocks` then
passed both on rc17's final database (28 of 28 and 21 of 21). Setup and hold were met at every corner in every mode
(+0.0035 ns and +0.054 ns), and routing, LVS, DRC (0 markers), IR drop, power, gate-level simulation, the logic checks
and `record` passed there. The layout figures in the table are rc17's and hold for that RTL only.

Open items, each with its figure and cause in `signoff/pending`, `doc/verification.rst` and `doc/design_review.rst`:

- the layout, whole sign-off, gate-level simulation and own checks of the present RTL (rc20 stopped in detailed
  routing's antenna repair);
- `make clock-skew` on rc17: latest flop 2.887 ns against 2.60, chip skew 0.656 ns against 0.50, and five units over
  0.20 ns; the BIST's gated tree routed round the SRAM rows and the third ECO round's clock trim caused them, and the
  changed tree stage and trim await a whole run;
- `make precursor-check`: the adaptation does not reach in one PN511 what the equalizer's taps allow, so the
  precursor cases stay over their bars (`far_precursor` 56.40 and 55.47 against 54, `equal_near_precursor` 72 and
  74 and `equal_far_precursor` 31 and 40 wrong decisions against 20 a segment, and the longer 32 dB streams
  `precursor_near` with 579 of 15,808 and `precursor_weak` with 324 of 9,152 valid symbols wrong; design review E2);
- after a timing jump the tags stay a symbol off until the chip relocks, in direct mode and after a handover alike,
  and the valid symbols in between decide on the wrong symbol index (about 1,770 of 3,882 on `handover_jump`'s
  stream, chip model; `doc/verification.rst`);
- mutants 13, 33, 94 and 108 of the present draw survive; `doc/verification.rst` argues each equivalent at the
  pins, which sign-off's proof does not decide within its time limit;
- after an index jump inside 4 to 514 the RTL trains on with its running PN511 generator, where the specification
  calls the run broken (`doc/verification.rst`); no case writes WINDOW_LEAD inside the PN511;
- design review G5 (the step schedule in fields of 313 segments) and A8 (a pairing window that ends before carrier
  lock);
- the outline goal: 8,367,400 um2 on rc17 against 7,450,000 (3,638 x 2,300 um), and 8,669,354 um2 (3,638 x 2,383
  um) for the present RTL at the same 52% utilization (rc20);
- sign-off's `top_layer` item, which counts the bond pads' TopMetal2 openings (tool; `make layer-check` stands in).

| target | specification | measured: function at commit 711901b (`.ci/run`); layout and sign-off of run rc17, of the RTL of commit 22c0738 (whole sign-off on the tree of commit 719acf5), unless named | state |
|---|---|---|---|
| throughput, workload | 10.76 Msym/s | 10.76 (`bench`) | met |
| throughput, ADC clock 6% fast | 11.4 Msym/s, no symbol lost | 11.406 (`bench`) | met |
| new taps in service | by segment boundary 3 | boundary 2 (`bench`) | met |
| bench runs | all pass | 17 of 17 bench items, the fade runs `fade_dip`, `fade_turn`, `fade_fields` and `fade_jump` and the second-event runs `handover_jump`, `turn_freeze`, `turn_return` and `relock_fade` among them; `gatesim` 24 of 24 on rc20's synthesized and global-route netlists | met; `gatesim` of the present RTL's final netlist not run |
| coverage | 90% of lines and branches | lines 97.5%, branches 96.9% (`coverage`) | met |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (`mutants`, default draw); the survivors are listed in `doc/verification.rst` | met |
| cells after synthesis | at most 96,000 | 88,589, buffers and ties aside (90,264 with them), in sign-off's `size` on rc20's synthesized netlist of commit f9e7e50, against 81,687 for rc17's RTL | met |
| die and core | south pad row, 52% utilization; outline goal at most 7,450,000 um2 | rc17: die 3,638 x 2,300 um (8,367,400 um2), core 4,599,400 um2, 52% at placement, 56% after routing; present RTL: die 3,638 x 2,383 um (8,669,354 um2) at 52% (rc20) | 52% met, outline goal open |
| logic checks: equivalence, RTL match, structure, crossings | pass | `equiv` 6 of 6, `rtl` 7 of 7, `structure` 7 of 7, `crossings` 14 of 14 | met |
| supply pads | six core VDD and six core VSS pads joined to the ring | all twelve carry 14.1% to 20.1% of their rail at peak (`make power-report`); `make final-check`: 6 of 6 pads per rail | met |
| setup, slow corner | 0 ns | func and bist +0.0035 ns; typical +2.821, fast +4.319; scan +4.423 | met |
| hold | 0 ns | +0.054 ns at fast, +0.118 typical, +0.137 slow | met |
| slew and capacitance | Liberty and SDC limits | 0 pins over at any corner (`electrical` 28 of 28, `signoff run --only electrical,clocks` at commit 957ae12 on rc17's final database) | met |
| routing, antennas, LVS, DRC with seal ring and fill | clean | 0 rule violations, 0 shorts, no antenna over the ratio, 26 of 26 LVS items, 0 DRC markers (`drc` 3 of 3, 10,278 s); signal layers met by `make layer-check` (sign-off's `top_layer` counts the 43 bond pads, tool) | met; `top_layer` open (tool) |
| clock slew and port register skew | 150 ps; 1.2 ns | 129.8 ps at the typical corner (`clocks` 21 of 21, the same partial run); 0.732 ns (`core_clk` in scan), 0.750 ns (`adc_clk`) | met |
| power at peak | reported | 217.5 mW in the workload's peak window at the typical corner (`power`) | reported |
| static IR drop at peak | 2% per rail at 1.25 times peak | VDD 1.185% and VSS 1.392% at 1.25 times (`make power-report`) | met |
| supply EM at peak | under 60% of the LEF's DC limit | worst 54.4% (VSS Metal1), VDD 38.7% (`make em-check`) | met |
| core clock trunk | double width and spacing on Metal4 and Metal5 | `make final-check` passes | met |
| clock tree targets (`doc/floorplan.rst`) | latest flop 2.60 ns, chip skew 0.50 ns, 0.20 ns inside a unit | latest 2.887 ns, chip skew 0.656 ns; `core.equalizer` 0.406, `core.matched_filter_b` 0.274, `core.derotator_a` and `core.slots` 0.207, `core.weights` 0.205 ns, the other 15 units 0.002 to 0.175 ns | open |
| own checks on the routed chip | pass | on the final netlist and database: reset (`xstate`), BIST with a stuck bit planted in each of the ten SRAMs, scan shift, pads against the pad sheet, trunk and supply entry, supply shorts (grid stage), signal layers and no net in pieces pass; `clock-skew` fails (above); on the RTL (bench build at commit 9bc7cfd, the RTL of rc16 and rc17), the far-echo eye (`make eye-check`) passes at 50.95 and `make precursor-check` fails (above); their cases are bit for bit the same on the present RTL's model, and the bench matches the model, so the figures stand without a rerun | open on `clock-skew` and `precursor-check` |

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
| `make ci` | sign-off lock, design, bench, coverage and mutants; the flow through placement with the floorplan check, the channel check on its bad input, and the grid stage's cut and supply short check on the placed database and on its bad input (`grid_place`, `grid_bad`); `signoff run --early` on the placed database; the reset and BIST checks; the extraction pieces check on its bad input |
| `make cases` | regenerates `tests/cases` from the model |
| `make units` | unit checks of each unit's RTL against its model |
| `make eye-check`, `make precursor-check` | the bench's `far_echo` eye and the valid segments of the precursor cases, judged on the RTL outside the sign-off bench |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `groute`, `droute`, `eco`, `eco2`, `eco3`, `patch`, `drv`, `drv2`, `grid`, `finish` | flow stages into `build/flow`, each redone only when the content of its inputs, or of the sections of `flow/settings.json` that it reads, changes; `eco` repairs the routed database and routes its changes, any open clock net and any net that the extraction gives in pieces again, `eco2` and `eco3` do so once more on the previous round's extraction, `patch` only sizes up cells on paths still under 0.10 ns of setup slack, `drv` and `drv2` buffer the nets over their capacitance or slew limit and raise the clock buffers whose register pins exceed 0.135 ns at the typical corner, and `grid` cuts back each supply stripe end that a side pad's strap of the other net reaches and fails on any VSS shape over VDD; `finish` writes `final.odb`, `final.v` and `final.gds` with seal ring and fill |
| `make views` | hand-off views of the routed chip into `build/flow/views`: the GDS with seal ring and fill, abstract LEF, Liberty and SPEF at the slow, typical and fast corners, netlist, and the SDC of the func, scan and bist modes (`doc/integration.rst`) |
| `make checks` | the own simulations on `build/flow/synth.v` and the placed database |
| `make em-check`, `final-check`, `pad-check`, `power-report`, `clock-skew`, `layer-check`, `spef_pieces` | supply EM from the sign-off run's currents; utilization, clock trunk rule and supply entry on the final database; its pads against `doc/pad_order.rst`; IR and EM figures at the peak window with a drop map into `build/emcheck/power`; the core clock's insertion delay and skew per unit on sign-off's slow extraction; no signal or clock wire or via above Metal5; no net of the ECO's extraction in pieces; `em-check-bad`, `final-check-bad`, `pad-check-bad`, `power-report-bad`, `clock-skew-bad`, `layer-check-bad`, `fill_bad`, `route_opens_bad`, `spef_pieces_bad`, `drv_bad` (the design-rule stages' limit check on the setup patch's database), `row_orientation_bad` (the ECO's check that every cell stands in its row's orientation) and `channels_bad` (placement's check that no other unit's cell stands in a correlator channel) show each own check failing on a bad input |
| `make pad-sheet` | regenerates `doc/pad_order.rst` from `flow/pad_order.csv` and the placed database |
| `make signoff` | the chip from a clean checkout to GDS and the hand-off views, the full sign-off run into `build/signoff/kencur_dfe`, and every own check on the routed chip |
