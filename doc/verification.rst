Verification
============

kencur-dfe is verified against a reference model written in Python before the RTL. The model is bit exact at the
slot level: for the same ADC samples it gives the same derotated samples, tags, estimates, taps, combined samples
and soft symbols as the RTL. Each unit is checked against its part of the model on its own, and the chip is checked
at its pins by the top-level testbench, which plays the model's stimulus and compares every soft symbol with the
model's. Sign-off runs the same testbench on the RTL and on the netlists.

Reference model
---------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model/front_end.py``
     - ``FrontEnd``: sample pairing, carrier NCO, derotators and acquisition
   * - ``model/correlator.py``
     - ``SyncCorrelator``: the sample store and the PN511 estimate with peak and noise power
   * - ``model/branches.py``
     - ``Branches``: both correlators, the weight generator, both matched filters and the branch combiner
   * - ``model/equalizer.py``
     - ``Equalizer``: feedforward and feedback filters, slicer, LMS updates, training and the soft symbol
   * - ``model/chip.py``
     - ``Chip``: the three groups in a chain, from the ADC stream to the soft symbols on the bus
   * - ``model/pn.py``
     - the segment sync, PN511 and PN63 of ATSC A/53 Part 2, section 5.3.2
   * - ``model/stimulus.py``
     - the two-antenna 8-VSB stimulus (see the stimulus section)
   * - ``model/make_cases.py``
     - the bench cases under ``tests/cases/``

Each group is stepped once per symbol slot. A step takes what the group sees during the slot and returns what its
registers present during the next slot, so ``Chip`` feeds every group with the previous step's outputs of the group
before it. Only integers enter the arithmetic of the groups.

``Chip`` takes the ADC stream from line 0, the first rising edge of ``adc_clk`` after ``rst_n`` rises. The sample
port opens at edge 514, so the model's first sample is line 513. The model runs one slot for each pair of samples in
the stream and lists the soft symbols that the equalizer sends in those slots. Symbols that are still in the
pipeline when the stream ends are not listed.

Bench cases
-----------

Each case is a folder ``tests/cases/<case>/`` of four files that ``$readmemh`` reads. Each file begins with a comment
line that names its generator.

.. list-table::
   :header-rows: 1

   * - file
     - one line per
     - format
   * - ``adc.hex``
     - ``adc_clk`` cycle, line 0 at the first rising edge after ``rst_n`` rises
     - 10 hex digits: ``a_i``, ``a_q``, ``b_i``, ``b_q``, 10 bits each, two's complement
   * - ``symbols.hex``
     - soft symbol on the bus, in order
     - 3 hex digits: ``sym_sync`` in bit 8, ``sym_data`` in bits 7 to 0
   * - ``setup.hex``
     - SPI write made after ``rst_n`` rises and before the sample port opens
     - ``AADDDD``: 7-bit address, 16-bit data, ended by ``ffffff``
   * - ``counts.hex``
     - figure of the case
     - line 0 the number of ADC lines, line 1 the number of soft symbols, then ``AAVVVV`` for each register that
       must read ``VVVV`` at the end of the case, ended by ``ffffff``

``setup.hex`` writes CONTROL and every configuration register (0x10 to 0x1A), so a case depends on no reset value.
The registers in ``counts.hex`` are RELOCK_COUNT to PEAK_B_LAG (0x20 to 0x2B). They hold still once the stream has
ended, because no case ends during a re-estimation and no field sync can be found in the zeros that the testbench
plays after the stream. ERROR_POWER changes with every symbol and is not listed. ``far_echo`` also lists PWM_DUTY
(0x2E), which its saturated timing loop holds at 0x0FFF.

``python3 model/make_cases.py`` (``make cases``) writes every case, and ``python3 model/make_cases.py --check``
writes them into a temporary folder and fails when a file in ``tests/cases/`` differs. The cases must be written
again after every change to the model or the stimulus. Case names may be given to write only those, and ``--list``
describes each case. The cases are described in the stimulus section.

.. list-table::
   :header-rows: 1

   * - case
     - ADC lines
     - slots
     - soft symbols
     - field syncs estimated
   * - ``workload``
     - 12,312
     - 5,899
     - 3,665
     - 1
   * - ``headroom``
     - 12,312
     - 5,899
     - 3,665
     - 1
   * - ``single_path``
     - 19,968
     - 9,727
     - 7,493
     - 3
   * - ``snr_step``
     - 17,304
     - 8,395
     - 6,161
     - 2
   * - ``fading``
     - 17,304
     - 8,395
     - 6,161
     - 2
   * - ``relock``
     - 17,606
     - 8,546
     - 6,312
     - 2
   * - ``far_echo``
     - 65,648
     - 32,567
     - 30,326
     - 1

All cases together take 2.6 MB. Writing them takes about 24 s, of which the model takes about 22 s.

Unit checks
-----------

Each folder of ``tests/unit/`` drives one group's RTL, with the kit's SRAM models where it has SRAMs, and compares
it with the model or with the specification's values. The front-end, branch, equalizer and periphery checks also
run with a planted fault, which they must report.

.. list-table::
   :header-rows: 1

   * - folder
     - RTL
     - compared
   * - ``front_end``
     - captures, slot sequencer, NCO, derotators, acquisition
     - derotated pairs and tags of every slot, pairing slips and the status, through acquisition, several short
       fields, a forced relock and a timing jump
   * - ``sync_correlator``
     - ``pn_sequence``, ``sync_correlator``
     - the PN511 chips, the 256 lag estimates as stored, peak and noise, including lags near 255
   * - ``branches``
     - weight generator, matched filters, combiner
     - tap words, swap timing, ``ff_rescale`` and the combined samples
   * - ``equalizer``
     - equalizer with its lanes and coefficient SRAMs
     - soft symbols, coefficients and error power, on a channel with a long echo and with training
   * - ``periph``
     - SPI port, register file, clock and reset control, symbol output, memory BIST
     - frames, register values, reset behaviour of each domain, the symbol bus and the March test

Testbench runs
--------------

The testbench ``tb/kencur_dfe_tb.sv`` drives the chip's pins only. Its runs are chosen with ``+test=``. Every case
run compares each soft symbol with ``symbols.hex`` and reads the registers of ``counts.hex`` at the end. While the
chip must send nothing, any symbol on the bus fails the run. After the stream the testbench plays zeros until the
listed symbols have arrived.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - checks beyond the symbols and end registers
   * - ``workload``
     - ``workload``
     - one acquisition, one swap, regular ``sym_sync``; prints ``msym_per_s`` and ``tap_swap_boundary``
   * - ``headroom``
     - ``headroom``
     - ``adc_clk`` 6% fast, no symbol lost; prints ``headroom_msym_per_s``
   * - ``single_path``
     - ``single_path``
     - slicer error in the segment after each swap, regular ``sym_sync`` throughout
   * - ``snr_step``
     - ``snr_step``
     - slicer error in the segment after each swap
   * - ``fading``
     - ``fading``
     - slicer error in the segment after each swap
   * - ``relock``
     - ``relock``
     - RELOCK_COUNT at least 2, ``sym_sync`` regular again after the relock, slicer error after each swap
   * - ``far_echo``
     - ``far_echo``
     - peak and noise power of both branches as the model gives them, then the carrier loop at its negative limit
       and the timing loop past its positive limit with every symbol compared, and PWM_DUTY at full scale
   * - ``reset_pin``
     - ``workload``
     - ``rst_n`` in mid-traffic, ``sym_valid`` low at once, then the stream again, bit exact
   * - ``reset_soft``
     - ``single_path``
     - core soft reset, then capture soft reset, each set and cleared over SPI in mid-traffic: no stale symbol,
       registers kept, lock regained
   * - ``short_fields``
     - ``short_fields``
     - fields of two segments, so predicted field syncs, PN511 training and successive re-estimations are reached;
       then a stream without field syncs, so field lock drops while segment lock holds
   * - ``spi``
     - ``workload``
     - a write before the core leaves reset (discarded, flagged), read-only and unlisted addresses, frames at the
       timing limits and back to back, aborted frames, with the traffic bit exact
   * - ``bist``
     - ``workload``
     - ``bist_done`` and no ``bist_fail``, then a core soft reset and bit-exact traffic

The slicer error is judged on the 832 symbols that start 64 symbols after the swap: the mean square distance of the
soft symbols from their nearest level must stay under 40 (soft symbol units, a level step being 32).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - measurement
     - limit
   * - ``msym_per_s``
     - ``workload``
     - soft symbols on the bus from the first ``sym_sync`` to the last symbol of the case, over whole ``adc_clk``
       cycles
     - at least 10.76
   * - ``headroom_msym_per_s``
     - ``headroom``
     - the same with ``adc_clk`` 6% fast, given only when every symbol arrived and matched
     - at least 11.4
   * - ``tap_swap_boundary``
     - ``workload``
     - SWAP_BOUNDARY_WORST read at the end of the run
     - at most 3

The ADC delivers one symbol every two cycles of ``adc_clk``, so the bus carries 10.76 Msym/s at the nominal clock and
11.41 Msym/s at 6% fast when no symbol is lost. The workload expects its swap at boundary 2. The headroom case moves
the swap to boundary 3, because at the faster rate the taps are not certain to be written before boundary 2, and
the model can only be exact where the swap boundary does not depend on the ratio of the clocks.

Design review findings
----------------------

.. list-table::
   :header-rows: 1

   * - finding
     - covered by
   * - R1, the swap moves the output and steps the gain
     - ``single_path`` (the peak lag stays at the reference lag and ``sym_sync`` stays regular over three swaps),
       ``snr_step`` and ``fading`` (slicer error after the swap), ``relock`` (the window moves only at the relock,
       which RELOCK_COUNT reports)
   * - R2, a reset of one domain desynchronizes the Gray FIFOs
     - ``reset_soft`` and ``reset_pin`` (no stale symbol, regular ``sym_sync`` after), and the
       reset checks of ``tests/unit/periph``
   * - R3, the core soft reset cannot be cleared
     - ``reset_soft`` (set and cleared over SPI, read back in the next frame)
   * - R4, the SPI frame reset races the write handshake
     - ``spi`` (``spi_cs_n`` rising right after the last edge, back-to-back frames, aborted frames) and every run's
       first frame right after ``rst_n``
   * - R5, SRAM contents undefined after reset
     - every case run, whose first symbols pass through taps and coefficients that only the clear sequence has
       written, the same runs on the netlists, and ``bist`` (the clear after the core soft reset restores the taps
       that the March test overwrote)
   * - R6, the first field sync after acquisition is never estimated
     - ``workload`` (the field sync that brings lock is estimated and its taps enter service at boundary 2) and
       ``relock`` (the same after a loss and regain of lock)
   * - R9, noise computed before the window exists
     - ``far_echo`` and the correlator's unit check
   * - R10, a gap in the correlation store
     - the correlator's unit check at lags near 255

In ``far_echo`` the model's noise estimate of branch A is 185 with the echo and 136 for the same stream without it,
while the mean over every lag outside the window would be 554.

After its last segment ``far_echo`` sweeps the carrier down past the NCO's lowest frequency of -1/32 cycle per sample
and back, with a raised pilot that the carrier loop follows, so the loop's integrator and frequency word reach
their negative limit. Branch A's samples then alternate so that the timing error is about +480 in every slot, and
the timing integrator passes its positive limit some 770 slots before the end. Segment syncs stay in the stream,
so lock holds and every symbol is compared. This catches the sign-off mutants that send a saturated loop to the
wrong limit or change the limit, 27 of 30 over all modules (16 of 20 in control).

Own checks on netlists
----------------------

``checks/simulate.py`` runs three short Icarus simulations with the kit's cell, SRAM and pad models, on the RTL or on
any netlist (``make checks``). Each has a target with a planted fault that must fail.

.. list-table::
   :header-rows: 1

   * - target
     - check
     - planted fault
   * - ``xstate-rtl``, ``xstate-netlist``
     - no control output (``sym_valid``, ``sym_sync``, ``sym_data``, ``bist_done``, ``bist_fail``, ``spi_miso``,
       ``vcxo_pwm``) is unknown at the end of reset or at any edge in the 600 core cycles after it
     - ``xstate-bad``: the reset pin of the ``bist_done`` register tied high
   * - ``scan-shift``
     - each of the eight chains, traced from its scan-out multiplexer back to its input pad, shifts a pattern out
       after exactly the length in ``build/flow/scan_chains.txt``, at 25 MHz in test mode
     - ``scan-shift-bad``: chain 3 skips one flop
   * - ``bist-netlist``, ``bist-fault``
     - ``bist_done`` rises 2,560 to 2,580 cycles after ``bist_en`` with ``bist_fail`` low, and with a stuck bit in
       ``coef_2`` ``bist_fail`` rises
     - ``bist-bad``: the fault-free expectation on the faulted model

CI runs the reset check on the RTL and the synthesized netlist and the BIST check on the RTL. The scan-shift and
netlist BIST checks take about 5 minutes together and run with ``make checks``. ``make signoff`` runs the reset and
BIST checks on the final netlist ``build/flow/final.v`` and the scan shift on the final database. On the routed chip
of run real9 all four passed (``runs/07_first_routed_chip.rst``).

Three more own checks read the routed chip (``scripts/checks_final.mk``).

.. list-table::
   :header-rows: 1

   * - target
     - check
     - planted fault
   * - ``em-check``
     - every supply wire segment and via of VDD and VSS, at the currents of sign-off's ``ir`` check, stays under 60%
       of the technology LEF's DC limit; vias are judged per cut, and their current per area of cut is reported beside
     - ``em-check-bad``: a current file with one segment at 66.7%, and a malformed one
   * - ``final-check``
     - utilization of cells and macros over the core, the non-default rule and the Metal4 and Metal5 wiring of the
       core clock's first two levels from its pad, and supply entry at the core supply pads only
     - ``final-check-bad``: the clock-tree database with the rule taken off the pad's net
   * - ``layer-check``
     - no wire or via of a signal or clock net (every net but the supplies, special wiring included) above Metal5,
       the specification's top signal layer; it stands in for sign-off's ``routing`` item ``top_layer``, which counts
       the ports on their bond pads' TopMetal2
     - ``layer-check-bad``: a TopMetal1 via and wire added to the core clock's pad net, and a missing database

``fill_bad`` in ``flow/Makefile`` shows the Activ and GatPoly density check of ``flow/fill.py`` failing on the GDS
without its own fill.

Known misses and weaknesses
---------------------------

Every bench run passes. The bench judges the slicer error only after the second and later swaps. In the model, the
``workload``, ``headroom`` and ``far_echo`` cases, whose two-path channels carry an echo of 0.25 and more, end their
only swap without an open eye (mean square 82 to 90, where about 85 means no information). About 22% of decisions are
wrong right after the restart at the first swap, and adapting from them does not open the eye, although the same
equalizer reaches about 34 when given the right decisions. Training on a whole field sync needs a predicted
field-sync segment, 313 segments after the first, which no bench run reaches. On the same channel with fields of four
segments, the next field sync's training opens the eye (83 to 29). A blind start-up or training on the first field
sync is needed to close this.

``snr_step`` passes with the bench's stimulus seed (44.6 against 54). With two of six other seeds it does not: the
first estimate's peak lands one lag late, the noise reads several times too high, and no eye forms after the first
swap.

A branch whose strongest path lies outside the common window contributes almost nothing (design review S2). No run
covers it.

Seven of sign-off's drawn mutants survive the bench (run real13, default draw), within the bars of 26 of 30 and
14 of 20 but each still wanting a better test:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the bench misses it
   * - 11 (all)
     - ``rtl/slicer.sv:122``, bit 4 of ``distance`` inverted in ``distance > 15'sd511``
     - not analysed
   * - 15 (all)
     - ``rtl/training_sequence.sv:29``, bit 7 of ``symbol_index`` stuck at 1 in ``symbol_index != PN_LAST``
     - the bench never trains on a whole field sync (see above), so the end of the PN sequence is not reached
   * - 31 (all)
     - ``rtl/branch_combiner.sv:57``, ``u_relock`` never reset
     - a lost reset shows only where a reset comes while ``u_relock`` is 1; whether any run does so was not looked into
   * - 96 (control)
     - ``rtl/correlation_engine.sv:92``, ``pass_start >= 9'd318`` stuck at 0
     - not analysed
   * - 107 (control)
     - ``rtl/sample_store.sv:162``, ``merge_pipe[2]`` stuck at 1 as a condition
     - not analysed
   * - 111 (control)
     - ``rtl/weight_generator.sv:237``, ``swap_boundary > swap_boundary_worst`` stuck at 1
     - not analysed
   * - 112 (control)
     - ``rtl/sram_collar.sv:73``, ``~bist_mode`` stuck at 1
     - not analysed

The reasons given are read from the RTL and from this document's account of the cases; none was confirmed
by a run of its own.
