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
   * - ``alone.hex``
     - swap, in ``split_paths``, ``early_lock`` and ``pre_echo`` only
     - 8 hex digits: the mean square slicer error of branch A alone after that swap, in hundredths
   * - ``levels.hex``
     - soft symbol on the bus, in ``fade_a``, ``equal_near_precursor``, ``equal_far_precursor``, ``fade_dip``,
       ``fade_turn``, ``fade_fields``, ``fade_jump``, ``handover_jump``, ``turn_freeze``, ``turn_return``,
       ``relock_fade``, ``precursor_near`` and ``precursor_weak`` only
     - 1 hex digit: the level sent for that symbol, 0 to 7 for -7 to +7, or ``f`` where none is known
   * - ``field_syncs.hex``
     - field-sync segment of the stream whose PN511 ends in the stream, in ``echo_sync`` only
     - 8 hex digits: the ADC line at which the segment starts on a path of delay 0
   * - ``fade.hex``
     - event, in ``fade_dip``, ``fade_turn``, ``fade_fields``, ``fade_jump``, ``handover_jump``, ``turn_freeze``,
       ``turn_return`` and ``relock_fade`` only
     - 8 hex digits: line 0 the ADC line at which the stream's first field-sync segment starts, line 1 the stream
       symbol at which the first fade starts, line 2 that of the timing jump (``fade_jump``, ``handover_jump``) or
       of the second fade's start (``turn_freeze``, ``turn_return``, ``relock_fade``), both counted from the start
       of that segment, and in ``relock_fade`` line 3 the ADC line at whose rising edge the testbench starts the
       ``force_relock`` write
   * - ``writes.hex``
     - register write during the stream, in ``single_path`` only
     - two lines for each write: 8 hex digits, the ADC line at whose rising edge the testbench starts it, then
       ``AADDDD`` as in ``setup.hex``

``setup.hex`` writes CONTROL and every configuration register (0x10 to 0x1B), so a case depends on no reset value.
The registers in ``counts.hex`` are RELOCK_COUNT to PEAK_B_LAG (0x20 to 0x2B) and WINDOW_OFFSETS to WINDOW_MOVES
(0x2F to 0x31). They hold still once the stream has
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
     - 14,042
     - 6,764
     - 4,507
     - 2
   * - ``headroom``
     - 14,874
     - 7,180
     - 4,923
     - 2
   * - ``single_path``
     - 20,034
     - 9,760
     - 7,503
     - 2
   * - ``snr_step``
     - 17,370
     - 8,428
     - 6,171
     - 2
   * - ``snr_step_slip``
     - 24,026
     - 11,756
     - 6,171
     - 2 (the first field sync is not accepted)
   * - ``fading``
     - 17,370
     - 8,428
     - 6,171
     - 2
   * - ``relock``
     - 25,788
     - 12,637
     - 9,918
     - 3
   * - ``soft_reset``
     - 27,354
     - 13,420
     - 11,163
     - 5
   * - ``far_echo``
     - 67,378
     - 33,432
     - 31,175
     - 2
   * - ``short_fields``
     - 43,994
     - 21,740
     - 19,483
     - 3
   * - ``split_paths``
     - 17,370
     - 8,428
     - 6,171
     - 2
   * - ``moving_paths``
     - 22,362
     - 10,924
     - 8,667
     - 3
   * - ``early_lock``
     - 19,434
     - 9,460
     - 7,213
     - 3
   * - ``pre_echo``
     - 14,442
     - 6,964
     - 4,707
     - 2
   * - ``early_branch``
     - 19,434
     - 9,460
     - 4,696
     - 2 (acquisition on branch B at the second field sync)
   * - ``false_sync``
     - 17,370
     - 8,428
     - 6,171
     - 2
   * - ``early_sync``
     - 20,346
     - 9,916
     - 5,338
     - 2 (the first field sync comes before carrier lock and is refused)
   * - ``lost_a``
     - 20,698
     - 10,092
     - 4,507
     - 2 (acquisition on branch B at the second field sync)
   * - ``lost_b``
     - 20,698
     - 10,092
     - 7,835
     - 3
   * - ``far_precursor``
     - 15,706
     - 7,596
     - 5,339
     - 2
   * - ``near_precursor``
     - 15,706
     - 7,596
     - 5,339
     - 2
   * - ``weak_precursor``
     - 15,706
     - 7,596
     - 5,339
     - 2
   * - ``early_freeze``
     - 23,020
     - 11,253
     - 8,996
     - 3
   * - ``echo_noise``
     - 15,706
     - 7,596
     - 5,339
     - 2
   * - ``equal_near_precursor``
     - 15,706
     - 7,596
     - 5,339
     - 2
   * - ``equal_far_precursor``
     - 15,706
     - 7,596
     - 5,339
     - 2
   * - ``fade_a``
     - 37,338
     - 18,412
     - 16,155
     - 4
   * - ``echo_sync``
     - 43,994
     - 21,740
     - 19,483
     - 6
   * - ``fade_weak``
     - 30,682
     - 15,084
     - 9,499
     - 3
   * - ``fade_dip``
     - 20,698
     - 10,092
     - 7,835
     - 3
   * - ``fade_turn``
     - 27,354
     - 13,420
     - 11,163
     - 4
   * - ``fade_fields``
     - 47,322
     - 23,404
     - 21,147
     - 7
   * - ``fade_jump``
     - 50,650
     - 25,067
     - 20,289
     - 3
   * - ``handover_jump``
     - 55,642
     - 27,564
     - 20,637
     - 6
   * - ``turn_freeze``
     - 37,338
     - 18,412
     - 16,155
     - 4
   * - ``turn_return``
     - 34,010
     - 16,748
     - 14,491
     - 5
   * - ``relock_fade``
     - 40,666
     - 20,076
     - 15,720
     - 6
   * - ``precursor_near``
     - 43,994
     - 21,740
     - 19,483
     - 6
   * - ``precursor_weak``
     - 30,682
     - 15,084
     - 12,827
     - 4

``split_paths``, ``early_lock`` and ``pre_echo`` also have ``alone.hex``: ``make_cases.py`` plays the same stream
with branch B's samples zero through the model and measures the slicer error after each swap as the testbench does.
Branch A alone stands for a single antenna. Every case ends at least 33 slots after the start of its last
segment, so that a swap there has switched both branches.

``make_cases.py`` writes ``levels.hex`` from the stream's own symbols and the model's soft symbols. The symbols of
one lock follow consecutive stream symbols, starting 317 symbols before the lock's first ``sym_sync`` (at symbol
index 515 of its field-sync segment). That ``sym_sync`` marks symbol index 0 and so fixes the stream position
modulo a segment, and the segment is the one whose levels agree best with the decisions. A new lock starts at every
``sym_sync`` spacing other than 832. Symbols of a lock that has no ``sym_sync`` get ``f``.

All cases together take 13.6 MB. Writing them takes about 70 s, nearly all of it in the model.

The workload, headroom and far_echo cases have fields of three segments (FIELD_SEGMENTS 3, written by their
``setup.hex``), so that a second field sync trains the equalizer and is estimated during full-rate equalization
within a short run. Their first swap restarts the equalizer at boundary 2 (3 in headroom), and one segment of
decisions separates it from the training, as in a field of 313 segments. The default of FIELD_SEGMENTS stays 313.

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
     - one acquisition, two swaps, regular ``sym_sync``, slicer error after the first training, the second
       re-estimation at full rate; prints ``msym_per_s``, ``tap_swap_boundary``, ``peak_start_ns`` and
       ``peak_end_ns``
   * - ``headroom``
     - ``headroom``
     - ``adc_clk`` 6% fast, no symbol lost, slicer error after the first training; prints
       ``headroom_msym_per_s``
   * - ``single_path``
     - ``single_path``, then ``early_sync`` and ``fade_fields``
     - slicer error after the first training and in the segment after each swap, regular ``sym_sync`` throughout;
       the first swap at boundary 3, then SWAP_BOUNDARY set to 2, so SWAP_BOUNDARY_WORST (3) differs from
       SWAP_BOUNDARY_LAST (2). WINDOW_LEAD 0 from the slot in which the equalizer takes index 514 of the first
       trained field-sync segment, and 8 again 30 slots later, with every symbol compared (see Mutants). In
       ``early_sync`` the slicer error of every segment of valid symbols, two whole
       segments of them. In ``fade_fields`` one acquisition, regular ``sym_sync``, segment lock at the end, the wrong
       decisions of every valid segment with the fade's start left out, and a swap for every field sync in the
       fade (see Fades of the acquisition antenna)
   * - ``snr_step``
     - ``snr_step``, then ``snr_step_slip``, ``lost_a``, ``lost_b``, ``weak_precursor``, ``fade_a``,
       ``equal_near_precursor`` and ``equal_far_precursor``
     - slicer error in the segment after each swap, in the first two cases. In ``lost_a`` and ``lost_b`` one
       acquisition, regular ``sym_sync``, segment lock at the end and the slicer error of every segment of valid
       symbols, with either antenna alone. In ``fade_a`` one acquisition, regular ``sym_sync`` and segment lock at
       the end through a fade of the acquisition antenna, and in these three cases the wrong decisions of every
       segment of valid symbols (see Wrong decisions)
   * - ``fading``
     - ``fading``, then ``split_paths``, ``moving_paths``, ``far_precursor`` and ``near_precursor``
     - slicer error in the segment after each swap of the first two, and after the first training in both; in
       ``split_paths`` also at least 1 dB below the error of branch A alone after every swap but the first (design
       review S2); in ``moving_paths`` WINDOW_OFFSETS 0x0400 after the first swap (branch B's window at offset
       4), then one window move (WINDOW_MOVES 1) to 0x0E00; in ``far_precursor`` and ``near_precursor`` the
       slicer error of every segment of valid symbols is printed, and judged only with ``+judge_precursors``
       (``make precursor-check``); in ``fade_dip`` and ``fade_turn`` one acquisition, regular ``sym_sync``, segment
       lock at the end and the wrong decisions of every valid segment with the fade's start left out, and in
       ``fade_turn`` also ``carrier_locked`` at every poll after the first swap
   * - ``relock``
     - ``relock``, then ``early_lock``, ``false_sync``, ``early_freeze``, ``fade_jump``, ``handover_jump`` and
       ``relock_fade``
     - RELOCK_COUNT at least 2, ``sym_sync`` regular again after the relock, slicer error after each swap and after
       the first training that follows the relock; the relock's estimate starts its passes at store word 300, so
       they wrap after word 319. In ``early_lock`` also WINDOW_OFFSETS 0x1414 after the first swap (both windows
       at offset 20, both delays 6 slots), exactly one relock, and the slicer error at least 1 dB below that of
       branch A alone after every swap but the first. In ``false_sync`` RELOCK_COUNT 1, ``sym_sync`` regular
       throughout, segment lock at the end and the slicer error of every segment of valid symbols. In
       ``early_freeze`` RELOCK_COUNT 2, one irregular ``sym_sync`` spacing, and the slicer error of every segment of
       valid symbols after the relock. In ``fade_jump`` at most one relock and one irregular spacing, and either a
       loss of lock within eight segments of the timing jump with the valid segments before the jump within the
       bar on wrong decisions, or every valid segment within it. ``handover_jump`` and ``relock_fade`` as in Second
       events close to a handover
   * - ``far_echo``
     - ``far_echo``, then ``pre_echo``, ``early_branch``, ``echo_noise`` and ``fade_weak``
     - peak and noise power of both branches as the model gives them, then the carrier loop at its negative limit
       and the timing loop past its positive limit with every symbol compared, and PWM_DUTY at full scale; the
       slicer error after the first training only with ``+judge_eye`` (``make eye-check``). In ``pre_echo``
       WINDOW_OFFSETS 0x00F8 after the first swap (branch A's window at offset -8, a delay of 20 slots), the
       slicer error after the second swap and after the first training, and at least 1 dB below that of branch A
       alone after the second swap. In ``early_branch`` acquisition on branch B (STATUS bit 7), WINDOW_OFFSETS
       0x00EA after the first swap (branch A's window at offset -22, a delay of 27 slots), and the slicer error
       after the second swap and after the first training. In ``echo_noise`` NOISE_A_POWER and NOISE_B_POWER
       within a factor of 1.5 of each other. In ``fade_weak`` one acquisition, on branch B, and a regular
       ``sym_sync``, with every symbol compared while branch A alone carries the output at a factor of 8 or more
   * - ``reset_pin``
     - ``workload``
     - ``rst_n`` in mid-traffic, ``sym_valid`` low at once, then the stream again, bit exact, then ``rst_n`` in the
       middle of a write frame (see Resets)
   * - ``reset_soft``
     - ``soft_reset``, then ``workload``
     - core soft reset, then capture soft reset, each set and cleared over SPI in mid-traffic, then the capture
       soft reset released at a known edge (see Resets)
   * - ``short_fields``
     - ``short_fields``, then ``echo_sync``, ``turn_freeze`` and ``turn_return``
     - fields of two segments, so predicted field syncs, PN511 training and successive re-estimations are reached;
       then a stream without field syncs, so field lock drops while segment lock holds. In ``echo_sync`` one
       acquisition at the first field sync, a swap for every field sync of the stream, and the swaps one field apart
       (see Field syncs under an echo). ``turn_freeze`` and ``turn_return`` as in Second events close to a handover
   * - ``spi``
     - ``workload``
     - a write before the core leaves reset (discarded, flagged), read-only and unlisted addresses, frames at the
       timing limits and back to back, aborted frames, with the traffic bit exact, then frames right after aborted
       ones (see Resets)
   * - ``bist``
     - ``workload``
     - ``bist_done`` and no ``bist_fail``, then a core soft reset and bit-exact traffic

The slicer error after a swap is judged on the 832 symbols that start 64 symbols after the swap: the mean square
distance of the soft symbols from their nearest level must be at most 54 (soft symbol units, a level step being 32,
so 54 is a slicer SNR of 20 dB and input without an eye gives about 85). The bench allows twelve runs, so the
``snr_step`` run plays eight cases, the ``fading`` and ``relock`` runs seven, the ``far_echo`` run five, the
``short_fields`` run four and the ``single_path`` run three, each from its own ``rst_n``. The twelve runs must take
under the bench's 40 s together. On a machine shared with other jobs they took 54.5 s, against 48.1 s for the bench
and cases of commit 7236b8c, before the four cases of second events close to a handover, in the same conditions
(the bench built as ``make bench-binary`` builds it, at commit 4abaf46, one pass each, back to back). On an idle
machine the twelve runs took 29.0 s before those cases, so they take about 33 s now, an estimate until a pass there:

.. list-table::
   :header-rows: 1

   * - run
     - before (s)
     - with the four cases (s)
   * - ``relock``
     - 7.21
     - 11.49
   * - ``snr_step``
     - 9.14
     - 8.78
   * - ``short_fields``
     - 4.50
     - 8.08
   * - ``far_echo``
     - 7.66
     - 7.47
   * - ``fading``
     - 7.64
     - 7.23
   * - ``single_path``
     - 4.57
     - 4.63
   * - ``reset_soft``
     - 3.53
     - 3.42
   * - the other five
     - 3.87
     - 3.42

In ``split_paths`` both antennas see paths at 0 and 1.4 us (30 half-symbols), 1.0 and 0.05 on branch A and 0.05 and
1.0 on branch B, at 23 dB SNR each. After the second swap the slicer error is 22.4 against 38.7 for
branch A alone, 2.37 dB better (the bench at commit 04b1c8a).

In ``moving_paths`` branch B has paths at 0 and 14 half-symbols, the earlier one 10 dB below the later. The
earlier path lies close enough ahead to join B's first window, which starts at offset 4 with both paths inside.
It then fades to 35 dB below, so the second estimate finds offset 14 on the later path alone. The change of 10 is
beyond the move tolerance of 4, so that estimate enters service in the old windows, and B's window moves at the
third field-sync segment. The slicer error of this case is printed but not judged.

In ``early_lock`` a window starts after the reference. Branch A's field-sync detector sets the reference and follows
the strongest path of branch A, so this needs an estimate whose strongest path lies later than the path that the
detector locked on. Both antennas have their main path at delay 0 and a path 20 half-symbols earlier (0.03 on A,
0.05 on B), at 23 dB SNR each. On branch A the earlier path rises to 0.8 over the last 200 chips of the first field
sync's PN511 while the main path dips to 0.1, so the detector locks on the earlier path, but over the whole PN511 the
main path still has 3.8 times its lag power. WINDOW_THRESHOLD is 1, so the earlier path does not place the window,
and the first estimate puts both windows at offset 20 with delays of 6 slots. P is 234, which puts the main path at
lag 254 and its skirt at lag 255, the last lag of the peak pass, at 0.71 of the strongest power on branch B, above
the window threshold. The second field sync relocks on the main path, and the relock's free re-estimation brings
both windows back to offset 0. After the second and third swaps the slicer error is 35.8 and 23.4 against 85.8 and
43.2 for branch A alone, 3.80 and 2.67 dB better.

In ``pre_echo`` a window starts before the reference. Branch A has a pre-echo 12 half-symbols ahead of its main
path and 15 dB below it, at 17 dB SNR, and branch B has its main path alone at 26 dB (its pre-echo lies 28 dB
down, below the window threshold). A's pre-echo lies above the window threshold of 1/32 and close enough ahead to
join the window, so A's window starts at offset -8, with a delay of 20 slots, and holds both paths, while B's stays
at 0. After the second swap the slicer error is 39.9 against 86.5 for branch A alone, 3.36 dB better (the model
gives 40.2 against 86.5, measured from the swap in the model rather than from the SPI poll).

In ``early_branch`` a window starts at offset -22. Branch B carries one path of 1.0 and branch A one of 0.5, 22
half-symbols earlier, both at 24 dB. B's pilot is the stronger, so acquisition follows B and the reference lag
holds B's path, and A's window starts at A's own path, offset -22 with a delay of 27 slots, the only case with
that delay on branch A (``lost_a`` reaches 29 on A, and ``lost_b`` 27 on B).

The slicer error after the first training is judged where the interface specification makes the soft symbols valid
(section Valid soft symbols), on the 832 symbols from symbol index 515 of the first trained field-sync segment, with
the same bar. The testbench finds that segment from the bus and the setup: the acquisition's field-sync segment
starts 832 symbols before the first ``sym_sync`` after the last acquisition (the first one, or the one that ends an
irregular spacing), field syncs follow every FIELD_SEGMENTS segments, and the first one that starts with or after
the first swap after the acquisition is trained. Results, from the bench on the RTL at commit 04b1c8a
(``signoff run --only bench``; the model gives the same, since every symbol is compared):

.. list-table::
   :header-rows: 1

   * - run
     - trained segment starts at symbol
     - mean square slicer error
   * - ``workload``
     - 1,981
     - 32.53
   * - ``headroom``
     - 1,981
     - 32.68
   * - ``single_path``
     - 1,981
     - 18.25
   * - ``fading``
     - 2,813
     - 30.12
   * - ``relock``
     - 7,294
     - 18.78
   * - ``split_paths`` (in the ``fading`` run)
     - 2,813
     - 26.31
   * - ``early_lock`` (in the ``relock`` run)
     - 4,487
     - 25.05
   * - ``pre_echo`` (in the ``far_echo`` run)
     - 1,981
     - 35.43
   * - ``early_branch`` (in the ``far_echo`` run)
     - 1,981
     - 25.93
   * - ``far_echo`` (``make eye-check``)
     - 1,981
     - 50.95

Two multipath cases are not judged there. In ``snr_step`` the SNR of branch B falls by 10 dB in the segment before
the training, so the taps in service weight it wrongly until the swap after the training (52.9 after that swap on
the present design; the swap is judged). ``short_fields`` writes 0x0002 to FB_STEP, a feedback step of 2 throughout, far outside the
steps that converge (equalizer section, Adaptation), to drive the coefficients to saturation, and its eye never opens
(207 to 231 a segment).

Valid symbols to the end of a case
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``false_sync``, ``early_sync``, ``lost_a``, ``lost_b``, ``far_precursor``, ``near_precursor``,
``weak_precursor`` and ``early_freeze`` every whole segment of 832 symbols from symbol index 515 of the first trained field-sync segment
after the last acquisition (found as above) up to the last symbol of ``symbols.hex`` is judged with the same bar of
54, and at least one whole segment must be there. The interface specification makes the symbols valid from that
point on, so a channel that the design must serve may not open errors later. Symbols that the zeros after the
stream bring are not judged.

``false_sync`` carries a false field sync built on purpose into the data segment after the training. Its symbols
428 to 491 are the last 64 chips of the PN511 at ±5, so the field-sync detector, which also searches on data,
reaches its threshold of 48 within them and declares a field sync at symbol 491, where the locked timing predicts
none. Segment lock holds and every real field sync arrives where it is predicted, so the run requires RELOCK_COUNT
1, a regular ``sym_sync`` throughout, segment lock at the end and every valid segment under the bar.

In ``early_sync`` the first accepted sample is on time, so the first pairing window keeps and settles the pairing,
and the first field sync, 700 symbols after that sample, comes while the carrier loop still pulls the NCO from 170
degrees. The stream has no carrier offset. A field sync is accepted only once the carrier is locked, so acquisition
comes at the second field sync, a field later, and the stream runs three segments past the trained field sync, so
that two whole segments of valid symbols follow the point of validity. On the bench they give 3.97 and 2.95. The
same stream on the design before the acquisition rules (commit f646ad1, its model and RTL, with this stream
length and that commit's testbench) acquires at the first field sync and gives 26.78, 65.30, 87.44, 54.33, 4.59
and 3.01 over six valid segments, three above the bar, every symbol matching its model.

``lost_a`` and ``lost_b`` give one antenna noise only, as much as the other antenna's channel brings at 38 dB, and
the other a path of 1.0 with earlier paths of 0.19 two symbols ahead in its phase and 0.15 half a symbol ahead in
opposite phase. The receiver must go on when either antenna fades, so each case requires one acquisition, a regular
``sym_sync``, segment lock at the end and every valid segment under the bar.

``far_precursor`` and ``near_precursor`` put an earlier path in the main path's phase on both antennas, 0.1 at 12
symbols and 0.3 at 5 symbols ahead, which the windows must serve. Both miss the bar (see Known misses), so their
valid segments are printed in the ``fading`` run and judged only with ``+judge_precursors``.

``weak_precursor`` gives branch B an earlier path of 0.16 10 lags ahead of its main path of 0.8, at 30 dB, whose
two strongest lags reach 0.68 and 0.65 of B's window level (model), so B's window stays at offset 0. The squared real
parts of the two lags together lie above the level, so a window test that reads the power pipeline between two lag
powers takes the path in and moves the window to -10. The run requires WINDOW_OFFSETS 0x0000 after the
first swap and every valid segment under the bar.

``early_freeze`` slips the stream forward by 2,167 symbols 300 symbols after the first accepted freeze, while the
store is still frozen for that estimate, so that a field-sync segment starts 250 symbols after the slip. That field
sync lies off the locked timing while segment lock still holds, so it does not replace the lock, and the relock
comes at the next field sync, a field later. In the model its freeze is accepted 4,489 slots after the first, far
beyond the refill wait of 1,455 slots, and no freeze is refused (SKIPPED_FIELD_SYNCS 0). The run requires exactly
one relock, one irregular ``sym_sync`` spacing and every valid segment after the relock under the bar.

``echo_noise`` gives both antennas the same thermal noise, that of a single path of 1.0 at 22 dB, and branch A an
echo of 0.707 40 symbols after its main path, outside the window. The noise estimates must follow the thermal
noise, so NOISE_A_POWER and NOISE_B_POWER must agree within a factor of 1.5. Lags within 8 of a path lag are left
out, and each estimate is floored at 2^-15 of its own branch's path energy. At 22 dB both estimates sit on that
floor: the bench reads 27 and 18, a ratio of 1.50, exactly at the bar, because A's echo adds half of its main
path's energy. In the model the same stream gives 27 and 18 with seeds 1 to 3 as well, and 18 and 18 without the
echo with seed 115 and seeds 1 to 3. The ratio is therefore set by the floors, not by the spread of the noise, and
the check has no margin (see Known misses). Branch A's echo corrupts the chips of the second field sync, which
the detector misses, so the registers hold the first estimate.

Wrong decisions
~~~~~~~~~~~~~~~

The host decodes the valid soft symbols with its trellis and Reed-Solomon decoders, so ``fade_a``,
``equal_near_precursor`` and ``equal_far_precursor`` are judged on wrong decisions. A symbol is wrong when its nearest
slicer level differs from the level sent, which ``levels.hex`` gives, and a symbol whose level is not known counts
as wrong. Every whole segment of 832 symbols from symbol index 515 of the first trained field-sync segment after the
first acquisition (found as above from the first ``sym_sync``) to the last symbol of the case may hold at most 20
wrong decisions, and at least one whole segment must be there. Each case allows one acquisition, so a relock does
not move the point of validity.

The bar follows from the decoders. They reach the threshold of visibility at a slicer SNR of about 15 dB in white
noise, where about 18% of the decisions are wrong. The bar of 54 on the mean square slicer error is a slicer SNR of
20 dB, 5 dB above that threshold, and white noise at 20 dB leaves 2.5% of the decisions wrong. 20 of 832 (2.4%)
keeps that margin on the decisions themselves, which the decoders see, whatever the distribution of the error.

``fade_a`` gives one path on each antenna, 1.0 on A and 0.8 on B, at 36 dB with no carrier offset, in fields of four
segments. The chip acquires on branch A at the first field sync. Two fields later, from the start of the field-sync
segment, antenna A receives only its own noise for eight segments, which hold two field syncs, and then its signal
again, while antenna B stays clean. The receiver must go on when either antenna fades, so the run requires
RELOCK_COUNT 1, a regular ``sym_sync``, segment lock at the end and every valid segment within the bar, from symbol
index 515 of the field-sync segment one field before the fade to four segments after the fade.

``equal_near_precursor`` and ``equal_far_precursor`` play the streams of ``near_precursor`` and ``far_precursor``,
with their seeds, but with branch B's earlier path as strong as A's: 0.3 5 symbols ahead and 0.1 12 symbols ahead
of main paths of 1.0 on A and 0.8 on B, in their phase, at 38 dB. Each requires one acquisition, a regular
``sym_sync`` and every valid segment within the bar. ``near_precursor`` and ``far_precursor`` keep their mean square
judgement under ``+judge_precursors``. In the model on the present design, with their levels found as for
``levels.hex``, they give 36 and 17 wrong decisions in their two valid segments (``near_precursor``) and 61 and 108
(``far_precursor``), against 148 and 209 (``equal_near_precursor``) and 80 and 107 (``equal_far_precursor``). The
equal cases are the harder form of the same channels, and they replace neither.

Fades of the acquisition antenna
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fade_dip``, ``fade_turn``, ``fade_fields`` and ``fade_jump`` fade antenna A, on which the chip locks, and judge
what the receiver must keep through the fade. Each gives one path on each antenna, 1.0 on A and 0.8 on B, at 30 dB
with no carrier offset, in fields of four segments (eight in ``fade_jump``). The chip acquires on branch A at the
first field sync, and from symbol 249 of the data segment after the field sync two fields later antenna A receives
only its own noise. The bench finds the fade and the timing jump on the bus from ``fade.hex``: the acquisition's
field-sync segment starts 832 symbols before the first ``sym_sync``, and the bus follows the stream from there up
to the jump. It first requires the first symbol before the ADC line of the second field-sync segment, so that the
acquisition came at the first.

Each case is judged on wrong decisions as above, with the fade's start left out. The front end flags the fade
about 75 symbols after it begins, and until then the symbols come at B's share of the level (interface
specification, Valid soft symbols), so wrong decisions among the first 160 symbols of the fade are not counted and
the rest of that segment keeps the bar of 20. In the model, on streams like that of ``fade_dip`` with seeds 1 to 160
and B at 50 and 100 degrees, 310 of 320 lock at the first field sync. In 257 of them the flag holds through the
fade's first segment, and their fade starts give 11 to 99 wrong decisions, all within the first 160 symbols but one,
232 symbols in. The other 53 clear the flag early in the fade, as ``fade_dip`` does on the present design.

.. list-table::
   :header-rows: 1

   * - case
     - fade
     - judged beyond the symbols, the end registers and the wrong decisions
   * - ``fade_dip``
     - eight segments, of which the case plays one (seed 14, B at 50 degrees)
     - one acquisition, a regular ``sym_sync`` and segment lock at the end. With this stream B's 16-slot pilot
       average dips on data below half its reference soon after A is flagged, which must not end the fade, because
       a fade stays flagged until the faded antenna's pilot returns and a faded antenna is never passed alone
   * - ``fade_turn``
     - two segments, then A's signal again turned by 180 degrees against B's (seed 2, B at 100 degrees)
     - as ``fade_dip``, and ``carrier_locked`` (STATUS bit 6) set at every poll from the first swap to the end of
       the stream. STATUS is read with the swap and relock counters, about every 60 symbols. With A back at its old
       phase the same stream keeps the carrier lock and has no wrong decision after the fade's start (model and
       bench), and a return at another phase must do as well
   * - ``fade_fields``
     - six fields, of which the case plays the first four field syncs (seed 2, B at 100 degrees)
     - as ``fade_dip``, and an estimate in every field from the antenna that carries the signal: a swap within
       three segments of the start of every field-sync segment that starts after the fade's start and three
       segments or more before the end of the case (the field syncs 12, 16 and 20 segments after the first). The
       stream runs past the fourth field sync in the fade, so that with LOCK_COUNT at its reset value of 4 a loss
       of the lock shows at the end
   * - ``fade_jump``
     - to the end of the case, and two segments after the fade's start a timing jump of 61 half symbols, which
       puts the samples between symbols (seed 2, B at 100 degrees)
     - at most one relock and one irregular ``sym_sync`` spacing. Without the fade the segment-sync monitor drops
       the lock 4.7 to 6.7 segments after such a jump (model, seeds 2, 14 and 21 with jumps of 21, 61, 73 and 81
       half symbols), and the next field sync relocks. The run requires either a loss of lock within eight
       segments of the jump, seen as the bus quiet for 832 ADC cycles, with every valid segment before the jump
       within the bar, or, with the lock held, every valid segment to the end within it. ``levels.hex`` follows the lock's ``sym_sync``, so
       symbols decided on a symbol index that the jump has moved count as wrong. The relock itself would come at
       the field sync 32 segments after the first, beyond the case's 28, and is judged by ``relock``

All four pass with every symbol matching the model (``.ci/run`` at commit c2bc8d2, bench 17 of 17 items).
``fade_dip`` and ``fade_turn`` have no wrong decision beyond the fade's first 160 symbols (32 and 30 among them), and
``fade_turn`` keeps ``carrier_locked``. ``fade_fields`` has a swap at each of the three field syncs in the fade and no
wrong decision beyond the fade's start. ``fade_jump`` loses the lock within eight segments of the jump, with 1 wrong
decision in the valid segments before it.

Second events close to a handover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``handover_jump``, ``turn_freeze``, ``turn_return`` and ``relock_fade`` bring a second event close to a handover
(design review H19, H17, H18 and H23). They use the streams of the fade cases above, with B at 100 degrees, seed 2
and fields of four segments, and are judged on wrong decisions in the same way. The first 160 symbols of every fade
are left out. ``levels.hex`` follows each lock's ``sym_sync``, so a symbol whose tag names another symbol index than
the one sent counts as wrong. The bench finds a fade after a relock from the relock's first ``sym_sync``, which
follows the ADC lines of its segment's index 0 by less than a segment.

.. list-table::
   :header-rows: 1

   * - case (run)
     - events
     - judged beyond the symbols, the end registers and the wrong decisions
   * - ``handover_jump`` (``relock``)
     - A faded to the end from symbol 400 of the data segment after the field sync two fields after the lock, and
       two segments later, after the handover and before the next field sync, a skip of two samples, so the path
       comes one symbol earlier
     - at most one relock and one irregular ``sym_sync`` spacing, two regular ones at the end and segment lock at the
       end. Without the fade such a jump relocks at the second field sync after it (front-end section, Lock and
       tag). When the ``sym_sync`` timing changes, which must happen within two fields of the jump, the valid
       segments before the jump are judged, and then every valid segment from that ``sym_sync`` on, or from the
       relock's point of validity where RELOCK_COUNT rose. Otherwise every valid segment to the end is judged
   * - ``turn_freeze`` (``short_fields``)
     - A faded from symbol 300 of the segment before the field sync two fields after the lock for two segments,
       back turned by 180 degrees, and a field later B faded from symbol 329 of the field-sync segment for two
       segments, so that the hand back to A turns the NCO inside the span of that segment's freeze
     - one acquisition, a regular ``sym_sync``, segment lock at the end and ``carrier_locked`` at every poll from the
       first swap, as in ``fade_turn``
   * - ``turn_return`` (``short_fields``)
     - A faded from symbol 300 of the data segment after the field sync two fields after the lock for two segments,
       back turned by 180 degrees, and B faded from 25 symbols after A's return for two segments, so that the hand
       back to A comes while A's flag clears
     - as ``turn_freeze``
   * - ``relock_fade`` (``relock``)
     - B faded from symbol 500 of the data segment after the field sync two fields after the lock for five segments,
       ``force_relock`` written 400 symbols after B's fade starts, about 325 after B is flagged, and A faded from
       symbol 500 of the segment after the field sync that follows B's return for two segments, before that
       estimate's swap
     - RELOCK_COUNT 2, one irregular ``sym_sync`` spacing, two regular ones at the end and segment lock at the end.
       The first lock's valid segments are judged up to the symbol received when the write starts, and the
       relock's from its point of validity to the end, through A's fade

The ``force_relock`` write of ``relock_fade`` starts at the rising edge of the ADC line that ``fade.hex`` gives, with
the testbench's SPI polls held off for 256 ADC cycles before it, so it is taken in the same slot on every run.
``make_cases.py`` gives the model that slot: 12 slots after the slot of that ADC line, which covers the write's 24
``spi_sclk`` periods, the toggle's synchronizer and the slot sequencer's wait for samples. The value was found on
the bench as the one for which every symbol matches.

Field syncs under an echo
~~~~~~~~~~~~~~~~~~~~~~~~~

``echo_sync`` gives branch A a path of 1.0 and an echo of 0.6 (-4.4 dB) 30 symbols later at -78 degrees against
it, at 36 dB, and branch B a path of 0.3 at 24 dB, in fields of four segments with no carrier offset, over six field
syncs. The echo's quadrature part leaks into the on-time real part of branch A that the field-sync detector slices,
and 10.7% of the detector's PN511 chips are wrong in the field-sync segments while locked (model). Every field must
be estimated, so the run requires one acquisition, at the first field sync (the first symbol arrives before the ADC
line at which the second field-sync segment of ``field_syncs.hex`` starts), SWAP_COUNT equal to the number of field
syncs in ``field_syncs.hex``, and successive swaps 3,328 symbols apart within 64 symbols, the resolution of the
bench's SPI polls. The same stream without the echo locks at the first field sync and estimates all six (model).

With an echo of 0.4 at the same delay and phase the model gives 6.1% wrong chips, and in 30 streams of eight fields
(seeds 140 to 169) it locks at the first field sync and estimates every one, so the case uses 0.6, at which three of
six streams (seeds 131, 132 and 136) lock at the first field sync and miss later ones, two lock at the second and one
at the fourth. The detector's search score rises by 2 for each chip at which the PN511 recurrence holds and falls by
3 where it fails, and the recurrence checks seven chips, so above about a tenth of wrong chips the score falls on
average and seldom reaches FIELD_THRESHOLD.

Resets
------

Each reset is applied alone in mid-traffic, after at least 1,000 symbols compared with the model, and the port
behind it is used in the first cycle that the specification allows after it ends. Every check below passes
(``make ci-function``, bench item of each run).

.. list-table::
   :header-rows: 1

   * - reset
     - run
     - while in reset
     - first access after the end
   * - ``rst_n``
     - ``reset_pin``
     - ``sym_valid`` low 1 ns after ``rst_n`` falls, and ``sym_data`` and ``sym_sync`` zero. A write frame cut by
       ``rst_n`` after 12 edges is lost, and a read frame while ``rst_n`` is low returns zero with ``spi_miso`` low
     - a write at 1 us after the release, read back; the sample at edge 514, so that the stream again is bit
       exact from its first symbol; after the cut frame, FIELD_SEGMENTS at its reset value, ``write_discarded``
       clear and ID in the first frames 1 us after the release
   * - core soft reset
     - ``reset_soft``
     - ``sym_valid`` low 40 ns after the setting frame's last rising edge, ID and CONTROL read back, the live STATUS
       bits and RELOCK_COUNT at zero, no symbol for two segments after the clear
     - a write of NOISE_MARGIN in the frame right after the clearing frame (25 ns gap), read back, ``clear_done``
       and ``port_open`` high, lock regained with regular ``sym_sync``
   * - capture soft reset
     - ``reset_soft``
     - ``sym_valid`` low 40 ns after the setting frame's last rising edge, the live STATUS bits and RELOCK_COUNT
       as before the reset, no symbol until the port opens again
     - a write in the frame right after the clearing frame, read back. In the second part, with ``workload``, a
       core soft reset is set and cleared inside the capture soft reset, and the capture reset is cleared by a
       frame whose last rising edge comes 1 ns after a rising edge of ``adc_clk``. The bench starts the stream
       again at the next edge, and the case is bit exact from its first symbol, so the sample at edge 514 is the
       first taken and none before it
   * - ``spi_cs_n`` high
     - ``spi``
     - frames aborted after 1 to 23 edges change nothing, in traffic
     - a write and a read starting 25 ns after an aborted frame's ``spi_cs_n`` rises, their first edge 28 ns after
       ``spi_cs_n`` falls, both taken
   * - symbol side
     - ``reset_pin``, ``reset_soft``
     - ``sym_valid`` low under either reset, as above, and no symbol made before a reset sent after it
     - the first symbol after ``rst_n`` and after the capture soft reset's known release, bit exact

The first sample after a core soft reset alone is known only to within one sample, so that run is judged by the
recovery of lock and not bit for bit. ``reset_soft`` uses ``soft_reset``, a single-path case with fields of three
segments that is long enough to regain lock with either pairing of the resumed stream. With ``single_path``, a
restart whose first pairing window slips could only lock at the field sync that the case corrupts on purpose.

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
   * - ``peak_start_ns``, ``peak_end_ns``
     - ``workload``
     - arrival on the bus of the symbol at the freeze index 643 - P/2 of the trained field-sync segment, and of the
       first symbol of the segment at whose start the swap of that estimate took place
     - none; sign-off's ``power`` takes its window from them

Peak power is a field-sync re-estimation in both branches overlapping full-rate equalization. In the workload the
second field sync is estimated while symbols flow at the full rate, and its re-estimation runs from the freeze to
the swap two segments later. The two figures bound that span as the bus shows it: each end trails its event in the
core by the pipeline's few slots, which is under 3 us of the 98 us window. The run checks that the symbols of the
window arrive at one per two ``adc_clk`` cycles. ``[power]`` in ``signoff/kencur_dfe.toml`` takes ``from_ns`` and
``to_ns`` from these figures, so ``power``, ``ir`` and ``make em-check`` (which reads the currents of ``ir``) all
work at the peak. In the run on the RTL the window is 475,716.2 to 573,577.9 ns, symbols 2,592 to 3,645 in 2,106
ADC cycles.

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
     - ``reset_soft`` (set and cleared over SPI, a write in the next frame, both read back)
   * - R4, the SPI frame reset races the write handshake
     - ``spi`` (``spi_cs_n`` rising right after the last edge, back-to-back frames, aborted frames and frames right
       after them) and every run's first frame right after ``rst_n``
   * - R5, SRAM contents undefined after reset
     - every case run, whose first symbols pass through taps and coefficients that only the clear sequence has
       written, the same runs on the netlists, and ``bist`` (the clear after the core soft reset restores the taps
       that the March test overwrote)
   * - R6, the first field sync after acquisition is never estimated
     - ``workload`` (the field sync that brings lock is estimated and its taps enter service at boundary 2) and
       ``relock`` (the same after a loss and regain of lock)
   * - R9, noise computed before the window exists
     - ``far_echo``, ``split_paths`` and the correlator's unit check
   * - S2, a branch's strong path outside the common window
     - ``split_paths`` within the ``fading`` run (2.07 dB better than branch A alone, -0.06 dB on the common
       window)
   * - W1, W9, the window search, its threshold and its range
     - the correlator's unit check: an earlier path 30 lags ahead taken, one below a threshold of 1/8 left out, a
       peak outside the range counted, a later strongest path 29 lags after P with an earlier path kept; in the
       bench ``pre_echo`` (an earlier path taken, offset -8), ``early_branch`` (offset -22 on branch A, whose
       strongest path lies 22 lags ahead of the reference) and ``early_lock`` (offset 20 in both branches, the
       strongest lag next to lag 255)
   * - W2, W5, W6, W8, windows moving at a field-sync segment, per-branch swap slots, reset state
     - ``moving_paths`` (one move with a falling delay, from offset 4 to 14, bit exact); the branch unit check: a free placement, a move
       cancelled by the next freeze, moves with a rising and a falling delay, a relock before a free placement, every
       combined sample and the status compared with the model; ``reset_soft`` and ``reset_pin`` for the reset state
   * - W4, the skirts of a path below the noise margin counted as noise
     - ``echo_noise`` in the ``far_echo`` run (both noise estimates within a factor of 1.5 for equal thermal
       noise); it reads 27 against 18, a ratio of 1.50, both estimates on their floors (see Known misses)
   * - R10, a gap in the correlation store
     - the correlator's unit check at lags near 255

In ``far_echo`` the bench reads "peak and noise power: branch a 1227 21, branch b 113 2". In the model the same
stream up to the sweep, with the same thermal noise and without A's echo, gives a noise estimate of 18 for branch
A, so the echo, 45 lags past the end of the window, adds 3.

After its last segment ``far_echo`` sweeps the carrier down past the NCO's lowest frequency of -1/32 cycle per sample
and back, with a raised pilot that the carrier loop follows, so the loop's integrator and frequency word reach
their negative limit. Branch A's samples then alternate so that the timing error is about +480 in every slot, and
the timing integrator passes its positive limit some 770 slots before the end. Segment syncs stay in the stream,
so lock holds and every symbol is compared. This catches the sign-off mutants that send a saturated loop to the
wrong limit or change the limit.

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
     - ``bist_done`` rises 2,560 to 2,580 cycles after ``bist_en`` with ``bist_fail`` low at 137.25 MHz, and with a
       stuck bit in any one of the ten SRAMs, each in a run of its own, ``bist_fail`` rises
     - ``bist-bad``: the fault-free expectation on the faulted model

CI runs the reset check on the RTL and the synthesized netlist and the BIST check on the RTL. The scan-shift and
netlist BIST checks take about 5 minutes together and run with ``make checks``. ``make signoff`` runs the reset and
BIST checks on the final netlist ``build/flow/final.v`` and the scan shift on the final database. Each simulation
writes ``result.txt`` in its folder under ``build/checks`` (``bist_fault/result.txt`` has a line for each SRAM),
with the netlist and its hash, the commit, the clocks, the chains and their lengths, the cycles and the outcome. On
the final netlist and database of run real13 all of them passed: the scan shift of 1,413 cycles at 40 ns through
chains of 1,155 to 1,157 flops, BIST in 2,571 cycles, and the stuck bit in each of the ten SRAMs reported.

Five more own checks read the routed chip (``scripts/checks_final.mk``).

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
   * - ``pad-check``
     - the pad cells of the routed database have the names, cells, edges, order, bond pad nets and bond pad centres of
       ``doc/pad_order.rst``
     - ``pad-check-bad``: the sheet with two pads in each other's place and ``pad_spi_miso`` on an input cell
   * - ``power-report``
     - the peak window is set, at 1.25 times its power each rail's static drop stays under 2%, and each of the six
       core supply pads of a rail carries 1% or more of it; it also writes the power by group, pad currents, worst
       EM item of each layer and a drop map (``doc/power_integrity.rst``)
     - ``power-report-bad``: sign-off's VDD drop raised to 2.5 times, and sign-off's currents with none through the
       first VDD feed point
   * - ``layer-check``
     - no wire or via of a signal or clock net (every net but the supplies, special wiring included) above Metal5,
       the specification's top signal layer; it stands in for sign-off's ``routing`` item ``top_layer``, which counts
       the ports on their bond pads' TopMetal2
     - ``layer-check-bad``: a TopMetal1 via and wire added to the core clock's pad net, and a missing database

``fill_bad`` in ``flow/Makefile`` shows the Activ and GatPoly density check of ``flow/fill.py`` failing on the GDS
without its own fill.

Known misses and weaknesses
---------------------------

Every symbol of every case of the sign-off bench matches the model on the present RTL, and every run of the
sign-off bench passes (``signoff run signoff/kencur_dfe.toml --only lock,design,bench``). The figures of
``handover_jump``, ``relock_fade``, ``turn_freeze`` and ``turn_return`` on the RTL before their mends are in
``runs/48_handover_cases.rst``. The precursor cases miss their bars and
are judged only under ``+judge_precursors``, which only ``make precursor-check`` gives, so that the other checks of
the ``fading`` and ``snr_step`` runs stay in force. The miss is listed in ``signoff/pending`` under
``precursor-check``, and the target fails while it stands (the bench's build at commit 5d7eeb1, which prints the
figures unjudged, with ``+judge_precursors``):

.. list-table::
   :header-rows: 1

   * - case (run)
     - bar
     - figure on the present design
   * - ``far_precursor`` (``fading``)
     - mean square slicer error 54 in each valid segment
     - 56.40 and 55.47
   * - ``near_precursor`` (``fading``)
     - the same
     - 53.64 and 44.62
   * - ``equal_far_precursor`` (``snr_step``)
     - 20 wrong decisions in each valid segment
     - 31 and 40
   * - ``equal_near_precursor`` (``snr_step``)
     - the same
     - 72 and 74
   * - ``precursor_near`` (its own run)
     - the same
     - 10 of 19 valid segments over, worst 79; 579 of 15,808 valid symbols wrong (3.7%)
   * - ``precursor_weak`` (its own run)
     - the same
     - 8 of 11 valid segments over, worst 45; 324 of 9,152 valid symbols wrong (3.5%)

``precursor_near`` and ``precursor_weak`` are the near and far channels with the earlier path as strong on both
antennas, at 32 dB, without carrier offset and over 24 and 16 segments after the lock, so that the errors are
seen long after the first training. Their runs are played only by ``make precursor-check`` (the bench's build at
commit 4abaf46, on the RTL of commit 7236b8c, with every symbol matching the model). The wrong decisions fall from
71 and 39 in the first valid segment to 9 to 31 and 15 to 24 in the later ones, so the adaptation does not reach
the bar on either channel even after 19 and 11 valid segments.

The precursor cases put an earlier path in the main path's phase on both antennas, at 38 dB or 32 dB. The limit is the
equalizer's adaptation, not the window or the feedforward filter's reach: a least-squares fit of the same 12
feedforward and 96 feedback taps, run on its own decisions, leaves 0.1% to 0.8% of the valid symbols wrong on these
channels (model). The step schedule brings the LMS from 16% to 26% wrong to about 3% over 21 segments with the
earlier path equal on both antennas, but one PN511 is too short for it, and the first valid segment keeps 8% to 11%
wrong (design review E1 and E2, E2 open). In fields of 313 segments the schedule gives 5.0% to 10.4% (G5).

``far_echo``'s eye after the first training is judged in the same way, only with ``+judge_eye`` (``make
eye-check``), because its margin is small. It reads 50.95 against the bar of 54 (the bench's build at commit
5d7eeb1 with ``+test=far_echo +judge_eye``). Branch A of ``far_echo`` has an echo of 0.4 30 symbols late, outside
the window, which only the feedback filter can cancel, and branch B is weak (0.3 at 18 dB). One PN511 does not train
that echo. The figure comes from one noise seed and fields of three segments. ``echo_noise``, whose echo of 0.707
lies 40 symbols late, also outside the window, is not judged on its eye. On the channels whose paths lie inside the
window the eye opens at the first training.

A fade of one antenna while locked is flagged only after a count of 32 slots, about 75 slots into the fade, so the
symbols at a fade's start are decided on the combined output with the faded branch's share missing: ``fade_a``
has 11 wrong decisions in the segment where the fade begins, under its bar of 20, and a fade shorter than about 75
symbols is never flagged (design review F11 and F12). The review of the fade rules found seven cases, all of which
are mended, G1 at 180 degrees and G4 by the handover of the acquisition branch (design review H1). The reviews of
the handover found H2 to H23, and all are mended; H17 to H23 are each a second event close to a handover, which the
runs of Second events close to a handover and the front-end and branch unit checks cover.

A timing jump moves the tags by a symbol until the chip relocks, in direct mode and after a handover alike: the
field sync after the jump lies off 514 + d, the segment-sync monitor drops the lock and the next field syncs relock
it, and the valid symbols in between decide on the wrong symbol index. On the stream of ``handover_jump`` with seeds
2 and 5 that is 1,763 to 1,779 of 3,882 valid symbols with the handover and 1,762 and 1,776 without the fade (chip
model). ``fade_jump`` and ``handover_jump`` leave that span out and judge the valid segments before the jump and
after the relock.

The field-sync detector declares a field sync with up to about 13% of the PN511 chips wrong on the bench's echo
channels. Its mismatch rule, which rejects a PN511 with eight wrong chips in a row late in it, also bounds the chip
error rate: with errors at random it finds 99% of the field syncs at 13% wrong chips, 92% at 16% and about 55% at
20% (a model probe). On random data it declares about one field sync in 10,000 segments at the
default threshold, which lock control refuses while the field lock holds. ``echo_sync`` uses an echo of 0.6 at the
stimulus's sampling phase, which gives 10.7% wrong chips. The echo of 0.4 at -78 degrees gives about 13% only at a
sampling phase of -0.75 half symbols, and at the stimulus's phase about 6%, where the former detector already found
every field sync.

The first pairing window ends while the carrier loop still pulls in, and it can keep the wrong pairing by a small
margin. The second window then slips the pairing inside the first field sync's PN511. A slip leaves the pairing
unsettled until the next window keeps it, so that field sync is not accepted, and acquisition waits for the next
one, which in a field of 313 segments is 24 ms later. ``snr_step_slip`` is the ``snr_step`` channel with seed 2,
whose pairing slips in the second window. Its first estimate is made at the second field sync, and its 12 segments
let a second swap be judged (33.5 on the bench). The ``relock`` case uses seed 57, whose first window slips.

The per-branch windows leave these weaknesses of the design review's W rows. After a relock the taps and delays in
service keep the old frame until the swap of the relock's own field sync, about two segments (W3), and after a
pairing slip they are half a symbol off for as long (W7). A delay that rises at a move leaves up to 32 combined
samples with old taps read at the new delay at the start of the field-sync segment, and LMS is not held during them
(W5). A move needs fields of three segments or more, since the next freeze cancels it. Only the branch unit check
moves a window with a rising delay or cancels a move.

Lags within 8 of a path lag are left out of the noise, so a path's skirts no longer count as noise, and each noise
estimate is floored at 2^-15 of its own branch's path energy. In ``far_echo`` branch A reads 21 and branch B 2
("peak and noise power: branch a 1227 21, branch b 113 2"). The floor follows each branch's own path energy, so
two branches with the same thermal noise but different path energy read differently whenever the thermal noise lies
below the floor: ``echo_noise`` reads 27 against 18, a ratio of 1.50, exactly at the bar of 1.5, with no margin.

A freeze is refused until 1,455 slots after the last accepted one (640 after reset), so every accepted estimate
correlates 640 pairs stored after the store resumed, and the model decides each freeze as the chip does. The bench
does not reach that wait: in ``early_freeze`` the field sync after the slip does not replace the held lock, the
relock comes a field later, and its freeze is accepted 4,489 slots after the last one (model). The refill rule is
covered by the correlator and branch unit checks (a freeze refused one slot before the refill and one accepted at
it).

An acquisition antenna that returns from a fade at another phase no longer turns the NCO, since acquisition stays
on the other antenna after the handover. ``fade_turn`` returns branch A at 180 degrees on the bench, and the
front-end unit check ``turned`` does the same at 30 dB.

A pairing window that ends while the carrier still pulls in can settle the wrong pairing (design review A8, open).
In a model probe on a channel of 0.3 on branch A and 1.0 on branch B, two of five stimulus seeds (7 and 41) changed
to branch B, settled the pairing at the window end of slot 2,047 with the carrier not yet locked, and locked at the
field sync of slot 3,054 on the sample between symbols. No bench case or unit check covers it.

REFERENCE_LAG, WINDOW_LEAD and SWAP_BOUNDARY must not change while a re-estimation runs (from the accepted freeze to
the end of its swap). The correlators hold their settings from the freeze, while the weight generator reads
REFERENCE_LAG and WINDOW_LEAD live, so a write in between places the taps with settings other than those of the
estimate. No case writes them then: ``single_path`` writes SWAP_BOUNDARY after its first swap, and WINDOW_LEAD
twice after that, before the next freeze.

``signoff run signoff/kencur_dfe.toml --only design,bench,mutants -j 2`` (default draw) catches 27 of 30 drawn
mutants over all modules and 18 of 20 in control on the RTL and bench of commit f9e7e50, and 28 of 30 and 18 of 20
with the WINDOW_LEAD writes of ``single_path`` (commit 012f061). Sign-off proves mutants 6, 7 and 24 (all) and 101
and 104 (control) equivalent, and sets mutant 14 aside by its rule. Coverage reaches 97.5% of lines and 96.9% of
branches (``.ci/run`` at commit cb89e1c); the combiner's saturation of the single-branch output is among the lines
no case reaches. Three mutants of an earlier draw (commit 3c993d7) are caught by cases added for them:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 5 (all)
     - ``rtl/weight_generator.sv:337``, bit 9 of branch A's factor stuck at 0 where the factors go into service
     - ``fade_weak`` in the ``far_echo`` run. Bit 9 is set only when branch A holds an eighth or less of the
       combined gain, and the factor acts only while branch B is faded; in ``fade_weak`` A's factor is 732 (11.4
       in Q4.6) while B fades for three segments, and with the bit cleared 6,383 of its 9,499 symbols differ
       (model)
   * - 29 (all)
     - ``rtl/branch_delay.sv:30``, ``line[76]`` of branch A's delay line stuck at 1
     - ``lost_a`` in the ``snr_step`` run, and ``early_branch`` in the ``far_echo`` run (3,443 of 4,696 symbols
       differ with ``+signoff_mutant=29``). The flattened array holds stage 0 in its top bits, so ``line[76]`` is
       bit 6 of stage 26, which every delay of 27 slots or more reads through. Branch A reaches such delays only in
       ``lost_a`` (29 slots, on its noise) and ``early_branch`` (27 slots)
   * - 105 (control)
     - ``rtl/estimate_statistics.sv:395``, ``s3_valid`` stuck at 1 in ``s3_valid && (state == WINDOW)`` of
       correlator B, which sets ``earlier_found``
     - ``weak_precursor`` in the ``snr_step`` run. Between two lag powers the test then reads the power pipeline's
       sum of the previous lag's and the current lag's squared real parts, which for B's earlier path lies above
       the window level, so B's window goes to offset -10 and 3,428 of 5,339 symbols differ

Mutant 17 of the present draw (``rtl/training_sequence.sv:29``, bit 7 of ``symbol_index`` stuck at 1 in
``symbol_index != PN_LAST``) keeps the PN chain of the training running past index 514, whose bit 7 is 0. This shows
only where the index after 514 lies in the PN511 again. The combined output of a slot carries the tag of D = (22 -
``cfg_window_lead``) / 2 + 16 slots earlier (matched filter, Branch combiner), so WINDOW_LEAD written from 8 to 0 in
the slot in which the equalizer takes index 514 makes it take indices 511 to 514 once more. Their run from index 3
is broken, so they are not trained (equalizer, Training) and the soft symbols do not change, while the mutant trains
them. ``single_path`` makes that write in its first trained field-sync segment and writes 8 again 30 slots later,
both outside any re-estimation. With ``+signoff_mutant=17`` 2,060 of its 7,503 symbols differ from the model, and
none without it. The write must reach the combiner in exactly that slot. ``writes.hex`` gives the ADC line from
which the bench starts it, the earlier of the two lines that reach that slot in simulation. A write one line earlier
reaches the slot before, and the case then fails on the design as well (2,174 symbols differ), while a write two
lines later leaves the mutant uncaught.

Four survive every run of the mutated RTL that sign-off builds (``+signoff_mutant=N``, draw of commit f9e7e50):

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 13 (all)
     - ``rtl/slicer.sv:136``, bit 4 of ``distance`` inverted in ``distance > 15'sd511``
     - equivalent, see below
   * - 33 (all)
     - ``rtl/branch_combiner.sv:108``, ``u_relock`` never reset
     - equivalent at the pins, see below. The flop is loaded at the end of every slot, so its start value is seen
       only in the first slot after a reset, and no run can show it
   * - 94 (control)
     - ``rtl/pilot_loop.sv:979``, ``accept_seen`` never reset
     - equivalent at the pins, see below. The flop is loaded in cycle 11 of every slot and read in cycle 1, so its
       start value is seen only in the first slot after a reset, and no run can show it
   * - 108 (control)
     - ``rtl/weight_generator.sv:322``, ``!switch_move`` stuck at 1 in ``switch_end && !switch_move``, in the logic
       of ``boundaries``
     - equivalent, see below

Mutant 13 cannot change the output. The comparison ``distance > 511`` of a 15-bit two's complement number is true
exactly when the sign bit is 0 and one of bits 13 to 9 is 1, so bits 8 to 0, bit 4 among them, play no part. All
32,768 values were checked.

Mutant 33 cannot change the output. ``u_relock`` is read by the equalizer only at the end of a slot, so the start
value acts once, at the end of the first slot after the reset. There it sets ``restart_armed``, which the reset has
already set, and ``hold_clear``, which keeps ``hold_armed`` low for one more slot. ``hold`` is low in any case,
because ``error_power`` stays 0 until symbols are locked. Training takes the relock tag only with
``segment_locked``, which the combiner's reset clears for that slot.

Mutant 94 cannot change the output. In the first slot after the reset a start value of 1 acts as an accepted
freeze before any lock. ``pending_valid`` is then set in cycle 1 and cleared at the end of the slot, because lock is
off, and no swap reads it in that time. ``record_level`` takes ``level_own``, which is 0 as at reset. The pending
records, the branch of the record engine and the engine's results are all written again at the next accepted
freeze before a swap can read them.

Mutant 108 cannot change the output. It stops ``boundaries`` from counting in a slot in which a window move's switch
ends. That slot would count only as a boundary slot (index 0 with ``segment_locked``). A switch ends 32 slots after
its commit, which is in a boundary slot, so the index of that slot is 32, or 515 to 546 after a relock in between,
since a relock sets the index to 515 and the index reaches 0 again only by counting through 831.

Mutant 111 of the draw at commit c2bc8d2 (``rtl/sample_store.sv:182``, ``merge_pipe[2]`` stuck at 1 as the condition
of the merged write in correlator B's store) changes where a completed store word of correlator B is written when
its write has to wait for the weight generator's reads of the lag memory: the word goes to the next address, and its
own address keeps samples from one turn of the store earlier. The reads end about 880 slots after a freeze, and the
store overwrites such a word within one turn after that. The refill rule refuses every freeze up to 1,455 slots
after the last accepted one, but a freeze accepted between 1,456 and about 1,560 slots after the last can still read
the misplaced word, so the mutant is not equivalent. With a field sync found where the field count predicts it the
next freeze comes at least two segments (1,664 slots) after the last, so only a relock whose field sync is found
soon after a swap comes inside that window. No bench case does: ``early_freeze`` relocks a field after its slip, and
its freeze comes 4,489 slots after the last (model).

The arguments above are read from the RTL and the specification; sign-off's own proof did not decide them within
its time limit.

The design keeps the PN chain of the training through a jump of the index inside 4 to 514, as a write of
WINDOW_LEAD there gives, and trains the repeated or skipped indices with the chips that its generator steps on to,
while the equalizer specification calls such a run broken and the model trains on the chip of each index. No case
writes WINDOW_LEAD inside the PN511.
