Trials t17 and t18: zone taps behind the clock gates
====================================================

Both trials run the clock tree stage and the global route stage (with trial t16's setup repair) on run rc8's
placement (``place.odb``), 3 threads, beside other runs. The tree is judged with ``scripts/clock_skew.tcl`` on the
global route's slow extraction (``groute_slow.spef``), against rc8's own global route read the same way. The
targets are those of ``doc/floorplan.rst``: 0.20 ns inside a unit, 0.50 ns over every flop, latest flop 2.60 ns.
These are estimates before the detailed route: on sign-off's extraction of rc8's final database
``core.weights`` read 0.23 ns more than on rc8's global route, ``core.matched_filter_a`` 0.06 ns more, and the
other units within 0.01 ns.

Cause
-----

rc8's final database put ``core.weights``' flops 0.570 ns apart. Its 524 sinks behind ``core.weights.gate``
lie in the band below the SRAM rows and, 40 of them, in the correlator channel above the tap banks and lag stores.
The tree builder spread them as one H-tree. Its level-two buffer ``clkbuf_2_1_1`` stood in the channel at
(1199, 1451) and fed level-four buffers back in the band, so the band's latest flops (``core.weights.c5817`` and
its neighbours at y = 1152 to 1180) were reached by a wire up through the column gap and another down again. The
net into that buffer carried 0.377 pF at sign-off for 358 um of Manhattan distance, and the stage after it took
0.477 ns. On the placement estimate the same unit read 0.216 ns, and on the global route 0.342 ns. The ungated
sinks are zoned so that no leaf tree reaches round a macro (``flow/clock_tree.tcl``); the gates' sinks were not.

Trial t17: zone taps behind each gate
-------------------------------------

Each gate whose sinks fall into more than one zone drives, through an ``sg13g2_buf_16`` beside it, one
``sg13g2_buf_8`` tap per zone at the zone's centre, and each such tap is balanced as a tree of its own. Six gates
were split (``core.weights.gate`` into two channel zones of 20 sinks and two band zones of 247 and 237).

.. list-table:: Skew on the global route's extraction (ns)
   :header-rows: 1

   * - figure
     - rc8
     - t17
   * - ``core.weights``
     - 0.342
     - 0.417
   * - ``core.delay_line_a``, ``core.delay_line_b``
     - 0.234, 0.343
     - 0.063, 0.285
   * - ``core.matched_filter_a``, ``core.matched_filter_b``
     - 0.279, 0.186
     - 0.274, 0.251
   * - ``core.equalizer``
     - 0.267
     - 0.268
   * - chip skew, latest flop
     - 0.393, 2.504
     - 0.469, 2.753
   * - setup at the global route's end (ns)
     - -1.45 (no setup repair there)
     - -0.76 (t16 on the rc8 tree: -0.45)

The delay lines gained, and ``core.weights`` lost. Its two channel taps got three balancing buffers each: on the
placement estimate the wire from the gate's buffer in the band to the channel read short, and on the global
route the channel zones arrived last (2.73 to 2.75 ns), 0.42 ns after the band zones. The balancing judges wires
that cross a macro row on a placement estimate that does not see their route.

Trial t18: balancing on a global route
--------------------------------------

With ``cts.tree.balance_on_route`` the balancing measures the trees on a global route of the whole design
(``global_route -allow_congestion``, then ``estimate_parasitics -global_routing``), routed again after each round.
The first attempt stopped with a floating point exception in ``dpl::Opendp::pointOffMacro``, called from
``insert_buffer`` once a global route exists; the balancing buffers are then made in the database instead.

The trees' means then lay within 2.551 to 2.610 ns after one round.

.. list-table:: Skew on the global route's extraction (ns)
   :header-rows: 1

   * - figure
     - rc8
     - t17
     - t18
   * - ``core.weights``
     - 0.342
     - 0.417
     - 0.364
   * - ``core.delay_line_a``, ``core.delay_line_b``
     - 0.234, 0.343
     - 0.063, 0.285
     - 0.162, 0.393
   * - ``core.matched_filter_a``, ``core.matched_filter_b``
     - 0.279, 0.186
     - 0.274, 0.251
     - 0.224, 0.198
   * - ``core.equalizer``
     - 0.267
     - 0.268
     - 0.267
   * - chip skew, latest flop
     - 0.393, 2.504
     - 0.469, 2.753
     - 0.401, 2.566
   * - setup at the global route's end (ns)
     - -1.45
     - -0.76
     - -0.68

What it decided
---------------

Neither trial meets the targets, and each misses the unit target in five units; both lose setup at the global
route against t16's -0.45 ns on rc8's tree. The changes to ``flow/clock_tree.tcl`` are not kept. The gate
zones treat a symptom: ``core.weights`` has flops on both sides of the SRAM rows because its logic was placed in
the gap between the correlator channels (see ``runs/38_clean_run_rc9.rst``), and trial t19 removes that at the
floorplan. ``core.equalizer`` (0.267 ns in every trial) spreads over eight taps whose means are balanced in
steps of 0.13 ns; a finer balancing step is the next attempt there.
