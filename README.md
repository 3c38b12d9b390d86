# kencur-dfe

kencur-dfe is a two-antenna ATSC 8-VSB diversity equalizer for in-vehicle tuner modules, in IHP SG13G2 at
137.25 MHz. Each antenna's 10-bit I/Q samples are derotated by a shared pilot-locked NCO and estimated once per field
from the field sync by a 256-lag PN511 correlator. A weight generator loads 24 conjugate taps per branch into
double-buffered tap banks, the two matched filters are combined, and one LMS decision-feedback equalizer with 12
feedforward and 96 feedback taps delivers soft symbols on an 8-bit bus timed to the ADC clock. The chip is one flat
level with 65 pads and 10 SRAMs: four correlator stores, two tap banks and four coefficient memories.

![placed layout](runs/place.png)

## Status

The RTL, reference model and bench are complete at full size, and the chip is placed with stitched scan chains and
has a first clock tree and global route. Detailed routing, GDS and the full sign-off run are not done, so nothing is
signed off. Bench figures are from `signoff run --only lock,design,bench,coverage,mutants` in CI on commit d9598c3, and the
mutant count from the same check on the commit that sharpened the fading, single_path and short_fields cases;
layout figures are from run real6 (`runs/04_rtl_paths_and_clock_tree.rst`, `runs/05_global_route.rst`) on the RTL
of commit ecded69.

| target | specification | measured | state |
|---|---|---|---|
| throughput, workload | 10.76 Msym/s | 10.76 (bench, RTL) | met |
| throughput, ADC clock 6% fast | 11.4 Msym/s, no symbol lost | 11.406 (bench, RTL) | met |
| new taps in service | by segment boundary 3 | boundary 2 (bench, RTL) | met |
| bench runs | all pass | 12 of 12 | met |
| coverage | 90% of lines and branches | passes | met |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | met |
| cells after synthesis | at most 96,000 | 63,163 at 96 taps | met |
| die and core | south pad row, 52% utilization | die 3638 x 2046 um, core 2918 x 1323 um, 52% at placement | met |
| setup, slow corner, func, placed | placement aim -0.36 ns | -0.41 ns, TNS -4.9 ns | open |
| setup, slow corner, after the clock tree | 0 ns | -0.40 ns, TNS -2.0 ns | open |
| setup at global route, before repair | 0 ns | -6.37 ns (nets crossing the SRAM rows) | open |
| constraints (`signoff --early`) | no failing item | PARTIAL, none failing | met |
| hold, fast corner, after the clock tree | 0 ns | +0.05 ns | met before routing |
| scan and bist modes timed | met | constraints only | open |
| static IR drop at peak | 1.6% per rail | not run | open |
| supply EM at peak | 60% of the LEF limit | not run | open |
| `adc_clk` skew at the capture flops | 2% of the period, 0.93 ns | 1.06 ns | open |
| DRC, LVS, antennas, seal ring and fill | clean | not run | open |

The planned size was 32,000 cells. The first synthesis gave 65,707 at 120 feedback taps, so `FEEDBACK_TAPS` is 96,
the nearest value of the accepted range, and the specification's planned size follows the synthesized figure
(`runs/01_first_synthesis.rst`). Known weaknesses of the equalizer and of the bench are listed in
`doc/verification.rst`, section "Known misses and weaknesses". The design is one flat level, so its own timing is its
flat timing.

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
