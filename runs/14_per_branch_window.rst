Per-branch windows: cells and placement
=======================================

The per-branch matched-filter windows of design review S2 (findings W1 to W10) add a window search to each
correlator, the window control to the weight generator, a ``branch_delay`` line of 32 x 14 bits behind each matched
filter and 16 more slots of tags to the combiner. Run w1 synthesized and placed the change with the committed flow
on 4 threads, in a build folder of its own, against run real13 of commit 3c5460d as the reference.

Synthesis
---------

``make synth`` of commit 3c5460d gives the same 63,163 cells as real13. With the change (commit 796f59f, the delay
line's registered output included) it gives 68,621 cells and 10,818 flops, 5,458 cells and 1,424 flops more.

.. list-table:: Cells by unit (``build/flow/cells_by_unit.txt``)
   :header-rows: 1

   * - unit
     - cells before
     - cells after
     - flops before
     - flops after
   * - ``sync_correlator`` A, B
     - 7,596, 7,590
     - 8,736, 8,443
     - 902 each
     - 1,000 each
   * - ``weight_generator``
     - 5,643
     - 6,360
     - 600
     - 692
   * - ``branch_delay`` A, B
     - 0
     - 1,110 each
     - 0
     - 462 each
   * - ``branch_combiner``
     - 938
     - 1,538
     - 182
     - 390
   * - ``register_file``
     - 843
     - 917
     - 153
     - 157
   * - ``dfe_core`` itself (swap indexes)
     - 4
     - 70
     - 0
     - 0
   * - every other unit
     - 40,549
     - 40,337
     - 6,655
     - 6,655
   * - total
     - 63,163
     - 68,621
     - 9,394
     - 10,818

After the merge with the pipelined matched-filter and feedforward products, the same comparison gives 63,723 cells
for main (commit 57ad579) and 69,184 with the per-branch windows, 5,461 more: correlators +1,128 and +569, weight
generator +835, delay lines 1,110 each, combiner +600, register file +74.

The delay lines take 2,220 cells with 924 flops, where W10 estimated about 1,400 (1,024 flops at 16 bits and 350
cells of multiplexers), since the 33-way multiplexers came out larger. The correlators grow by about 1,000 cells
each for 98 flops of the window search (the range's peak and its threshold, the chosen lag, the offset, the window
start and the clamp count) and their comparators. The size stays under the specification's 96,000.

Placement
---------

``make place`` of commit 25ab04b, before the delay line's output register:

.. code-block:: text

   die 3638.00 x 2133.00 um
   core 2917.92 x 1409.94 um at (360.00, 362.88), 373 rows
   standard cells 1050697 um2, scan growth 154500 um2 over 10644 flops, at placement 1277509 um2
   height from utilization 1407.9 um, from the coefficient stack 887.9 um
   region channel_correlator_b 784.5 x 270.0 um, 9171 cells, 136534 um2 (64% before scan)
   region channel_correlator_a 784.5 x 270.0 um, 9464 cells, 137822 um2 (65% before scan)
   worst slack max -0.85
   tns max -21.43

.. list-table::
   :header-rows: 1

   * - figure
     - real13 (3c5460d flow)
     - w1 (25ab04b)
   * - die
     - 3638 x 2046 um, 7,443,348 um\ :sup:`2`
     - 3638 x 2133 um, 7,759,854 um\ :sup:`2`
   * - core height
     - 1,323.0 um
     - 1,409.9 um
   * - correlator channels before scan
     - 59%
     - 64%, 65%
   * - WNS, TNS at placement
     - -0.25 ns, -5.64 ns
     - -0.85 ns, -21.43 ns (796f59f: -0.46 ns, -2.92 ns)

The core grows by 87 um, more than the 50 um that W10 derived, because the correlators grew as well. The die area
is 4.2% over the outline of 7,450,000 um\ :sup:`2` fixed at RTL freeze, which is a goal of the specification's
limits, so the miss stands in ``signoff/pending``.

The worst paths at placement were the matched filter's multipliers, as before, at -0.85 ns, and a new path from the
delay select of branch B through the line's 33-way multiplexer, a long wire to the combiner, the sum and its
saturation into u, at -0.77 ns. The delay line now registers its selected output in every cycle (commit 796f59f), so
the sum starts from a flop. Placed again at that commit, with the same outline and regions, the worst path is the
matched filter's multiplier again, and no path of the delay lines, the combiner or the weight generator is among the
70 worst endpoints:

.. code-block:: text

   standard cells 1052069 um2, scan growth 154906 um2 over 10672 flops, at placement 1279394 um2
   Design area 2142990 um^2 52% utilization.
   worst slack max -0.46
   tns max -2.92

The writes into the correlators' span and lag memories show -0.69 ns at placement, as in real13, with ideal clocks
before the tree taps the memory clocks early.

After the merge
---------------

Run w2 repeats synthesis and placement after the merge with the pipelined products and the new clock tree flow, with
the window starts of the weight generator registered (commit of this record). Placement at w1's merge had shown
-0.09 ns from the weight generator's state through the window start's adders to the correlators' read address;
the starts are now registered and the sequencer waits one cycle for them.

.. code-block:: text

   standard cells 69536
   die 3638.00 x 2156.00 um
   core 2917.92 x 1432.62 um at (360.00, 362.88), 379 rows
   standard cells 1075513 um2, scan growth 159754 um2 over 11006 flops, at placement 1309383 um2
   worst slack max -0.05
   tns max -0.18

.. list-table::
   :header-rows: 1

   * - unit
     - main, 57ad579
     - per-branch windows, w2
   * - ``sync_correlator`` A, B
     - 7,520, 7,875
     - 8,703, 8,690
   * - ``weight_generator``
     - 5,643
     - 6,591
   * - ``branch_delay`` A, B
     - 0
     - 1,110 each
   * - ``branch_combiner``
     - 938
     - 1,538
   * - total
     - 63,723
     - 69,536

The worst paths at placement lie in the equalizer's lanes and the matched filter (-0.05 ns and less), none in the
per-branch logic. The die is 3,638 x 2,156 um, 7,843,528 um\ :sup:`2`, 5.3% over the outline at RTL freeze.
