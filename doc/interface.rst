Interface
=========

kencur-dfe takes two antennas' 10-bit I/Q samples from a dual-channel ADC and returns one stream of 8-bit soft symbols to the host, which runs the trellis and Reed-Solomon decoders. The host configures the chip and reads its status over SPI. This section describes the chip as it is seen at its pins and registers, and it is the reference for the testbench.

Ports
-----

Every output drives a 10 pF board load. Input timing is given as the latest time after the named clock edge at the pin at which the input has settled, with a hold requirement of 0 ns after the capturing edge. Output timing is the latest time after the launching edge at which the output has settled, and an output never changes before that edge.

===============  =========  ========  ========  ==========================================================
Port             Direction  Pad edge  Clock     Timing
===============  =========  ========  ========  ==========================================================
adc_a_data[9:0]  input      south     adc_clk   settles 10 ns after each edge, I read at rising, Q at falling
adc_b_data[9:0]  input      south     adc_clk   settles 10 ns after each edge, I read at rising, Q at falling
adc_clk          input      south               21.52 MHz (46.468 ns), forwarded by the ADC with its data
sym_data[7:0]    output     south     adc_clk   launched at the rising edge, settles within 21 ns
sym_valid        output     south     adc_clk   launched at the rising edge, settles within 21 ns
sym_sync         output     south     adc_clk   launched at the rising edge, settles within 21 ns
core_clk         input      north               137.25 MHz (7.286 ns), 25 MHz (40 ns) in scan shift
rst_n            input      west                asynchronous, active low
test_mode        input      west                static, low in functional and BIST use
scan_en          input      west      core_clk  scan shift enable, held low outside scan
bist_en          input      west                asynchronous, synchronized to core_clk inside
bist_done        output     west      core_clk  static while it is read
bist_fail        output     west      core_clk  static while it is read, valid while bist_done is high
spi_sclk         input      east                at most 20 MHz (50 ns), low between frames
spi_cs_n         input      east      spi_sclk  active low frame select, see SPI timing
spi_mosi         input      east      spi_sclk  settles 22 ns after the rising edge before the sampling edge
spi_miso         output     east      spi_sclk  launched at the rising edge, settles within 25 ns
vcxo_pwm         output     east      core_clk  pulse-width modulated VCXO control
===============  =========  ========  ========  ==========================================================

The three clocks are asynchronous to one another. In test mode (``test_mode`` high) the ``adc_clk`` and ``spi_sclk`` pins are not used as clocks and every register runs on ``core_clk``.

Resets
------

``rst_n`` asserts every reset of the chip asynchronously. The register file leaves reset on the second rising edge of ``core_clk`` after ``rst_n`` rises, the core datapath two edges later, and the capture domain on the second rising edge of ``adc_clk``. The SPI port is released by ``rst_n`` directly, so the host must keep ``spi_cs_n`` high and ``spi_sclk`` low while ``rst_n`` is low and for 1 us after it rises. The core clock must run during that microsecond, because the register file leaves reset on ``core_clk``.

Two bits of the CONTROL register reset one domain each while the rest of the chip keeps running. The core soft reset (``soft_reset_core``) resets every datapath unit. It does not reach the register file, the SPI port or the BIST controller, so the host can clear it again with an ordinary write. The capture soft reset (``soft_reset_capture``) resets the capture side of both sample FIFOs and the symbol bus registers, which run on ``adc_clk``. Each soft reset asserts within 40 ns of the last rising edge of the frame that sets its bit, and is released within 40 ns of the frame that clears it plus two edges of its domain's clock. ``spi_cs_n`` high resets only the bit counter and the shift registers of the SPI port.

Each sample FIFO and the symbol FIFO is reset as a unit. A reset of either side holds both of its pointers at zero until both sides are out of reset, and its reader sees it empty meanwhile. No port accepts a transfer while the logic behind it is in reset.

The symbol side has no reset of its own. The read side of the symbol FIFO and the symbol bus registers are in the capture domain, and the bus registers are also held while the core datapath is in reset. The table gives what each reset alone does and the first transfer that each port takes after it ends.

.. list-table::
   :header-rows: 1

   * - reset
     - logic held
     - keeps running
     - first transfer after the end
   * - ``rst_n``
     - every register of the chip
     - nothing
     - a frame starting 1 us after ``rst_n`` rises, its write taken; the sample whose I is taken at ``adc_clk`` edge 514; the first symbol after segment lock
   * - core soft reset
     - every datapath unit, the sample FIFOs and the symbol FIFO as units, the bus registers
     - register file, SPI port, BIST controller, capture flops and edge counter
     - frames at any time, so a write in the first frame after the clearing frame is taken; samples from about two ``adc_clk`` edges after the clear sequence ends, known to within one sample; the first symbol after segment lock
   * - capture soft reset
     - capture flops and edge counter, the sample FIFOs and the symbol FIFO as units, the bus registers
     - register file, SPI port, core datapath with its lock, estimates and taps
     - the sample whose I is taken at the 514th ``adc_clk`` edge after the release; symbols as soon as the core makes them from those samples
   * - ``spi_cs_n`` high
     - SPI bit counter, receive and transmit shift registers
     - everything else, including a request already passed to the core
     - the first rising edge of ``spi_sclk`` of the next frame, 28 ns after ``spi_cs_n`` falls

======================  ==================  ==================  ==================  ==============
Port                    ``rst_n`` low       Core soft reset     Capture soft reset  ``spi_cs_n``
                                                                                    high
======================  ==================  ==================  ==================  ==============
adc_a_data, adc_b_data  samples dropped     samples dropped     samples dropped     no effect
sym_valid               low                 low                 low                 no effect
sym_data, sym_sync      zero                zero                zero                no effect
spi_mosi, spi_miso      frames ignored,     frames served       frames served       frame ended,
                        miso low                                                    miso low
registers 0x00 to 0x1B  reset values        kept, writes taken  kept, writes taken  no effect
status registers        reset values        reset values        kept                no effect
bist_done, bist_fail    low                 kept                kept                no effect
vcxo_pwm                half duty after     half duty after     duty kept           no effect
                        release             release
======================  ==================  ==================  ==================  ==============

The status registers are those at 0x20 and above and the STATUS bits ``segment_locked``, ``field_locked``, ``clear_done``, ``port_open``, ``carrier_locked`` and ``acquisition_branch``. Under a capture soft reset alone the core runs no slot and its status holds. Its lock and symbol count are kept, so after the release symbols resume with the old segment timing, and ``sym_sync`` moves once when the segment-sync monitor drops the lock or the next field sync relocks.

After the core soft reset or ``rst_n`` is released, both window offsets are 0, both branch delays 16 slots and the
delay lines zero, and the first estimate places the windows afresh, as it does after every relock. Each unit with
SRAMs clears what it uses. The equalizer writes zero into its used coefficient words. The matched filter of branch A writes a unit tap at the anchor lag into both banks of its tap bank, and that of branch B writes zero taps, because branch B's carrier phase is unknown until the first estimate. The sample port stays closed until this clear sequence has ended, about 40 core clock cycles.

After the capture domain's reset input is released (``rst_n`` rising, or the write that clears ``soft_reset_capture``), the sample port opens at the 514th rising edge of ``adc_clk``, counting the first rising edge after the release as edge 1. The I at edge 514 and the Q at the following falling edge form the first sample. Samples before that edge are dropped, and so are samples that arrive while either side of a sample FIFO is in reset or while the clear sequence runs. For the first accepted sample to be exact, ``rst_n`` must rise at least 5 ns after one rising edge of ``adc_clk`` and at least 5 ns before the next. The write that clears ``soft_reset_capture`` releases the capture domain's reset input within 40 ns of the frame's last rising edge. When that edge follows a rising edge of ``adc_clk`` by at most 1 ns, the next rising edge is edge 1 and the first accepted sample is known exactly. Otherwise it is known to within one sample.

Sample bus
----------

Each ADC bus carries 10-bit two's complement words, I while ``adc_clk`` is low and Q while it is high. The chip reads I at the rising edge of ``adc_clk`` and Q at the following falling edge, and each such pair is one sample. There are two samples per symbol. Each word must settle within 10 ns after the preceding edge of ``adc_clk`` and hold until the edge that reads it. ``adc_a_data`` is the first antenna and ``adc_b_data`` the second.

Symbol bus
----------

The chip sends one soft symbol in every ``adc_clk`` cycle in which ``sym_valid`` is high, and nothing in the other cycles. The soft symbol ``sym_data`` is an 8-bit two's complement number, the equalizer's slicer input scaled as the equalizer section defines. ``sym_sync`` is high with the first symbol of each 832-symbol segment, the first symbol of the segment sync. While ``sym_valid`` is low, ``sym_data`` and ``sym_sync`` are zero.

The three outputs come from registers clocked on the rising edge of ``adc_clk`` and settle within 21 ns of it, so the host samples them at the next rising edge. Symbols cross from the core clock through a four-entry FIFO. The equalizer delivers at most one symbol per 12-cycle slot, so the bus carries 10.76 Msym/s on average, with ``sym_valid`` high in about every second cycle, and the FIFO cannot overflow. Only symbols for which segment timing is locked are sent. A symbol is sent fewer than 48 symbol periods after its
samples arrive, so when segment lock drops, the symbols already in the pipeline, at most 48, still follow. The
exception is the symbols whose samples were in the pipeline when a capture soft reset was asserted, which follow the
first samples after its release and are not meant to be decoded.

``sym_valid`` goes low as soon as either the core datapath or the capture domain enters reset, and stays low until both are out of reset and three further rising edges of ``adc_clk`` have passed. The symbol FIFO is emptied by that reset, so no symbol made before a reset appears after it. A symbol that the equalizer presents while the capture domain is in reset, or within four core clock cycles after its release, is dropped, and so is one presented within two core clock cycles after the core reset is released. The equalizer makes none in that time, because the clear sequence runs then.

Valid soft symbols
~~~~~~~~~~~~~~~~~~

Symbols are sent from segment lock on, but the equalizer is trained only later, and the host must not decode the symbols before then. The field sync that brings lock, or a relock, is the acquisition. After it the equalizer passes through these stages:

.. list-table::
   :header-rows: 1

   * - from
     - matched filters in service
     - equalizer
   * - symbol index 515 of the acquisition's field-sync segment, the first symbol sent
     - after reset filter A with a unit tap and filter B with zero taps, after a relock those of the last estimate
     - adapts from decisions
   * - the first tap swap after the acquisition, at boundary SWAP_BOUNDARY after its field-sync segment
     - both filters with the acquisition's estimate
     - restarts from a unit main tap, then adapts from decisions and the segment syncs
   * - the first predicted field-sync segment that starts with or after that swap, symbol indices 4 to 514
     - the same
     - trained on the PN511
   * - symbol index 515 of that segment
     - the same, and from the swap after it those of the new estimate
     - adapts from decisions

The soft symbols are valid from symbol index 515 of the first trained field-sync segment on. With FIELD_SEGMENTS at least SWAP_BOUNDARY this is the field sync that follows the acquisition's, so at the default of 313 segments the symbols are valid one field (24.2 ms) after lock. Before that the eye is open only on a channel without echoes, because on a channel whose echoes the equalizer must cancel the decisions after the restart are too often wrong to open it. The known PN511 opens it where the channel's paths lie inside the matched filters' window. An echo outside the window is left to the feedback filter, and one PN511 does not train it: with an echo of 0.4 at 30 symbols the slicer error after the first training is still above the testbench's bar for an open eye (``far_echo`` in doc/verification.rst). The sending of symbols does not depend on any of this, since ``sym_valid`` follows the segment lock alone.

A fade of either antenna while the chip is locked does not end the validity. The segment lock and the symbol timing hold, and once the front end flags the fade, about 75 symbols after it begins, the combiner passes the other antenna alone at the nominal level. When the faded antenna is the acquisition antenna, acquisition is handed over to the other antenna at that flag, or, while the other antenna's own fade ended less than 255 symbols earlier, 255 symbols after that end. Its segment syncs and field syncs then keep the lock, its estimates go on every field, and the carrier loop holds its pilot where its taps in service expect it, turning the NCO by whole quarter turns where that antenna has turned since its last estimate. Until the flag the symbols come at the faded antenna's share of the level, so some of them and of the symbols just after the flag decide wrong (design review F2 and F12). After the faded antenna returns, the combiner passes the acquisition antenna alone until the swap of an estimate taken after the return, so while the acquisition antenna is much weaker than the returned one the decisions until that swap are those of the weak antenna alone (design review H2). A faded antenna stays flagged through a loss of lock and a relock until its signal returns, so the estimates after a relock keep its taps in service. A fade of both antennas ends in a loss of lock after LOCK_COUNT low segment syncs. A loss of lock after a handover turns the NCO back onto the acquisition antenna's pilot, so the relock can take one field longer.

SPI port
--------

The SPI port is a slave in mode 0 (clock low when idle, data sampled on the rising edge). A frame starts when ``spi_cs_n`` falls and ends when it rises. The first bit is the R/W bit, 1 for a read and 0 for a write, followed by the 7-bit register address and the data, most significant bit first.

Write frame, 24 rising edges of ``spi_sclk``:

=============  ===============  ===============
Rising edge    ``spi_mosi``     ``spi_miso``
=============  ===============  ===============
1              R/W = 0          low
2 to 8         address 6 to 0   low
9 to 24        data 15 to 0     low
=============  ===============  ===============

Read frame, 32 rising edges:

=============  ===============  ===================================
Rising edge    ``spi_mosi``     ``spi_miso`` as sampled by the host
=============  ===============  ===================================
1              R/W = 1          low
2 to 8         address 6 to 0   low
9 to 16        ignored          low (turnaround for the core read)
17 to 32       ignored          data 15 to 0
=============  ===============  ===================================

The write takes place at rising edge 24 and the read is requested at rising edge 8. The chip launches each ``spi_miso`` bit on a rising edge of ``spi_sclk``, one edge before the host samples it, so the bit the host samples at rising edge 17 is launched at rising edge 16. The host therefore sees ordinary mode-0 timing with a full clock period of valid data, which a falling-edge launch could not give with a 25 ns output delay at 20 MHz. Edges after the 24th of a write frame or the 32nd of a read frame are ignored, and ``spi_miso`` is low outside the data bits of a read frame.

SPI timing
~~~~~~~~~~

All times are at the pins. The clock period is at least 50 ns.

===================================================  ==========================================
Requirement                                          Value
===================================================  ==========================================
``spi_mosi`` settled after the rising edge before    at most 22 ns
the sampling edge
``spi_mosi`` held after the sampling edge            at least 0 ns
``spi_cs_n`` falling before the first rising edge    at least 28 ns
first ``spi_mosi`` bit settled before the first      at least 28 ns
rising edge
``spi_cs_n`` rising after the last rising edge       at least 0 ns
``spi_cs_n`` high between frames                     at least 25 ns
``spi_miso`` settled after its launching rising      at most 25 ns
edge
``spi_sclk`` low while ``spi_cs_n`` falls            required
===================================================  ==========================================

``spi_cs_n`` may rise as early as the last rising edge of the frame. The write request and the address and data it carries are held in registers that ``spi_cs_n`` does not reset, and the core takes them within 40 ns. Frames may follow each other back to back with the minimum gap, because the earliest next write comes 24 edges later. A read returns the register's value within 45 ns of its eighth rising edge, so it sees every write of earlier frames.

A frame that ends before its 24th (write) or 32nd (read) rising edge is aborted. An aborted write changes nothing. A read aborted after its eighth edge has still been carried out in the core, which has no effect because no register changes when it is read.

Requests from the SPI side cross to the core with a toggle handshake. A write is discarded when the core has not left its reset by the 22nd rising edge of the frame, which can only happen when the host does not wait the microsecond after ``rst_n`` or when ``core_clk`` is stopped through the release of ``rst_n``. The sticky bit ``write_discarded`` of the STATUS register is then set once the core is running. A single write made while ``core_clk`` is stopped later is taken when the clock runs again. Of several writes in that time, only the last is taken when their number is odd, and none when it is even. A read that the core does not answer by the 14th rising edge returns zero.

Register map
------------

Registers are 16 bits wide at 7-bit addresses. Bits not listed read as zero and ignore writes. Addresses not listed read as zero and ignore writes, and so do writes to read-only registers. Access is RW (read and write), R (read only) or W1C (write 1 to clear, writing 0 has no effect). A write to registers 0x10 to 0x1B or to CONTROL bits 3 and 4 acts from the first slot that starts after it reaches the register, and in the slot that runs when it arrives a unit may use the old value for some steps and the new one for the rest.

=======  ===================  ===========  ======  ===============================================================
Address  Name                 Reset value  Access  Bits
=======  ===================  ===========  ======  ===============================================================
0x00     ID                   0xDFE1       R       [15:0] chip identification
0x01     CONTROL              0x0018       RW      [0] soft_reset_core, [1] soft_reset_capture, [2] force_relock,
                                                   [3] training_enable, [4] adapt_enable
0x02     STATUS               see text     R, W1C  [0] segment_locked, [1] field_locked, [2] clear_done,
                                                   [3] port_open, [4] bist_done, [5] bist_fail,
                                                   [6] carrier_locked, [7] acquisition_branch,
                                                   [8] write_discarded (W1C)
0x03     BIST_FAIL_MAP        0x0000       R       [10:0] one bit for each SRAM that failed the last BIST
0x10     REFERENCE_LAG        0x0040       RW      [7:0] lag P of the reference path in the frozen store, even
0x11     WINDOW_LEAD          0x0008       RW      [4:0] half-symbols between the window start and lag P,
                                                   even, 0 to 22
0x12     SWAP_BOUNDARY        0x0002       RW      [1:0] segment boundary at which new taps enter service
0x13     FIELD_SEGMENTS       0x0139       RW      [8:0] segments from one field sync to the next (313)
0x14     SEGMENT_THRESHOLD    0x0190       RW      [15:0] lowest segment sync metric that counts as present
0x15     FIELD_THRESHOLD      0x0030       RW      [15:0] score of the tracked PN511 chips needed to declare
                                                   a field sync
0x16     LOCK_COUNT           0x0004       RW      [3:0] misses before a loss of lock, at least 1
0x17     LOOP_GAINS           0x86F4       RW      [15:0] loop shifts, pilot average [2:0], Kp [7:4], Ki [11:8],
                                                   Kt [15:12], bit 3 stored, no function
0x18     FF_STEP              0x008A       RW      [3:0] feedforward LMS tracking step, [7:4] initial step,
                                                   as shifts, an initial step of 0 uses the tracking step
0x19     FB_STEP              0x008A       RW      [3:0] feedback LMS tracking step, [7:4] initial step,
                                                   as shifts, an initial step of 0 uses the tracking step
0x1A     NOISE_MARGIN         0x0005       RW      [3:0] peak-to-noise margin of the noise estimate, as a shift
0x1B     WINDOW_THRESHOLD     0x0005       RW      [3:0] level of an earlier path that joins a window, below
                                                   the strongest path, as a shift
0x20     RELOCK_COUNT         0x0000       R       [7:0] reference path acquisitions and relocks
0x21     SKIPPED_FIELD_SYNCS  0x0000       R       [7:0] field syncs skipped because a re-estimation was running
                                                   or the correlation stores had not refilled, within 640
                                                   slots of a fade or of a turn of the NCO, or with both
                                                   antennas faded, and re-estimations cancelled by a turn of
                                                   the NCO
0x22     SWAP_COUNT           0x0000       R       [7:0] tap swaps, including one that a turn of the NCO
                                                   reverts
0x23     SWAP_BOUNDARY_LAST   0x0000       R       [2:0] segment boundary of the last tap swap
0x24     SWAP_BOUNDARY_WORST  0x0000       R       [2:0] latest segment boundary of any tap swap
0x25     SWAP_LATE_COUNT      0x0000       R       [7:0] tap swaps after the configured boundary
0x26     PEAK_A_POWER         0x0000       R       [15:0] branch A correlation peak power
0x27     PEAK_B_POWER         0x0000       R       [15:0] branch B correlation peak power
0x28     NOISE_A_POWER        0x0000       R       [15:0] branch A noise power
0x29     NOISE_B_POWER        0x0000       R       [15:0] branch B noise power
0x2A     PEAK_A_LAG           0x0000       R       [7:0] branch A lag of the correlation peak
0x2B     PEAK_B_LAG           0x0000       R       [7:0] branch B lag of the correlation peak
0x2C     ERROR_POWER          0x0000       R       [15:0] equalizer error power
0x2D     NCO_FREQUENCY        0x0000       R       [15:0] carrier NCO frequency word
0x2E     PWM_DUTY             0x0800       R       [15:0] VCXO PWM duty
0x2F     WINDOW_OFFSETS       0x0000       R       [7:0] branch A, [15:8] branch B window offset in service,
                                                   two's complement half-symbols, even, -32 to +32
0x30     WINDOW_CLAMPS        0x0000       R       [7:0] branch A, [15:8] branch B estimates whose peak lay
                                                   outside the window range
0x31     WINDOW_MOVES         0x0000       R       [7:0] window moves switched in at a field-sync segment
=======  ===================  ===========  ======  ===============================================================

The reset values of the status registers at 0x20 and above, and of the live STATUS bits, are those of the units that drive them, and the formats of the status and tuning fields are given in the sections of those units. STATUS reads 0x0000 at reset, until the clear sequence sets ``clear_done``.

CONTROL bits 0, 1, 3 and 4 hold the value last written, so a write must carry all of them. Writing 1 to ``force_relock`` (bit 2) sends one pulse to acquisition, which drops segment lock and acquires the reference path again. The bit reads as zero. ``carrier_locked`` is set while the carrier loop holds the NCO on the acquisition antenna's pilot, and no field sync brings lock without it. A handover keeps it. ``acquisition_branch`` is the antenna whose pilot, segment sync and field sync acquisition follows, 0 for ``adc_a_data`` and 1 for ``adc_b_data``. While segment lock is off it changes when the other antenna's pilot is more than twice as strong. While segment lock is on it changes when the acquisition antenna fades and the other antenna still carries the signal, and at the swap of a new estimate after such a handover when neither antenna is faded or has been for 255 symbols and the sum of the magnitudes of the other antenna's pilot reference parts is more than twice that of the acquisition antenna's (1.41 to 2.83 times in magnitude, with the angle between them). It changes at the end of a symbol slot. ``bist_done`` and ``bist_fail`` copy the pins. ``write_discarded`` is set when a write was discarded because the core had not yet left ``rst_n`` (see SPI port), and stays set until the host writes 1 to it.

Bits 0 to 10 of BIST_FAIL_MAP stand for the SRAM instances in this order: ``corr_a_span``, ``corr_a_lag``, ``corr_b_span``, ``corr_b_lag``, ``taps_a``, ``taps_b``, ``coef_0``, ``coef_1``, ``coef_2``, ``coef_3``. Bit 10 belongs to a fifth coefficient SRAM, which exists only with more than 96 feedback taps, and reads as zero.

Memory BIST
-----------

Raising ``bist_en`` starts a March C- test of all 10 SRAMs at the core clock rate. The test writes and reads each macro through its BIST port, all macros in parallel. It runs the elements w0 ascending, r0 w1 ascending, r1 w0 ascending, r0 w1 descending, r1 w0 descending and r0 ascending over addresses 0 to 255, and the 64-word tap banks skip addresses 64 and above. The two-port coefficient SRAMs are written on port B and read on port A. The test takes 2,560 core clock cycles, and ``bist_done`` rises about 2,570 cycles (18.7 us) after ``bist_en`` rises. ``bist_fail`` is valid while ``bist_done`` is high, and BIST_FAIL_MAP tells which macros failed.

``bist_done``, ``bist_fail`` and BIST_FAIL_MAP keep their values until the next start or ``rst_n``. ``bist_en`` falling before the end aborts the test, which then reports neither done nor fail. While ``bist_en`` is high the SRAMs ignore their functional ports. The test leaves every word at zero, which removes the unit taps of the tap banks, so BIST is run right after ``rst_n`` with the sample port idle and is followed by a core soft reset, whose clear sequence restores the SRAM contents. A core soft reset during the test makes its result invalid, because it also resets the BIST collars in the SRAM wrappers.

Test mode and scan
------------------

``test_mode`` high puts every register on ``core_clk``, bypasses the reset synchronizers so that ``rst_n`` controls every register directly, and masks the soft reset bits. Eight scan chains are shifted while ``scan_en`` is high, with ``core_clk`` at 25 MHz.

In test mode the tester drives the scan inputs and ``scan_en`` from 0 to 10 ns after each rising edge of ``core_clk`` at its pin, and the scan outputs on ``sym_data`` are valid from 21 ns after it until the next edge. It changes ``rst_n`` from 5 to 15 ns after the rising edge, because ``rst_n`` then resets and releases every register directly, and the core clock reaches the registers up to 3 ns after its pin.

=====  =============  ===========
Chain  Scan input     Scan output
=====  =============  ===========
0      adc_a_data[0]  sym_data[0]
1      adc_a_data[1]  sym_data[1]
2      adc_a_data[2]  sym_data[2]
3      adc_a_data[3]  sym_data[3]
4      adc_b_data[0]  sym_data[4]
5      adc_b_data[1]  sym_data[5]
6      adc_b_data[2]  sym_data[6]
7      adc_b_data[3]  sym_data[7]
=====  =============  ===========

Requests that meet
------------------

=====================================================  ==========================================================
Requests                                               Outcome
=====================================================  ==========================================================
SPI write and a hardware update of one register        Only CONTROL bit 2 and STATUS bit 8 are written by
in one cycle                                           hardware. ``force_relock`` clears itself in the cycle
                                                       after it is set, and a write in that cycle wins.
Write of 1 to ``write_discarded`` and a new discarded  The new event wins and the bit stays set. The two cannot
write in one cycle                                     meet in practice, because a write is discarded only
                                                       before the core is running and a clear needs it running.
Read and write of one register                         Frames are served in order. A read is taken at its
                                                       eighth edge, at least eight edges after the end of any
                                                       earlier write, which reaches its register within 40 ns.
Soft reset during a frame                              The SPI port and the register file are outside both soft
                                                       resets, so the frame completes and its write is taken.
``rst_n`` during a frame                               The frame is lost, and the registers return to their
                                                       reset values.
Tap-bank write and matched-filter read                 They never meet. A filter reads the bank in service only
                                                       in slot cycles and accepts writes only outside slots,
                                                       the weight generator writes only the idle bank, and the
                                                       swap follows the last write.
Field sync during a running re-estimation              The running re-estimation wins. A freeze that arrives
                                                       while a re-estimation runs (from the accepted freeze to
                                                       the end of its swap, 33 slots after the swap boundary)
                                                       is ignored by both correlators and counted in
                                                       SKIPPED_FIELD_SYNCS, and so is one that arrives before
                                                       the correlation stores have refilled, 1,455 slots after
                                                       the last accepted freeze. A handover that turns the NCO
                                                       cancels the running re-estimation instead, which is
                                                       counted there too.
Field sync during a pending window move                The field sync wins. Its freeze is accepted, the move
                                                       is dropped and the new estimate decides again.
BIST and functional access                             BIST wins. The SRAMs ignore their functional ports from
                                                       about four core clock cycles after ``bist_en`` rises
                                                       until about four after it falls.
=====================================================  ==========================================================
