Integration notes
=================

kencur-dfe is handed over as a finished die: one flat level with its own ring of 65 pads, seal ring and fill. Chip
integration places it on the tuner module, bonds its pads, supplies its rails and times the board interface against
its views. The ports, registers and modes are specified in ``doc/interface.rst``, the pads in ``doc/pad_order.rst``,
the floorplan, clocking and power grid in ``doc/floorplan.rst``, and the supply analysis in
``doc/power_integrity.rst``.

Views
-----

``make views`` writes every view into ``build/flow/views`` from the routed database ``final.odb`` and the sealed and
filled GDS ``final.gds`` of ``make finish``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
     - use
   * - GDS with seal ring and fill
     - ``kencur_dfe.gds``
     - ``flow/stream.py``, the kit's ``sealring.py`` and ``filler.py`` (metal only), then ``flow/fill.py``
     - mask data, bond diagram
   * - abstract LEF
     - ``kencur_dfe.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - the die outline and the 43 signal and 4 supply pins on their bond pads, for a module or package tool
   * - Liberty timing models, slow, typical and fast
     - ``kencur_dfe_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``write_timing_model``, each corner in a session of its own, with that corner's SPEF
     - board timing of the ports
   * - netlist of the routed chip
     - ``kencur_dfe.v``
     - ``write_verilog``, without the bond pad cells
     - gate-level simulation of the module with the kit's cell, pad and SRAM models
   * - SPEF, slow, typical and fast
     - ``kencur_dfe_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - ``extract_parasitics`` with the platform's ``rcx_patterns.rules``; the capacitance unit is 1.12 pF at the slow
       corner and 0.88 pF at the fast, as in sign-off
     - timing of the netlist at sign-off's corners (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C)
   * - SDC of each mode
     - ``kencur_dfe_func.sdc``, ``_scan.sdc``, ``_bist.sdc``
     - ``write_sdc`` after reading ``constraints/func.sdc``, ``scan.sdc`` or ``bist.sdc``
     - timing of the netlist in functional use, scan shift and memory BIST

Supplies
--------

Core supply enters only at the six VDD and six VSS pads (``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``), and the I/O
ring's at five IOVDD and five IOVSS pads. The core runs at 1.2 V (1.08 V at the slow corner) and the I/O ring at
3.3 V (3.0 V at the slow corner). Every supply pad must be bonded.

.. list-table:: Core supply pad currents at peak, typical corner, run rc16
   :header-rows: 1

   * - pads
     - VDD (mA)
     - VSS (mA)
   * - south pair
     - 35.32
     - 34.85
   * - north, three pairs
     - 24.80, 28.26, 32.12
     - 28.74, 30.46, 29.24
   * - east pair
     - 27.46
     - 24.99
   * - west pair
     - 27.65
     - 27.34
   * - rail
     - 175.62
     - 175.62

The currents are those of sign-off's static solution at the workload's peak, 217.53 mW
(``doc/power_integrity.rst``). A pad's current at 1.25 times peak is 1.25 times its figure. The pad ring's own
supply (6.77 mW in the pad cells) was not analysed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin, edge
     - source
     - frequency
   * - ``core_clk``
     - ``core_clk``, north
     - the module, at the pad
     - 137.25 MHz; 25 MHz in scan shift
   * - ``adc_clk``
     - ``adc_clk``, south
     - the ADC, forwarded with its data
     - 21.52 MHz
   * - ``spi_sclk``
     - ``spi_sclk``, east
     - the host's SPI master
     - at most 20 MHz, low between frames

The three clocks are asynchronous to one another. ``core_clk`` must run while ``rst_n`` is released and during
the microsecond after it, because the register file leaves reset on it. The symbol bus is timed to ``adc_clk`` at the
chip's pins, so the host samples it with the ADC's clock.

Resets
------

``rst_n`` asserts every reset of the chip asynchronously. After it rises, the register file leaves reset on the
second rising edge of ``core_clk``, the core datapath two edges later, and the capture domain on the second rising
edge of ``adc_clk``. The SPI port is released by ``rst_n`` directly, so the host keeps ``spi_cs_n`` high and
``spi_sclk`` low while ``rst_n`` is low and for 1 us after it rises. The sample port opens at the 514th rising edge of
``adc_clk`` after the release. The two soft reset bits of CONTROL reset the core datapath or the capture domain
alone (``doc/interface.rst``, Resets).

.. list-table:: Power-up order
   :header-rows: 1

   * - step
     - host action
   * - 1
     - supplies up, ``rst_n``, ``test_mode``, ``scan_en`` and ``bist_en`` low, ``spi_cs_n`` high
   * - 2
     - ``core_clk`` and ``adc_clk`` running
   * - 3
     - ``rst_n`` high; for an exact first sample, at least 5 ns clear of each rising edge of ``adc_clk``
   * - 4
     - after 1 us, SPI access; the sample port opens 514 ``adc_clk`` edges after step 3

Test mode and BIST
------------------

Scan is entered with ``test_mode`` high, which puts every register on ``core_clk``, lets ``rst_n`` act on every
register directly and masks the soft reset bits. The eight chains shift at 25 MHz while ``scan_en`` is high, from
``adc_a_data[3:0]`` and ``adc_b_data[3:0]`` to ``sym_data[7:0]``, 1,601 flops each in run rc16. The tester
drives the scan inputs and ``scan_en`` 0 to 10 ns after the rising edge of ``core_clk`` and ``rst_n`` 5 to 15 ns after
it, and reads ``sym_data`` from 21 ns after it. To leave scan, ``test_mode`` and ``scan_en`` go low with ``rst_n`` low, and the
power-up order follows from step 3.

Memory BIST runs in functional mode (``test_mode`` low) right after ``rst_n``, with the sample port idle. Raising
``bist_en`` starts a March C- test of all 10 SRAMs at the core clock rate. ``bist_done`` rises about 2,570 core
clock cycles (18.7 us) later, and ``bist_fail`` is valid while ``bist_done`` is high. BIST_FAIL_MAP over SPI names the
failing macros. The test leaves every word at zero, so ``bist_en`` goes low and a core soft reset follows, whose clear
sequence restores the SRAM contents.

Port timing
-----------

The budgets are at the pins with 10 pF board loads. The Liberty models give the chip's own arcs at each corner.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget at the pin
   * - ``adc_a_data[9:0]``, ``adc_b_data[9:0]``
     - ``adc_clk``, both edges
     - input settles 10 ns after each edge, hold 0 ns
   * - ``sym_data[7:0]``, ``sym_valid``, ``sym_sync``
     - ``adc_clk``, rising
     - output settles within 21 ns, never before the edge
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sclk``, rising
     - input settles 22 ns after the rising edge before the sampling edge
   * - ``spi_miso``
     - ``spi_sclk``, rising
     - output settles within 25 ns
   * - ``scan_en``, scan inputs (scan mode)
     - ``core_clk`` at 40 ns
     - 0 to 10 ns after the rising edge; scan outputs valid from 21 ns
   * - ``rst_n`` (scan mode)
     - ``core_clk`` at 40 ns
     - 5 to 15 ns after the rising edge
   * - ``rst_n``, ``bist_en``, ``test_mode`` (functional)
     - none
     - asynchronous or static

The Liberty models of run rc16's final database, written by ``make views``, give these arcs at the pins. Setup and
hold are the worst over the bits of a bus, and clock-to-output times are at 10 pF, between the models' 9 and 12 pF
points. A negative hold figure means that the input may change that long before the edge.

.. list-table::
   :header-rows: 1

   * - arc (ns)
     - slow
     - typical
     - fast
   * - ``adc_*_data`` setup to ``adc_clk`` rising, falling
     - 5.84, 5.09
     - 3.62, 3.14
     - 2.40, 2.08
   * - ``adc_*_data`` hold after ``adc_clk`` rising, falling
     - -3.67, -3.41
     - -2.25, -2.13
     - -1.49, -1.47
   * - ``adc_clk`` to ``sym_data``, ``sym_valid``, ``sym_sync``, latest and earliest
     - 6.89, 6.31
     - 4.23, 3.70
     - 2.89, 2.45
   * - ``spi_mosi``, ``spi_cs_n`` setup to ``spi_sclk`` rising
     - 6.28, 6.39
     - 3.69, 3.81
     - 2.33, 2.42
   * - ``spi_mosi``, ``spi_cs_n`` hold after ``spi_sclk`` rising
     - -4.82, -5.06
     - -2.86, -3.01
     - -1.78, -1.92
   * - ``spi_sclk`` to ``spi_miso``, latest and earliest
     - 7.41, 7.00
     - 4.60, 4.13
     - 3.17, 2.75

Known limits
------------

.. list-table::
   :header-rows: 1

   * - limit
     - effect on integration
   * - not signed off: two nets over their driver's capacitance limit and one slew miss on them, 30 clock pins over
       150 ps at the typical corner, the die of 8,367,400 um\ :sup:`2` over the outline goal of 7,450,000 um\ :sup:`2`,
       and sign-off's routing-layer item, which counts the bond pads (run rc16, ``signoff/pending``)
     - a larger die than the outline; setup and hold, drop, EM, DRC and LVS pass on that run, and the misses
       lie inside the core
   * - one extraction, scaled by 1.12 and 0.88 for the slow and fast SPEF
     - the SPEF corners follow capacitance only, as sign-off's do
   * - the Liberty models describe the package side of the pads
     - board timing only, not placement of the die as a block
   * - the signal ports are the TopMetal2 openings of their bond pads
     - the module sees every signal pin on TopMetal2
   * - 837 Pad.fR markers where the kit's bond pad meets its I/O cell, noted by sign-off's DRC and not counted
     - the kit's pad cells as they are
   * - the bond pads are not in the netlists
     - they stand in the GDS and the database
