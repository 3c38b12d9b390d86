Trial t9: the test clock multiplexers fed ahead of the balancing
================================================================

Trial t9 runs the clock tree stage of commit 04699d9 on run rc6's placement (4 threads) and compares the scan-mode
clock at the sample capture registers with rc6's own tree stage, both on placement estimates with the platform's
wire figures, ``constraints/scan.sdc`` and the slow corner.

Cause
-----

Run rc5 missed sign-off's scan-mode port register skew (1.326 ns against 1.2). The tree builder hung each clock
multiplexer's test input on a leaf of the nearest tap, so that in scan mode the ``adc_clk`` tree took ``core_clk``
through the east tap's three balancing buffers, the tap, two leaf buffers and the multiplexer:

::

   A1 <- clkbuf_1_0__f_clock_tap_east_0 <- clkbuf_0_clock_tap_east_0 <- clock_tap_east_0 (buf_8)
      <- clock_delay x3 (buf_4) <- clock_branch_east_0_0 (buf_16) <- clock_region_east <- clock_root <- pad

Fix
---

After the balancing, each multiplexer's test input is fed by a ``buf_8`` beside the branch driver ahead of the tap
and its balancing chain, and the leaf buffers left without loads are removed. The stage log reads:

::

   core.clock_reset.adc_clock_mux.kit_cell/A1 from clock_branch_east_0_0_net10091 ahead of clock_tap_east_010076,
     by clock_test_0; leaf buffers taken out: clkbuf_1_0__f_clock_tap_east_0_net10076, clkbuf_0_clock_tap_east_0_net10076
   core.clock_reset.spi_clock_mux.kit_cell/A1 from clock_branch_band_west_0_2_net10088 ahead of clock_tap_west1_010068,
     by clock_test_1; leaf buffers taken out: clkbuf_1_0__f_clock_tap_west1_0_net10068, clkbuf_0_clock_tap_west1_0_net10068

.. list-table:: Scan-mode clock arrival at the slow corner, placement estimates (ns)
   :header-rows: 1

   * - pin
     - rc6 tree stage
     - t9
   * - ``core.capture_a.in_phase[0]/CLK``, rising
     - 3.966
     - 3.481
   * - ``core.capture_a.quadrature[0]/CLK``, falling
     - 4.025
     - 3.540

The taps keep their register trees, and the stage's own figures are unchanged (setup -0.18 ns, hold +0.04 ns).
What was not run: the routed chip and sign-off's ``clocks`` item, which run rc7 gives.
