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
