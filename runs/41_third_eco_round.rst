Run rc12 and trials t22 to t27: a third ECO round, guides on the routed wire, the clock trimmed inside units
============================================================================================================

Run rc12 is a fresh clone of commit 98e61e5 (the third ECO round) with an empty build folder under
``/var/cache``, started with ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=10``. No clone was brought forward
during its run. Trials t22 to t27 each ran the third round alone (``ECO_ROUND=3 openroad -no_init -exit
flow/eco.tcl``) on a copy of run rc11's ``eco2.odb`` and ``eco2.spef``, with ``eco2_reroute.txt`` made from them
as the Makefile makes it. The threads were 8 (t22, t23, t27), 4 (t24, t25) and 2 (t26a, t26b).

Causes in rc11
--------------

rc11 (``runs/40_channel_keep_rc11.rst``) ended with 10 slew and 2 capacitance misses at sign-off:

- ``core.estimate_a_data[38]``, driven by ``corr_a_lag.collar.read_data[38]`` (``sg13g2_sdfrbpq_2``), had 0.52 pF
  on ``eco.odb`` and 0.71 pF on ``eco2.odb`` (3,678 um of wire), against 0.60 pF: the second round routed it
  again, longer. A fresh session on ``eco2.odb`` with either extraction shows the miss; the second round's own
  report at its end did not.
- The BIST data inputs 46 to 53 of ``corr_b_lag`` and 45 of ``corr_b_span`` hang on a repeater
  (``wire10096``, ``sg13g2_buf_8``) over 1,615 um; the ECO keeps the net of a driver as strong as its drive buffer,
  so no round changed them. Their setup slack in bist mode is +3.97 ns, hold +1.03 ns.

Trial t22: the third round (commit 98e61e5)
-------------------------------------------

A setup margin of 0 ns, and a ``buf_8`` beside each instance's missing inputs on a strong driver's net
(``eco.load_buffer_rounds``). The round placed 2 load-side buffers and 3 drive buffers, 12 buffers from
``repair_design``, and no setup or hold repair; 227 nets were routed again. The flow's extraction then read setup
+0.14 ns, hold +0.05 ns, 0 router violations, and all twelve of rc11's misses gone. One new capacitance miss came:
``corr_b_lag.collar.read_data[48]`` (``sg13g2_sdfrbpq_1``) at 0.53 pF against 0.30 pF, with slews of 3.3 to 3.5 ns
at its loads. None of its pins moved; its wire went from 724 um to 3,048 um, along guides of 4,824 um (sum of the
boxes' sides) that the global route at the round's start had given it.

Guides on the routed wire (t24, t25, t27)
-----------------------------------------

Every net whose guides are over twice its wire and 500 um longer gets guides on its own wire before each detailed
route (``follow_wires``, ``eco.stale_guide_ratio``, ``eco.stale_guide_um``). On rc11's ``eco2.odb`` 32 nets qualify
(58 mm of guides fewer); in the round, 29 to 30 after its global route.

- t24 (4 threads, no clock trim): setup +0.14 ns, hold +0.05 ns, 0 router violations; a fresh reading of its
  extraction still found ``read_data[48]`` at 0.53 pF and ``read_data[42]`` at 0.35 pF. Both nets still had their
  global route's guides: they were among the nets routed again, whose wires were taken out before
  ``follow_wires`` first ran, and the incremental global route does not route afresh a net whose pins did not
  change. ``follow_wires`` now runs at the start of each reroute as well, while the wires are still there.
- t25 (4 threads, with the clock trim below): no slew or capacitance miss in a fresh reading of its extraction;
  ``read_data[48]`` kept its 724 um wire.
- t27 (8 threads, both calls, the clock trim as in t25, commit 52c8757): 32 nets took guides on their
  wire at the first reroute; setup +0.05 ns and hold +0.05 ns on the flow's extraction, 0 router violations, and no
  slew or capacitance miss in a fresh reading of its extraction (both corners loaded, as the flow reads them). Clock on that extraction: equalizer 0.168 ns, matched_filter_a 0.219 ns, slots 0.200 ns, combiner
  0.200 ns, latest flop 2.490 ns, chip skew 0.325 ns.

Clock trim (t23, t25, t26a, t26b, t27)
--------------------------------------

``flow/clock_trim.tcl`` lifts the early flops of each unit over the limit into the band below its latest flop, by
a delay cell ahead of the largest subtree of flops alone, or a buffer on a leaf net for the flops that it leaves.

- t23, three versions, each stopped after the trim step: the SRAM clock pins counted as the unit's earliest
  (fixed: flops only); the 5% derates read into the arrivals (fixed: read without them); every leaf with the tree
  builder's dummy loads (``clkload*``) rejected as a subtree (fixed: loads that drive nothing are passed over).
- t25: limit 0.19 ns, margin 0.01 ns, three passes, 75 cells. Estimated in the round: ``core.equalizer`` 0.190 ns,
  ``core.matched_filter_a`` 0.212 ns. On the round's extraction (``scripts/clock_skew.tcl`` on ``eco3.odb`` with
  ``eco3_slow.spef``): equalizer 0.167 ns (rc11 0.296), matched_filter_a 0.219 ns (0.311), ``core.slots``
  0.202 ns (rc11 under 0.20), ``core.combiner`` 0.200 ns; latest flop 2.490 ns, chip skew 0.325 ns. Setup on the
  flow's extraction +0.08 ns (t22 +0.14), hold +0.05 ns.
- t26a and t26b (stopped after the trim step, estimates only): six passes with the band following the latest flop
  took the equalizer's latest flop from 2.46 to 2.60 ns with 203 and 273 cells; six passes with the band held
  where the first pass found it left matched_filter_a at 0.211 to 0.226 ns and the equalizer at 0.187 to 0.263 ns.
  The step keeps t25's settings.

The matched_filter_a miss is the flops of its plain tap against its gated ring tree: a ``buf_1`` ahead of a leaf
is the smallest step (about 0.15 to 0.2 ns at the slow corner), which is as wide as the band, and a cell that
lands later than its estimate raises the unit's latest flop.

Run rc12 (commit 98e61e5: the third round without guides on the wire or the clock trim)
---------------------------------------------------------------------------------------

rc12 did not repeat rc11 exactly: their first ECO rounds differ from the first legalization on (rc11 18 resizes
taken back and 51 new cells beyond the bound, rc12 20 and 54), and rc12's first round ended at -0.24 ns against
rc11's -0.33.

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction unless named)
     - rc11 (df60f96)
     - rc12 (98e61e5)
   * - detailed route setup / TNS (ns)
     - -0.49 / -12.98
     - same stages, same inputs
   * - ECO round 1: setup, TNS, hold (ns)
     - -0.33, -2.38, -0.34
     - -0.24, -1.45, not read
   * - ECO round 2: setup, hold (ns)
     - +0.13, +0.05
     - +0.17, +0.04
   * - ECO round 3: setup, hold (ns); buffers
     - (none)
     - +0.11, +0.04; 2 beside the BIST inputs, 2 drive buffers
   * - sign-off setup, slow corner, func and bist (ns)
     - +0.134
     - +0.112 (typical +2.737, fast +4.198; scan +2.875)
   * - sign-off hold, fast corner (ns)
     - +0.055
     - +0.056 (typical +0.104, slow +0.183)
   * - sign-off electrical
     - 10 slew (SRAM BIST inputs), 2 capacitance
     - 19 slew (worst ``ANTENNA_208/A`` 3.36 ns against 2.507), 4 capacitance (worst
       ``core.correlator_b.statistics.peak_lag[6]`` 507.6 fF against 300)
   * - ``make clock-skew``: latest, chip skew, units over 0.20 ns
     - 2.489, 0.384; equalizer 0.296, matched_filter_a 0.311
     - 2.492, 0.381; equalizer 0.296, matched_filter_a 0.313
   * - drc, lvs, routing rules, IR at peak, EM
     - 0, 26 of 26, 0, 1.374%, 47.1%
     - 0 (6,260 s), 26 of 26, 0, 1.373%, 47.1%
   * - power at peak (typical), cell area
     - 207.5 mW, 1,605,272 um2
     - 207.5 mW, 1,606,198 um2

Verdict: SIGNOFF OPEN (not signed off), 26 passed; open: routing (the 'tool:' row), electrical and goals. Own
checks: all pass but ``clock-skew``. The whole run took 349 minutes.

rc12's new misses are t22's in kind: ``core.peak_b_lag[6]`` had 620 um of wire on ``eco2.odb`` and 2,870 um on
``eco3.odb``, along 3,485 um of guides from the round's global route. Commit 52c8757 (guides on the wire, both calls,
and the clock trim) is what t27 measured; it has not had a whole run.
