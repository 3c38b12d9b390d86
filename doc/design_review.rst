Design review
=============

The plan was reviewed twice before the RTL by readers who had only the requirements and the plan, each working
concrete cases through it. The first review gave R1 to R12, the second S1 to S3. The per-branch window that closes
S2 changed the architecture after the RTL, and the changed plan had the same kind of review, which gave W1 to W10.
Acquisition on either antenna changed the architecture again, and the same working of concrete cases through it gave
A1 to A8, whose slot numbers are those of the front-end unit check (``tests/unit/front_end/run.py``).
The window placement and the noise guard of the correlator's Peak and noise section, and the refill rule of its
Freeze section, changed it again, and the same kind of case-by-case review of them gave V1 to V9. Holding the lock
and the NCO's phase frame through a fade of the acquisition antenna changed acquisition again, and the cases worked
through that change gave F1 to F7, whose slot numbers are again those of the front-end unit check. Keeping the
combined gain through a fade of either antenna (F2) changed the weight generator and the combiner, and the cases
worked through it gave F8 to F12.
The step schedule of the equalizer's Step schedule section changed the adaptation, and working the precursor cases
through it gave E1 to E3.
The fade of either antenna, the combiner's single-branch output, the field-sync detector's tracked-chip score and
the step schedule were then reviewed together by working their cases through the chip model, which gave G1 to G7.
Handing acquisition over to the other antenna while locked changed acquisition again. Working its cases through the
chip model gave H1 to H9, a second round on the mended change gave H10 to H16, and a third gave H17 to H23. Stream positions such as
segment 19.36 count segments from the lock's field sync, and "the G1 stream" is that of G1 in fields of eight
segments, seed 130.
Each row gives the failing case, its severity, what was changed or why nothing was, and the bench run
(``+test=NAME`` of ``tb/kencur_dfe_tb.sv``), unit check or flow run that covers it. Where a run does not yet show the
fix, the row says so.

In the W and V rows lags are in half-symbols, P = 64 and the window lead is 8. A branch's window offset o is its
start less P - lead, and its output delay is D = 16 - o/2 slots. Error counts in the V rows are wrong symbols after
the point of validity in the model, over two stimulus seeds, with fields of four segments.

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
       and correlator channels are 330 um, each a placement region that only its correlator may enter.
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
     - The window is found by the branch's own correlator, in a pass between the peak search and the noise pass, so
       the noise pass knows it.
     - ``far_echo``, ``split_paths``; correlator unit check
   * - R10
     - A store split over two SRAMs leaves two empty positions that misalign 128 chips at lag 255.
     - minor
     - One contiguous circular store of 1,280 samples.
     - correlator unit check with the window wrapping past lag 0 and estimates at lags near 255
   * - R11
     - Peak SRAM power is 62 mW from the Liberty access energies, not 50.
     - minor
     - Peak estimate 120 to 145 mW, and the grid is sized from the sign-off power of the peak workload.
     - sign-off ``power`` and ``ir`` in the workload's peak window: run p1 on run real13's database, 172.5 mW, VDD
       1.01% and VSS 1.07% (1.26% and 1.34% at 1.25 times peak, ``runs/10_peak_power_window.rst``); run rc4
       (release 1.0), 208.7 mW at the typical corner, SRAMs 42.96 mW, VDD 1.358% and VSS 1.377% at peak, 1.698%
       and 1.722% at 1.25 times peak, limit 2% (``runs/21_release_candidate_rc4.rst``)
   * - R12
     - EM is limited by the Via4 cuts between the Metal5 straps and each SRAM's Metal4 pins, not by the top-metal
       straps.
     - minor
     - Straps are sized from IR, via counts from the cut-layer limits read per cut.
     - ``make em-check`` on run rc4's currents at peak: worst 38.5% (VSS Metal1), vias 15.1% per cut (VSS TopVia2);
       the SRAM pins' Via4 arrays 3.6% per cut and 100.0% read per um2 of cut
       (``runs/21_release_candidate_rc4.rst``); run p1 before it: worst 34.6%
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
     - Each branch has its own window, placed by its own correlator within exactly -32 to +32 half-symbols of lag P
       (W1, W9). A delay line of 0 to 32 slots behind each matched filter realigns the outputs, so the combined
       delay stays constant across swaps (R1).
     - ``split_paths`` (paths at 0 and 1.4 us, each strong on one antenna), judged on the slicer error against branch
       A alone: 2.08 dB better, where the common window gives -0.06 dB and fails; correlator and branch unit checks
   * - S3
     - A strong echo outside the window counts as noise, so the combiner weights the worse antenna about 110 times
       too heavily.
     - major
     - The noise power is the mean of \|c\|\ :sup:`2` over lags outside the window and more than 8 lags from any
       lag whose power reaches the peak scaled down by ``cfg_noise_margin``, so paths are excluded (V7). The expected PN and data sidelobe power, a measured
       fraction of the paths' energy, is then taken off, so the estimate follows the thermal noise.
     - ``far_echo``; correlator unit check
   * - W1
     - A window on a branch's later, stronger path makes its earlier path a pre-cursor 15 symbols ahead, beyond the
       feedforward filter. Paths 1.0 and 0.5 at lags P and P+30 on A, 0.5 and 1.0 on B: 11.7 dB SINR against
       21.0 dB with B's window on the earlier path.
     - high
     - Open again since V1. The window keeps the strongest lag and takes in an earlier path only up to 14 lags
       ahead, so B's window is placed on its later path and the earlier one, 30 lags ahead, is left to the
       equalizer: 65% of symbols wrong at 30 dB SNR, against 49% when B's window started on the earlier path. The
       channel is beyond both placements, since either leaves a path of half the strongest one 15 symbols from
       the window.
     - correlator unit check (``later_strongest``, ``earlier_too_far``)
   * - W2
     - A window move at a data-segment swap changes the combined ISI profile, while the S1 rescale corrects only the
       gain. A feedback tap trained at 1.0 is needed at 0.25, the SIR falls to 2 dB, and decision-directed LMS does
       not recover before the next field sync.
     - high
     - Windows move only where the equalizer starts again. At the first swap after a reset or a relock, which
       restarts the equalizer, the windows are placed freely. At later swaps the new estimate enters service at the
       swap boundary inside the windows in service. When a window should move, the generator then computes the taps
       of the moved windows from the same estimate and switches them in at the start of the next field-sync segment,
       where the equalizer trains, counted in WINDOW_MOVES. A freeze accepted before that segment cancels the move,
       and its estimate decides again, so a move needs fields of three segments or more.
     - ``moving_paths`` (B's window moves at the third field-sync segment); branch unit check (moves with rising and
       falling delays, one cancelled by a freeze); ``split_paths`` (windows placed at the first swap)
   * - W3
     - A relock to the path 1.4 us later shifts ``sym_sync`` and the symbol count by 15 symbols, while the taps and
       delays in service keep the old frame. The output is 15 symbols off the count until the taps are replaced.
     - high
     - Not tracked. The field sync that brings the relock is itself estimated (R6), the relock arms a free window
       placement and the equalizer's restart, so taps, delays and the equalizer are all renewed at boundary 2 of
       that field. The misaligned output lasts about two segments after each relock, not the two fields of the
       case, which assumed the next field sync. Shifting the delays by the frame shift would save those two segments
       only for shifts of 32 symbols or less. Listed as open.
     - ``relock`` (slicer error after the swap that follows the relock)
   * - W4
     - B's other strong path, outside B's own window, counts as noise. B's noise reads 109 times too high, its
       weight drops to 3%, and the combination loses 2.8 dB.
     - high
     - Each correlator leaves out of its noise its own window, every lag at or above its peak shifted right by
       ``NOISE_MARGIN`` wherever that lag lies, and every lag within 8 of such a lag (V7), so neither the other
       strong path nor its skirts count. The other branch's window is not excluded, since its paths are excluded
       where they are strong.
     - ``far_echo``, ``split_paths``; correlator unit check
   * - W5
     - A delay change at a swap reads outputs of the old window at the new delay. D from 1 to 16 replays B's
       symbols of 15 slots earlier for 16 slots, and about two thirds of those decisions are wrong.
     - medium
     - Each filter changes bank in slot T + 32 - min(D_old, D_new) after the boundary slot T, and both delay
       selects change for the output formed in slot T + 33. A falling delay is then clean, and a rising delay
       leaves D_new - D_old slots of misaligned outputs, which only a move can cause. Moves happen at the start of
       a field-sync segment (W2), where the decisions are the known segment sync and PN511 symbols. LMS is not held
       during those slots. Listed as a weakness.
     - branch unit check (delays falling and rising at a move)
   * - W6
     - Both banks switch in one slot, but their new outputs reach the combiner D_A and D_B slots later. For up to
       32 slots the combined gain is 1.2 or 1.5, the SER rises from 2.6% to 18%, and no single slot suits the S1
       rescale.
     - medium
     - Each filter switches D_b slots ahead of the common slot T + 33 (W5), so both new outputs first meet in the
       combined output of that slot, which carries ``taps_swapped`` and the rescale.
     - branch unit check (different delays in the two branches at every swap)
   * - W7
     - A relock at an odd distance, or a capture soft reset that drops an odd number of samples, puts the reference
       path on the second sample of a pair, so the taps in service are half a symbol off.
     - medium
     - Offsets are even (o = 2 floor(k/2) for the chosen lag P + k), so every window start keeps the parity of
       P - lead. A pairing slip already drops lock and counts as a relock, and the swap after it places windows
       freely on the new pairing. Between the relock and that swap the taps stay half a symbol off, as in W3.
       Listed as open.
     - ``relock`` (a timing jump of an even number of samples only)
   * - W8
     - The reset state of the offsets, delay selects and delay stages is unstated. D = 0, or offsets that survive a
       soft reset, leave the clear sequence's unit tap 16 symbols off the training alignment, and stages without
       reset feed X into the equalizer.
     - medium
     - After every core reset the offsets in service are 0, both delays 16, no swap or move is pending, the next
       swap places windows freely and every delay stage is zero. All of it is inside the datapath soft reset.
     - ``reset_soft``, ``reset_pin``, ``xstate-rtl``, ``xstate-netlist``
   * - W9
     - A window clamped to P+32 can hold neither path, the clamp count counts paths that the window still holds,
       P and lead can move a window past lags 0 to 255, and "at least ±32" conflicts with a 32-slot delay.
     - low
     - The search covers exactly P-32 to P+32 and takes the strongest lag inside it. An estimate whose overall
       peak lies outside counts in WINDOW_CLAMPS. Lags are counted modulo 256 in the correlator and the generator,
       so no P or lead reads a sample or summary word (R10), and P needs no limit.
     - correlator unit check (a peak outside the range)
   * - W10
     - The 1,024 delay flops were costed inside the weight generator and placed in branch A's column, where they
       would raise its density from 64% to 79%.
     - low
     - The delay lines are their own unit, ``branch_delay``, one for each branch, 32 stages of 14 bits in flops (a
       latch array is not scanned) behind one clock gate each. They and the longer tag line of the combiner sit
       between the matched filters and the combiner. Placement is left to the placer without a region.
     - runs w1 and w2 (``runs/14_per_branch_window.rst``): 2,220 cells in the delay lines and 5,813 in all, a
       core of 1,432.6 um against real13's 1,323.0 (with the pipelined products), so the die misses the outline's
       area goal (``signoff/pending``)
   * - A1
     - The acquisition antenna fades while locked. In the stream of ``lost`` branch A (1.0) falls to zero over 50
       symbols six segments after lock (slot 7,531) while branch B (0.7) stays. A's segment-sync average decays by a
       quarter a segment, so the lock drops five segments later (slot 11,696), the branch changes at the next window end
       (12,287), and the field sync of segment 16 relocks on B (16,367), 10.6 segments after the fade in fields of four.
       In fields of 313 segments the relock waits up to a field (24.2 ms) and the symbols are valid a field after it.
       Meanwhile the carrier and timing loops run on A's noise, and the carrier lock drops 400 slots after the fade
       (slot 7,935), so no field sync is accepted on that noise.
     - major
     - The branch still changes only while unlocked (A3), but the loops no longer follow a faded acquisition
       branch (F1), so the lock holds while the other antenna carries the signal. A lasting loss ends in a change
       of branch after ``cfg_lock_count`` missed field syncs (F4).
     - ``fade``, ``lost``
   * - A2
     - A change of branch at relock. The NCO turns to the new pilot and the pairing may differ on the new antenna,
       so a field sync soon after the change would be estimated while the NCO still turns, or over samples of two
       pairings. In the A1 stream the field sync of segment 12 (slot 13,037) comes 750 slots after the change, before
       the new branch's first pairing window ends (13,311) and before the NCO has turned to B's pilot, 100 degrees
       from A's (carrier lock at 14,335).
     - medium
     - The change leaves the pairing unsettled and clears the carrier lock, so a field sync is accepted only after
       a whole pairing window on the new branch and three close carrier windows. The segment 12 field sync is
       refused and segment 16 relocks. A branch taken after a fade is kept while it holds the lock, also when the
       first antenna returns stronger, since both branches are combined in any case.
     - ``lost`` (change at slot 20,480, relock on B at 23,023), ``alone_b``
   * - A3
     - The shared NCO's phase when the branch changes. In the A1 stream the pilots of A and B lie 100 degrees apart. A
       change while locked turns the NCO and both branches' samples by 100 degrees within the loop's pull-in, the taps
       in service were made on the old phase, and since the equalizer is real the combined output then has the wrong
       sign, so every decision is wrong until the next swap, up to a field later.
     - high
     - The branch changes only while segment lock is off. The relock's own field sync is accepted after carrier
       lock on the new pilot, so its estimate is made on the new phase (R6), and its swap replaces the taps. Between
       the relock and that swap the taps in service are turned by the pilots' phase difference, as in W3, before
       the point where the symbols are valid. While locked, a faded acquisition branch hands the carrier loop to the
       other pilot against a reference in the same frame (F1), so the NCO does not turn.
     - ``lost`` (freeze at slot 23,119 after the relock on B), ``fade``
   * - A4
     - Both antennas alike. Compared at a window end, the two 16-slot pilot averages of alike antennas (1.0 each,
       90 degrees apart, 24 dB) change the branch at slot 7,168 of a stream without field syncs, which restarts the
       carrier lock and the pairing each time. The second antenna adds nothing to the loops in either case.
     - medium
     - The choice compares the pilot magnitudes summed over the pairing window and changes the branch only when the
       other sum is more than twice as large. Combining the branches for the loops would need their relative
       phase, which only an estimate gives, so the loops keep one antenna.
     - ``alike`` (no change in 22 unlocked windows), ``alone_a``, ``alone_b``
   * - A5
     - One branch's segment-sync metric on data. Taken as (\|re\| + \|im\|) / 2 of the acquisition branch, the
       metric of the ``relock`` case's branch A reads 251 to 497 after the timing jump, above the threshold of 400
       in five of seven segments, so the lock holds on data until a field sync one field later confirms the new
       timing.
     - high
     - The metric is half the magnitude of the real average alone: the NCO is locked to that branch's pilot, so the
       segment sync lies on the real axis. In the ``relock`` case it reads 754 to 848 locked and 731, 385 and 353 at
       the three segment syncs after the jump, where the lock drops in the same slot as with the metric over both
       branches, and a path of
       1.0 alone holds the lock at the default threshold.
     - ``relock``, ``alone_a``, ``alone_b``
   * - A6
     - A new reference path earlier than the old one. A path that takes over 10 symbols ahead of the old reference
       ends its PN511 at i = 504 of the predicted segment, before the predicted position, so the declaration is
       rejected, and the old one at 514 is then missed.
     - low
     - The new timing is confirmed by the next field's declaration at the same position, or the field lock drops
       after LOCK_COUNT missed field syncs, so the move takes one field longer than a move to a later path.
       Accepting a declaration before i = 514 of a predicted segment would let a false one in the first 510
       symbols replace a good lock before the real field sync arrives.
     - ``confirm`` (a confirmation one field later), ``overdue`` (a later position in a predicted segment)
   * - A7
     - A carrier that starts near 180 degrees from the NCO. The loop leaves its unstable point slowly, and in
       ``pulling`` (170 degrees, the first field sync 700 symbols after the first sample) the NCO is still about
       13 degrees off at the first field sync, and an estimate taken there differs in phase from all later ones.
     - low
     - That field sync is refused, since the carrier is not yet locked, and the next one brings lock, one field
       later (24.2 ms in fields of 313 segments).
     - ``pulling``
   * - A8
     - A pairing window that ends while the carrier still pulls in. After a change to branch B on a channel with
       0.3 on A and 1.0 on B, the window that ends at slot 2,047 with the carrier not yet locked keeps the pairing
       and settles it in two of five stimulus seeds (7 and 41), and the field sync at slot 3,054 is accepted on the
       sample between symbols (a locked metric of 420 to 705). The real parts that the window compares still turn
       with the carrier, the same cause as A7.
     - major
     - Open. A window that ends before carrier lock should decide nothing. Made so in the model and the RTL, it moves
       acquisition one field later in most bench cases, since the carrier locks after the second window end, and the
       workload then loses its second re-estimation, so the cases must be rebuilt with it. Left for the next
       freeze.
     - none yet (a model probe with the seeds above)
   * - V1
     - An earlier path more than 18 lags ahead and above 2^-7 of the strongest one takes the window start, and the
       24 taps end before the strongest path. A path of 0.1 24 lags ahead on both antennas, 38 dB: offsets -26, 86%
       of symbols wrong. A path of 0.3 16 or 18 lags ahead: offsets -22, 84% wrong.
     - blocker
     - The window keeps the strongest lag. An earlier lag above 2^-``WINDOW_THRESHOLD`` of it moves the window start
       to 4 lags before that lag only while the strongest lag keeps 4 lags after it, the first nulls of the main
       lobes, so at lead 8 a path up to 14 lags ahead (15 for an odd k_s) joins. A path further ahead is left to
       the equalizer. The cases give offset 0 and 17%, 1.5% and 4.4% wrong. WINDOW_THRESHOLD resets to 5 (-15 dB),
       since the pulse's own skirts reach -18 dB 10 lags ahead and would place every window at -21 dB. A path of
       0.2 or more beyond reach stays a miss: 31% to 70% wrong at 20 to 24 lags and 30 dB, against 48% to 86%
       before.
     - correlator unit check (``earlier_joins``, ``earlier_too_far``, ``clamped``); ``pre_echo`` (a pre-echo 12
       lags ahead joins A's window at offset -8) and ``early_branch`` (A's window at offset -22) in the
       ``far_echo`` run
   * - V2
     - An earlier path 9 to 18 lags ahead stays outside the window, which starts 8 lags before the strongest one,
       and the feedforward filter does not converge on it. A path of 0.3 10, 12 or 14 lags ahead: offset 0, 19%,
       5.5% and 5.3% wrong.
     - high
     - The path joins the window (V1): offsets -8, -10 and -10, 9.1%, 2.3% and 2.3% wrong. The rest is not from
       the window, since the matched filter gives a joined path the same precursor distance and the feedforward
       filter's nine taps ahead leave its square at twice that distance. Listed as open.
     - correlator unit check (``earlier_joins``)
   * - V3
     - Two paths of equal power. The peak pass keeps the lower lag number, so the earlier path wins unless the
       range wraps past lag 0. Paths 14 lags apart give offset 0 with the later path at tap 22, or offset 4 with
       both inside when noise lets the later one win. At 16 to 23 lags apart the later path's window leaves the
       earlier as a precursor of equal size 8 to 11.5 symbols ahead, beyond the feedforward filter.
     - high
     - Offsets 0 and 4 differ by no more than the move tolerance, so no window moves between them. The far pair
       cannot be equalized in either placement (a path of 0.8 20 lags ahead: 69% wrong). Listed as open.
     - correlator unit check (``equal_paths``)
   * - V4
     - The strongest lag at the ends of the range. At P+32 the offset is 32 and D = 0. An earlier lag from P+18 on
       joins (P+20 gives offset 24). At P-32 nothing lies ahead inside the range. A lead below 4 can ask for an
       offset below -32.
     - low
     - The offset is limited to -32, and such a window keeps less than 4 lags before the earlier path.
     - correlator unit check (``range_end``, ``wrapped_window``)
   * - V5
     - With P below 32 or above 223 the range wraps past lag 0. The lags on the far side of the wrap hold paths
       about 220 lags late (P < 32) or early (P > 223), which the search takes for paths near P. A path 248 lags
       late at lag 254 with P = 6 joins the window as an earlier path at offset -6.
     - low
     - Not changed. The range and the guard count lags modulo 256 as before (W9), and the host keeps P from 32 to
       223 where late paths matter. The default is 64.
     - correlator unit check (``equal_paths``, guard wrapping from lag 254 to lag 6)
   * - V6
     - A path exactly at a level. Q = floor(Q[P+k_s] / 2^t) does not move the window, and Q = floor(Q[peak] /
       2^m) is a path lag. A path within a fraction of a dB of the window level joins in some fields only, and
       its offset then changes by up to 10.
     - low
     - Not changed. A change beyond the tolerance of 4 is a move at a field-sync segment (W2), where the equalizer
       trains. No hysteresis is added.
     - correlator unit check (comparisons against the model at every lag)
   * - V7
     - The noise pass leaves out only lags at or above Q[peak] / 2^m, so the skirts of an echo below that level
       count as noise. Branch A with an echo of 0.707 40 symbols late, B without, equal thermal noise: NOISE_A 106
       against NOISE_B 31 at 22 dB.
     - high
     - Lags within 8 of a path lag are left out, which covers the skirts from -13.6 dB at 6 lags to -18 dB at 10.
       The noise pass reads every result word twice, a probe four words ahead and the summing read (544 cycles
       more). The sidelobe term is floor(E / 2^12) - floor(E / 2^14) for the sidelobes left with the guard. The
       case gives 27 against 18 at 22 dB (both at their floors E / 2^15) and 59 against 56 at 17 dB, where the
       thermal noise is 45.
     - correlator unit check (``echoes``, ``noisy``, a planted guard of 7 reported); ``far_echo``
   * - V8
     - The noise count becomes small. A path with its skirts above the margin covers about 12 lags and its guard
       adds 16, so about eight strong paths spread over all 256 lags leave few noise lags, and paths every 16 lags
       leave none. With N = 0 the division stopped at once and the estimate ended 30 cycles early.
     - low
     - The division runs its 31 steps for every N, so the estimate time stays fixed. N = 0 gives 65,535 as before,
       and the division is exact for N from 1 to 232. A small N only widens the spread of the estimate.
     - correlator unit check (``crowded`` with N = 0, ``sparse_noise`` with N = 62)
   * - V9
     - A freeze is accepted once 640 pairs have been stored since reset, not since the store resumed. A timing jump
       300 slots after an accepted freeze, with a field sync 250 symbols after the jump, brings a relock whose
       freeze comes about 1,160 slots after the last one, when some 240 of the 640 stored pairs predate that
       freeze, and its estimate correlates across the gap.
     - major
     - A freeze needs 1,455 slot ends since the last accepted one (640 after reset). An estimate spans at most 816,
       so every accepted freeze correlates 640 pairs stored after the store resumed. The rule counts slots, so the
       model decides every freeze as the chip does. Refused freezes count in SKIPPED_FIELD_SYNCS. With the
       acquisition rules (A rows) the field sync after the jump no longer replaces the held lock, so the relock
       and its freeze come a field later (4,489 slots after the last freeze in ``early_freeze``, model), and the
       valid segment after it reads 4.40 on the bench. No bench case reaches the refill wait.
     - correlator unit check (a freeze refused one slot before the refill and one accepted at it, a planted refill
       one slot early reported); branch unit check (the same rule in the weight generator)
   * - F1
     - The acquisition antenna fades while locked and the other carries a clean signal. One path on each antenna
       (A 1.0, B 0.8 at 0 or 100 degrees), 36 dB, fields of four, A's signal replaced by its noise for eight
       segments two fields after lock. The loops follow A's noise: the carrier lock drops at the first window of
       the fade, the NCO turns, the lock drops 4,200 to 4,700 slots in and the chip relocks on B about 7,200 slots
       after the fade began (RELOCK_COUNT 2). In the chip model 5,412 to 5,944 of the 9,568 symbols from 1.5
       segments before the fade to 2 segments after it are valid (two seeds, both phases, the fade starting at
       symbol 0 or 300).
     - major
     - The carrier loop keeps a 256-slot reference of the other branch's pilot in the NCO frame. A fade count
       declares the acquisition branch faded when its pilot stays below an eighth of the reference's (32 slots at
       least), and the loop then follows Im(o conj g) of the other pilot against the held reference, on one
       11 x 8 bit multiplier, so the NCO keeps the frame of the estimates in service. The timing loop holds and the
       segment-sync monitor leaves the syncs out while faded. In the same streams the lock holds (RELOCK_COUNT 1),
       all 9,568 symbols are valid. In ``fade`` the NCO phase lies within 14.4 to 20.4 degrees while faded, against
       15.2 to 20.1 before the fade. Superseded by the handover of H1, in which the other branch becomes the
       acquisition branch and the loop holds its pilot where its frame record puts it.
     - ``fade``
   * - F2
     - The combined gain in F1. Both branches' taps are scaled to a combined gain of one, and with equal SNR each
       carries half of it, so while A is faded the equalizer sees half the level. Its decisions then pull the
       gain further down, and only the PN511 training of a predicted field-sync segment restores it. In the F1
       streams 600 to 1,959 of the 9,568 symbols are wrong, nearly all of them while A is out and just after it
       returns.
     - major
     - The weight generator forms each branch's factor N / N_b of the taps it writes and puts it in service at the
       swap. The front end flags a fade of either antenna (F8) to the combiner, which then drops the faded branch
       and multiplies the other by its factor, so u keeps its level. In the same streams 46 to 67 symbols are
       wrong, nearly all between the fade's start and its flag (F12), and RELOCK_COUNT stays 1. Cost in a generic
       synthesis of each unit alone: the combiner's 14 x 11 bit multiplier and 18 flops (829 to 1,776 cells), 43
       flops in the weight generator (5,933 to 6,496 cells), 10 in acquisition (6,668 to 6,752 cells).
     - branch unit check (fade flags over freezes and swaps, factors, a planted exchange of the flags reported);
       front-end ``fade``; the chip model on the F1 streams
   * - F3
     - The estimate across a fade's end. In ``fade`` A returns at symbol 300 of segment 16, inside its PN511, and
       the detector declares that field sync, whose store holds A's signal for only its last part. The estimate
       gives A a fraction of its weight and the swap's rescale is taken from it. In the chip model (an F1 stream
       with the gain of F2 corrected by the probe) 156 symbols were wrong in the segment after that swap.
     - medium
     - Field syncs are refused while the acquisition branch's fade count is 16 or more, up to the handover (H1).
       After it the new acquisition branch's field syncs are accepted, and ``freeze_open`` (G7) refuses every freeze
       for 640 slots after the faded antenna's flag, so no estimate spans its return.
     - ``fade`` (field syncs on B in segments 8, 12 and 16), ``fade_b``
   * - F4
     - The acquisition antenna is lost for good. Held on the other pilot, the lock would last without field syncs
       and so without estimates.
     - medium
     - Superseded by the handover of H1: acquisition passes to B, whose field syncs keep the lock and give an
       estimate every field. In ``lost`` the handover comes at slot 7,629 and the lock holds with field syncs on B
       in every field-sync segment after it, with no relock.
     - ``lost``, ``fade_fields``
   * - F5
     - Both antennas alike, and the pilot averages' swings. The 16-slot averages swing on the PN511 and PN63
       symbols, and a single low slot in them would hold the loops or refuse a field sync.
     - low
     - A slot counts only toward the fade count, which must reach 32 to fade and 16 to refuse. On a steady signal
       the count stays at 4 or less in the unit checks and bench cases, and the bench cases are unchanged bit for
       bit.
     - ``alike``, ``acquire``, ``confirm``, ``fade_b``
   * - F6
     - Both antennas lost, and a timing jump. With the loop held on the other pilot and the monitor waiting, a
       lock that is really lost could be kept. The other way round, a fade declared on the silence of both
       antennas drops at once the lock of a chip whose field lock is off: the bench's ADC lines are zero after a
       case's stream, and ``short_fields`` (field lock off at its end) would read its segment lock off.
     - medium
     - A slot counts toward a fade only while the other branch's pilot is at least half of its reference, so when
       both antennas go no fade is declared and the lock is lost as before (``gone``: the lock drops at the sync
       of segment 14 and relocks at the field sync of segment 20 after the return). A timing jump moves no pilot,
       so it is found as before (``jump``). One during a fade is found by the segment-sync monitor on the other
       antenna after the handover (G4).
     - ``gone``, ``jump``; bench ``short_fields``, ``relock``
   * - F7
     - First lock on either antenna and a relock. The fade rules must not change acquisition.
     - low
     - The fade test needs segment lock, so acquisition and the branch choice are as before. ``alone_a``,
       ``alone_b``, ``pulling`` and every bench case give the same outputs as before.
     - ``alone_a``, ``alone_b``, ``pulling``; every bench case
   * - F8
     - A fade of the other antenna. The front end flagged only the acquisition branch, and the reference of the
       other pilot followed that branch down. In the F1 streams with B faded instead of A, 595 to 917 of the 9,568
       symbols are wrong.
     - major
     - The other branch has its own fade count, which rises while its pilot is below an eighth of the reference
       and the acquisition branch's is not. The reference holds while either branch is faded. The flag goes only
       to the combiner, so the loops, the monitor and the field syncs are as before. In the same streams 37 to 84
       symbols are wrong, RELOCK_COUNT 1. In ``fade_b`` B is flagged from slot 9,566 to 16,251. A branch that
       comes back below an eighth of its level before the fade stays flagged, since the held reference does not
       follow it. It is then left out of the combination, where its share would be small.
     - ``fade_b``; the chip model on the F1 streams with B faded
   * - F9
     - An estimate while one branch is faded. The F8 streams estimate two field syncs while B is out. B's share of
       the new taps is near zero, but the old gain of the taps in service on that estimate is A's share alone,
       about half of N there, so ``ff_rescale`` halved the equalizer's gain while the combiner already held u at its
       level. With the factors alone, 1,426 symbols were wrong (seed 1, fade at symbol 0, count of 64).
     - major
     - The weight generator takes the flags in the slot of the accepted freeze. With one branch faded there, the
       old gain is the kept branch's and the rescale is multiplied by its factor in service. A fade that starts
       after the freeze leaves the rescale of the whole old gain, which is right because the combiner holds the
       level on both sides of the swap. A fade that ends between the freeze and the swap leaves the faded branch a
       small share until the next estimate. An estimate over a store that holds part of a fade gives that branch
       too small a share, which costs SNR but not gain, because the taps still add to N. The acquisition branch's
       case is refused (F3). The factors change at the end of the swap with the delays, so the first output with
       new taps has the new factor.
     - branch unit check (freezes at slots 1,680 and 6,200 with B and A faded); the chip model on the F8 streams
   * - F10
     - Both antennas faded. Two flags would leave the combiner without a branch.
     - low
     - Each count rises only while the other branch's pilot is present, so neither branch is flagged and the lock
       is lost as in F6. In ``gone`` the counts reach 8 and 12 and no fade is flagged. The combiner sums both
       branches when both flags or neither are set.
     - ``gone``
   * - F11
     - A short fade. A fade is flagged only after 32 low slots, and one that ends soon after is unflagged while its
       pairs are still in the filters and delay lines (up to 44 slots).
     - medium
     - None. A fade shorter than about 75 symbols is never flagged, and the equalizer sees the branch's share of
       the gain while it lasts, as before. In the chip model (F1 stream, seed 1, B at 100 degrees, fade from symbol
       300) fades of A of 40, 100, 200 and 400 symbols give 56, 71, 71 and 70 wrong symbols, against 56, 205, 1,028
       and 1,183 before the change, and fades of B give 64, 68, 153 and 70 against 64, 202, 865 and 898.
     - the chip model (short fades)
   * - F12
     - The delay of the flag. Until the count is reached, the equalizer sees the faded level and its adaptation
       pulls its gain up, which the factor then overshoots. With a count of 64, as for the loops' fade before
       (flag 108 slots after the fade begins in ``fade``), 90 to 153 symbols of the F1 and F8 streams are wrong.
     - medium
     - The count is 32 for both branches (flag 76 slots after the fade begins in ``fade``). On streams without a
       fade the acquisition branch's count reaches 4 at most over every bench case and front-end unit check, and
       8 while both antennas go in ``gone``, so a false fade that hands over the carrier loop keeps a margin of
       four. The other branch's count reaches 20 in ``echo_noise``, 14 in ``early_branch`` and 12 in ``gone``. A
       false flag of that branch only leaves it out of the combination for a while. No bench case is flagged,
       and the bench's zero lines after a stream are both antennas lost (F10).
     - the chip model on every bench case and front-end unit check stream (largest counts); ``fade``
   * - E1
     - An earlier path in the main path's phase on both antennas, 38 dB, fields of four segments: 0.3 five symbols
       ahead, or 0.1 twelve symbols ahead, on both antennas or with 0.24 and 0.08 on B. At FF_STEP and FB_STEP 8 the
       LMS leaves 16% to 26% of the valid symbols wrong on the first two and 1.7% to 9.6% on the others, while a
       least-squares fit of the same 12 and 96 taps, run on its own decisions, leaves 0.1% to 0.8%. With every
       decision right the steps of 8 still leave 3% to 5%, and steps of 10 throughout do not converge within one
       PN511 (21% and 14% on the five-symbol channels). The window and the feedforward filter's reach (V2) are not
       the limit.
     - high
     - Initial steps of 8 from a reset or a relock through the restart to the end of the first PN511 training after
       it, tracking steps of 10 after it, both in FF_STEP and FB_STEP (reset 0x008A). The four channels give 2.8% to
       3.0%, 0.4% to 0.5%, 3.1% to 3.3% and 0.6% to 0.7% (model, two seeds each, 21 valid segments). With the
       schedule, updates stopped while the slicer error is half a level or more gave 5.5%, 1.0%, 4.4% and 2.0%, and
       no decided updates before the first training 2.9%, 0.4%, 3.3% and 0.7% (one seed each). Feedforward updates
       from known symbols alone, at steps of 10, gave 16%, 9.2%, 2.6% and 0.6%. None of these was taken. The
       schedule adds two flops and the register bits.
     - equalizer unit check (both step pairs, and a model that keeps the initial steps reported); ``far_precursor``
       and ``near_precursor`` in the ``fading`` run, unjudged
   * - E2
     - The first valid segment on the same channels. One PN511 is too short for the LMS to reach the fitted
       solution: with every decision right and the best steps the mean square error after 511 symbols is 0.40
       level^2 against 0.20 for the fit (0.3 five symbols ahead). The first valid segment keeps 8.3% and 11.1%
       wrong symbols on that channel (model, two seeds).
     - high
     - Open. Training on the first and third PN63 as well gives 2.5% over the segments and 7.7% to 8.7% in the
       worst one, against 2.9% to 3.4% and 7.5% to 12.9% without it (a model probe, two seeds). It is not in the
       design, since the training stages of the interface specification end at index 514.

       A second set of model probes replayed the equalizer's captured input with variants of the adaptation, over
       21 segments from index 515 of the first trained field-sync segment (seeds 119 and 7, or 109 and 7, and
       four more each, fields of 4 and 313 segments). Taps fitted by least squares to the PN511 alone and set at
       index 515 still leave 1.8% to 2.3% wrong on the channels with equal earlier paths, so no mend that trains on
       one PN511 alone, such as replaying it several times, can meet the fitted figures. Replaying it four times
       would also need a new 512-word SRAM and a second equalizer datapath, since the slot is 94% occupied. Taps
       set at the restart from the correlator's estimate (a 12-tap MMSE solution on the combined response, with
       the post-cursors as feedback taps), together with initial steps of 10 and 9 and tracking steps of 11,
       give 1.2% mean and 1.8% worst over the valid segments of the equal channels (1.4% and 2.3% in the first
       segment), against 0.7% and 1.2% for the least-squares floor and 4.5% and 11.1% for the present design, and
       at most 0.3% on the channels with the weaker earlier path on B. Its cost is an estimated 1,600 to 2,900
       cells with two to four more 16 by 16 multipliers, and it raises ``lost_a``, ``echo_sync``, ``pre_echo`` and
       ``moving_paths`` in the bench (model). Holding decided updates from a restart to the end of the first
       training, about two flops, takes the first segment of the 0.3 channel at 313 segments from 15.0% and
       11.9% to 1.9% and 3.4% (G5), but leaves the twelve-symbol channel at 3.9% to 4.6%.
     - none yet (model probes)
   * - E3
     - The tracking steps converge more slowly after the training. Clean channels settle later, and after the SNR
       step of ``snr_step`` the equalizer follows the changed noise more slowly. A feedforward tracking step of 11
       takes ``snr_step`` after its second swap to 56.2 (model), over the bar of 54, and a feedback tracking step of
       9 leaves more errors on the E1 channels (5.5% on the 0.1 twelve-symbol channel, model).
     - low
     - Tracking steps of 10 and 10. Against steps of 8 throughout, the bench gives 52.9 against 45.1 for ``snr_step``
       after its second swap, 13.34 against 9.75 and 10.57 against 6.53 in the first valid segments of ``lost_a``
       and ``lost_b``, 32.53 against 31.27 for ``workload`` and 50.95 against 50.20 for the ``far_echo`` eye after
       the first training, all under the bar of 54.
     - ``snr_step`` run; ``make eye-check``
   * - G1
     - The acquisition antenna comes back from a fade at another phase. A path that fades deeply comes back, in
       general, at another phase against the other antenna's path. When A's flag clears, the loop goes back to A's
       pilot and turns the NCO by that change, so B's taps in service are turned against B's signal by it too. One
       path on each antenna (A 1.0, B 0.8 at 50 degrees), 36 dB, fields of eight segments, A's signal replaced by
       its noise for two segments from symbol 300 of segment 19 after lock and then back at 90 or 180 degrees from
       its old phase. In the chip model 276 to 830 of the 832 symbols of every segment are wrong from the flag's
       clearing to the end of the run, ten segments (5,872 at 90 degrees and 7,034 at 180 with seed 130, 4,822 at
       90 with seed 7, each over segments 18 to 31), against 79 when A comes back at its old phase, all at the
       fade's start. The next field sync does not end it, because the old gain of its swap takes B at the turned
       phase and gives an ``ff_rescale`` of 7,714 against 16,400. In a longer run of the 90-degree stream the
       errors end at the training of the second field sync after the return (segment 32), so in fields of 313
       segments they last one to two fields, and the symbols are sent as valid.
     - major
     - After a fade of either branch ends, the combiner passes the acquisition branch alone at its factor until
       the swap of an estimate accepted after the end (G7 keeps that estimate clear of the fade), and the old-gain
       step treats the branch left out like a faded one. The carrier loop goes back to the returning branch at
       once, since a turn of the NCO after that swap would rotate the new taps of both branches. This costs two
       flops in the weight generator and the diversity gain until that swap. In the chip model the same streams
       give 408 (seed 130) and 534 (seed 7) wrong symbols over segments 18 to 31, of which 79 and 50 come at the
       fade's start and the rest during the NCO's turn in segments 22 and 23. With the handover (H1) the returning
       antenna is the other branch and the loop stays on the acquisition branch, so the NCO does not turn at the
       return, at 180 degrees either: the front-end stream of ``turned`` gives 35 wrong decisions from segment 8
       on at 180, 160 and 0 degrees, against 1,919, 1,487 and 67 before the handover (chip model).
     - branch unit check (holds with A and with B as the acquisition branch, released at a swap, cleared by a
       relock; a planted model without the hold reported); ``fade_a``, ``fade_turn``; front-end ``turned``
   * - G2
     - The other antenna comes back from a fade at another phase. Its flag clears on the pilot's magnitude alone,
       about 100 slots after the return, and the combiner adds B again through taps made at its old phase. The G1
       streams with B faded instead, from symbol 300 of segment 19 for two segments, and back at 90 or 180
       degrees, give 353 to 830 wrong symbols in every segment from the flag's clearing to the end of the run,
       eleven segments (6,458 at 90 degrees with seed 7, 7,830 at 180 with seed 130), against 45 in all when B
       comes back at its old phase, every one of them at the fade's start (F12). As in G1 the errors end at the
       training of the second field sync after the return.
     - major
     - The hold of G1 covers it. In the chip model the same streams give 34 (90 degrees, seed 7) and 45 (180
       degrees, seed 130) wrong symbols over those segments, all at the fade's start. A branch that comes back at
       its old phase also waits for that swap, which the variant that clears the flag only when the pilot lies
       within the near bound of the held reference would avoid. It was not taken.
     - branch unit check; the chip model on the G2 streams
   * - G3
     - A host written for the previous register map. FF_STEP and FB_STEP held one 4-bit shift with a reset value of
       0x0008. A host that still wrote 0x0008 (or 0x000A) set an initial step of 0, and the ID register
       still reads 0xDFE1, so the host cannot tell. One path on each antenna (A 1.0, B 0.8 at 50 degrees), 36 dB,
       fields of eight segments, seed 130: with 0x0008 or 0x000A in both registers 711 to 825 of 832 symbols are
       wrong in every one of the 23 segments after lock, against none from the third segment with 0x008A or
       0x0088. The equalizer diverged at the restart and did not recover within the run.
     - major
     - An initial step field of 0 selects the tracking step, in the equalizer model and in the RTL at both step
       muxes, so that a value written for the previous map acts as one step throughout, as it did. This is a 4-bit
       compare for each register and adds no flop. In a chip-model probe of the same channel, over a stream of 32
       segments counted from the first ``sym_sync``, 0x0008 gives the symbols of 0x0088, with 567 and 10 wrong
       symbols in the first two segments and none after them (seed 130, and 582 and 9 with seed 7), and 0x000A
       gives 570 and 7 and none after them. The same probe with an initial step of 0 taken as a shift of 0 gives
       667 to 829 wrong symbols in every full segment.
     - equalizer unit check (``old_map``, 0x0008 in both registers, and a model that takes the initial step of 0
       as a shift of 0 reported); ``short_fields`` (0x0002 in FB_STEP)
   * - G4
     - A timing jump while the acquisition antenna is lost. While A is faded the segment-sync monitor leaves every
       sync out and the timing loop holds, so nothing checks the timing of the symbols that B carries. A at 1.0
       lost for good from symbol 300 of segment 10 after lock, B at 0.8, 36 dB, fields of eight segments, and a
       jump of 98 samples at symbol 400 of segment 14. The lock holds until the field lock drops after four
       missed field syncs, at segment 41, and 715 to 832 of 832 symbols are wrong in each of the 26 segments sent
       as valid meanwhile (chip model). Without the fade the same jump drops the lock at segment 20. In fields of
       313 segments up to about 100 ms of wrong symbols are sent. F6 leaves this case to the return of the branch
       or the field lock.
     - major
     - Mended by the handover (H1). The segment-sync monitor, the field-sync detector and the timing loop take the
       other antenna's samples after the handover, so a timing jump while A is lost drops the lock as with both
       antennas present. In the front-end unit check ``lost_jump`` (fields of eight, a jump of 41 samples two
       segments into a lasting fade) the lock drops at segment 28 and the chip relocks at segment 32, and over jumps
       of 21, 41 and 81 samples and seeds 130 and 7 the drop comes at segments 23 to 28, against 24 to 28 with A
       present.
     - ``fade_jump``; front-end ``lost_jump``
   * - G5
     - E1's figures come from fields of four segments, where a PN511 trains every fourth segment. Counted the same
       way over the 21 segments from index 515 of the first trained field-sync segment, the E1 channels with both
       earlier paths alike give 2.6% and 2.8% (0.3 five symbols ahead, seeds 119 and 7) and 2.9% and 2.8% (0.1
       twelve symbols ahead, seeds 109 and 7) at four segments, but 5.4% and 5.9%, and 5.0% and 10.4%, at 313
       segments, where the only training in that span is the first one. The initial steps stay in use for the
       whole first field, whose symbols are 79% wrong and not valid.
     - medium
     - Open. The schedule stays, since at 313 segments it still does best. On the first channel (seed 119), in the
       segments after the trained field-sync segment, steps of 8 throughout give 220 rising to 594 wrong symbols a
       segment, steps of 10 throughout 320 to 464, and the schedule 116 falling to between 5 and 19. The Step
       schedule table should give the figures at 313 segments as well.
     - none yet (a model probe)
   * - G6
     - A carrier step while the acquisition antenna is faded. The fade flag needs ``carrier_locked``, which is then
       judged on the other pilot's e and l. A step that the loop rides through on the acquisition branch unlocks
       it on the fallback, the flag clears with A still absent, and the loop follows A's noise until A returns. The
       G1 stream (seed 130) with A out for four segments from symbol 300 of segment 19 and the carrier stepped at
       the start of segment 20. At 3 kHz the carrier lock and the flag drop 0.7 segments after the step, and 2,185
       symbols are wrong in segments 20 to 23 and 54 in segment 24, after A's return. At 4 kHz 2,630 are wrong in
       segments 20 to 23 and 108 to 187 in each segment after them to the end of the run, as in G1. Without
       the fade the 4 kHz step gives 165 wrong symbols and the carrier lock holds, and a 5 kHz step drops it for
       1.2 segments with 213 wrong.
     - medium
     - The carrier lock is needed to declare a fade of the acquisition branch but not to keep it, so a flag that is
       set holds while the count stays at 32 or more, and a carrier lock lost meanwhile only refuses field syncs
       until it returns. This adds a gate and no flop. In the chip model the same streams give 219 (3 kHz) and 321
       (4 kHz) wrong symbols after the step, none after segment 21, and the carrier lock returns 1.2 and 1.8
       segments after it dropped. The flag clears at A's return, at segment 24.6.
     - front-end ``fade_step`` (a 4 kHz step during ``fade``, the flag held once, one relock), and a planted model
       that needs the carrier lock to keep the flag, which the check reports; the chip model on the G6 streams
   * - G7
     - An estimate over the end of a fade of the other antenna. When B comes back within the store's span before
       the freeze, its flag has cleared at the freeze, so the old-gain step adds B's taps in service against an
       estimate in which B is mostly absent. G is then about A's share of N, while the combiner had both branches
       at full gain, and ``ff_rescale`` cuts the feedforward gain by that share. F9 takes such an estimate to cost
       SNR but not gain, which holds for the new taps but not for the rescale. One path on each antenna (A 1.0, B
       0.8 at 50 degrees), 36 dB, fields of eight segments, B's signal replaced by its noise for two segments up
       to symbol 466 of the field-sync segment 24 after lock: ``ff_rescale`` is 8,794 (seed 130) and 8,766 (seed
       7) at the swap of segment 26, and 595 to 649 of 832 symbols are wrong in every segment from that swap to the
       training of the next field sync (3,801 and 3,832 over segments 18 to 31). With B back at symbol 250 the
       rescale is 12,401 and 359 to 404 a segment are wrong. With B back at symbol 83, or before the field-sync
       segment, no symbol after the swap is wrong. In fields of 313 segments the errors last about one field.
     - major
     - A freeze is refused, and counted in ``skipped_field_syncs``, from the end of a fade flag of either branch
       until 640 slots without a flag have passed, so the estimate never spans a fade's end. A freeze while a flag
       is set is still taken (F9). This takes a 10-bit count of slots since the last flag and one flop for the
       correlators. In the chip model (B out for two segments up to symbol 466 of segment 24) seeds 130 and 7 give
       23 and 27 wrong symbols over segments 18 to 31, all at the fade's start, against 3,768 and 3,794 without the
       rule, and the taps of the field before stay in service. With B back at symbol 250 seed 130 gives 13.
     - branch unit check (a freeze 600 slots after a fade of B refused, and a planted model without the rule
       reported); the chip model on the G7 streams
   * - H1
     - The acquisition branch changes only while unlocked, so a fade of it is covered only by short holds. One path
       on each antenna (A 1.0, B 0.8), 30 dB, fields of four, lock on A, from two fields after lock: (1) B's 16-slot
       pilot average dips below half its reference on data, A's flag clears 21 slots after it is set, the hold
       passes A's noise alone and the loop follows it (147 of 832 valid symbols wrong in the segment); (2) A returns
       at 180 degrees, the loop turns the NCO back to it and loses carrier lock for about 2,300 slots, and 20% to 70%
       of the symbols are wrong until the next swap; (3) a fade of six fields refuses every field sync, and the lock
       drops after LOCK_COUNT of them; (4) with A lost, a timing jump is never found, and 85% of the valid symbols
       are wrong.
     - major
     - When the acquisition branch is flagged faded it is handed over to the other branch at the end of that slot,
       with the carrier lock kept. The branch, the pilot averages, the references and the fade counts swap, and the
       faded antenna stays flagged until its pilot returns. The loop holds the new branch's pilot at h, and the
       segment-sync monitor, the field-sync detector, the timing loop and the pairing detector take the new
       branch's samples projected on h. A pilot counts as present from an eighth of the reference. The fallback
       loop and the holds of the monitor and the timing loop are removed. In the chip model on the front-end
       streams (1) 111 to 22, (2) 1,919 to 35 and (3) 1,080 to 33 wrong decisions with one acquisition, and (4) the
       lock drops and the chip relocks as with A present.
     - ``fade_dip``, ``fade_turn``, ``fade_fields``, ``fade_jump``; front-end ``dips``, ``turned``, ``six_fields``,
       ``lost_jump``, ``both_ways``, ``fade``, ``lost``
   * - H2
     - A returns turned by 180 degrees and B fades before A has been estimated again. A handover back to A that
       holds A where its present reference lies leaves A's taps in service at its old phase, and the combiner
       passes A alone through them. The G1 stream with A out from symbol 300 of segment 19 for two segments, back
       at 180 degrees, and B out one segment later: 13,607 wrong symbols against 997 before the handover (90
       degrees 13,068 against 461), and in fields of 313 segments 453,526 (47.6 ms) with every STATUS bit set.
     - major
     - Each branch keeps a frame record, taken at every accepted freeze from the loop's target (the acquisition
       branch) or from Q (the other branch) and put in service at the swap of that estimate. A handover sets h from
       the new branch's record in service and turns the NCO, the averages and the references by the nearest whole
       quarter turns from the record to the reference, once Q is trusted (H15). In the chip
       model 106 wrong (180 degrees), 104 (90 degrees) and 112 (the mirror order) against 997, 461 and 11,759.
     - front-end ``returned``; the chip model on the H2 streams
   * - H3
     - A handover to a much weaker antenna. In ``fade_weak`` (B 1.0 at 36 dB, A 0.3 at 10 dB, B out for three
       segments) acquisition passes to A, whose segment-sync metric falls from 475 to 306 against the default
       threshold of 400, so the lock drops at segment 14, and after B returns the weight generator passes A alone.
     - major
     - The frame record carries the gain that maps its branch's pilot onto the frame level, so the view of a weaker
       branch has the level of the branch it replaces (gain at least 1, at most 8). At the swap of an estimate in
       referenced mode, with neither branch flagged and the other branch's reference more than twice the
       acquisition branch's, acquisition is handed back to the other branch with its record just put in service,
       so the NCO does not turn. ``fade_weak`` keeps one acquisition and is handed back to B at segment 14. Until
       that swap the decisions are those of the weak antenna alone (2,727 wrong symbols in the review's stream with
       A at 0.3 and 10 dB, against 1,264 before the handover).
     - ``fade_weak``; front-end ``weak_b``
   * - H4
     - B's strongest path 1 to 3 symbols away from A's. After a handover the monitor reads symbols 0 to 3 of A's
       timing on B, its metric falls to 150, and the lock drops (922 to 1,120 wrong symbols and a relock against 80
       to 84). In fields of 313 segments 23 ms pass without symbols.
     - major
     - The tag timing stays with the branch that set it. After a handover the monitor reads the new branch's sync at
       symbols d to d + 3 and the field-sync consistency test expects its PN511 end at exactly 514 + d, where d is the
       difference of the two branches' path offsets (H19, H20). B 1 to 6 symbols late or early gives 918 to 951 wrong
       symbols and one acquisition, against 949 to 987 before the handover.
     - front-end ``late_b``, ``early_b``, ``later_b``, ``earlier_b``, ``path_off``
   * - H5
     - A slow fade of the acquisition branch. A fade test against the branch's own reference, which follows the
       branch down, never fires on a fade of 10,000 symbols, and the lock is lost. The monitor's average and count
       of low segments carry A's decline over the handover, so the first sync on B drops the lock.
     - major
     - The acquisition branch's pilot is compared with the other branch's reference, and a handover restarts the
       monitor's average and clears its count of low segments, as a relock does. 1,188 wrong symbols and one
       acquisition on the 10,000-symbol ramp, against 2,642 and a relock before the handover.
     - front-end ``slow_lost``
   * - H6
     - The faded antenna after a handover is tested against its own reference, which had followed it down on a
       2,000-symbol ramp at 24 dB, so its flag clears while it is still absent, Q takes its noise, and a freeze is
       taken over its return.
     - high
     - After a handover both references start from the reference of the branch that carries the signal, and a
       faded other branch's count falls only once its pilot is back at half of the reference. 499 wrong symbols
       against 1,003 before the handover.
     - front-end ``slow_fade``
   * - H7
     - Overlapping fades (A out from segment 19.36 to 21.36, B from 20.6 to 22.6). A's flag clears while A is
       absent, the carrier unlocks, and no handover back to A can come without the carrier lock, so the hold passes
       B's noise until B returns.
     - high
     - In referenced mode a handover does not need the carrier lock when the other branch is present and not
       flagged, and the faded branch's count holds while neither pilot is present. 670 wrong symbols against 717.
     - front-end ``overlap``
   * - H8
     - Leaving referenced mode at a loss of lock or ``force_relock`` returns the loop to the acquisition branch's
       pilot, which turns the NCO by the angle of h and restarts the carrier lock, so a field sync within about two
       segments of the drop is refused. ``force_relock`` after a handover relocks 8.8 segments after the force,
       against 0.8 segments before the handover.
     - low
     - None. The lock is lost anyway, and the relock comes at most one field later.
     - front-end ``lost_jump``
   * - H9
     - The parts of h and of the frame records must saturate. A part of +128 that wraps to -128 turns the frame by
       180 degrees, and a pilot within 5 degrees of an axis gives such a part.
     - low
     - h saturates to 8 bits and the records to 11 bits.
     - front-end ``returned``
   * - H10
     - A handover that turns the NCO while a re-estimation is in progress. The G1 stream with A back at 180 degrees,
       a freeze accepted after A's return, and B out before that estimate's swap: the handover to A turns the NCO by
       two quarter turns into A's record from before its fade, and the estimate taken before the turn then goes in
       service with its records in the old frame, so A passes alone through taps turned by 180 degrees. 15,080
       wrong symbols against 3,224 before the handover (90 degrees 14,657 against 1,269), and in fields of 313
       segments 246,689 with ``ff_rescale`` at 0 after the next estimate.
     - major
     - A handover that turns the NCO raises ``frame_turned``, which cancels the weight generator's re-estimation in
       progress (no swap, counted in SKIPPED_FIELD_SYNCS, a committed switch reverted) and voids the front end's
       pending records, so the next field sync estimates in the turned frame. 961 to 981 wrong symbols on the H10
       streams against 1,269 and 3,224 before the handover, and 983 in fields of 313 segments.
     - branch ``frame_turns``; front-end ``turn_pending``; the chip model on the H10 streams
   * - H11
     - A freeze during a long fade of the acquisition antenna. After the handover the new branch's fade count is low,
       so freezes are accepted during the fade, the faded antenna's estimate is noise and its window moves onto it.
       The estimate after its return enters service in that window, and when the other antenna fades the faded one
       passes alone through it. A out from segment 19.36 to 29.36, B out for two segments from segment 35: 4,542
       wrong symbols against 967 before the handover, and 230,569 in fields of 313 segments. A long fade of the
       other branch followed by a fade of the acquisition branch gives the same fault with or without the handover.
     - major
     - At an accepted freeze a flagged branch keeps its window, delay, factor and taps in service, and a freeze with
       both branches flagged is refused. 938 to 956 wrong symbols on the H11 streams against 943 to 970 before the
       handover, 941 against 3,218 for the long fade of the other branch, and 946 in fields of 313 segments. A
       relock during the fade keeps the flag (H23).
     - branch ``even_window`` (and a planted model without the rule reported); the chip model on the H11 streams
   * - H12
     - A freeze while the other branch is flagged takes that branch's frame record from Q, which since the handover
       holds the acquisition branch's reference. A at 0.08 from segment 19.36 to 29.36 (flagged but estimated), B
       out from segment 33.5: A's record gets B's direction and gain, and the handover to A turns the NCO by three
       quarter turns. 9,981 wrong symbols against 1,073 before the handover, 241,431 in fields of 313 segments.
     - major
     - The other branch's pending record stays the one in service while that branch is flagged or its reference is
       untrusted. 958 and 940 wrong symbols against 1,073 and 1,098 before the handover, 974 in fields of 313
       segments.
     - front-end checks of the kept record; the chip model on the H12 streams
   * - H13
     - A timing jump of 2 to 6 samples in referenced mode. The field sync after the jump lies within 3 symbols of
       514 + d, counts as consistent and moves d, so the tag timing stays 1 to 3 symbols off without a relock and
       STATUS stays healthy: 7,570 to 10,923 wrong symbols against 2,715 to 6,032 before the handover, and 187,017
       in fields of 313 segments.
     - medium
     - A field sync is consistent only at 514 + d, so a jump of 4 samples or more after a handover relocks as in
       direct mode (4,580, 6,117 and 2,663 wrong symbols for jumps of 4, 6 and -4 against 4,426, 6,032 and 2,715
       before the handover). A jump of 1 to 3 samples relocks in the same way (H19).
     - front-end ``shifted``; the chip model on the H13 streams
   * - H14
     - B's strongest path 4 symbols or more away from A's. The delay difference exceeds the 3 symbols that H4
       accepts, d stays 0, and the lock drops after the handover (1,818 and 1,954 wrong symbols against 949 and 959,
       about 306 segments without symbols in fields of 313 segments), where before the handover it held.
     - high
     - With H11 no window or path offset is taken from noise, and d follows the whole difference of the path offsets.
       B 4 symbols late or early keeps the lock (920 wrong symbols in fields of 313 segments against 948 before the
       handover).
     - front-end ``later_b`` and ``earlier_b``
   * - H15
     - A returns turned by 170 or 180 degrees and B fades less than 255 slots after A's flag clears. Q is not yet
       trusted, so no quarter turn is made, and the loop starts near its unstable point: the carrier and the lock are
       lost and the chip relocks. 4,959 and 3,366 wrong symbols against 1,792 and 1,994, and about 304 segments
       without symbols in fields of 313 segments.
     - medium
     - When the other branch's flag clears, Q is loaded from its pilot average, and a handover waits until Q is
       trusted (H18, H22). On four streams with A back at 180 degrees and B out 50 to 190 slots after A's flag
       clears, the handover turns correctly and the lock holds, with 55 to 69 wrong symbols from B's fade on, the
       wait included.
     - front-end checks of the reload and the trust; the chip model on the H15 streams
   * - H16
     - The hand back of H3 compares the sums of the magnitudes of the references' parts, so the ratio at which it
       comes lies between 1.41 and 2.83 with the angle of the two references, not at 2.
     - low
     - The rule is stated as it is: the hand back compares the sums of the magnitudes of the references' parts,
       which is 1.41 to 2.83 in magnitude with their angle.
     - the front-end unit document
   * - H17
     - A turned handover inside the span of the next freeze. The G1 stream with A back at 180 degrees and B out from
       segment 24.36: the handover to A turns the NCO inside the PN511 of field-sync segment 24, when no run is in
       progress, and the freeze of segment 24.74 is accepted over 399 pairs taken before the turn, so A's estimate
       spans two frames 180 degrees apart and A passes alone through it. 11,867 wrong symbols against 4,206 before
       the handover, 201,721 in fields of 313 segments.
     - major
     - A count of 640 slots since the last ``frame_turned`` gates ``freeze_open`` as the fade count does, also while
       one flag is set, so no estimate holds pairs from both sides of a turn. A out for two segments from symbol 250
       of segment 11, back at 180 degrees, and B (0.8 at 50 degrees) out for two segments from symbol 250 to 349 of
       field-sync segment 16, 30 dB, fields of four, seed 130: 1 to 14 of 7,518 valid symbols wrong from segment 17
       with 96 and 120 feedback taps, against 4,202 to 5,046. The G1 stream of the case: 122 of 11,678 wrong over
       segments 18 to 31, against 4,399.
     - ``turn_freeze``; front-end ``turn_then_freeze``; branch ``frame_turns`` (and the planted ``turn_open``)
   * - H18
     - A handover in the slot in which the returning branch's flag clears. A back at 180 degrees and B out 20 to 60
       symbols later: B's count reaches 32 first, the handover waits for A's flag to clear and comes in that slot,
       when Q has just been loaded and is untrusted, so no turn is made and the loop starts near its unstable
       point. The carrier and the lock are lost and the chip relocks: 3,540 to 4,758 wrong symbols against 1,950
       to 2,089, and about 300 segments without symbols in fields of 313 segments.
     - major
     - The handover waits until Q is trusted and then turns the NCO into the record. Q is trusted when it is loaded
       from a sum of the returning branch's pilot pairs over 128 slots, which starts when that pilot is present
       again, before its flag clears. A turn from the vectoring of the returning branch's pilot average in the slot
       of the clear would rest on one 16-slot average, which lay more than 45 degrees off in 3 of 40 returns at
       24 dB. The window lay within 15 degrees in all 40 and was trusted at most 31 slots after the clear. On six
       streams with 96 and 120 feedback taps the lock and the carrier lock hold with 65 to 99 wrong symbols from B's
       fade on, against 2,345 to 4,763 and a relock before, and with A back at its own phase the same streams give
       44 to 76 wrong symbols against 28 to 56 without a wait. A wait of 255 slots from the clear for Q's own
       averaging gave 268 to 297 and 242 to 274.
     - front-end ``clear_turn`` (and a planted model without the wait reported); ``turn_return``; the chip model on
       the H18 streams
   * - H19
     - A timing jump of 1 to 3 samples after a handover, before the first field sync after it. That field sync lies
       one symbol off 514 + d, is taken as consistent and moves d, so the output stays 1 to 1.5 symbols off the tag
       without a relock and with STATUS healthy: 6,498 to 10,276 wrong symbols against 2,762 to 5,978, and up to
       380,357 in fields of 313 segments.
     - major
     - A field sync is consistent only at exactly 514 + d, the first one after a handover too, so a jump after a
       handover relocks as in direct mode. d comes from path offsets that the correlators report, the strongest even
       lag of each estimate, taken at the swap of that estimate and kept by a branch flagged at its freeze, so a weak
       branch's window no longer sets it. With A lost and the sampling 2 samples ahead 900 symbols after the fade
       (seeds 2 and 5, 96 and 120 feedback taps) the field sync after the jump is refused, the lock drops and the
       chip relocks: 1,763 to 1,779 wrong of 3,882 valid symbols between the jump and the drop, as with A present
       (1,762 and 1,776), and 0 to 4 wrong of 6,166 from the trained field sync after the relock, against 13,333 to
       13,444 wrong of 18,052 valid symbols after the jump without the change. The relock comes one field later
       than with A present (H8).
     - front-end ``jumped``, ``path_off``; the correlator's unit check (path offset); ``handover_jump``
   * - H20
     - ``fade_weak``: the handover gives d = -1 from the delays (17 and 16), the next field sync corrects it to 0,
       and the hand back adds the delay difference again, so d = 1 while B, which set the tag timing, is the
       acquisition branch. The monitor's metric falls from 826 to 88 and 199 (threshold 400). The case's field
       sync resets d before a third low segment, so the bench passes, but fields longer than about four segments
       would lose the lock after a hand back.
     - high
     - The tag timing belongs to the branch of the last relock. A handover to that branch sets d = 0, and one to the
       other branch sets d to the difference of the two path offsets, so no correction is carried over a hand back.
       ``fade_weak`` keeps d = 0 through the handover to A and the hand back to B (both path offsets 0), with a
       metric of 736 and 741 after the hand back.
     - ``fade_weak``; front-end ``weak_return``, ``kept_path``
   * - H21
     - A turned handover in the slot that releases a swap (T + 32). The swap's ``busy`` falls at the end of that slot,
       so ``frame_turned`` in the next slot cancels nothing, and an estimate with A at 180 degrees stays in service
       while the NCO holds A at 0 degrees. 14,788 wrong symbols against 3,224, one slot per swap.
     - high
     - The swap of a new estimate is made final in slot T + 31 (``estimate_swapped``), or in T + 32 after a handover
       in T + 31, and ``frame_turned`` in either slot cancels the run. A handover up to that slot turns into the
       records in service before the swap, and its turn cancels it. A later one turns into the swap's records. A
       back at 180 degrees as in H17, an estimate of segment 16 with A present, and B out for two segments from
       symbol 809 or 809.5 of segment 17 (seed 133), so that B's handover falls in T + 32: 9 of 6,686 valid symbols
       wrong from segment 18 with 96 and 120 feedback taps, against 5,027 to 5,044. With the handover in T + 31 (B
       from symbol 804.5, seed 130) the run is cancelled in T + 32, 18 and 19 wrong.
     - front-end ``turn_swap`` and ``turn_release``; branch ``frame_turns`` (and the planted
       ``swap_at_end``)
   * - H22
     - A hand back within 32 slots of the stronger branch's flag clearing uses its old record with no turn (a return
       at 180 degrees 66 symbols before the swap: the carrier is lost for 2.8 segments, 1,214 wrong symbols in
       three segments), and a reference trusted after 36 slots can still give three quarter turns for a return at
       180 degrees.
     - medium
     - A hand back needs a trusted Q, and Q is trusted when it is loaded from the 128-slot window of the other
       branch's pilot (H18), whose angle lay within 15 degrees of its settled value in 40 returns at 24 dB. A swap
       before the window is complete hands nothing back, and the next swap hands back with the records of an
       estimate taken after the return.
     - front-end ``late_return``
   * - H23
     - A relock during a long fade of B. Q follows B's noise while unlocked, so B is not flagged at the next free
       freeze, its window moves onto noise (delay 29), and a later fade of A gives d = -13 and loses the lock to
       the end of the run (9,758 wrong symbols against 9,180 with the lock kept before the handover).
     - medium
     - The other branch's flag needs the lock and the carrier lock to be set but not to be kept, and no slot is low
       while unlocked, so a faded antenna stays flagged and its count and Q hold across a loss of lock. The free
       freeze after the relock takes the faded branch as absent and keeps its window, delay and taps. On twelve
       streams with 96 and 120 feedback taps the lock holds from the relock on with 18 to 51 wrong symbols from A's
       fade on, against 3,072 to 3,990 and a second relock on the two streams that failed before (14 to 46 on the
       other ten, whose window on noise lay near B's path).
     - front-end ``forced_relock`` (and a planted model that clears the flag reported); ``relock_fade``; the chip
       model on the H23 streams
