Trials t32 to t34: the clock tree targets on rc16's databases
=============================================================

``make clock-skew`` failed on runs rc16 and rc17 with the latest flop at 2.887 ns in ``core.bist`` (target
2.60 ns), 0.656 ns of skew over the chip (0.50 ns) and five units over 0.20 ns. The clock paths were read on each
of rc16's stage databases with the settings of ``scripts/clock_skew.tcl`` (slow corner, no derates, from the
``core_clk`` port, SRAM clock pins apart): placement estimates on Metal4 after the tree stage, the global route's
estimate, and each later stage's extraction with its capacitance times 1.12, as the ECO reads it. On rc17's final
database with sign-off's slow extraction this gives exactly the figures of ``make clock-skew``. Three trials then
ran the changed stages on copies of rc16's databases, 4 threads each unless noted: t32 the tree stage, global and
detailed routing on ``place.odb``; t33 the third ECO round on ``eco2.odb`` and ``eco2.spef``; t34 the tree stage
with whole balance stages and its global route (6 threads).

Cause: the BIST's gated tree
----------------------------

The BIST's 45 gated flops stand in two groups, below branch A's column (x 1,280 to 1,850 um, y 1,170 to 1,245 um)
and in the strip east of it (x 2,020 to 2,390 um, y 1,420 to 1,750 um). Placement put their clock gate at
(2029, 1414) um, at the corner of ``corr_a_lag``. The tree builder roots one tree at the centre of its sinks' box
and moves the gate there: on rc16's tree database every clock gate and both test clock multiplexers had moved,
43 to 664 um, and the BIST's gate 206 um into the correlator A channel, with the tree's first ``buf_16`` beside it.
From there the first net runs round the end of the SRAM rows to the half of the tree below them:

::

    stage         gate out   clkbuf_0   clkbuf_1_0 (below the rows)   BIST flops        other units' latest
    tree          1.958      2.137      2.287                         2.521 to 2.610    2.659
    global route  1.858      2.029      2.295                         2.455 to 2.547    2.480
    detailed      2.011      2.190      2.597                         2.579 to 2.922    2.649
    ECO round 2   2.006      2.189      2.589                         2.551 to 2.900    2.596

The net took 0.15 ns on placement estimates and 0.41 ns routed, and the tree had been balanced on the estimate,
with three ``buf_4`` ahead of the gate. On the second round's extraction the BIST set the chip's latest flop
(2.900 ns) and its skew (0.656 ns, against ``core.matched_filter_b``'s earliest flop at 2.244 ns).

Cause: the clock trim
---------------------

The third round's trim (``flow/clock_trim.tcl``, limit 0.17 ns) lifts each unit's early flops into a band below
its latest flop, by a cell chosen from a table: ``sg13g2_buf_1`` at 0.15 ns ahead of a subtree, 0.17 ns on a leaf
net. Measured on rc16's ``eco3.odb`` against ``eco2.odb``, the 124 ``buf_1`` cells ahead of a ``buf_16`` added
0.180 to 0.302 ns (median 0.193), and the leaf cells 0.11 ns ahead of one flop and 0.24 ns ahead of seven. Each
pass's band then followed the latest flops that the cells had raised:

::

    clock trim pass 1, core.matched_filter_b: 1323 flops, 2.244 to 2.562 ns, band 2.392 to 2.552
    clock trim core.matched_filter_b before pass 3: 2.415 to 2.719 ns, 0.304 ns of skew
    clock trim core.matched_filter_b after: 2.503 to 2.739 ns, 0.236 ns of skew
    clock trim pass 1, core.bist: 47 flops, 2.552 to 2.900 ns, band 2.730 to 2.890

The BIST's band followed its late tree and lifted its two other flops (``bist_en_synchronizer``) from 2.55 to
2.84 ns. The equalizer's earliest flop, ``feedforward.line[121]`` (2.245 ns), hangs on an upper-level buffer of its
tree 66 um away and needed 0.173 ns, more than the leaf cell's 0.17 ns, so it was never lifted, and the unit ended
at 2.231 to 2.637 ns. One leaf cell took two flops 200 um apart (``core.weights.refill_count[10]`` and
``core.matched_filter_b.operand_taps[56]``) on a ``buf_1`` at their centre: 0.366 ns of slew at the slow corner,
the 215 ps at the typical corner that failed rc16's ``clocks`` item.

Fix
---

- ``flow/clock_tree.tcl``: a clock gate whose flops' box covers part of a macro keeps its place and drives a
  ``buf_16`` beside it, which drives a ``buf_8`` tap in each zone of its flops (the zones of the taps) at their
  centre; the tree builder builds the trees below those taps, and each is balanced as a tree of its own. On rc16's
  placement this applies to the BIST's gate alone (taps for 26, 18 and 1 flops).
- ``flow/clock_tree.tcl``: the balance adds whole stages only (below), so that no tree ends after the latest one.
- ``flow/clock_trim.tcl``: each cell is first chosen from ``eco.clock_trim_cells`` by its delay ahead of a tree's
  ``buf_16`` as the timer gave it on rc16's ``eco2.odb`` and extraction (``buf_2`` 0.11 to 0.14 ns, ``buf_1`` 0.16
  to 0.19, ``dlygate4sd1_1`` 0.27 to 0.30, ``sd2`` 0.35 to 0.38, ``sd3`` 0.65 to 0.68), then measured in place and
  resized through the table until the added delay lies between need and room and its slew stays within
  ``eco.clock_slew_slow_ns`` (0.2 ns at the slow corner; on rc16's trim cells the typical corner read 0.63 to 0.65
  times the slow one, so under the 0.135 ns of ``drv``). Early flops on one net get a leaf cell for each group
  within the tree builder's 60 um cluster diameter.
- ``flow/clock_trim.tcl``: a unit whose latest flop lies more than the limit after the median unit's is left as it
  is. t33 ran with a fixed ceiling of 2.57 ns in its place, which holds back every unit of a layout whose arrivals
  all lie later: the trim alone on t32's detailed route, where the units' latest flops lie at 2.55 to 2.65 ns, left
  ``core.weights`` at 0.230 ns and two more units over 0.20 ns with the ceiling.

Trial t32: the tree stage with the gate's zone taps
---------------------------------------------------

::

    gate core.bist.controller_clock_gate.kit_cell: tap clock_tap_bist_controller_clock_gate_east11059 for 26 flops at (2175, 1582)
    gate core.bist.controller_clock_gate.kit_cell: tap clock_tap_bist_controller_clock_gate_west111060 for 18 flops at (1517, 1195)
    gate core.bist.controller_clock_gate.kit_cell: tap clock_tap_bist_controller_clock_gate_channel_011061 for 1 flops at (2022, 1737)

The gate stayed at (2037, 1412) um, and the net from its drive buffer down the east end of the rows to the tap below
them took 0.25 ns routed, with its first ``buf_4``. On the detailed route's extraction the BIST read 2.556 to
2.721 ns (rc16 2.579 to 2.922 ns) and the chip 0.450 ns (0.669 ns); the other units' figures moved by up to
0.02 ns. The BIST is still the latest: its tap below the rows ended 0.07 ns after every other unit. The tree stage's
own log shows why:

::

    balance round 0: tree means 1.847 to 2.671 ns, 33 trees early
    balance round 1: tree means 2.599 to 2.671 ns, 2 trees early
    balance round 2: tree means 2.615 to 2.671 ns, 0 trees early
    tree clock_tap_bist_controller_clock_gate_west111060: 18 flops, mean arrival 2.727 ns

A tree 0.07 ns early took a whole 0.13 ns stage in the second round, since the stages were rounded to the nearest.
13 of the 34 trees ended after the latest one, by up to 0.061 ns. Detailed routing ended with 0 violations at
-1.39 ns of setup (TNS -81.72 ns) and -0.13 ns of hold, where rc16's ended at -1.98 ns (-121.39 ns) and -0.14 ns;
the tree stage read -0.01 ns and -0.42 ns (the ``spi_sclk`` hold that the later stages mend), as rc16's did.

Trial t33: the third round with the measured trim
-------------------------------------------------

``ECO_ROUND=3 openroad -no_init -exit flow/eco.tcl`` at commit cd42c22 (the ceiling of 2.57 ns) on a copy of
rc16's ``eco2.odb``, ``eco2.spef``, ``eco2_pieces.txt`` and ``eco2_reroute.txt``. The trim placed 129 cells
(123 ``buf_2``, 6 ``dlygate4sd1_1``) where rc16's placed 225, and left the BIST alone:

::

    clock trim core.matched_filter_b after: 2.405 to 2.569 ns, 0.164 ns of skew
    clock trim core.equalizer after: 2.421 to 2.588 ns, 0.166 ns of skew
    clock trim core.bist after: 2.552 to 2.900 ns, 0.348 ns of skew
    clock trim: 129 delay cells

Six cells went past their room by at most 0.010 ns, each the fastest cell (``buf_2``), so none past the top of its
band. The round routed 572 nets again (rc16 804) with 0 router violations and no open clock net, and ended at
-0.05 ns of setup (TNS -0.16 ns) and +0.06 ns of hold, where rc16's third round ended at -0.10 ns (-0.51 ns) and
+0.05 ns. ``scripts/clock_skew.tcl`` on its ``eco3.odb`` and ``eco3_slow.spef``:

::

    core.equalizer                 2955    2.411    2.585    0.173    2.512 2.155-2.184
    core.bist                        47    2.555    2.891    0.336    2.798
    chip                          12282    2.336    2.891    0.555
    FAIL insertion delay: latest flop 2.891 ns, limit 2.60
    FAIL chip skew: 0.555 ns over every flop, limit 0.50

Every unit but the BIST is within 0.20 ns (the widest ``core.acquisition`` at 0.178 ns); without the BIST the
latest flop is 2.597 ns (``core.weights``) and the chip's skew 0.261 ns. The BIST's tree comes from the tree stage,
which t33 does not redo. The design-rule stage's own check (``DRV_CHECK=eco3 flow/drv.tcl``) finds 0 clock nets over
0.135 ns at the typical corner on t33's extraction and 10 on rc16's, the ten trim buffers that run rc17's ``drv``
raised.

The trim alone at the final commit (median rule), in a session of its own on the same input, read every unit but
the BIST within 0.169 ns with 142 cells, and logged ``clock trim core.bist: latest flop 2.900 ns, 0.338 ns
after the median unit's, left as it is``. On t32's detailed route it read every unit within 0.166 ns with 133 cells,
the BIST at 0.165 ns and the chip at 0.367 ns, with the latest flop still 2.721 ns in the BIST.

Trial t34: whole balance stages
-------------------------------

The tree stage of the final commit on rc16's ``place.odb``:

::

    balance round 0: tree means 1.847 to 2.671 ns, 31 trees early
    balance round 1: tree means 2.549 to 2.671 ns, 0 trees early
    tree clock_tap_bist_controller_clock_gate_west111060: 18 flops, mean arrival 2.599 ns

The tree means lie between 2.549 and 2.673 ns (t32 2.615 to 2.732 ns). On placement estimates the BIST reads 2.477
to 2.539 ns (t32 2.520 to 2.631), ``core.equalizer`` 0.262 ns (0.322), ``core.matched_filter_a`` 0.236 ns (0.283)
and the chip's latest flop 2.659 ns, the latest tree's own. The stage ended at -0.09 ns of setup (TNS -0.19 ns),
where t32's ended at -0.01 ns. On the global route's estimate (6 threads):

::

    stage          latest flop   chip skew   BIST              units over 0.20 ns
    rc16           2.547 (BIST)  0.416       2.455 to 2.547    8, worst equalizer 0.345
    t32            2.497 (BIST)  0.398       2.385 to 2.497    7, worst equalizer 0.344
    t34            2.460 (BIST)  0.332       2.305 to 2.460    4, worst matched_filter_a 0.321

``core_clk`` setup on the global route read -0.62 ns (rc16 -0.62, t32 -0.69) and hold -0.06 ns (-0.05, -0.09). The
recovery group read -0.88 ns (rc16 +0.20): ``core.clock_reset.datapath_reset.stage[1]`` into
``core.weights.ready_a_seen`` through the reset fanout tree, whose last ``buf_1`` (``fanout4108``) drives 0.41 pF
with a 2.60 ns slew. The first ECO round raises that tree's buffers to ``buf_4`` for this recovery check. The global
route's estimate did not show rc16's detour either (0.27 ns on the BIST's first net against 0.41 ns routed), so the
BIST's routed arrival with whole stages is not known.

Before and after
----------------

Figures from ``scripts/clock_skew.tcl``'s settings; "other units" is the latest flop outside the BIST.

.. list-table::
   :header-rows: 1

   * - reading
     - latest flop (ns)
     - chip skew (ns)
     - BIST (ns)
     - units over 0.20 ns
     - setup / hold (ns)
   * - rc16 detailed route
     - 2.922 (BIST), other units 2.649
     - 0.669
     - 2.579 to 2.922
     - 10, worst equalizer 0.341
     - -1.98 / -0.14
   * - t32 detailed route
     - 2.721 (BIST), other units 2.653
     - 0.450
     - 2.556 to 2.721
     - 9, worst equalizer 0.330
     - -1.39 / -0.13
   * - rc16 third round (as rc17's final: 2.887, 0.656, 0.406)
     - 2.887 (BIST), other units 2.765
     - 0.656
     - 2.729 to 2.887
     - 5, worst equalizer 0.406
     - -0.10 / +0.05
   * - t33 third round
     - 2.891 (BIST), other units 2.597
     - 0.555
     - 2.555 to 2.891
     - BIST alone, 0.336; worst other 0.178
     - -0.05 / +0.06

Not checked
-----------

No trial ran the whole flow: the first and second ECO rounds (about 1 and 2.5 hours on 8 threads), the setup patch,
the design-rule stages, the finish stage and sign-off were not run on t32's or t34's trees, so the combined figures
at the final database are not measured. t34 was not routed in detail, so that whole balance stages take the BIST's
tap below the rows back to the other units on the routes, which would bring the latest flop under 2.60 ns, rests on
the tree stage's and the global route's estimates. The median rule of the trim ran only in sessions of the trim
alone, not in a whole third round. Setup after the tree stage is 0.08 ns worse with whole stages, and hold at the
fast corner after the rounds was not read beyond the third round's own figure. The change of the clock gates applies
to the BIST alone on rc16's placement; on the next netlist it may apply to other gates, whose placed position then
sets the length of the net to their zone taps.
