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

The whole sign-off of rc8 was running when this record was written; its figures follow in the next revision of this
record.
