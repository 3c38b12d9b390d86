Weight generator
================

The ``weight_generator`` turns the two correlators' channel estimates into matched-filter taps once per field. Each
branch's taps are the conjugates of its own estimate in its own window, weighted by the inverse of its noise power,
so the combination is a maximum-ratio combination. Both branches are then scaled together so that the combined gain
on the reference path is one symbol level of u per symbol level, which keeps the slicer levels valid when the new
taps go into service. The taps are written into the idle bank of each tap memory, and the swap takes place at a
fixed segment boundary after the field-sync segment. The generator also holds each branch's window offset, output
delay and factor in service. The factor restores the nominal gain when the combiner passes that branch alone while
the other is faded.

Windows and delays
------------------

The window of branch b is the 24 lags W_b to W_b+23 modulo 256, with W_b = P - ``cfg_window_lead`` + o_b modulo 256
and P = ``cfg_reference_lag``. Window tap t holds lag W_b+t. The offset o_b is even and lies in -32 to +32, so every
window start has the parity of P - ``cfg_window_lead``. With o_b = 0, tap ``cfg_window_lead`` is the reference lag.
Each correlator finds the offset of its own branch (see the correlator's window search).

A window at offset o_b makes the filter output carry a symbol o_b/2 slots older than a window at offset 0 does, so
the output of branch b is delayed by D_b = 16 - o_b/2 slots, 0 to 32, in its ``branch_delay`` line. Both branches
then reach the combiner with the same delay, 16 slots more than a window at offset 0 alone, whatever the windows.

Windows move only where the equalizer starts again:

- The first re-estimation after a datapath reset or a relock (a slot tagged ``relock``) is free. Its taps use the
  offsets that the correlators found, and the equalizer restarts at its swap.
- Any other re-estimation puts the new estimate in service in the windows in service. A present branch whose found
  offset differs from the one in service by more than 4 half-symbols must move. The generator then runs a second
  time on the same estimate with the moved windows, after the swap, and switches those taps in at the start of the
  next field-sync segment, where the equalizer trains on the PN511. A freeze accepted before that cancels the move,
  and the new estimate decides again. A move therefore needs fields of three segments or more.

The tolerance of 4 keeps a window still while the strongest lag moves within one path's main lobe between fields.
A branch that is absent from an estimate keeps its window in both cases (see Absent branch).

Sequence
--------

A field sync starts a re-estimation when its ``store_freeze`` tag meets ``freeze_open`` set, ``reestimation_busy``
low and the correlators' stores refilled (at least 1,455 slots ended since the last accepted freeze, or 640 since the
datapath reset), the same rule by which the correlators accept the freeze. At the end of that slot
``reestimation_busy`` rises. It falls at the end of the last slot of the swap (slot T + 32 below), or of a slot with
``frame_turned`` (see Turn of the NCO), and stays low during the second run of a move. A freeze that arrives while it
is high, before the stores have refilled or while ``freeze_open`` is clear, is ignored by the correlators and counted
in ``skipped_field_syncs``.

``freeze_open`` keeps an estimate from spanning the end of a fade or a turn of the NCO. A 10-bit count of the slots
since the last slot in which ``faded_a`` or ``faded_b`` was set stops at 640, the store's span, and is 640 after
reset. A second count of the same kind runs from the last slot with ``frame_turned``. ``freeze_open`` is set while the
turn count is at 640 and either exactly one flag is set or neither is and the fade count is at 640, and it is clear
in a slot with ``frame_turned``. A freeze is therefore refused from a fade's end or a turn until the store holds only
pairs from after it, and while both antennas are flagged, because neither part of the estimate would carry the
signal. The turn count holds a freeze off also while one flag is set, because the handover that turns the NCO leaves
the old acquisition branch flagged, and an estimate over pairs from both sides of the turn would carry the present
branch in two frames. During the fade of one branch a freeze is taken as described under Absent branch. A branch
that returns inside the PN511 would otherwise be mostly absent from the estimate while the combiner adds it at full
gain, and the old-gain step would cut ``ff_rescale`` by that branch's share. The counts change at the end of the
slot, and ``freeze_open`` is registered in cycle 10, from the flags and ``frame_turned`` of that cycle, because it
reaches both correlators, whose ``store_freeze`` is the tag bit and ``freeze_open`` together. The generator never
reads an estimate in the cycle of an accepted freeze, so the correlators' estimate time stays fixed.

.. list-table::
   :header-rows: 1

   * - step
     - action
   * - wait
     - until ``estimate_ready`` of both correlators has risen since the freeze, then the windows of the run and of a
       move are chosen, and a cycle later their starts are registered
   * - energy
     - window energy of branch B, then of branch A, each reduced to a mantissa and an exponent
   * - scale
     - noise normalization, denominator, its normalization, reciprocal, scale of each branch
   * - factors
     - factor of branch B, then of branch A, each on the normalization and division of the scale step
   * - old gain
     - gain of the taps in service on the new estimate, branch B then A for each tap word, then ``ff_rescale``
   * - weights
     - for each tap word, the word of branch B, then of branch A, then both written in one idle cycle (the word of
       an absent branch is formed but not written)
   * - swap
     - commit at a boundary slot, then each filter's swap, until slot T + 32
   * - move
     - a second run from energy to swap with the moved windows, committed at a field-sync segment

The estimate is read through each correlator's read port, two reads for each pair of taps, with the data taken four
cycles after each read. The weight generator never reads in more than two cycles in a row. The steps up to the
weights take about 860 cycles after the estimates are ready, of which the old gain takes about 450 because each of
its tap words waits for the filters to read it. The factors add 21 to 23 cycles for each branch (the product, up to
three normalizing shifts, 15 division steps and the result). The 12 tap-word writes need 12 idle cycles, which come
every few slots at the nominal rate and about every 300 cycles with the ADC clock 6% fast, so the taps are written
about 1,500 cycles after the estimates at the nominal rate.

Estimate pairs
--------------

The taps 2k and 2k+1 are lags L0 = W_b + 2k and L1 = L0 + 1, modulo 256. The energy and weight steps use the windows
of the run, and the old-gain step uses the windows in service, where the taps in service sit. The generator reads
lag-memory words 64 + L0/2 and 64 + L1/2 (integer halves). It takes c[L0] and c[L1] from the first word when W_b is
even, and from the lower half of the first word and the upper half of the second when W_b is odd. c[L] is the 16-bit
complex estimate as the correlator stores it. Its components lie within ±32,704, so their negation never overflows.

Arithmetic
----------

Every step below is an integer operation. ``>>`` is an arithmetic shift to the right, which rounds toward minus
infinity.

Window energy of branch b, exact in 36 bits:

.. math::

   E_b = \sum_{t=0}^{23} (\mathrm{Re}\, c_b[t])^2 + (\mathrm{Im}\, c_b[t])^2

Noise. With n_b = max(``noise_power`` of branch b, 1), both values are shifted by the same amount s so that the larger
lies in [2^14, 2^15). For a larger value of 2^15 or more s is a right shift by one, otherwise a left shift of 0 to
14 places. The shifted values are m_A and m_B. Only their ratio matters.

Denominator. Each window energy is shifted left s_b times until bit 35 is set, at most 35 times, and its mantissa e_b
is bits [35:21] of the result, so E_b ≈ e_b 2^(21-s_b). The products T_A = e_A m_B and T_B = e_B m_A lie below
2^30. The term of the branch with the smaller exponent (branch A when s_A = s_B) is taken whole and the other is
shifted right by the difference of the exponents:

.. math::

   S = T_x + (T_y \gg (s_y - s_x))

S is below 2^31. It is shifted left until bit 30 is set, at most 30 times, and d = bits [30:15] of the result. With
z the number of these shifts plus s_x, the denominator D = E_A m_B + E_B m_A is about d 2^(36-z). Both windows all
zero give d = 0.

Reciprocal, by a 15-step restoring division (d = 0 gives 32,767):

.. math::

   r = \lfloor 20{,}440 \cdot 2^{15} / d \rfloor

Scale of each branch, from the other branch's noise: p_A = r m_B and p_B = r m_A, each below 2^30. Each is shifted
left k_b times until bit 29 is set, at most 29 times, and

.. math::

   g_b = \text{bits [29:15] of } p_b 2^{k_b}, \qquad h_b = \min(\max(25 + k_b - z, 0), 31)

Weights, for each tap t of branch b:

.. math::

   \mathrm{Re}\, w_b[t] = \mathrm{sat}_{16}\left( \rho(\mathrm{Re}\, c_b[t] \cdot g_b, h_b) \right), \qquad
   \mathrm{Im}\, w_b[t] = \mathrm{sat}_{16}\left( \rho(-\mathrm{Im}\, c_b[t] \cdot g_b, h_b) \right)

with ρ(p, h) = (p + 2^(h-1)) >> h for h ≥ 1 and ρ(p, 0) = p.

Normalization
-------------

A path of complex gain γ (relative to the nominal symbol level) gives an estimate c = 2,555 γ A / 8, where A is the
level unit in 10-bit samples, and a sample A γ per symbol level at the filter input. A tap weight of 4,096 passes a
sample to u with a gain of 1. The combined gain on the symbol at the reference lag is one level of u (32) when

.. math::

   \sum_b \sum_t \mathrm{Re}(w_b[t]\, c_b[t]) = 32 \cdot 4096 \cdot 2555 / 8 = 2555 \cdot 2^{14} = N

independently of A. The ideal weights are w_b[t] = N conj(c_b[t]) m_ob / D, where ob is the other branch. With
D ≈ d 2^(36-z) and N = 20,440 x 2^11, this is w ≈ conj(c) p_b 2^(z-40) = conj(c) g_b 2^(z-25-k_b), which the
steps above compute. The truncations of e, d, r and g keep the combined gain within 2^-12 of N. The rounding of the
weights adds an error that grows as the weights get smaller, about 0.15% at twice the nominal input level. Weights
that saturate, which happens only for a signal far below the nominal level, give a smaller gain, and a branch whose
shift h_b reaches 31 gets weights of 0 or ±1.

Branch factors
--------------

Branch b's share of the combined gain is N_b = Σ_t Re(w_b[t] c_b[t]), about e_b g_b 2^(21-s_b-h_b). Its factor
F_b = N / N_b, in unsigned Q4.6, is what the combiner multiplies branch b by while the other branch is faded. After
both scales, for branch B and then A, the product e_b g_b (below 2^30) is shifted left j times until bit 30 is set,
at most 30 times, and its bits [30:15] d_b are divided as in the reciprocal, r_b = ⌊20,440 · 2^15 / d_b⌋ (32,767 for
d_b = 0). With t = j + s_b + h_b,

.. math::

   F_b = \begin{cases} 1{,}023 & t \ge 34 \\ \min(1{,}023, r_b \gg (34 - t)) & \text{otherwise} \end{cases}

which is N / N_b 2^6 rounded down, from N_b ≈ d_b 2^(36-j-s_b-h_b). F_b is below 64 only by the truncations, and
1,023 stands for a share of 1/16 or less. The factors of a run go into service at the end of its swap (slot T + 32),
with the delays, except that of an absent branch, and are 64 after reset, when filter B's taps are zero. Where
weights saturate or round to a few counts, which happens only for a signal far below the nominal level, the factor
follows the unrounded weights.

Old gain and ``ff_rescale``
---------------------------

The equalizer's feedforward filter has been trained on the old taps. When the channel has changed during the field,
the old taps' gain on the new channel is no longer N, and the feedforward coefficients must change in the opposite
direction to the change of the combined gain at the swap. The weight generator forms

.. math::

   G = \sum_b \sum_t \left( \mathrm{Re}\, v_b[t] \cdot \mathrm{Re}\, c_b[t] + \mathrm{Im}\, v_b[t] \cdot
   (-\mathrm{Im}\, c_b[t]) \right)

from the taps v in service and the new estimate c. It takes each tap word of v from the matched filter's tap read
port as the filter reads it in a slot, so the gain is that of the taps actually in service, including those of the
clear sequence (a unit tap in filter A and zero taps in filter B). Then ``ff_rescale`` = G / N as unsigned Q2.14:

.. math::

   \mathtt{ff\_rescale} = \begin{cases} 0 & G \le 0 \\ 65{,}535 & (G \gg 13) > 32{,}767 \\
   \min(65{,}535, ((G \gg 13) \cdot 26{,}266) \gg 13) & \text{otherwise} \end{cases}

26,266 is 2^26 / 2,555 rounded, so an old gain equal to N gives exactly 16,384. For example, taps trained at a main
path gain of 1 whose path has faded to 0.7 give G = 0.7 N, the equalizer has raised its feedforward gain to about
1.43, and the rescale of 0.7 returns it to 1 as the new taps restore the nominal gain. ``ff_rescale`` is 16,384 after
reset and changes only in the old-gain step, which ends before the swap.

While one branch is faded, the combiner passes the other one, k, alone at its factor in service F_k, so the gain in
service is that branch's old gain times F_k / 64. When exactly one branch was left out in the slot of the accepted
freeze, by its fade flag or by the Hold after a fade, the old-gain step therefore adds only the products of branch k,
and the value above is multiplied by F_k in a second pass of the multiplier:

.. math::

   \mathtt{ff\_rescale} \leftarrow \min(65{,}535, ((\mathtt{ff\_rescale} \gg 1) \cdot F_k) \gg 5)

which leaves 0 and 65,535 as they are. A move's second run uses the flags of the same freeze.

Hold after a fade
-----------------

A path that fades deeply comes back, in general, at another phase. The front end hands a faded acquisition branch
over to the other branch and keeps the NCO's frame, so the antenna that returns is always the other branch, and its
own taps in service are at its old phase. Only taps estimated after the return combine both branches in one frame.
The generator therefore holds the acquisition branch alone from the end of a fade of either branch until the swap of
an estimate accepted after that end. ``fade_hold`` is set at the end of every slot in which ``faded_a`` or
``faded_b`` is set. A freeze accepted while it is set and no flag is set sets ``hold_estimated``, and the end of the
swap of that estimate (not of a move) clears ``fade_hold``. Another fade clears ``hold_estimated`` and starts the
hold again, and segment lock off or a relock clears both. Because ``freeze_open`` refuses every freeze for 640 slots
after a fade, the estimate that ends the hold holds no pair from the fade.

``hold_a`` is ``fade_hold`` with branch A the acquisition branch and ``hold_b`` with branch B, and the combiner drops
the other branch while no fade flag is set. The old-gain step treats a branch dropped in this way at the accepted
freeze as it treats a faded one, so ``freeze_faded_a`` and ``freeze_faded_b`` take the dropped-branch flags. A branch
dropped only by the hold is present in the estimate, which replaces its taps and ends the hold. The carrier loop stays
on the acquisition branch through the return. The frame turns only at a handover into a frame record, by the whole
quarter turns that bring the new acquisition branch back to its record in service, and a run in progress is then
cancelled (see Turn of the NCO).

Absent branch
-------------

A branch whose fade flag is set in the slot of an accepted freeze is absent from that estimate, whose part for it is
noise. ``absent_a`` and ``absent_b`` take the flags at the freeze, and the branch keeps its window, delay, factor and
taps in service through the run and its move:

- its found offset is not used, also in a free run, and it never moves, so a window is never placed on noise,
- its window energy counts as 0 in the energy step,
- its tap words are formed but not written, and its filter gets no swap request, so its bank in service stays,
- its delay stays, because its window does, and its factor in service is kept at the end of the swap.

The other branch k is estimated in its own window as usual. With E = 0 for the absent branch the denominator is
D = E_k m_o, so w_k = N conj(c_k) / E_k. The taps of k alone carry the combined gain, N_k = N up to the truncations,
and its new factor F_k is 64 up to the same truncations. The old-gain step is that of a freeze with one branch left
out. The gain in service is the old gain G_k of branch k times F_k / 64 in service, and the gain after the swap is
N_k F'_k / 64 = N, so ``ff_rescale`` = G_k F_k / (64 N) as given under Old gain.

The absent branch's old taps never meet k's new ones in the combined output while the segment lock holds. While its
flag is set the combiner passes k alone, and from the end of its fade the hold passes the acquisition branch alone,
which is k since the handover, until the swap of an estimate taken with both branches present replaces the taps of
both. A loss of lock or a relock ends the hold early, and until the next swap the combined gain is then N plus the
absent branch's old share on the present channel. The first swap after a relock is free and restarts the equalizer.
A freeze with both flags set is refused (see Sequence), so at most one branch is absent.

Turn of the NCO
---------------

A handover into a frame record can turn the NCO by whole quarter turns (see the front end's Frame records). The turn
brings the new acquisition branch back to the frame of the taps in service, so an estimate accepted before it is in
the old frame, and its taps would be off by the turn in the new one. ``frame_turned`` marks the slot after a handover
that turns the NCO, and the generator takes it in cycle 10 from acquisition. At the end of that
slot the generator cancels a re-estimation in progress (``reestimation_busy`` high):

- the sequencer returns to idle, ``reestimation_busy`` falls and a move of the run is dropped,
- the run counts in ``skipped_field_syncs``, as a refused freeze does, and ``estimate_swapped`` never marks it,
- the offsets, delays and factors in service stay.

Nothing of a cancelled run goes in service. Tap words go only to the idle banks, and a swap is committed only after
the 12th word, so a pulse during the writes leaves a few words in the idle banks, which the next run writes again
before its own swap. A word is written in one cycle, so no word is left half written. After the commit the run is
undone. A filter that has already changed bank is given the index of the next slot as its swap point and a request
again, so it returns to the bank in service in that slot, the other filter's request falls, and the delays, factors
and ``taps_switched`` do not change. The combined outputs formed from that filter's output between its two bank
changes, at most 33, use the cancelled taps. They follow the turn, which disturbs those outputs in any case, and
``swap_count`` and the boundary records keep the commit. No swap is committed while a filter has yet to return.

A freeze in the slot of the pulse is refused and counted, so a slot that both refuses a freeze and cancels a run adds
2 to ``skipped_field_syncs``. Freezes are refused for 640 slots after the pulse (see Sequence), so the next accepted
freeze starts a run over pairs taken in the turned frame only. A window move's second run and its switch use the
estimate in service, which the turn matches, and go on.

The front end takes ``estimate_swapped`` in cycle 11 and puts the run's frame records in service in the next slot, and
a handover turns into the records in service in its own slot. A handover in or before the slot of ``estimate_swapped``
therefore turns into the records of the taps before the swap, and its ``frame_turned`` comes a slot later. The swap
of a new estimate is made final in slot T + 31, one slot before the switch ends, so that this pulse still finds the
run busy and cancels it:

- ``estimate_swapped`` is raised at the end of slot T + 31 when that slot has no ``frame_turned`` and no handover,
  which the generator sees as the fade flag of the acquisition branch (``faded_a`` with ``acquisition_branch`` 0,
  ``faded_b`` with 1),
- after a handover in T + 31 it is raised at the end of T + 32 instead, when that slot has no ``frame_turned``,
- ``frame_turned`` in T + 31, or in T + 32 after such a handover, cancels the run as above.

A handover after the slot of ``estimate_swapped`` turns into the new records, which match the taps that go in service,
and its pulse finds the run ended. A swap that is cancelled never raises ``estimate_swapped``, and no handover follows
one in T + 32, because the branch left by the handover in T + 31 stays flagged. The delays and factors still change
at the end of T + 32.

Tap writes and swap
-------------------

Each tap word of both branches is written in the same idle cycle when both filters are ready, to address 32 x (1 -
``tap_bank_active``) + k of each filter, and only the present branch's word when one is absent. Boundary 1 is the
first slot after the field-sync segment whose tag has ``segment_locked`` = 1 and ``symbol_index`` = 0, and every
later such slot adds one. Boundaries are counted from the field-sync segment of the freeze. A relock after the freeze
does not restart the count, which goes on in the new segment timing. After the 12th word the generator waits for a
boundary slot T in which it commits the swap, in cycle 0:

- the swap of a new estimate at the first boundary at or after ``cfg_swap_boundary`` (a value of 0 counts as 1),
- the swap of a move at the first boundary whose tag has ``field_sync_segment`` = 1.

Filter b of a present branch then changes bank in slot T + p_b, with p_b = 32 - min(D_b, D'_b), D_b the delay in
service and D'_b the delay of the new windows. ``tap_swap_request_b`` is high from the commit until that filter's
``tap_swap_done``, and the filter is given the slot's ``symbol_index`` less p_b, so that its own swap rule (index 0
with the request high) falls in slot T + p_b. Both delays change to D'_b at the end of slot T + 32, so the combined
output formed in slot T + 33 is the first with new taps in both branches, and ``taps_switched`` is high during that
slot for the combiner's ``taps_swapped`` mark and the equalizer's rescale. The outputs are aligned in both
directions. A delay that falls loses no output. A delay that rises leaves D'_b - D_b combined outputs after the
change with branch b's old taps read at the new delay. Only a move or a free re-estimation changes a delay, so this
falls in the segment sync and PN511 of a field-sync segment, or at the equalizer's restart.

The taps of a new estimate enter service exactly at boundary ``cfg_swap_boundary`` when the writes are done in
time and otherwise at the first boundary after them. The estimate alone takes about 9,800 cycles after the freeze,
so boundary 1 is never met. At the nominal rate the taps are written about 11,300 cycles after a freeze at symbol
612 (P = 64), about 890 symbols later and well before boundary 2 at symbol 1,664. With the ADC clock 6% fast the 12
idle cycles take about 300 symbols, the writes end after boundary 2, and the taps enter service at boundary 3
(``cfg_swap_boundary`` = 3 avoids a late count). Depending on the estimate and on the phase of the slots, the last tap
write ends 1,350 to 1,620 cycles after ``estimate_ready`` at the nominal rate and 4,780 to 5,340 cycles with the ADC
clock 6% fast, and a boundary that falls between the earliest and the latest end may or may not be met. The reference
model has no cycles, so it takes the taps as written in time and swaps at boundary ``cfg_swap_boundary``, or 2 for a
setting below 2, and it takes a move's taps as written by the next field-sync segment. A late swap therefore shows as a
difference from the model as well as in ``swap_late_count``. With a setting below 2 the design swaps at boundary 1 when
a relock after the freeze puts boundary 1 after the writes. ``swap_count`` and the boundary records count the swaps of
new estimates, and ``window_moves`` the moves.

.. list-table:: Status
   :header-rows: 1

   * - output
     - width
     - meaning
   * - ``reestimation_busy``
     - 1
     - a re-estimation is running, from the end of the accepted freeze slot to the end of the swap slot
   * - ``swap_count``
     - 8
     - swaps since reset, stops at 255
   * - ``swap_late_count``
     - 8
     - swaps after boundary ``cfg_swap_boundary``, stops at 255
   * - ``swap_boundary_last``
     - 3
     - boundary of the last swap, 7 stands for 7 or later
   * - ``swap_boundary_worst``
     - 3
     - largest boundary of any swap since reset
   * - ``skipped_field_syncs``
     - 8
     - freezes not accepted, while busy, before the stores had refilled, within 640 slots after a fade flag or a
       slot with ``frame_turned``, with both fade flags set or in a slot with ``frame_turned``, and runs cancelled by
       ``frame_turned``, stops at 255
   * - ``ff_rescale``
     - 16
     - feedforward rescale for the swap, unsigned Q2.14
   * - ``window_offsets``
     - 16
     - offsets in service, [7:0] branch A and [15:8] branch B, two's complement half-symbols
   * - ``window_moves``
     - 8
     - moves switched in, stops at 255
   * - ``delay_a``, ``delay_b``
     - 6 each
     - delays in service, 0 to 32 slots
   * - ``factor_a``, ``factor_b``
     - 10 each
     - branch factors in service, unsigned Q4.6, 64 after reset

All counts are cleared by the datapath reset. After it the offsets in service are 0, both delays 16, no swap or move
is pending and the next re-estimation is free, which matches the clear sequence's unit tap at window position
``cfg_window_lead`` in filter A. A relock of the front end does not cancel a running re-estimation, and makes the
next one free. The configuration inputs must not change while ``reestimation_busy`` is high or a move is pending.

Clocking
--------

The arithmetic registers run on a clock gated by ``clock_gate``, open from the end of the wait step until the
request is raised, except while a tap word waits for an idle cycle. The sequencer, the status and the outputs to the
filters run on the free core clock.

Ports
-----

All signals are on ``core_clk``. The unit is reset by the datapath reset.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``slot_active``, ``slot_cycle``
     - in
     - 1, 4
     - symbol slot timing
   * - ``segment_locked``, ``symbol_index``, ``field_sync_segment``, ``store_freeze``, ``relock``
     - in
     - 1, 10, 1, 1, 1
     - tag fields of the slot
   * - ``faded_a``, ``faded_b``
     - in
     - 1, 1
     - fade flags of the slot from the front end, taken at an accepted freeze, counted for ``freeze_open``, and with
       ``acquisition_branch`` a handover in slot T + 31 of a swap
   * - ``cfg_reference_lag``, ``cfg_window_lead``, ``cfg_swap_boundary``
     - in
     - 8, 5, 2
     - window and swap boundary
   * - ``estimate_ready_a``, ``estimate_ready_b``
     - in
     - 1 each
     - correlator estimates complete
   * - ``noise_power_a``, ``noise_power_b``
     - in
     - 16 each
     - noise powers of the estimates
   * - ``window_offset_a``, ``window_offset_b``
     - in
     - 8 each
     - window offsets that the correlators found
   * - ``estimate_read_a``, ``estimate_read_b``, ``estimate_address``
     - out
     - 1, 1, 8
     - correlator read requests, one address for both
   * - ``estimate_data_a``, ``estimate_data_b``
     - in
     - 64 each
     - correlator read data, four cycles after the request
   * - ``tap_write_valid_a``, ``tap_write_address_a``, ``tap_write_data_a``
     - out
     - 1, 6, 64
     - tap write to filter A, the same for B with suffix ``_b``
   * - ``tap_write_ready_a``, ``tap_write_ready_b``, ``tap_bank_active_a``, ``tap_bank_active_b``
     - in
     - 1 each
     - filter write ready and bank in service
   * - ``tap_read_valid_a``, ``tap_read_word_a``, ``tap_read_data_a``
     - in
     - 1, 4, 64
     - tap read port of filter A, the same for B with suffix ``_b``
   * - ``tap_swap_request_a``, ``tap_swap_request_b``, ``swap_point_a``, ``swap_point_b``
     - out
     - 1, 1, 6, 6
     - swap request and swap point p of each filter
   * - ``tap_swap_done_a``, ``tap_swap_done_b``
     - in
     - 1 each
     - swap pulses of the filters
   * - ``delay_a``, ``delay_b``, ``taps_switched``
     - out
     - 6, 6, 1
     - delays in service for the ``branch_delay`` lines, first combined output with new taps
   * - ``factor_a``, ``factor_b``
     - out
     - 10, 10
     - branch factors in service, for the combiner
   * - ``freeze_open``
     - out
     - 1
     - a freeze may be accepted in this slot, for both correlators
   * - ``acquisition_branch``
     - in
     - 1
     - branch of the front end's loops, 0 for A, which passes alone during a hold, valid through cycle 11
   * - ``frame_turned``
     - in
     - 1
     - a handover in the slot before turned the NCO, taken in cycle 10, which cancels a running re-estimation and
       refuses freezes in the slot and for 640 slots after it
   * - ``hold_a``, ``hold_b``
     - out
     - 1, 1
     - hold after a fade with branch A or branch B passing alone, for the combiner
   * - ``freeze_accepted``, ``estimate_swapped``
     - out
     - 1, 1
     - the accepted freeze and the swap of a new estimate made final (not a move, slot T + 31, or T + 32 after a
       handover in T + 31, see Turn of the NCO), in cycle 11 of their slot, for the front end's frame records,
       fade flags at the freeze and path offsets
   * - ``test_enable``
     - in
     - 1
     - opens the clock gate in scan
   * - status outputs
     - out
     -
     - as in the status table
