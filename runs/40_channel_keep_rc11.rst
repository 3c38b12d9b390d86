Runs rc10 and rc11, trial t20: the correlator channels kept closed through placement
=====================================================================================

Run rc10 is a fresh clone of commit bad0c5e (the channel regions reaching into the gap, the global route's setup
repair, the 0.35 ns second-round margin) with an empty build folder under ``/var/cache``, started with ``make
signoff FLOW_THREADS=8 SIGNOFF_JOBS=10``. Trial t20 ran placement of the next change on rc10's grid (``pdn.odb``)
at 4 threads. Run rc11 is a fresh clone of commit df60f96, which carries that change, started the same way 40
minutes after rc10. No clone was brought forward during its run.

Cause
-----

The channel regions bind global placement only. Trial t19 (``runs/39_channel_gap_t19.rst``) ended its detailed
route at -2.97 ns on one ``core.weights`` gate that repair and legalization had moved into the correlator B
channel after ``place.tcl`` removed the regions. Run rc10's placement, the same as t19's, has 211 ``core.weights``
cells in the two correlator channels (107 and 104), 1,136 and 1,128 fanout buffers, and 764 and 763 equalizer
cells in the coefficient channels (``strip.py``-style count by unit of the cells whose box meets each channel's
box, from ``floorplan.odb``'s regions). After global placement alone, 153 ``core.weights`` cells and 8
``core.registers`` cells stand in the correlator channels: the placer keeps most, not all, other cells out.

Fix (``flow/channels.tcl``, commit df60f96)
-------------------------------------------

Keeping the regions for the detailed placer failed: it stopped with DPL-0017 on a ``core.weights`` cell that the
first version had let join a channel. The regions are therefore taken off after global placement and the boxes
and members of the two correlator channels (those that hold a whole unit) are kept in Tcl. Before each of
placement's two legalizations: added cells join a channel by their neighbours' vote; members outside move in;
other cells in a channel, or on a macro or its halo, move to the nearest free row site, a channel cell to the one
nearest to its neighbours outside the channels; then the detailed placer runs twice, first on the other cells
with hard blockages over the channels and the members held, then on the members with the other cells held.
Placement fails if another cell stands in a channel at the end; ``make channels_bad`` shows the count on a bad
input. The coefficient channels hold part of the equalizer only and are released as before.

Intermediate attempts, each on t20: the regions kept through ``detailed_placement`` (DPL-0017 on
``core.weights.c5236``, pulled into a region's corner after joining it by vote); unit cells excluded from the vote
(DPL-0017 again, on the same cell left inside the region); one legalization after moving other cells out (62 cells
back in the correlator channels, 439 in the coefficient channels); two passes with blockages over all four
channels (DPL-0036, 62 equalizer cells with no free site within the placer's reach around the coefficient stack).

Result at placement and global route
------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - rc10 (bad0c5e)
     - rc11 (df60f96)
   * - other units' cells in the correlator channels after placement
     - 211 ``core.weights``, 10 ``core.registers``
     - 0 (t20 and rc11)
   * - placement setup / TNS (ns)
     - -0.14 / -0.44
     - -0.13 / -0.38
   * - clock tree stage setup (ns)
     - 0.00
     - 0.00
   * - global route: first reading, end, TNS, hold (ns)
     - -3.45, -0.71, -4.41, +0.05
     - -3.09, -0.48, -3.94, -0.07
   * - global route overflow
     - 0
     - 0
   * - clock at the global route (``scripts/clock_skew.tcl``): latest flop, chip skew (ns)
     - 2.401, 0.369
     - 2.401, 0.377
   * - units over 0.20 ns at the global route
     - ``core.equalizer`` 0.288, ``core.matched_filter_a`` 0.267, ``core.combiner`` 0.203
     - ``core.equalizer`` 0.288, ``core.matched_filter_a`` 0.271, ``core.combiner`` 0.201
   * - detailed route: setup, TNS, hold (ns, the flow's extraction)
     - -2.97, -20.43, -0.09
     - -0.49, -12.98, -0.14

rc10's detailed route is t19's to the digit (-2.97 ns on ``core.weights.c5134``). At the detailed route, rc10's
clock read 2.452 ns latest and 0.340 ns chip skew (``core.equalizer`` 0.302, ``core.matched_filter_a`` 0.285,
``core.matched_filter_b`` 0.202), so the detailed route adds about 0.05 ns to the arrivals. rc11's failing paths
at the global route lie inside units (``core.equalizer`` lane product to feedback, ``core.matched_filter_b``,
the ``core.weights`` multiplier, ``core.slots`` to ``core.weights``), none across the SRAM rows.

rc10's first ECO round took 48 minutes, three antenna rounds among them, and ended at -0.93 ns, TNS -8.90 ns,
hold -0.34 ns on its own extraction. rc10 was stopped at the start of its second round, so that rc11 had the
machine's cores.

rc11's ECO rounds
-----------------

- Round 1 (60 minutes, three antenna rounds among them): from -0.98 ns, hold -1.37 ns, TNS -67.55 ns on the
  detailed route's extraction; 2,100 cells resized and 856 added, largest move 148.2 um (``wire11969``, 51 new
  cells placed beyond the bound), 1,906 unchanged cells gave way by at most 18.0 um; it ended at -0.33 ns, TNS
  -2.38 ns, hold -0.34 ns on its own extraction (rc10: -0.93, -8.90, -0.34). The worst path left lies inside
  ``core.correlator_a`` (``engine.single_first`` to an accumulator, then the lag store's read data into
  ``statistics.s1_magnitude``); the hold miss is the SPI chip select into ``core.spi.transmit_shift``.
- Round 2 (31 minutes, margin 0.35 ns): 87 cells resized and 48 added, largest move 84.1 um; it ended at +0.13 ns,
  TNS 0.00, hold +0.05 ns on its own extraction.

Sign-off's extraction of rc10's first round (``signoff run --only parasitics`` on ``eco.odb``) gave a SPEF of
the flow's size to within three bytes, and ``scripts/clock_skew.tcl`` read the same arrivals on both (latest
2.454 ns, chip skew 0.344 ns): the flow's extraction and sign-off's agree on the routed database.

Clock after rc11's second round (``scripts/clock_skew.tcl`` on ``eco2.odb`` with ``eco2_slow.spef``)
--------------------------------------------------------------------------------------------------------

Latest flop 2.489 ns (target 2.60), chip skew 0.384 ns (0.50); two units over 0.20 ns: ``core.equalizer`` 0.296
and ``core.matched_filter_a`` 0.311. Arrivals by tap, read on the first round's database:

- ``core.equalizer``'s 2,953 flops hang on twelve taps. The tap means lie between 2.24 ns (``clock_tap_east_0``,
  one balancing buffer) and 2.45 ns (``clock_tap_east2_0`` and ``east_3``, four each), and the spread under one
  tap reaches 0.15 ns (``east2_2`` 2.167 to 2.310, ``east_4`` 2.299 to 2.448). The tree stage balances the taps
  to within 0.07 ns on placement estimates with Metal4's figures, in steps of one ``sg13g2_buf_4`` (0.13 ns);
  on the routes they part by 0.2 ns.
- ``core.matched_filter_a``: the 440 flops behind its ring clock gate (``ring_gate``, five ``buf_16`` levels
  below the gate) arrive at 2.27 to 2.42 ns; the 332 flops under ``clock_tap_west1_1`` (one balancing buffer, four
  levels) at 2.11 to 2.26 ns.

Both come from balancing on estimates rather than routes. The next attempt is to measure the trees on the global
route's or the detailed route's extraction and add the balancing stages there, in finer steps than a
``buf_4``; trial t18 balanced on a global route in the tree stage and was not kept
(``runs/37_gate_zones_t17.rst``), and ``insert_buffer`` after ``global_route`` crashed there.

Trial t21: the balance trimmed on the global route, not kept
------------------------------------------------------------

Trial t21 ran the global route stage on rc11's ``cts.odb`` at 4 threads, with a step after the first global
route that measured the 29 trees behind clock_delay chains on the global route's parasitics and resized one
delay buffer a round in each tree that was early or late against the 75th percentile of the tree means
(``sg13g2_buf_1`` to ``sg13g2_buf_16``, four rounds). The tree means went from 2.231 to 2.513 ns (0.282 ns apart)
to 2.199 to 2.416 ns (0.217 ns apart). The early trees moved less than their own steps promised: a smaller delay
buffer also unloads the branch net that its neighbours share, and those trees get earlier. Two early trees that the
equalizer and ``core.matched_filter_a`` need slowed (``clock_tap_east_0`` at 2.243 ns, ``clock_tap_west1_1`` at
2.278 ns) have one delay buffer each, already down to ``sg13g2_buf_1``. The stage then stopped twice in ``repair_design`` with EST-0104 (inconsistent parasitics
state) after ``replace_cell``, once straight after the step and once after a legalization, a fresh global route and
a fresh estimate; setup at that point read -3.20 ns against -3.09 and hold -0.18 ns against -0.10. The step was
taken out again. The spread it left (0.217 ns between tree means) would still be over 0.20 ns inside the
equalizer, so balancing on routed parasitics needs buffers added or taken out, not resizing alone.
