Equalizer
=========

The ``equalizer`` is a decision-feedback equalizer on the combined matched-filter output u. A feedforward filter of 12
symbol-spaced taps removes the precursors that the matched filters leave, a feedback filter of ``FEEDBACK_TAPS`` taps
cancels the postcursors of past decisions, and the running mean of u removes the pilot. An 8-level slicer forms the
decisions. All coefficients and a small DC trim adapt by LMS with a delay of two symbols. Known symbols of the segment
sync and of the field sync replace the decisions while they are on the air. The slicer input of every locked symbol
goes to the symbol bus as a soft symbol.

``FEEDBACK_TAPS`` is a parameter from 96 to 144 in steps of 12 (120 by default). The feedback taps are split into
``FEEDBACK_TAPS``/12 lanes of 12 taps, and every pair of lanes shares one coefficient memory. The equalizer takes
exactly one 12-cycle slot per symbol and sends one soft symbol per locked slot.

Formats
-------

Levels are given in units of u, where one step of the symbol alphabet (for example from +1 to +3) is 64 and the
levels are ±32, ±96, ±160 and ±224.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - u, input x
     - 12
     - two's complement, level unit 32
   * - DC sum M
     - 23
     - two's complement, 2,048 times the mean of u
   * - DC trim b
     - 12
     - two's complement, 1/256 of a unit of u
   * - feedforward coefficient f
     - 16
     - two's complement, 8,192 is a gain of 1
   * - feedforward term
     - 23
     - floor(f x / 32), 1/256 of a unit of u
   * - feedforward sum z
     - 26
     - 1/256 of a unit of u
   * - feedback coefficient c
     - 16
     - two's complement, 1/256 of a unit of u per level step, so an echo of relative amplitude a trains to 8,192 a
   * - decision level L
     - 3 (code)
     - odd integer -7 to +7, level L is 32 L in units of u
   * - feedback product
     - 19
     - c L
   * - feedback sum S
     - 27
     - 1/256 of a unit of u
   * - partial sum P
     - 21
     - 1/256 of a unit of u, saturated
   * - slicer input y
     - 14
     - 1/4 of a unit of u, saturated
   * - error e
     - 10
     - 1/4 of a unit of u, limited to ±511
   * - soft symbol
     - 8
     - 1/2 of a unit of u, so the levels are ±16, ±48, ±80 and ±112
   * - ``ff_rescale``
     - 16
     - unsigned, 16,384 is a gain of 1, the equalizer uses bits [15:4]

A decision code is {sign, magnitude}: bit 2 is 1 for a negative level and bits [1:0] are m for the level
±(2m + 1). Code 0 is +1.

Output of one symbol
--------------------

In slot n, x_0 is the centred u of slot n (see DC removal) and x_k that of slot n - k. The feedforward filter's main
tap is tap 9, so
the symbol decided from the sums of slot n is the symbol whose tag came with the u of slot n - 9. Its tag is delayed
with it. For that symbol

.. math::

   z = \sum_{k=0}^{11} \lfloor f_k x_k / 32 \rfloor

   Q = z + 32 - b

   S = \sum_{j=2}^{N} c_j d_{n-j}

   P = \mathrm{sat}_{21}(Q - S)

   y = \mathrm{sat}_{14}(\lfloor (P - c_1 d_{n-1}) / 64 \rfloor)

where N is ``FEEDBACK_TAPS``, d_m is the level that symbol m fed back, and sat clamps to the range of the given
width. The 32 in Q rounds the division by 64, and b is the DC trim before the update of slot n. The slicer level is

.. math::

   L = 2 \min(3, \max(-4, \lfloor y / 256 \rfloor)) + 1

and the level fed back is d_n = L, or the known level K when the symbol is trained. The error is

.. math::

   e = \min(511, \max(-511, y - 128 d_n))

and the soft symbol is sat_8(floor((y + 4) / 8)). A soft symbol with ``symbol_sync`` = 1 when the delayed tag has
``symbol_index`` = 0 is sent when the delayed tag has ``segment_locked`` = 1. Otherwise nothing is sent, but the
symbol is equalized and fed back all the same.

Adaptation
----------

The coefficients of slot n are updated with the error of slot n - 2 and with the decisions and inputs that belonged
to it, because the error of slot n - 1 is formed during slot n. An error takes part only when its symbol's tag had
``segment_locked`` = 1 and ``cfg_adapt_enable`` was 1 at its decision, and when its symbol was trained or the
adaptation was not held (see the adaptation hold below). Otherwise the coefficients and the DC trim keep their
values, apart from the rescale or restart at a swap, which take place whatever ``cfg_adapt_enable``.
With R(v, s) = floor((floor(2v / 2^s) + 1) / 2), which rounds v / 2^s half up and is v for s = 0, and with e and d of
slot n - 2:

.. math::

   f_k \leftarrow \mathrm{sat}_{16}(f_k - R(e \, x_{k+2}, s_f + 2))

   c_j \leftarrow \mathrm{sat}_{16}(c_j + \mathrm{sign}(d_{n-2-j}) \, R(2 e \, |d_{n-2-j}|, s_b))

where s_f and s_b are the feedforward and feedback steps of slot n (see the step schedule below). x_{k+2} of slot n
is x_k of slot n - 2. The feedback step rounds the magnitude and then applies the sign of the decision, so the four
magnitudes are formed once per slot. The sums of slot n use the coefficients before the update of slot n.

In units of u the steps are 2^-(s+13) for f with s = s_f and 2^-(s+7) per level step for c with s = s_b. Smaller
values adapt faster. With 144 taps on the unit check's channel, which has precursors and long echoes, a step of 8 for
both converges and so does 7, while 6 diverges.

Step schedule
-------------

``cfg_ff_step`` and ``cfg_fb_step`` each hold two steps, the initial step in bits [7:4] and the tracking step in bits
[3:0]. After reset the initial steps are 8 and the tracking steps 10. The initial steps are in use from reset, and
again from every slot whose tag has ``relock`` = 1, through the restart up to the end of the first PN511 training
after it. The tracking steps are in use from then until the next relock or reset. An initial step of 0 selects the
tracking step in its place, so a register that holds a step in bits [3:0] alone (0x08, for example) gives that step
throughout.

At the end of slot n the equalizer selects the initial steps when a restart is pending after that slot (see Restart)
or when they were selected and the tag of slot n is not a trained PN511 chip at ``symbol_index`` 514, and the
tracking steps otherwise. Every update of slot n + 1 uses the steps selected at the end of slot n. Because an error
is used 11 slots after its symbol's tag, the errors of the last 11 chips of that PN511 already update with the
tracking steps.

After a restart the equalizer has a single PN511 to converge before its symbols become valid, so it needs the
largest steps that stay stable. Those steps also leave a large misadjustment, and on a channel with precursors the
wrong decisions that it causes drive the coefficients further from the solution. Channels with an earlier path in
the main path's phase on both antennas (main paths 1.0 and 0.8, fields of four segments, 38 dB) give these wrong
decisions among the valid symbols over 21 segments in the model, with stimulus seeds 119 and 7 for the path five
symbols ahead and 109 and 7 for the path 12 symbols ahead. The fixed equalizer is fitted by least squares to the
equalizer's own inputs over the same symbols and run on its own decisions.

.. list-table::
   :header-rows: 1

   * - earlier path (A, B), symbols ahead
     - steps 8 and 8 throughout
     - initial 8 and 8, tracking 10 and 10
     - least-squares fit
   * - 0.3, 0.3, 5
     - 16.4%, 22.5%
     - 2.8%, 3.0%
     - 0.8%, 0.8%
   * - 0.3, 0.24, 5
     - 1.7%, 1.9%
     - 0.4%, 0.5%
     - 0.1%, 0.1%
   * - 0.1, 0.1, 12
     - 26.4%, 22.4%
     - 3.1%, 3.3%
     - 0.4%, 0.5%
   * - 0.1, 0.08, 12
     - 8.7%, 9.6%
     - 0.6%, 0.7%
     - 0.1%, 0.1%

The tracking steps are a compromise. A tracking step of 11 for f leaves the equalizer too slow after a change of
the combined SNR, and 9 for c gives more wrong decisions on the channels above. With the tracking steps the
clean channels converge more slowly after the training, so a few more segments pass before their slicer error
settles. The first segment after the training keeps most of the remaining errors, because one PN511 is too short
for the LMS to reach the fitted solution at any step.

Adaptation hold
---------------

Decisions are wrong more often as the slicer error grows, and with a few percent of wrong decisions the LMS updates
drive the coefficients away from the optimum. The error then grows further, and once the eye has closed the
decisions cannot open it again. An equalizer that has converged therefore stops adapting from decisions when its
error power rises, for example while a branch's SNR falls with the old matched-filter taps in service, and keeps its
coefficients for the next swap or the next known symbols. Trained symbols always adapt.

At the decision of slot n, with the error power as it is then (it includes the error of slot n - 1):

.. list-table::
   :header-rows: 1

   * - condition
     - action
   * - hold armed and ``error_power`` of 256 or more
     - a decided symbol does not adapt
   * - tag of slot n with ``taps_swapped`` = 1 or ``relock`` = 1
     - hold disarmed
   * - otherwise, ``error_power`` below 128
     - hold armed

The test for the hold uses the arming as it was before this decision. An ``error_power`` of 256 is a mean square
slicer error of 64 in units of the soft symbol, a slicer SNR of 19 dB. A swap disarms the hold because the new taps
change the noise and the gain, so the equalizer follows the new u from decisions until its error power has fallen
below 128 again. Reset leaves the hold disarmed, and the first decision arms it, since the error power is then zero.

DC removal
----------

The pilot puts a DC term of about one level into u, which changes with the taps in service. The data are zero-mean,
so the equalizer removes the running mean of u before both filters. In slot n

.. math::

   v = u - \lfloor M / 2^{11} \rfloor

   x_0 = \mathrm{sat}_{12}(v)

and M \leftarrow M + v at the end of the slot, in every slot whether locked or not. The mean follows a change of the DC
term with a time constant of 2,048 symbols, and its noise from the data is about 0.07 of a level. Because the same
floor is subtracted and fed back, x has no DC bias in the steady state. The decisions play no part in it, so a closed
eye cannot hold the estimate off, as an error-driven DC term would near a decision boundary.

The mean of the data over a few segments is not always that small. Three segments with a mean of -0.27 level each
leave the running mean 6 units of u below the DC term, which moves every decision by a fifth of the distance to the
decision boundary. The DC trim b removes this remainder from the error. With e and its adaptation of slot n - 2, at
the end of slot n

.. math::

   b \leftarrow \mathrm{sat}_{12}(b + e)

so b has a time constant of 64 symbols. Its range of ±8 units of u (a quarter of a level) covers several times the
noise of the running mean and bounds how far a closed eye can move b.

Feedforward rescale
-------------------

In the slot whose tag has ``taps_swapped`` = 1, which is the first u formed with new matched-filter taps, every
feedforward coefficient is multiplied by r = ``ff_rescale`` >> 4 instead of its LMS update:

.. math::

   f_k \leftarrow \mathrm{sat}_{16}(R(f_k \, r, 10))

The sums of that slot still use the old coefficients. The weight generator holds ``ff_rescale`` steady from before
the swap request until after the swap.

Restart
-------

The first swap after a datapath reset or after a tag with ``relock`` = 1 restarts the coefficients instead of
rescaling them. Before that swap filter A alone, with a unit tap, feeds u, so the eye is closed and what the
coefficients have learned from decisions does not fit the new taps, which put the channel's autocorrelation into u.
In the slot whose tag has ``taps_swapped`` = 1 and a restart pending, every f_k becomes 0 except f_9 = 8,192, and
every c_j and the DC trim become 0, in place of that slot's rescale or LMS update. The sums of that slot still use the
old coefficients. A restart is pending after reset, is set at the end of every slot whose tag has ``relock`` = 1 and
is cleared at the end of every slot whose tag has ``taps_swapped`` = 1 (a slot with both leaves it set). From the unit
main tap the equalizer converges from decisions and from the known symbols, and later swaps rescale a converged
equalizer.

Training
--------

When ``cfg_training_enable`` is 1 and the tag has ``segment_locked`` = 1, the known level K replaces the slicer level
for the feedback and the error:

.. list-table::
   :header-rows: 1

   * - symbol_index
     - condition
     - K
   * - 0 to 3
     - every segment
     - +5, -5, -5, +5
   * - 4 to 514
     - ``field_sync_segment`` = 1
     - +5 or -5 for PN511 chip ``symbol_index`` - 4 (1 gives +5)

The PN511 is that of ATSC A/53 Part 2, section 5.3.2, from ``pn_sequence``. The generator restarts in the slot of
``symbol_index`` 3 and steps in each slot from 4 to 513. PN training is applied only while the indices have run
without a break from index 3 and without a ``relock`` tag, so that a relock in the middle of a field-sync segment
cannot train on a misaligned sequence. The decision of whether a symbol is trained is taken when its tag enters, and
travels with it.

Slot schedule
-------------

Cycles are counted from cycle 0 of slot n, and each step is registered at the end of its cycle. Cycles from 12 on
overlap the next slot, or fall in idle cycles when the next slot starts late. Every step after cycle 11 is timed from
the slot's own cycle 11 and not from the next slot, and every value that a step takes from an earlier slot is
registered long enough before it, so idle cycles between slots never change a result.

.. list-table::
   :header-rows: 1

   * - cycle
     - feedback lanes
     - feedforward filter and slicer
   * - c = 0 to 11
     - read request for word 11 - c of every coefficient memory
     - select f_c and x_c, and e and x_c+2 (or f_c and r), and the step pair in use
   * - c + 1
     -
     - nibble products of f_c x_c and of the update product
   * - c + 2
     -
     - halves of both products
   * - c + 3
     - read data arrives in the wrapper's capture flops, lane registers it with its shifted and inverted operands and
       the step of its update
     - accumulate, update product
   * - c + 4
     - product and updated word
     - shift of the update
   * - c + 5
     - write request of the updated word, partial sums over the lanes
     - rounded update
   * - c + 6
     - accumulate Q - S in carry-save form
     - updated f_c
   * - c + 7
     -
     - saturated f_c
   * - c + 8
     -
     - write f_c
   * - 3
     - restart of the feedback words taken for cycles 4 to 15
     -
   * - 11
     -
     - error for the next slot's feedforward update (that of slot n - 1), DC sum, DC trim and input line
   * - 14
     - decision history takes d of slot n - 1, step magnitudes for the next slot (from e of slot n - 1)
     - Q, and 32 - b into the sum for the next slot
   * - 15
     - adaptation flag for the next slot, multiples of c_1
     -
   * - 17
     - Q added with word 0, the lower 14 bits of Q - S resolved
     -
   * - 18
     -
     - P, and the multiple of c_1 for d of slot n - 1
   * - 19
     -
     - y
   * - 20
     -
     - decision, error, adaptation hold and soft symbol, so ``symbol_strobe`` is high in cycle 21
   * - 21 to 31
     -
     - error power

As Q is taken in cycle 14, the feedforward sum is loaded with 32 - b for the next slot, so Q needs no adder of its
own. The product f_c x_c is formed as two short products with f_c = 256 h + l, where h is signed and 0 <= l < 256,
and the sum adds 8 h x_c + floor(l x_c / 32), which equals floor(f_c x_c / 32). Each half is in turn the sum of two
nibble products, 16 h_1 x_c + h_0 x_c, formed in cycle c + 1 and added in cycle c + 2, because a byte multiply does
not fit in one cycle on the routed chip. The update product is formed on the four nibbles of e (or f_c), the upper
one signed, and its parts are added in pairs and then as halves. The shift and the rounding of the update, the
subtraction and the saturation each take a cycle of their own, so the write of f_c falls in cycle c + 8, before its
next read in cycle c + 12.

The error power of slot n - 1 is complete at the end of its cycle 31, which is no later than cycle 19 of slot n, so
the hold at the decision of slot n sees it whatever the idle cycles between the slots. The words are read from 11
down to 0 so that word 0, which holds tap 1, arrives last. Its multiples then stay valid until the next slot's word 0
replaces them at the end of cycle 27, after the selection for y in cycle 18.

Tap 1 and the loop
------------------

The feedback through tap 1 is the one path that must close within a slot. The lanes add taps 2 to N for symbol n
during slot n, which needs decisions up to d_{n-2} only, and Q - S is registered as P. The multiples of c_1 are
registered before P. The lanes' sum is accumulated as Q - S in carry-save form, the groups of lanes subtracted from
the first word on and Q added with the last, and only its lower 14 bits are resolved in the accumulating cycle, with
their carry kept. P is then taken from one 14-bit adder, so no carry chain on the way to P or y is longer than
14 bits. Slot n starts no earlier than cycle 12 of slot n - 1, so the decision register holds d_{n-1}
from cycle 9 of slot n at the latest. In cycle 18 its code selects one multiple and its sign, which are registered
beside P. In cycle 19 the multiple is subtracted from P and saturated into y, and the slicer forms d_n and e from y in
cycle 20. One subtractor and the saturation are all that lie on the cycle of y, and the subtractor is a carry select
at bit 11.

Feedback lanes
--------------

Lane l (0 to N/12 - 1) serves the taps 12 l - 11 p + 1 + 2 w for word w = 0 to 11, with p = l mod 2, so lane 0 holds
the odd taps 1 to 23, lane 1 the even taps 2 to 24, lane 2 the odd taps 25 to 47 and so on. Coefficient memory m
(instance ``coef_m``, ``sram_2p_256x32``) serves lanes 2m and 2m + 1. Its word w holds

.. list-table::
   :header-rows: 1

   * - bits
     - contents
   * - [31:16]
     - c of tap 24 m + 2 w + 2 (lane 2 m + 1)
   * - [15:0]
     - c of tap 24 m + 2 w + 1 (lane 2 m)

Only words 0 to 11 are used. With an odd number of lanes (108 or 132 taps) the last lane is alone in its memory and
serves the 12 consecutive taps N - 11 to N, tap N - 11 + w in bits [15:0] of word w, while bits [31:16] are written
with zero.
Port A reads one word per cycle and port B writes the updated word back two cycles after its read data arrived. The
next read of a word is requested 12 or more cycles after its first read, which is seven cycles after the write.

A lane multiplies the read coefficient by the level of its decision with shifts, one adder and an inversion. The
shift and the inversion are applied as the read data is registered, so the cycle of the product holds the adder
alone. The step of the update is selected in the same cycle, from the magnitudes loaded a cycle ahead of the
adaptation flag, and the update's adder is a carry select at bit 8. The sum over the lanes is pipelined over two cycles. The sign corrections of the inversions are
counted while the lanes register their products and are added in the first of those cycles. Lane 0 leaves tap 1 out
of the sum.

The decision history holds the fed-back levels d_{n-2} to d_{n-2-N} during slot n. Its newest entry is taken from the
decision register at the end of cycle 14, when the last read of the slot has selected its decisions.

Clear sequence
--------------

After every datapath reset the equalizer writes zero into words 0 to 11 of every coefficient memory, one word per
cycle on port B, and raises ``clear_done`` four cycles after the last write request, when the last write has reached
the macro. Reset sets f_9 to 8,192 and every other feedforward coefficient, the DC sum, the DC trim, the decision
history (to code 0), the errors and the error power to zero, leaves a restart pending, selects the initial steps
and disarms the hold. The slot sequencer starts no slot before ``clear_done``.

Error power
-----------

For every symbol whose delayed tag has ``segment_locked`` = 1 the error power sum A (26 bits) is updated with a
serial square of e:

.. math::

   A \leftarrow A - \lfloor A / 256 \rfloor + e^2

and ``error_power`` = floor(A / 4096), the mean square error in units of u squared averaged over about 256 symbols.
It is zero after reset. The square is formed by shift and add in two 13-bit halves with the carry between them
registered, so no adder in the unit is wider than 13 bits. The leak is added the same way in every idle cycle, and
because a square takes 10 cycles and symbols come a slot apart, the cycle before each start is idle and the start
only loads the operands.

Ports
-----

All signals are on ``core_clk``, and the unit is reset by the datapath reset.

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
   * - ``u``
     - in
     - 12
     - combined matched-filter output of the slot
   * - ``u_segment_locked``, ``u_symbol_index``, ``u_field_sync_segment``, ``u_relock``, ``u_taps_swapped``
     - in
     - 1, 10, 1, 1, 1
     - tag aligned with u
   * - ``ff_rescale``
     - in
     - 16
     - feedforward rescale at a tap swap
   * - ``cfg_ff_step``, ``cfg_fb_step``
     - in
     - 8, 8
     - LMS step shifts, initial [7:4] and tracking [3:0]
   * - ``cfg_adapt_enable``, ``cfg_training_enable``
     - in
     - 1, 1
     - adaptation and training on
   * - ``symbol_strobe``, ``symbol_soft``, ``symbol_sync``
     - out
     - 1, 8, 1
     - soft symbol to the symbol output FIFO
   * - ``error_power``
     - out
     - 16
     - status
   * - ``clear_done``
     - out
     - 1
     - clear sequence finished
   * - ``bist_mode``, ``bist_request``, ``bist_write``, ``bist_address``, ``bist_pattern``, ``bist_expect``,
       ``bist_clear``
     - in
     - 1, 1, 1, 8, 1, 1, 1
     - BIST collar port, common to the coefficient memories
   * - ``bist_fail``
     - out
     - N/24 rounded up
     - BIST result of ``coef_0`` upwards

Verification
------------

The unit check ``tests/unit/equalizer/run.sh`` drives the RTL with the kit's model of the coefficient memory, filled
at random, and compares every soft symbol and the error power seen with it against the model ``model/equalizer.py``.
It runs 120 taps for 16,000 slots and 108 taps, where the last lane is alone in its memory, for 6,000 slots. The
channels have precursors, echoes 40, 90, 100 and 107 symbols late that only the feedback taps can cancel, a pilot
and noise. The runs include unlocked slots, field-sync training, a relock inside a PN511, a first tap swap after it
that restarts the coefficients, a second swap with ``ff_rescale`` at 1.25, a datapath reset with the clear sequence
and irregular idle cycles between slots. Their channels close the eye for long stretches, so both runs hold the
adaptation, and the 120-tap run drives the DC trim to both ends of its range. The 120-tap run uses the reset steps,
and the 108-tap run initial steps of 7 and 9 and tracking steps of 9 and 8. Both pass from the initial to the
tracking steps at the first training after the restart, and back at the datapath reset. A third run, ``old_map``,
plays the 120-tap channel with other symbols and noise for 8,000 slots with 0x08 in both step registers, so that a
step of 8 is used throughout. Each run is repeated with one expected soft symbol changed, and with the soft symbols
of a model with a planted fault, and must fail both times. The fault is a model that keeps the initial steps, and
for ``old_map`` a model that takes an initial step of 0 as a shift of 0.
