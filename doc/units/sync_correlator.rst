Field-sync correlator
=====================

Each branch has one ``sync_correlator``. It keeps the latest 1,280 derotated samples of its branch in a circular
store. When the front end marks the freeze point of a field-sync segment, the store stops and the correlator
cross-correlates the stored samples with the PN511 over 256 half-symbol lags. The result is the branch's channel
estimate, which is written back beside the store together with the strongest lag, the offset of the branch's own
matched-filter window and an off-path noise power.
The weight generator reads the estimate through a port of its own.

Ports
-----

All signals are on ``core_clk``. The correlator is reset by the datapath reset. Its parameter ``BRANCH`` ("a" or
"b") names the two memory instances ``corr_a_span`` and ``corr_a_lag`` or ``corr_b_span`` and ``corr_b_lag``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``slot_active``, ``slot_cycle``
     - in
     - 1, 4
     - symbol slot timing from the slot sequencer
   * - ``derot_i0``, ``derot_q0``, ``derot_i1``, ``derot_q1``
     - in
     - 10 each
     - the slot's two derotated samples, sample 0 first
   * - ``store_freeze``
     - in
     - 1
     - tag bit of the slot's pair, the last pair to be stored
   * - ``reestimation_busy``
     - in
     - 1
     - weight generator busy, freezes are ignored
   * - ``cfg_reference_lag``, ``cfg_window_lead``, ``cfg_noise_margin``, ``cfg_window_threshold``
     - in
     - 8, 5, 4, 4
     - reference lag P, window lead, noise margin, window threshold
   * - ``estimate_ready``
     - out
     - 1
     - estimate complete and readable
   * - ``peak_lag``, ``peak_power``, ``noise_power``, ``window_offset``
     - out
     - 8, 16, 16, 8
     - summary of the last estimate
   * - ``window_clamps``
     - out
     - 8
     - estimates whose peak lay outside P-32 to P+32, stops at 255
   * - ``path_offset``
     - out
     - 6
     - path offset of the last estimate in symbols, two's complement, to acquisition
   * - ``estimate_read``, ``estimate_address``
     - in
     - 1, 8
     - read request for one word of the lag memory
   * - ``estimate_data``
     - out
     - 64
     - read data, valid exactly 4 cycles after the request
   * - ``test_enable``
     - in
     - 1
     - forces the clock gate open in scan
   * - ``span_bist_*``, ``lag_bist_*``
     - in, out
     -
     - BIST collar ports of the two memories, driven by ``memory_bist``

Sample store
------------

A pair is taken in cycle 11 of every slot. Each 10-bit component x is rounded to 8 bits as
``(x + 2) >> 2`` (arithmetic shift, so halves round up), and the one value that reaches 128 (x of 510 or 511)
saturates to 127.

The store holds positions 0 to 1,279 as 320 words of four samples. Word w holds positions 4w to 4w+3. Words 0 to
255 are words 0 to 255 of ``corr_X_span`` and words 256 to 319 are words 0 to 63 of ``corr_X_lag``. The sample at
position 4w+j of its word sits in bits [63-16j:48-16j], with I in the upper byte and Q in the lower byte. After
reset the write position is 0 and the positions advance by two per pair, wrapping from 1,279 to 0.

A word is written once both of its pairs are present. The first pair is kept in a register until the second pair
arrives, and the completed word is written in the next cycle in which the lag memory is not taken by the read port.
The read port has priority because its latency is fixed. A completed word can wait up to 23 cycles, which is more
than any read burst of the weight generator.

Freeze
------

A freeze is accepted when the pair that carries ``store_freeze`` is taken, ``reestimation_busy`` is low, no estimate
is running and the store has refilled, which means that at least 1,455 slots have ended since the slot of the last
accepted freeze, or 640 since the datapath reset. An estimate takes at most 9,795 cycles and a slot at least 12, so
the store is frozen for at most 816 of those slots, and the 640 pairs that it holds at an accepted freeze were all
written after it resumed. The rule counts slots rather than stored pairs, so that the reference model, which has no
cycles, decides every freeze as the correlator does. The accepted pair is the last one stored. Its
``cfg_reference_lag``, ``cfg_window_lead`` and ``cfg_noise_margin`` are held for the whole estimate, and
``estimate_ready`` falls. A freeze that is not accepted has no effect.

The oldest stored sample is then the next write position o, which is even. When the accepted pair is the first pair of
its word, the word's other half still holds the two oldest samples, so the word is read and written back with the new
pair in its first half. The store takes new pairs again from the first cycle in which ``estimate_ready`` is high,
starting at position o, so the samples written after the freeze continue the same circular order.

Correlation
-----------

For lag L from 0 to 255 the correlator forms

.. math::

   \Sigma[L] = \sum_{k=0}^{510} p[k]\, s[(o + L + 2k) \mathrm{mod}\ 1280]

where s is the stored complex sample (I + jQ) and p[k] is +1 for chip bit 1 and -1 for chip bit 0. The reference path
of the frozen field sync falls at L = P. Each component of Σ lies within ±65,408, which a 17-bit accumulator holds.
The stored value is

.. math::

   c[L] = \lfloor (\Sigma[L] + 1) / 2 \rfloor

for the real and imaginary parts separately, so c lies within ±32,704 and never needs saturation. The accumulator
starts each lag at 1 and c is its upper 16 bits. A path of complex amplitude h relative to the nominal symbol level
gives c = 511 x 5 x u x h / 2, where u is the level unit in stored 8-bit samples. At an input level of
24 ADC counts per unit (u = 6) the reference path gives about 7,700, which leaves a headroom of 4.2 for signal level
and echoes above the nominal.

The lags are computed in 32 passes of 8. Pass n covers lags 8n to 8n+7 and reads store words from
floor((o + 8n) / 4) onward, one word a cycle, wrapping after word 319. With δ = o mod 4 (0 or 2) a pass reads
257 + δ/2 words. Each word's two even samples feed the four even lags and its two odd samples the four odd lags. The
first and last words of a pass contribute only the chips that exist for each lag. After a pass the 8 results are
written to the lag memory in 4 cycles and the next pass starts.

Estimate memory
---------------

.. list-table::
   :header-rows: 1

   * - ``corr_X_lag`` word
     - contents
   * - 0 to 63
     - store words 256 to 319
   * - 64 + L/2, for even L
     - [63:48] Re c[L], [47:32] Im c[L], [31:16] Re c[L+1], [15:0] Im c[L+1]
   * - 192
     - [63:48] peak power, [47:32] noise power, [31:24] peak lag, [23:16] number of noise lags, [15:8] window
       offset, [7:1] zero, [0] peak outside the window range
   * - 193 to 255
     - unused

Values are 16-bit two's complement, except the powers and counts, which are unsigned.

Peak and noise
--------------

Both powers are built from the lag power

.. math::

   Q[L] = r(\mathrm{Re}\, c[L])^2 + r(\mathrm{Im}\, c[L])^2, \qquad r(x) = \lfloor (x + 8) / 16 \rfloor

so r is at most 2,044 in size and Q fits 23 bits. The peak is the lowest lag with the largest Q. It is reported as
``peak_lag`` and ``peak_power`` = floor(Q[peak] / 128).

The window search covers exactly the lags P+k, k from -32 to +32, modulo 256. Its strongest lag P+k_s has the
largest Q in that range, and k_s = 0 when every Q there is zero. Of equal powers the peak pass keeps the one with
the lowest lag number, which is not the lowest k when P < 32 or P > 223 and the range wraps past lag 0. The lags on
the far side of the wrap then hold paths about 220 lags late (P < 32) or early (P > 223) rather than the near ones
that k suggests. The branch's matched-filter window is the 24 lags W, W+1, ..., W+23 modulo 256, with W = P -
``cfg_window_lead`` + o modulo 256 for an even window offset o from -32 to +32. Without an earlier path the window
starts ``cfg_window_lead`` lags before the strongest lag, at o_s = 2 floor(k_s/2).

An earlier path joins the window when both fit in it. The window start then moves to 4 lags before the earlier path,
the first null of its main lobe, as long as the strongest lag keeps 4 lags after it in the window for the same
reason. With the default lead of 8 the earliest lag that can join lies 14 lags (7 symbols) ahead of the strongest
lag, or 15 when k_s is odd. The offset for a lag P+k is

.. math::

   o(k) = 2 \lfloor (k + \mathrm{lead} - 4) / 2 \rfloor

and the chosen lag is the lag with the lowest k in the range that lies ahead of the strongest lag's window
(k < o_s - lead), has Q[P+k] > floor(Q[P+k_s] / 2^t), t = ``cfg_window_threshold``, and keeps the strongest lag's
margin, o(k) >= k_s + lead + 4 - 23. The offset is then max(o(k), -32), or o_s when no lag qualifies. A path further
ahead is left to the equalizer. The default t = 5 puts the level 15 dB below the strongest path. The strongest path's
own skirts lie 18 dB or more below it from 9 lags ahead on (a single path in the model), so they never move the
window. An estimate whose peak lies outside the range counts in ``window_clamps``. Lags are counted modulo 256, so no
setting of P or of the lead makes the weight generator read a store or summary word as an estimate.

The same pass finds the strongest even lag P+2n of the range, n from -16 to 16, and reports n as ``path_offset``.
Of equal powers it keeps the lowest lag number, and n = 0 when every even lag there is zero. The even lags hold the
branch's on-time samples, so acquisition places the segment sync of this branch n symbols after that of a path at P
(front end, Sync offset). The window offset does not serve for this, because an earlier path moves it.

A lag L holds a path when Q[L] >= floor(Q[peak] / 2^m), m = ``cfg_noise_margin``, even outside the window. A lag
counts as noise when it lies outside the branch's own window and more than 8 lags, modulo 256, from every path lag.
The guard keeps the skirts of each path out of the noise, since the pulse's sidelobes fall slowly, from -13.6 dB 6
lags off a path to -18 dB at 10 lags and -22 dB at 14 (a single path in the model). The register default m = 5 puts
the threshold 15 dB below the peak, which removes echoes down to that level with their skirts and keeps the lags
that hold only noise and PN sidelobes.

The off-path lags carry two kinds of power. Thermal noise adds 511 σ²/1,024 to Q at every lag, where σ² is the
noise variance of a stored complex sample. The correlation of the PN511 with the rest of the stored span (the
field-sync symbols after the PN and the data before it, through the VSB pulse at T/2 spacing) leaves sidelobes
whose power follows the branch's own path energy. At the default window, margin and guard they average 1.7 x 10^-4
of the path energy per noise lag, from 1.3 x 10^-4 to 2.1 x 10^-4, measured with the model on the channels of ten
bench cases without noise. At 24 dB SNR they are about 10 dB above the thermal noise, so a mean of Q alone reports
the signal level of a branch, not its noise, and a fall in SNR hardly changes it. The estimate therefore takes the
expected sidelobe power off the mean.

With N noise lags, E the sum of Q over every other lag (the window, the path lags and their guards), and the
sidelobe power S = floor(E / 2^12) - floor(E / 2^14), about 1.83 x 10^-4 of E,

.. math::

   \mathrm{noise\_power} = \min(65535, \max(\lfloor \textstyle\sum Q / N \rfloor - S, \lfloor E / 2^{15} \rfloor))

and 65,535 when N is 0. The sidelobe power of one channel varies by about 10% around its expected value, which
equals the thermal noise at about 22 dB SNR, so the difference follows the thermal noise below that SNR and is
uncertain above it. The lower bound E / 2^15 is the thermal noise of a branch at about 21 dB SNR, just above that
uncertainty. It caps the SNR that the weight generator can see, so two branches above it are weighted as two
branches of equal SNR rather than by the residue of the subtraction. In the bench cases the estimate of a branch at
14 dB SNR is 60 against a thermal noise of 70, where the mean alone gives 147 (``snr_step`` in the model).

The noise power is in the units of Q and the peak power in units of 128 Q, so the peak-to-noise ratio of a branch
is 128 x ``peak_power`` / ``noise_power``. A unit path at u = 6 gives Q of about 229,000 and a peak power of about
1,790.

The peak search runs alongside the correlation. While pass n+1 reads the span memory, the 4 result words of pass n
are read back from the lag memory and their Q values compared, one component a cycle, for the peak and for the
strongest lag of the window range. Both thresholds are then formed by single-bit shifts in a fixed 16 cycles, and
the bounds of the window search alongside. A window pass reads the 33 result words from the one that holds lag P-32
(or P-33) and finds the chosen lag. The noise pass reads every result word twice. A probe read four words ahead
marks the path lags, and the second read sums each lag's Q into the noise total or into E, once the marks of the 8
lags on either side are known. The pass opens with probes of words 124 to 127 and 0 to 3, for the lags around lag 0,
and its last probes read words 0 to 3 again. A 31-step restoring division gives the mean, also when N is 0, so that
the time stays fixed, and two more cycles subtract floor(E / 2^12) and add back floor(E / 2^14). Word 192 is written
last.

Timing
------

Cycle 0 is the cycle in which the accepted pair is taken. The estimate is complete, with ``estimate_ready`` high and
the summary outputs updated, after a fixed number of cycles that depends only on δ.

.. list-table::
   :header-rows: 1

   * - δ
     - cycles from the accepted pair to ``estimate_ready``
   * - 0
     - 9,759
   * - 2
     - 9,795

The correlation passes take 32 x (265 + δ/2) cycles of this, the window pass 139 and the noise pass 1,056. The
remaining 84 cycles, or 88 when the freeze word is merged, are the store flush, the peak search of the last pass,
which has no following pass to hide in, the thresholds, the division, the sidelobe subtraction and the summary write.
A read on the read port requested in the cycle of the accepted pair delays a flush into ``corr_X_lag`` by one
cycle, so the weight generator never reads in that cycle. Both branches freeze on the
same pair and finish together.

Read port
---------

A read requested in cycle t (``estimate_read`` with ``estimate_address``, a ``corr_X_lag`` word) returns the word on
``estimate_data`` in cycle t+4 and holds it until the next read of that memory returns. Requests are served only
while ``estimate_ready`` is high and are ignored otherwise. A request may be made in any cycle, and the weight
generator must leave at least one cycle free in every 23.

``peak_lag``, ``peak_power``, ``noise_power``, ``window_offset``, ``window_clamps`` and ``path_offset`` change only
when an estimate completes and hold their values until the next one.

Clocking
--------

The store, the read port and the memory wrappers run on the free core clock. The correlation, the peak and noise
logic and the summary registers run on a gated clock that is open from the accepted freeze until the estimate is
complete, so they draw no clock power for the rest of the field.

PN sequences
------------

The PN511 and the segment sync follow ATSC A/53 Part 2, section 5.3.2. The generator is a nine-stage shift register
loaded with the pre-load value 010000000 (stage 0 takes the leftmost digit). Each step sends stage 8, shifts every
stage up by one and loads stage 0 with the modulo-2 sum of stages 1, 2, 4, 5, 7 and 8, which is the standard's
generator polynomial x^9 + x^7 + x^6 + x^4 + x^3 + x + 1. The first sixteen chips are 0000 0001 0111 1111. Chip bit 1
is the symbol level +5 and bit 0 is -5. The PN511 takes symbols 4 to 514 of a field-sync segment, after the segment
sync +5 -5 -5 +5 that opens every segment. The same register with pre-load 100111 and stages 4 and 5 summed gives the
PN63. ``model/pn.py`` is the reference for both.

``pn_sequence`` is the hardware PN511 generator. Its parameter ``STRIDE`` sets the chips advanced per step (1 by
default, 2 in the correlator).

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``restart``
     - in
     - 1
     - load the pre-load value, so that ``chip`` is chip 0 in the next cycle
   * - ``enable``
     - in
     - 1
     - advance by ``STRIDE`` chips
   * - ``chip``
     - out
     - 1
     - the current chip n
   * - ``upcoming``
     - out
     - 9
     - chips n to n+8, chip n+j in bit j

Reset has the effect of ``restart``. After 511 single steps the generator is back at chip 0.
