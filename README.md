# kencur-dfe

kencur-dfe is a two-antenna ATSC 8-VSB diversity equalizer for in-vehicle tuner modules, in IHP SG13G2 at
137.25 MHz. Each antenna's 10-bit I/Q samples are derotated by a shared pilot-locked NCO and estimated once per field
from the field sync by a 256-lag PN511 correlator. A weight generator loads 24 conjugate taps per branch into
double-buffered tap banks, the two matched filters are combined, and one LMS decision-feedback equalizer with 12
feedforward and 96 feedback taps delivers soft symbols on an 8-bit bus timed to the ADC clock. The chip is one flat
level with 65 pads and 10 SRAMs: four correlator stores, two tap banks and four coefficient memories.

![routed layout of run rc4](runs/final.png)

## Status

The chip is not signed off. Release 1.0 is commit 9f038a2 (tag `v1.0`), whose flow inputs are those of commit
df14509: run rc4 built df14509 from an empty build folder with `make signoff` (`runs/21_release_candidate_rc4.rst`),
and the release run, `signoff run signoff/kencur_dfe.toml --release`, ran on a clean checkout of 9f038a2 on rc4's
build (`runs/22_release_1_0.rst`, `doc/release_notes.rst`). The release run's verdict is SIGNOFF FAIL: 21 checks
passed; routing, antenna, drc, parasitics, slack, clocks, electrical and goals failed, with the same figures as
rc4's own run (its drc, without the kit's extra rules, counts one marker of rc4's three, and its record passes).
rc4's own sign-off verdict is SIGNOFF FAIL: 20 checks
passed; routing, antenna, drc, parasitics and record failed; slack, clocks, electrical and goals are open
(`signoff/pending`). The record was renewed from rc4 after that run (commits a1b66f1 and 9f038a2). rc4's figures
fill the table below.

Closed on rc4: the supply grid, lvs (0 opens, 0 shorts), static drop (1.358% and 1.377% at peak, limit 1.6%) and
supply EM at peak (worst 38.5% of the DC limit, limit 60%), the core clock trunk on Metal4 and Metal5, clock slew,
and every logic, bench, coverage and mutant check. Open, each with its figure and cause in `signoff/pending`:

- setup at the slow corner, -0.926 ns on 57 endpoints inside the weight generator, whose cells lie on both sides of
  a macro row; the ECO's incremental reroute also gives some nets detours of 1.4 to 1.8 mm, which set rc2's
  -5.158 ns on the same detailed route;
- scan-mode hold, -0.012 ns on 4 scan links into the capture FIFO's synchronizers;
- 32 slew and 21 capacitance misses; scan-mode port register skew 1.323 ns (limit 1.2); the clock tree's skew
  targets (chip skew 0.614 ns, six units over 0.20 ns inside);
- two Metal5 minimum-area markers and one Via2 cut short at the core clock trunk's pad end, one TopMetal2 spacing
  marker at the west VDD pad's strap, one net over the antenna ratio (211 against 200), one net extracted in two
  pieces;
- the outline goal (8,130,930 um2 against 7,450,000).

Commit 4597db6, after the release, changes the flow for the trunk's pad end, the pad strap, the antenna rounds and the
scan links' hold. It has not yet been through a whole run; trial t3 ran its ECO on a detailed route of rc4
(`runs/23_eco_trial_t3.rst`): the trunk's routing markers and the antenna net are gone, but the ECO's reroute
detoured 11 nets by over 1 mm and setup read -3.707 ns, so the ECO's result still varies from run to run. The design is one flat level, so its flat timing is its
own sign-off timing.

| target | specification | measured (run rc4, commit df14509, unless named) | state |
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
| supply grid | every supply pin connected | 0 VDD and 0 VSS pins cut off (`grid`) | met |
| routing | no open, short or rule fault | one Via2 cut short and two Metal5 minimum-area markers at the core clock trunk's pad end (`routing`); one net extracted in two pieces (`parasitics`) | failed; flow changed in 4597db6, not yet rerun |
| signal layers | Metal1 to Metal5 | no signal or clock wire or via above Metal5 on 89,094 nets (`make layer-check`); sign-off's item counts the 43 signal ports on their bond pads' TopMetal2 | met by the own check, `signoff/pending` (tool) |
| antennas | no violation | net11816 at ratio 211.37 against 200 (`antenna`) | failed; five ECO rounds in 4597db6, not yet rerun |
| setup, slow corner | 0 ns | func and bist -0.926 ns, 57 endpoints, -7.29 ns in all (the weight generator); typical +2.302, fast +4.095; scan +3.044 | open, `signoff/pending` |
| hold | 0 ns | func and bist met at every corner (+0.016 ns at fast); scan -0.012 ns at fast, 4 endpoints, the capture FIFO's Gray pointer into its synchronizer's scan input | open, `signoff/pending` |
| recovery and removal | 0 ns | met in every mode and corner | met |
| slew and capacitance | Liberty and SDC limits | 32 slew and 21 capacitance misses at the slow corner | open, `signoff/pending` |
| clock slew and port register skew | 150 ps; 1.2 ns | clock slew 111.8 ps; scan-mode port register skew 1.323 ns at the slow corner | skew open, `signoff/pending` |
| constraints and clocks (`sdc`, `constrained`, `exceptions`) | pass | pass | met |
| power at peak | reported | 208.7 mW in the workload's peak window at the typical corner (SRAMs 43.0, clock 64.4, logic 94.6, pads 6.7 mW) (`power`) | reported |
| static IR drop at peak | 2% per rail at 1.25 times peak | VDD 1.358%, VSS 1.377% at peak (`ir`, limit 1.6%); 1.698% and 1.722% at 1.25 times (`make power-report`) | met |
| supply EM at peak | under 60% of the LEF's DC limit | worst 38.5% (VSS Metal1 rail), 31.1% (south VDD strap); vias at most 15.1% per cut (`make em-check`, `doc/power_integrity.rst`) | met |
| core clock trunk | double width and spacing on Metal4 and Metal5 | pad net 64.7 of 64.7 um and root net 3,594.0 of 3,594.0 um on Metal4 and Metal5 (`make final-check`, 7 of 7) | met |
| clock tree targets (`doc/floorplan.rst`) | latest flop 2.60 ns, chip skew 0.50 ns, 0.20 ns inside a unit | latest 2.847 ns, chip skew 0.614 ns, six units over 0.20 ns (`core.weights` 0.580) (`make clock-skew`) | open, `signoff/pending` |
| LVS | pass | 26 of 26 items: 241,452 instances, 90,026 nets and 47 ports compared, 0 opens, 0 shorts | met |
| DRC, seal ring and fill | clean | 3 markers: M5.d twice at the trunk's pad end, TM2.b once at the west VDD pad's strap (`drc`, 6,407 s) | failed; flow changed in 4597db6, not yet rerun |
| own checks on the routed chip | pass | reset, BIST of all ten SRAMs and a planted fault in each, scan shift through all eight chains (1,783 cycles at 40 ns), pads against the pad order sheet, trunk and supply entry | met |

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
