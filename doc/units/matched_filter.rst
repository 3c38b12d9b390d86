Matched filters and branch combiner
===================================

Each branch has a ``matched_filter`` that correlates the branch's derotated samples with a set of 24 complex taps at
half-symbol spacing. The weight generator loads the taps with the conjugate of the branch's channel estimate, so the
paths of both branches add in phase. Only the real part of the filter output is formed, because the combiner and the
equalizer use only the real part. Each filter output passes a ``branch_delay`` line, which delays it by D_b slots so
that the two branches' windows, each placed on its own paths, deliver the same symbol. The ``branch_combiner`` adds
the two delayed outputs and passes the sum u to the equalizer.

Formats
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - derotated sample x
     - 10-bit two's complement I and Q
   * - tap weight w
     - 16-bit two's complement real and imaginary part, 4,096 is a gain of 1
   * - product half
     - 18-bit two's complement
   * - real part of a tap's product
     - 27-bit two's complement
   * - accumulator
     - 31-bit two's complement
   * - ``mf_out``
     - 14-bit two's complement, two steps are one step of u
   * - u
     - 12-bit two's complement, 32 is one symbol level

A weight of 4,096 passes a sample to u with a gain of 1, so a single tap of 4,096 in one filter makes u equal to the
sample at that tap.

Filter output
-------------

The history of slot n holds the 24 latest samples, H[0] the oldest and H[23] sample 1 of slot n. Tap t meets H[t],
so tap 0 meets the oldest sample and tap 23 the newest. The filter output of slot n is

.. math::

   a_n = \sum_{t=0}^{23} \left( \mathrm{Re}\, w[t] \cdot \mathrm{Re}\, H[t] - \mathrm{Im}\, w[t] \cdot \mathrm{Im}\, H[t]
   \right)

   \mathtt{mf\_out} = \mathrm{sat}_{14}\left( \lfloor (a_n + 1024) / 2^{11} \rfloor \right)

where sat clamps to the range of the given width. The sum never leaves 31 bits. The history is zero after reset.

Tap bank
--------

The taps are held in ``sram_1p_64x64`` (instance ``taps_a`` or ``taps_b``, after the ``BRANCH`` parameter) as two
banks of 12 words. Bank 0 is words 0 to 11 and bank 1 is words 32 to 43. Word k of a bank holds taps 2k and 2k+1.

.. list-table::
   :header-rows: 1

   * - bits
     - contents
   * - [63:48]
     - Re w[2k]
   * - [47:32]
     - Im w[2k]
   * - [31:16]
     - Re w[2k+1]
   * - [15:0]
     - Im w[2k+1]

One bank is in service and is read in every slot. The other is idle and takes the weight generator's writes.
``tap_bank_active`` tells which bank is in service.

Slot schedule
-------------

The filter reads the bank in service in cycles 0 to 11 of every slot, word 11 first and word 0 last, so the taps of
the newest samples arrive first. A word read in cycle k returns in cycle k+3, which for the last words falls into
the next slot or into idle cycles. The history is a ring of 12 sample pairs that presents one pair per cycle in the
same order. The slot's own pair is registered at the end of cycle 0, because the front end's outputs change when
the next slot starts.

.. list-table::
   :header-rows: 1

   * - cycle of slot n
     - step
   * - k = 0 to 11
     - read word 11-k of the bank in service
   * - 3
     - word 11 arrives and meets the slot's own pair, which also replaces the oldest pair of the ring
   * - 4 to 14
     - words 10 to 0 arrive and meet the ring's pairs from newest to oldest, the ring turning by one pair a cycle
   * - k+3
     - the word read in cycle k and its sample pair are registered beside the multipliers
   * - k+4
     - the nibble products of the four products Re w Re x and Im w Im x of that word are registered
   * - k+5
     - the halves of the four products are registered
   * - k+6
     - the real parts of the word's two tap products are registered
   * - k+7
     - the sum of the two real parts is registered
   * - k+8
     - the sum is added to the accumulator, which that of word 11 loads
   * - 20
     - ``mf_out`` and ``taps_swapped`` take the result of slot n at the end of the cycle

The operands have a register stage of their own because the read data comes from the capture flops at the memory's pins,
too far from the multipliers for the multiply to follow in the same cycle. A 16 x 10 multiply does not fit in one cycle
either, so each product w x is formed as 256 w_h x + w_l x, where w_h = floor(w / 256) is signed and 0 <= w_l < 256.
On the routed chip an 8 x 10 multiply does not fit in one cycle either, so each half is in turn formed from the
products of its two nibbles (the upper nibble of w_h signed), which are registered and added in the next cycle. The
cycle after the halves forms Re w Re x - Im w Im x of each tap, and the two taps of a word are added in a cycle of
their own ahead of the accumulator. The accumulator is kept as a lower half of 16 bits and an upper half of 15 bits
with the carry between them registered, and the output stage adds the last carry as it rounds.

The next slot starts at cycle 12 at the earliest, so its cycle 3 is never before cycle 15 of slot n and the ring is
never asked to do two things at once. ``mf_out`` of slot n is therefore valid from cycle 9 of slot n+1 at the latest
(cycle 21 of slot n) to the end of cycle 8 of slot n+2, and the combiner reads it in cycle 11 of slot n+1.

The ring body and its last pair run on clocks gated by ``clock_gate``, open only in the cycles in which they move,
so the 480 history flops need no hold multiplexers. Word 11 leaves the body still and loads only the last pair.

Writes
------

``tap_write_ready`` is high in every cycle outside a slot once the clear sequence is done. A write takes place in a
cycle in which ``tap_write_valid`` and ``tap_write_ready`` are both high, and the written word is read back by any
read from the next cycle on. The filter does not check the address, so the weight generator must write only the
idle bank. Because reads take place only in slot cycles and writes only outside them, a write never meets a read on
the memory port.

Bank swap
---------

The swap takes place in cycle 0 of a slot in which ``tap_swap_request`` is high and the slot's tag has
``segment_locked`` = 1 and ``symbol_index`` = 0. The filter changes the bank in service before the slot's first read,
so every tap of that slot's output comes from the new bank. ``tap_bank_active`` changes at the end of cycle 0 and
``tap_swap_done`` is high for one cycle in cycle 1. The output of that slot carries ``taps_swapped`` = 1. Each filter
has its own request, and its ``symbol_index`` input is the slot's index less the filter's swap point, so the two
filters swap in slots that depend on their delays (see the weight generator's tap writes and swap).

Clear sequence
--------------

After a datapath reset each filter writes both banks, words 0 to 11 and then 32 to 43, one word a cycle. In filter B
every word is zero. In filter A every word is zero except the one that holds tap ``cfg_window_lead``, which is the
reference lag P of the window. That tap is 4,096 + 0j, in the upper half of word ``cfg_window_lead`` / 2 for an even
lead and in the lower half for an odd one. A lead of 24 or more lies outside the window and leaves both banks zero.
Branch B stays out of u until its first estimate because its carrier phase is arbitrary: the carrier loop locks on
branch A, and a unit tap in both filters can make the branches cancel. After ``rst_n`` the sequence ends
before the host can write any register, so it uses the reset value 8 of ``cfg_window_lead``, and after a core soft
reset the value then in force. ``clear_done`` rises in the cycle after
the last write and stays high until the next reset. Bank 0 is in service after the clear. The sample port stays
closed until ``clear_done``, so no slot runs during the sequence.

Tap read port
-------------

The weight generator needs the taps in service to work out the gain of the old taps on a new estimate. It takes them
from the filter's own reads. ``tap_read_data`` is the memory's read data, and ``tap_read_valid`` is high in the cycle
in which that data is the bank word ``tap_read_word`` of the bank in service. Every word of the bank passes once per
slot.

Delay lines
-----------

Each ``branch_delay`` is a line of 32 stages of 14 bits in flops, clocked through one ``clock_gate`` that is open only
in cycle 11 of a slot, when the line takes the filter output of the previous slot. Its output is the filter output
itself for D = 0 and stage D-1 for D from 1 to 32, so it carries the filter output of D slots before.
D = ``delay_a`` or ``delay_b`` of the weight generator, 16 after reset. The selected value is registered in every
cycle, and the combiner takes the value registered in cycle 10, when the filter output has held since cycle 9 and
the line and D since cycle 7. Every stage and the output register are zero after reset.

Branch combiner
---------------

The filter output of slot n carries the symbol whose on-time sample meets window tap ``cfg_window_lead`` - o_b, the
reference lag. For a window at offset 0 the newest pair sits at taps 22 and 23, so that symbol's pair came
(22 - ``cfg_window_lead``) / 2 slots before slot n, and o_b/2 slots more for an offset o_b. The delay line adds
D_b = 16 - o_b/2, so both delayed outputs of slot n carry the symbol of D = (22 - ``cfg_window_lead``) / 2 + 16 slots
before slot n, and the combiner delays the tag by D slots more than the filter output. At the end of cycle 11 of
slot n+1 it registers

.. math::

   u = \mathrm{sat}_{12}\left( \lfloor (d_A + d_B + 1) / 2 \rfloor \right)

where d_A and d_B are the delayed filter outputs, with the tag of slot n - D and the weight generator's
``taps_switched``, and presents them to the equalizer during slot n+2.

While exactly one of the front end's flags ``faded_a`` and ``faded_b`` is set in slot n+1, the faded branch is
dropped and the other one, branch k, passes alone, multiplied by its factor F_k (``factor_a`` or ``factor_b`` of the
weight generator, N / N_k in unsigned Q4.6, see the weight generator's Branch factors):

.. math::

   u = \mathrm{sat}_{12}\left( \lfloor (d_k F_k + 64) / 128 \rfloor \right)

The taps scale the combined gain, not each branch's, to one symbol level, so a branch alone carries only its share
N_k / N of it, about half with equal SNR. The factor restores the nominal level, and the equalizer's slicer levels
stay valid through the fade. The product is registered at the end of cycle 10 on one 14 x 11 bit multiplier, and u
at the end of cycle 11. With both flags set, or neither, u is the sum above, except during the weight generator's
hold after a fade (see its Hold after a fade). ``hold_a`` then drops branch B and ``hold_b`` branch A, in the same way
as a fade flag, while neither fade flag is set. Each dropped-branch flag is the OR of the fade flag and the hold term
ahead of the combiner's register, so the hold adds no flop here. The factors change only at a swap's
end, with the delays. The tag fields passed on are
``segment_locked``, ``symbol_index``, ``field_sync_segment`` and ``relock``. They wait in a line of 28 slots, so D
runs from 16 at a lead of 22 to 27 at a lead of 0, which is 23 at the reset value 8.

``cfg_window_lead`` must be even, from 0 to 22. An odd lead puts the reference tap on sample 1 of a pair, so the
filter output falls half a symbol after the symbol that the tag names, and the equalizer cannot use it. The combiner
then uses D = (23 - ``cfg_window_lead``) / 2 + 16. A lead above 22 gives D = 16.

``taps_swapped`` is not delayed, because it marks the first u formed with new taps in both branches rather than a
symbol.

Ports
-----

All signals are on ``core_clk``, and both units are reset by the datapath reset.

.. list-table:: ``matched_filter``
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``slot_start``, ``slot_active``, ``slot_cycle``
     - in
     - 1, 1, 4
     - symbol slot timing
   * - ``test_enable``
     - in
     - 1
     - opens the ring clock gates in scan
   * - ``derot_i0``, ``derot_q0``, ``derot_i1``, ``derot_q1``
     - in
     - 10 each
     - the slot's pair of the branch, sample 0 first
   * - ``segment_locked``, ``symbol_index``
     - in
     - 1, 10
     - lock of the slot, the slot's symbol index less the filter's swap point
   * - ``cfg_window_lead``
     - in
     - 5
     - tap of the unit weight in filter A's clear sequence
   * - ``tap_write_valid``, ``tap_write_address``, ``tap_write_data``
     - in
     - 1, 6, 64
     - tap write from the weight generator
   * - ``tap_write_ready``
     - out
     - 1
     - a write can take place in this cycle
   * - ``tap_bank_active``
     - out
     - 1
     - bank in service
   * - ``tap_swap_request``
     - in
     - 1
     - swap at the next segment boundary
   * - ``tap_swap_done``
     - out
     - 1
     - one-cycle pulse after a swap
   * - ``tap_read_valid``, ``tap_read_word``, ``tap_read_data``
     - out
     - 1, 4, 64
     - tap words of the bank in service as they are read
   * - ``mf_out``, ``taps_swapped``
     - out
     - 14, 1
     - filter output of the previous slot, first output with new taps
   * - ``clear_done``
     - out
     - 1
     - clear sequence finished
   * - ``taps_bist_*``
     - in, out
     -
     - BIST collar port of the tap memory, driven by ``memory_bist``

.. list-table:: ``branch_combiner``
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``slot_active``, ``slot_cycle``
     - in
     - 1, 4
     - symbol slot timing
   * - ``cfg_window_lead``
     - in
     - 5
     - reference tap of the window, sets the tag delay
   * - ``segment_locked``, ``symbol_index``, ``field_sync_segment``, ``relock``
     - in
     - 1, 10, 1, 1
     - tag of the slot from the front end
   * - ``mf_a_out``, ``mf_b_out``, ``taps_swapped``
     - in
     - 14, 14, 1
     - delayed filter outputs, first output with new taps
   * - ``faded_a``, ``faded_b``
     - in
     - 1, 1
     - fade flags of the slot from the front end
   * - ``hold_a``, ``hold_b``
     - in
     - 1, 1
     - branch A or branch B passes alone while no fade flag is set, from the weight generator
   * - ``factor_a``, ``factor_b``
     - in
     - 10, 10
     - branch factors of the taps in service, unsigned Q4.6
   * - ``u``
     - out
     - 12
     - combined output
   * - ``u_segment_locked``, ``u_symbol_index``, ``u_field_sync_segment``, ``u_relock``, ``u_taps_swapped``
     - out
     - 1, 10, 1, 1, 1
     - tag aligned with u

.. list-table:: ``branch_delay``
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``slot_active``, ``slot_cycle``
     - in
     - 1, 4
     - symbol slot timing
   * - ``test_enable``
     - in
     - 1
     - opens the clock gate in scan
   * - ``filter_out``
     - in
     - 14
     - filter output
   * - ``delay``
     - in
     - 6
     - delay D in slots, 0 to 32
   * - ``delayed``
     - out
     - 14
     - filter output of D slots before
