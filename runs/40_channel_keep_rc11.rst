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

rc11's sign-off (``make signoff``, ``build/signoff/kencur_dfe/report.json``)
---------------------------------------------------------------------------

Verdict SIGNOFF FAIL: 24 checks passed; ``slack`` failed only on its pending row, which the commit after the run
removes; ``record`` failed on the figures recorded from rc8 (``runs/signoff.csv`` now comes from rc11);
``routing`` is open on its 'tool:' row; ``electrical`` and ``goals`` are open.

- ``slack``: setup +0.134 ns at the slow corner in func and bist (``core.correlator_a.engine.word[0]`` to an
  accumulator of the engine), typical +2.728, fast +4.199; scan +2.890 at the slow corner. Hold +0.055 ns at the
  fast corner (``core.matched_filter_a.newest[15]`` into the scan data pin of ``ring[55]``), +0.102 typical,
  +0.186 slow. Met in every mode and corner, for the first time on a whole run (rc8 -0.228 ns).
- ``electrical``: 10 SRAM BIST data inputs over the pin limit at the slow corner (worst
  ``corr_b_lag.macro/A_BIST_DIN[53]`` 0.6349 ns against 0.5952, behind ``wire10096``, a ``buf_8`` on 1,615 um to
  9 pins; the flow's own report shows it after the second ECO round, 0.63 against 0.60, and the round did not
  repair it), and two flop outputs over the capacitance limit that sign-off applies where the Liberty gives none
  (``corr_a_lag.collar.read_data[38]``, ``sg13g2_sdfrbpq_2``, 706.8 fF against 600 on 3,678 um of wire to
  ``core.weights`` below the rows; ``core.derotator_b.derot_i1[2]``, 348.4 fF against 300 on 2,205 um). The
  flow's own report does not carry those two limits. All are long nets into or out of the correlator columns; the
  estimate net got long because the ``core.weights`` cells that read it now stand below the rows instead of in the
  channel.
- ``routing``: 0 opens, 0 shorts, 0 rule violations; ``top_layer`` counts the 43 bond pads (tool row).
- ``drc`` 0 markers (6,333 s), ``lvs`` 26 of 26, ``antenna``, ``parasitics``, ``grid``, ``ir`` (1.374% drop),
  ``power`` (207.5 mW in the peak window at the typical corner), ``gatesim`` 24 of 24, ``bench``, ``coverage``,
  ``mutants``, ``equiv``, ``rtl``, ``crossings``, ``clocks`` (clock slew 110.5 ps), ``sdc``, ``constrained``,
  ``exceptions``, ``macros``, ``placement``, ``size``, ``structure``, ``design`` and ``corners`` pass.
- ``goals``: ``die_area_um2`` 8,130,930 against 7,450,000 (pending row, unchanged outline).

rc11's own checks (``make signoff``, after the sign-off run)
------------------------------------------------------------

Reset (four-state) and BIST on the final netlist pass, with a planted stuck bit caught in each of the ten SRAMs;
scan shift through all eight chains (1,783 cycles at 40 ns) passes; ``em-check`` worst 47.1% (VDD Metal1) and 34.9%
(VSS) of the DC limit, against 60%; ``final-check`` 7 of 7 (utilization 0.558 routed; pad net 63.4 of 64.4 um and
root net 3,520.9 of 3,520.9 um on Metal4 and Metal5); ``pad-check`` 7 of 7; ``layer-check`` 2 of 2 (no signal or
clock wire or via above Metal5 on 89,355 routed nets); no net in pieces in the second round's extraction;
``power-report``: 207.51 mW (SRAMs 42.96, clock 62.66, logic 95.17, pads 6.72), static drop VDD 1.098% and VSS
1.373% at peak, 1.372% and 1.717% at 1.25 times (limit 2%); the far-echo eye on the final netlist passes (mean square
slicer error 53.75 and 39.86 after the first training).

``clock-skew`` fails on two units: latest flop 2.489 ns (target 2.60), chip skew 0.384 ns (0.50), ``core.equalizer``
0.296 ns and ``core.matched_filter_a`` 0.311 ns (0.20); every other unit is under 0.20 ns (``core.matched_filter_b``
0.190). The arrivals equal those on the flow's own extraction of the second round. rc8's 2.863 ns and 0.632 ns are
gone.

What it decided
---------------

Keeping the correlator channels closed through placement is kept: it removed the nets across the SRAM rows that
made rc9 and rc10 miss, and rc11 meets setup and hold at sign-off on a whole run (+0.134 ns, +0.055 ns). Still
open: the two electrical kinds above (the next step is to give the flow's repairs sign-off's capacitance limits and
to have the ECO repair the SRAM pins' slew that its own report shows), the skew inside the equalizer and
``core.matched_filter_a``, the outline goal and the tool row. Run time: 291 minutes for ``make signoff`` beside
rc10's flow for the first 80 minutes and a trial later (flow 2 h 50 min including the hand-off views, sign-off 106 min with drc 6,333 s, own
checks 16 min).
