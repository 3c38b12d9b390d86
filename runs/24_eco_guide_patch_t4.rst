Trial t4: the ECO on the guides that its nets were routed on
============================================================

Trial t4 runs the ECO of commit ac6fdcb on the detailed route of trial t3 (run rc4's ``droute`` stage at 7 threads
with commit 4597db6's trunk; -3.73 ns, -44.23 ns, 0 violations), from a copy of the working tree in a build folder
of its own, at 6 threads, and then ``signoff run signoff/kencur_dfe.toml --only routing,antenna,slack,parasitics
-D layout=T4/eco -j 6``. Its ``droute_opens.txt`` named ``net5172``, so that the ECO routed that net again.

What changed against trial t3
-----------------------------

- A rerouted net whose new guides are 200 um or more longer than its earlier ones takes the guides that its pins'
  nets were routed on at the detailed route, with a patch from each pin outside them to the nearest earlier Metal2
  or Metal3 guide, on Metal1 to Metal3 (``eco.guide_reach_um`` 100 um). t3 kept earlier guides only for nets
  whose pins all still lay in them.
- Each register that captures another clock domain gets up to two delay cells (``eco.crossing_delay_cells``),
  each while its setup slack is 1.0 ns or more.

The ECO
-------

- 2,155 resized and 804 new cells (t3: 720; 84 more for the second crossing delay cell), 33 resizes taken back,
  21 new cells beyond the bound, largest move 128.7 um; 1,909 unchanged cells gave way by at most 18.0 um;
  7,387 nets routed again.
- Guides: after the first incremental global route 18 nets' guides had grown by over 500 um (most
  ``core.window_b_clamps[0]``, 727 to 2,664 um). 69 nets took their earlier guides, with 66 patches; one net,
  ``core.cfg_reference_lag[7]``, had a pin over 100 um from them and kept its new guides (1,613 to 3,074 um).
- Detailed route: 0 violations after the first round. Antenna rounds placed 119, 17, 3, 1 and 1 diodes; the fifth
  round still found one violation, so the loop ended on its count of five.
- Routed length against the detailed route (``wire.getLength()`` of each signal net): 3 nets over 200 um longer,
  1 over 500 um (``core.cfg_reference_lag[7]``, 1,239 to 2,701 um). In trial t3: 34, 12 and 11 over 1 mm.
- On the flow's scaled extraction: setup -0.74 ns, -6.05 ns in all; 70 slew, capacitance and fanout misses in the
  flow's count: 29 at the output pads, whose board loads sign-off takes from ``[[timing.macro_pin]]``, and in the
  core 10 slew, 16 capacitance and 15 fanout misses (electrical was not in the sign-off subset).
- The stage took 65 minutes at 6 threads.

Sign-off subset on the ECO's database
-------------------------------------

- ``slack``: setup -0.7431 ns at the slow corner in func and bist, 30 of 25,723 endpoints, -6.05 ns in all; the
  flow's own figure was -0.74 ns and -6.05 ns, the same. Worst path ``core.bist.bist_address[1]`` to
  ``core.matched_filter_b.g_branch_b.taps_b.collar.bist_address_q[1]``, through buffers that the ECO's
  ``repair_design`` added on placement estimates: ``fanout12073`` (``sg13g2_buf_1``) drives 0.39 pF with a
  2.45 ns slew on its routed wire. Hold is met in every mode and corner (+0.031 ns): the scan-mode miss of t3 at the
  Gray read pointer's synchronizer is mended by the second delay cell.
- ``routing``: only ``top_layer`` (the 43 bond pads, a 'tool:' row).
- ``antenna``: ``net12075`` (the BIST address behind ``fanout12075``, 16 loads against the fanout limit of 8) at
  ratio 431.85 on Metal3 at ``core.correlator_b.g_branch_b.corr_b_lag.collar.bist_address_q[0]``. OpenROAD's
  ``check_antennas`` credits the diodes that the rounds placed; sign-off does not, which fits diodes that join the
  net only through a higher metal.
- ``parasitics``: ``net5172`` still in two pieces, routed again from the same driver pin.

What it decided
---------------

Taking the earlier guides cures the ECO's detours: one net over 500 um longer against twelve, and setup from -3.71
to -0.74 ns on the same detailed route, with the flow's figure equal to sign-off's. It went into the flow with
the second crossing delay cell (commit ac6fdcb), on which run rc5 was started. Rerouting ``net5172`` alone does not
mend it, so the ECO now also raises the driver of a net in pieces to its next size. The remaining setup and antenna
misses sit on nets that the ECO's own repair created and sized on placement estimates; a second ECO round on the
first round's extraction is tried in trial t5 (``runs/25_second_eco_round_t5.rst``).
