Run rc14, trial t28 and the bench on the mended design
======================================================

The design was changed for seven defects found at the pins: a false field sync in a data segment relocked a locked
chip, a field sync taken while the carrier loop still pulled the NCO left wrong symbols after the point of
validity, acquisition worked only from branch A, the window search could leave the strongest path out of the
window, a freeze could be accepted before the correlation store had refilled, the skirts of an echo counted as
noise, and two of the twelve core supply pads were not joined to the core ring. The mends of the first six are in
the model, the RTL and the specification, with rows A1 to A8 and V1 to V9 of ``doc/design_review.rst``. The seventh
is in the power-grid stage.

Bench before and after
----------------------

Each new case was first run on the design before the mends (commit 2181247 with the new cases), then on the mended
design (``signoff run signoff/kencur_dfe.toml --only lock,design,bench``). Every case compares each soft symbol with
its model, so the figures below are the model's as well. "Valid segments" are the mean square slicer error of each
832-symbol block from the point of validity to the end of the case, against the bar of 54.

.. list-table::
   :header-rows: 1

   * - case (run)
     - check
     - before the mends
     - mended design
   * - ``false_sync`` (relock)
     - RELOCK_COUNT 1, regular ``sym_sync``, valid segments
     - relock at symbol 4,138, RELOCK_COUNT 2, no valid segment after it
     - RELOCK_COUNT 1, every segment valid
   * - ``early_sync`` (single_path)
     - valid segments
     - 26.78, 65.30, 87.44, 54.33, 4.59, 3.01
     - 3.97, 2.95 (acquisition a field later, the first field sync refused before carrier lock)
   * - ``lost_a``, ``lost_b`` (snr_step)
     - one acquisition, lock held, valid segments
     - ``lost_a`` no lock and no symbol; ``lost_b`` lock lost and regained, RELOCK_COUNT 2
     - pass
   * - ``far_precursor``, ``near_precursor`` (fading, judged by ``make precursor-check``)
     - valid segments
     - 131.60, 132.46; 75.28, 70.92
     - 68.84, 76.98; 61.12, 48.63 (open, ``signoff/pending``)
   * - ``early_freeze`` (relock)
     - valid segments after the relock
     - 181.96 to 95.35, WINDOW_MOVES 1
     - every segment valid (4.40 to 5.57)
   * - ``echo_noise`` (far_echo)
     - NOISE_A_POWER and NOISE_B_POWER within a factor of 1.5
     - 79 and 18, 4.39
     - 27 and 18, 1.50

Case 4's mend moves the windows of the older cases: ``pre_echo`` was rebuilt with its pre-echo 12 lags ahead
(offset -8), ``moving_paths`` with branch B's paths at 0 and +14 (one move), and ``early_branch`` keeps a window at
offset -22. ``make ci-function`` on the mended design: bench 17 of 17 items in 24.9 s of simulation, coverage 98.3%
of lines and 97.5% of branches, mutants 28 of 30 and 18 of 20 (default draw).

The ``far_echo`` eye after the first training, judged only by ``make eye-check``, has moved with the correlator's
window and noise rules. It read 57.01 on the bench when it was first judged (commit ec92ed3, one window common to
both branches), 53.75 with the per-branch windows (run rc2, ``runs/19_release_candidate_rc2.rst``), and reads 50.20
on the mended design. With the rules of ec92ed3 the model gave 61.6 for the same channel with fields of two
segments, 85.9 with four and 57.6 with eight, and 64.1, 86.8 and 92.2 with three segments and other noise seeds.
These were not measured again on the mended design.

Trial t28: the power-grid stage alone
-------------------------------------

The stage skipped a side pad's TopVia2 rail via wherever any via of the net lay within 5 um, and the follow-pin via
stacks that end on TopMetal1 under the west and east ring sides always gave one. Only a via of the same two layers
now counts. t28 ran ``flow/pdn.tcl`` of the mended flow on run rc13's ``scan.odb`` (the previous freeze, whose run
was stopped in detailed routing when the design changed), then placement and ``make ci-flow`` with 4 threads.

.. code-block:: text

   rail via at (3302.92, 940.0) um
   rail via at (335.0, 878.0) um
   rail via at (3288.92, 1118.0) um: the grid's via6_7_10000_6000_3_5_1960_1960 is there already
   rail via at (349.0, 1038.0) um

.. list-table::
   :header-rows: 1

   * - supply pad item of ``scripts/check_floorplan.py``
     - rc13's ``pdn.odb`` (old stage)
     - t28's ``pdn.odb`` and ``place.odb``
   * - ``pad_vdd_east``, ``pad_vdd_west``, ``pad_vss_west``
     - FAIL, not joined to its ring
     - PASS, joined to the TopMetal1 ring by a via
   * - the other nine pads
     - PASS
     - PASS

Every layout before t28 was built with the old stage. In those layouts the straps of the west VDD, east VDD and west
VSS pads reached the grid only where they overlapped a TopMetal2 stripe of their own net, so the east VDD and west
VSS pads carried almost no current in the static solution, and the west VDD pad carried its share only from run rc5
on, whose power-grid stage widened its strap onto a stripe. The drop and EM figures of those runs, given in their own
records, are therefore those of a grid fed by five VDD and five VSS pads, and by four and five before rc5.

``check_floorplan_bad`` then took the west VDD rail via out of t28's placed chip and saw the item fail. The IR
solution with all twelve pads joined waits for the mended design's sign-off. ``make power-report`` now fails when a
pad carries under 1% of its rail; its planted fault (``idle_pad.py`` in ``power-report-bad``) needs a sign-off
output and has not yet been run.

Run rc14: the first layout of the mended design
-----------------------------------------------

Run rc14 is a fresh clone of commit 2511cca with an empty build folder, started with ``make finish
FLOW_THREADS=8``. Its first ECO round stopped in legalization:

.. code-block:: text

   93 new cells without room within 4 times the bound, placed without one
   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   Error: eco.tcl, 1441 legalization: 1 new cells without room

The round had placed 1,047 new cells and resized 2,225 with every unchanged cell held. Commit 3fd8f74 names such a
cell and lets the unchanged cells within 20 um of it give way before the stage stops. The clone was brought forward
to 3fd8f74 (only ``flow/eco.tcl`` changed among the flow's inputs), and the round ran again from ``droute.odb``;
this time every cell found room before the new step, with the largest move 317.7 um (``wire12933``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - TNS (ns)
     - hold (ns)
     - other
   * - synthesis
     -
     -
     -
     - 78,484 cells (74,625 before the mends)
   * - floorplan
     -
     -
     -
     - die 3,638 x 2,269 um, core height 1,542.4 um from the 52% utilization
   * - placement
     - -0.03
     - -0.10
     -
     - 2,485,857 um2 of cells and macros, 55%
   * - clock tree
     - -0.10
     - -0.11
     - +0.05
     -
   * - global route
     - -0.58
     - -9.53
     - -0.30
     - overflow 0
   * - detailed route
     - -1.88
     - -56.70
     - -0.54
     - 0 router violations; the worst path starts at ``core.derotator_b.derot_i0[2]``, whose Q drives 0.52 pF
       with a 3.27 ns slew
   * - first ECO round (before its repair)
     - -2.68
     -
     - -1.45
     - the round's own reading on the global route's parasitics

The second attempt of the round then stopped in its reroute of 12,537 nets:

.. code-block:: text

   first round: 12537 nets routed again
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: eco.tcl, 1524 GRT-0232

Diagnosis. Acquisition now reads both branches, so the samples of ``core.derotator_b`` (placed at about (1,000,
580) um) run to ``core.correlator_b`` (about (790, 1,610) um) and to ``core.acquisition`` (about (1,850, 900) um).
Of the 310 endpoints that miss setup on the detailed route's extraction, 141 lie inside the two correlators and 63
on paths from the derotators into them or into acquisition; the worst start on SRAM-wrapper read-data flops and
derotator flops (``sg13g2_sdfrbpq_1``) that drive 0.5 to 0.6 pF at slews of 3.3 to 3.8 ns. The 30 hold misses all
end in ``core.bist``. The mended correlator filled its channel to 68% before scan, against 63% and 64% in rc13:

.. code-block:: text

   rc13  region channel_correlator_b 804.6 x 270.0 um, 9086 cells, 135864 um2 (63% before scan)
   rc14  region channel_correlator_b 804.6 x 270.0 um, 10433 cells, 148481 um2 (68% before scan)

So the first round's repair put many of its 1,047 buffers into an overfull channel. Trial t29 ran the round again
on rc14's ``droute.odb`` with ``-allow_congestion`` on the incremental global route, and stopped before the reroute
(stopped, not kept):

.. code-block:: text

   without room: load_slew12931 (sg13g2_buf_16) at 894.281 1717.638 um
   2 new cells without room; 200 unchanged cells near them free to give way
   Error: eco.tcl, 1460 legalization: 1 new cells without room

The fix that followed widens the correlator channels from 310 to 330 um (``floorplan.correlator_channel``). Trial
t30, the floorplan stage alone on rc14's netlist, gives 64% and 63% with the same die. Run rc15 (commit 27ce27c,
``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=10`` from an empty build folder) builds the mended design on that
floorplan.

.. list-table:: Runs rc14 (310 um correlator channels) and rc15 (330 um), the flow's own readings
   :header-rows: 1

   * - stage
     - rc14 setup / TNS / hold (ns)
     - rc15 setup / TNS / hold (ns)
   * - placement
     - -0.03 / -0.10 /
     - -0.07 / -0.25 /
   * - clock tree
     - -0.10 / -0.11 / +0.05
     - -0.04 / -0.07 / +0.05
   * - global route (overflow 0 in both)
     - -0.58 / -9.53 / -0.30
     - -0.39 / -4.48 / 0.00
   * - detailed route (0 router violations in both)
     - -1.88 / -56.70 / -0.54
     - -1.40 / -27.18 / -0.09
   * - slew, capacitance and fanout misses on the detailed route's extraction (pads included)
     - 267
     - 251

On rc15 the first ECO round read -2.06 ns setup and -1.23 ns hold before its repair. It resized 2,154 cells and
added 978; every cell found room (largest move 156.9 um against rc14's 317.7 um). It routed 9,200 nets again, and
the incremental global route finished without congestion. Its detailed route ended with 0 violations after 1,120 s.

.. code-block:: text

   legalization: 2154 resized and 978 new cells, largest move 156.9 um (eco_drive_4112126), 121 moved over 20 um
   first round: 9200 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   time detailed_route first round 1120 s

Its antenna rounds ended with 0 violations. Each later round reads the one before on that round's own
extraction, scaled as sign-off scales it:

.. list-table:: Run rc15's ECO rounds, the flow's own readings (slow corner for setup, fast for hold)
   :header-rows: 1

   * - round
     - before its repair: setup / hold / TNS (ns)
     - repair
     - cells changed, nets routed again
     - after its reroute: setup / hold / TNS (ns)
   * - first (``eco``)
     - -2.06 / -1.23 /
     - electrical, setup to a 0.10 ns margin, hold
     - 2,154 resized and 978 new; 9,200 nets
     - -0.37 / -0.28 / -3.78
   * - second (``eco2``)
     - -0.37 / -0.28 / -3.78
     - 201 setup endpoints to a 0.35 ns margin (103 resized, 74 pin swaps); 41 hold endpoints (3 buffers)
     - 126 resized and 65 new; 1,553 nets
     - -0.05 / -0.07 / -0.08
   * - third (``eco3``)
     - -0.05 / -0.07 / -0.08
     - clock trim (217 tree buffers above early flops); 2 setup endpoints from -0.105 to +0.120 ns on its view;
       4 hold buffers
     - 2 resized and 60 new; 254 nets
     - -0.08 / +0.05 / -0.09

After the second round the flow counted 33 slew, capacitance and fanout misses: the 14 output pads' own pins,
each at slew and capacitance (the load that the board puts on them, which sign-off holds to their delay tables'
range), and 5 fanout misses inside ``core.correlator_a``; after the third, the 28 pad entries alone.

The third round's reroute left 2 endpoints under 0 ns: ``core.derotator_a.derot_q1[1]`` into
``core.correlator_a.store.store_word[2]`` and ``first_pair[2]``. On that path an ``sg13g2_nand2_1``
(``core.correlator_a.c5612``) at the far end of a 0.46 pF wire switched in 1.06 ns, and the round's clock trim had
put 0.19 ns of delay ahead of the launching flop's subtree:

.. code-block:: text

     2    0.46    0.27    0.26    3.41 ^ wire11972/X (sg13g2_buf_8)
     3    0.04    0.50    1.06    4.47 v core.correlator_a.c5612/Y (sg13g2_nand2_1)
   ...
                                  -0.08   slack (VIOLATED)

Sign-off (``make signoff`` resumed in the same build folder at commit d078f14, whose changes after 27ce27c are
documents only) read the same path: ``slack`` failed with -0.077 ns in func and bist at the slow corner, 2 of
26,337 endpoints, 0.091 ns in all. Every other item that ran before the setup patch below passed, except the
routing item's ``top_layer`` ('tool:' row in ``signoff/pending``) and the electrical item, which failed only on its
stale pending row ("nothing fails under the pending row kencur_dfe:electrical: remove the row"): no slew or
capacitance miss remained.

.. code-block:: text

   FAIL  slack        61 of 63 items passed, 1994 s
         fail setup/func/slow_1p08V_125C: -0.077259 ns (at least 0), core.derotator_a.derot_q1[1]$_DFFE_PN0P_/Q to
         core.correlator_a.store.store_word[2]$_DFFE_PN0P_/D; 2 of 26337 endpoints miss, by 0.0906 ns in all
   PASS  lvs          26 of 26 items passed, 2280 s
   PASS  ir           2 of 2 items passed, 3170 s
   PASS  gatesim      24 of 24 items passed, 3346 s

The setup patch (``flow/patch.tcl``, commit b4f8909; ``doc/floorplan.rst``, section on the ECO) was written for
this: it only sizes cells up on the third round's extraction. In a copy of rc15's build folder it ran at
``FLOW_THREADS=6`` (the flow's other stages ran at 8). Its first two versions stopped at the legalization: the
larger gate found no room with every other cell held, nor with its neighbours within 20 um free to give way within
``eco.max_move``; with twice and four times that bound it did:

.. code-block:: text

   resized: core.correlator_a.c5612 sg13g2_nand2_1 -> sg13g2_nand2_2
   patch: 60 unchanged cells within 20 um free to give way, within 56 48 um
   moved: core.correlator_a.g_branch_a.corr_a_lag.collar.c103 (sg13g2_nand2_1) 34.05 um
   patch: 18 nets routed again
   router violations 0
   slew, capacitance and fanout misses 28
   after the patch
   worst slack max 0.11
   worst slack min 0.05
   tns max 0.00

Whole sign-off of rc15 with the patch
-------------------------------------

``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=10`` at commit b4f8909 in the copied build folder ran the finish stage on
``patch.odb``, the hand-off views, the whole sign-off and the project's own checks on the routed chip. Sign-off's
figures, with the figures of ``runs/signoff.csv`` rewritten from the same database by ``signoff run --record``:

.. code-block:: text

   PASS  slack        63 of 63 items passed
         setup/func/slow_1p08V_125C 0.10679 ns, core.correlator_a.engine.accumulate_first to
         core.correlator_a.engine.g_lag_pair[0].g_parity[0].accumulator_q.total[16]
         hold/func/fast_1p32V_m40C 0.052819 ns, core.symbols.symbol_fifo.entries[33] to core.delay_line_a.line[293]/SCD
   FAIL  electrical   28 of 29 items passed
         fail pending/*: nothing fails under the pending row kencur_dfe:electrical: remove the row
   OPEN  routing      5 of 6 items passed  (top_layer, the 'tool:' row)
   PASS  lvs          26 of 26 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   figures: synth_cells=78225 die_area_um2=8.2546e+06 core_area_um2=4.5112e+06 cell_area_um2=1.6738e+06
            wire_length_um=5.7799e+06 power_mw=214.95 setup_slack_ns=0.10679 hold_slack_ns=0.052806
            timed_endpoints=1.2919e+05 excepted_endpoints=2162

The verdict was SIGNOFF FAIL: 25 checks passed (among them ``slack``, ``lvs``, ``drc`` in 8,977 s, ``ir``, ``gatesim``,
``equiv`` and ``rtl``); ``electrical`` failed only on its stale pending row and ``record`` on rc12's figures, both
settled by commit c034f8b without a change to the chip (the row removed; the figures rewritten by
``signoff run --record --only size,placement,exceptions,slack,routing,power`` and ``--only constrained`` on the same
database); ``routing`` was open on its 'tool:' row and ``goals`` on the outline (8,254,622 um2 against 7,450,000).

Two partial runs at commit 1971b0e on the same database then read the settled items: ``--only electrical,slack,record``
gave ``electrical`` 28 of 28 and ``record`` 4 of 4, and ``--only size,placement,exceptions,constrained,record`` gave
``record`` 9 of 9 (wire length and power, from ``routing`` and ``power``, were not compared again). No whole sign-off
has been run after commit b4f8909.

The project's own checks on the routed chip, in the same ``make signoff``:

.. code-block:: text

   XSTATE PASS (8 s of simulation)                    final.v, every control output known after reset
   bist_done 1 bist_fail 0 on fault-free memories     and bist_fail 1 with a stuck bit in each of the ten SRAMs
   SCAN PASS (161 s of simulation)
   PASS VDD electromigration: 0 of 567033 wire segments and vias at or over 60% of the DC limit, worst 37.4%
   PASS VSS electromigration: ... worst 32.0%
   PASS supply entry VDD: 6 pins on 6 of 6 sg13g2_IOPadVdd pads, 0 elsewhere
   PASS signal layers up to Metal5: 0 signal or clock nets with a wire or via above Metal5, supply nets left out
   nets in pieces: 0 of 94276
   PASS VDD drop: 1.106% at 1.25 times the window's power, limit 2%
   PASS VSS drop: 1.389% at 1.25 times the window's power, limit 2%
   PASS VDD supply pads: 6 pads, each carries 1% or more of the rail      (13.9% to 19.9% per pad over both rails)
   FAIL skew core.equalizer: 0.201 ns, limit 0.20
   PASS insertion delay: latest flop 2.554 ns, limit 2.60
   PASS chip skew: 0.405 ns over every flop, limit 0.50

All twelve core supply pads carry their share in sign-off's static solution: 24.05 to 33.76 mA per VDD pad and
24.82 to 34.50 mA per VSS pad at peak, where rc12's east VDD and west VSS pads carried 0.12 and 0.16 mA. On this
sign-off output ``make power-report-bad`` ran both of its planted faults: the drop raised 2.5 times (2.765%) fails,
and the west VDD feed point cut (``tests/cases/power_bad/idle_pad.py``) fails with "FAIL VDD supply pads: 6 pads,
under 1% of the rail each: pad_vdd_west" while VSS passes.

The only miss of the chip's own clock targets is ``core.equalizer``, 0.001 ns over 0.20 ns: the third round's clock
trim left it at 0.185 ns on the round's reading of the second round's extraction. The next freeze's trim band
would have to leave that much more room; this run does not change it. At the time of this record the eye and
precursor judgements of the same ``make signoff`` (RTL, unchanged since commit 8971e5b) were still running; their
figures in the README come from that RTL.
