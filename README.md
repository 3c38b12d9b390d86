# kencur-dfe

kencur-dfe is a two-antenna ATSC 8-VSB diversity equalizer for in-vehicle tuner modules, in IHP SG13G2 at
137.25 MHz. Each antenna's 10-bit I/Q samples are derotated by a shared pilot-locked NCO and estimated once per field
from the field sync by a 256-lag PN511 correlator. A weight generator loads 24 conjugate taps per branch into
double-buffered tap banks, the two matched filters are combined, and one LMS decision-feedback equalizer with 12
feedforward and 96 feedback taps delivers soft symbols on an 8-bit bus timed to the ADC clock. The chip is one flat
level with 65 pads and 10 SRAMs: four correlator stores, two tap banks and four coefficient memories.

![routed layout of run rc12](runs/final.png)

## Status

The chip is not signed off. The figures below come from run rc12 (`runs/41_third_eco_round.rst`): commit 98e61e5
built from an empty build folder with `make signoff FLOW_THREADS=8 SIGNOFF_JOBS=10` (349 min), the whole sign-off and
every own check. Its verdict is SIGNOFF OPEN (not signed off): 26 checks passed; routing is open only on its 'tool:'
row, and electrical and goals are open (`signoff/pending`). Release 1.0 (tag `v1.0`, commit 9f038a2, run rc4) is
described in `doc/release_notes.rst`.

Closed on rc12: setup and hold in every mode and corner (setup +0.112 ns at the slow corner in func and bist, hold
+0.056 ns at the fast corner), routing rules (0 violations), drc (0 markers), lvs, antennas, every net whole in the
extraction, clocks (clock slew 102.9 ps, port register skew 0.972 ns, limit 1.2), the supply grid, static drop and
supply EM at peak, the core clock trunk, the clock tree's insertion delay and chip skew, and every logic, bench,
coverage and mutant check. Open, each with its figure and cause in `signoff/pending`:

- slew on 19 pins (worst 3.36 ns against the Liberty's 2.507 at the slow corner) and capacitance on 4 flop outputs
  (worst `core.correlator_b.statistics.peak_lag[6]`, 507.6 fF against 300). The third ECO round of 98e61e5 cleared
  rc11's twelve misses, and its reroute made these: the global route at each round's start gives some nets detour
  guides that their wires do not take, and the detailed router follows them when it rips such a net up
  (`core.peak_b_lag[6]`: 620 um of wire before the round, 2,870 um after). Commit 52c8757 gives such nets guides on
  their own wire; trial t27 (the third round on rc11's second round) then left no slew or capacitance miss. It has
  not yet had a whole run.
- the clock tree's skew inside two units (own check `clock-skew`: `core.equalizer` 0.296 ns, `core.matched_filter_a`
  0.313 ns, target 0.20), from balancing the trees on placement estimates. Commit 52c8757 trims it in the third ECO
  round; trial t27 read 0.168 and 0.219 ns (no whole run yet), so matched_filter_a stays over with three attempts
  recorded (`runs/41_third_eco_round.rst`).
- the outline goal (8,130,930 um2 against 7,450,000), which the specification's 52% utilization and the grown
  netlist rule out.

What changed since rc11: a third ECO round (`eco3`, 98e61e5) with a setup margin of 0 and a buffer beside the
missing loads of a strong driver; then (52c8757, measured in trials t22 to t27 only) guides on the routed wire and
the clock trim. HEAD carries 52c8757; the table's figures are rc12's, at 98e61e5. The design is one flat level, so
its flat timing is its own sign-off timing.

| target | specification | measured (run rc12, commit 98e61e5, unless named) | state |
|---|---|---|---|
| throughput, workload | 10.76 Msym/s | 10.7601 (`bench`, RTL) | met |
| throughput, ADC clock 6% fast | 11.4 Msym/s, no symbol lost | 11.4057 (`bench`, RTL) | met |
| new taps in service | by segment boundary 3 | boundary 2 (`bench`, RTL) | met |
| bench runs, RTL and gate level | all pass | 17 of 17 bench items; `gatesim` 24 of 24 on the synthesized and final netlists | met |
| coverage | 90% of lines and branches | lines 98.0%, branches 97.2% (`coverage`) | met |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (`mutants`, default draw); the survivors are listed in `doc/verification.rst` | met |
| cells after synthesis | at most 96,000 | 74,366 (`size`) | met |
| die and core | south pad row, 52% utilization; outline goal at most 7,450,000 um2 | die 3,638 x 2,235 um (8,130,930 um2), core 2,917.92 x 1,512.00 um; 52% at placement, 55.8% routed (rc11) | 52% met, outline goal open, `signoff/pending` |
| logic checks: equivalence, RTL match, structure, crossings | pass | pass | met |
| supply grid | every supply pin connected | 0 VDD and 0 VSS pins cut off (`grid`) | met |
| routing | no open, short or rule fault | 0 opens, 0 shorts, 0 rule violations (`routing`); every net whole in the extraction (`parasitics`, `make spef_pieces`) | met |
| signal layers | Metal1 to Metal5 | no signal or clock wire or via above Metal5 on 89,386 routed nets (`make layer-check`); sign-off's item counts the 43 signal ports on their bond pads' TopMetal2 | met by the own check, `signoff/pending` (tool) |
| antennas | no violation | no net over the ratio (`antenna`) | met |
| setup, slow corner | 0 ns | func and bist +0.112 ns; typical +2.737, fast +4.198; scan +2.875 | met |
| hold | 0 ns | met in every mode and corner: +0.056 ns at fast, +0.104 typical, +0.183 slow | met |
| recovery and removal | 0 ns | met in every mode and corner | met |
| slew and capacitance | Liberty and SDC limits | 19 pins over the 2.507 ns slew limit at the slow corner (worst `ANTENNA_208/A`, `core.registers.c586/A` 3.36 ns); 4 flop outputs over the capacitance limit (worst `core.correlator_b.statistics.peak_lag[6]` 507.6 fF against 300); all on nets that the third ECO round routed again along detour guides; trial t27 with 52c8757: none | open, `signoff/pending` |
| clock slew and port register skew | 150 ps; 1.2 ns | clock slew 102.9 ps; port register skew 0.972 ns | met |
| constraints and clocks (`sdc`, `constrained`, `exceptions`) | pass | pass | met |
| power at peak | reported | 207.5 mW in the workload's peak window at the typical corner (`power`) | reported |
| static IR drop at peak | 2% per rail at 1.25 times peak | VDD 1.098%, VSS 1.373% at peak (`ir`: 1.374%, limit 1.6%); 1.372% and 1.717% at 1.25 times (`make power-report`) | met |
| supply EM at peak | under 60% of the LEF's DC limit | worst 47.1% (VDD Metal1), VSS 34.9% (`make em-check`, `doc/power_integrity.rst`) | met |
| core clock trunk | double width and spacing on Metal4 and Metal5 | `make final-check` passes (rc11: pad net 63.4 of 64.4 um on Metal4 and Metal5, 1 um of Metal2 out of the pad's pin; root net 3,520.9 of 3,520.9 um) | met |
| clock tree targets (`doc/floorplan.rst`) | latest flop 2.60 ns, chip skew 0.50 ns, 0.20 ns inside a unit | latest 2.492 ns, chip skew 0.381 ns; two units over 0.20 ns (`core.equalizer` 0.296, `core.matched_filter_a` 0.313) (`make clock-skew` on sign-off's slow extraction); trial t27 with the clock trim: 0.168 and 0.219 ns | latest and chip skew met; skew inside a unit open, `signoff/pending` |
| LVS | pass | 26 of 26 items, 0 opens, 0 shorts | met |
| DRC, seal ring and fill | clean | 0 markers (`drc`, 6,260 s) | met |
| own checks on the routed chip | pass | reset, BIST of all ten SRAMs and a planted fault in each, scan shift through all eight chains (1,783 cycles at 40 ns), pads against the pad order sheet, trunk and supply entry, signal layers, no net in pieces, the far-echo eye (`make eye-check`, on the RTL with one stimulus seed); `clock-skew` fails as above | open where named |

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
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `groute`, `droute`, `eco`, `eco2`, `eco3`, `finish` | flow stages into `build/flow`, each redone only when the content of its inputs, or of the sections of `flow/settings.json` that it reads, changes; `eco` repairs the routed database and routes its changes, any open clock net and any net that the extraction gives in pieces again, and `eco2` does so once more on the first round's extraction; `finish` writes `final.odb`, `final.v` and `final.gds` with seal ring and fill |
| `make views` | hand-off views of the routed chip into `build/flow/views`: the GDS with seal ring and fill, abstract LEF, Liberty and SPEF at the slow, typical and fast corners, netlist, and the SDC of the func, scan and bist modes (`doc/integration.rst`) |
| `make checks` | the own simulations on `build/flow/synth.v` and the placed database |
| `make em-check`, `final-check`, `pad-check`, `power-report`, `clock-skew`, `layer-check`, `spef_pieces` | supply EM from the sign-off run's currents; utilization, clock trunk rule and supply entry on the final database; its pads against `doc/pad_order.rst`; IR and EM figures at the peak window with a drop map into `build/emcheck/power`; the core clock's insertion delay and skew per unit on sign-off's slow extraction; no signal or clock wire or via above Metal5; no net of the ECO's extraction in pieces; `em-check-bad`, `final-check-bad`, `pad-check-bad`, `power-report-bad`, `clock-skew-bad`, `layer-check-bad`, `fill_bad`, `route_opens_bad`, `spef_pieces_bad`, `row_orientation_bad` (the ECO's check that every cell stands in its row's orientation) and `channels_bad` (placement's check that no other unit's cell stands in a correlator channel) show each own check failing on a bad input |
| `make pad-sheet` | regenerates `doc/pad_order.rst` from `flow/pad_order.csv` and the placed database |
| `make signoff` | the chip from a clean checkout to GDS and the hand-off views, the full sign-off run into `build/signoff/kencur_dfe`, and every own check on the routed chip |
