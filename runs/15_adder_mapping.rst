Pipelined products at global route, and two ways of mapping the adders
======================================================================

Run c0 took commit 57ad579 (the pipelined matched-filter and feedforward products, with the stock clock tree)
from synthesis to global route, 8 threads. Placement read -0.08/-0.28 ns and the clock tree stage 0.00/0.00, but
global route, before and after its repair, read -0.92 and -0.91/-211.5 ns (hold -0.15, overflow 0). The worst
paths had left the matched filters and lay in carry chains across the core:

::

  -0.91 core.equalizer.mean_square.multiplicand[1] -> core.equalizer.mean_square.square[24]
  -0.90 core.weights.operand_y[11] -> core.weights.product_high[23]
  -0.85 core.matched_filter_a.terms_first -> core.matched_filter_a.accumulator[29]
  -0.83 core.equalizer.feedback.group[0] -> core.equalizer.feedback.sum[26]
  -0.81 core.derotator_a.select_i0 -> core.derotator_a.product[18]

The squarer's path is 7.5 ns of data through 40 cells, nearly all of them an alternating ``a21oi`` and ``o21ai``
chain of about two cells a bit. The Han-Carlson carry map of ``flow/synth.tcl`` does not survive mapping:
``synth``'s generic ABC pass and the final ABC pass with area recovery turn the prefix network back into a near
ripple carry.

Two trials changed ``flow/synth.tcl`` on the same commit, each to global route with 4 threads. Neither was kept.

.. list-table::
   :header-rows: 1

   * - run
     - synthesis
     - cells
     - die height (um)
     - placement, clock tree (ns)
     - global route before repair (ns)
   * - c0
     - as committed
     - 63,723
     - 2,061
     - -0.08, 0.00
     - -0.92
   * - x3
     - no generic ABC pass (``synth -noabc``)
     - 74,214
     - 2,114
     - -0.00, 0.00
     - stopped before global route
   * - x4
     - no generic ABC pass, final ABC pass mapped for half the period
     - 74,581
     - 2,114
     - -0.00, 0.00
     - -1.92

Both added about 10,500 cells and 73,000 um\ :sup:`2` of cell area, and x4's global route was a whole nanosecond
worse than c0's, since its larger cells and longer wires outweighed the shorter chains. x3 was stopped once x4's
figure was known. The remaining carry chains are therefore cut in the RTL, where the 12-cycle slot has spare cycles.
