Run rc4: commit df14509 from an empty build folder, the record, and release 1.0
=============================================================================

Run rc4 cloned commit df14509 into a new folder and ran ``make signoff FLOW_THREADS=8`` with an empty build folder:
synthesis to GDS, the hand-off views (``make views``), the whole sign-off run (``signoff run -j 14``, 1 h 47 min,
drc 6,407 s of it) and the project's own checks on the final netlist and database. The flow took 1 h 56 min from
the start to the GDS and 2 h to the views. Verdict of the sign-off run: **SIGNOFF FAIL**, 20 checks passed; failed routing, antenna,
drc, parasitics and record; open slack, clocks, electrical and goals.

The record (``runs/signoff.csv``) held run real13's figures. It was renewed from rc4's build in three runs of their
own, ``signoff run --record --only`` size, design, exceptions, slack, power and routing; then placement and
constrained; then bench (the last added the peak window's two bench figures, which rc4's record check found
missing). Commits a1b66f1 and 9f038a2 carry the file and nothing else, so their flow inputs are those of df14509.
The release run, ``signoff run signoff/kencur_dfe.toml --release -j 8 --out build/signoff/release``, ran on a clean
checkout of 9f038a2 with its build folder linked to rc4's; its verdict is in ``runs/22_release_1_0.rst``.

Stages (slow corner, the flow's own extraction from detailed route on)
----------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - notes
   * - synthesis
     -
     -
     -
     - 74,366 cells, as run rc2 (same RTL)
   * - placement
     - -0.06
     - -0.33
     -
     - 52% utilization; die 3,638 x 2,235 um, core 2,917.92 x 1,512.00 um
   * - clock tree
     - -0.18
     - -0.47
     - +0.05
     - 55%
   * - global route
     - -1.74
     - -99.79
     - -0.03
     - overflow 0
   * - detailed route
     - -3.73
     - -44.23
     - -0.08
     - 0 router violations, no open clock net; figures equal to rc2's
   * - ECO
     - -0.93
     - -7.29
     - -0.25
     - 2,155 resized and 550 new cells (31 resizes taken back, 19 new cells beyond the bound, largest move
       128.7 um); 0 cells against their rows; 7,123 nets routed again; three antenna rounds (157, 15 and 3
       diodes); 0 router violations; 103 slew, capacitance and fanout misses on the flow's extraction
   * - sign-off
     - -0.926
     - -7.29
     - -0.012
     - func and bist setup at the slow corner, 57 of 25,723 endpoints; hold in scan mode at the fast corner

Setup at the other corners: typical +2.302 ns, fast +4.095 (func and bist); scan mode slow +3.044, typical +3.940,
fast +4.399. Hold: func and bist slow +0.023, typical +0.066, fast +0.016; scan slow +0.023, typical +0.015, fast
-0.012 ns on 4 endpoints.

Run rc2 reached -5.158 ns on the same detailed route (its figures are equal to rc4's at every stage up to there).
The difference is in the ECO's reroute. In rc4 seven nets came out of the ECO 1.39 to 1.81 mm longer than detailed
route had them (``core.window_b_offset[0]`` 492 to 2,301 um), none on the worst paths, where rc2's 13 detours
(``net9912`` 623 to 2,692 um) lay on them. The incremental global route of the ECO gives these detours, and which
nets take them changes from run to run (see below). Trial rc3 ran the ECO of this same commit on rc2's detailed route
at 8 threads and read -4.14 ns: the stages up to detailed route repeat their figures, the ECO's reroute does not.

What failed, and why
--------------------

**Setup, -0.926 ns, 57 endpoints.** The worst path runs inside the weight generator, from ``core.weights.step[1]``
to ``core.weights.operand_y[15]``, through an ``and3_1`` (``core.weights.c1755``) that drives a 1,044 um net of
255 fF with a 1.6 ns slew, and an ``o21ai_1`` that drives 83 fF with 1.26 ns. Neither net was rerouted by the ECO:
the weight generator's cells are spread over both sides of a macro row, and the ECO's sizing did not reach them.

**Scan-mode hold, -0.012 ns, 4 endpoints.** The capture FIFO's Gray read pointer into the ``SCD`` pin of its
synchronizer's first stage, behind the one delay cell that the ECO gives each scan link between clock domains.

**Antenna.** ``net11816`` at ratio 211.37 against 200 on Metal3 (the BIST address into a correlator store's
collar): the ECO's third and last antenna round still placed 3 diodes and left this net.

**Routing and drc at the core clock trunk's pad end.** A Via2 cut short at ``pad_core_clk.kit_cell``
(2028.975, 1915.300) um, and Metal5 minimum-area markers (routing's Min_Area, drc's M5.d) there and at the root
buffer's pin (2034.96, 1862.62) um. The trunk's via stack stood on the pad's pin inside the pad, whose LEF
obstructs Metal2 and Via2 over the whole cell, and where the Metal4 column stands on a pin's own x, the stack's
Via4 left a Metal5 landing of its own under the minimum area.

**drc TM2.b** at (335.00, 883.94) um: the west VDD pad's TopMetal2 strap ends 1.88 um below a TopMetal2 stripe of
the same net (the rule asks 2.0 um).

**Parasitics.** ``net5172`` (``fanout5172``, a ``buf_1`` in the equalizer, eight loads within 20 um) is extracted
in two pieces: the driver's pin to one node, and the eight loads to another, with no resistor between them. ``lvs``
finds the net whole in the GDS, so the wiring joins through a pin shape that the extraction does not take as a
conductor; not yet mended.

**Electrical.** 32 slew misses (worst 2.872 ns at ``core.registers.c547/B``) and 21 capacitance misses (446.5 fF at
``core.correlator_b.statistics.window_clamps[0]``) at the slow corner.

**Clocks.** Scan-mode port register skew 1.323 ns against 1.2 at ``core.capture_a.quadrature[0]/CLK``; clock slew
111.8 ps (met). ``make clock-skew`` on sign-off's slow SPEF: arrivals up to 2.847 ns (target 2.60), chip skew 0.614 ns
(target 0.50), and six units over 0.20 ns inside (``core.weights`` 0.580, ``core.delay_line_b`` 0.357,
``core.matched_filter_a`` 0.305, ``core.equalizer`` 0.275, ``core.matched_filter_b`` 0.243, ``core.combiner``
0.200).

**Goals.** Die 8,130,930 um2 against the outline goal of 7,450,000 (``signoff/pending``).

**Record.** The record check found the peak window's bench figures missing from the renewed file; 9f038a2 adds them.

What passed
-----------

Sign-off: design, bench (17 of 17), coverage, mutants, gatesim (24 of 24), size, equiv, rtl, structure, crossings,
placement, macros, grid (0 supply pins cut off), power, ir, lvs (26 of 26: 241,452 instances, 90,026 nets and 47
ports compared, 0 opens, 0 shorts), corners, sdc, constrained, exceptions.

- Power in the peak window (475,716 to 573,578 ns of the workload), typical corner: 208.7 mW; SRAMs 42.96, clock
  64.41, logic 94.60 (registers 71.22, gates 23.38), pads 6.72 mW; leakage 0.024 mW.
- Static drop at that power: VDD 1.358% (16.30 mV), VSS 1.377% (16.50 mV), limit 1.6%; at 1.25 times peak 1.698% and
  1.722%, limit 2% (``make power-report``).
- Supply EM at peak (``make em-check``): worst VDD 31.1% (TopMetal2, 49.74 mA in a 10 um strap), worst VSS 38.5%
  (Metal1 rail), limit 60%; vias at most 15.1% per cut (VSS TopVia2).
- Own checks: four-state reset on the final netlist; at-speed BIST of all ten SRAMs (2,571 cycles from ``bist_en`` to
  ``bist_done``) and a planted fault in each; scan shift of 1,783 cycles at 40 ns through all eight chains (lengths
  1,523 and 7 x 1,527); pads against the pad order sheet (65 of 65, 7 of 7 items); trunk and supply entry
  (``final-check``: pad net 64.7 of 64.7 um and root net 3,594.0 of 3,594.0 um on Metal4 and Metal5); signal
  layers (``layer-check``: no signal or clock wire or via above Metal5 on 89,094 nets).

Power integrity at the peak window
----------------------------------

``make em-check power-report`` read rc4's sign-off output and final database. The tables below are
``build/emcheck/power/power_integrity.txt`` of that run. The window is the workload's peak, 475,716 to 573,578 ns,
where a field-sync re-estimation in both branches overlaps full-rate equalization (``bench_peak_start_ns`` and
``bench_peak_end_ns``).

.. list-table:: Power by group, typical corner, peak window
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

.. list-table:: Static drop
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

.. figure:: ir_drop_rc4.png

   Static drop of run rc4 at peak, VDD above VSS, at 10 um a pixel: the worst drop of the cell pins in each pixel,
   from dark blue (0 mV) to red (16.53 mV). White squares are the bond pads that feed the rail.

.. list-table:: Current of each core supply pad at peak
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
pads and the west VSS pad carry under 1% each in the solution. The power-grid stage of this run left out the rail via
of the west VDD, east VDD and west VSS pads, because it took the follow-pin via stacks under the west and east ring
sides for a TopVia2 already in place (mended in trial t28, ``runs/42_mended_design.rst``), and the west VDD strap
ended 1.88 um short of its TopMetal2 stripe (drc TM2.b above). The drop and EM figures of this run are therefore
those of a grid fed by four VDD and five VSS pads.

.. list-table:: Supply EM at peak, worst item of each layer (limit 60% of the LEF's DC limit)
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
Via1 to Via4 stacks 56.8% (VDD) and 63.7% (VSS).

The ECO's reroute
-----------------

``flow/eco.tcl`` now logs the length of each rerouted net's guides against its guides at detailed route. On rc4's
detailed route, run again at other thread counts (trials of the ECO up to its first global route, in a build folder
of their own):

.. list-table::
   :header-rows: 1

   * - trial
     - nets whose guides grew by over 500 um
     - most
   * - 3 threads, as committed
     - 4 (44 over 200 um)
     - ``core.peak_b_lag[0]`` 979 to 3,082 um
   * - 3 threads, one full global route after the repair (``ECO_GROUTE=full``)
     - 4 (18 over 200 um)
     - ``net3695`` 871 to 2,347 um
   * - 6 threads, as committed (trunk change of this record's follow-up)
     - 26
     - ``core.cfg_window_threshold[1]`` 958 to 3,305 um
   * - 3 threads, a net whose pins all lie in its earlier guides keeps them where the new ones are 200 um longer
     - 9 of 11 kept (29 with a pin outside)
     - ``core.peak_b_lag[0]`` 979 to 2,930 um

The guides of the nets routed again grow in the first incremental global route and stay so through the antenna
rounds; the detailed router follows them. Which nets take the detour changes with the thread count. Keeping the
earlier guides mends few of them, since most detoured nets have a new or moved pin.
