Power, IR drop and EM at the peak window
========================================

The specification puts IR drop and EM at peak power, a field-sync re-estimation in both branches overlapping
full-rate equalization. Until commit 5ed8441 the workload's only field sync passed before symbols flowed, so
``power`` averaged the whole run and never saw that overlap. The workload now has fields of three segments, and its
second field sync is estimated while the equalizer runs at full rate. The bench prints ``peak_start_ns`` and
``peak_end_ns`` around that re-estimation, and ``[power]`` takes its window from them.

Run p1 is ``signoff run signoff/kencur_dfe.toml --only power,ir -j 4`` at commit 8bb745e on run real13's final
database and netlist (``-D flow`` and ``-D layout`` on real13's build folder), then ``make em-check`` on its
currents. Only the workload and the window differ from real13's own ``power`` and ``ir``.

.. code-block:: text

   PASS  power        5 of 5 items passed, 260 s
           note: activity is counted from 474229 to 572091 ns of the run's 733919
   PASS  ir           2 of 2 items passed, 443 s
   PASS VDD electromigration: 0 of 445011 wire segments and vias at or over 60% of the DC limit, worst 34.6%
   PASS VSS electromigration: 0 of 427114 wire segments and vias at or over 60% of the DC limit, worst 29.0%

.. list-table::
   :header-rows: 1

   * - figure
     - real13, whole old workload
     - p1, peak window
   * - window
     - 0 to 674,072 ns
     - 474,229 to 572,091 ns (97.9 us)
   * - power
     - 131.8 mW
     - 172.5 mW
   * - macro power
     - 26.4 mW
     - 43.2 mW
   * - clock power
     - 42.4 mW
     - 47.1 mW
   * - static IR drop, VDD and VSS
     - 0.82%, 0.85%
     - 1.01%, 1.07%
   * - worst EM, wire
     - 34.5% (VDD Metal1)
     - 34.6% (VDD Metal1)

Power rises by 31%, most of it in the SRAMs that the correlators read during the estimate. The drop stays under the
specification's 1.6% at peak power with a third of the margin used. The worst EM figure hardly moves. It lies on a 0.26 um
Metal1 segment at (1501.4, 1009.26), whose current comes from the cells beside it, while the worst via is a TopVia1
cut of VDD at 13.6% and the worst TopMetal2 wire 24.2%.
The activity comes from the RTL-timed simulation of the final netlist without cell delays, so glitch power is left
out, as in real13.
