Stimulus
========

``model/stimulus.py`` makes the two antennas' ADC samples for the testbench and the reference model. A stimulus is
deterministic: every random value (data symbols, the binary filler of the field-sync segment and the noise) comes from
one ``numpy.random.Generator`` seeded by the case. ``model/make_cases.py`` turns each case into the files of
``tests/cases/<case>/`` and runs the reference model (``model/chip.py``) on it for the expected soft symbols.

Signal model
------------

The transmitter sends 8-VSB segments of 832 symbols. Symbols 0 to 3 of every segment are the segment sync
(+5 -5 -5 +5). The other 828 symbols of a data segment are drawn with equal probability from the eight levels
-7 to +7. A field holds ``field_segments`` segments, 313 as in the standard, or fewer in a case that sets
``cfg_field_segments`` to match. Its first segment is the field-sync segment:

.. list-table::
   :header-rows: 1

   * - symbols
     - content
   * - 0 to 3
     - segment sync
   * - 4 to 514
     - PN511 chips as ±5, from ``model/pn.py``
   * - 515 to 703
     - three PN63 at ±5, the middle one inverted in every other field
   * - 704 to 819
     - a random binary ±5 pattern in place of the mode and reserved symbols, which the design does not use
   * - 820 to 831
     - the last 12 symbols of the data segment before, as the precode symbols

The pilot adds 1.25 to every symbol before pulse shaping, as in ATSC A/53 Part 2, section 5.

A stimulus may place a false field sync in a data segment, given by the segment's number after the first field
sync and the last symbol. The 64 symbols up to that one are replaced by the last 64 chips of the PN511 at ±5, so
that the field-sync detector's score passes its threshold of 48 after 34 of them and its tracking ends on the
PN511's last nine chips at the given symbol (front-end section, Field-sync detector).

The pulse is a root raised cosine with roll-off 0.1152 at half the symbol rate, shifted up by a quarter of the symbol
rate, so that the complex baseband spectrum runs from the pilot at 0 Hz to half the symbol rate. Through a filter
matched to it the pulse becomes a raised cosine whose real part is free of intersymbol interference at the on-time
instants. The pulse is truncated at ±32 symbols and scaled to a peak of 1, so a
path of gain 1 gives one symbol level per ``level`` ADC counts (20 in every case, which the acquisition thresholds
suit). After a matched filter the pilot shows as a DC offset of about 0.6 to 1 symbol level on the real part,
depending on the channel.

The ADC takes two samples per symbol. Line 2n of a stream samples stream symbol n on time for a path of delay 0,
offset by the sampling phase ``timing_offset`` (half symbols, 0.25 in every case but ``early_sync``). A sampling
phase of -0.75 puts the on-time samples on the odd lines, line 2n + 1 sampling stream symbol n.

Channel
-------

Each antenna has its own list of paths. A path has a delay in half symbols (an integer or a fraction, negative for a
pre-echo), a complex gain and an optional fade: a piecewise linear factor on the gain, given at stream symbols.
Both antennas share the carrier offset (cycles per symbol) and the carrier phase, because one tuner serves both,
and they share the sampling clock.

A timing jump moves the sampling instant by a number of half symbols from a given line on, as a slip of the ADC
clock against the transmitter would. The carrier keeps its phase across the jump.

White complex Gaussian noise is added per branch. Its power is set from the SNR in the signal's band (half the
symbol rate) against the mean power of that branch's clean signal over the whole case. An antenna may instead take
the power of a reference list of paths, so that two antennas with different channels get the same noise, or an
antenna without paths gets the noise that a channel would bring with it (noise only). The noise is white over
the sample rate, four times that band, so its total power is four times the in-band figure. The SNR of a branch
may step at given stream symbols. An antenna may also lose its signal over an interval of stream symbols and keep
only its noise there, at the power that its signal sets.

Each sample is scaled by ``level``, rounded to the nearest integer and clipped to the 10-bit range -512 to 511,
for I and Q separately. No case clips.

Cases
-----

Every case but ``early_sync`` places segment starts at stream symbol 300 + 832 k and its first field sync at stream
symbol 1,964. The sample port opens at line 513, on a sample between two symbols, so acquisition slips the pairing
once and locks at the first field sync (about stream symbol 2,480), except in ``snr_step_slip``, ``lost_a``, where
branch A carries no signal, ``early_branch``, where branch B carries the stronger signal, and ``early_sync``. In ``early_sync`` the odd lines are on time, so line 513 is the
on-time sample of stream symbol 256, and the first field sync starts 700 symbols later, at stream symbol 956. The first pairing window ends while
the carrier loop still pulls in, and with many seeds it keeps the wrong pairing, so the slip comes at the end of the
second window, inside the first field sync's PN511, and acquisition waits for the second field sync. The seeds of the
other cases give the slip in the first window. A case ends 64 lines after the end of its last segment, and never
during a re-estimation, so that every status it expects has settled.

.. list-table::
   :header-rows: 1

   * - case
     - channel (delay in half symbols: gain)
     - SNR A, B (dB)
     - field segments
     - ADC lines
     - what it shows
   * - ``workload``
     - A: 0: 1.0, 10: 0.25. B: -6: 0.15, 0: 0.8
     - 24, 21
     - 313
     - 12,312
     - acquisition, the first field sync estimated in both branches during full-rate equalization, the swap at
       boundary 2 and three segments after
   * - ``headroom``
     - as ``workload``
     - 24, 21
     - 313
     - 12,312
     - the same stream with the ADC clock 6% fast and the swap at boundary 3
   * - ``single_path``
     - A: 0: 1.0. B: 0: 0.8
     - 25, 25
     - 3
     - 19,968
     - three field syncs and swaps with one static path, so the peak lag and the output delay never move
   * - ``snr_step``
     - A: 0: 1.0, 6: 0.1. B: 0: 0.9, 6: 0.1
     - 24, 24 then 14
     - 4
     - 17,304
     - branch B loses 10 dB of SNR half a segment before the second field sync, and the second swap shifts the
       weight to branch A
   * - ``snr_step_slip``
     - as ``snr_step``
     - 24, 24 then 14
     - 4
     - 23,960
     - the ``snr_step`` channel with another seed and four more segments. The pairing slips inside the first field
       sync, which is not accepted, so the first estimate is made at the second field sync, after the step
   * - ``fading``
     - A: 0: 1.0 falling to 0.7, 8: 0.1. B: 0: 0.5, 8: 0.08
     - 26, 22
     - 4
     - 17,304
     - the main path of branch A falls linearly over the third segment after the first field sync, and the second
       swap rescales the feedforward taps (``ff_rescale``). With SEGMENT_THRESHOLD 600 and LOCK_COUNT 1 the
       segment sync metric falls from 774 to 614 and ends at 620, so both locks hold to the end
   * - ``relock``
     - A: 0: 1.0, 4: 0.1. B: 0: 0.7, 4: 0.1
     - 25, 23
     - 5
     - 17,606
     - a timing jump of 302 half symbols 300 symbols after the first swap. With ``cfg_lock_count`` at 2 the lock
       drops after two segments without segment sync, and the next field sync regains it (a relock) and is
       estimated
   * - ``soft_reset``
     - A: 0: 1.0. B: 0: 0.8
     - 25, 25
     - 3
     - 27,288
     - one static path in 14 segments, so that lock is regained after a soft reset in mid-traffic even when the
       field sync after the restart is refused because the pairing has just slipped
   * - ``far_echo``
     - A: 0: 1.0, 60: 0.4. B: 0: 0.3
     - 25, 18
     - 313
     - 65,648
     - branch A's echo lies 45 lags past the end of the window, far above the noise threshold, so the noise estimate leaves
       it out. After the last segment the carrier is swept below the NCO's lowest frequency and back, with a stronger
       pilot, so that the carrier loop rests at its negative limit, and branch A's samples then alternate so that the
       timing loop passes its positive limit
   * - ``early_lock``
     - A: -20: 0.03, 0: 1.0. B: -20: 0.05, 0: 1.0. Over the last 200 chips of the first PN511 branch A's earlier
       path rises to 0.8 and its main path dips to 0.1
     - 23, 23
     - 3
     - 19,434
     - the first field sync locks on the earlier path, so both windows start 20 lags after the reference (delays of
       6 slots), with P at 234 and the main path at lag 254, until the second field sync relocks on the main path
   * - ``pre_echo``
     - A: -12: 0.18, 0: 1.0. B: -12: 0.03, 0: 0.8
     - 17, 26
     - 3
     - 14,442
     - branch A's pre-echo lies above the window threshold and close enough to join the window, so A's window
       starts 8 lags before the reference (a delay of 20 slots) with both paths inside
   * - ``early_branch``
     - A: 0: 0.5. B: 22: 1.0
     - 24, 24
     - 3
     - 19,434
     - branch B's pilot is the stronger, so acquisition follows B, and A's path lies 22 lags ahead of the reference,
       so A's window starts at offset -22 (a delay of 27 slots)
   * - ``false_sync``
     - A: 0: 1.0. B: 0: 0.8
     - 36, 36
     - 4
     - 17,370
     - symbols 428 to 491 of the data segment after the training (the fifth after the first field sync) carry a
       false field sync, which the detector declares at symbol 491 of a locked data segment
   * - ``early_sync``
     - A: 0: 1.0. B: 0: 0.8
     - 41, 41
     - 4
     - 20,346
     - the first accepted sample on time and the first field sync 700 symbols after it, just after the first pairing
       window has settled, with the carrier at 170 degrees from the NCO's reset phase and no carrier offset. The
       first field sync comes before carrier lock and is not accepted, so acquisition comes at the second, and the
       stream runs three segments past the trained field sync
   * - ``lost_a``
     - A: noise only. B: -4: 0.19, -1: 0.15, 0: 1.0
     - noise, 38
     - 4
     - 20,698
     - branch A receives only the noise that B's channel would bring at 38 dB
   * - ``lost_b``
     - A: -4: 0.19, -1: 0.15, 0: 1.0. B: noise only
     - 38, noise
     - 4
     - 20,698
     - branch B receives only noise, and the segment-sync metric of branch A alone lies below the threshold of 400
   * - ``far_precursor``
     - A: -24: 0.1, 0: 1.0. B: -24: 0.08, 0: 0.8
     - 38, 38
     - 4
     - 15,706
     - an earlier path 20 dB below the main path and 12 symbols ahead of it on both antennas, in its phase
   * - ``near_precursor``
     - A: -10: 0.3, 0: 1.0. B: -10: 0.24, 0: 0.8
     - 38, 38
     - 4
     - 15,706
     - an earlier path 10.5 dB below the main path and 5 symbols ahead of it on both antennas, in its phase
   * - ``weak_precursor``
     - A: 0: 1.0. B: -10: 0.16, 0: 0.8
     - 30, 30
     - 4
     - 15,706
     - branch B's earlier path lies just below B's window level, so both windows stay at offset 0
   * - ``early_freeze``
     - A: 0: 1.0. B: 0: 0.8
     - 38, 38
     - 4
     - 23,020
     - a timing jump of 4,334 half symbols (2,167 symbols) 300 symbols after the first freeze, so that a field-sync
       segment starts 250 symbols after it. That field sync lies off the held lock's timing and does not replace
       it, so the relock comes at the next field sync, a field later
   * - ``echo_noise``
     - A: 0: 1.0, 80: 0.707. B: 0: 1.0
     - 23.9, 22 (the same noise)
     - 4
     - 15,706
     - branch A's echo 3 dB below its main path lies 40 symbols late, outside the window, and both antennas get the
       noise of a single path of 1.0 at 22 dB
   * - ``equal_near_precursor``
     - A: -10: 0.3, 0: 1.0. B: -10: 0.3, 0: 0.8
     - 38, 38
     - 4
     - 15,706
     - the stream of ``near_precursor`` with branch B's earlier path as strong as A's
   * - ``equal_far_precursor``
     - A: -24: 0.1, 0: 1.0. B: -24: 0.1, 0: 0.8
     - 38, 38
     - 4
     - 15,706
     - the stream of ``far_precursor`` with branch B's earlier path as strong as A's
   * - ``fade_a``
     - A: 0: 1.0. B: 0: 0.8
     - 36, 36
     - 4
     - 37,338
     - two fields after the first field sync, from the start of a field-sync segment, antenna A receives only its
       own noise for eight segments, then its signal again, while antenna B stays clean
   * - ``echo_sync``
     - A: 0: 1.0, 60: 0.6. B: 0: 0.3
     - 36, 24
     - 4
     - 43,994
     - branch A's echo lies 30 symbols late at -78 degrees against the main path, so that its quadrature part
       corrupts the chips that the field-sync detector slices, over six field syncs
   * - ``fade_weak``
     - A: 0: 0.3. B: 0: 1.0
     - 10, 36
     - 4
     - 30,682
     - acquisition follows the stronger antenna B, and branch A holds an eighth or less of the combined gain, so its
       factor is 8 or more; two fields after the first field sync antenna B receives only its own noise for three
       segments, and the combiner carries branch A alone at that factor
   * - ``fade_dip``
     - A: 0: 1.0. B: 0: 0.8
     - 30, 30
     - 4
     - 20,698
     - from symbol 249 of the data segment after the field sync two fields after the first, antenna A receives only
       its own noise for eight segments, of which the case plays one; antenna B's pilot average dips on data
       early in the fade
   * - ``fade_turn``
     - A: 0: 1.0. B: 0: 0.8
     - 30, 30
     - 4
     - 27,354
     - from the same symbol antenna A receives only its own noise for two segments, then its signal again with its
       phase turned by 180 degrees against B's (a factor on A's path that goes from 1 to -1 over the outage)
   * - ``fade_fields``
     - A: 0: 1.0. B: 0: 0.8
     - 30, 30
     - 4
     - 47,322
     - from the same symbol antenna A receives only its own noise for six fields, of which the case plays the
       first four field syncs
   * - ``fade_jump``
     - A: 0: 1.0. B: 0: 0.8
     - 30, 30
     - 8
     - 50,650
     - from the same symbol antenna A keeps only its own noise to the end, and two segments later a timing jump
       of 61 half symbols puts the samples between symbols
   * - ``handover_jump``
     - A: 0: 1.0. B: 0: 0.8
     - 30, 30
     - 4
     - 55,642
     - from symbol 400 of the data segment after the field sync two fields after the first, antenna A keeps only
       its own noise to the end, and two segments later, after the handover and before the next field sync, the
       sampling skips two samples, so the path comes one symbol earlier
   * - ``turn_freeze``
     - A: 0: 1.0. B: 0: 0.8
     - 30, 30
     - 4
     - 37,338
     - from symbol 300 of the segment before the field sync two fields after the first, antenna A receives only
       its own noise for two segments, then its signal turned by 180 degrees; a field later antenna B receives only
       its own noise from symbol 329 of the field-sync segment for two segments
   * - ``turn_return``
     - A: 0: 1.0. B: 0: 0.8
     - 30, 30
     - 4
     - 34,010
     - from symbol 300 of the data segment after the field sync two fields after the first, antenna A receives only
       its own noise for two segments, then its signal turned by 180 degrees, and from 25 symbols after A's return
       antenna B receives only its own noise for two segments
   * - ``relock_fade``
     - A: 0: 1.0. B: 0: 0.8
     - 30, 30
     - 4
     - 40,666
     - from symbol 500 of the data segment after the field sync two fields after the first, antenna B receives only
       its own noise for five segments, and the testbench writes ``force_relock`` 400 symbols after B's fade
       starts; from symbol 500 of the segment after the field sync that follows B's return antenna A receives only
       its own noise for two segments
   * - ``precursor_near``
     - A: -10: 0.3, 0: 1.0. B: -10: 0.3, 0: 0.8
     - 32, 32
     - 4
     - 43,994
     - an earlier path of 0.3 5 symbols ahead on both antennas, in the main path's phase, for 24 segments after the
       first field sync
   * - ``precursor_weak``
     - A: -24: 0.1, 0: 1.0. B: -24: 0.1, 0: 0.8
     - 32, 32
     - 4
     - 30,682
     - an earlier path of 0.1 12 symbols ahead on both antennas, in the main path's phase, for 16 segments after
       the first field sync

The path phases, seeds and carrier phases are those in ``model/make_cases.py``. Every case but ``early_sync``,
``echo_sync``, the fade cases (``fade_a``, ``fade_weak``, ``fade_dip``, ``fade_turn``, ``fade_fields``,
``fade_jump``, ``handover_jump``, ``turn_freeze``, ``turn_return`` and ``relock_fade``), ``precursor_near`` and
``precursor_weak`` uses a carrier offset of 3 x 10^-5 cycles per symbol (about 320 Hz). These have none, so the carrier
phase of ``early_sync``, 170 degrees, holds from the first sample. Echo delays are even, because an echo at an odd half-symbol delay can hide the
difference that the pairing detector looks for, except the path half a symbol early in ``lost_a`` and ``lost_b``.
