Trial t12: fanout buffers raised in place in the second ECO round
=================================================================

Trial t12 runs the second ECO round of commit 9b681e4 on run rc7's first-round database and extraction (6 threads,
42 minutes), then ``signoff run signoff/kencur_dfe.toml --only routing,antenna,slack,parasitics,electrical
-D layout=T12/eco2 -j 6``. It compares with rc7's own second round (``runs/32_clean_run_rc7.rst``), which ran
commit 762f963 on the same inputs.

Cause
-----

rc7's second round read -0.36 ns where its first read -0.19. Its worst path, ``core.slots.slot_active`` to
``core.matched_filter_a.newest[2]``, ran through 23 buffers of one fanout tree. Seven of them were the two rounds'
``eco_critical`` and ``eco2_critical`` buffers, each put behind a fanout buffer of ``sg13g2_buf_1`` to ``buf_4``
that drove a net on a failing path, and each adding a stage to every path through the tree:

::

   fanout1357/X (sg13g2_buf_2)       0.45 ns
   fanout1356/X (sg13g2_buf_1)       0.24
   eco_critical_6811580/X (buf_8)    0.16
   fanout1355/X (sg13g2_buf_1)       0.17
   eco2_critical_012412/X (buf_8)    0.17
   fanout1354/X (sg13g2_buf_1)       0.33

Fix
---

The critical-net and electrical steps raise such a buffer to ``sg13g2_buf_8`` in place instead. If the antenna
buffers' reroute leaves a pin over the ratio, one more diode round follows.

Result
------

.. list-table:: Second ECO round on rc7's first round
   :header-rows: 1

   * - figure
     - rc7 (commit 762f963)
     - t12 (commit 9b681e4)
   * - buffers added by the critical-net step
     - 23 of 367 nets
     - 8, and 15 fanout buffers raised
   * - setup at the slow corner, sign-off (ns)
     - -0.361, 44 endpoints, -5.345 in all
     - -0.176, 6 endpoints, -0.528 in all
   * - worst path
     - ``core.slots.slot_active`` to ``core.matched_filter_a.newest[2]``
     - ``core.weights.step[0]`` to ``core.weights.operand_x[15]``
   * - hold, sign-off (ns)
     - -0.008 at fast, 1 endpoint
     - -0.0176 at fast and -0.0014 at typical, the same endpoint
   * - capacitance misses, slow corner
     - 1 (``coef_0`` macro ``A_DOUT[29]``, 70.9 fF against 64)
     - 2 (the same pin, and ``corr_b_lag`` collar ``read_data[17]`` at 303.6 fF against 300)
   * - antenna, parasitics
     - pass, pass
     - pass, pass

The hold miss in both is ``core.matched_filter_a.g_branch_a.taps_a.collar.write_data_q[23]`` to the tap bank's
``A_DIN[23]``, which the ECO's own view holds at its 0.05 ns margin. The routing item fails in t12 on the 8 trunk
blockages already in rc7's first-round database (commit aed68ae keeps them from arising). What was not run: drc,
lvs, ir and the own checks on t12's database, and a whole run of 9b681e4.
