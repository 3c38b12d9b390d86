Trial t16: setup repair on the global route
===========================================

Trial t16 runs the global route stage with a setup repair by sizing and pin swaps on the global route's
parasitics, on run rc8's clock tree database (``cts.odb``; rc9's is the same file). The detailed route and both
ECO rounds follow with the code of commit d1c0a3c. Threads: 2 for the global route, 4 for the rest, beside
other runs.

Cause
-----

Setup is repaired at placement and after the clock tree on placement estimates, and not again until the ECO.
In rc8 the clock tree stage ended at -0.18 ns and the first reading on the global route was -2.06 ns (TNS
-84.37 ns after the electrical and hold repair): fanout buffers of ``sg13g2_buf_1`` drove 0.28 pF of routed
wire on the worst path (``core.weights.step[0]`` to ``core.weights.operand_y[15]``, 1.02 ns in one buffer), and
an ``o21ai_1`` drove 80 fF at a slew of 1.2 ns into the endpoint. The detailed route began at -1.29 ns, and the
first ECO round had 8,727 nets to route again. The stage's comment records why no setup repair was there: with
incremental routing it made no step in 20 minutes at 790 endpoints and stopped with GRT-0228 in a trial.

Fix
---

``flow/groute.tcl`` runs ``repair_timing -setup -skip_buffering -skip_buffer_removal`` with the margin
``groute.setup_margin`` (0.1 ns) after ``repair_design``, on the global route's parasitics and without
incremental routing. Sizing leaves every wire of the global route in place; the legalization and the second
global route that the stage already runs after hold repair take the new sizes.

Result at the global route
--------------------------

.. list-table:: Global route stage on rc8's clock tree
   :header-rows: 1

   * - figure
     - rc8 (commit 2ac12d6)
     - t16
   * - setup after repair_design (ns)
     - -2.06
     - -2.06
   * - setup repair
     - none
     - 537 endpoints, 586 cells raised, 244 pin swaps, 175 s; -0.376 ns on the first route's parasitics
   * - setup / TNS at the stage's end, slow corner (ns)
     - -1.45 / -84.37
     - -0.45 / -4.22
   * - hold at the stage's end (ns)
     - +0.01
     - +0.03
   * - overflow
     - 0
     - 0
   * - design area (um\ :sup:`2`)
     - 2,431,962
     - 2,434,573 (+0.1%)
   * - stage time
     - 783 s to the antenna repair (8 threads)
     - 2,109 s to the antenna repair (2 threads)

Result after the detailed route and the ECO
--------------------------------------------

The detailed route (4 threads, 5,588 s) ended at -0.51 ns setup, TNS -8.55 ns, hold -0.08 ns on the flow's
extraction, where rc8's read -1.29 ns, TNS -18.77 ns, hold -0.08 ns.

The first ECO round of commit d1c0a3c (4 threads, 6,455 s) read -0.97 ns, TNS -98.48 ns and hold -1.03 ns at its
start, on the extraction with 5% more capacitance and the scan-mode input budgets (rc8: -1.82, -125.41 and -1.06).
Its setup repair ended at -0.039 ns on one endpoint; 2,068 cells resized and 920 added (most of them for hold), 8,418
nets routed again; then -0.24 ns, TNS -2.81 ns, hold -0.27 ns on its own extraction (rc8's first round: -0.14,
-0.90, -0.21; rc9's: -0.14, -0.43, -0.21). The better start did not carry through the first round: the round's hold
repair and its reroute of 8,418 nets, about the same work as in rc8, set where it ends. The worst path after it
lies inside ``core.correlator_a.statistics``, through two fanout buffers of ``sg13g2_buf_1``.
