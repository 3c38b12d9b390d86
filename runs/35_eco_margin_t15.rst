Trial t15: a setup margin of 0.35 ns in the second ECO round
============================================================

Trial t15 runs the second ECO round of commit 8f5c7ed, with the second round's setup repair margin raised
from 0.1 to 0.35 ns, on the same input as trial t14: the first-round database and extraction of run rc8's first
attempt (commit 609a741). It ran at 5 threads beside other runs and took 4,684 s (t14: 3,141 s). Sign-off:
``signoff run signoff/kencur_dfe.toml --only routing,antenna,slack,parasitics,electrical -D layout=T15/eco2
-D flow=RC8/flow -j 4``.

Cause
-----

Each ECO round repairs setup by sizing and pin swaps on the flow's view: the routed extraction for the nets that
it leaves alone and estimates for the ones that it changes. The round then legalizes, routes the changed nets
and their disturbed neighbours again, and extracts. In run rc8 the two rounds' repairs ended at +0.003 and
+0.103 ns on the flow's view, and the extractions after the reroute read -0.14 and -0.23 ns. t13 and t14 ended
their repair at +0.061 ns and read -0.13 and -0.18 ns. The reroute costs 0.14 to 0.33 ns, and a margin of
0.1 ns does not cover it. rc8's worst path at sign-off (``core.derotator_a.derot_i0[9]`` to
``core.acquisition.pairing.difference[9]``) was not among the 31 endpoints that the second round repaired: it
lay between 0.1 and 0.35 ns on the flow's view and fell to -0.228 ns after the reroute.

Fix
---

``eco.setup_margin`` becomes one margin per round, ``[0.1, 0.35]``. The first round starts at -1.3 ns and
its margin stays as it was. Committed as d1c0a3c.

Result
------

.. list-table:: Second ECO round on rc8's first attempt's first round
   :header-rows: 1

   * - figure
     - t14 (margin 0.1 ns)
     - t15 (margin 0.35 ns)
   * - endpoints under the margin at the repair's start
     - 22
     - 244
   * - cells raised, pin swaps
     - 20, 20
     - 210, 96
   * - repair's end on the flow's view (ns)
     - +0.061
     - +0.149 (3 endpoints short of 0.35)
   * - flow's extraction after the reroute, setup / hold (ns)
     - -0.18 / +0.02, TNS -0.33
     - +0.13 / +0.02, TNS 0
   * - setup at the slow corner, sign-off, func and bist (ns)
     - -0.179, 3 endpoints
     - +0.130, ``core.slots.slot_active`` to ``core.matched_filter_a.newest[2]``
   * - setup, typical and fast corners; scan at slow (ns)
     - not recorded
     - +2.849, +4.306; +4.702
   * - hold, sign-off, fast / typical / slow (ns)
     - +0.056 at fast
     - +0.052 / +0.115 / +0.179
   * - slew, capacitance and fanout misses
     - 0, 0, 0
     - 0, 0, 0
   * - routing opens, shorts, rules; antenna; parasitics
     - 0, 0, 0; pass; pass
     - 0, 0, 0; pass; pass

The slack and electrical items of this subset failed only on their pending rows, which name misses that t15
does not have. routing stays open on its 'tool:' row. What was not run: drc, lvs, ir, power and the own
checks on t15's database. Run rc9 took the change for its second round (``runs/38_clean_run_rc9.rst``).
