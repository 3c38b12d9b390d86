Clean rebuild and full sign-off
===============================

Run real13 builds the chip from an empty build folder on a fresh machine, from commit 197d51a (the flow of commit
deaf435), with 12 threads: synthesis to GDS and the hand-off views with ``make finish views``, then one whole
``signoff run`` with ``--record`` and the project's own checks on the routed chip. It is the first run in which
every stage comes from the committed flow in one pass; runs real9 to real12 each took an earlier run's database.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result (OpenROAD, slow corner for setup, fast for hold)
   * - synthesis
     - 4 min
     - 63,163 cells, 946,803 um\ :sup:`2`
   * - floorplan, scan, power grid
     - 1 min
     - die 3638 x 2046 um, core 2917.92 x 1323.00 um, 350 rows; eight chains; four rail vias left out where the grid's
       own via already joins ring and stripe
   * - placement
     - 12 min
     - WNS -0.25 ns, TNS -5.64 ns, ideal clocks
   * - clock tree and repair
     - 14 min
     - WNS -0.34 ns, TNS -2.76 ns, hold +0.04 ns
   * - global route, repair_design, hold repair, antenna diodes
     - 13 min
     - WNS -1.30 ns, TNS -303.5 ns, hold -0.14 ns, overflow 0
   * - detailed route, two antenna rounds
     - 33 min
     - 0 router violations; OpenROAD's extraction: WNS -2.21 ns, TNS -94.5 ns, hold -0.18 ns
   * - ECO
     - 26 min
     - see below; WNS -0.78 ns, TNS -9.50 ns on OpenROAD's nominal extraction
   * - finish (fill, seal ring, GDS), views
     - 12 min
     - utilization 0.556 after routing

The ECO put a ``sg13g2_buf_8`` behind 24 nets that missed slew or capacitance on the first route's wires and behind
13 of 1,215 heavy nets on failing paths, a delay cell on each of the 21 core registers that capture another clock
domain and on each of the 165 scan links between domains, raised the datapath reset tree's 1,495 buffers to
``sg13g2_buf_4``, sized 153 cells for setup, put 47 hold buffers on 256 endpoints, and routed 3,142 nets again (the
core clock's three trunk nets among them). The router ended with 0 violations and two antenna rounds.

Sign-off of real13
------------------

``signoff run signoff/kencur_dfe.toml -j 12 --record``, every check, on real13's database, GDS and synthesized
netlist. The figures are sign-off's own, on its own extraction. Its verdict was SIGNOFF FAIL: 25 checks passed,
slack, electrical and routing open, drc failed (below).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, placement, bench, structure, antenna, crossings, equiv, grid, parasitics, corners,
       coverage, exceptions, clocks, constrained, sdc, macros, gatesim, power, mutants, ir, rtl, lvs, goals
     - pass
   * - slack
     - open: setup -1.027 ns at the slow corner in func and in bist, 404 of 19,792 endpoints, -57.46 ns in all;
       scan-mode hold -0.025 ns at the fast corner, 8 of 29,039 endpoints: SCE pins fed by ``scan_en``
       (``core.weights.count[3]`` worst) and the SPI port's write data into ``core.registers.write_data_held``;
       recovery and removal met in every mode
   * - electrical
     - open: 16 slew and 31 capacitance misses at the slow corner, 13 and 3 capacitance misses at the typical and
       fast corners
   * - routing
     - open: the 43 signal ports on their bond pads' TopMetal2 (the limit listed in ``signoff/pending``)
   * - drc
     - no counted marker in the kit's main, front-end, density and wells decks and its extra decks 0 to 5, in 88
       minutes; 837 Pad.fR markers where the kit's bond pad meets its I/O cell are noted and not counted. The item
       failed only because ``signoff/pending`` still listed drc, with nothing failing under the row. With the row
       gone, ``signoff run --only drc`` on the same GDS passed, 3 of 3 items, in 98 minutes

Worst slack by mode and corner, over every path group, from sign-off's reports:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func, bist
     - slow
     - -1.027
     - +0.212
   * - func, bist
     - typical
     - +2.001
     - +0.119
   * - func, bist
     - fast
     - +3.738
     - +0.039
   * - scan
     - slow
     - +3.654
     - +0.165
   * - scan
     - typical
     - +4.255
     - +0.052
   * - scan
     - fast
     - +4.574
     - -0.025

Static IR drop at the workload's peak is 0.82% on VDD and 0.85% on VSS (``ir``). ``make em-check`` on sign-off's
currents finds the worst supply segment at 34.5% of the technology LEF's DC limit (VDD, Metal1) and the worst via at
3.0% per cut (83.1% by area of cut, Via1 to Via4). ``make final-check`` reads a utilization of 0.556 (1,287,836
um\ :sup:`2` in 76,287 cells and 858,767 um\ :sup:`2` in 10 macros over a core of 3,860,408 um\ :sup:`2`), both supplies
entering only at their six pads, and the trunk rule on all three trunk nets; it fails on the trunk's layers: the net
from the pad to the root has 42.0 of 1,301.1 um on Metal4 and Metal5, the root's 3.8 um stub none, and the first
buffer net 495.1 of 511.8 um, with two segments over 2 um below Metal4. The detailed router is not held to a net's
layers, and routing the three nets again in the ECO did not change that.

The reset check, the BIST check on good memories (2,571 cycles from ``bist_en`` to ``bist_done``), the planted
fault check (``bist_fail`` raised for a stuck bit in ``coef_2``) and the scan shift through all eight chains
(1,155 to 1,157 cells each) passed on real13's final netlist and database, and ``flow/route_opens.py`` found no open
clock net after the detailed route and after the ECO.

Power integrity of real13
-------------------------

``make em-check power-report POWER_RUN=real13``, with ``SIGNOFF_OUT`` and ``FINAL_ODB`` set to real13's sign-off
output and routed database, gave the figures below. In run real13 the ``[power]`` table named the workload alone,
with no window, so the figures are the average over the whole 674 us workload and not the peak of a field-sync
re-estimation overlapping full-rate equalization. The peak figures of the later runs are in their own records
(run rc4 in ``runs/21_release_candidate_rc4.rst``).

.. list-table:: Power by group, typical corner, whole workload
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

.. list-table:: Static drop, whole workload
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

.. figure:: ir_drop_real13.png

   Static drop of run real13, VDD above VSS, at 10 um a pixel: the worst drop of the cell pins in each pixel, from
   dark blue (0 mV) to red (10.24 mV). White squares are the bond pads that feed the rail, grey areas hold no cell
   pin (the SRAM rows and the pad ring).

.. list-table:: Current of each core supply pad, whole workload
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

In sign-off's solution the west and east VDD pads and the west VSS pad deliver about 0.1 mA each, because the
power-grid stage of this run left out their straps' rail vias (mended in trial t28, ``runs/42_mended_design.rst``).
The east VSS pad, whose strap meets a TopVia2 of the grid at the crossing, carries 19.5 mA. The drop above is
therefore that of a grid fed by four VDD pads and five VSS pads, and the drop map shows the worst of VSS in the west
half. The pads' own current (the ``pads`` group) is not in the solution.

.. list-table:: Supply electromigration, worst item of each layer at the window's power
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

The sizes of the grid were first derived from these figures. The table gives each element's worst share at the
window's power of run real13 and the smallest size that keeps it under 60% at that power. The figures scale with the
peak's power: at run rc4's peak (208.7 mW, 1.58 times real13's average) the worst shares are 31.1% (south VDD strap)
and 38.5% (a Metal1 rail), so every element keeps a margin under 60% read per cut.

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

On these figures the top-metal straps and the TopVia2 arrays have a margin of three or more at peak. The Metal1 rails
and, read by area, the Via1 to Via4 stacks are the nearest to the limit, and both fall when the 90 um strap pitch is
made smaller.

Where setup is lost
-------------------

On the worst path, from ``core.matched_filter_a.operand_samples[2]`` to ``product_im1[24]``, the data take 7.05 ns
through about 40 cells of one 16 x 10 multiplier, and the capturing flop's clock arrives 0.92 ns before the
launching flop's (0.71 ns after reconvergence pessimism). Each flop sits 13 ``sg13g2_buf_16`` from the pad, about
2.7 ns, and the two branches part after the fifth buffer, so 8 buffers on each side are not shared and carry both
the difference of their wires and the 5% derate. Without that skew the path would miss by about 0.3 ns.

Read in OpenROAD on real13's final database with sign-off's slow SPEF (early arrival, derates on), the core clock
reaches its 8,728 flops between 1.99 and 3.27 ns. Inside one unit the spread is up to 0.90 ns (correlator A), 0.82
ns in matched filter A and 0.72 ns in the weight generator, against 0.21 ns in the equalizer. In matched filter A
the products and the accumulator sit at 2.39 to 2.45 ns, while the collar of its tap SRAM, its read tags and part of
``operand_samples`` sit at 2.86 to 3.00 ns, and the worst path starts there.

The late branch is the one that crosses the SRAM rows. Its buffer ``clkbuf_5_13_0`` stands at (1339, 1270) um,
above correlator A's lag SRAM (y 1118 to 1237 um), and drives ``clkbuf_6_27_0`` at (1415, 1006), below matched
filter A's tap SRAM (y 1034 to 1098): 264 um apart in y, but the net is 1,642 um long. The SRAMs block Metal1 to
Metal4, and Metal4 is the clock's only vertical layer, so the net goes round the end of the SRAM row. At sign-off it carries
398 fF, and the stage through the buffer at its end takes 0.51 ns, where the matching stage of the capturing
branch takes 0.12. The tree builder keeps its buffers off the
macros (CTS-0201, 10 blockages) but judges its wires as if they could cross them.

Of the 500 worst setup endpoints on OpenROAD's extraction after the ECO, 50 fail: 15 in matched filter A, 8 in
matched filter B, 14 in the equalizer, 10 in the acquisition's timing loop and 3 in the correlators. The ECO read
the kit's nominal extraction, while sign-off reads the slow corner with 1.12 times its capacitance (``*C_UNIT 1.12
PF``): the same database with sign-off's SPEF gives sign-off's -1.027 ns and -57.46 ns in OpenROAD, against -0.78 ns
and -9.50 ns with the nominal one. Run real14 tried the ECO on those scaled copies (below).

The electrical misses lie on nets that the ECO routed again after its drive buffers had been chosen on the first
route's wires (``core.weights.c2609/A1``, 2.94 ns against 2.51; ``core.correlator_a.statistics.noise_power[1]``,
454 fF against 300).

Run real14: the ECO on sign-off's scaled extraction
---------------------------------------------------

Commit 0cf6613 made the ECO read two scaled copies of each extraction, with ``*C_UNIT`` at 1.12 PF for the slow
corner and 0.88 PF for the fast, as sign-off reads them. Run real14 repeated the ECO, finish and views on real13's
routed database with it (8 threads), and ``signoff run --only`` every check but drc, bench, coverage and mutants.

.. list-table::
   :header-rows: 1

   * - item
     - real13
     - real14
   * - setup endpoints failing before the ECO, on its own view
     - 424
     - 705
   * - strong buffers: routed violators / heavy nets on failing paths
     - 24 / 13
     - 44 / 35
   * - cells sized for setup, hold buffers
     - 153, 47
     - 373, 292
   * - setup, func and bist, slow corner (sign-off)
     - -1.027 ns, 404 endpoints, -57.46 ns
     - -1.135 ns, 307 endpoints, -58.11 ns
   * - scan-mode hold, fast corner (sign-off)
     - -0.025 ns, 8 endpoints
     - -0.033 ns, 5 endpoints
   * - slew / capacitance misses, slow corner (sign-off)
     - 16 / 31
     - 6 / 13
   * - clock slew at the typical corner (sign-off)
     - met
     - 298 ps at ``core.correlator_a.statistics.peak_lag[0]``
   * - largest move in the ECO's legalization
     - 246.5 um
     - 296.3 um

The ECO then saw what sign-off sees, and mended more of it, but its worst path got 0.11 ns slower, and the
legalization moved one sized-up correlator flop 296 um from its leaf buffer (the net to it now carries 348 fF of
wire), so that its clock pin has 298 ps of slew and its D pin 3.9 ns. real13's ECO moved a cell 246.5 um too, without
a failure there. The other checks of real14's run, lvs, rtl, gatesim, power and ir among them, passed.
Commit 56fe4fa takes the scaling out again, so the committed flow is real13's; it returns together
with a bound on how far the ECO's legalization may move a resized cell.

Trial t1: synthesis without Booth encoding
------------------------------------------

Yosys's ``booth`` pass had been on since the first flow. A unit synthesis of the matched filter without it, timed
with no wires, read 1.22 ns of slack against 0.61 with it, for 12% more area in the unit. Trial t1 took the whole
chip without it from synthesis to global route on 3 threads, from a copy of commit 197d51a that was not committed:

.. list-table::
   :header-rows: 1

   * - stage
     - real13
     - t1
   * - cells after synthesis
     - 63,163
     - 66,657
   * - die height (from the utilization)
     - 2046 um
     - 2069 um
   * - placement, WNS / TNS
     - -0.25 / -5.64 ns
     - -0.09 / -0.45 ns
   * - clock tree, WNS / TNS
     - -0.34 / -2.76 ns
     - -0.19 / -0.46 ns
   * - global route
     - overflow 0
     - overflow 88 in correlator channel A and beside the coefficient SRAMs; stopped (GRT-0116)
   * - global route with ``-allow_congestion``, after repair, WNS / TNS / hold
     - -1.30 / -303.5 / -0.14 ns
     - -1.23 / -371.1 / -0.44 ns

The matched filter's product path gained about 0.25 ns at global route, but the worst path moved to the
acquisition's segment sync, and the total slack got worse. Booth encoding stays. Since real13's worst path would
miss by about 0.3 ns without the clock tree's spread, the tree is the next place to look.

Trial t2: clock wires over the SRAMs
------------------------------------

To test that reading, trial t2 ran real13's global-route stage on its clock-tree database with the clock layers
widened from Metal4-Metal5 to Metal4-TopMetal1, whose vertical tracks pass over the SRAMs (6 threads, from a copy of
commit 51d8852 with only ``route.clock_layers`` changed, not committed):

.. list-table::
   :header-rows: 1

   * - global route
     - real13
     - t2
   * - first estimate, WNS / hold
     - -2.43 / -0.34 ns
     - -1.12 / -0.06 ns
   * - after repair_design and hold repair, WNS / TNS / hold
     - -1.30 / -303.5 / -0.14 ns
     - -1.12 / -296.5 / +0.05 ns
   * - overflow, area
     - 0, 2,124,041 um\ :sup:`2`
     - 0, 2,111,376 um\ :sup:`2`

The clock's crossings of the SRAM rows cost about 0.2 ns of setup at global route and most of its hold misses (-0.34 against -0.06 ns before repair). The
specification keeps signals, clocks among them, on Metal1 to Metal5 (``[routing] top_layer``), so TopMetal1 is not a
way out; the tree has to be built so that no branch crosses an SRAM row, from the column gaps between them.

Not run
-------

real14's sign-off left out drc, bench, coverage and mutants (the RTL is that of real13, whose run passed the last
three). t1 was stopped after global route and t2 ran global route only; neither is in the committed flow.
