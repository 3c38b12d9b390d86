Channel regions
===============

Run real8 in ``build/flow8``, 8 threads, on the RTL of commit 944988c. Run real6 (``runs/05_global_route.rst``) had
placed weight generator logic in the correlator channels, so that its nets crossed the SRAM rows and missed timing
by 6 ns at global route. real8 changes the floorplan, and the clock tree stage splits any tree net with more than
eight loads (the ``spi_sclk`` root drove 16 in real6; in real8 none needed it):

- synthesis names every cell after its unit before flattening (``core.correlator_a.c123``), so that a unit's cells
  can be found in the flat netlist;
- each channel between facing SRAMs is a placement region: a correlator channel takes its whole correlator with both
  SRAM collars, a coefficient channel the collars of its two SRAMs, and no other cell may enter;
- the regions serve global placement only and are removed after it;
- the correlator channel is 310 um (225 before), so that its correlator fills about 70% of the rows.

The floorplan stage reports::

   region channel_correlator_b 784.5 x 270.0 um, 8318 cells, 125206 um2 (59% before scan)
   region channel_correlator_a 784.5 x 270.0 um, 8324 cells, 125449 um2 (59% before scan)
   region channel_coef_0_coef_1 702.8 x 59.9 um, 354 cells, 8114 um2 (19% before scan)
   region channel_coef_2_coef_3 702.8 x 59.9 um, 354 cells, 8114 um2 (19% before scan)

and global placement (``GPL-0019``) gives 72.5% in each correlator region after scan and 38.4% outside the regions.
After placement 20 to 28 cells of each correlator lie partly over their region's edge, and none of a coefficient
region.

.. list-table::
   :header-rows: 1

   * - item
     - real6
     - real8
   * - placed WNS / TNS, slow corner, ns
     - -0.41 / -4.88
     - -0.25 / -5.64
   * - after the clock tree and repair, setup WNS / TNS, ns
     - -0.40 / -2.02
     - -0.34 / -2.76
   * - after the clock tree, hold WNS, fast corner, ns
     - +0.05
     - +0.04
   * - global route overflow
     - 0
     - 0
   * - global route wire length, um
     - 5,457,348
     - 5,616,806
   * - setup WNS on the global route's parasitics, before repair, ns
     - -6.37
     - -2.29

At global route every long path reads about 1 ns worse than at placement (matched filter products -1.39 against
-0.29 after the tree). The worst path is inside the BIST controller, whose cells are spread towards the ten collars
it drives: one ``o21ai_1`` drives 0.24 pF with a 3.5 ns slew. No path crosses a SRAM row any more.

Repair at global route, with incremental routing after each change, was stopped after 20 minutes without finishing
its first step on 790 endpoints, and ``flow/groute.tcl`` no longer repairs timing. A scripted ECO stage on the same
database (``repair_design``, then sizing only in ``repair_timing``, inside ``global_route -start_incremental``) mended
the BIST controller's slews (79 buffers in 63 nets, WNS -2.43 to -1.45 ns), and then stopped twice with::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (70, 111) usage=65535 limit=3400

the second time with the clock trunk's non-default rule taken off the nets. The usage figure is an unsigned count
that went below zero inside the global router. The ECO stage is therefore not part of the flow yet, and the routed
chip carries the setup misses of its global route.

Trials not taken
----------------

.. list-table::
   :header-rows: 1

   * - trial
     - placed WNS / TNS, ns
     - outcome
   * - correlator channel 370 um
     - -0.71 / -9.73
     - worse; the longer columns push the matched filters and the equalizer further apart
   * - ABC delay target at 60% of the period (75% kept)
     - not placed
     - 63,264 cells against 63,163 and the same area, so no gain to expect
   * - update product of the feedforward filter formed in two halves added in the next cycle
     - -0.80 / -25.1
     - the next cycle's add, shift and rounding missed by 0.89 ns; the change was not kept

The remaining placed misses are three multiply paths, each a 16-bit operand times a 10 to 13-bit one in one cycle
into a scan flop whose setup is 0.32 to 0.49 ns at the slow corner::

   equalizer feedforward operand_b -> update_product       -0.25
   matched_filter_a operand_samples -> product_im1          -0.23
   matched_filter_b operand_samples -> product_im0          -0.17
