Trial t8: the ECO's buffers behind registers and weak drivers
=============================================================

Trial t8 runs the second ECO round of commit 75be26e on trial t7's inputs (trial t4's ECO database and
extraction, 6 threads), to compare its repairs with t7's (``runs/28_repair_cells_t7.rst``). It was stopped in its
first detailed route, once run rc6 was due to give the same change on a whole run, to keep the machine's cores for
runs rc6 and rc7. Its figures are the ECO log's, before any rerouting.

Cause
-----

- The step that buffers nets with slew or capacitance misses read each instance from the electrical report, which
  prints register names with plain brackets (``core.derotator_a.derot_q1[9]$_DFFE_PN0P_``), and looked it up in
  the database, which keeps them escaped. Every register was passed over, so their nets kept their capacitance
  misses through t7's round (``derot_q1[9]`` at 0.32 pF before and 0.34 pF after).
- The critical-net step buffers nets from 0.12 pF. t7's worst path ran through an ``a221oi_1`` on 93 fF with a
  1.84 ns slew and an ``o21ai_1`` on 77 fF with 1.17 ns, both under it.

Fix and result
--------------

Each reported name is looked up in both forms, and the stage stops on a name found in neither. A ``*_1`` driver gets
the buffer from 0.05 pF (``eco.critical_weak_net_pf``).

.. list-table:: Second ECO round on trial t4's ECO, the ECO log before the reroute
   :header-rows: 1

   * - trial
     - nets with misses buffered
     - critical nets buffered
     - setup repair start and end (ns, placement estimates for changed nets)
   * - t7
     - 9
     - 4 of 317
     - not kept
   * - t8
     - 15
     - 41 of 325
     - -0.142 to -0.160, one endpoint left (``core.weights.operand_x[15]``)

What was not run: t8's reroute, extraction and sign-off. Run rc6 carries the change through a whole run.
