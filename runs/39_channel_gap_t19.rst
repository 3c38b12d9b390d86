Trial t19: the correlator channel regions reach into the gap between them
=========================================================================

Trial t19 runs the floorplan, scan, grid, placement, clock tree and global route stages of commit db0ba2c with
the change below, from run rc8's synthesized netlist (``synth.v``, the same file as rc9's), at 3 threads beside
other runs. It is judged at the global route against rc8 (no setup repair at the global route) and trial t16 (rc8's
placement and tree with db0ba2c's global route), with ``scripts/clock_skew.tcl`` on the global route's slow
extraction.

Cause
-----

The correlator channel regions of the floorplan ended at their macros' edges, and the 40 um gap between the two
branch columns, at the channels' height, belonged to no region. On rc8's placement it held 333 cells: 184 of
``core.weights``, 59 fanout buffers and 86 correlator cells. Nets between those cells and the rest of the unit
cross the SRAM rows (``runs/38_clean_run_rc9.rst``: rc9's -0.663 ns), and 40 of the unit's flops there spread
its clock tree over both sides of the rows (``runs/37_gate_zones_t17.rst``).

Fix
---

Two channel regions of equal height that face each other across a gap no wider than ``floorplan.column_gap`` (plus
1 um) each reach to the gap's middle (``flow/floorplan.tcl``): the correlator channels become 804.6 um wide
instead of 784.5 um. Global placement then keeps every cell of other units out of the gap, as it keeps them out of
the channels.

Result
------

.. list-table:: On rc8's netlist
   :header-rows: 1

   * - figure
     - rc8
     - t16 (rc8's placement and tree)
     - t19
   * - cells in the gap at the channels' height, after placement
     - 333, 184 of them ``core.weights``
     - as rc8
     - 578: 311 ``core.correlator_a``, 172 ``core.correlator_b``, 77 fanout buffers, 15 ``core.weights``
   * - setup after placement, after the clock tree (ns)
     - -0.06, -0.18
     - as rc8
     - -0.14, 0.00
   * - first reading on the global route (ns)
     - -2.06
     - -2.06
     - -3.45
   * - after the global route's setup repair (ns)
     - no repair
     - -0.376
     - -0.481
   * - setup / TNS at the stage's end (ns)
     - -1.45 / -84.37
     - -0.45 / -4.22
     - -0.71 / -4.41
   * - hold at the stage's end (ns), overflow
     - +0.01, 0
     - +0.03, 0
     - +0.05, 0
   * - ``core.weights`` skew, global route (ns)
     - 0.342
     - not read
     - 0.181
   * - units over 0.20 ns, global route
     - 5 (``core.weights`` 0.342, ``core.delay_line_b`` 0.343, ``core.matched_filter_a`` 0.279,
       ``core.equalizer`` 0.267, ``core.delay_line_a`` 0.234)
     - not read
     - 3 (``core.equalizer`` 0.288, ``core.matched_filter_a`` 0.267, ``core.combiner`` 0.203;
       ``core.acquisition`` at 0.200)
   * - chip skew, latest flop (ns; targets 0.50, 2.60)
     - 0.393, 2.504
     - not read
     - 0.369, 2.401

t19's worst path at the stage's end runs from ``core.weights.state[0]`` to ``core.weights.pair[52]``, through
an ``sg13g2_a22oi_1`` (the kit's only size) that drives 0.20 pF at a slew of 2.63 ns: sizing cannot mend it, and
the first ECO round buffers such nets on failing paths. The other failing paths are inside
``core.equalizer``, ``core.matched_filter_b`` and the ``core.weights`` multiplier, as in t16.

The detailed route followed at 8 threads (2,980 s): -2.97 ns, TNS -20.43 ns, hold -0.09 ns on its own
extraction (rc8 -1.29 ns, t16 -0.51 ns). The worst path is the same ``sg13g2_a22oi_1``, ``core.weights.c5134``,
now driving 0.42 pF at a slew of 5.43 ns: it stands at (1159.7, 1459.1) um, in the correlator B channel, with its
load ``core.weights.c5135`` at (1152.0, 1164.2) um below the rows. It is one of the 15 ``core.weights`` cells that
are in the channels after placement: the regions bind global placement only, and the repair and legalization after
it moved them in. The next paths read -1.28 and -1.24 ns (``core.weights.step[0]`` to ``pair[41]`` and
``pair[34]``). The ECO and sign-off were not run on t19.

What it decided
---------------

The change is kept: it removes most of the nets across the rows at their cause and halves ``core.weights``'
skew. It is not enough alone: the few cells that placement's repair moves into a channel afterwards still make
such nets, and the detailed route reads worse than t16 on one of them. The next step is to keep the regions, or a
check of them, until the clock tree, so that no cell of another unit ends in a channel. What was not run: the
ECO and sign-off on t19's database, and a whole run of the commit that carries it.
