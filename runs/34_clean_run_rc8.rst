Run rc8: commit 2ac12d6 from an empty build folder, whole sign-off
===================================================================

Run rc8 is a fresh clone in a folder of its own under ``/var/cache`` with an empty build folder, started at commit
e71ff92 with ``make signoff FLOW_THREADS=8``. Its stages up to the detailed route ran at e71ff92; the clone was then
brought forward three times, each time by commits that change only ``flow/eco.tcl``, the ``eco`` section of
``flow/settings.json``, the documents and ``runs/``, so the stages up to the detailed route have the same inputs at
e71ff92 and at 2ac12d6 and the build is the one that 2ac12d6 gives from an empty folder. Both ECO rounds ran at
2ac12d6, and the sign-off (``SIGNOFF_JOBS=10``) and own checks followed in the same ``make signoff``.

Attempts that stopped
---------------------

- The first ECO round started at e71ff92, one minute before the clone was brought to 609a741 (the ECO's capacitance
  margin, SRAM output buffers and SRAM input delay cells), and was stopped after 27 minutes so that the round would
  run 609a741's script.
- At 609a741 the first round ran through (-0.19 ns on its own extraction, -0.71 ns in all). The second round stopped
  with EST-0104 (inconsistent parasitics state) at its first ``insert_buffer``: its first step had raised a fanout
  buffer in place before any resizer command of the stage. The first round had inserted a buffer before its first
  raise. A scratch test on the kit's small example design gave the same error for a raise by odb ``swapMaster`` or by
  ``replace_cell`` ahead of the first ``insert_buffer``, and none where an ``insert_buffer``, a ``repair_design`` or a
  hold repair came first.
- At 6b090d0 a hold repair to -100 ns, which changes nothing, came ahead of the raises. The first round then stopped
  in ``repair_design`` with RSZ-0074 (no global route to one of a net's pins, ``core.weights.c589/Y``); a trial of the
  second round on 609a741's first round (t13's first attempt) stopped the same way.
- Commit 2ac12d6 leaves the raises of both buffer steps until ``repair_design`` has run. Both rounds ran through.

Flow
----

- Synthesis, floorplan, scan, grid, placement, clock tree, global and detailed route as in rc7 (the same inputs):
  placement 52%, -0.06 ns; clock tree -0.18 ns; global route -1.45 ns, no overflow; detailed route -1.29 ns,
  -18.77 ns in all, 0 router violations, one net in pieces. The stages to the detailed route took 54 minutes, with
  no other run on the machine.
- ECO round 1 (2ac12d6, 48 minutes): the violator scan at 5% more capacitance found 47 nets (35 buffered, 12 fanout
  buffers raised); 67 of 1,811 driven nets on failing paths buffered and 166 fanout buffers raised after
  ``repair_design``; 96 SRAM inputs under 0.1 ns of hold took a delay cell; 2,207 resized and 907 new cells, largest
  move 128.7 um, 40 new cells placed beyond the bound; 8,727 nets routed again; diode rounds placed 174, 6 and 21
  diodes, and 4 gates still over the ratio took a buffer; 0 router violations; setup -0.14 ns, -0.90 ns in all on its
  own extraction; every net whole.
- ECO round 2 (2ac12d6, 27 minutes): 3 nets buffered and 1 raised, 7 of 198 critical nets buffered and 12 raised;
  19 SRAM inputs took a delay cell; 35 resized and 84 new cells, largest move 96.6 um, 20 beyond the bound; 0
  router violations; setup -0.23 ns, -0.37 ns in all, hold +0.02 ns on its own extraction.

Trial t13
---------

Trial t13 ran 2ac12d6's second round on 609a741's first round (rc8's first attempt, a copy of its ``eco.odb``,
``eco.spef`` and lists), with 6 threads beside rc8, and sign-off's routing, antenna, slack, parasitics and electrical
items on it (``-D layout=.../eco2``, 5 minutes):

- setup -0.12576 ns at the slow corner in func and bist on 2 of 25,708 endpoints (-0.1578 ns in all), worst
  ``core.derotator_a.derot_i1[1]`` to ``core.correlator_a.store.store_word[13]``; typical +2.742, fast +4.228, scan
  +4.702 at slow;
- hold met in every mode and corner: +0.0555 ns at fast, +0.1166 typical, +0.1804 slow; the ``taps_a`` and ``taps_b``
  SRAM data inputs, which missed by 0.008 to 0.018 ns in rc7 and t12, now pass;
- no slew miss; one capacitance miss in each mode at the slow and typical corners, ``fanout5965/X`` at 349.2 fF
  against the 300 fF default limit of the kit's Liberty. The second round had marked this ``sg13g2_buf_1`` to be
  raised to ``buf_8``, and the legalization took the resize back for want of room, so the cell stayed ``buf_1``
  (read from t13's ``eco2.odb``). A raise that is taken back leaves the net as it was: it needs a buffer beside the
  driver instead, which is not yet written;
- routing: 0 rule violations (the pending row for the shorts of rc7 is now stale), and the 43 bond pads on
  TopMetal2 (``top_layer``, a 'tool:' row);
- antenna clean; every net whole.

Trial t14
---------

Trial t14 ran the second round of the commit after 2ac12d6 on the same input as t13: a buffer whose raise the
legalization takes back gets an ``sg13g2_buf_8`` beside it that takes every load. Three raises were taken back
(``fanout5965``, ``fanout5854``, ``fanout5852``), and each took a buffer. Sign-off's routing, antenna, slack,
parasitics and electrical items on its ``eco2``:

- electrical: no slew and no capacitance miss in any mode or corner (t13: ``fanout5965/X`` at 349.2 fF);
- setup -0.17877 ns at the slow corner in func and bist on 3 endpoints (-0.3252 ns in all), worst
  ``core.correlator_a.engine.word[2]`` to an accumulator of the correlator engine; scan +4.702 ns at slow;
- hold met: +0.0559 ns at fast, +0.1162 typical;
- routing rules clean, antenna clean, every net whole.

The flow's own extraction read -0.18 ns and -0.33 ns in all (t13: -0.13 and -0.16). The three new buffers sit on
nets away from the failing paths; the 0.05 ns between t13 and t14 is the spread of the second round's reroute.

Sign-off
--------

Verdict SIGNOFF FAIL: 25 checks passed; routing failed; slack, electrical and goals open. The sign-off ran at 10
jobs; drc took 6,015 s.

- ``routing``: 0 opens, 0 shorts, 0 rule violations. The item failed on its pending row for rc7's shorts, which no
  longer occur (row removed), and on ``top_layer``, which counts the 43 bond pads (a 'tool:' row).
- ``slack``: setup -0.22804 ns at the slow corner in func and bist, 3 of 25,708 endpoints, -0.3701 ns in all: worst
  ``core.derotator_a.derot_i0[9]`` to ``core.acquisition.pairing.difference[9]``, then
  ``core.correlator_a.engine.word[2]`` to an accumulator of the correlator engine (-0.1283) and
  ``difference[8]`` (-0.0138); typical +2.673, fast +4.229, scan +3.267 at slow. Hold met in every mode and corner:
  +0.0459 ns at fast (``taps_a`` collar read data into ``core.weights``), +0.1173 typical, +0.1762 slow, where the
  worst is now a ``taps_b`` SRAM data input behind its delay cell.
- ``electrical``: no slew miss; one capacitance miss at the slow and typical corners in each mode,
  ``fanout5965/X`` (``sg13g2_buf_1``) at 345.9 and 310.8 fF against the kit's default limit of 300 fF: the second
  round's raise of this buffer was taken back by the legalization, as in trial t13. The SRAM output of rc7
  (``coef_0`` ``A_DOUT[29]``) now has a buffer beside the macro.
- ``clocks``: scan-mode port register skew 0.848 ns (limit 1.2; rc7 0.856), clock slew 105.5 ps (limit 150).
- ``antenna``, ``parasitics`` (every net whole), ``drc`` (0 markers), ``lvs`` (26 of 26) pass.
- ``ir``: VDD 1.115%, VSS 1.378% at peak (limit 1.6%). ``power``: 208.9 mW in the peak window.
- ``record``: 20 of 20 items within their tolerances of rc7's record; the record was renewed from rc8 with
  ``--record --only exceptions,slack``.
- ``goals``: die 8,130,930 um2 against 7,450,000 (pending, unchanged).
- Placed cells 90,198, standard-cell area 1,609,215 um2, 55.9% of the core routed.

Own checks
----------

Reset (every control output known after reset), BIST of all ten SRAMs with a planted fault in each (2,571 cycles),
scan shift through the eight chains (1,783 cycles at 40 ns), em-check (VDD 50.4%, VSS 38.5% of the DC limit),
final-check (trunk 63.4 of 64.4 um and 3,594.0 of 3,594.0 um on Metal4 and Metal5, supply entry), pad-check,
layer-check (no signal or clock wire or via above Metal5 on 89,556 routed nets), spef_pieces (no net of the second
round's extraction in pieces), power-report (1.394% and 1.723% at 1.25 times peak) and the far-echo eye on the final
netlist pass. ``clock-skew`` fails: latest flop 2.863 ns (limit 2.60), chip skew 0.632 ns (0.50), and five units over
0.20 ns inside (``core.weights`` 0.570, ``core.matched_filter_a`` 0.336, ``core.delay_line_b`` 0.335,
``core.equalizer`` 0.276, ``core.matched_filter_b`` 0.229); ``core.acquisition`` is now at 0.196.

.. list-table:: rc7 against rc8, sign-off unless named
   :header-rows: 1

   * - figure
     - rc7 (762f963)
     - rc8 (2ac12d6)
   * - setup, slow corner (ns)
     - -0.361, 44 endpoints, -5.345 in all
     - -0.228, 3 endpoints, -0.370 in all
   * - hold, worst (ns)
     - -0.008 (fast, 1 endpoint)
     - +0.046 (fast)
   * - slew and capacitance misses, slow corner
     - 0 and 1
     - 0 and 1
   * - routing rule markers
     - 9 (trunk against leftover obstructions)
     - 0
   * - scan-mode port register skew (ns)
     - 0.856
     - 0.848
   * - antenna, drc, lvs, nets whole
     - clean
     - clean
   * - static drop at peak, VDD and VSS
     - 1.115%, 1.378%
     - 1.115%, 1.378%

Power integrity
---------------

rc8 has rc7's grid and netlist and 208.90 mW in the peak window. The power-grid stage of this run left out the rail
via of the west VDD, east VDD and west VSS pads (mended in trial t28, ``runs/42_mended_design.rst``). The widened west
VDD strap reached the grid through its stripe, so the drop and EM figures of this run are those of a grid fed by five
VDD and five VSS pads.

.. figure:: ir_drop_rc8.png

   Static drop of run rc8 at peak, VDD above VSS, at 10 um a pixel, from dark blue (0 mV) to red. White squares are
   the bond pads that feed the rail.

What it decided
---------------

The SRAM input delay cells close hold, the held-once trunk closes routing, and the SRAM output buffer and the 5%
capacitance margin leave one capacitance miss, on a buffer whose raise was taken back. Commit 8f5c7ed gives such a
buffer a drive buffer beside it (trial t14: no miss). Setup misses on three endpoints by up to 0.23 ns, and the
second round's figure moves by 0.05 to 0.1 ns with the first round's routing (t13 -0.126, t14 -0.179, rc8 -0.228 on
the same script). The clock tree's skew targets are unchanged, since the clock tree stage is rc7's. Next: a whole run
of 8f5c7ed, and the paths from ``core.derotator_a`` into ``core.acquisition.pairing`` and inside the correlator engine
at the detailed route, where the last setup misses start.
