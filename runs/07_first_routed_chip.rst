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
the second found 4 and placed 12.

Sign-off of real8
-----------------

``signoff run signoff/kencur_dfe.toml`` on real8's GDS and database (commit aeee3ef), 6 jobs, found, besides the
timing misses above:

- ``routing`` ``top_layer``: the 43 signal ports lie on their bond pads' TopMetal2, above the signal layers'
  Metal5. The signal wiring itself stays on Metal1 to Metal5.
- ``sdc``: the port budgets of the ADC, symbol and SPI buses counted from the registers' mean clock arrival, 1.42 ns
  after the pin's edge, where the specification gives them at the pins. The constraints now count them from the clock
  pad (commit after 5882d8c).
- ``slack`` in scan mode: chain 4 ends on the 20 falling-edge capture flops, so its scan output leaves half a
  period late and misses the tester's strobe by 7.5 ns at the slow corner. Moving a rising-edge flop behind them
  breaks the floorplan check's rule of one edge change per chain, so the cure is a lockup latch, not yet made.
- ``slack``, hold in every mode: 303 to 470 endpoints at up to -0.36 ns, most of them scan data pins of
  neighbouring flops whose clocks arrive apart once the tree is routed. A hold repair on the global route's
  parasitics (commit after 5882d8c) takes the worst from -0.34 to -0.14 ns at global route in a trial from the same
  placement.
- ``drc``: the kit's density deck finds 41 windows of 800 um below the 25% minimum on Metal2 to Metal5 (19.9 to
  23% in the core). The kit's metal fill keeps its spacing to every routed wire, which leaves too little in the
  densely routed core.

``lvs``, ``ir``, ``gatesim``, ``equiv``, ``crossings``, ``structure``, ``grid``, ``macros``, ``clocks``,
``constrained``, ``exceptions``, ``corners`` and ``parasitics`` passed.
