Power integrity
===============

The core runs from one supply pair, VDD and VSS at 1.2 V, which enters only at the six core VDD and six core VSS
pads. Each pad feeds its ring through a 10 um strap, the ring feeds 6 um straps on TopMetal1 and TopMetal2 at a
90 um pitch, and via stacks take the current down to the Metal1 rails of the cell rows and, through 2 um Metal5
straps, to the SRAMs' Metal4 pins (``doc/floorplan.rst``, Power grid). The specification limits the static drop to
2% of the supply on each rail at 1.25 times peak power, and the current of every core supply wire and via to 60%
of the technology LEF's DC limit at peak power.

Analysis
--------

Sign-off's ``power`` check finds the power of the final netlist with its extracted parasitics at the typical corner,
from the activity of the workload run in the window that ``[power]`` of ``signoff/kencur_dfe.toml`` sets. Its ``ir``
check solves the static drop of VDD and VSS at that power with the supply at the bond pads of the core supply pads,
and writes the current of every grid segment and via. ``scripts/em_check.py`` (``make em-check``) divides each
segment's current by its shape's width and each via array's current by its cuts, against the LEF's
``DCCURRENTDENSITY AVERAGE``. ``scripts/power_report.py`` (``make power-report``) then gathers the figures below into
``build/emcheck/power/power_integrity.txt`` with a drop map, and fails when the window is not set, when a rail's drop
at 1.25 times the window's power reaches 2%, when a core supply pad carries under 1% of its rail, or when a layer's
worst item reaches 60%. ``make signoff`` runs all three.

Supply pads
-----------

Each core supply pad's strap must join its own ring. A VDD strap from a south or north pad meets the outer ring on
TopMetal2, and every other strap crosses its ring on the other top metal and joins it through a TopVia2 array at the
crossing. The power-grid stage leaves that via out only where the grid already has a TopVia2 of the same net there
(on the east VSS pad a TopMetal2 stripe crosses the ring at the pad's height). The floorplan check
(``scripts/check_floorplan.py``, item ``supply pad``) fails when a strap is joined to its ring neither on one layer
nor through a via of the two layers, and ``make power-report`` fails when a pad carries under 1% of its rail.

Run rc15, with its setup patch (``runs/42_mended_design.rst``), is the first whole sign-off built after the
power-grid stage told vias apart by layer. All twelve core supply pads carry their share: 24.05 to 33.76 mA per VDD
pad and 24.82 to 34.50 mA per VSS pad at peak, 13.9% to 19.9% of their rail, in the peak window's 214.95 mW.
``make power-report`` reads 1.106% on VDD and 1.389% on VSS at 1.25 times peak (limit 2%), and ``make em-check``
VDD worst 37.4% of the DC limit on Metal1 and VSS 32.0%, limit 60%.

Every run listed after this one was built before the power-grid stage told vias apart by layer. It took the follow-pin via
stacks, which end on TopMetal1 under the west and east ring sides, for a TopVia2 already in place and left out the
rail via of the west VDD, east VDD and west VSS pads. Those straps reached the grid only where they overlapped a
TopMetal2 stripe of their own net, so the east VDD and west VSS pads carried almost no current in the static
solution, and the west VDD pad carried its share only from rc5 on, since its strap was widened onto a stripe. The
drop and EM figures below are therefore those of a grid fed by five VDD and five VSS pads (four and five before rc5).

Static drop is linear in the cell currents, so the drop at 1.25 times peak is 1.25 times the drop at peak.
The limit of sign-off's drop at the window's power, ``ir_drop_pct`` in ``signoff/kencur_dfe.limits.toml``, is
therefore 1.6%.

Run rc8
-------

Run rc8 (commit 2ac12d6 built from an empty build folder with ``make signoff``, ``runs/34_clean_run_rc8.rst``) has
rc7's grid and netlist and 208.90 mW in the peak window. ``make power-report`` reads 1.394% on VDD and 1.723% on VSS
at 1.25 times peak (limit 2%); sign-off's ``ir`` reads 1.115% and 1.378% at peak (limit 1.6%). Supply EM
(``make em-check``): VDD worst 50.4% of the DC limit on Metal1, VSS 38.5%, limit 60%.

.. figure:: ../runs/ir_drop_rc8.png

   Static drop of run rc8 at peak, VDD above VSS, at 10 um a pixel, from dark blue (0 mV) to red. White squares are
   the bond pads that feed the rail.

Run rc7
-------

Run rc7 (commit 762f963 built from an empty build folder with ``make signoff``, ``runs/32_clean_run_rc7.rst``) has
rc5's grid and netlist, the same peak window and 208.88 mW in it (SRAMs 42.96, clock 64.37, logic 94.84, pads
6.72 mW). ``make power-report`` reads a static drop at peak of 1.115% (13.40 mV) on VDD and 1.378% (16.50 mV) on VSS,
1.394% and 1.723% at 1.25 times peak, at the same places as in rc5. The west VDD pad delivers 32.20 mA and the south
VDD pad 40.92 mA (24.3% of the rail). Supply EM (``make em-check``): VDD worst 50.4% of the DC limit on Metal1, VSS
38.6%, limit 60%.

.. figure:: ../runs/ir_drop_rc7.png

   Static drop of run rc7 at peak, VDD above VSS, at 10 um a pixel, from dark blue (0 mV) to red (16.54 mV). White
   squares are the bond pads that feed the rail.

Run rc5: the widened west VDD strap
-----------------------------------

Run rc5 (commit ac6fdcb built from an empty build folder with ``make signoff``, ``runs/27_clean_run_rc5.rst``) has
rc4's netlist up to the ECO, the same peak window and 208.69 mW in it (SRAMs 42.96, clock 64.40, logic 94.61, pads
6.72 mW). Its pdn stage widened the west VDD pad's TopMetal2 strap by 1.88 um to meet its stripe (the TM2.b marker of
rc4). Figures from ``make power-report`` and ``make em-check`` on rc5's sign-off output:

.. list-table:: Static drop at peak, run rc5
   :header-rows: 1

   * - rail
     - at peak (limit 1.6%)
     - at 1.25 times peak (limit 2%)
     - worst place
   * - VDD
     - 1.114% (13.40 mV)
     - 1.393% (16.75 mV)
     - ``clkbuf_0_clock_tap_east2_1_net10082`` at (2992.1, 495.7) um
   * - VSS
     - 1.377% (16.50 mV)
     - 1.722% (20.62 mV)
     - ``clkbuf_leaf_13_clock_tap_west0_0_net10073`` at (719.8, 702.7) um

.. figure:: ../runs/ir_drop_rc5.png

   Static drop of run rc5 at peak, VDD above VSS, at 10 um a pixel, from dark blue (0 mV) to red (16.53 mV). White
   squares are the bond pads that feed the rail.

The west VDD pad, which delivered 0.15 mA in rc4's solution, delivers 32.18 mA (19.1% of VDD) in rc5's; the south
VDD pad's share fell from 29.5% to 24.3% (40.88 mA), and the VDD drop at peak from 1.358% to 1.114%. The east VDD
pad (0.12 mA) and the west VSS pad (0.16 mA) still deliver almost nothing, since their straps have no via to the
ring (see Supply pads); VSS is as in rc4. Supply EM: VDD worst
50.3% of the DC limit on the Metal1 rail at (442.5, 850.5) um, beside the west pad that now feeds it (rc4 38.5%
worst of both rails), VSS 38.4%, limit 60%. ``em-check`` first failed on rc5 on its own reading, with a solver
segment that runs from the strap onto its widening piece; such a segment now takes the narrower of the two shapes.

Run rc4: the figures of release 1.0
-----------------------------------

Run rc4 (commit df14509 built from an empty build folder with ``make signoff``, ``runs/21_release_candidate_rc4.rst``)
is the run of release 1.0. ``make em-check power-report`` read its sign-off output and final database; the tables
below are ``build/emcheck/power/power_integrity.txt`` of that run. The window is the workload's peak, 475,716 to
573,578 ns, where a field-sync re-estimation in both branches overlaps full-rate equalization
(``bench_peak_start_ns`` and ``bench_peak_end_ns``).

.. list-table:: Power by group, run rc4, typical corner, peak window
   :header-rows: 1

   * - group
     - power (mW)
     - share
   * - SRAMs
     - 42.96
     - 20.6%
   * - clock network
     - 64.41
     - 30.9%
   * - logic (registers 71.22, gates 23.38)
     - 94.60
     - 45.3%
   * - pads
     - 6.72
     - 3.2%
   * - total (internal 161.26, switching 47.41, leakage 0.024)
     - 208.69
     -

.. list-table:: Static drop, run rc4
   :header-rows: 1

   * - rail
     - at peak (limit 1.6%)
     - at 1.25 times peak (limit 2%)
     - worst place
   * - VDD
     - 1.358% (16.30 mV)
     - 1.698% (20.38 mV)
     - ``clock_delay10137`` at (745.9, 570.3) um
   * - VSS
     - 1.377% (16.50 mV)
     - 1.722% (20.62 mV)
     - ``clkbuf_leaf_13_clock_tap_west0_0_net10073`` at (719.8, 702.7) um

.. figure:: ../runs/ir_drop_rc4.png

   Static drop of run rc4 at peak, VDD above VSS, at 10 um a pixel: the worst drop of the cell pins in each pixel,
   from dark blue (0 mV) to red (16.53 mV). White squares are the bond pads that feed the rail.

.. list-table:: Current of each core supply pad at peak, run rc4
   :header-rows: 1

   * - pad
     - current (mA)
     - share of its rail
     - at 1.25 times peak (mA)
   * - ``pad_vdd_south``
     - 49.62
     - 29.5%
     - 62.02
   * - ``pad_vdd_north_2``
     - 43.83
     - 26.0%
     - 54.79
   * - ``pad_vdd_north_1``
     - 38.96
     - 23.1%
     - 48.70
   * - ``pad_vdd_north_0``
     - 35.59
     - 21.1%
     - 44.49
   * - ``pad_vdd_east``, ``pad_vdd_west``
     - 0.15 each
     - 0.1% each
     - 0.18, 0.19
   * - ``pad_vss_south``
     - 37.71
     - 22.4%
     - 47.14
   * - ``pad_vss_north_0``, ``_1``, ``_2``
     - 35.05, 34.10, 30.48
     - 20.8%, 20.3%, 18.1%
     - 43.81, 42.62, 38.09
   * - ``pad_vss_east``
     - 30.81
     - 18.3%
     - 38.51
   * - ``pad_vss_west``
     - 0.16
     - 0.1%
     - 0.20

Each rail carries 168.31 mA at peak. The south pair carries 29.5% of VDD and 22.4% of VSS. The east and west VDD
pads and the west VSS pad carry under 1% each in the solution, because their straps have no via to the ring (see
Supply pads).

.. list-table:: Supply EM at peak, run rc4, worst item of each layer (limit 60% of the LEF's DC limit)
   :header-rows: 1

   * - net and layer
     - current, size
     - share of the limit
     - place
   * - VDD TopMetal2
     - 49.74 mA, 10 um strap
     - 31.1%
     - south VDD strap at (2143, 326.5) um
   * - VSS Metal1
     - 0.169 mA, 0.44 um rail
     - 38.5%
     - (2002.3, 483.8) um
   * - VDD Metal1
     - 0.136 mA, 0.44 um rail
     - 30.8%
     - (1859.5, 464.9) um
   * - VSS TopMetal2, TopMetal1
     - 25.02 mA, 6 um; 37.76 mA, 10 um
     - 26.1%, 25.2%
     - east ring corner; south VSS strap
   * - Metal5 (SRAM straps), Metal4 (SRAM pins)
     - 0.616 mA, 2 um; 0.839 mA, 2.81 um
     - 15.4%, 14.9%
     - VDD
   * - VSS TopVia2
     - 37.75 mA, 25 cuts
     - 15.1% a cut (18.6% by area)
     - south VSS strap on the ring
   * - VDD TopVia1
     - 1.165 mA, 6 cuts
     - 13.9% a cut (78.6% by area)
     - SRAM strap at (435, 1821.9) um
   * - VDD Via4
     - 0.347 mA, 24 cuts
     - 3.6% a cut (100.0% by area)
     - SRAM pin at (1603.85, 1806.86) um
   * - VSS Via1 to Via4
     - 0.129 mA, 14 cuts a layer
     - 2.3% a cut (63.7% by area)
     - stack at (2460, 1194.5) um

Read per cut, as sign-off's help gives the LEF's cut-layer figure and as the judgement above uses, every via stands
under 16% at peak. Read per um² of cut, VDD's Via4 at an SRAM pin reaches 100.0%, VDD's TopVia1 78.6%, and the
Via1 to Via4 stacks 56.8% (VDD) and 63.7% (VSS), at or over 60% (the section on the cut layers' reading below).

Run rc2 (commit 47d3510, ``runs/19_release_candidate_rc2.rst``) had the same netlist and peak window (208.7 mW),
but its ECO left 377 cells flipped against their rows, ``ir`` stopped with "VDD is not in one piece", and its drop
and EM were not measured.

Figures of run real13
---------------------

The figures below come from run real13 (``runs/09_clean_rebuild.rst``): its routed database and its sign-off
output, read by ``make em-check power-report POWER_RUN=real13`` with ``SIGNOFF_OUT`` and ``FINAL_ODB`` set to them.
In run real13 the ``[power]`` table named the workload alone, with no window, so the figures are the average over
the whole 674 us workload and not the peak of a field-sync re-estimation overlapping full-rate equalization. They
stand here as the earlier netlist's average, beside run rc4's peak figures above; the sizing table below is read
from them.

.. list-table:: Power by group, run real13, typical corner, whole workload
   :header-rows: 1

   * - group
     - power (mW)
     - share
   * - SRAMs
     - 26.40
     - 20.0%
   * - clock network
     - 42.43
     - 32.2%
   * - logic (registers 44.24, gates 13.99)
     - 58.23
     - 44.2%
   * - pads
     - 4.70
     - 3.6%
   * - total
     - 131.76
     -

.. list-table:: Static drop, run real13
   :header-rows: 1

   * - rail
     - at the window's power
     - at 1.25 times
     - limit
     - worst place
   * - VDD
     - 0.822% (9.86 mV)
     - 1.027% (12.32 mV)
     - 2%
     - clock buffer of the acquisition unit at (1477, 1010)
   * - VSS
     - 0.853% (10.20 mV)
     - 1.066% (12.75 mV)
     - 2%
     - clock buffer of matched filter B at (801, 802)

.. figure:: ../runs/ir_drop_real13.png

   Static drop of run real13, VDD above VSS, at 10 um a pixel: the worst drop of the cell pins in each pixel, from
   dark blue (0 mV) to red (10.24 mV). White squares are the bond pads that feed the rail, grey areas hold no cell
   pin (the SRAM rows and the pad ring).

.. list-table:: Current of each core supply pad, run real13
   :header-rows: 1

   * - pad
     - at the window's power (mA)
     - share of its rail
     - at 1.25 times (mA)
   * - ``pad_vdd_south``
     - 31.04
     - 29.3%
     - 38.80
   * - ``pad_vdd_north_0``
     - 22.65
     - 21.4%
     - 28.31
   * - ``pad_vdd_north_1``
     - 23.97
     - 22.6%
     - 29.97
   * - ``pad_vdd_north_2``
     - 28.02
     - 26.5%
     - 35.02
   * - ``pad_vdd_west``, ``pad_vdd_east``
     - 0.11, 0.10
     - 0.1% each
     - 0.13, 0.12
   * - ``pad_vss_south``
     - 23.90
     - 22.6%
     - 29.87
   * - ``pad_vss_north_0``
     - 21.64
     - 20.4%
     - 27.05
   * - ``pad_vss_north_1``
     - 21.71
     - 20.5%
     - 27.14
   * - ``pad_vss_north_2``
     - 19.07
     - 18.0%
     - 23.84
   * - ``pad_vss_east``
     - 19.45
     - 18.4%
     - 24.31
   * - ``pad_vss_west``
     - 0.11
     - 0.1%
     - 0.13

The south pair carries 29.3% of VDD and 22.6% of VSS, 31.0 mA and 23.9 mA. Each rail draws 105.9 mA.

In sign-off's solution the west and east VDD pads and the west VSS pad deliver about 0.1 mA each, because their
straps have no via to the ring (see Supply pads). The east VSS pad, whose strap meets a TopVia2 of the grid at the
crossing, carries 19.5 mA. The drop above is therefore that of a grid fed by four VDD pads and five VSS pads, and the
drop map shows the worst of VSS in the west half. The pads' own current (the
``pads`` group) is not in the solution.

.. list-table:: Supply electromigration, run real13, worst item of each layer at the window's power
   :header-rows: 1

   * - layer
     - VDD: current, size, share of the limit (ratio to 60%)
     - VSS: current, size, share of the limit (ratio to 60%)
     - LEF limit
   * - Metal1
     - 0.152 mA, 0.44 um, 34.5% (0.58 of 60%)
     - 0.104 mA, 0.44 um, 23.6% (0.39 of 60%)
     - 1 mA/um
   * - Metal2
     - 0.025 mA, 0.29 um, 4.3% (0.07 of 60%)
     - 0.011 mA, 0.29 um, 1.8% (0.03 of 60%)
     - 2 mA/um
   * - Metal3
     - 0.002 mA, 0.2 um, 0.4% (0.01 of 60%)
     - 0.001 mA, 0.2 um, 0.3% (0.01 of 60%)
     - 2 mA/um
   * - Metal4
     - 0.526 mA, 2.81 um, 9.4% (0.16 of 60%)
     - 0.319 mA, 2.81 um, 5.7% (0.09 of 60%)
     - 2 mA/um
   * - Metal5
     - 0.436 mA, 2 um, 10.9% (0.18 of 60%)
     - 0.286 mA, 2 um, 7.1% (0.12 of 60%)
     - 2 mA/um
   * - TopMetal1
     - 6.45 mA, 6 um, 7.2% (0.12 of 60%)
     - 23.93 mA, 10 um, 15.9% (0.27 of 60%)
     - 15 mA/um
   * - TopMetal2
     - 31.12 mA, 10 um, 19.4% (0.32 of 60%)
     - 19.45 mA, 10 um, 12.2% (0.20 of 60%)
     - 16 mA/um
   * - Via1 to Via4
     - 0.168 mA, 14 cuts, 3.0% (0.05 of 60%), 83.1% by area
     - 0.151 mA, 14 cuts, 2.7% (0.04 of 60%), 74.6% by area
     - 0.4 mA a cut
   * - TopVia1
     - 0.832 mA, 6 cuts, 9.9% (0.17 of 60%), 56.2% by area
     - 0.541 mA, 6 cuts, 6.4% (0.11 of 60%), 36.5% by area
     - 1.4 mA a cut
   * - TopVia2
     - 6.07 mA, 15 cuts, 4.0% (0.07 of 60%), 5.0% by area
     - 23.92 mA, 25 cuts, 9.6% (0.16 of 60%), 11.8% by area
     - 10 mA a cut

The LEF gives each cut layer one ``DCCURRENTDENSITY AVERAGE`` figure without a unit. Sign-off's help reads it per
cut, and the shares and the 60% judgement above use that reading: the worst via stands at 9.9% of its limit. Read
per um² of cut instead (0.0361 um² for Via1 to Via4, 0.1764 um² for TopVia1, 0.81 um² for TopVia2), the Via1 to
Via4 stacks that join the Metal1 rails to the TopMetal1 straps stand at 83.1% on VDD and 74.6% on VSS, over 60%,
and the TopVia1 arrays on the SRAMs' Metal5 straps at 56.2%. The worst Metal1 and Via1 to Via4 items of VDD lie
on the row at y = 1009 um, beside the worst drop.

What EM and IR set
------------------

``flow/pdn.tcl`` builds the grid. The table gives each element's worst share at the window's power of run real13
and the smallest size that keeps it under 60% at that power. The figures scale with the peak's power: at run rc4's
peak (208.7 mW, 1.58 times real13's average) the worst shares are 31.1% (south VDD strap) and 38.5% (a Metal1 rail),
so every element keeps a margin under 60% read per cut.

.. list-table::
   :header-rows: 1

   * - element
     - as built
     - worst share
     - smallest under 60%
     - what sets it
   * - south VDD strap, TopMetal2
     - 10 um
     - 19.4% (31.1 mA)
     - 3.3 um
     - EM, the largest pad current; the strap is kept at the pad's 10 um width
   * - south VSS strap, TopMetal1
     - 10 um
     - 15.9% (23.9 mA)
     - 2.7 um
     - EM
   * - TopVia2 array of a VSS strap on the ring
     - 5 x 5 cuts (``via6_7_10000_10000_5_5_1960_1960``)
     - 9.6% a cut, 11.8% by area
     - 4 cuts read per cut, 5 by area
     - EM at the south VSS pad
   * - core ring, TopMetal1 and TopMetal2
     - 10 um a net
     - under the south strap's 19.4%
     - 3.3 um at most
     - EM near the south pads; the ring carries at most its pad strap's current
   * - straps, TopMetal1 and TopMetal2
     - 6 um at a 90 um pitch
     - 7.2%
     - under 1 um
     - IR: the drop of 0.85% at peak leaves 0.75% of the 1.6%
   * - via stacks, Metal1 to TopMetal1
     - 14 cuts a layer under each TopMetal1 strap
     - 3.0% a cut, 83.1% by area
     - 1 cut read per cut, 20 by area
     - the 90 um strap pitch, which sets each stack's share of the rail current
   * - Metal1 rails
     - 0.44 um, the row's own rail
     - 34.5%
     - (fixed by the cell rows)
     - the 90 um strap pitch: a rail carries the current of up to 45 um of row to its nearest stack
   * - SRAM straps, Metal5
     - 2 um at a 15 um pitch, TopVia1 6 cuts
     - 10.9%, TopVia1 9.9% a cut, 56.2% by area
     - 0.4 um
     - the macros' pins, not EM

The top-metal straps and the TopVia2 arrays have a margin of three or more at peak. The Metal1 rails and, read by area, the
Via1 to Via4 stacks are the nearest to the limit, and both fall when the 90 um strap pitch is made smaller. A finer
pitch also lowers the drop, which is the figure that the peak window is most likely to move.

Not analysed
------------

- Dynamic drop: the analysis is static, at the window's average power, with ideal supplies at the bond pads and no
  package or bond wire resistance.
- Electromigration of signal and clock nets, and of the I/O supplies IOVDD and IOVSS, which feed no core cell.
- The current inside the pad cells and the SRAMs, which their LEF views do not show.
- The power pads' own current. The east and west pads' small shares (above) are read from the static solution only.
