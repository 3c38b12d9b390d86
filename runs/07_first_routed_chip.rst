First routed chip
=================

Runs real8 and real9, 8 to 10 threads, on the RTL of commit ecded69 (frozen). real8 is the run of
``runs/06_channel_regions.rst`` taken on through detailed routing. real9 starts from real8's clock-tree database
with the global route of commit 5882d8c (``repair_design`` on the global route's parasitics, then a fresh global
route) and the antenna rounds of detailed routing.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - item
     - real8
     - real9
   * - setup WNS on the global route, slow corner, ns
     - -2.43
     - -1.47
   * - hold WNS on the global route, fast corner, ns
     - -0.34
     - -0.27
   * - buffers added by ``repair_design`` after global routing
     - none
     - 150 in 148 nets
   * - detailed routing, first pass, elapsed (10 and 8 threads)
     - 35 min
     - 44 min
   * - router violations after the first pass
     - 0
     - 0
   * - setup WNS / TNS, OpenROAD's extraction, ns
     - -5.31 / -452
     - -2.10 / -91.7
   * - hold WNS, ns
     - -0.41
     - -0.32
   * - antenna faults after the first pass (sign-off's check)
     - 12 nets
     - 19 (router's check)

In real8 the fanout buffers that placement sized drive the routed reset and BIST nets: one ``buf_1`` drives
0.46 pF with a 2.9 ns slew on the reset tree, and the BIST controller's ``o21ai_1`` drives 0.24 pF with 3.5 ns.
Sign-off found 496 slew and 180 capacitance misses at the slow corner and a recovery miss of 2.56 ns. real9's
``repair_design`` after global routing takes these out before detailed routing.

Antenna rounds of real9: the first found 19 faults and placed 26 diodes, and its detailed route took 21 minutes;
the second found 4 and placed 12, the third 2 and 3. After the third round OpenROAD's check finds no antenna fault
and the router no violation. Setup is then -2.10 ns (TNS -91.6 ns) and hold -0.32 ns on OpenROAD's extraction.

real9's global route demand (``groute_congestion.png``) peaks at 1.54 of capacity in 20 um bins, with 329 bins
above 1, most of them in the correlator channels, which hold their correlators at about 72% of the rows. The global
route itself has no overflow. The routed chip is ``final.png``.

The own checks ran on real9's routed database and final netlist: the reset check (every control output known for
600 cycles after reset), the BIST check (``bist_done`` after 2,571 cycles, ``bist_fail`` low) and its planted stuck
bit (``bist_fail`` high), and the scan shift through all eight chains (1,155 to 1,157 flops) passed.
``scripts/check_final.py`` found utilization 0.547 (1,252,406 um2 of cells in 74,750 instances and 858,767 um2 of
macros over 3,860,408 um2 of core) and the trunk's rule on its three nets, but only 24 of 1,009 um and 56 of 432 um
of the two longer trunk nets on Metal4 and Metal5: the rule sets width and spacing, and the routers were not held to
the clock layers.

Sign-off of real8
-----------------

``signoff run signoff/kencur_dfe.toml`` on real8's GDS and database (commit aeee3ef), 6 jobs, found, besides the
timing misses above:

- ``routing`` ``top_layer``: the 43 signal ports lie on their bond pads' TopMetal2, above the signal layers'
  Metal5. The signal wiring itself stays on Metal1 to Metal5.
- ``sdc``: the port budgets of the ADC, symbol and SPI buses counted from the registers' mean clock arrival, 1.42 ns
  after the pin's edge, where the specification gives them at the pins. The constraints now count them from the clock
  pad (commit ed6c31a).
- ``slack`` in scan mode: chain 4 ends on the 20 falling-edge capture flops, so its scan output leaves half a
  period late and misses the tester's strobe by 7.5 ns at the slow corner. Moving a rising-edge flop behind them
  breaks the floorplan check's rule of one edge change per chain, so the cure is a lockup latch, not yet made.
- ``slack``, hold in every mode: 303 to 470 endpoints at up to -0.36 ns, most of them scan data pins of
  neighbouring flops whose clocks arrive apart once the tree is routed. A hold repair on the global route's
  parasitics (commit ed6c31a) takes the worst from -0.34 to -0.14 ns at global route in a trial from the same
  placement, whose chain 4 ended on one more rising-edge flop.
- ``drc``: the kit's density deck finds 41 windows of 800 um below the 25% minimum on Metal2 to Metal5 (19.9 to
  23% in the core). The kit's metal fill keeps its spacing to every routed wire, which leaves too little in the
  densely routed core.

``lvs``, ``ir``, ``gatesim``, ``equiv``, ``crossings``, ``structure``, ``grid``, ``macros``, ``clocks``,
``constrained``, ``exceptions``, ``corners`` and ``parasitics`` passed.

Sign-off of real9
-----------------

``signoff run signoff/kencur_dfe.toml -j 12 --record`` on real9's database and GDS, with the constraints of commit
ed6c31a. Worst slack in ns, with the number of failing paths that the timer reports, on sign-off's own extraction:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func, bist
     - slow_1p08V_125C
     - -2.88 (562)
     - -1.72 (185)
   * - func, bist
     - typ_1p20V_25C
     - +1.25
     - -1.13 (293)
   * - func, bist
     - fast_1p32V_m40C
     - +3.53
     - -0.78 (424)
   * - scan
     - slow_1p08V_125C
     - +6.30
     - -2.68 (196)
   * - scan
     - typ_1p20V_25C
     - +8.35
     - -1.74 (339)
   * - scan
     - fast_1p32V_m40C
     - +8.97
     - -1.21 (768)

The worst hold paths run from the ADC data pins into the capture flops. Their budgets now count from the clock pad,
and the capture flops' clock arrives about 1.4 ns after it, but real9's hold repair counted from the registers' mean
arrival. Scan mode also has the output of chain 4 (-10.2 ns) and the removal of the reset synchronizer from
``rst_n`` (-1.35 ns). Recovery on the datapath reset tree is -1.25 ns at the slow corner (176 endpoints), against
-2.56 ns in real8.

Static IR drop at the workload's power is 7.5 mV (0.62%) on VDD and 8.3 mV (0.69%) on VSS, fed at the six core
supply pads of each rail, against 1.6%. ``make em-check`` on the run's currents finds the worst supply segment at
34.4% of the LEF's DC limit (a VDD Metal1 rail) and the worst via at 7.2% per cut (TopVia1); per area of cut the
Metal1 to Metal5 vias read up to 82.6%.

The sign-off's routing check found the first buffer net of the core clock tree, ``clknet_0_core.acquisition.clock``,
open between ``clkbuf_0`` and ``clkbuf_1_1_0``, with two Metal4 minimum-area faults on the same net. real8's single
detailed route had no open, so the antenna rounds, which route that net again under its non-default rule, left it
broken. The router's own count after the last round was 0, so the next run checks the trunk's connectivity after
each round.

lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement, antenna, macros, grid,
power, ir, corners, clocks, sdc, constrained and exceptions passed.
