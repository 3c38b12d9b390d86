Trial rc3: run rc2's detailed route through the mended ECO
==========================================================

Trial rc3 took run rc2's build folder up to detailed route (commit 47d3510; the stages before the ECO have the same
inputs in commit 70e2cb7) and ran the ECO and the finish stage of commit 70e2cb7 at 8 threads, where a cell sent
back to an earlier place keeps that place's orientation and the stage stops on any cell against its row.

- Legalization: 2,155 resized and 550 new cells, 32 resizes taken back, 18 new cells beyond the bound, 1,869
  unchanged cells gave way by at most 18.0 um; ``check_row_orientation`` counted 0 cells against their rows after
  legalization, and 0 on the final database (rc2: 377).
- Reroute: 0 router violations after three antenna rounds, no open clock net.
- Timing on the flow's nominal extraction after the ECO: -4.14 ns, -83.6 ns in all, hold -0.26 ns (rc2: -5.16,
  -66.6, -0.26). The ECO's reroute still detours nets (the second cause in ``19_release_candidate_rc2.rst``), which
  this trial does not address.
- ``signoff run --only grid,ir,parasitics,slack,electrical,clocks,routing -j 14`` on the final database: ``grid``
  passes (0 VDD and 0 VSS pins cut off; rc2: 1,377 each), ``ir`` passes (VDD 1.359%, VSS 1.378% in the peak
  window, limit 1.6%), ``routing`` finds no short (rc2: one VDD-to-VSS short) but still the Via2 cut short and two
  Metal5 minimum-area markers at the core clock trunk's pad end and the 43 bond pads of ``top_layer``; setup -4.135 ns
  on 108 endpoints, -83.6 ns in all (worst ``core.weights.state[1]`` to ``core.weights.pair[35]``), scan-mode hold
  -0.012 ns on 4 endpoints; ``net5172`` still has partial parasitics. ``drc`` and ``lvs`` were not run on rc3.
