Design review
=============

The plan was reviewed twice before the RTL by readers who had only the requirements and the plan, each working
concrete cases through it. The first review gave R1 to R12, the second S1 to S3. Each row gives the failing case, its
severity, what was changed or why nothing was, and the bench run (``+test=NAME`` of ``tb/kencur_dfe_tb.sv``), unit
check or flow run that covers it. Where a run does not yet show the fix, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A free maximum-energy window moves by noise between fields, so the matched-filter output shifts by whole or
       half symbols at a swap, and taps scaled by SNR alone step the gain (1.01 to 0.18 in a fading case).
     - blocker
     - The window is anchored at a fixed lead before the reference path at lag P and is common to both branches. It
       moves only on a relock, which realigns ``sym_sync`` and is counted. Taps are scaled so the combined gain of
       both matched filters at the anchor is one level unit.
     - ``single_path``, ``snr_step``, ``relock``; weight generator unit check
   * - R2
     - A reset of one side of a Gray FIFO sets its pointer to zero while the other side keeps its own, so the reader
       sees stale entries and the I/Q pairing slips.
     - major
     - Each FIFO is reset as a unit: either side's reset holds both pointers at zero until both sides are out of
       reset, and the reader sees it empty meanwhile.
     - ``reset_soft``, ``reset_pin``; ``tests/unit/front_end`` FIFO run with each side reset
       alone, and a planted one-sided reset that it catches
   * - R3
     - A core soft reset written over SPI can never be cleared if writes into a core in reset are discarded.
     - major
     - The register file and the SPI receiver are outside the datapath soft reset. Writes are discarded only while
       the core is still in ``rst_n``, with a sticky status bit.
     - ``reset_soft``, ``spi``; ``tests/unit/periph``
   * - R4
     - ``spi_cs_n`` rising soon after the last edge clears the request toggle before the core takes it, which the core
       reads as a second request. A synchronizer on ``spi_sclk`` loses the first two bits of the first frame.
     - major
     - The toggle and the held address and data are reset by ``rst_n`` only. ``spi_cs_n`` resets the bit counter
       and shift register alone. The SPI domain is released by ``rst_n`` directly, with the clock idle by rule.
     - ``spi`` (back-to-back frames, earliest ``spi_cs_n``, aborted frame, first frame after ``rst_n``);
       ``tests/unit/periph``, where a toggle reset by ``spi_cs_n`` is caught
   * - R5
     - After reset the tap banks and coefficient words hold random data, so gate simulation diverges from the model
       and four-state coefficients stay unknown.
     - major
     - After every core reset a clear sequence zeroes the used coefficient words and writes the initial taps into
       both banks of each tap bank. The sample port stays closed until it ends.
     - every bench run (sign-off's gate simulation starts from random and all-ones memories); equalizer and matched
       filter unit checks with random SRAM fill
   * - R6
     - A capture started at a recognized PN start misses the field sync that brought lock, so the first estimate
       comes a field late, after every acquisition and loss of sync.
     - major
     - The correlators record continuously into a circular store of 1,280 samples, frozen a fixed count after the
       PN511's last chip. The field sync that brings lock is the first one estimated.
     - ``workload`` (taps in service at boundary 2 of the first field sync), ``relock``
   * - R7
     - A 100 um lane channel holds 144% of its cells, and a 150 um correlator channel 109%.
     - major
     - Coefficient channels hold only the SRAM wrappers, the lane arithmetic sits in the strip west of the stack,
       and correlator channels are 310 um, each a placement region that only its correlator may enter.
     - placement and global route of the full chip, with the congestion map in the run record
   * - R8
     - The units sum to 22% over the planned 32,000 cells.
     - major
     - Real-part matched filters with four multipliers. The first synthesis gave 65,707 cells at 120 taps, so
       ``FEEDBACK_TAPS`` is 96 and the planned size in the specification is corrected.
     - cells by unit at the first synthesis, in the run record
   * - R9
     - Off-window noise computed before the window exists overstates one branch's SNR by 15 dB.
     - minor
     - The window is fixed relative to lag P, so the correlator knows it.
     - ``far_echo``; correlator unit check
   * - R10
     - A store split over two SRAMs leaves two empty positions that misalign 128 chips at lag 255.
     - minor
     - One contiguous circular store of 1,280 samples.
     - correlator unit check with the window wrapping past lag 0 and estimates at lags near 255
   * - R11
     - Peak SRAM power is 62 mW from the Liberty access energies, not 50.
     - minor
     - Peak estimate 120 to 145 mW, and the grid is sized from the sign-off power of the peak workload.
     - sign-off power and IR on the ``workload`` run (not yet run)
   * - R12
     - EM is limited by the Via4 cuts between the Metal5 straps and each SRAM's Metal4 pins, not by the top-metal
       straps.
     - minor
     - Straps are sized from IR, via counts from the cut-layer limits read per cut.
     - the EM script on the sign-off current report (not yet run)
   * - S1
     - A path fading from 1.0 to 0.7 during a field leaves the feedforward filter trained to a gain of 1.43. New taps
       restore the combined gain to one at the swap, and half the decisions are then wrong.
     - major
     - At the swap the weight generator gives the old taps' combined gain on the new estimate, and the equalizer
       multiplies its feedforward coefficients by it.
     - ``fading``; equalizer unit check with a rescale of 1.25
   * - S2
     - With paths fading independently, branch B's strongest path can lie outside the common window, and B then
       contributes almost nothing.
     - major
     - Not fixed. Separate windows need a per-branch sample delay to keep the matched-filter outputs aligned, which
       the floorplan has no storage for. Listed as open.
     - none
   * - S3
     - A strong echo outside the window counts as noise, so the combiner weights the worse antenna about 110 times
       too heavily.
     - major
     - The noise power is the mean of \|c\|\ :sup:`2` over lags outside the window whose power is below the peak
       scaled down by ``cfg_noise_margin``, so paths are excluded. The expected PN and data sidelobe power, a measured
       fraction of the paths' energy, is then taken off, so the estimate follows the thermal noise.
     - ``far_echo``; correlator unit check
