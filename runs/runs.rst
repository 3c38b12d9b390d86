Runs
====

Each row is one run of the flow on the whole chip. Slack is at the slow corner with 5% derates and the clock
uncertainty, ideal clocks before the tree. Area is standard-cell area in um\ :sup:`2`. A record of each run that
decided something is in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area
     - record
   * - first synthesis, 120 taps
     - ab2e052
     - synthesis
     -
     -
     -
     -
     -
     - 965,000
     - 01_first_synthesis.rst
   * - first placement, 120 taps
     - ab2e052
     - global placement, repair_design
     - -8.82
     - -2,308
     - not run
     - not run
     - not run
     - 1,114,000
     - 02_first_placement.rst
   * - placement with repair fixes, 96 taps
     - 27011c2+
     - global placement, repair_timing
     - -0.96
     - -27.8
     - not run
     - not run
     - not run
     - 1,117,000
     - 03_placement_repaired.rst
   * - real5, shortened paths
     - before ecded69
     - placement
     - -0.14
     - -1.36
     - not run
     - not run
     - not run
     - 1,147,600
     - 04_rtl_paths_and_clock_tree.rst
   * - real6, placement
     - ecded69
     - placement
     - -0.41
     - -4.88
     - not run
     - not run
     - not run
     - 1,148,000
     - 04_rtl_paths_and_clock_tree.rst
   * - real6, clock tree
     - ecded69
     - clock tree, setup and hold repair
     - -0.40
     - -2.02
     - +0.05 (fast)
     - not run
     - not run
     - 1,254,500
     - 04_rtl_paths_and_clock_tree.rst
   * - real6, global route
     - ecded69
     - global route, antennas
     - -6.37
     - -930
     - -0.47 (fast)
     - 0
     - not run
     - 1,254,500
     - 05_global_route.rst
   * - real8, placement, channel regions
     - 795adde
     - placement
     - -0.25
     - -5.64
     - not run
     - not run
     - not run
     - 1,149,700
     - 06_channel_regions.rst
   * - real8, clock tree
     - 795adde
     - clock tree, setup and hold repair
     - -0.34
     - -2.76
     - +0.04 (fast)
     - not run
     - not run
     - 1,248,400
     - 06_channel_regions.rst
   * - real8, global route
     - 795adde
     - global route, antennas, no repair
     - -2.43
     - -346
     - -0.34 (fast)
     - 0
     - not run
     - 1,249,100
     - 06_channel_regions.rst
   * - real8, detailed route
     - aeee3ef
     - detailed route, OpenROAD's extraction, sign-off (real8's GDS)
     - -5.31
     - -452
     - -0.41
     - 0
     - 0 router, 41 density windows
     - 1,249,100
     - 07_first_routed_chip.rst
   * - real9, global route with repair_design
     - 5882d8c
     - global route, repair_design, global route again
     - -1.47
     - not read
     - -0.27
     - 0
     - not run
     - 1,252,200
     - 07_first_routed_chip.rst
   * - real9, detailed route and antenna rounds
     - 5882d8c
     - detailed route, three antenna rounds, GDS, sign-off
     - -2.10
     - -91.6
     - -0.32
     - 0
     - 0 router
     - 1,252,400
     - 07_first_routed_chip.rst
   * - real10, ECO on real9
     - faccd16
     - ECO, detailed route, GDS with own metal fill, sign-off
     - -1.25
     - -39.5
     - met
     - 0
     - 0 router, density clean
     - 1,270,700
     - 08_eco_on_the_routed_chip.rst
   * - real11, ECO on real9, sizing only
     - 9c966f3
     - ECO, detailed route, sign-off of timing and routing
     - -0.76
     - -20.4
     - met
     - 0
     - 0 router
     - 1,278,400
     - 08_eco_on_the_routed_chip.rst
   * - real12, ECO on real9 with scan fixes
     - 7e2fe83
     - ECO, detailed route, sign-off of timing and routing
     - -0.77
     - -26.0
     - met
     - 0
     - 0 router, 0 antenna
     - 1,281,200
     - 08_eco_on_the_routed_chip.rst
   * - real13, clean rebuild to GDS, whole sign-off
     - 197d51a
     - synthesis to GDS and views in one pass, ``signoff run`` in full, own checks
     - -0.78 (sign-off -1.03)
     - -9.50 (sign-off -57.5)
     - scan -0.025 (sign-off)
     - 0
     - 0 router, 0 antenna; kit decks clean (837 Pad.fR markers not counted)
     - 1,287,800
     - 09_clean_rebuild.rst
   * - real14, real13's ECO on sign-off's scaled extraction
     - 0cf6613
     - ECO, detailed route, GDS, sign-off but drc
     - -1.14 (sign-off -1.135)
     - -58.1 (sign-off -58.1)
     - scan -0.033 (sign-off)
     - 0
     - 0 router, 0 antenna; not run
     - not read
     - 09_clean_rebuild.rst
   * - t1, synthesis without Booth encoding
     - 197d51a with ``-booth`` left out
     - global route
     - -1.23
     - -371.1
     - -0.44
     - 88, then 0 with ``-allow_congestion``
     - not run
     - not read
     - 09_clean_rebuild.rst
   * - t2, real13's global route with clock wires up to TopMetal1
     - 51d8852 with ``route.clock_layers`` to TopMetal1
     - global route
     - -1.12
     - -296.5
     - +0.05
     - 0
     - not run
     - not read
     - 09_clean_rebuild.rst
   * - pipe1, matched-filter samples split, feedforward update split
     - d64d939
     - placement
     - -0.16
     - -0.32
     - not run
     - not run
     - not run
     - not read
     - 11_pipelined_products.rst
   * - pipe2, matched-filter taps split into bytes
     - c362e47
     - placement
     - -0.07
     - -0.25
     - not run
     - not run
     - not run
     - not read
     - 11_pipelined_products.rst
   * - pipe3, lane select one-hot, no enables on the product halves
     - b511287
     - placement
     - -0.48
     - -0.66
     - not run
     - not run
     - not run
     - 967,226
     - 11_pipelined_products.rst
   * - pipe4, f x split on the bytes of f
     - 37d8965
     - placement
     - -0.04
     - -0.32
     - not run
     - not run
     - not run
     - 966,495
     - 11_pipelined_products.rst
   * - t3, real13's placement with the core clock tree from the floorplan
     - 3c5460d with the tree of ``flow/clock_tree.tcl`` (400-sink zones, one balancing round)
     - clock tree, global route
     - -1.11 (clock tree -0.31)
     - -302.3 (clock tree -2.28)
     - -0.15 (clock tree +0.05)
     - 0
     - not run
     - not read
     - 12_clock_tree.rst
   * - t4, t3 with a second balancing round
     - as t3, two rounds against one target
     - clock tree, global route
     - -1.34 (clock tree -0.31)
     - -306.1 (clock tree -2.24)
     - -0.05 (clock tree +0.05)
     - 0
     - not run
     - not read
     - 12_clock_tree.rst
   * - w1, per-branch windows of design review S2
     - 25ab04b
     - global placement, repair_timing
     - -0.85
     - -21.43
     - not run
     - not run
     - not run
     - 1,050,697 synthesized
     - 14_per_branch_window.rst
   * - w1, the same with the delay line's output registered
     - 796f59f
     - global placement, repair_timing
     - -0.46
     - -2.92
     - not run
     - not run
     - not run
     - 1,052,069 synthesized
     - 14_per_branch_window.rst
   * - e1, real13's ECO in two rounds in one session
     - 751951e with a second round
     - ECO, stopped by a segmentation fault in the second round's global route
     - -1.32 after the first round
     - -59.9
     - -0.19
     - 0
     - not run
     - not read
     - 13_bounded_eco.rst
   * - e2, real13's ECO with sign-off's extraction and bounded moves
     - 751951e
     - ECO, sign-off's slack, electrical and clocks
     - -1.12 (sign-off -1.121)
     - -52.08 (sign-off -52.08)
     - scan met (sign-off)
     - 0
     - 0 router
     - not read
     - 13_bounded_eco.rst
   * - e3, e2 with a second round in a session of its own
     - 751951e with ``flow/eco_second.tcl``, not committed
     - ECO, sign-off's slack, electrical and clocks; one clock net open
     - -1.13 (sign-off -1.126)
     - -23.23 (sign-off -23.23)
     - scan met (sign-off)
     - 0
     - 0 router
     - not read
     - 13_bounded_eco.rst
   * - c0, pipelined products with the stock clock tree
     - 57ad579
     - global route
     - -0.91
     - -211.5
     - -0.15
     - 0
     - not run
     - 1,171,091
     - 15_adder_mapping.rst
   * - x3, synthesis without the generic ABC pass
     - 57ad579 with ``synth -noabc``, not committed
     - clock tree
     - 0.00
     - 0.00
     - +0.05
     - not run
     - not run
     - 1,249,045
     - 15_adder_mapping.rst
   * - x4, as x3 with the final ABC pass mapped for half the period
     - 57ad579 with ``synth -noabc`` and a delay target of 0.5 periods, not committed
     - global route, stopped in its repair
     - -1.92 before repair
     - not read
     - -0.41 before repair
     - 0
     - not run
     - 1,250,637
     - 15_adder_mapping.rst
   * - w2, per-branch windows after the merge, window starts registered
     - after 826fc85
     - global placement, repair_timing
     - -0.05
     - -0.18
     - not run
     - not run
     - not run
     - 1,075,513 synthesized
     - 14_per_branch_window.rst
   * - t5, t4 with the band under the coefficient stack zoned apart from the strip
     - as t4
     - clock tree, global route
     - -1.45 (clock tree -0.31)
     - -328.2 (clock tree -2.97)
     - -0.19 (clock tree +0.05)
     - 0
     - not run
     - not read
     - 12_clock_tree.rst
   * - t6, the committed core clock tree on real13's placement
     - 183c4dd
     - clock tree, global route
     - -1.14 (clock tree -0.31)
     - -310.5 (clock tree -3.23)
     - +0.02 (clock tree +0.05)
     - 0
     - not run
     - not read
     - 12_clock_tree.rst
   * - t3d, t3 routed with the core clock trunk held on Metal4 and Metal5
     - 330af44 with ``flow/trunk.tcl``
     - detailed route, ECO
     - -0.20 (detailed route -2.29)
     - -5.54 (detailed route -69.1)
     - -0.18 (detailed route -0.04)
     - 0
     - 0 router, 0 antenna; not run
     - not read
     - 16_clock_trunk_wiring.rst
   * - t7, t6 with a copy of each clock gate for its flops across a macro row
     - 330af44 with gate copies in ``flow/clock_tree.tcl``
     - clock tree, global route
     - -1.18 (clock tree -0.33)
     - -309.6 (clock tree -3.43)
     - +0.02 (clock tree +0.05)
     - 0
     - not run
     - not read
     - 12_clock_tree.rst
   * - real15, the changed RTL and the core clock tree, from an empty build folder
     - 2be3ea5; the ECO's setup repair with ``-skip_buffer_removal``, committed after the run
     - ECO, after two stops (GRT-0703, DRT-1231); sign-off's slack, electrical and clocks
     - -0.78 (sign-off -0.777; global route -1.07)
     - -12.5 (sign-off -12.51; global route -227.2)
     - scan -0.111 at fast (sign-off)
     - 0
     - 0 router
     - not read
     - 17_closure_run_real15.rst
   * - cc1, register read, lanes, feedforward update and error power in more stages
     - 1708679
     - global route
     - -2.87
     - -149.8
     - -0.12
     - 0
     - not run
     - 70,490 cells synthesized
     - 18_carry_chains.rst
   * - cc2, cc1 with the feedback sum in carry-save form, nibble products, derotators and segment sync
     - 4b29f24
     - global route
     - -1.70
     - -149.4
     - -0.20
     - 0
     - not run
     - 74,253 cells synthesized
     - 18_carry_chains.rst
   * - cc3, cc2 with carry selects, accumulator halves, BIST load and the merged weight generator
     - fa875cd
     - global route
     - -1.74
     - -99.8
     - -0.03
     - 0
     - not run
     - 74,625 cells synthesized
     - 18_carry_chains.rst
   * - rc2, whole chip and whole sign-off from an empty build folder (SIGNOFF FAIL)
     - 47d3510
     - ECO, GDS, views, sign-off
     - -5.158
     - -66.58
     - -0.012
     - 0
     - 15,890 (377 cells flipped by the ECO)
     - 1,598,207 (74,366 cells synthesized)
     - 19_release_candidate_rc2.rst
   * - rc3, rc2's detailed route through the ECO that keeps each returned cell's orientation
     - 70e2cb7
     - ECO, sign-off of grid, ir, timing and routing
     - -4.135
     - -83.6
     - -0.012
     - 0
     - not run (0 cells against their rows)
     -
     - 20_eco_row_orientation_rc3.rst
   * - rc4, whole chip and whole sign-off from an empty build folder (SIGNOFF FAIL); release 1.0 built from it
     - df14509
     - ECO, GDS, views, sign-off
     - -0.926
     - -7.29
     - -0.012
     - 0
     - 3 (two M5.d and one TM2.b)
     - 1,598,439 (74,366 cells synthesized)
     - 21_release_candidate_rc4.rst
   * - release 1.0: ``signoff run --release`` on a clean checkout of 9f038a2 with rc4's build (SIGNOFF FAIL)
     - 9f038a2
     - sign-off at the release's bars
     - -0.926
     - -7.29
     - -0.012
     - 0
     - 1 (TM2.b; extra rules left out)
     - 1,598,439
     - 22_release_1_0.rst
   * - t3, rc4's detailed route (trunk of 4597db6) through the ECO of 4597db6; sign-off routing, antenna, slack, parasitics
     - 4597db6
     - ECO
     - -3.707
     - -67.80
     - -0.011
     - 0
     - routing: only the 43 bond pads (tool)
     -
     - 23_eco_trial_t3.rst
   * - t4, t3's detailed route through the ECO of ac6fdcb (earlier guides with patches); sign-off routing, antenna, slack, parasitics
     - ac6fdcb
     - ECO
     - -0.743
     - -6.05
     - +0.031
     - 0
     - routing: only the 43 bond pads (tool)
     -
     - 24_eco_guide_patch_t4.rst
   * - t5, a second ECO round (``ECO_ROUND=2``) on t4's ECO; the flow's own figures
     - after ac6fdcb
     - second ECO round
     - -0.60
     - -2.18
     -
     - 0
     - 0 router violations
     -
     - 25_second_eco_round_t5.rst
   * - t6, t5 with sg13g2_buf_1 and buf_2 barred from the ECO's repairs; the flow's own figures
     - a4a79a4
     - second ECO round
     - -1.05
     - -3.21
     -
     - 0
     - 0 router violations
     -
     - 26_weak_buffers_t6.rst
   * - rc5: commit ac6fdcb from an empty build folder, ``make signoff`` (SIGNOFF FAIL; routing, antenna and drc only on stale pending rows)
     - ac6fdcb
     - sign-off
     - -0.777
     - -11.52
     - +0.019
     - 0
     - 0 (routing: only the 43 bond pads, tool)
     - 1,602,429 (74,366 cells synthesized)
     - 27_clean_run_rc5.rst
   * - t7, t6 with delay cells also barred from the ECO's electrical and setup repairs; sign-off routing, antenna, slack, parasitics, electrical
     - 2bcebef
     - second ECO round
     - -0.556
     - -0.98
     - +0.030
     - 0
     - routing: only the 43 bond pads (tool)
     -
     - 28_repair_cells_t7.rst
   * - t8, second ECO round of 75be26e on t4's ECO (stopped in its first detailed route)
     - 75be26e
     - second ECO round, repairs
     - -0.160 (repair estimate)
     -
     -
     -
     -
     -
     - 29_weak_drivers_t8.rst
   * - t9, clock tree stage of 04699d9 on rc6's placement
     - 04699d9
     - clock tree
     - -0.18
     - -0.47
     - +0.04
     -
     -
     -
     - 30_test_clock_feed_t9.rst
   * - t10, the antenna step of 00d9fa6 alone on t7's second-round database
     - 00d9fa6
     - second ECO round, antenna step
     - -0.56
     - -0.98
     -
     - 0
     - 0 router violations
     -
     - 31_antenna_buffers_t10.rst
   * - rc6: commit 75be26e from an empty build folder (stopped in the first ECO round, a variable of the stage overwritten)
     - 75be26e
     - detailed route
     - -3.73
     - -44.23
     - -0.08
     - 0
     - 0 router violations
     -
     - 32_clean_run_rc7.rst
   * - t11, first ECO round of 762f963 on rc6's detailed route (stopped after it)
     - 762f963
     - first ECO round
     - -0.20
     - -2.09
     -
     - 0
     - 0 router violations
     -
     - 32_clean_run_rc7.rst
   * - rc7: commit 762f963 from an empty build folder, ``make signoff`` (SIGNOFF FAIL; routing on 9 shorts against leftover trunk blockages)
     - 762f963
     - sign-off
     - -0.361
     - -5.345
     - -0.008
     - 0
     - 0 (routing: 9 shorts against obstructions, and the 43 bond pads, tool)
     - 1,608,246 (74,366 cells synthesized)
     - 32_clean_run_rc7.rst
   * - t12, second ECO round of 9b681e4 on rc7's first round; sign-off routing, antenna, slack, parasitics, electrical
     - 9b681e4
     - second ECO round
     - -0.176
     - -0.528
     - -0.0176
     - 0
     - routing: rc7's 9 shorts against obstructions, and the 43 bond pads (tool)
     -
     - 33_fanout_buffers_t12.rst
   * - rc8, first attempt at 609a741: second ECO round stopped with EST-0104 (a buffer raised before the stage's first insertion)
     - 609a741
     - first ECO round
     - -0.19
     - -0.71
     -
     - 0
     - 0 router violations
     -
     - 34_clean_run_rc8.rst
   * - rc8, second attempt at 6b090d0: first ECO round stopped with RSZ-0074 in repair_design
     - 6b090d0
     - detailed route
     - -1.29
     - -18.77
     -
     - 0
     - 0 router violations
     -
     - 34_clean_run_rc8.rst
   * - t13, second ECO round of 2ac12d6 on rc8's first attempt; sign-off routing, antenna, slack, parasitics, electrical
     - 2ac12d6
     - second ECO round
     - -0.126
     - -0.158
     - +0.0555
     - 0
     - 0 rule violations (routing: the 43 bond pads, tool)
     -
     - 34_clean_run_rc8.rst
   * - t14, t13 with a drive buffer beside each buffer whose raise was taken back; sign-off routing, antenna, slack, parasitics, electrical
     - 8f5c7ed
     - second ECO round
     - -0.179
     - -0.325
     - +0.0559
     - 0
     - 0 rule violations (routing: the 43 bond pads, tool)
     -
     - 34_clean_run_rc8.rst
   * - rc8: commit 2ac12d6 from an empty build folder, ``make signoff`` (SIGNOFF FAIL; routing only on a stale pending row and the bond pads)
     - 2ac12d6
     - sign-off
     - -0.228
     - -0.370
     - +0.046
     - 0
     - 0 (routing: the 43 bond pads, tool)
     - 1,609,215 (74,366 cells synthesized)
     - 34_clean_run_rc8.rst
   * - t15, t14's second ECO round with a setup margin of 0.35 ns; sign-off routing, antenna, slack, parasitics, electrical
     - d1c0a3c
     - second ECO round
     - +0.130
     - 0
     - +0.052
     - 0
     - 0 rule violations (routing: the 43 bond pads, tool)
     -
     - 35_eco_margin_t15.rst
   * - t16, setup repair at the global route, on rc8's clock tree
     - db0ba2c
     - first ECO round (second running)
     - -0.24 (global route -0.45, detailed route -0.51)
     - -2.81 (global route -4.22, detailed route -8.55)
     - -0.27
     - 0
     - not read
     - 2,434,573 at the global route
     - 36_groute_setup_t16.rst
   * - t17, zone taps behind the clock gates, on rc8's placement; judged at the global route
     - not kept
     - global route
     - -0.76
     -
     - -0.03
     - 0
     - not run
     -
     - 37_gate_zones_t17.rst
   * - t18, t17 balanced on a global route, on rc8's placement; judged at the global route
     - not kept
     - global route
     - -0.68
     -
     - -0.05
     - 0
     - not run
     -
     - 37_gate_zones_t17.rst
   * - rc9: commit d1c0a3c from an empty build folder, stopped when a second make began the first ECO round again; sign-off routing, antenna, slack, parasitics, electrical on its second round
     - d1c0a3c
     - second ECO round
     - -0.663
     - -2.126
     - +0.045
     - 0
     - 0 (routing: the 43 bond pads, tool)
     -
     - 38_clean_run_rc9.rst
   * - t19, correlator channel regions reaching into the gap between them, on rc8's netlist; judged at the global route
     - db0ba2c with flow/floorplan.tcl of the next commit
     - detailed route
     - -2.97 (global route -0.71)
     - -20.43 (global route -4.41)
     - -0.09
     - 0
     - not run
     - 2,428,941 at the global route
     - 39_channel_gap_t19.rst
   * - rc10: commit bad0c5e from an empty build folder, stopped at the start of the second ECO round
     - bad0c5e
     - first ECO round
     - -0.93 (detailed route -2.97)
     - -8.90
     - -0.34
     - 0
     - not run
     - 2,428,941 at the global route
     - 40_channel_keep_rc11.rst
   * - t20, the correlator channels kept closed through placement, on rc10's grid; judged at placement
     - df60f96 (before its commit)
     - placement
     - -0.13
     - -0.38
     - not read
     - not run
     - not run
     - 2,286,074 at placement
     - 40_channel_keep_rc11.rst
   * - rc11: commit df60f96 from an empty build folder, whole sign-off and own checks
     - df60f96
     - sign-off
     - +0.134
     - 0
     - +0.055
     - 0
     - 0 (routing: the 43 bond pads, tool)
     - 1,605,272 (sign-off)
     - 40_channel_keep_rc11.rst
   * - t21, the clock balance trimmed by resizing on the global route, on rc11's tree; not kept
     - not kept
     - global route, stopped (EST-0104)
     - -3.20 (first reading)
     -
     - -0.18
     - not read
     - not run
     -
     - 40_channel_keep_rc11.rst
   * - t22, a third ECO round on rc11's second round
     - 98e61e5
     - third ECO round
     - +0.14
     - 0
     - +0.05
     - 0
     - 0 (flow)
     -
     - 41_third_eco_round.rst
   * - t24, t25, t27: the third round with guides on the routed wire; t25 and t27 with the clock trim
     - 52c8757 (t27; t24 and t25 before its last change)
     - third ECO round
     - +0.14, +0.08, +0.05
     - 0
     - +0.05
     - 0
     - 0 (flow)
     -
     - 41_third_eco_round.rst
   * - rc12: commit 98e61e5 from an empty build folder, whole sign-off and own checks
     - 98e61e5
     - sign-off
     - +0.112
     - 0
     - +0.056
     - 0
     - 0 (routing: the 43 bond pads, tool)
     - 1,606,198 (sign-off)
     - 41_third_eco_round.rst
   * - rc13: commit 2181247 from an empty build folder, stopped in detailed routing when the design was mended
     - 2181247
     - detailed route (stopped)
     - -0.48 (global route)
     - -3.94
     -
     - 0
     -
     -
     - 42_mended_design.rst
   * - t28: the mended power-grid stage on rc13's scan database, then placement and ``make ci-flow``
     - dfaf2bc
     - placement
     -
     -
     -
     -
     -
     -
     - 42_mended_design.rst
   * - rc14: the mended design (commit 2511cca, ECO legalization of 3fd8f74) from an empty build folder
     - 3fd8f74
     - first ECO round, stopped (GRT-0232)
     - -1.88 (detailed route)
     - -56.70
     - -0.54
     - 0 (global route)
     - 0 (detailed route)
     - 1,215,784 (synthesis)
     - 42_mended_design.rst
   * - t29: rc14's first ECO round again with ``-allow_congestion``; not kept
     - 3fd8f74
     - first ECO round, stopped (no room for one buffer)
     -
     -
     -
     -
     -
     -
     - 42_mended_design.rst
   * - t30: the floorplan stage alone with 330 um correlator channels
     - 27ce27c
     - floorplan
     -
     -
     -
     -
     -
     -
     - 42_mended_design.rst
   * - rc15: the mended design with 330 um correlator channels, from an empty build folder, three ECO rounds
     - 27ce27c
     - whole sign-off (resumed at d078f14)
     - -0.077 (sign-off)
     - -0.09
     - +0.053 (sign-off)
     - 0 (global route)
     - 0 router violations, 0 DRC markers
     - 1,673,750 (routed)
     - 42_mended_design.rst
   * - rc15 with the setup patch: the same build folder, copied, from the third round's database
     - b4f8909
     - whole sign-off
     - +0.107 (sign-off)
     - 0
     - +0.053 (sign-off)
     - 0 (global route)
     - 0 router violations; DRC in the whole sign-off
     - 1,673,750 (routed)
     - 42_mended_design.rst
   * - t31: the detector, the front end's fade rules and the step schedule, from an empty build folder
     - 8719c08
     - global route
     - -0.46 (global route)
     - -1.89
     - +0.04 (after the tree)
     - 0 (global route)
     - not run
     - 2,514,236 (after the tree)
     - 43_fade_echo_adaptation.rst
   * - rc16, first attempt: the freeze with the single-branch gain, from a clean clone
     - 5d7eeb1
     - placement, stopped
     - -1.05 (placement)
     - -6.65
     - not run
     - not run
     - not run
     - 2,386,022
     - 43_fade_echo_adaptation.rst
   * - rc16, second attempt: the combiner's flags registered
     - 7fc1258
     - global route, stopped
     - -0.71 (global route)
     - -5.65
     - -0.09 (global route)
     - 0 (global route)
     - not run
     - 2,541,748 (global route)
     - 43_fade_echo_adaptation.rst
   * - rc16: the combiner's product in two halves and the review's fade rules, from the same build folder
     - 22c0738
     - detailed routing
     - -1.98 (detailed route)
     - -121.39
     - -0.14 (detailed route)
     - 0 (global route)
     - 0 router violations
     - 2,538,306 (after the tree)
     - 43_fade_echo_adaptation.rst
   * - rc16 to sign-off: three ECO rounds and the setup patch, then the grid stage after a supply short
     - 533e0ea (flow from 22c0738's RTL)
     - whole sign-off, SIGNOFF FAIL on ``electrical`` and ``clocks``
     - +0.002 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0 (global route)
     - 0 router violations, 0 DRC markers
     - 1,734,520 (routed)
     - 44_rc16_signoff.rst
   * - rc17: rc16's database through the design-rule stages ``drv`` and ``drv2``
     - 719acf5 (flow from 22c0738's RTL)
     - whole sign-off, SIGNOFF FAIL on the stale ``electrical`` and ``clocks`` pending rows alone, both passing at 957ae12
     - +0.0035 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0 (global route)
     - 0 router violations, 0 DRC markers
     - 1,734,619 (routed)
     - 45_rc17_design_rules.rst
   * - t32: the tree stage with a tap in each zone of the BIST gate's flops, then global and detailed routing, on rc16's placement
     - 2984c4b
     - detailed route
     - -1.39 (detailed route)
     - -81.72
     - -0.13 (detailed route)
     - 0 (global route)
     - 0 router violations
     - 2,552,003 (global route)
     - 46_clock_tree_targets.rst
   * - t33: the third ECO round with the measured clock trim on rc16's second round
     - cd42c22
     - third ECO round
     - -0.05
     - -0.16
     - +0.06
     - 0
     - 0 router violations
     - 2,592,698 (flow)
     - 46_clock_tree_targets.rst
   * - t34: the tree stage with whole balance stages on rc16's placement, then global routing
     - f796f5b
     - global route
     - -0.62 (global route, core_clk; -0.88 recovery through the reset fanout tree)
     - -6.31
     - -0.06 (global route)
     - 0 (global route)
     - not run
     - 2,551,136 (global route)
     - 46_clock_tree_targets.rst
   * - rc18p: the handover's first RTL through global route
     - 6e776d3
     - global route
     - -0.65 (global route)
     - -4.49
     - -0.03 (global route)
     - 0
     - not run
     - 2,668,310 (global route)
     - 47_handover.rst
   * - rc18b: the handover's RTL with the second review's fixes, the new tree stage and trim, through global route
     - c2bc8d2
     - global route
     - -0.38 (global route)
     - -4.10
     - -0.09 (global route)
     - 0
     - not run
     - 2,671,561 (global route)
     - 47_handover.rst
   * - rc19: the mended RTL with the first wait for a trusted Q, stopped in the first ECO round
     - 0baf922
     - first ECO round
     - -1.06 (detailed route)
     - -10.58
     - -0.02 (detailed route)
     - 0
     - not run
     - 2,675,767 (global route)
     - 50_mended_layout.rst
   * - rc20: the mended RTL, stopped in detailed routing's antenna repair
     - f9e7e50
     - detailed route (antenna repair)
     - -0.69 (global route)
     - -7.91
     - -0.04 (global route)
     - 0
     - not run
     - 2,688,488 (global route)
     - 50_mended_layout.rst
   * - precursor adaptation study: changes of the equalizer's adaptation on precursor channels in the chip model,
       no candidate taken
     - dad7fdb
     - chip model only
     -
     -
     -
     -
     -
     -
     - 49_precursor_study.rst
