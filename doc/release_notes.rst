Release notes
=============

Release 1.0
-----------

Release 1.0 is commit 9f038a2, tagged ``v1.0``. It is not signed off: the release run's verdict is
SIGNOFF FAIL, with 21 checks passed and routing, antenna, drc, parasitics, slack, clocks, electrical and goals
failed (``runs/22_release_1_0.rst``). Its figures equal those of run rc4's own sign-off run, except that ``record``
passes and ``drc`` counts one marker (TM2.b) where rc4's run, with the kit's extra rules, counted three.

How it was built:

- Run rc4 cloned commit df14509 into a new folder and ran ``make signoff FLOW_THREADS=8`` with an empty build folder:
  synthesis to GDS (1 h 56 min), the hand-off views, the whole sign-off run (1 h 47 min) and the project's own checks
  on the final netlist and database (``runs/21_release_candidate_rc4.rst``).
- Commits a1b66f1 and 9f038a2 renew ``runs/signoff.csv`` from rc4's build and change nothing else, so the flow
  inputs of 9f038a2 are those of df14509 and its build is rc4's.
- The release run, ``signoff run signoff/kencur_dfe.toml --release -j 8 --out build/signoff/release``, ran on a
  clean checkout of 9f038a2 with its build folder linked to rc4's (``runs/22_release_1_0.rst``).

The released design builds from 9f038a2 with ``make signoff``, as the README says. At 8 threads the stages up to
detailed route gave run rc2's figures again; the ECO's reroute does not repeat so: trial rc3 ran the same ECO on
rc2's detailed route and read -4.14 ns where rc4 reads -0.93 ns.

Signed off at 1.0
~~~~~~~~~~~~~~~~~

Items that pass at the release's bars:

- function: 17 of 17 bench runs, throughput 10.7601 Msym/s (10.76 asked) and 11.4057 with the ADC clock 6% fast
  (11.4 asked), new taps in service by segment boundary 2 (3 asked); gate-level simulation 24 of 24; coverage lines
  98.0%, branches 97.2%; mutants 27 of 30 and 18 of 20 in control;
- logic: size (74,366 cells, at most 96,000), equivalence, RTL match, structure, clock domain crossings,
  constraints, exceptions, corners;
- layout: placement, macros, supply grid, lvs (241,452 instances, 90,026 nets, 47 ports; 0 opens, 0 shorts);
- power and supply: 208.7 mW in the peak window; static drop VDD 1.358% and VSS 1.377% at peak (limit 1.6%, that is
  2% at 1.25 times peak, where ``make power-report`` reads 1.698% and 1.722%); supply EM worst 38.5% of the DC limit
  (limit 60%, ``make em-check``).

Own checks that pass on rc4's final netlist and database (``make signoff``): four-state reset, at-speed BIST of all
ten SRAMs and a planted fault in each, scan shift through all eight chains, pad order sheet against the database,
core clock trunk on Metal4 and Metal5 at double width and spacing with supply entry only at the core supply pads,
and no signal or clock wire above Metal5.

Open at 1.0
~~~~~~~~~~~

Each open item with its best figure and its cause (``signoff/pending`` holds the same rows):

.. list-table::
   :header-rows: 1

   * - item
     - figure at 1.0 (rc4)
     - best figure so far
     - cause
   * - setup, slow corner, func and bist
     - -0.926 ns, 57 endpoints, -7.29 ns in all
     - -0.777 ns (run real15, an earlier netlist)
     - the weight generator's cells on both sides of a macro row (a 1,044 um net from an ``and3_1``); the ECO's
       incremental reroute detours some nets by 1.4 to 1.8 mm (rc2's -5.158 ns on the same detailed route)
   * - hold, scan mode, fast corner
     - -0.012 ns, 4 endpoints
     - -0.012 ns
     - one delay cell on the scan link into a capture FIFO synchronizer's first stage is 12 ps short
   * - slew and capacitance, slow corner
     - 32 and 21 misses (2.872 ns, 446.5 fF)
     - 15 and 23 (run real15)
     - long routed nets with weak drivers after the ECO's reroute
   * - scan-mode port register skew
     - 1.323 ns (limit 1.2)
     - 1.323 ns
     - the capture flops reach ``core_clk`` through the clock multiplexers and the core tree in scan mode
   * - clock tree targets (own check)
     - latest flop 2.847 ns (2.60), chip skew 0.614 ns (0.50), six units over 0.20 ns inside
     - the same in rc2
     - the weight generator's gated flops on both sides of a macro row; the tree's balance
   * - routing and drc
     - Via2 cut short and two Metal5 minimum-area markers at the trunk's pad end (routing; drc's M5.d in rc4's run
       with the extra rules); one TM2.b at the west VDD pad's strap
     - real13 clean
     - the trunk's via stack inside the pad's obstruction and lone Via4 landings; a strap 1.88 um from a stripe
   * - antenna
     - one net at ratio 211.37 (200)
     - real13 clean
     - the ECO's three antenna rounds ended with one net left
   * - parasitics
     - one net extracted in two pieces (``net5172``)
     - the same in rc2
     - not yet found; ``lvs`` finds the net whole
   * - signal layers (sign-off's ``top_layer``)
     - 43 ports counted on their bond pads' TopMetal2
     - ``make layer-check`` passes
     - tool: sign-off counts a padded chip's bond pads; the own check stands in
   * - outline goal
     - 8,130,930 um2 (7,450,000)
     - the same since the RTL freeze
     - the per-branch windows and the carry chains added 10,643 cells after the outline was set

After 1.0
~~~~~~~~~

Commit 4597db6 changes the flow for the trunk's pad end (``flow/trunk.tcl``), the pad strap (``flow/pdn.tcl``), and
in the ECO two delay cells per scan link, five antenna rounds and the earlier guides kept for nets whose pins allow.
It has not yet been through a whole run; the pdn stage alone on rc4's database widened the west VDD strap by 1.88 um,
and trial t3 (``runs/23_eco_trial_t3.rst``) ran its ECO on a detailed route of rc4: the trunk's routing markers
and the antenna net are gone, scan-mode hold moved to -0.011 ns on the crossing's data pin, and setup read -3.707 ns
from the reroute's detours.

Run rc5 (``runs/27_clean_run_rc5.rst``) built commit ac6fdcb, which adds to 4597db6 the ECO's reroute on the guides
that its nets were routed on and two delay cells per crossing, from an empty build folder and ran the whole
sign-off: routing rules, drc and antenna clean, hold met in every mode and corner, setup -0.777 ns on 48 endpoints,
22 slew and 15 capacitance misses, and ``net5172`` still in two pieces. It is not a release: no release run was made
on it. Commits a4a79a4 and 2bcebef add a second ECO round and keep weak buffers and delay cells out of the ECO's
electrical and setup repairs, measured so far only in trials on rc4's detailed route.

Run rc7 (``runs/32_clean_run_rc7.rst``) built commit 762f963 from an empty build folder and ran the whole sign-off:
the second ECO round, the test clock multiplexers fed ahead of the taps' balancing, the ECO's buffers behind
registers and weak drivers, and a buffer beside each gate that the diodes leave over the antenna ratio. Against rc5,
setup went from -0.777 to -0.361 ns (44 endpoints), the slew and capacitance misses from 37 to 1, scan-mode port
register skew from 1.326 to 0.856 ns, and no net is in pieces; antenna, drc and lvs stay clean. Hold misses by
0.008 ns at the fast corner on one SRAM data input, and the routing item finds 9 shorts between the clock trunk and
blockages that the first ECO round left in the database. It is not a release: no release run was made on it.
Commits aed68ae and 9b681e4 mend those two ECO faults and are measured so far only in trial t12 on rc7's first round.

Run rc8 (``runs/34_clean_run_rc8.rst``) built commit 2ac12d6 from an empty build folder and ran the whole sign-off:
the trunk held once, fanout buffers raised in place after ``repair_design``, routed violators found with a 5%
capacitance margin, SRAM outputs buffered beside the macro and a delay cell ahead of each SRAM input short of 0.1 ns
of hold. Against rc7, setup went from -0.361 ns on 44 endpoints to -0.228 ns on 3, hold is met in every mode and
corner, and the routing rules are clean; one capacitance miss stays, on a buffer whose raise the legalization took
back. It is not a release: no release run was made on it. Commit 8f5c7ed buffers beside such a buffer and is
measured so far only in trial t14.
