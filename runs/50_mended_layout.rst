Layout of the mended RTL: runs rc19 and rc20
============================================

Run rc20 lays out the RTL of commit f9e7e50, which carries the mends of design review H17 to H23
(``48_handover_cases.rst``), from a clean clone with ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=10``. Run rc19 is the
same flow on commit 0baf922, whose RTL differs only in the pilot loop's wait for a trusted Q (255 slots of Q's own
averaging, which ``turn_return`` later showed too long); it started 80 minutes earlier and went on at low priority
beside rc20 to show the stages after global route. No flow, constraint or setting changed from run rc18b's (commit
c2bc8d2, with the tree stage and clock trim of commit 0cf5799).

Stages
------

Both runs started from a clean clone on this machine, rc19 at normal priority until rc20 started and at low
priority after it, beside the bench, CI and unit runs of the same hours. Times are from the stages' logs.

.. list-table::
   :header-rows: 1

   * - stage
     - rc19 (0baf922)
     - rc20 (f9e7e50)
   * - synthesis to placement
     - 11 min
     - 12 min
   * - tree stage
     - 6 min
     - 8 min
   * - global route with its repair
     - 21 min
     - 46 min
   * - detailed route
     - 27 min, then three antenna rounds (35, 9 and 7 violations), 71 min in all
     - 39 min, then antenna rounds (25, then 10 violations); in its second round when this record was written
   * - first ECO round
     - 9,361 nets routed again; from -1.77 ns of setup (TNS -75.15 ns) and -1.54 ns of hold on the detailed route's
       extraction, 2,366 cells resized and 998 added; in its antenna rounds after about 1 h 50 min at low priority when
       this record was written
     - not reached

Sign-off's logic checks ran on rc20's synthesized netlist and global-route database with the bench of commit
711901b (``signoff run signoff/kencur_dfe.toml --only size,equiv,rtl,structure,crossings,gatesim -D
flow=FOLDER -D layout=FOLDER/groute``): ``size`` 88,589 cells with buffers and ties aside (90,264 with them),
``equiv`` 6 of 6, ``rtl`` 7 of 7, ``crossings`` 14 of 14 and ``gatesim`` 24 of 24 pass. ``structure`` passes 6 of 7
and fails its ``[[allow]]`` of ``scan_lockup_*``, since the lockup latches come in the first ECO stage.

Timing
------

Slack is at the slow corner, from each stage's own report (``build/flow/STAGE.log``), in ns.

.. list-table::
   :header-rows: 1

   * - stage
     - rc18b (c2bc8d2)
     - rc19 (0baf922)
     - rc20 (f9e7e50)
   * - cells after synthesis (flow report)
     - 90,272
     - 90,192 (cells by unit)
     - 90,586
   * - die
     - 3,638 x 2,375 um
     - 3,638 x 2,375 um
     - 3,638 x 2,383 um
   * - tree stage: setup, hold
     - -0.27, +0.05 (rc18c, the same commit)
     - -0.03, +0.05
     - -0.09, +0.04
   * - global route: setup (TNS), hold, overflow
     - -0.38 (-4.10), -0.09, 0
     - -0.59 (-5.58), -0.17, 0
     - -0.69 (-7.91), -0.04, 0
   * - detailed route: setup (TNS), hold
     - not run
     - -1.06 (-10.58), -0.02
     - not finished (antenna repair)

At global route the worst paths of rc19 and rc20 are those of rc18b's kind: the weight generator's product
(``operand_y`` to ``product_high``, -0.59 ns on rc19), the matched filters' ``term_1`` sums and correlator A's
``energy``; none runs through the logic that the mends changed.

After detailed routing rc19's worst path is the recovery of ``core.weights.ready_a_seen`` from
``core.clock_reset.datapath_reset.stage[1]``: the reset fans out through six ``sg13g2_buf_1`` fanout buffers, one of
which drives 0.38 pF with a slew of 2.37 ns, so the reset arrives at 9.61 ns against 8.55 ns required (-1.06 ns).
core_clk's worst is -0.50 ns and hold -0.02 ns. The ECO rounds repair slew and timing on the routed database; rc19's
first round routed 9,361 nets again (global route 838 s, detailed route 2,493 s at low priority).

What this leaves open
---------------------

Neither run has reached the routed chip. The ECO rounds, the setup patch, the design-rule stages, the grid and
finish stages, the hand-off views, the whole sign-off, the gate-level simulation and the own checks on the routed
chip have not run on the present RTL, and ``make clock-skew`` has no figure for the new tree on a routed database.
From a clean clone the flow took 2 h 30 min on rc19 to the end of detailed routing on this machine, and each ECO
round about an hour more, so the routed chip and its sign-off need a run of the whole ``make signoff`` of about
seven to nine hours.
