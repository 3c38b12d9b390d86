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

The figures below come from run rc16 (the whole sign-off on the tree of commit 533e0ea, ``runs/44_rc16_signoff.rst``).
``make em-check power-report`` read its sign-off output and final database, and the tables are
``build/emcheck/power/power_integrity.txt`` of that run. The window is the workload's peak, 475,716 to
573,578 ns, where a field-sync re-estimation in both branches overlaps full-rate equalization
(``bench_peak_start_ns`` and ``bench_peak_end_ns``).

.. list-table:: Power by group, typical corner, peak window
   :header-rows: 1

   * - group
     - power (mW)
     - share
   * - SRAMs
     - 42.95
     - 19.7%
   * - clock network
     - 68.52
     - 31.5%
   * - logic (registers 74.13, gates 25.16)
     - 99.28
     - 45.6%
   * - pads
     - 6.77
     - 3.1%
   * - total (leakage 0.026)
     - 217.53
     -

.. list-table:: Static drop
   :header-rows: 1

   * - rail
     - at peak (limit 1.6%)
     - at 1.25 times peak (limit 2%)
     - worst place
   * - VDD
     - 0.948% (11.40 mV)
     - 1.185% (14.25 mV)
     - ``clkbuf_3_3_0_clock_tap_west1_3_net11031_regs`` at (1681.2, 925.6) um
   * - VSS
     - 1.114% (13.40 mV)
     - 1.392% (16.75 mV)
     - ``eco3_clock_trim_3314186`` at (1258.1, 657.9) um

Sign-off's ``ir`` check reads the same drop at peak, 0.95% on VDD and 1.11% on VSS.

.. figure:: ../runs/ir_drop_rc16.png

   Static drop at peak, VDD above VSS, at 10 um a pixel: the worst drop of the cell pins in each pixel, from dark
   blue (0.01 mV) to red (13.36 mV). White squares are the bond pads that feed the rail, grey areas hold no cell pin
   (the SRAM rows and the pad ring).

.. list-table:: Current of each core supply pad at peak
   :header-rows: 1

   * - pad
     - current (mA)
     - share of its rail
     - at 1.25 times peak (mA)
   * - ``pad_vdd_south``
     - 35.32
     - 20.1%
     - 44.15
   * - ``pad_vdd_north_0``, ``_1``, ``_2``
     - 24.80, 28.26, 32.12
     - 14.1%, 16.1%, 18.3%
     - 31.00, 35.33, 40.15
   * - ``pad_vdd_east``
     - 27.46
     - 15.6%
     - 34.33
   * - ``pad_vdd_west``
     - 27.65
     - 15.7%
     - 34.57
   * - ``pad_vss_south``
     - 34.85
     - 19.8%
     - 43.56
   * - ``pad_vss_north_0``, ``_1``, ``_2``
     - 28.74, 30.46, 29.24
     - 16.4%, 17.3%, 16.7%
     - 35.93, 38.08, 36.55
   * - ``pad_vss_east``
     - 24.99
     - 14.2%
     - 31.23
   * - ``pad_vss_west``
     - 27.34
     - 15.6%
     - 34.17

Each rail carries 175.62 mA at peak. The south pair carries 20.1% of VDD and 19.8% of VSS, the largest share of
any pad.

.. list-table:: Supply electromigration at peak, worst item of each layer
   :header-rows: 1

   * - layer
     - VDD: current, size, share of the limit (ratio to 60%)
     - VSS: current, size, share of the limit (ratio to 60%)
     - LEF limit
   * - Metal1
     - 0.170 mA, 0.44 um, 38.7% (0.65)
     - 0.239 mA, 0.44 um, 54.4% (0.91)
     - 1 mA/um
   * - Metal2
     - 0.020 mA, 0.29 um, 3.5% (0.06)
     - 0.022 mA, 0.29 um, 3.8% (0.06)
     - 2 mA/um
   * - Metal3
     - 0.004 mA, 0.2 um, 0.9% (0.02)
     - 0.004 mA, 0.2 um, 1.1% (0.02)
     - 2 mA/um
   * - Metal4
     - 0.544 mA, 4.42 um, 6.2% (0.10)
     - 0.491 mA, 2.81 um, 8.7% (0.15)
     - 2 mA/um
   * - Metal5
     - 0.445 mA, 2 um, 11.1% (0.19)
     - 0.397 mA, 2 um, 9.9% (0.17)
     - 2 mA/um
   * - TopMetal1
     - 16.52 mA, 10 um, 11.0% (0.18)
     - 34.87 mA, 10 um, 23.2% (0.39)
     - 15 mA/um
   * - TopMetal2
     - 35.32 mA, 10 um, 22.1% (0.37)
     - 27.36 mA, 10 um, 17.1% (0.29)
     - 16 mA/um
   * - Via1 to Via4
     - 0.117 mA, 14 cuts, 2.1% (0.04), 58.1% by area
     - 0.126 mA, 14 cuts, 2.2% (0.04), 62.1% by area
     - 0.4 mA a cut
   * - TopVia1
     - 0.842 mA, 6 cuts, 10.0% (0.17), 56.8% by area
     - 0.728 mA, 6 cuts, 8.7% (0.14), 49.1% by area
     - 1.4 mA a cut
   * - TopVia2
     - 27.64 mA, 25 cuts, 11.1% (0.18), 13.7% by area
     - 34.87 mA, 25 cuts, 13.9% (0.23), 17.2% by area
     - 10 mA a cut

The worst Metal1 items are rail segments from (337.7, 911.0) um on VDD, beside the west VDD pad's rail via, and from
(450.2, 1020.6) um on VSS, near the west VSS pad, where a 0.26 um piece of rail carries 0.239 mA. The worst VDD Metal4
item is an SRAM's pin at (2598.76, 1877.25) um, and the worst TopVia1 arrays sit on SRAM straps at (3225, 1162.2) um
(VDD) and (3000, 1860.6) um (VSS). The worst VSS TopMetal1 segment and TopVia2 array are the south VSS pad's strap and
its via on the ring at x = 2305 um, and the worst VDD TopMetal2 segment is the south VDD pad's strap at x = 2143 um.

The LEF gives each cut layer one ``DCCURRENTDENSITY AVERAGE`` figure without a unit. Sign-off's help reads it per
cut, and the shares and the 60% judgement above use that reading: the worst via stands at 13.9% of its limit. Read
per um² of cut instead (0.0361 um² for Via1 to Via4, 0.1764 um² for TopVia1, 0.81 um² for TopVia2), the Via1 to Via4
stacks that join the Metal1 rails to the TopMetal1 straps stand at 62.1% on VSS and 58.1% on VDD, and the TopVia1
arrays on the SRAMs' Metal5 straps at 56.8%.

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
     - 22.1% (35.3 mA)
     - 3.7 um
     - EM, the largest VDD pad current; the strap is kept at the pad's 10 um width
   * - south VSS strap, TopMetal1
     - 10 um
     - 23.2% (34.9 mA)
     - 3.9 um
     - EM, the largest VSS pad current
   * - TopVia2 array of a VSS strap on the ring
     - 5 x 5 cuts (``via6_7_10000_10000_5_5_1960_1960``)
     - 13.9% a cut, 17.2% by area
     - 6 cuts read per cut, 8 by area
     - EM at the south VSS pad
   * - core ring, TopMetal1 and TopMetal2
     - 10 um a net
     - at most the south VSS strap's 23.2%
     - 3.9 um at most
     - EM near the south pads; the ring carries at most its pad strap's current
   * - straps, TopMetal1 and TopMetal2
     - 6 um at a 90 um pitch
     - at most 23.2%
     - 2.3 um at most
     - IR: the VSS drop of 1.114% at peak leaves 0.49% of the 1.6%
   * - via stacks, Metal1 to TopMetal1
     - 14 cuts a layer under each TopMetal1 strap
     - 2.2% a cut, 62.1% by area
     - 1 cut read per cut, 15 by area
     - the 90 um strap pitch, which sets each stack's share of the rail current
   * - Metal1 rails
     - 0.44 um, the row's own rail
     - 54.4% (VSS)
     - (fixed by the cell rows)
     - the 90 um strap pitch: a rail carries the current of up to 45 um of row to its nearest stack
   * - SRAM straps, Metal5, with TopVia1 above and Via4 to the pins
     - 2 um at a 15 um pitch, TopVia1 6 cuts
     - 11.1%; TopVia1 10.0% a cut, 56.8% by area; their Via4 arrays are under the rail stacks' 2.2% a cut
     - 0.4 um; TopVia1 1 cut read per cut, 6 by area
     - the macros' pins, not EM

The top-metal straps, the ring and the TopVia2 arrays stand at 23.2% of the limit or less at peak, a margin of more
than 2.5 against 60%. Read per cut, every via stands under 14%. The Metal1 rails (54.4% on VSS, a margin of 1.1) and,
read by area, the via stacks are the nearest to the limit. The rails and the stacks both fall when the 90 um strap pitch
is made smaller, and a finer pitch also lowers the drop, which is the figure that the peak window is most likely to
move.

Not analysed
------------

- Dynamic drop: the analysis is static, at the window's average power, with ideal supplies at the bond pads and no
  package or bond wire resistance.
- Electromigration of signal and clock nets, and of the I/O supplies IOVDD and IOVSS, which feed no core cell.
- The current inside the pad cells and the SRAMs, which their LEF views do not show.
- The power pads' own current.
