Products pipelined for placement slack
======================================

Runs pipe1 to pipe4 take the RTL from synthesis to placement (``make place``, 4 threads) after the products whose
logic filled the cycle in real13 were given a register stage. real13's placed worst paths were the feedforward update
product (-0.25 ns) and the matched filters' 16 x 10 products (-0.23 ns), and 180 coefficient writes of the
feedforward filter lay at -0.07 ns.

Each product is now formed as two registered halves and added in the next cycle. The matched filters split every tap
into its upper byte (signed) and lower byte (unsigned), so each half is an 8 x 10 multiply. The feedforward filter
splits f and e the same way, and its updated coefficient is registered before it is written. The timing loop takes
the slot's samples into registers of its own before it forms the error, because the derotator's outputs reach it
through 1.9 ns of wire and buffers on the routed chip. The unit documents give the new cycle timing. The model and
the bench are unchanged, and the output is the same symbol for symbol.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - cells after synthesis
     - placed WNS / TNS, ns
   * - real13
     - 197d51a
     -
     - 63,163
     - -0.25 / -5.64
   * - pipe1
     - d64d939
     - samples split into five-bit halves, correlator clear after two adders
     - 69,532
     - -0.16 / -0.32
   * - pipe2
     - c362e47
     - taps split into bytes, correlator as before
     - 64,610
     - -0.07 / -0.25
   * - pipe3
     - b511287
     - lane magnitude select one-hot, no load enables on the product halves
     - 63,537
     - -0.48 / -0.66
   * - pipe4
     - 37d8965
     - one-hot select taken out, f x split on the bytes of f
     - 63,751
     - -0.04 / -0.32

The sample split of pipe1 cost 1,300 to 1,600 cells a filter, and the second adder in each correlator accumulator
1,500 cells a correlator for 0.01 ns. The byte split costs 50 to 80 cells a filter. The one-hot select of pipe3 left the
lane update at -0.48 ns::

   core.equalizer.g_lane[].lane_unit.update_select -> lane_unit.write_data      -0.48

Remaining paths
---------------

In pipe4, 19 endpoints fail and 445 lie below +0.3 ns (real13: 138 and 528). The worst of them::

   core.weights.operand_y -> core.weights.product_low                             -0.04
   core.equalizer.g_lane[].lane_unit.update_decision -> lane_unit.write_data     -0.03
   core.equalizer.feedforward.input_1 -> core.equalizer.feedforward.term_low     -0.03
   core.derotator_b.cycle -> core.derotator_b.imag_sum                           -0.00
   core.clock_reset.datapath_reset.stage -> core.correlator_b ... /RESET_B        +0.08

The paths through a product or a sum still end in a carry chain of 15 to 25 NAND stages. The prefix adders that
synthesis maps are reduced to near ripple carries by the generic ABC pass. Synthesized alone with the flow's script, a
28-bit registered adder comes out 45 cells deep, and 36 with that pass left out, which costs the matched filter 48%
more cells. The same path moves by up to 0.2 ns from one placement to the next. Placement's ``repair_timing`` stops
at 0 ns with ``place.setup_margin`` 0, so paths that it repairs end just above zero, and +0.3 ns at placement was not
reached. With ``place.setup_margin`` 0.3 the same RTL placed at -0.03 ns (pipe2) and -0.23 ns (pipe4), where
the feedback sum's group adder moved from +0.01 to -0.23 ns, so the margin alone does not hold the target either.

Area
----

The register stages add 303 flops. Standard cells grow from 946,803 to 966,495 um\ :sup:`2`, and the die of pipe4 is
3638 x 2061 um (real13: 3638 x 2046 um), which misses the outline goal of 7,450,000 um\ :sup:`2` by 0.6%.

Not run
-------

The clock tree, routing and sign-off were not run on these commits.
