Run rc2: a clean rebuild of commit 47d3510 through the whole sign-off
=====================================================================

Run rc2 built commit 47d3510 from an empty build folder with ``make signoff FLOW_THREADS=8`` (stages synthesis to
detailed route from commit 61ae3e8, whose flow inputs are the same; the later commit adds bench cases and documents
only). It reached a GDS, the hand-off views, the whole sign-off run (``signoff run -j 14``, 1 h 41 min, drc the
longest item) and the project's own checks. Verdict: **SIGNOFF FAIL**, 18 checks passed; failed grid, routing, ir,
drc, lvs, parasitics and record; open slack, clocks, electrical and goals.

The run is not a release candidate. Its ECO left 377 cells flipped against their rows, which causes the grid, lvs,
ir and most drc failures (below); commit 70e2cb7 mends the ECO. The intended release run (``signoff run --release``
on this build) was refused at once, because ``--release`` and ``--record`` may not be given together
("CI and releases compare figures with the record; write it in a run of your own"), and there was no time left for
another two-hour run. No release is made from rc2.

Stages
------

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
     - 74,366 cells, 12,212 flops (cells by unit in ``build/flow/cells_by_unit.txt``: equalizer 17,485, correlators
       8,783 and 8,358, matched filters 7,371 and 7,379, acquisition 4,743, combiner 1,538, delay lines 1,110 each)
   * - floorplan
     -
     -
     -
     - die 3,638 x 2,235 um, core 2,917.92 x 1,512.00 um, 400 rows; standard cells 1,173,102 um\ :sup:`2` plus
       177,260 for scan over 12,212 flops
   * - placement
     - -0.06
     - -0.33
     -
     - 52% utilization
   * - clock tree
     - -0.18
     - -0.47
     - +0.05
     - 55%; setup skew at the estimate: core_clk 1.54 ns (``core.weights.state[1]`` against the weight generator's
       clock gate), adc_clk 1.26, spi_sclk 0.28
   * - global route
     - -1.74
     - -99.8
     - -0.03
     - overflow 0, as run cc3 and run rc1 (an earlier, lost build of the same inputs) read
   * - detailed route
     - -3.73
     - -44.2
     - -0.08
     - 0 router violations, no open clock net; the flow's nominal extraction
   * - ECO
     - -5.16
     - -66.6
     - -0.26
     - repair on the scaled extraction reached -0.635 ns; after legalization and the reroute of 7,062 nets the
       stage read -5.16 (both the flow's nominal extraction)
   * - sign-off
     - -5.158
     - -66.58
     - -0.012
     - func and bist setup at the slow corner, 114 of 25,723 endpoints; hold in scan mode at the fast corner

What failed, and why
--------------------

**Cells flipped against their rows (grid, lvs, ir, drc).** ``grid`` found 1,377 VDD and 1,377 VSS pins cut off,
``lvs`` one VDD-to-VSS short at ``c0``, ``routing`` one VDD-to-VSS short on Metal1, ``ir`` could not run ("VDD is
not in one piece"), and ``drc`` counted 15,890 markers, nearly all well and implant rules (NW.a to NW.f, pSD.a to
pSD.l, Cnt.g1, NBL.e) in the correlator channels between the SRAM rows. A scan of the databases
(``flow/row_orientation.tcl``) finds 0 cells against their row's orientation after placement, clock tree and
detailed route, and 377 after the ECO, 296 of them in the correlators: the ECO's bounded legalization sends a cell
that gave way back to its earlier place by location alone, while ``detailed_placement`` had flipped it for the row it
had moved to. Commit 70e2cb7 keeps each saved place's orientation with it and stops the stage if any cell stands
against its row; ``make row_orientation_bad`` shows the check failing on a flipped cell. The EM check and the power
report also stopped, since ``ir`` wrote no currents.

**Setup, -5.158 ns.** The ECO's reroute of the nets it touched gave 13 nets detours of 1.4 to 2.2 mm: for example
``net9912`` (``rebuffer9912``, a ``buf_1`` after ``core.weights.branch_a``) grew from 622.6 to 2,692.1 um and
``_60661_`` (a ``nand3_1`` in the weight generator) from 306.2 to 2,001.9 um, with slews of 6.6 ns. The same nets
stood at their detailed route's length before the ECO, so the cause is the ECO's incremental global route, not the
placement. The remaining failing paths are the weight generator's pair select (``core.weights.state`` to
``core.weights.pair``) and ``core.derotator_a`` into the correlator store, 1.0 to 1.6 ns short at detailed route.
Not yet tried: routing the touched nets on the guides of the full global route, and a second electrical round on
the rerouted wires.

**Electrical.** 54 slew and 30 capacitance misses at the slow corner, worst 6.604 ns at ``core.weights.c5368/B1``
and 524.7 fF at ``core.correlator_a.statistics.window_clamps[2]``: the detoured nets above.

**Routing.** Besides the short above: one Cut_Short on Via2 where the core clock's pad net meets
``pad_core_clk.kit_cell`` at (2028.975, 1915.300) um, and two Metal5 minimum-area markers at the two ends of the
trunk wiring (the same places in ``drc``'s M5.d); ``top_layer`` counts the 43 signal ports' bond pads, as before
(``signoff/pending``). One TopMetal2 spacing marker (TM2.b) at (335.00, 883.94) um, on the west pad row. Not yet
analysed.

**Parasitics.** ``net5172`` has no or partial parasitics at all three corners: a net left open or partly unrouted,
not yet found in the ECO's log.

**Scan-mode hold**, -0.012 ns at the fast corner on 4 endpoints: the capture FIFO's Gray read pointer into the
``SCD`` pin of its synchronizer's first stage, the scan path, which the ECO's crossing delay cells (on the ``D``
side) do not cover.

**Clocks.** Scan-mode port register skew 1.323 ns against 1.2 at ``core.capture_a.quadrature[0]/CLK``; clock slew
met (105.7 ps).

**Record.** The figures in ``runs/signoff.csv`` are those of run real13; ``--record`` was not run on rc2 (see
above).

What passed
-----------

Sign-off: design, size, structure, placement, equiv, antenna, bench (17 of 17), crossings, corners, coverage (lines
98.0%, branches 97.2%), exceptions, constrained, sdc, power (208.7 mW in the peak window at the typical corner:
SRAMs 43.0, clock 64.4, pads 6.7), macros, gatesim (24 of 24), mutants (27 of 30, 18 of 20 in control), rtl.
Own checks on the final netlist and database: the four-state reset check, at-speed BIST of every SRAM and a
planted fault in each of the ten, the scan shift through all eight chains, the pad sheet against the database
(7 of 7), the trunk and supply entry (``final-check``, 7 of 7: pad net 64.7 of 64.7 um and root net 3,594.0 of
3,594.0 um on Metal4 and Metal5), and ``layer-check`` (no signal or clock wire or via above Metal5 on 89,094 routed
nets). ``eye-check``: far_echo's slicer error after the first training is 53.75, the listed miss, and pre_echo's
39.86.

``clock-skew`` on sign-off's slow SPEF: core clock arrivals 2.243 to 2.867 ns after the pad over 11,686 flops, chip skew 0.624 ns (limit 0.50),
latest flop 2.867 ns (limit 2.60), and skew inside a unit over 0.20 ns in six units: ``core.weights`` 0.587,
``core.delay_line_b`` 0.356, ``core.matched_filter_a`` 0.303, ``core.equalizer`` 0.270, ``core.matched_filter_b``
0.241, ``core.combiner`` 0.200.

The pairing detector in this run's RTL
--------------------------------------

rc2 is the first run through the whole sign-off whose RTL carries the pairing detector of commit c31e4c1 and whose
bench plays the ``snr_step_slip`` case of commit 753a85f. Before that change ``snr_step`` failed with other stimulus
seeds. The first pairing window ends while the carrier loop still pulls in, and with most seeds it kept the wrong
pairing by a small margin (D at 0.8 to 1.5% of S in the seeds looked at, against the threshold of 1/64). The second
window then slipped the pairing inside the first field sync's PN511, and that field sync was accepted, so the store
held samples of both pairings. The estimate split between lags 64 and 65 at nearly equal power, the peak power fell
by a fifth, and the noise read five to seven times too high (seed 2 with 12 segments, branch A: peak 954 against
1,176, noise 112 against 17). The RTL agreed with the model on every lag word of every estimate, so the fault was in
the design.

Since c31e4c1 a slip leaves the pairing unsettled until the next window keeps it. With the same channel and 12
segments, seeds 2, 4, 5, 6, 7, 33 and 34 had this fault and then acquired at the second field sync. In the model
their slicer mean square, taken over blocks of 832 symbols, was 31 to 40 from the fourth block after acquisition to
the end of the stream. Seeds 1, 3, 8, 31 and 32 slip in the first window and were unchanged. ``snr_step_slip`` keeps
seed 2 as a case (33.3 on the bench at 753a85f). The ``relock`` case had the same fault at its first field sync with
seed 51 and was moved to seed 57, whose first window slips.
