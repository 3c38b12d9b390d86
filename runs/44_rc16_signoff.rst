Run rc16: ECO rounds, a supply short and the whole sign-off
==========================================================

Run rc16 is the layout of the fade, echo and adaptation freeze (commit 22c0738, ``runs/43_fade_echo_adaptation.rst``),
built from a clean clone with ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=10``. Later commits change only the
bench, the documents and the flow's last stages, so its databases up to the setup patch are those of 22c0738.

ECO rounds
----------

Detailed routing ended with no router violation at -1.98 ns, most of it on BIST paths that the routed wires had
lengthened. The three ECO rounds and the setup patch closed it. Figures are each stage's own reading on its
extraction, with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold (ns)
     - repair
   * - detailed route
     - -1.98 / -121.39
     - -0.14
     -
   * - ECO round 1
     - -0.55 / -5.24
     - -0.16
     - 105 buffers in 149 nets for slew and load, 17 cells sized up, 113 hold buffers
   * - ECO round 2
     - -0.46 / -3.42
     - +0.05
     - 31 buffers, 77 cells sized up, 6 hold buffers
   * - ECO round 3
     - -0.10 / -0.51
     - +0.05
     - 27 buffers, clock trim with 225 delay cells
   * - setup patch
     - 0.00 / 0.00
     - +0.05
     - 9 cells sized up on the 26 endpoints under 0.10 ns

Round 2's worst path shows how a round's own repair can miss: its repair ended at +0.114 ns, and the extraction
after its reroute read -0.46 ns from ``core.derotator_b.derot_q0[4]``, whose net had grown to 0.70 pF across the
channel into correlator B's store (slew 2.15 ns at the flop, 1.71 ns in the next NAND). Round 3 buffered it.

The clock trim of round 3 left the spread of ``core.equalizer`` at 0.413 ns (2.232 to 2.645 ns, one early flop
it could not reach) and the BIST's flops at 2.742 to 2.900 ns, against rc15's 0.185 ns and latest flop of 2.554 ns.
``make clock-skew`` reads sign-off's extraction (below).

Supply short
------------

The first whole sign-off of the patched database failed ``routing`` and ``lvs`` on one item each:

::

    fail shorts: 1 shorts: VDD to VSS on TopMetal2 at 342.000 1067.880 um

The power-grid stage draws each side pad's strap at the pad's center. On the die of 2,300 um the west VSS pad's
strap (TopMetal2, 300 to 354 um by 1,062 to 1,072 um) lands on the west end of a VDD TopMetal2 stripe (1,064.88 to
1,070.88 um) and on that stripe's TopVia2 to the VDD ring. The east VSS strap overlaps another VDD stripe by 0.12 um.
On rc15's die of 2,269 um both pads lay between stripes. The flow's own supply checks look at each net alone, and
the router does not check special nets against each other.

The new grid stage (``flow/grid_clear.py``) runs on the routed database after the setup patch. It cuts each stripe
end that a pad strap of the other net reaches back to 5 um from the strap, removes the stripe's via under the
strap, and fails if any VSS shape still overlaps VDD on one layer. Each stripe keeps its other ring end and its
vias to the grid below. On rc16:

::

    VDD stripe on TopMetal2 cut back to (359.00, 1064.88) to (3307.92, 1070.88) um, clear of the VSS strap at (300.00, 1062.00) um
    VDD stripe on TopMetal2 cut back to (330.00, 1154.88) to (3278.92, 1160.88) um, clear of the VSS strap at (3283.92, 1145.00) um
    grid: 2 stripe ends cut back, 2 vias removed under pad straps
    PASS grid: no VSS shape overlaps VDD on the same layer

On the patch database without the cut, the same check reports both shorts (four overlapping VSS shapes).
``make grid_place`` runs the stage on the placed database in ``make ci``, and ``make grid_bad`` shows the check
failing on a VSS box planted on a VDD stripe. The power-grid stage itself is unchanged, so the cut is made on every
layout after the setup patch.

Whole sign-off
--------------

The whole sign-off on the tree of commit 533e0ea (``make signoff``, ``signoff run`` with ``-j 10``, 7,369 s for
DRC, the longest check) gave SIGNOFF FAIL with 25 checks passed:

::

    FAIL  electrical   22 of 28 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst core.weights.c5411/A_N 2.629 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst ...corr_a_lag.collar.read_data[20]$_DFFE_PN0P_/Q 625.5 fF (at most 600)
    FAIL  clocks       18 of 21 items passed
            fail slew/func/typ_1p20V_25C: 215.03 ps (at most 150), core.weights.refill_count[10]$_DFFE_PN0P_/CLK; 30 of 12809 pins over
    OPEN  routing      5 of 6 items passed (top_layer, the bond pads)
    PASS  lvs          26 of 26 items passed
    PASS  drc          3 of 3 items passed, 7369 s
    OPEN  goals        3 of 4 items passed (die_area_um2 8.3674e+06)
    PASS  record       20 of 20 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - rc15 with its setup patch
     - rc16
   * - cells after synthesis (sign-off's count)
     - 78,225
     - 81,687
   * - die (um2)
     - 8,254,622
     - 8,367,400
   * - setup, slow corner (ns)
     - +0.107
     - +0.002
   * - hold, fast corner (ns)
     - +0.053
     - +0.054
   * - power at peak (mW)
     - 214.95
     - 217.53
   * - static drop at 1.25 times peak, VDD / VSS
     - 1.106% / 1.389%
     - 1.185% / 1.392%
   * - worst supply EM share
     - 37.4% (VDD Metal1)
     - 54.4% (VSS Metal1)
   * - clock pins over 150 ps at typical
     - 0 (130.1 ps worst)
     - 30 (215.0 ps worst)
   * - latest flop, chip skew, worst unit (``make clock-skew``)
     - 2.554, 0.405, 0.201 ns
     - 2.887, 0.656, 0.406 ns

The two failed items come from the last ECO stages. The 30 clock pins hang on five ``sg13g2_buf_1`` cells that the
third round's clock trim put on leaf nets for early flops (``eco3_clock_trim_140`` drives two flops in two units,
the others seven flops each); the trim picks that cell for its delay and does not check the slew it gives. The
two nets over their capacitance limit are ``core.estimate_a_data[20]`` and ``[24]``, driven by a correlator A store
register (``sg13g2_sdfrbpq_2``, the largest) across the channel to seven loads in the weight generator. The setup
patch's own list (``build/flow/patch_electrical.txt``) already named them, but the patch only sizes cells up on slow
paths. The same tree gives the ``make clock-skew`` misses: the BIST's flops arrived at 2.552 to 2.900 ns on the
second round's extraction, and the trim, which can only delay early flops, lifted the rest of the BIST and other
units toward them.

Every own check on the routed chip passes except ``make clock-skew``: reset (``xstate``) and BIST with a stuck bit
planted in each SRAM on the final netlist, scan shift through the eight chains of 1,601 flops, pads against the pad
sheet, trunk rule and supply entry, signal layers up to Metal5, supply EM (worst 54.4%, VSS Metal1 at
(450.2, 1020.6) um) and the power report (all twelve supply pads at 14.1% to 20.1% of their rail).

Not done in this run: an ECO for the two failed items. The next round must size the trim's leaf buffers for a slew
under 150 ps at the typical corner, buffer the two estimate nets near their loads, and then run the grid stage and
the whole sign-off again.
