Run rc17: design-rule stages on rc16's routed database
=====================================================

Run rc17 is rc16's layout (RTL of commit 22c0738) with the design-rule stages ``drv`` and ``drv2`` between the
setup patch and the grid stage (commit 719acf5, ``flow/drv.tcl``). Its build folder is a copy of rc16's, so every
stage up to the setup patch kept its database, and ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=10`` redid the stages
from ``drv`` on, the hand-off views, the whole sign-off and the own checks.

Cause
-----

rc16's whole sign-off failed two items (``runs/44_rc16_signoff.rst``). ``clocks`` found 30 register clock pins over
150 ps at the typical corner, all behind five ``sg13g2_buf_1`` cells that the third ECO round's clock trim had hung
on leaf nets after that round's clock slew repair. ``electrical`` found ``core.estimate_a_data[20]`` and ``[24]``
at 625.5 and 622.7 fF against their driver's 600 fF, each with one load 400 um away in ``core.weights``. No stage
after the third round looked at either limit with the typical corner loaded.

Fix
---

Each pass of ``flow/drv.tcl`` reads the previous stage's extraction at the slow, typical and fast corners. A net
with a pin over its Liberty capacitance or slew limit, found with 3% more capacitance, takes a ``sg13g2_buf_4``
beside its driver for its loads over 100 um away. The driver of each clock net with a register clock pin over
0.135 ns at the typical corner is raised one size at a time. Changed cells are legalized with every other cell
held, their nets are routed again, and diodes are placed on them where the antenna check needs one. The stage's
own check reads the new extraction, and the second pass fails on any miss left.

::

    drv (on patch.odb)
    net core.estimate_a_data\[20\]: sg13g2_buf_4 drv_buffer_0 beside ...read_data\[20\]$_DFFE_PN0P_ takes 4 of 7 loads
    net core.estimate_a_data\[24\]: sg13g2_buf_4 drv_buffer_1 beside ...read_data\[24\]$_DFFE_PN0P_ takes 4 of 8 loads
    clock net eco3_clock_trim_62_net14215: eco3_clock_trim_6214215 from sg13g2_buf_1 to sg13g2_buf_2, 7 pins over
    ... 10 clock buffers raised, 24 nets routed again, 5 diodes, 0 router violations
    FAIL drv: 1 signal pins and 0 clock nets over their limits on drv.spef (build/flow/drv_limits.txt)
    drv2 (on drv.odb)
    net core.estimate_a_data\[26\]: sg13g2_buf_4 drv2_buffer_0 beside ...read_data\[26\]$_DFFE_PN0P_ takes 4 of 7 loads
    ... 2 nets routed again, 1 diode, 0 router violations
    signal pins over their limits, without the pads: 0
    clock nets with register pins over 0.135 ns at the typical corner: 0

The first pass leaves one miss by design: the router's repairs round the new cells took
``core.estimate_a_data[26]``, which that pass had not changed, from 0.50 to 0.63 pF. The line that reports it says
FAIL, although the first pass does not stop on it. The collar's read data registers stand in a full region at the
SRAM's pins, so the legalizer put the new buffers on the nearest free sites, 92.3 um (first pass) and 65.8 um
(second pass) from their drivers. The stages' own setup reading stayed at 0.00 ns and hold at +0.05 ns.
``make drv_bad`` runs the check alone on the setup patch's database and fails there with 3 signal pins and 10
clock nets.

Whole sign-off
--------------

The whole sign-off on the tree of commit 719acf5 (``signoff run`` with ``-j 10``, 10,278 s for DRC, the longest
check) gave SIGNOFF FAIL with 25 checks passed. ``electrical`` and ``clocks`` failed on one item each, the pending
rows that rc16 had left for them:

::

    FAIL  electrical   28 of 29 items passed
            fail pending/*: nothing fails under the pending row kencur_dfe:electrical: remove the row
    FAIL  clocks       21 of 22 items passed
            fail pending/*: nothing fails under the pending row kencur_dfe:clocks: remove the row
    OPEN  routing      5 of 6 items passed (top_layer, the bond pads)
    PASS  drc          3 of 3 items passed, 10278 s
    OPEN  goals        3 of 4 items passed (die_area_um2 8.3674e+06)
    PASS  record       20 of 20 items passed

Commit 957ae12 removes both rows. ``signoff run --only electrical,clocks`` on the same final database with that
``signoff/pending`` gave 28 of 28 and 21 of 21 items: no pin over its slew or capacitance limit at any corner, and
129.82 ps at ``core.weights.refill_count[1]`` as the worst register clock pin at the typical corner. Every other
check passed as on rc16: setup +0.0035 ns (func and bist, slow corner, ``core.slots.slot_active`` into
``core.acquisition.carrier_loop.leak[5]``), hold +0.054 ns (fast corner), 0 router violations, shorts and opens,
LVS 26 of 26, 0 DRC markers, IR drop 0.948% (VDD) and 1.114% (VSS), power 217.5 mW, ``gatesim`` 24 of 24 and the
bench, coverage and mutants as in ``.ci/run``. ``runs/signoff.csv`` keeps rc16's figures, which ``record`` found
within its tolerances (setup slack 0.003499 ns against 0.002318 ns recorded). The outline goal and the
``top_layer`` item stay open on their pending rows.

Own checks
----------

The own checks ran on rc17's final netlist and database beside the sign-off, from a clone of commit 36f9f59 whose
flow folder was rc17's: ``xstate`` and BIST with a stuck bit in each SRAM on the final netlist, scan shift through
the eight chains, pads against the pad sheet, trunk rule and supply entry, signal layers up to Metal5, no net of
``drv2.spef`` in pieces (0 of 98,642), supply EM (worst 54.4%, VSS Metal1) and the power report (drop at 1.25
times peak 1.185% and 1.392%, supply pads at 14.1% to 20.1% of their rail) pass. ``make clock-skew`` fails with
rc16's figures: latest flop 2.887 ns against 2.60, chip skew 0.656 ns against 0.50, and five units over 0.20 ns.
The headline figures and the five units over the target read as on rc16 to the reported 1 ps. ``make eye-check`` and ``make
precursor-check`` were not run again, since the RTL is rc16's. ``doc/power_integrity.rst`` and
``doc/integration.rst`` keep rc16's figures: rc17's drop, EM and pad currents read the same, and its pin arcs were
not compared with rc16's.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - rc16
     - rc17
   * - cells after synthesis (sign-off's count)
     - 81,687
     - 81,687
   * - setup, slow corner (ns)
     - +0.002
     - +0.0035
   * - hold, fast corner (ns)
     - +0.054
     - +0.054
   * - pins over their capacitance or slew limit (``electrical``)
     - 3
     - 0
   * - register clock pins over 150 ps at typical (``clocks``)
     - 30 (215.0 ps worst)
     - 0 (129.8 ps worst)
   * - cell area (um2, ``record``)
     - 1,734,520
     - 1,734,619
   * - wire length (um, ``record``)
     - 5.9348e6 (``runs/signoff.csv``)
     - 5,929,356
   * - DRC markers, time
     - 0, 7,369 s
     - 0, 10,278 s
   * - latest flop, chip skew, worst unit (``make clock-skew``)
     - 2.887, 0.656, 0.406 ns
     - 2.887, 0.656, 0.406 ns
