Core clock tree from the floorplan
==================================

In run real13 the stock tree builder clocked the core's 8,728 flops through 13 levels of ``sg13g2_buf_16`` from
stock settings. Its buffers stood clear of the macros, but their nets took the shortest way round: branch net
``clknet_5_13_0`` ran 1,642 um from above ``corr_a_lag`` round the branch A row to below ``taps_a`` for 264 um
in y (398 fF, a 0.51 ns stage), and its upper branches to the correlator channels went round the west end of the
branch B row. On sign-off's slow extraction the flops of one unit were up to 0.90 ns apart, which cost the worst
setup path 0.71 ns.

``flow/clock_tree.tcl`` now places the trunk, the branches and the taps from the floorplan and leaves only the
leaf trees to the tree builder (``doc/floorplan.rst``, "Clock trees"). Trials t3 to t5 ran ``make cts groute``
with 4 threads on copies of real13's placed database, so every figure below shares real13's placement.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - clock tree stage: WNS, TNS, hold (ns)
     - global route: WNS, TNS, hold (ns), overflow
   * - real13
     - stock tree builder
     - -0.34, -2.76, +0.04
     - -1.30, -303.5, -0.14, 0
   * - t3
     - own trunk, 400-sink zones, one balancing round
     - -0.31, -2.28, +0.05
     - -1.11, -302.3, -0.15, 0
   * - t4
     - t3 with a second balancing round against the first round's target
     - -0.31, -2.24, +0.05
     - -1.34, -306.1, -0.05, 0
   * - t5
     - t4 with the band under the coefficient stack zoned apart from the strip
     - -0.31, -2.97, +0.05
     - -1.45, -328.2, -0.19, 0
   * - t6 (committed)
     - t5 with the tree builder's repair buffer taken off the root's net
     - -0.31, -3.23, +0.05
     - -1.14, -310.5, +0.02, 0

The slack at global route moves by 0.2 to 0.3 ns from trial to trial with the hold buffers that the stage
places and with the global route itself. Real13's worst path at global route, matched filter A's 16 x 10
multiplier from ``operand_samples[2]`` to ``product_im1[24]``, is -1.03 ns in t3 and -1.14 ns in t6, where it
is again the worst. T4's worst path (-1.34 ns) runs from a configuration register through two ``sg13g2_buf_1``
fanout buffers with 1.1 to 1.4 ns slews into both correlators' ``port_address``; t5's (-1.45 ns) are the weight
generator's ``branch_a`` to ``pair`` paths, whose capturing flops sat behind the gate tree that t5's global route
took round the west end of branch B (below).

Clock arrivals
--------------

``scripts/clock_skew.tcl`` read the global route's estimate (the stage's ``groute_slow.spef``; for real13 a global
route of its database repeated with the stage's settings, whose WNS, -1.31 ns, matched the stage's). The figures
are at the slow corner without derates, from the ``core_clk`` port, in ns.

.. list-table::
   :header-rows: 1

   * - unit
     - real13 skew
     - t3 skew
     - t4 skew
     - t6 skew
   * - correlator A
     - 0.511
     - 0.131
     - 0.132
     - 0.132
   * - correlator B
     - 0.434
     - 0.140
     - 0.141
     - 0.141
   * - matched filter A
     - 0.445
     - 0.172
     - 0.177
     - 0.239
   * - matched filter B
     - 0.518
     - 0.149
     - 0.150
     - 0.168
   * - weight generator
     - 0.440
     - 0.226
     - 0.222
     - 0.203
   * - equalizer
     - 0.211
     - 0.308
     - 0.261
     - 0.187
   * - BIST controller
     - 0.621
     - 0.106
     - 0.101
     - 0.107
   * - acquisition
     - 0.270
     - 0.121
     - 0.114
     - 0.155
   * - combiner
     - 0.273
     - 0.096
     - 0.096
     - 0.157
   * - every flop, earliest to latest
     - 2.338 to 3.109
     - 2.163 to 2.471
     - 2.179 to 2.469
     - 1.998 to 2.291

The other units stay under 0.2 ns in all four. T6, the committed flow, clocks its earliest flop 0.34 ns and its latest
0.82 ns earlier than real13, and leaves matched filter A (0.239 ns) and the weight generator (0.203 ns) over the
target. The SRAM clock pins lead their unit's earliest flop by 0.08 to
0.32 ns in t3 and t4, against 0.6 to 0.9 ns in real13. With the placement estimate on Metal4 wires, t5 spreads the
flops over 2.263 to 2.516 ns, and the equalizer (0.248 ns), matched filter A (0.201) and the symbol output (0.204)
are the units over 0.2 ns; the rest lie between 0.001 and 0.170 ns.

In t3 to t5 the tree builder's repair of long clock nets put a ``sg13g2_buf_16`` (``max_length``) on the root's
net, which then reached only two of the four region buffers, and the trunk's rule stopped at that buffer. The
committed flow takes such buffers out after the tree is built. A run of the tree step alone on real13's placed
database (the tree, balancing and legalization, without timing repair) then reads, on Metal4 wires, 2.214 to
2.454 ns over every flop, matched filter A at 0.200 ns and every other unit at 0.184 ns or less, and the SRAM
clocks 0.23 to 0.34 ns ahead of their unit's earliest flop. Its root's net reaches the four region buffers over
2,202 um in half perimeter, of which the global route lays 3,190 um of guides, all on Metal4 and Metal5.

In the equalizer the spread lies inside the leaf trees of the strip, where one zone's flops belong to several
stages of the lane pipeline. The weight generator's 524 gated flops share one clock gate whose tree spans
x 594 to 1,867 um.

Clock nets round the macros
---------------------------

A clock net whose pins lie above and below a macro, within the macro's width, can only be joined round its end or
through a column gap. Real13's tree had 11 such nets, among them its trunk's branches to the correlator channels
and ``clknet_5_13_0``, and its global route laid guides of six clock nets beside the outer ends of the macro rows.
In t3 the leaf tree of the zone that held both the strip and the band under the coefficient stack put a buffer
into the channel between ``coef_3`` and ``coef_2``, and three of its leaf nets went round the east end of
``coef_3``; t5 zones that band apart, and moves a buffer that falls into a macro out on the spine's side. Two
such nets are left in t5 and t6, both in the tree behind the BIST controller's clock gate, whose 44 flops stand
in the band and in channel A, and the weight generator's gate tree has 27 flops in channel A as well. T6's global
route lays no clock guide beside an outer end of a row, but t5's took a net of the weight generator's gate tree
(``clknet_4_7_0``, 630 um in half perimeter, 2,254 um of guides) down the west edge of branch B, because the
column gaps are full of signal wires. Which way such a net goes is left to the global route.

Trial t7 gave each clock gate a copy, with the same inputs, for the flops that stand in another part of the core
between the macro rows (16 BIST, 27 weight generator and 1 matched filter flop in channel A), so that no gate tree
spans a row. It left no clock net with pins on both sides of a macro and reached -1.18 ns, -309.6 ns, hold +0.02 ns
and overflow 0 at global route, but the copies changed the branches' groups, and on the global route's estimate
matched filter A's flops lay 0.335 ns apart, the equalizer's 0.270, matched filter B's 0.238 and derotator B's
0.226. The flow keeps one gate each.

The core clock's tree in t3 has 1,859 ``sg13g2_buf_16``, 106 ``sg13g2_buf_8`` (11 of them taps) and 80
``sg13g2_buf_4`` (balancing), against 1,715 ``sg13g2_buf_16`` in real13, and its flops lie 10 to 14 stages from
the pad, against 8 to 13. The pad's net is 70 um long, and the root's net 1,595 um in half perimeter, of which
the global route lays 857 um on Metal4 and 871 um on Metal5.

Not run: detailed routing and sign-off of these trees, so the insertion delay and the unit skew on sign-off's
extraction are not known yet.
