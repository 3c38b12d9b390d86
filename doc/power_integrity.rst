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

Static drop is linear in the cell currents, so the drop at 1.25 times peak is 1.25 times the drop at peak.
The limit of sign-off's drop at the window's power, ``ir_drop_pct`` in ``signoff/kencur_dfe.limits.toml``, is
therefore 1.6%.

Supply pads
-----------

Each core supply pad's strap must join its own ring. A VDD strap from a south or north pad meets the outer ring on
TopMetal2, and every other strap crosses its ring on the other top metal and joins it through a TopVia2 array at the
crossing. The power-grid stage leaves that via out only where the grid already has a TopVia2 of the same net there
(on the east VSS pad a TopMetal2 stripe crosses the ring at the pad's height). The floorplan check
(``scripts/check_floorplan.py``, item ``supply pad``) fails when a strap is joined to its ring neither on one layer
nor through a via of the two layers, and ``make power-report`` fails when a pad carries under 1% of its rail.

Figures of the delivered layout
-------------------------------

The figures below come from run rc15 with its setup patch (``make signoff`` at commit b4f8909,
``runs/42_mended_design.rst``). ``make em-check power-report`` read its sign-off output and final database, and the
tables are ``build/emcheck/power/power_integrity.txt`` of that run. The window is the workload's peak, 475,716 to
573,578 ns, where a field-sync re-estimation in both branches overlaps full-rate equalization
(``bench_peak_start_ns`` and ``bench_peak_end_ns``).

.. list-table:: Power by group, typical corner, peak window
   :header-rows: 1

   * - group
     - power (mW)
     - share
   * - SRAMs
     - 43.03
     - 20.0%
   * - clock network
     - 67.60
     - 31.4%
   * - logic (registers 73.04, gates 24.56)
     - 97.60
     - 45.4%
   * - pads
     - 6.72
     - 3.1%
   * - total (leakage 0.025)
     - 214.95
     -

.. list-table:: Static drop
   :header-rows: 1

   * - rail
     - at peak (limit 1.6%)
     - at 1.25 times peak (limit 2%)
     - worst place
   * - VDD
     - 0.885% (10.60 mV)
     - 1.106% (13.25 mV)
     - ``clkbuf_3_0_0_core.matched_filter_a.ring_clock`` at (1457.5, 630.8) um
   * - VSS
     - 1.111% (13.30 mV)
     - 1.389% (16.62 mV)
     - ``clkbuf_4_6__f_clock_tap_west1_0_net10545_regs`` at (1421.5, 627.1) um

Sign-off's ``ir`` check reads the same drop at peak, 0.88% on VDD and 1.11% on VSS.

.. figure:: ../runs/ir_drop_rc15.png

   Static drop at peak, VDD above VSS, at 10 um a pixel: the worst drop of the cell pins in each pixel, from dark
   blue (0.01 mV) to red (13.33 mV). White squares are the bond pads that feed the rail, grey areas hold no cell pin
   (the SRAM rows and the pad ring).

.. list-table:: Current of each core supply pad at peak
   :header-rows: 1

   * - pad
     - current (mA)
     - share of its rail
     - at 1.25 times peak (mA)
   * - ``pad_vdd_south``
     - 33.76
     - 19.5%
     - 42.20
   * - ``pad_vdd_north_0``, ``_1``, ``_2``
     - 24.05, 27.67, 31.67
     - 13.9%, 15.9%, 18.3%
     - 30.06, 34.59, 39.59
   * - ``pad_vdd_east``
     - 26.65
     - 15.4%
     - 33.31
   * - ``pad_vdd_west``
     - 29.73
     - 17.1%
     - 37.16
   * - ``pad_vss_south``
     - 34.50
     - 19.9%
     - 43.13
   * - ``pad_vss_north_0``, ``_1``, ``_2``
     - 28.06, 30.04, 29.22
     - 16.2%, 17.3%, 16.8%
     - 35.08, 37.55, 36.53
   * - ``pad_vss_east``
     - 24.82
     - 14.3%
     - 31.02
   * - ``pad_vss_west``
     - 26.87
     - 15.5%
     - 33.59

Each rail carries 173.52 mA at peak. The south pair carries 19.5% of VDD and 19.9% of VSS, the largest share of
any pad.

.. list-table:: Supply electromigration at peak, worst item of each layer
   :header-rows: 1

   * - layer
     - VDD: current, size, share of the limit (ratio to 60%)
     - VSS: current, size, share of the limit (ratio to 60%)
     - LEF limit
   * - Metal1
     - 0.165 mA, 0.44 um, 37.4% (0.62)
     - 0.141 mA, 0.44 um, 32.0% (0.53)
     - 1 mA/um
   * - Metal2
     - 0.013 mA, 0.29 um, 2.3% (0.04)
     - 0.016 mA, 0.29 um, 2.8% (0.05)
     - 2 mA/um
   * - Metal3
     - 0.002 mA, 0.2 um, 0.6% (0.01)
     - 0.003 mA, 0.2 um, 0.7% (0.01)
     - 2 mA/um
   * - Metal4
     - 0.541 mA, 2.81 um, 9.6% (0.16)
     - 0.528 mA, 2.81 um, 9.4% (0.16)
     - 2 mA/um
   * - Metal5
     - 0.410 mA, 2 um, 10.2% (0.17)
     - 0.570 mA, 2 um, 14.2% (0.24)
     - 2 mA/um
   * - TopMetal1
     - 15.33 mA, 10 um, 10.2% (0.17)
     - 34.52 mA, 10 um, 23.0% (0.38)
     - 15 mA/um
   * - TopMetal2
     - 33.76 mA, 10 um, 21.1% (0.35)
     - 26.88 mA, 10 um, 16.8% (0.28)
     - 16 mA/um
   * - Via1 to Via3
     - 0.127 mA, 14 cuts, 2.3% (0.04), 63.0% by area
     - 0.134 mA, 14 cuts, 2.4% (0.04), 66.3% by area
     - 0.4 mA a cut
   * - Via4
     - 0.306 mA, 24 cuts, 3.2% (0.05), 88.3% by area
     - 0.134 mA, 14 cuts, 2.4% (0.04), 66.3% by area
     - 0.4 mA a cut
   * - TopVia1
     - 0.733 mA, 6 cuts, 8.7% (0.15), 49.5% by area
     - 1.075 mA, 6 cuts, 12.8% (0.21), 72.5% by area
     - 1.4 mA a cut
   * - TopVia2
     - 17.16 mA, 15 cuts, 11.4% (0.19), 14.1% by area
     - 34.52 mA, 25 cuts, 13.8% (0.23), 17.1% by area
     - 10 mA a cut

The worst Metal1 items are rail segments from (436.5, 941.2) um on VDD and from (392.3, 937.4) um on VSS. The
worst VDD Via4 is an array on an SRAM's Metal4 pin at (1603.85, 1825.88) um, and the worst VSS TopVia1 an array on
an SRAM strap at (3000, 1860.3) um. The worst VSS TopMetal1 segment and TopVia2 array are the south VSS pad's
strap and its via on the ring at x = 2305 um, and the worst VDD TopMetal2 segment is the south VDD pad's strap at
x = 2143 um.

The LEF gives each cut layer one ``DCCURRENTDENSITY AVERAGE`` figure without a unit. Sign-off's help reads it per
cut, and the shares and the 60% judgement above use that reading: the worst via stands at 13.8% of its limit. Read
per um² of cut instead (0.0361 um² for Via1 to Via4, 0.1764 um² for TopVia1, 0.81 um² for TopVia2), three kinds of
via array stand over 60%: the Via4 arrays on the SRAMs' Metal4 pins at 88.3% (VDD), the TopVia1 arrays on the SRAMs'
Metal5 straps at 72.5% (VSS), and the Via1 to Via4 stacks that join the Metal1 rails to the TopMetal1 straps at
63.0% (VDD) and 66.3% (VSS).

What EM and IR set
------------------

``flow/pdn.tcl`` builds the grid. The table gives each element's worst share at peak in the delivered layout and the
smallest size that keeps it under 60% at that power. The report gives only the worst item of each layer, and on
every top metal that item is a 10 um segment of a pad strap or the ring, so the 6 um straps are bounded by the
largest top-metal share.

.. list-table::
   :header-rows: 1

   * - element
     - as built
     - worst share
     - smallest under 60%
     - what sets it
   * - south VDD strap, TopMetal2
     - 10 um
     - 21.1% (33.8 mA)
     - 3.6 um
     - EM, the largest VDD pad current; the strap is kept at the pad's 10 um width
   * - south VSS strap, TopMetal1
     - 10 um
     - 23.0% (34.5 mA)
     - 3.9 um
     - EM, the largest VSS pad current
   * - TopVia2 array of a VSS strap on the ring
     - 5 x 5 cuts (``via6_7_10000_10000_5_5_1960_1960``)
     - 13.8% a cut, 17.1% by area
     - 6 cuts read per cut, 8 by area
     - EM at the south VSS pad
   * - core ring, TopMetal1 and TopMetal2
     - 10 um a net
     - at most the south VSS strap's 23.0%
     - 3.9 um at most
     - EM near the south pads; the ring carries at most its pad strap's current
   * - straps, TopMetal1 and TopMetal2
     - 6 um at a 90 um pitch
     - at most 23.0%
     - 2.3 um at most
     - IR: the VSS drop of 1.111% at peak leaves 0.49% of the 1.6%
   * - via stacks, Metal1 to TopMetal1
     - 14 cuts a layer under each TopMetal1 strap
     - 2.4% a cut, 66.3% by area
     - 1 cut read per cut, 16 by area
     - the 90 um strap pitch, which sets each stack's share of the rail current
   * - Metal1 rails
     - 0.44 um, the row's own rail
     - 37.4%
     - (fixed by the cell rows)
     - the 90 um strap pitch: a rail carries the current of up to 45 um of row to its nearest stack
   * - SRAM straps, Metal5, with TopVia1 above and Via4 to the pins
     - 2 um at a 15 um pitch, TopVia1 6 cuts, Via4 24 cuts on the worst pin
     - 14.2%; TopVia1 12.8% a cut, 72.5% by area; Via4 3.2% a cut, 88.3% by area
     - 0.5 um; TopVia1 2 cuts read per cut, 8 by area; Via4 2 cuts read per cut, 36 by area
     - the macros' pins, not EM

The top-metal straps, the ring and the TopVia2 arrays stand at 23.0% of the limit or less at peak, a margin of more
than 2.5 against 60%. Read per cut, every via stands under 14%. The Metal1 rails and, read by area, the via stacks
and the SRAM pin arrays are the nearest to the limit. The rails and the stacks both fall when the 90 um strap pitch
is made smaller, and a finer pitch also lowers the drop, which is the figure that the peak window is most likely to
move.

Not analysed
------------

- Dynamic drop: the analysis is static, at the window's average power, with ideal supplies at the bond pads and no
  package or bond wire resistance.
- Electromigration of signal and clock nets, and of the I/O supplies IOVDD and IOVSS, which feed no core cell.
- The current inside the pad cells and the SRAMs, which their LEF views do not show.
- The power pads' own current.
