# kencur-dfe

kencur-dfe is a two-antenna ATSC 8-VSB diversity equalizer for in-vehicle tuner modules, in IHP SG13G2 at
137.25 MHz. Each antenna's 10-bit I/Q samples are derotated by a shared pilot-locked NCO and estimated once per field
from the field sync by a 256-lag PN511 correlator. A weight generator loads 24 conjugate taps per branch into
double-buffered tap banks, the two matched filters are combined, and one LMS decision-feedback equalizer with 12
feedforward and 96 feedback taps delivers soft symbols on an 8-bit bus timed to the ADC clock. The chip is one flat
level with 65 pads and 10 SRAMs: four correlator stores, two tap banks and four coefficient memories.

![routed layout](runs/final.png)

## Status

The chip is routed and streamed to GDS with seal ring and fill, and has had a full sign-off run. It is not signed
off: setup, hold, slew, density and one open clock net fail, as the table and `signoff/pending` give them.
The RTL is frozen at commit ecded69 (every later commit leaves `rtl/` unchanged), and after freeze an RTL change needs
a reason from a report, a review finding or a failing test. Coverage (90% of lines and branches) and mutants run in CI.

Figures come from these runs:
- bench, coverage and mutants: `signoff run --only lock,design,bench,coverage,mutants` on commit 26fc8be, and the same
  checks in CI on commit 904ff8e;
- layout: run real9 (`runs/07_first_routed_chip.rst`), the flow of commit 5882d8c from run real8's clock-tree
  database (`runs/06_channel_regions.rst`), on the RTL of ecded69;
- sign-off: `signoff run signoff/kencur_dfe.toml` on real9's database and GDS with the constraints of commit ed6c31a,
  which count the bus budgets from the clock pads where real9's repair counted them from the registers' mean clock
  arrival. Commit ed6c31a also repairs hold at global route, which no routed run has had yet.

The design is one flat level, so its flat timing is its own sign-off timing.

| target | specification | measured | state |
|---|---|---|---|
| throughput, workload | 10.76 Msym/s | 10.76 (bench, RTL) | met |
| throughput, ADC clock 6% fast | 11.4 Msym/s, no symbol lost | 11.406 (bench, RTL) | met |
| new taps in service | by segment boundary 3 | boundary 2 (bench, RTL) | met |
| bench runs, RTL and gate level | all pass | 12 of 12 on RTL; synthesized and final netlists from three random starts and all ones (`gatesim`) | met |
| coverage | 90% of lines and branches | passes | met |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | met |
| cells after synthesis | at most 96,000 | 62,917 at 96 taps (`size`) | met |
| die and core | south pad row, 52% utilization | die 3638 x 2046 um, core 2918 x 1323 um; 52.0% at placement, 54.7% routed | met |
| logic checks: equivalence, RTL match, structure, crossings | pass | pass | met |
| routing | no open, short or rule fault | 0 router violations; 1 open net and 2 minimum-area faults, all on the core clock's first buffer net | open, `signoff/pending` |
| signal layers | Metal1 to Metal5 | wiring on Metal1 to Metal5; the 43 signal ports on their bond pads' TopMetal2 | open, limit |
| antennas | no violation | none | met |
| setup, slow corner | 0 ns | func -2.88 ns, 562 endpoints | open, `signoff/pending` |
| hold, every corner | 0 ns | func -1.72 ns (slow), -0.78 ns (fast), at the ADC inputs and scan data pins | open, `signoff/pending` |
| scan mode | met | scan output of chain 4 -10.2 ns, removal -1.35 ns, hold -2.68 ns | open, `signoff/pending` |
| slew and capacitance | Liberty and SDC limits | 134 slew and 89 capacitance misses at the slow corner | open, `signoff/pending` |
| constraints (`sdc`, `constrained`, `exceptions`, `clocks`) | pass | pass | met |
| static IR drop at peak | 1.6% per rail | VDD 0.62%, VSS 0.69% (`ir`) | met |
| supply EM at peak | under 60% of the LEF's DC limit | worst 34.4% (VDD Metal1 rail), `make em-check` | met |
| core clock trunk | double width and spacing on Metal4 and Metal5 | rule on all three trunk nets; 24 of 1,009 um and 56 of 432 um on Metal4 and Metal5 | open, `signoff/pending` |
| LVS | pass | 25 of 26 items; the open core clock net above is in two pieces | open, `signoff/pending` |
| DRC, seal ring and fill | clean | seal ring, Activ, GatPoly and TopMetal fill in; 41 Metal2 to Metal5 density windows below 25% (lowest 15.3%); of the other decks, extra decks 1 to 3 found nothing, and the main deck and extra decks 0, 4 and 5 had not finished when this table was written | open, `signoff/pending` |
| own checks on the routed chip | pass | reset, BIST, planted fault and scan shift through all eight chains pass | met |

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
| `doc/` | specification, interface, pad order, design review and verification plan |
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
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `groute`, `droute`, `finish` | flow stages into `build/flow`, each redone only when its inputs' content changes; `finish` writes `final.odb`, `final.v` and `final.gds` with seal ring and fill |
| `make checks` | the own simulations on `build/flow/synth.v` and the placed database |
| `make em-check`, `final-check` | supply EM from the sign-off run's currents, and utilization, clock trunk rule and supply entry on the final database; `em-check-bad`, `final-check-bad` and `fill_bad` show each failing on a bad input |
| `make signoff` | the chip from a clean checkout to GDS, the full sign-off run into `build/signoff/kencur_dfe`, and every own check on the routed chip |
