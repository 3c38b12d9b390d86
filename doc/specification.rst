kencur-dfe specification
========================

kencur-dfe is a two-antenna ATSC 8-VSB diversity equalizer for in-vehicle tuner modules, built as one flat chip with
its pad ring in IHP SG13G2. A dual-channel ADC delivers 10-bit I/Q for each antenna, double data rate on a 21.52 MHz
clock at two samples per symbol. Each branch is derotated by a shared pilot-locked NCO and estimated once per field
from the field sync, and each branch's matched filter takes its own window of that estimate. The matched filters of
both branches are realigned by a delay line each, combined, and feed one LMS decision-feedback equalizer,
whose soft symbols leave on an 8-bit bus timed to the ADC clock for the host's trellis and Reed-Solomon decoders.

The core clock is 137.25 MHz (7.286 ns). The nominal symbol period is 12.755 core cycles, and each symbol is given a
slot of exactly 12 cycles, so the core carries up to 11.44 Msym/s, 6% above the 10.76 Msym/s of the channel.

The ports, registers, reset behaviour and bus timing are in doc/interface.rst, the pads in doc/pad_order.rst, and the
verification plan in doc/verification.rst.

Data flow
---------

.. code-block:: text

   adc_a ──capture A──┐                   ┌─ correlator A (2 SRAMs) ─┐
                      ├─ slot ─ NCO ─ derotator A ─┤                 ├─ weight generator
   adc_b ──capture B──┘        sequencer  derotator B ─┤             │      │
                                     │                └─ correlator B ─┘      │ taps
                                acquisition                                  ▼
                           (carrier, pairing, field)   matched filter A (tap bank) ─ delay A ─┐
                                                       matched filter B (tap bank) ─ delay B ─┴─ combiner ─ equalizer ─ symbol FIFO ─ sym bus

Every unit after the capture FIFOs works in the symbol slot. The slot sequencer pops one symbol's two samples from
each branch when both FIFOs hold two, and runs 12 cycles. A unit's per-slot output is registered at the end of cycle 11
and read by the next unit during the following slot. The tag of a sample pair (symbol index in the segment, lock,
field-sync segment, store freeze, relock) travels with the data through every stage.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - function
     - memories
     - cells at first synthesis
   * - ``adc_capture`` (x2)
     - DDR capture, Gray FIFO into the core
     -
     - 953 each
   * - ``slot_sequencer``
     - pairs, 12-cycle slot, port opening
     -
     - 349
   * - ``carrier_nco``, ``derotator`` (x2)
     - shared pilot-locked NCO, one time-shared complex multiplier per branch
     -
     - 833, 1,339 each
   * - ``acquisition``
     - carrier loop, pairing, PN511 field sync and lock, timing loop, VCXO PWM
     -
     - 5,075
   * - ``sync_correlator`` (x2)
     - circular store of 1,280 samples, 256-lag PN511 correlation, peak and noise
     - 2 x 1P 256x64 each
     - 7,900 each
   * - ``weight_generator``
     - taps in each branch's window, noise weighting, combined gain normalization, tap-bank load, swap, branch
       delays and window moves
     -
     - 6,330
   * - ``matched_filter`` (x2)
     - 24 complex T/2 taps, real part only, double-buffered tap bank
     - 1P 64x64 each
     - 6,259 each
   * - ``branch_delay`` (x2)
     - 0 to 32 slots of one filter output, so that both windows deliver the same symbol
     -
     - 1,110 each (added later)
   * - ``branch_combiner``
     - sum of the branches, tag alignment
     -
     - 193
   * - ``equalizer``
     - 12 FF taps, ``FEEDBACK_TAPS`` FB taps in lanes, 8-level slicer, LMS, training
     - ``FEEDBACK_TAPS/24`` x 2P 256x32
     - 18,082 at 120 taps
   * - ``spi_port``, ``register_file``
     - SPI frames, registers, toggle handshake
     -
     - 272, 1,085
   * - ``memory_bist``
     - March C- of every SRAM through the collars of the SRAM wrappers
     -
     - 230
   * - ``symbol_output``
     - Gray FIFO to the ADC clock, symbol bus registers
     -
     - 314

The cell counts are from the first synthesis of the whole chip (commit ab2e052, ``build/flow/cells_by_unit.txt``),
65,707 cells with 8,668 flops and 11 macros. The per-branch windows of design review S2 added the delay lines later
and grew the correlators, the weight generator and the combiner, 5,813 cells in all at 96 feedback taps after the pipelined products (69,536 against 63,723)
(``runs/14_per_branch_window.rst``).

Sizing
------

The planned size was 32,000 cells. The first synthesis gave 65,707 at 120 feedback taps, about twice the plan in
every large unit, because each per-slot stage, sample history and accumulator is held in flops and the multipliers
are full width. ``FEEDBACK_TAPS`` is therefore set to 96, the nearest to the plan of the accepted 96 to 144: 8 lanes
and four coefficient SRAMs (``coef_0`` to ``coef_3``). The planned size is corrected to the synthesized figure
rather than met by cutting function: 63,163 cells at 96 taps after the timing fixes (run real6, ``runs/runs.rst``).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - contents
   * - ``core_clk``
     - pad, north edge
     - 7.286 ns, 40 ns in scan
     - every datapath unit, the SRAMs, the registers and the BIST
   * - ``adc_clk``
     - pad, south edge
     - 46.468 ns
     - DDR capture, sample FIFO write side, symbol FIFO read side and symbol bus
   * - ``spi_sclk``
     - pad, east edge
     - 50 ns
     - SPI bit counter and shift register

The three clocks are asynchronous. Every crossing is a wrapped two-flop synchronizer, a Gray-pointer FIFO or the SPI
toggle handshake. In test mode the clock multiplexers replace ``adc_clk`` and ``spi_sclk`` with ``core_clk`` and
the reset synchronizers are bypassed, so every flop is on the core clock pad and under ``rst_n``.

.. list-table::
   :header-rows: 1

   * - sign-off mode
     - pins held
     - timed
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_en`` 0
     - all three clocks at speed
   * - ``scan``
     - ``test_mode`` 1, ``bist_en`` 0
     - ``core_clk`` at 40 ns, shift and capture
   * - ``bist``
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_en`` 1
     - all three clocks at speed with the BIST ports active

Uncertainty is 220 ps for setup and 50 ps for hold on every clock, and on-chip variation is a 5% derate early and
late on cells and nets. Targets hold at the slow corner (1.08 V, 125 C) with hold at the fast corner too.

Budgets
-------

SRAM read
   The macros give read data 5.15 to 5.39 ns after the clock at the slow corner. Of the 7.286 ns period, 0.22 ns of
   uncertainty and 5% derate (0.27 ns on the macro) leave about 1.4 ns for the wire and the capture flop's setup, so
   every wrapper captures read data in flops at the macro pins and registers the macro inputs. The read latency is
   three cycles. The SRAM clock pins may be tapped early in the tree to give the read path useful skew.

Sample bus
   I and Q each have half an ADC period, 23.23 ns, between edges. With 10 ns of input delay, 13.2 ns remain for the
   input pad and the capture flop beside it.

Symbol bus
   The symbol registers launch on ``adc_clk``. With 21 ns of output delay, 25.5 ns remain for the clock pad, the
   small ``adc_clk`` tree, the register and the 16 mA output pad into 10 pF.

SPI
   MOSI and ``spi_cs_n`` arrive 22 ns after the edge and are sampled on the next rising edge, 50 ns later. MISO is
   launched on the rising edge and must be valid 25 ns before the next, so the launching flop and the output pad
   have 25 ns. A falling-edge launch would leave none.

IR drop
   The static drop must stay under 2% at 1.25 times peak power. Static drop is linear in current, so the limit at
   the peak workload's power is 1.6%, 19.2 mV of 1.2 V. Peak power is a field-sync re-estimation in both branches
   overlapping full-rate equalization. Supply enters only at the six core VDD and VSS pads.

Electromigration
   Every core supply wire and via must carry under 60% of the technology LEF's DC current limit at peak power, the
   derate for a 150 C junction over 15 years. The via arrays between the Metal5 straps and each SRAM's Metal4 supply
   pins, and the via stacks under the south pad pair, set the widths and counts.

.. include:: floorplan.rst

.. include:: units/front_end.rst

.. include:: units/sync_correlator.rst

.. include:: units/weight_generator.rst

.. include:: units/matched_filter.rst

.. include:: units/equalizer.rst
