Front end
=========

The front end turns the two antennas' ADC samples into derotated sample pairs, one pair per branch and symbol, each with
a tag that places it in the segment and field. It contains two ``adc_capture`` units, the ``slot_sequencer``, one
``carrier_nco`` for both branches, one ``derotator`` per branch and ``acquisition``. Everything after the capture flops
runs on ``core_clk`` and is reset by the datapath reset. ``model/front_end.py`` (class ``FrontEnd``) is the bit-exact
reference at the slot level.

Acquisition works on one branch, the acquisition branch, and locks carrier, pairing, segment and field timing in
this order:

1. The carrier loop locks the NCO to the pilot of the acquisition branch from the first slot and reports carrier
   lock once its mean phase error has stayed small.
2. The pairing detector decides which sample of a pair is on time and slips the pairing by one sample if needed.
   While unlocked it also changes the acquisition branch when the other antenna's pilot is more than twice as
   strong.
3. With the carrier locked and the pairing settled, the field-sync detector recognizes the PN511 of the acquisition
   branch and marks its last chip. That mark gives the symbol index, the segment and the field at once, so the field
   sync that brings lock is already captured for estimation.
4. The segment-sync monitor and the field-sync detector keep the lock. A field sync found at another position
   replaces a held lock only when it is confirmed. When the acquisition branch fades, the other branch takes over
   the acquisition with the carrier's phase frame held.

The acquisition branch is branch A after reset. While segment lock is off it changes to the antenna with the
stronger pilot. While locked it changes only at a handover, when it fades and the other antenna still carries the
signal. The NCO locks the pilot of the acquisition branch to the real axis (direct mode) until the first handover.
From then until the lock drops, the loop holds the new branch's pilot at the direction that it had in the NCO's
frame (referenced mode), so the frame of every estimate in service is kept, and the monitor, the detectors and the
timing loop see that branch projected on this direction (see Handover of the acquisition branch). A fade of either
branch is flagged to the branch combiner, which then passes the other branch alone at the nominal gain.

A segment sync alone carries too little energy against 8-level data for a decision in one segment, and averaging it
over segments needs a memory of 1,664 positions. The PN511 gives a reliable decision in one pass with a few registers.

Sample capture
--------------

Each ``adc_capture`` takes I on the rising edge and Q on the falling edge of the ADC clock, into flops next to the
pads. The sample (I from rising edge e, Q from the falling edge after it) is written into a Gray FIFO of 8 entries at
rising edge e + 1. Rising edges are counted from the release of the capture domain's reset input, the first edge
after the release being edge 1. The capture reset synchronizer releases the domain after edge 2, so a counter that
starts at edge 3 and stops at 512 reaches 512 after edge 514. A sample is written only when

* the counter stands at 512, so the first sample written is the one whose I is taken at edge 514, and
* ``port_open``, brought into the ADC clock domain by a two-flop synchronizer, is high.

Samples are dropped otherwise, and whenever either side of the FIFO is in reset. The model's sample 0 is the first
sample written after the capture reset. A bench stream line n (line 0 at edge 1) is therefore model sample n - 513.

Gray FIFO
---------

``gray_fifo`` is a generic asynchronous FIFO with ``WIDTH`` data bits and 2^``DEPTH_BITS`` entries in flops. Its
pointers have ``DEPTH_BITS`` + 1 bits and cross in Gray code through ``synchronizer`` instances, one per bit. The read
side presents the oldest entry on ``read_data`` without a request (first word fall through).

The FIFO is reset as a unit. Each side has its own ``reset_synchronizer`` fed by the AND of both sides' resets, so a
reset of either side clears both pointers and every pointer synchronizer at once, and each side leaves reset two of
its own clock edges after both resets have been released. The reader sees the FIFO empty until then. In test mode the
synchronizers are bypassed and the AND of the two resets drives both sides directly.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``write_clock``, ``write_reset_n``
     - in
     - 1, 1
     - write side clock and reset
   * - ``write_enable``, ``write_data``
     - in
     - 1, ``WIDTH``
     - writes one entry, ignored when full or in reset
   * - ``write_full``
     - out
     - 1
     - no free entry
   * - ``read_clock``, ``read_reset_n``
     - in
     - 1, 1
     - read side clock and reset
   * - ``read_enable``
     - in
     - 1
     - removes the oldest entry, ignored when empty
   * - ``read_data``
     - out
     - ``WIDTH``
     - the oldest entry
   * - ``read_count``
     - out
     - ``DEPTH_BITS`` + 1
     - entries the reader may take
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers

A write appears in ``read_count`` two to three read clock edges after the write edge, and a read reaches ``write_full``
after the same delay on the write side. The sample FIFOs use ``WIDTH`` 20 (I in bits 19 to 10) and ``DEPTH_BITS`` 3.

Slot sequencer
--------------

The sequencer starts a slot in any cycle in which no slot runs, or in cycle 11 of a running slot, when both sample
FIFOs hold at least two samples, ``port_open`` is high and no slip is pending. The slot lasts 12 cycles:
``slot_start`` is high in cycle 0, ``slot_active`` in cycles 0 to 11 and ``slot_cycle`` counts 0 to 11 (0 when idle).
The sequencer takes one sample from each FIFO in cycle 0 (sample 0) and one in cycle 1 (sample 1) and holds them for
the derotators until the next slot starts.

``pairing_slip`` from acquisition is sampled in cycle 11. When it is high, the next cycle without a slot removes one
sample from each FIFO, waiting until both hold one, and the following slot starts one sample later in the stream.
This is the only way the pairing changes.

``port_open`` is the registered ``clear_done`` (the AND of all units' clear outputs). It stays low during the
datapath reset and until every post-reset clear has ended.

Carrier NCO and derotators
--------------------------

The NCO holds a 32-bit phase φ and receives the 28-bit frequency word F from acquisition. In a slot, sample 0 is
derotated at the table phase φ[31:22] and sample 1 at (φ + F)[31:22], with F sign-extended. φ then becomes φ + 2F
modulo 2^32 after its last lookup, and acquisition loads the next F in cycle 4. Both additions are split into
16-bit halves to meet the clock, with the carry registered between them. φ + F is formed in cycles 0 and 1 and
φ + 2F in cycles 2 and 3, so φ is complete again from cycle 4. In cycle 11 φ[31:30] adds ``phase_turn``, the
quarter turns of a handover (see Frame records), which is 0 in any other slot. One F step is 21.52 MHz / 2^32 = 5.01 mHz, so F
covers ±673 kHz.

The sine table has 256 entries T[k] = round(511 sin(2π (k + 0.5) / 1024)), a quarter wave sampled half a step off the
axes. For a 10-bit phase p with quadrant p[9:8] and index p[7:0], sin(p) is T[k] with k = p[7:0] in quadrants 0 and 2
and k = 255 - p[7:0] in quadrants 1 and 3, negated in quadrants 2 and 3. cos(p) is sin((p + 256) mod 1024). The
table module ``sine_table`` is generated from the model's table by ``model/make_sine_table.py``.

Each derotator forms y = x e^(-jθ) with c = cos(p) and s = sin(p):

.. code-block:: text

   re = (I c + Q s + 256) >> 9
   im = (Q c - I s + 256) >> 9

with an arithmetic shift, each then saturated to -512..511. The gain is 511/512. A derotator has one 10 x 9 bit
multiplier. The NCO sends the table magnitude and sign separately, and the sign decides whether a product is added
or subtracted. The sample and the table output are registered beside the multiplier, so each product is formed in the
cycle after the table output that it uses, and the last imaginary sum is rounded straight into its output register.

.. list-table::
   :header-rows: 1

   * - cycle
     - NCO table output (from the cycle before)
     - product
     - accumulation
   * - 0
     - cos φ0 looked up
     -
     -
   * - 1
     - cos φ0
     -
     -
   * - 2
     - cos φ0, sin φ0 looked up
     - ``I0 |c0|``
     -
   * - 3
     - sin φ0
     - ``Q0 |c0|``
     - ``re = ±I0 |c0|``
   * - 4
     - sin φ0, cos φ1 looked up
     - ``Q0 |s0|``
     - ``im = ±Q0 |c0|``
   * - 5
     - cos φ1
     - ``I0 |s0|``
     - ``re ±= Q0 |s0|``
   * - 6
     - cos φ1, sin φ1 looked up
     - ``I1 |c1|``
     - ``im ∓= I0 |s0|``, re0 rounded
   * - 7
     - sin φ1
     - ``Q1 |c1|``
     - ``re = ±I1 |c1|``, im0 rounded
   * - 8
     - sin φ1
     - ``Q1 |s1|``
     - ``im = ±Q1 |c1|``
   * - 9
     -
     - ``I1 |s1|``
     - ``re ±= Q1 |s1|``
   * - 10
     -
     -
     - ``im ∓= I1 |s1|``, re1 rounded
   * - 11
     -
     -
     - im1 rounded, outputs load

The derotated pair of the samples taken in slot n is on ``derot_*`` from cycle 0 to cycle 11 of slot n + 1.

Acquisition
-----------

Acquisition reads the derotated pair and tag on its inputs in slot n + 1 (the pair of slot n) and updates its state
once per slot. The tag of the next pair, ``pairing_slip`` and the next F are computed from the state at the start of
the slot and the pair of the slot. The values below are those at the start of the slot unless marked as new. Shifts
are arithmetic (floor).

Slot 0 sees the reset values of the derotator outputs and the tag (all zero) and processes them like any pair.

Configuration fields used here:

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - use
     - default
   * - ``cfg_loop_gains``
     - [2:0] A, [7:4] K\ :sub:`p`, [11:8] K\ :sub:`i`, [15:12] K\ :sub:`t`
     - pilot average, carrier loop and timing loop shifts
     - 0x86F4
   * - ``cfg_field_threshold``
     - [15:0]
     - score of the tracked chips needed to declare a field sync
     - 48
   * - ``cfg_segment_threshold``
     - [15:0]
     - lowest segment-sync metric that counts as present
     - 400
   * - ``cfg_lock_count``
     - [3:0]
     - low segments or missed field syncs before a loss of lock (at least 1)
     - 4
   * - ``cfg_field_segments``
     - [8:0]
     - segments per field
     - 313
   * - ``cfg_reference_lag``
     - [7:0]
     - reference lag P of the correlators (even)
     - 64

The default thresholds suit a signal in which the symbol level 1 is about 20 ADC counts. There is no gain control, so
``cfg_segment_threshold`` must follow the signal level. The PN score does not depend on the level.

Carrier loop
~~~~~~~~~~~~

The pilot is the DC component of a branch after derotation. Two 18-bit registers average it for the acquisition
branch (samples c) and two more for the other branch (samples o):

.. code-block:: text

   Pre_new = Pre + (c_i0 + c_i1) - (Pre >> A)
   Pim_new = Pim + (c_q0 + c_q1) - (Pim >> A)
   Ore_new = Ore + (o_i0 + o_i1) - (Ore >> A)
   Oim_new = Oim + (o_q0 + o_q1) - (Oim >> A)
   e = Pim >> A                                   (11 bits, in direct mode)
   R_new = sat28(R + (e << Ki))
   F_new = sat28(R_new + (e << Kp))

R is the loop integrator, the frequency estimate. With the defaults and a pilot of about 30 counts per sample, the
loop has a natural frequency of about 6 kHz and a damping of about 0.85. In the model it holds the NCO within 0.03
rad rms of the carrier at 24 dB SNR, locks at once to offsets up to 5 kHz and within about five segments to offsets
up to 20 kHz. Larger offsets must be removed by the tuner. ``nco_frequency`` is R[27:12], 20.5 Hz per step. When the
acquisition branch changes, the two pairs of averages swap at the end of the slot, so the loop goes on from the new
branch's own pilot. In referenced mode e and the level l below are those of the pilot against the direction h
(see Handover of the acquisition branch).

Carrier lock is judged over windows of 256 slots, four to a pairing window, the first one starting at slot 0. Each slot
adds e and the slicing level l = Pre >> (A + 1) of the slot (in referenced mode, the e and l against h) to two sums,
E and L, which restart with the window. With the pilot at phase error θ, e is about 2 l sin θ, so E/L measures the mean
phase error of the window. At the window's last slot:

.. code-block:: text

   close = L > 0 and |E| <= L >> 2               (|θ| within about 7 degrees)
   near  = L > 0 and |E| <= L >> 1               (|θ| within about 14 degrees)

Three close windows in a row set ``carrier_locked``, and a window that is not near clears it. A change of the
acquisition branch while unlocked also clears it and restarts the count. A handover keeps both. A field sync is accepted
only while ``carrier_locked`` is set (see Lock and tag), so the estimate is not taken while the loop still pulls the
NCO. Lock comes at slot 767 at the earliest. A carrier that starts near 180 degrees from the NCO leaves the loop's
unstable point slowly and locks later, in the unit check ``pulling`` (170 degrees) after the first field sync, which is
then refused. The unlock bound is twice the lock bound, so the scatter of E on a locked carrier does not unlock it.

Handover of the acquisition branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One NCO derotates both branches, and each estimate in service was taken in the NCO's phase frame of its freeze. The
frame must therefore hold when the acquisition branch fades while the other branch still carries the signal. The
acquisition is then handed over to the other branch, and the carrier loop holds that branch's pilot at the direction
that it has in the frame. For this the loop keeps a reference of each branch's pilot, two 19-bit registers each,
averaged over 256 slots:

.. code-block:: text

   p  = (Pre >> A, Pim >> A)                       (the acquisition branch's pilot)
   o  = (Ore >> A, Oim >> A)                       (the other branch's pilot, as for Mo)
   Q_new = Q + o - (Q >> 8)                        (each part, in slots in which neither branch is faded)
   Q_new = o << 8                                  (each part wrapped to 19 bits, in the slot in which the other
                                                    branch's fade flag clears, unless Q is trusted)
   Q_new = W << 1                                  (each part, in the slot in which Q becomes trusted, see Frame
                                                    records)
   R_new = R + p - (R >> 8)                        (in slots in which neither branch is faded)

A slot is low for the acquisition branch when segment lock is on, its pilot magnitude is below an eighth of the
reference Q's and the other branch's is not, and low for the other branch the other way round:

.. code-block:: text

   r         = m(Qre >> 8) + m(Qim >> 8)           m(x) = x for x >= 0, -x - 1 for x < 0
   low       = locked and 8 |p| < r and 8 |o| >= r
   other_low = locked and 8 |o| < r and 8 |p| >= r          |p| = |Pre >> A| + |Pim >> A|, |o| likewise

A pilot counts as present from an eighth of r because a present pilot's 16-slot average dips well below half of r
on data. In the stream of the unit check ``dips`` B's average falls to between 8 and 35 against an r of 73 for 14
slots in a row just after A is flagged. At half of r those slots would count A's fade down and could clear its flag
while A still carries noise. A lost antenna's average is its noise, a few counts.

The acquisition branch has a 10-bit fade count (0..1,023) and the other branch a 7-bit one (0..127). Each rises by
one in a slot that is low for its branch and falls by one in any other, except that the other branch's count holds
in a locked slot in which neither pilot is present, so that a flagged antenna stays flagged while both are out, and
while the other branch is faded and its pilot is below half of r (2 |o| < r). A slow return therefore clears the flag
only when the antenna is back at about half of its level, and the freeze that follows 640 slots later no longer
catches the ramp. A change of the acquisition branch while unlocked clears the other branch's count. At the start of
a slot:

* the acquisition branch is faded when segment lock is on, its count is at least 32, the other branch's count is
  below 32, Q is trusted (see Frame records), and ``carrier_locked`` is set or, in referenced mode, the other
  branch's pilot was present in the slot before (8 |o| >= r), because the loop can lose the carrier lock on a faded
  pilot before the count is reached,
* the other branch is faded when its count is at least 32 and it was faded in the slot before, or segment lock is
  on and ``carrier_locked`` is set or the acquisition branch was faded in the slot before. The lock and the carrier
  lock are thus needed to set the flag but not to keep it.

No slot is low while unlocked, so a loss of lock leaves a faded other branch flagged until its pilot is back at half
of r, and Q holds meanwhile. A relock during a fade of the other antenna therefore keeps that antenna out of the
next estimate, whose taps, window and delay for it stay those in service (see Absent branch in the weight
generator).

The count needs at least 32 low slots, more than the swings of the 16-slot pilot averages on the PN511 and PN63
symbols last. On a signal without fades the acquisition branch's count reaches 5 at most and the other branch's 10
at most, over the bench cases and the unit checks (``moving_paths`` and ``lost_b``), and each reaches 12 while both
antennas go in ``gone``. When both antennas are lost, neither pilot is present, no slot is low, and the segment-sync
monitor drops the lock.

A slot in which the acquisition branch is faded ends with a handover:

* ``acquisition_branch`` changes and the pilot averages swap, as at a change while unlocked,
* R takes Q, and Q holds, so both start from the reference of the new acquisition branch, and the faded branch is
  tested against the level that declared its fade. When the faded antenna's flag clears, Q is loaded from its pilot
  average, unless the window of its returned pilot has loaded Q already (see Frame records), so from then on Q holds
  that antenna alone,
* the acquisition branch's count takes the other branch's count, and the other branch's count is set to 127,
* the loop enters referenced mode with h from the new branch's frame record (see Frame records), unless the lock
  drops in the slot,
* the sync offset is set for the new branch (see Sync offset), and the segment-sync monitor restarts as after a
  relock: its next average is loaded fresh and its count of low segments is cleared.

The carrier lock and its window count, the field-sync detector and the segment-sync monitor go on as they are.
Whenever the lock drops in referenced mode or in the slot of a handover, the loop returns to direct mode, which turns
the new branch's pilot to the real axis, so the carrier lock restarts as at a change while unlocked, and no field sync
is accepted while the NCO turns. The faded antenna, now the other branch, keeps its flag from the slot before, since its
count of 127 holds it at 32 or more until its pilot has been present for 96 slots. Referenced mode ends only when the
segment lock is off, so acquisition and every relock start in direct mode. Leaving referenced mode turns the NCO
by the angle of h, and whatever that angle, the carrier lock restarts and returns no earlier than 768 slots later
(three windows). With h at 49 and 170 degrees the model locks again 1,795 and 2,563 slots after a ``force_relock``.
A field sync that arrives before that is refused, so a relock after a lock drop in referenced mode can come one field
later than in direct mode. A later fade of the new acquisition branch hands the acquisition back in the same way,
with h from the returned antenna's record.

h is the new branch's frame record (see Frame records), or without a record in service the direction of Q at the
start of the faded slot. That direction is found by eight vectoring steps on Q, cut to 11 bits of magnitude, which
turn a constant the opposite way:

.. code-block:: text

   (x, y, u) = (Qre, Qim, 2487)                        when Qre >= 0
   (x, y, u) = (-Qre - 1, -Qim - 1, -2487)             otherwise         (u complex, imaginary part 0)
   n = bit length of max(m(Qre), m(Qim))
   (x, y) = (x >> (n - 11), y >> (n - 11))             when n > 11
   for k = 0 to 7:
       y < 0:  (x, y) = (x - (y >> k), y + (x >> k)),  u = u - j (u >> k)
       y >= 0: (x, y) = (x + (y >> k), y - (x >> k)),  u = u + j (u >> k)
   h = sat8((u + 16) >> 5)                             (each part, limited to -128..127)

where u >> k shifts both parts. 2,487 is 128 times 32 over the steps' gain of 1.64676, so the magnitude of h is 128.
Over every direction and reference magnitudes of 2,000 to 200,000 the direction of h lies within 0.74 degrees of Q's
(0.24 on average), within 1.0 degree down to 300, and its magnitude within 0.8% of 128 (the limit of 127). In referenced
mode the loop's error and level and the view of the acquisition branch are taken against h, whose parts have 11
bits:

.. code-block:: text

   e    = sat11(Im(p conj h) >> 7)                 (p_im h_re - p_re h_im)
   l    = sat11(Re(p conj h) >> 8)
   v_i0 = sat10((Re(c_0 conj h) + 64) >> 7)        Re(c_0 conj h) = c_i0 h_re + c_q0 h_im
   v_i1 = sat10((Re(c_1 conj h) + 64) >> 7)

which have the scale of direct mode for an h of magnitude 128, where e = Pim >> A, l = Pre >> (A + 1), v_i0 = c_i0 and v_i1 = c_i1. e and l
go to R, F, E and L and l to the field-sync detector. The view v is what the segment-sync monitor, the field-sync
detector, the timing loop and the pairing detector take as the acquisition branch's real parts. The loop holds the
new branch's pilot along h, so the NCO holds it in the frame of its taps in service for as long as the lock holds.
The faded antenna's reference Q holds while it is flagged and is loaded from its returned pilot, at whatever phase,
while the loop stays on the new branch.

The field-sync detector is not restarted at a handover. The new branch's pilot lies along h, so in the view its
segment syncs and PN511 have the sign and scale that the old branch's had, at the sync offset. A few wrong chips
in a PN511 that spans the handover are tolerated by its score.

Field syncs are refused while the acquisition branch's count is 16 or more, which covers the slots between a fade's
start and its handover and a fade that cannot be handed over (carrier unlocked or the other antenna faded). After a
handover the new branch's count is low, so the field syncs that it carries are accepted and estimates go on every
field. The weight generator refuses every freeze for 640 slots after a fade flag or a turn of the NCO
(``freeze_open``), so no estimate spans the faded antenna's return or two frames, and after the return it passes the
acquisition branch alone until the swap of an estimate taken after it (see Hold after a fade in the weight
generator).

A handover to an antenna much weaker than the faded one holds the lock, because its record raises it to the frame
level, and the acquisition is handed back at the first swap after the strong antenna's return. Until then the weight
generator passes the weak branch alone. In the bench case ``fade_weak`` (B 1.0 at 36 dB, A 0.3 at 10 dB, B out for
three segments from segment 8) the lock holds with one acquisition and the acquisition returns to B at the swap of
segment 14.

The two flags go to the branch combiner as ``faded_a`` and ``faded_b``, by antenna, without the tag's delay. A
combined output is formed from pairs that came at most 44 slots earlier (12 pairs in the filter and a delay of up to
32 slots). A fade is flagged about 75 slots after it begins, since the 16-slot pilot average takes about 33 slots to
fall below an eighth before the 32 low slots are counted, so the combiner does not drop a branch whose pairs in that
output are not yet faded.

In the RTL the references are updated on one adder from the start-of-slot parts in the leak register, R's imaginary
part in cycle 1 and its real part in cycle 2, Q's in cycles 3 and 4, each part taken into an operand register a cycle
ahead. The low tests are made in cycles 3 and 5, the counts change at the end of the slot, and the flags are
registered by antenna in cycle 0. Q is cut to its length in cycle 5, the vectoring loads it in cycle 6 of every slot
and takes its eight steps in the cycles after it, and a faded slot or a hand back loads h in its cycle 5, from the
record or, without one, rounded from the steps started in the slot before. The error and level of the next slot are
formed in cycles 7 to 11 from the final averages (of the other branch in a slot that hands over): four products on one
11 x 11 bit multiplier in cycles 7 to 10, each taking h's part from a register loaded in the cycle before, whose real
sum gives l in cycle 10 and whose imaginary sum stays in the accumulator for e. The view is formed on the on-time
sample in cycle 0 and on the middle one in cycle 1, each part of the sample multiplied by h's low seven bits (10 x 7)
and by its high four bits (10 x 4) apart, because a full 10 x 11 bit product after the sample select does not fit the
cycle, and the four products are summed and registered in cycles 1 and 2. The sample is selected by four flops, one
for each branch and sample. The on-time ones are set in cycle 11 from the branch of the next slot and held through any
idle cycles, and the middle ones are set in cycle 0. In direct mode the view registers take the samples themselves, so
every unit sees the view at the same cycle in both modes: the monitor in cycle 2, the detector in cycle 3, and the
timing loop and the pairing detector from cycle 3.

The unit checks use one path on each antenna, A 1.0 and B 0.8, fields of four segments, and replace A's signal by
its noise two fields after lock. Segments are counted from the first field sync, and each check holds the lock
with one relock unless stated.

.. list-table::
   :header-rows: 1

   * - check
     - stream
     - result
   * - ``fade``
     - B at 100 degrees, 36 dB, A out for eight segments from symbol 300 of segment 8
     - A flagged at slot 9,571 (76 slots after the fade begins), handover at 9,572, flag cleared at 16,252 (101 slots
       after A returns), field syncs on B in segments 8, 12 and 16
   * - ``fade_step``
     - ``fade`` with both carriers stepped by 6 kHz at the start of segment 9
     - the same flags and handover, carrier lock lost from slot 10,496 to 11,520 with A's flag kept
   * - ``fade_b``
     - ``fade`` with B out instead, carrier offset of 3e-5
     - no handover, B flagged from slot 9,566 to 16,252
   * - ``dips``
     - B at 150 degrees, 30 dB, A out for eight segments from symbol 249 of segment 9
     - A flagged at slot 10,336, handover at 10,337, flag cleared at 17,062 (130 slots after A returns)
   * - ``turned``
     - B at 50 degrees, 30 dB, A out for two segments from symbol 300 of segment 9, back at 180 degrees
     - handover at slot 10,405, A's flag cleared at 12,097, carrier lock kept, field syncs in segments 12 and 16
   * - ``six_fields``
     - as ``turned``, A out for 24 segments and back at its phase
     - handover at slot 10,402, field syncs on B in every field-sync segment from 12 to 32, A's flag cleared at
       30,413
   * - ``both_ways``
     - as ``fade``, A out for three segments from symbol 300 of segment 9, then B from symbol 300 of segment 14
     - handovers to B at slot 10,402 and back to A at 14,566, A flagged from 10,401 to 12,924 and B from 14,565 to
       17,117
   * - ``lost``
     - A with a path of 1.0 that fades out for good six segments after lock, B 0.7, 38 and 30 dB
     - handover at slot 7,629, field syncs on B in every field-sync segment after it
   * - ``lost_jump``
     - as ``turned`` in fields of eight, A lost from symbol 300 of segment 16, a timing jump of 41 samples at
       symbol 100 of segment 18
     - handover at slot 16,222, lock and carrier lock lost at the segment sync of segment 28, lock regained at the
       field sync of segment 32 (relock count 2)
   * - ``gone``
     - both antennas out as in ``fade``
     - no fade flagged, lock lost at the segment sync of segment 14, relock at the field sync of segment 20
   * - ``returned``
     - ``turned`` with B out for two segments from symbol 300 of segment 12
     - handovers at slots 10,405 and 12,896, h at the second A's record (128, 0) from the freeze before its fade,
       and the NCO turned by two quarter turns back into A's frame, lock held
   * - ``weak_b``
     - as ``turned`` with B 0.3 at 30 dB and A back at its phase
     - A flagged from slot 10,417 to 12,093, lock held, acquisition handed back to A at the swap of segment 14
   * - ``late_b``, ``early_b``
     - as ``weak_b`` with B 0.8 and its path 2 symbols after or before A's (path offsets 0 and 2, 0 and -2)
     - handover at slot 10,405 with d = 2 or -2, lock held with one relock
   * - ``later_b``, ``earlier_b``
     - the same with B's path 4 symbols after or before A's (path offsets 0 and 4, 0 and -4)
     - handover at slot 10,403 or 10,405 with d = 4 or -4, lock held with one relock
   * - ``path_off``
     - ``turned`` with the path offsets 0 and 1 for paths at one delay
     - handover with d = 1, the field sync of segment 12 at d = 0 refused, lock lost in segment 13, relock at the
       field sync of segment 16
   * - ``weak_return``
     - as ``weak_b`` with B's path 1 symbol after A's, path offsets 0 and 1, and 0 and 2 from the freeze of segment 12
     - d = 1 after the handover at slot 10,418 and 0 after the hand back at the swap of segment 14, lock held with one
       relock
   * - ``kept_path``
     - B's path 2 symbols after A's (path offsets 0 and 2), B out for four segments from symbol 300 of segment 9,
       across the freeze of segment 12, whose estimate reports B at -12, then A out for two segments from symbol 400
       of segment 15
     - B flagged from slot 10,399 to 13,772, handover to B at 15,481 with d = 2 from the path offset that B kept at
       the freeze of segment 12, lock held with one relock
   * - ``shifted``
     - as ``turned`` with A back at its phase and the sampling 4 samples back at symbol 100 of segment 11, after the
       handover
     - relock at the field sync of segment 12
   * - ``jumped``
     - A lost from symbol 300 of segment 9, the sampling 2 samples ahead at symbol 100 of segment 11, after the
       handover
     - field sync of segment 12 refused with d = 0, lock lost in segment 16, relock at the field sync of segment 20
   * - ``slow_lost``
     - A fading out over 10,000 symbols from symbol 300 of segment 9, 36 dB
     - handover at slot 19,103, lock held
   * - ``slow_fade``
     - A fading over 2,000 symbols from symbol 300 of segment 9 and back from symbol 300 of segment 14, 24 dB
     - A flagged from slot 12,221 to 15,319, 832 slots into its return ramp (at about 40% of its level)
   * - ``overlap``
     - A out for two segments from symbol 300 of segment 9, B from symbol 500 of segment 10, 36 dB
     - A flagged from slot 10,397 to 12,097 (106 slots after its return) while B is out too, then B from 12,123 to
       13,173, lock held
   * - ``turn_pending``
     - as ``turned``, B out for two segments from symbol 700 of segment 12, after the freeze of segment 12 and
       before its swap
     - handover back to A at slot 13,298 with two quarter turns and ``frame_turned``, and the records in service
       before the freeze of segment 16 those at the turn, although the check's swap of segment 14 comes after it
   * - ``flagged_freeze``
     - A out for four segments from symbol 300 of segment 9, across the freeze of segment 12, back at its phase, B
       out for two segments from symbol 400 of segment 15
     - handover back to A at slot 15,478 with h at A's record (128, 0) kept through the freeze of segment 12, no turn
   * - ``soon_b``
     - as ``turned`` with A back at 170 degrees and B out for two segments from symbol 549 of segment 11
     - A's flag cleared at slot 12,096, B flagged at 12,301 and handover back to A at 12,302 with two quarter turns,
       carrier lock kept
   * - ``turn_swap``
     - as ``turned``, B out for two segments from symbol 814 of segment 13
     - swap of the estimate of segment 12 (A at 180 degrees) final at slot 14,219 (T + 31), B flagged at 14,220 and
       acquisition handed back to A at 14,221 into A's new record without a turn, lock and carrier lock held
   * - ``turn_release``
     - as ``turned``, B out for two segments from symbol 795.5 of segment 13
     - B flagged at slot 14,219 (T + 31 of that swap), acquisition handed back to A at 14,220 with two quarter
       turns, and the run cancelled by ``frame_turned`` in T + 32, lock and carrier lock held
   * - ``turn_then_freeze``
     - A out for two segments from symbol 250 of segment 11, across the freeze of segment 12, back at 180 degrees,
       B out for two segments from symbol 329 of segment 16
     - handover back to A at slot 16,253 with two quarter turns, the freeze of segment 16 210 slots later refused,
       that of segment 20 accepted
   * - ``clear_turn``
     - as ``turned`` with A back at 180 degrees and B out for two segments from symbol 325 of segment 11, before A's
       flag clears
     - A's flag cleared at slot 12,095, handover back to A at 12,124, once Q is trusted, with two quarter turns, lock
       and carrier lock held
   * - ``late_return``
     - as ``weak_b`` with A back at 180 degrees at symbol 750 of segment 13
     - A's flag cleared at slot 14,204, within 20 slots of the swap of segment 14, which comes before Q is trusted
       (14,229) and hands nothing back, and the acquisition handed back to A at the swap of segment 18 with A's new
       record, carrier lock kept
   * - ``forced_relock``
     - B out for five segments from symbol 300 of segment 9, ``force_relock`` at slot 10,600, and A out for two
       segments from symbol 300 of segment 17
     - B flagged from slot 10,389 to 14,611 through the loss of lock at 10,601 and the relock at the field sync of
       segment 12, handover to B at 17,047, lock held

The unit checks have no weight generator, so ``run.py`` plays its accepted freezes and swaps on the model's tags
with the generator's rules (a freeze at a ``store_freeze`` tag while none runs, 1,455 slots after the last one, with
one fade flag set or none for 640 slots and 640 slots after the last ``frame_turned``, its swap in slot T + 31 after
the second boundary T, or T + 32 after a handover in T + 31, unless ``frame_turned`` cancels the run first) and the
check's path offsets as the correlators' outputs from each accepted freeze, with the check's noise value for a branch
flagged at that freeze where one is given, and writes them for the bench, which drives the same strobes in cycle 11.
``turn_pending`` plays the swap after the turn as a generator without the turn's rules would, so that the front end's
own voiding of the records is what it checks. ``turn_swap``, ``turn_release`` and ``turn_then_freeze`` are also
judged on the played strobes: no swap of an estimate accepted before a turn comes after it, and no freeze is accepted
within 640 slots after a turn.
Nine planted models, each without one rule, are judged on the check made for that rule and must fail it: records
of an estimate from before a turn put in service (``turn_pending``), the other branch's record taken from Q while it
is flagged (``flagged_freeze``), the path offset of a branch flagged at the freeze taken from its estimate
(``kept_path``), d moved by the difference of the path offsets at a hand back instead of set to 0 (``weak_return``),
a handover that does not wait for a trusted Q (``clear_turn``), the other branch's flag cleared by a loss of lock
(``forced_relock``), and played strobes with the swap final only in T + 32 (``turn_swap``), final in T + 31 after a
handover in that slot (``turn_release``), and a freeze taken within 640 slots after a turn (``turn_then_freeze``).

The bench in ``tests/unit/front_end/run.py`` checks that the flags change only into cycle 1 of a slot, so that the
change of the acquisition branch at a handover never shows both antennas or neither flagged for a cycle. In the model,
over jumps of 21, 41 and 81 samples and two seeds on the ``lost_jump`` stream, the lock was lost at segments 23 to
28 and regained at segment 32, against 24 to 28 and 32 with A present throughout.

Frame records
~~~~~~~~~~~~~

Each branch has a frame record m, two 11-bit parts at a scale of 128, that maps its pilot onto the frame level
L in the frame of its taps in service. L is the acquisition branch's reference level m(Rre >> 8) + m(Rim >> 8) at
the last accepted freeze in direct mode. At each accepted freeze (``freeze_accepted`` of the weight generator) the
pending record of the acquisition branch is the loop's target, (128, 0) in direct mode and h in referenced mode, and
the pending record of the other branch is the one in service while that branch is flagged or Q is not yet trusted
(see below), and otherwise

.. code-block:: text

   m = sat11((h_Q G + 128) >> 8)        (each part)
   G = min(2047, max(256, floor(2^(16 - cut) N / x)))      N = (1686 L) >> 10

where h_Q is the direction of Q from the vectoring below, x its final real part (1.64676 times the cut |Q|) and cut
its cut. G is the gain L / |Q >> 8| in Q3.8, at least 1 so that a branch above the frame level keeps its own level,
and below 8. At the swap of that estimate (``estimate_swapped``, not a window move) both pending records go in
service. When the other branch's record is kept and no records are in service yet, the swap puts none in service. A
handover sets h to the new branch's record in service, or, if no swap has come since the lock, to the
direction of Q. The loop then holds the new branch's pilot where its taps expect it and at the old branch's level, so
the monitor, the field-sync detector's slicing level and the loop gains see the old level. A lock drop discards the
records.

A branch that returns from a fade at another phase lies far from its record, and at 180 degrees the loop would
start at its unstable point. A handover into a record therefore also turns the NCO by the whole quarter turns
nearest to the angle from the record to Q, and the loop pulls the rest, at most 45 degrees. Each record keeps the
angle of its direction in 1,024ths of a turn: 0 for (128, 0), the angle of h for h, and for a record from Q the
angle that the vectoring sums, 512 for a folded Q and then minus or plus the rounded arctangent of each step (128,
76, 40, 20, 10, 5, 3 and 1) as it turns up or down. The turn is k = ((θ_Q - θ_m + 128) mod 1,024) >> 8 quarter
turns, with θ_Q the angle of Q at the start of the slot. At the end of the slot, also when the lock drops in it, the NCO
phase gains k 2^30, and the four pilot averages and both references are multiplied by (-j)^k, which swaps and
negates parts, so that the loop goes on from the turned frame. The pair presented in the next slot was derotated before the turn and enters the
averages once. Without a record k is 0.

A handover and a hand back wait until Q is trusted. A fade's handover leaves Q with the new acquisition branch's
reference, and the load from the returned antenna's pilot average at the clear replaces it. That 16-slot average
carries the noise of data, and Q's own averaging over 256 slots keeps the weight of the load for hundreds of slots.
Q is therefore trusted only when it is loaded from a window sum W of the other branch's pilot pairs
(c_i0 + c_i1, c_q0 + c_q1) over 128 slots, as 2 W, which has the scale of the load from the average. The window
counts every slot in which the acquisition branch is not faded and the other branch is not flagged or its pilot was
present in the slot before (8 |o| >= r), so it starts when a faded antenna's pilot comes back, well before its
count falls below 32. A flagged slot without the pilot neither counts nor restarts the window, because a present
pilot's average can dip below r / 8 on data. The window restarts in the acquisition branch's faded slot, in a slot
in which the other branch is flagged with its count at 127, which holds throughout a fade, and at a change of the
acquisition branch while unlocked. Q is trusted from the slot after the one that completes the window until the
next restart, and a clear while Q is trusted leaves Q as it is.

Over 40 returns at 180 degrees at 24 dB, the angle of the average at the clear lay more than 45 degrees from Q's
settled angle in 3 (up to 167 degrees). Sums over 64 and 96 slots from the clear lay more than 45 degrees off in 4
and 1 (up to 180 and 77 degrees). Q loaded from the 128-slot window lay within 15 degrees in all 40, so the turn
picks the nearest quarter turn, and was trusted at most 31 slots after the clear, in 13 of the 40 before it. A turn
taken in the slot of the clear would be wrong as often as the average, so a handover waits for the window instead.

A turn of the NCO voids the pending records, which were taken in the frame before it, and ``frame_turned`` is set
through the next slot. The weight generator then drops the re-estimation in progress and refuses freezes for the
640 slots that the correlators' stores span, so the next estimate holds pairs from the turned frame only. It makes
the swap of an estimate final in slot T + 31 (``estimate_swapped``), or in T + 32 after a handover in T + 31, so a
handover that turns into the records in service before that swap sends its ``frame_turned`` while the run can still
be cancelled, and a handover after it turns into the records of the new taps (see Turn of the NCO in the weight
generator).

At the swap of an estimate in referenced mode with neither branch faded and Q trusted, the acquisition is handed
back when the other branch's reference level r is more than twice the acquisition branch's
m(Rre >> 8) + m(Rim >> 8). Both levels are sums of part magnitudes, which lie between 1 and 1.41 times the magnitude
depending on the angle, so the hand back comes at a magnitude ratio between 1.41 and 2.83 (2.83 with R at 45 degrees
and Q on an axis). The branch, the averages, R and Q and the two counts swap, h is the other branch's record that
has just gone in service, and the sync offset and the monitor change as at a handover. Both records were taken at
one freeze in the present frame, and the NCO turns by the whole quarter turns from the record to the reference as at
a handover into a record, which matters where the other branch has turned since that freeze.

In the RTL the accepted freeze and the swap are registered in cycle 11 and used in cycle 1 of the next slot, where the
records go in service, the hand back is decided on the levels registered in cycle 0, and the acquisition branch's
pending record and L are taken, with the other branch's record in service when it is kept. Otherwise the other
branch's pending record comes from an engine: the vectoring loads Q in cycle 6 of that slot, x, h_Q and cut are taken
in cycle 3 of the next slot, a restoring division takes twelve cycles (the first only tests for a quotient of 2,048 or
more, and the last registers the limited gain), and one 8 x 11 bit multiplier forms the two parts in the three cycles
after it, so the pending record is complete within two slots, long before its swap. The turn k is registered in
cycle 4 of the handover slot from the vectoring's angle, the averages for the next slot's error are taken turned from
cycle 6, and ``phase_turn`` carries k to the NCO, which adds it to its top two phase bits in cycle 11, when the
averages and references turn as well and the pending records are voided. The other branch's flag is kept from cycle
11 for the next slot, whose change from set to clear loads Q's parts in cycles 3 and 4 from the averages' leaks in
place of their updates, unless Q is trusted. The window sums, 18 bits a part, add the other branch's pair sums in
cycles 3 (imaginary) and 4 (real) of each counted slot until Q is trusted, starting from the pair alone at a count of
0, and take the presence of the other pilot registered in cycle 5 of the slot before. At a count of 127 the sums
with that slot's pairs, doubled, load Q's parts in the same cycles, ahead of a load at the clear. The 8-bit window
count rises in cycle 4 of a counted slot up to 128, is cleared in cycle 4 of a restarting slot and at the end of a
slot that changes the branch while unlocked, and Q is trusted while its top bit is set. The acquisition branch's
flag, registered in cycle 0, takes the trust of the start of the slot.

Sync offset
~~~~~~~~~~~

The tag timing belongs to the timing branch, the acquisition branch at the last relock. The acquisition branch's path
lies d symbols after the tag's timing, and the segment-sync monitor sums the symbols at indices d to d + 3 modulo 832.
Each correlator reports the path offset of its estimate, n for the strongest even lag P + 2n from P - 32 to P + 32
(see the correlator's Peak and noise section), and acquisition keeps each branch's path offset from the swap of that
estimate (``estimate_swapped``). A branch flagged at the accepted freeze keeps its path offset, since its estimate
holds only noise. At a handover d becomes the new acquisition branch's path offset less the timing branch's, or 0 when
the new branch is the timing branch, which is the case at a hand back to the branch that set the timing. A relock, a
lock drop and direct mode give d = 0. Path offsets lie within -16..16, so d lies within -32..32.

The even lags hold the path's on-time samples, which carry its segment syncs and PN511. For a path midway between two
symbols the two even lags are about equally strong, and either symbol serves the monitor. The window offset is not
used for d, because an earlier path can place a window ahead of the strongest path, and a weak branch's window can
lie a symbol off its path. In ``fade_weak`` A's window gives a delay of 17 slots against B's 16 with both paths at one
delay, while both path offsets are 0, so d stays 0 through the handover to A and the hand back to B, and the
monitor's metric after the hand back is 736 and 741.

Every consistent field sync lies at exactly i = 514 + d, the first one after a handover included, and continues the
timing (next index i + 1). A field sync anywhere else after a real change of timing relocks as in direct mode (see
Lock and tag). B's path 2 symbols after A's gives d = 2. Over paths of B from 4 symbols before to 4 symbols after
A's, in half-symbol steps, every handover in the chip model kept the lock with d from the path offsets. With A lost
and the sampling two samples ahead between the handover and the next field sync, that field sync is refused, the
segment-sync monitor drops the lock at its fourth low segment, and the chip relocks one field later than with A
present, because the loop leaves referenced mode at the drop (design review H8).

In the RTL, lock control registers each branch's path offset in cycle 11 of a slot with ``estimate_swapped``, the
fade flags in cycle 11 of a slot with ``freeze_accepted`` and the timing branch at a relock. The expected index
514 + d is registered in cycle 0.

Pairing detector and acquisition branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sampled at the right phase, the real part of the on-time sample takes the 8 data levels, while the sample between
symbols is a blend of two. The on-time sample therefore has the larger mean magnitude. Over windows of 1,024 slots,
on the view of the acquisition branch (see Handover of the acquisition branch):

.. code-block:: text

   D = sum(|v_i1| - |v_i0|)        (21 bits, signed)
   S = sum(|v_i0| + |v_i1|)        (21 bits)

The same window sums the pilot magnitudes of both branches, from the averages at the start of each slot:

.. code-block:: text

   Mc = sum(|Pre >> A| + |Pim >> A|)     (24 bits)
   Mo = sum(|Ore >> A| + |Oim >> A|)     (24 bits)

A window ends in the slot in which the window counter (10 bits, counting every slot from reset) is 1,023, after that
slot's pair is added, and all four sums restart. If the segment was not locked at the start of that slot, the
window decides:

* When Mo > 2 Mc, the acquisition branch changes at the end of the slot. The pairing is left unsettled and not
  slipped, the field-sync detector returns to searching with score 0, and the carrier lock restarts.
* Otherwise ``pairing_slip`` is set when D > S >> 6. A window that keeps the pairing settles it, and one that slips
  it leaves it unsettled until the next window keeps it.

A field sync is therefore accepted only when the pairing has not changed for at least 1,024 slots, longer than the
640 slots that the correlator store holds, so that no estimate is made over samples of two pairings. While locked,
windows end without a decision. The difference is 3 to 5% of S for a single path. An echo of a third of the main
path at an odd half-symbol delay fills the blend with its own symbols and can hide the difference. The pairing then
stays as it is, and the field-sync detector may lock on the sample between symbols.

A single 16-slot average is too noisy for the choice, while the window sums of two antennas with alike channels
stay close, so such antennas keep branch A. In the unit check ``alike`` a comparison of single averages changes the
branch at slot 7,168, and the window sums never do. An antenna with noise only gives a sum near zero and is left at
the first window end (``alone_b``). A branch change costs at least a pairing window before a field sync can be
accepted.

While locked the pairing is not checked. A timing jump of one sample moves the sampling to the sample between
symbols, where the segment-sync metric falls toward the threshold, so the lock can hold or drop. Only the timing
loop, through the VCXO, can move the sampling back. A jump by a larger odd number of samples is recovered when the
segment-sync monitor drops the lock, after which the next window slips the pairing and a field sync relocks. In the
model, on four channels with up to five seeds each and the lock on the on-time sample before the jump, the lock
dropped after 29 of 60 jumps of one sample, at the 5th to 29th segment sync after the jump, and held for the 32
segments of the run after the other 31. After 180 odd jumps of three to nine samples it dropped at the 4th to 6th
segment sync in 139 runs and at the 7th to 23rd in 40, and held in one. Each drop was followed by a slip and, where
the run went on long enough, a relock, except one in which the window kept the pairing and the lock returned on the
sample between symbols.

Field-sync detector
~~~~~~~~~~~~~~~~~~~

The detector slices the on-time sample of the acquisition branch's view against its pilot level l (see Carrier loop
and Handover of the acquisition branch) into one chip bit per slot,

.. code-block:: text

   b = (v_i0 - l >= 0)                              (l = Pre >> (A + 1) in direct mode)

and keeps the last ten bits, h[0] being the newest. Inside the PN511 the bits follow the generator's recurrence
c[n] = c[n-2] ^ c[n-3] ^ c[n-5] ^ c[n-6] ^ c[n-8] ^ c[n-9]. The PN511 is that of ATSC A/53 Part 2, section 5.3.2, as
``model/pn.py`` and ``pn_sequence`` generate it.

The detector is searching or tracking. Its 8-bit score is 0 while it searches.

* Searching: when the check h[0] ^ h[2] ^ h[3] ^ h[5] ^ h[6] ^ h[8] ^ h[9] is 0, the detector loads its local
  register L with h[8:0] and starts tracking with a mismatch count of 0.
* Tracking: the local register predicts the next chip, p = L[1] ^ L[2] ^ L[4] ^ L[5] ^ L[7] ^ L[8], and shifts it in,
  L_new = {L[7:0], p}. When p equals b the score adds 2 and the 6-bit mismatch count subtracts 1. Otherwise the
  score subtracts 3 and the mismatch count adds 4. The score is limited to 0..255 and the count to 0..63. At a
  count of 32 or more the detector returns to searching with score 0. Otherwise, when L_new equals the last nine
  chips of the PN511 (bit i is chip 510 - i, the value 0x00E), the slot's pair is the on-time sample of symbol 514.
  The detector then declares the field sync if the new score is at least ``cfg_field_threshold``, and returns to
  searching with score 0 in either case.

The score counts the tracked chips rather than the checks, because a check involves seven chips. With a fraction e of
the chips wrong a check passes with probability (1 + (1 - 2e)^7) / 2, which is 0.56 at e = 0.13 against 0.5 on
data, so a count of checks cannot tell a PN511 from data once about a tenth of the chips are wrong. A tracker
loaded with nine right chips predicts every later one, and its score rises by 2 - 5e a chip on average (1.35 at
e = 0.13), while on data it falls by 0.5 a chip. A wrong load, on data or inside the PN511, agrees with half of
the chips, so the mismatch count ends it after about 21 chips on average and the next passing check loads again.
At the default threshold of 48 a right load must come at least 24 chips before the end of a clean PN511, or about
36 at e = 0.13. Eight wrong chips in a row take the mismatch count from 0 to 32 and always end the tracking. The
check reaches back ten chips, so a new load needs ten right chips and then 24 more, and a PN511 in which such a run
ends at chip 477 or later is not declared. The same rule bounds the error rate that the detector tolerates. On a
right load the mismatch count changes by 5e - 1 a chip on average, -0.35 at e = 0.13 but 0 at e = 0.2, where a
right load seldom lasts to the end of a PN511 and field syncs are missed.

On data a declaration needs a wrong load whose score reaches the threshold and holds it until the load's own end
pattern, which lies at a random point of the sequence. The unit check ``tests/unit/front_end/field_sync_check.py``
drives the detector alone and compares it with the model slot by slot. Its streams and results:

.. list-table::
   :header-rows: 1

   * - stream
     - declared
   * - chips that the front end's model slices on two streams of branch A with an echo of 0.4 30 symbols after its
       path at -78 degrees, at 36 dB, sampling phase -0.75 half symbols (13.1% and 13.3% of the PN511 chips wrong,
       the same ones in every field)
     - each of the 16 field syncs at symbol 514, and once in a data segment
   * - clean field syncs, one of them with chips 495 to 502 of its PN511 inverted
     - every field sync except that one
   * - the last 64 chips of a PN511 at symbols 428 to 491 of a data segment
     - at symbol 491
   * - restarts that leave a tracker 24 chips and 23 chips before the end of a clean PN511
     - the first only
   * - 2,000 segments of random data
     - once

Lock and tag
~~~~~~~~~~~~

The tag of the next pair is built from the tag of the current pair (its index i, its ``segment_locked`` and
``field_sync_segment``) and the lock state:

1. The lock drops when the pairing detector slips or on ``force_relock``, both of which also return the field-sync
   detector to searching with score 0, or when the segment-sync monitor reports ``cfg_lock_count`` low segments in a
   row. A drop of the segment lock also drops the field lock. A change of the acquisition branch by the pairing
   window, which happens only while unlocked, also returns the detector to searching. A handover does not.
2. A declared field sync is valid when the carrier is locked and the pairing is settled (each counting a window that
   ends in this slot), the acquisition branch's fade count is below 16 at the start of the slot, no slip is set and no
   ``force_relock`` is taken in the slot. It is consistent when the segment is still locked, the current pair is locked,
   i is 514 + d (see Sync offset), and the current pair's segment is predicted or the field lock is off. A valid field
   sync that is not consistent replaces the timing only when one of these holds:

   * the segment lock is off (after the drops of step 1) or the field lock is off, so the field syncs have stopped
     arriving where predicted,
   * the current pair lies in a predicted segment after the consistent positions and no field sync was accepted in that segment, so
     the predicted one was missed,
   * it confirms the last rejected field sync: that one had the same i and the same field counter, so it came one
     or more whole fields earlier, and no field sync was accepted since.

   A valid field sync that is consistent or replaces the timing is accepted. It sets the segment lock and the field
   lock, clears the field counter and the missed-field count, arms the freeze and forgets the rejected one. One that
   is not consistent is a relock: ``relock`` is set in the next tag, ``relock_count`` rises by one (saturating at 255)
   and the segment-sync monitor restarts. A valid field sync that is neither is rejected, and its i and field counter
   are kept for a confirmation.
3. While locked, the next index is 515 after a relock and (i + 1) mod 832 otherwise, so a consistent field sync
   continues the timing.
4. When the next index is 0 (a new segment), the field logic runs once. If the ending segment was predicted
   (``field_sync_segment`` of the current pair) and no field sync was accepted in it, the missed-field count rises,
   and at ``cfg_lock_count`` the field lock drops. The freeze is disarmed. The field counter wraps to 0 when it stands
   at ``cfg_field_segments`` - 1, and the new segment is predicted (``field_sync_segment`` = field lock) exactly then.
   Otherwise the counter counts up and the new segment is not predicted.
5. Otherwise ``field_sync_segment`` carries on from the current pair, or is 0 after a relock.
6. ``store_freeze`` is set on the next pair when the freeze is armed and the next index is 643 - P/2 (P/2 is
   ``cfg_reference_lag`` >> 1), which disarms it.

While not locked the whole tag is 0. With the freeze on symbol 643 - P/2, the last stored pair, the PN511 of the
reference path starts exactly P samples after the oldest stored sample. The freeze index is at least 516, so it
follows the declaration (next index 515) for every P up to 254.

The detector also declares field syncs on random data, at random positions. Such a declaration never moves the
timing of a chip whose field syncs arrive where predicted, since it would need a missed field sync in the same
segment or a second declaration at the same position after a missed one. A real change of timing relocks at the same
field sync when the new reference path comes later than the old one within the predicted segment, since the
predicted field sync is then missed before the new one arrives. It relocks one field later when the new path comes
earlier, and at the latest once the field lock has dropped after ``cfg_lock_count`` missed field syncs or the
segment-sync monitor has dropped the lock.

Segment-sync monitor
~~~~~~~~~~~~~~~~~~~~

On locked pairs at positions k = (i - d) mod 832 from 0 to 3, d being the sync offset (0 in direct mode), a sum
collects ±v_i0, the on-time sample of the acquisition branch's view, with the signs + - - + of the segment sync
(the sum restarts at k = 0). At k = 3 the 14-bit average is updated,

.. code-block:: text

   avg_new = (sum << 2)                      first segment after a relock or a handover
   avg_new = avg + sum - (avg >> 2)          otherwise
   metric = |avg_new| >> 1

The NCO locks the acquisition branch's pilot to the real axis, or to h in referenced mode, so its segment sync lies
along the view and the quadrature part would only add data. The hardware adds each symbol's sample to the average as it
arrives and applies the leak with the sample of symbol 0, which gives the same average at i = 3. A relock always
precedes the next use, so an average left part-way by a loss of lock never reaches the metric. A metric below
``cfg_segment_threshold`` raises a 4-bit count of low segments (saturating at 15), which is compared with
``cfg_lock_count`` after the increment. A metric at or above the threshold clears the count. A relock or a handover
also clears it. In the model, on four channels with up to five seeds each and the default level, the metric of a branch
whose main path is 1.0 is 558 to 1,020 on a locked signal, whichever antenna carries it, and 676 to 896 when no echo is
stronger than 0.1. On data (a jump of 49 symbols with ``cfg_lock_count`` at 15) it is 1 to 297 from the sixth segment
sync after the jump. After a jump of one sample it is 459 to 912 at the first segment sync and 212 to 793 from the
eighth. In the ``relock`` case it is 754 to 848 while locked and 731, 385 and 353 at the three segment syncs after the
timing jump, the last of which drops the lock.

Timing loop
~~~~~~~~~~~

On locked pairs the loop forms a sign-Gardner error from the view of the acquisition branch,

.. code-block:: text

   d = v_i0 - v_i0_previous
   u = +m if d > 0, -m if d < 0, 0 if d = 0        m = v_i1_previous
   T_new = sat24(T + u)
   V_new = V + u - (V >> 6)                         (18 bits)
   duty = clamp(2048 + ((T_new + (V_new << 4)) >> Kt), 0, 4095)

where the previous values come from the pair before (registered on every slot, locked or not). ``duty`` starts at 2,048
and holds while unlocked. ``vcxo_pwm`` is high while a free-running 12-bit counter on ``core_clk`` is below the
duty. The duty is taken over when the counter wraps, so each 4,096-cycle period (33.5 kHz) has one duty. ``pwm_duty`` is
the duty in bits 11 to 0.

Force relock
~~~~~~~~~~~~

A ``force_relock`` pulse in any cycle is held until the end of the next cycle 11 and applied there.

Resets
------

The capture domain and the core datapath each have a reset of their own. Both reset the sample FIFOs.

* Capture reset alone (pin or capture soft reset): the capture flops and the edge counter clear, and the FIFOs are
  empty until both sides are out of reset. The core side keeps its state and runs no slot while the FIFOs are
  empty. Samples are accepted again from the 514th edge after the release, so the stream resumes at an unrelated
  sample. A pairing or timing change is then found like any other (a pairing window, a relock at the next field
  sync).
* Datapath reset alone (core soft reset): every core-side register of the front end returns to its reset value, the
  FIFOs are emptied and ``port_open`` falls. The edge counter keeps its count, so samples are accepted again two ADC
  clock edges after ``port_open`` rises at the end of the clear sequence. Acquisition starts from the beginning.
* ``rst_n`` does both.

A slot starts only when both FIFOs show two samples, so no slot starts on a FIFO in reset. A capture reset that
empties the FIFOs after a slot has started makes every sample that the slot has not yet taken read as zero. The slot
still runs, and acquisition treats the pair as data.

Model
-----

``FrontEnd(config)`` takes the configuration dictionary (keys without the ``cfg_`` prefix, defaults as in the table
above). ``slots(branch_a, branch_b, force_relock=())`` takes the two branches' samples from the first accepted one, each
an (I, Q) pair or a complex number with integer parts, and yields for every slot the outputs that the registers present
in the next slot: the eight ``derot_*`` values, the five tag fields, ``pairing_slip``, the fade flags ``faded_a`` and
``faded_b`` and ``frame_turned`` of that slot. A slot number in
``force_relock`` applies a ``force_relock`` in that slot. The attribute ``weight_events`` holds the weight
generator's ``accept`` and ``swap`` and the correlators' path offsets ``path_a`` and ``path_b`` of the slot before,
which ``model/chip.py`` sets from ``Branches.events()`` after each slot. ``reset_outputs()`` gives the values presented
in slot 0, ``status()`` the status after the last slot, including ``carrier_locked`` and ``acquisition_branch``, and the
attribute ``faded`` whether the acquisition branch was faded in the last slot, which is then the slot of a handover
(``other_faded`` the same for the other branch). The model stops when fewer than two samples remain.

Ports
-----

``adc_capture`` (one per branch):

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``adc_clock``, ``capture_rst_n``
     - in
     - 1, 1
     - ADC clock after the test mux, capture reset
   * - ``adc_data``
     - in
     - 10
     - the branch's pads, I before the rising edge and Q before the falling edge
   * - ``clock``, ``reset_n``
     - in
     - 1, 1
     - ``core_clk`` and the datapath reset
   * - ``test_mode``
     - in
     - 1
     - bypasses the FIFO's reset synchronizers
   * - ``port_open``
     - in
     - 1
     - from the slot sequencer
   * - ``sample_read``
     - in
     - 1
     - removes the oldest sample
   * - ``sample_i``, ``sample_q``
     - out
     - 10, 10
     - the oldest sample
   * - ``sample_count``
     - out
     - 4
     - samples available

``slot_sequencer``:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clock``, ``reset_n``
     - in
     - 1, 1
     - ``core_clk``, datapath reset
   * - ``clear_done``
     - in
     - 1
     - all post-reset clears have ended
   * - ``pairing_slip``
     - in
     - 1
     - from acquisition, sampled in cycle 11
   * - ``count_a``, ``count_b``
     - in
     - 4, 4
     - ``sample_count`` of the captures
   * - ``sample_a_i``, ``sample_a_q``, ``sample_b_i``, ``sample_b_q``
     - in
     - 10 each
     - oldest samples of the captures
   * - ``sample_read``
     - out
     - 1
     - to both captures
   * - ``slot_start``, ``slot_active``, ``slot_cycle``
     - out
     - 1, 1, 4
     - slot timing
   * - ``port_open``
     - out
     - 1
     - to the captures and the status
   * - ``raw_a_i0`` ... ``raw_b_q1``
     - out
     - 10 each
     - the slot's samples, sample 0 valid from cycle 1, sample 1 from cycle 2

``carrier_nco``: ``clock``, ``reset_n``, ``slot_active``, ``slot_cycle``, ``frequency`` [27:0] and ``phase_turn``
[1:0] in, ``trig_magnitude`` [8:0] and ``trig_negative`` out (the table value of the schedule above, registered).

``derotator`` (one per branch): ``clock``, ``reset_n``, ``slot_active``, ``slot_cycle``, ``raw_i0``, ``raw_q0``,
``raw_i1``, ``raw_q1``, ``trig_magnitude`` and ``trig_negative`` in, ``derot_i0``, ``derot_q0``, ``derot_i1`` and
``derot_q1`` [9:0] out.

``acquisition``:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clock``, ``reset_n``, ``slot_active``, ``slot_cycle``
     - in
     - 1, 1, 1, 4
     - ``core_clk``, datapath reset, slot timing
   * - ``derot_a_i0`` ... ``derot_b_q1``
     - in
     - 10 each
     - derotated pairs of the slot
   * - ``cfg_reference_lag``, ``cfg_field_segments``, ``cfg_segment_threshold``, ``cfg_field_threshold``,
       ``cfg_lock_count``, ``cfg_loop_gains``
     - in
     - 8, 9, 16, 16, 4, 16
     - configuration
   * - ``force_relock``
     - in
     - 1
     - pulse from the register file
   * - ``freeze_accepted``, ``estimate_swapped``
     - in
     - 1, 1
     - the weight generator's accepted freeze and swap of an estimate, in cycle 11 (see Frame records)
   * - ``path_offset_a``, ``path_offset_b``
     - in
     - 6, 6
     - the correlators' path offsets in symbols, two's complement (see Sync offset)
   * - ``frequency``
     - out
     - 28
     - F to the NCO, changes at the end of cycle 4
   * - ``phase_turn``
     - out
     - 2
     - quarter turns of the NCO phase in cycle 11 of a handover slot, 0 otherwise
   * - ``frame_turned``
     - out
     - 1
     - to the weight generator, high through the slot after a handover that turned the NCO, changes at the end of
       cycle 11 with the tag
   * - ``pairing_slip``
     - out
     - 1
     - to the slot sequencer
   * - ``tag_segment_locked``, ``tag_symbol_index``, ``tag_field_sync_segment``, ``tag_store_freeze``,
       ``tag_relock``
     - out
     - 1, 10, 1, 1, 1
     - tag of the pair on ``derot_*``
   * - ``segment_locked``, ``field_locked``, ``relock_count``, ``carrier_locked``, ``acquisition_branch``,
       ``nco_frequency``, ``pwm_duty``
     - out
     - 1, 1, 8, 1, 1, 16, 16
     - status, ``acquisition_branch`` 0 for A and 1 for B, changed at the end of a slot
   * - ``faded_a``, ``faded_b``
     - out
     - 1, 1
     - fade flags of antennas A and B in this slot, to the combiner and the weight generator, change at the end of
       cycle 0
   * - ``vcxo_pwm``
     - out
     - 1
     - VCXO control pin

``pairing_slip`` is high from cycle 8 to cycle 11 of the slot that decides it. The tag
registers follow the stage convention and load at the end of cycle 11 together with the derotator outputs.
``segment_locked`` in the status is the lock state after the last slot.

Latency
-------

A sample leaves the FIFO in cycle 0 or 1 of slot n, its derotated value and tag are on the outputs in slot n + 1, and
acquisition uses them in slot n + 1. The F computed there derotates the samples of slot n + 2. A slip
decided in slot n + 1 moves the samples of slot n + 2. The capture adds 3 to 4 core cycles of Gray pointer
synchronization between the falling edge that completes a sample and the sequencer's count.
