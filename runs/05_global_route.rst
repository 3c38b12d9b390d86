First global route
==================

Run real6 groute (``make -f flow/Makefile groute`` on real6's clock-tree database), 10 min 46 s at 8 threads.

Global routing converged with no overflow after 15 extra iterations. Of the capacity left by the layer adjustments
(0.65, 0.5, 0.15 and 0.15), Metal2 used 31.2%, Metal3 26.8%, Metal4 11.0% and Metal5 10.3%. Wire length was
5,457,348 um with 641,327 vias. Antenna repair placed 104 diodes and 72 jumpers and left no violation.

Timing on the global route's parasitics, before any repair::

   slow  setup WNS -6.37 ns   TNS -929.75 ns   hold -0.26 ns
   fast                                        hold -0.47 ns

Diagnosis
---------

The worst path runs from ``weights.state[2]`` to ``weights.pair[61]`` through a nand3_1 that drives 0.29 pF with a
3.9 ns slew. Its three pins lie 317 um apart vertically, one in branch A's correlator channel and two below the
``taps_a`` row, and its guides run 2.3 mm. Metal1 to Metal4 are blocked over the SRAM rows and Metal5 runs
horizontally, so a net between a correlator channel and the logic below the rows must pass through a 40 um column
gap or around the end of a column. 383 nets run more than 500 um beyond their pins' half perimeter (equalizer 29,
correlator B 21, correlator A 16, matched filter B 15), the longest 2.2 mm beyond. The congestion map shows the
highest demand at the column gaps and at the mouth of the strip between branch A and the coefficient stack
(``groute_congestion_real6.png``, guide demand against track capacity in 20 um bins).

A trial repair on this database (not in ``groute.tcl``) brought setup from -6.37 to -1.20 ns with 258 failing
endpoints, and hold at the fast corner to -0.33 ns, after which the incremental global route stopped with
congestion (GRT-0116).

Decision
--------

Detailed routing was not started. The cause is the floorplan: logic that serves the correlator channels is also
placed below the SRAM rows, and its nets must cross the rows. The next floorplan needs wider column gaps or channel
exits, and placement regions that keep each unit's logic on one side of its SRAM row.
