Run rc7: commit 762f963 from an empty build folder, whole sign-off
==================================================================

Run rc7 is a fresh clone of commit 04699d9 in a folder of its own under ``/var/cache``, with an empty build folder,
and ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=8``. While its detailed route ran, the clone was brought to commit
762f963, whose changes after 04699d9 lie in ``flow/eco.tcl``, the ``eco`` section of ``flow/settings.json``, the
documents and ``runs/``, so that the ECO stages ran 762f963's script and the earlier stages' inputs are the same at
both commits. The build is therefore the one that 762f963 gives from an empty folder. It is the first whole run of
the second ECO round (stage ``eco2``), the test clock feed of the clock multiplexers (04699d9), the ECO's buffers
behind registers and weak drivers (75be26e) and its antenna buffers (00d9fa6).

Run rc6, a clone of commit 75be26e started 28 minutes earlier, stopped in its first ECO round: the scan-link and
crossing steps, which only a first round runs, set a global variable named ``source``, and the stage then looked
for ``core_clock_pieces.txt``. Commit 762f963 renames the stage's own variable. rc6's stages up to the detailed
route gave rc5's figures again (detailed route -3.73 ns, -44.23 ns in all). Trial t11 ran 762f963's first round on
rc6's detailed route and read -0.20 ns, -2.09 ns in all, on its own extraction, and was then stopped.

Flow
----

- Synthesis 74,366 cells; placement 52%, -0.06 ns; clock tree -0.18 ns; global route -1.74 ns, no overflow.
- Clock tree: the balancing as in rc5, then both test clock inputs fed from their branches ahead of the taps'
  balancing buffers, and two leaf buffers taken out behind each.
- Detailed route -1.29 ns, -18.77 ns in all, 0 router violations (rc5: -3.73 and -44.23); one net in pieces.
- ECO round 1 (53 minutes): 38 nets with misses buffered, 188 of 1,586 critical nets buffered; 2,089 resized and
  935 new cells, largest move 128.7 um; 8,636 nets routed again, 43 on their earlier guides; diode rounds placed 111,
  6 and 15 diodes; one pin left over the ratio took a buffer, whose neighbours gave way, and one of their nets came
  back over the ratio; setup -0.19 ns, -2.01 ns in all; every net whole.
- ECO round 2 (30 minutes): 2 nets buffered, 23 of 367 critical nets buffered; 29 resized and 72 new cells; 994
  nets routed again; diode rounds placed 48 and 1 diodes and the third found none; 0 router violations; setup
  -0.36 ns, -5.35 ns in all on its extraction.
- Flow to GDS 2 h 50 min, next to run rc6 and trials t9 to t12 on the same machine.

Sign-off
--------

Verdict SIGNOFF FAIL: 22 checks passed; routing, parasitics, clocks and record failed; slack, electrical and goals
open.

- ``clocks``: every item passes, and the item failed only on its stale pending row (since removed). Scan-mode port
  register skew 0.856 ns (limit 1.2; rc5 1.326), clock slew 105.5 ps (limit 150).
- ``parasitics``: every net whole (rc5: ``net5172`` in two pieces); the item failed only on its stale pending row.
- ``routing``: 9 shorts, 2 on Metal2, 2 on Metal4 and 5 on Metal5, between the core clock trunk's wires and 8
  routing obstructions left in the database by the first ECO round, whose antenna buffer step held the trunk a
  second time; ``top_layer`` still counts the 43 bond pads (a 'tool:' row). The GDS carries no obstruction: drc and
  lvs read it clean.
- ``slack``: setup -0.36068 ns at the slow corner in func and bist, 44 of 25,708 endpoints, -5.345 ns in all, worst
  ``core.slots.slot_active`` to ``core.matched_filter_a.newest[2]`` through 23 buffers of one fanout tree; typical
  +2.675, fast +4.229, scan +3.189 at slow. Hold -0.008 ns at the fast corner on one endpoint,
  ``core.matched_filter_a.g_branch_a.taps_a.collar.write_data_q[23]`` to the tap bank's ``A_DIN[23]``; +0.0056 slow,
  +0.016 typical. Recovery and removal are met.
- ``electrical``: no slew miss (rc5: 22); one capacitance miss in each mode at the slow corner (rc5: 15),
  ``core.equalizer.g_coef_0.coef_0.macro/A_DOUT[29]`` at 70.9 fF against the SRAM output's 64 fF.
- ``antenna``: no net over the ratio. ``drc``: 0 markers (5,331 s). ``lvs``: 26 of 26 items.
- ``ir``: VDD 1.115%, VSS 1.378% at peak (limit 1.6%). ``power``: 208.9 mW in the peak window.
- ``record``: setup slack and excepted endpoints (2,134 against 2,198) differ from rc5's record; renewed from rc7
  with ``--record --only exceptions,slack``.
- ``goals``: die 8,130,930 um2 against 7,450,000 (pending, unchanged).

Own checks
----------

Reset (every control output known 600 cycles after reset), BIST of all ten SRAMs with a planted fault in each
(2,571 cycles), scan shift through the eight chains (1,783 cycles at 40 ns), em-check (VDD 50.4%, VSS 38.6% of the
DC limit), final-check, pad-check, layer-check, spef_pieces (no net of the second round's extraction in pieces) and
power-report (1.394% and 1.723% at 1.25 times peak) pass. ``clock-skew`` fails: latest flop 2.859 ns (limit 2.60),
chip skew 0.636 ns (0.50), and six units over 0.20 ns inside (``core.weights`` 0.582, ``core.matched_filter_a``
0.336, ``core.delay_line_b`` 0.334, ``core.equalizer`` 0.276, ``core.matched_filter_b`` 0.233,
``core.acquisition`` 0.200).

.. list-table:: rc5 against rc7, sign-off unless named
   :header-rows: 1

   * - figure
     - rc5 (ac6fdcb)
     - rc7 (762f963)
   * - setup, slow corner (ns)
     - -0.777, 48 endpoints, -11.52 in all
     - -0.361, 44 endpoints, -5.345 in all
   * - hold, worst (ns)
     - +0.019 (fast)
     - -0.008 (fast, 1 endpoint)
   * - slew and capacitance misses, slow corner
     - 22 and 15
     - 0 and 1
   * - scan-mode port register skew (ns)
     - 1.326
     - 0.856
   * - nets in pieces
     - 1
     - 0
   * - routing rule markers
     - 0
     - 9 (trunk against leftover obstructions)
   * - antenna, drc, lvs
     - clean
     - clean
   * - static drop at peak, VDD and VSS
     - 1.114%, 1.377%
     - 1.115%, 1.378%

Power integrity
---------------

rc7 has rc5's grid and netlist, the same peak window and 208.88 mW in it (SRAMs 42.96, clock 64.37, logic 94.84, pads
6.72 mW). ``make power-report`` reads a static drop at peak of 1.115% (13.40 mV) on VDD and 1.378% (16.50 mV) on VSS,
at the same places as in rc5. The west VDD pad delivers 32.20 mA and the south VDD pad 40.92 mA (24.3% of the rail).
The power-grid stage of this run left out the rail via of the west VDD, east VDD and west VSS pads (mended in trial
t28, ``runs/42_mended_design.rst``). The widened west VDD strap reached the grid through its stripe, so the drop and
EM figures of this run are those of a grid fed by five VDD and five VSS pads.

.. figure:: ir_drop_rc7.png

   Static drop of run rc7 at peak, VDD above VSS, at 10 um a pixel, from dark blue (0 mV) to red (16.54 mV). White
   squares are the bond pads that feed the rail.

What it decided
---------------

The test clock feed closes the ``clocks`` item, the buffers behind registers and weak drivers take the electrical
misses from 37 to 1, and the second round keeps every net whole. Two faults of the ECO showed: the antenna step's
second trunk hold (mended in commit aed68ae) and the critical-net step's buffers behind fanout buffers, which
lengthened one fanout tree by seven stages (commit 9b681e4, trial t12: -0.176 ns on 6 endpoints). The SRAM output
with a capacitance miss and the one hold endpoint at an SRAM input are next, then a whole run of those commits.
