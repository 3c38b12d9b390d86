# kencur-dfe

kencur-dfe is a two-antenna ATSC 8-VSB diversity equalizer for in-vehicle tuner modules, in IHP SG13G2 at
137.25 MHz. Each antenna's 10-bit I/Q samples are derotated by a shared pilot-locked NCO and estimated once per field
from the field sync by a 256-lag PN511 correlator. A weight generator loads 24 conjugate taps per branch into
double-buffered tap banks, the two matched filters are combined, and one LMS decision-feedback equalizer with 12
feedforward and 96 feedback taps delivers soft symbols on an 8-bit bus timed to the ADC clock. The chip is one flat
level with 65 pads and 10 SRAMs: four correlator stores, two tap banks and four coefficient memories.

![routed layout of run rc12, the previous freeze](runs/final.png)

## Status

The chip is not signed off. The design was changed after run rc12 for seven defects found at the pins
(`runs/42_mended_design.rst`): acquisition works from either antenna and takes a field sync only once the carrier is
locked, a field sync off the held timing must be confirmed before it relocks, the window placement keeps each
branch's strongest path, the noise estimate leaves out the skirts of every path, a freeze waits until the
correlation store has refilled, and the power-grid stage joins every core supply pad to its ring. The mended design
has passed its RTL checks (below; `.ci/run` on a clean clone of commit 8971e5b, 22 min) and has not yet had a whole sign-off: its first layout, run rc14 (commit 2511cca
with the ECO legalization of 3fd8f74), stopped in the first ECO round, because the mended correlator filled its
placement channel to 68% and the round's buffers found no room or met global-route congestion there
(`runs/42_mended_design.rst`). The correlator channels are now 330 um wide (64%), and run rc15 of commit 27ce27c
builds the chip on them. At the time of this commit rc15 had passed detailed routing (setup -1.40 ns, hold
-0.09 ns, 0 router violations, against rc14's -1.88 and -0.54 ns), and its first ECO round had placed its 978 new
cells and routed 9,200 nets again with 0 violations. The layout rows below are therefore run rc12's, of the previous
freeze (commit 98e61e5, `runs/41_third_eco_round.rst`), and stay open until the mended design is signed off. Its
verdict was SIGNOFF OPEN: 26 checks passed; routing was open only on its 'tool:' row, and electrical and goals were
open. Release 1.0 (tag `v1.0`, commit 9f038a2, run rc4) is described in `doc/release_notes.rst`.

Open items, each with its figure and cause in `signoff/pending` and `doc/verification.rst`:

- every layout figure of the mended design (run rc15 has not yet reached sign-off);
- on rc12: slew on 19 pins and capacitance on 4 flop outputs, from the third ECO round's reroute along detour guides,
  which commit 52c8757 addresses (trial t27: none); skew inside `core.equalizer` and `core.matched_filter_a` (0.296
  and 0.313 ns, target 0.20; three attempts recorded); the outline goal (8,130,930 um2 against 7,450,000);
- `make precursor-check`: a strong earlier path that the mended window takes in, or that lies beyond it, still
  leaves valid segments over the bar of 54 (`far_precursor` 68.84 and 76.98, `near_precursor` 61.12 and 48.63);
- design review A1 (a fade of the acquisition antenna while locked relocks 10.6 segments later on the other one) and
  A8 (a pairing window that ends before carrier lock can settle the wrong pairing after a change of branch), both
  open in `doc/design_review.rst`.

| target | specification | measured | state |
|---|---|---|---|
| throughput, workload | 10.76 Msym/s | 10.76 (`bench`, RTL of the mended design) | met |
| throughput, ADC clock 6% fast | 11.4 Msym/s, no symbol lost | 11.406 (`bench`, RTL of the mended design) | met |
| new taps in service | by segment boundary 3 | boundary 2 (`bench`, RTL of the mended design) | met |
| bench runs on the RTL | all pass | 17 of 17 bench items, 24.9 s of simulation (`make ci-function`, mended design); gate level not yet run on its netlists | met on the RTL |
| coverage | 90% of lines and branches | lines 98.3%, branches 97.5% (`coverage`, mended design) | met |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (`mutants`, default draw, mended design); the survivors are listed in `doc/verification.rst` | met |
| cells after synthesis | at most 96,000 | 78,484 (synthesis of the mended design, run rc14) | met |
| die and core | south pad row, 52% utilization; outline goal at most 7,450,000 um2 | mended design: die 3,638 x 2,269 um (8,254,622 um2) at rc14's floorplan; rc12: 3,638 x 2,235 um, 52% at placement | 52% met, outline goal open |
| logic checks: equivalence, RTL match, structure, crossings | pass | rc12 pass; mended design not yet run | open |
| supply pads | six core VDD and six core VSS pads joined to the ring | mended flow: all twelve straps joined (`scripts/check_floorplan.py` on rc14's placement); rc12: the east VDD and west VSS pads without a via to the ring | met by the floorplan check; currents at sign-off pending |
| setup, slow corner | 0 ns | rc12: func and bist +0.112 ns; typical +2.737, fast +4.198; scan +2.875 | open for the mended design |
| hold | 0 ns | rc12: +0.056 ns at fast, +0.104 typical, +0.183 slow | open for the mended design |
| slew and capacitance | Liberty and SDC limits | rc12: 19 slew and 4 capacitance misses | open |
| routing, antennas, LVS, DRC with seal ring and fill | clean | rc12: 0 rule violations, no antenna over the ratio, 26 of 26 LVS items, 0 DRC markers (6,260 s); signal layers met by `make layer-check` (sign-off's `top_layer` counts the 43 bond pads, tool) | open for the mended design |
| clock slew and port register skew | 150 ps; 1.2 ns | rc12: 102.9 ps; 0.972 ns | open for the mended design |
| power at peak | reported | rc12: 207.5 mW in the workload's peak window at the typical corner (`power`) | reported for rc12 |
| static IR drop at peak | 2% per rail at 1.25 times peak | rc12: 1.372% VDD and 1.717% VSS at 1.25 times (`make power-report`), with two pads not joined | open for the mended design |
| supply EM at peak | under 60% of the LEF's DC limit | rc12: worst 47.1% (VDD Metal1), VSS 34.9% (`make em-check`) | open for the mended design |
| core clock trunk | double width and spacing on Metal4 and Metal5 | rc12: `make final-check` passes | open for the mended design |
| clock tree targets (`doc/floorplan.rst`) | latest flop 2.60 ns, chip skew 0.50 ns, 0.20 ns inside a unit | rc12: latest 2.492 ns, chip skew 0.381 ns; `core.equalizer` 0.296 and `core.matched_filter_a` 0.313 ns | open |
| own checks on the routed chip | pass | rc12: reset, BIST, scan shift, pads, trunk and supply entry, signal layers, no net in pieces passed; `clock-skew` failed; the far-echo eye (`make eye-check`, on the RTL with one stimulus seed) passes at 50.20 on the mended design | open for the mended design |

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
| `make eye-check`, `make precursor-check` | the bench's `far_echo` eye and the valid segments of the precursor cases, judged on the RTL outside the sign-off bench |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `groute`, `droute`, `eco`, `eco2`, `eco3`, `patch`, `finish` | flow stages into `build/flow`, each redone only when the content of its inputs, or of the sections of `flow/settings.json` that it reads, changes; `eco` repairs the routed database and routes its changes, any open clock net and any net that the extraction gives in pieces again, `eco2` and `eco3` do so once more on the previous round's extraction, and `patch` only sizes up cells on paths still under 0.10 ns of setup slack; `finish` writes `final.odb`, `final.v` and `final.gds` with seal ring and fill |
| `make views` | hand-off views of the routed chip into `build/flow/views`: the GDS with seal ring and fill, abstract LEF, Liberty and SPEF at the slow, typical and fast corners, netlist, and the SDC of the func, scan and bist modes (`doc/integration.rst`) |
| `make checks` | the own simulations on `build/flow/synth.v` and the placed database |
| `make em-check`, `final-check`, `pad-check`, `power-report`, `clock-skew`, `layer-check`, `spef_pieces` | supply EM from the sign-off run's currents; utilization, clock trunk rule and supply entry on the final database; its pads against `doc/pad_order.rst`; IR and EM figures at the peak window with a drop map into `build/emcheck/power`; the core clock's insertion delay and skew per unit on sign-off's slow extraction; no signal or clock wire or via above Metal5; no net of the ECO's extraction in pieces; `em-check-bad`, `final-check-bad`, `pad-check-bad`, `power-report-bad`, `clock-skew-bad`, `layer-check-bad`, `fill_bad`, `route_opens_bad`, `spef_pieces_bad`, `row_orientation_bad` (the ECO's check that every cell stands in its row's orientation) and `channels_bad` (placement's check that no other unit's cell stands in a correlator channel) show each own check failing on a bad input |
| `make pad-sheet` | regenerates `doc/pad_order.rst` from `flow/pad_order.csv` and the placed database |
| `make signoff` | the chip from a clean checkout to GDS and the hand-off views, the full sign-off run into `build/signoff/kencur_dfe`, and every own check on the routed chip |
