Run rc5: commit ac6fdcb from an empty build folder, whole sign-off
==================================================================

Run rc5 is a fresh clone of commit cdae7e1 in a folder of its own under ``/var/cache``, with an empty build
folder, ``make droute FLOW_THREADS=8``; then the clone was brought to commit ac6fdcb, whose changes start at the
ECO (``flow/eco.tcl``, ``flow/settings.json``'s ``eco`` section, the ``droute_opens.txt`` rule and the pieces
check), and ``make signoff FLOW_THREADS=8`` ran on. The stages up to the detailed route were therefore not redone:
their inputs' content is the same at both commits, so the build is the one that ac6fdcb gives from an empty folder.
It is the first whole run of the changes made after release 1.0: the trunk's pad exit, the pad strap, five
antenna rounds and two delay cells per scan link (commit 4597db6), and the earlier guides with patches and up to
two delay cells per crossing (commit ac6fdcb).

Flow
----

- Synthesis 74,366 cells; placement 52% (2,285,181 um2 of cells), -0.06 ns; clock tree -0.18 ns; global route
  -1.74 ns, no overflow; detailed route -3.73 ns, -44.23 ns in all, 0 violations, figures equal to rc4's.
- The pdn stage widened the west VDD pad's strap by 1.88 um to meet its stripe.
- ECO (8 threads, 49 minutes): 2,155 resized and 804 new cells, largest move 128.7 um; 7,437 nets routed again,
  54 of them on their earlier guides with 40 patches, none beyond reach; 0 router violations; antenna rounds placed
  126, 14 and 6 diodes and the fourth found none; setup -0.78 ns, -11.52 ns in all on the flow's extraction.
- Flow to GDS about 2 hours; in the whole sign-off (``-j 14``) drc took longest, 5,532 s.

Sign-off
--------

Verdict SIGNOFF FAIL: 20 checks passed; routing, antenna, drc and record failed; parasitics, slack, clocks,
electrical and goals open.

- ``routing``: the rules are clean (the Via2 cut short and both Metal5 minimum-area markers of rc4 are gone);
  ``top_layer`` still counts the 43 bond pads (a 'tool:' row). The item failed on its stale ``rules/*`` row.
- ``drc``: 0 markers (rc4: M5.d twice and TM2.b); the item failed on its stale ``rule/*`` row.
- ``antenna``: no net over the ratio (rc4: one at 211.37); the item failed on its stale row.
- ``record``: setup slack and excepted endpoints differ from rc4's record (the ECO's 84 new crossing delay
  cells); the record was renewed from rc5 afterwards (``--record --only exceptions,slack``).
- ``slack``: setup -0.77733 ns at the slow corner in func and bist, 48 of 25,724 endpoints, -11.52 ns in all, worst
  ``core.weights.step[1]`` to ``core.weights.operand_y[15]`` (an ``and3_1`` driving 0.25 pF, an ``o21ai_1`` with a
  1.26 ns slew); typical +2.408 ns, fast +4.102 ns; scan +3.038 ns at slow. Hold is met in every mode and corner:
  +0.0325 ns slow, +0.0510 typical, +0.0193 fast (rc4: scan -0.012 ns).
- ``electrical``: 22 slew and 15 capacitance misses at the slow corner (rc4 32 and 21), worst 2.651 ns at
  ``core.registers.c715/B`` and 791.9 fF at ``fanout12069/X``.
- ``parasitics``: ``net5172`` in two pieces, as in rc4 (rerouted from the same pin it comes out the same).
- ``clocks``: scan-mode port register skew 1.3259 ns against 1.2; clock slew 106.3 ps.
- ``goals``: die 8,130,930 um2 against 7,450,000.
- Passed: lvs (26 of 26), grid, ir (VDD 1.114%, VSS 1.377% at peak, limit 1.6%), power 208.69 mW, placement,
  macros, corners, sdc, constrained, exceptions, crossings, equiv, rtl, structure, gatesim, size, design, bench,
  coverage, mutants.

Own checks
----------

- Passed: four-state reset and BIST of all ten SRAMs on the final netlist (2,571 cycles), a planted fault in each,
  scan shift of 1,783 cycles through eight chains, ``final-check`` (7 of 7), ``pad-check`` (7 of 7),
  ``layer-check`` (no signal or clock wire or via above Metal5 on 89,348 nets), ``power-report`` and ``eye-check``.
- ``power-report``: drop at 1.25 times peak VDD 1.393%, VSS 1.722% (limit 2%; rc4 1.698% and 1.722%). The west VDD
  pad, which delivered 0.15 mA in rc4's solution, now delivers 32.2 mA (19.1% of the rail) through its widened
  strap, and the south VDD pad's share fell from 29.5% to 24.3%. The east VDD pad and the west VSS pad still
  deliver under 1 mA each.
- ``clock-skew`` failed: latest flop 2.834 ns (limit 2.60), chip skew 0.602 ns (0.50), six units over 0.20 ns
  inside (``core.weights`` 0.565).
- ``spef_pieces`` failed on ``net5172``.
- ``em-check`` failed on its own reading: one VDD and one VSS segment of the solver ran from a strap onto the piece
  that widens it, which lies in no one shape of the net. The check now gives such a segment the narrower of the
  two shapes (``scripts/em_check.py``); run again on rc5 it passes: VDD worst 50.3% (Metal1 rail by the west VDD
  pad, now feeding), VSS 38.4%, limit 60%. Its bad-input cases named a Metal5 stripe of an older grid and no longer
  failed on the expected line; they now name a stripe of the current grid, and ``make em-check-bad`` passes.

Power integrity
---------------

rc5 has rc4's netlist up to the ECO, the same peak window and 208.69 mW in it (SRAMs 42.96, clock 64.40, logic
94.61, pads 6.72 mW). Its pdn stage widened the west VDD pad's TopMetal2 strap by 1.88 um to meet its stripe (the
TM2.b marker of rc4). Figures from ``make power-report`` and ``make em-check`` on rc5's sign-off output:

.. list-table:: Static drop at peak
   :header-rows: 1

   * - rail
     - at peak (limit 1.6%)
     - at 1.25 times peak (limit 2%)
     - worst place
   * - VDD
     - 1.114% (13.40 mV)
     - 1.393% (16.75 mV)
     - ``clkbuf_0_clock_tap_east2_1_net10082`` at (2992.1, 495.7) um
   * - VSS
     - 1.377% (16.50 mV)
     - 1.722% (20.62 mV)
     - ``clkbuf_leaf_13_clock_tap_west0_0_net10073`` at (719.8, 702.7) um

.. figure:: ir_drop_rc5.png

   Static drop of run rc5 at peak, VDD above VSS, at 10 um a pixel, from dark blue (0 mV) to red (16.53 mV). White
   squares are the bond pads that feed the rail.

The west VDD pad, which delivered 0.15 mA in rc4's solution, delivers 32.18 mA (19.1% of VDD) in rc5's. The south VDD
pad's share fell from 29.5% to 24.3% (40.88 mA), and the VDD drop at peak from 1.358% to 1.114%. The east VDD pad
(0.12 mA) and the west VSS pad (0.16 mA) still deliver almost nothing, and VSS is as in rc4. The worst VDD EM item,
50.3% of the DC limit, is the Metal1 rail at (442.5, 850.5) um, beside the west pad that now feeds it (rc4 38.5% worst
of both rails). The power-grid stage of this run left out the rail via of the west VDD, east VDD and west VSS pads
(mended in trial t28, ``runs/42_mended_design.rst``). The widened west VDD strap reached the grid through its stripe,
so the drop and EM figures of this run are those of a grid fed by five VDD and five VSS pads.

What it decided
---------------

The changes after release 1.0 do what they were for in a whole run: routing rules, drc and antenna are clean, and
hold is met in every mode. Setup improved from -0.926 to -0.777 ns on a single ECO round; the remaining paths are the
weight generator's, across a macro row, and nets that the ECO's own repairs sized on placement estimates, which the
second ECO round of commit a4a79a4 addresses (trials t5 to t7). The README's table, ``signoff/pending``,
``runs/signoff.csv`` and ``runs/final.png`` come from this run.
