Carry chains cut in the RTL
===========================

Run real15 (commit 2be3ea5) read -1.07/-227.2 ns at global route, with hold +0.04 ns and no overflow. Its
database and slow-corner parasitics were read again in OpenSTA and the worst path to each failing endpoint listed
with its start point and the number of cells on it. That session read -0.94/-77.8 ns on 319 endpoints (the stage's
own figure comes from its parasitic estimate in the same session). Grouped by unit and cause:

.. list-table::
   :header-rows: 1

   * - unit, start -> end
     - worst (ns)
     - endpoints
     - cells
     - cause
   * - register file, ``read_address_held -> read_data``
     - -0.94
     - 2
     - 10-12
     - address decode driven across the chip, a ``buf_1`` at 0.30 pF and 1.9 ns slew
   * - BIST, ``bist_en_synchronizer -> bist_fail, bist_fail_map, bist_done``
     - -0.64
     - 12
     - 8-9
     - load enable decoded from the state, a ``nor2_1`` at 0.29 pF and a hold delay cell
   * - feedforward update, ``operand_b -> update_low``, ``shift_3 -> update``, ``update -> result``
     - -0.56
     - 26
     - 27-39
     - byte multiply, shift and rounding adder, subtraction and saturation in one cycle each
   * - feedback lanes, ``update_decision -> write_data``, ``compute_decision -> product``
     - -0.51
     - 101
     - 15-46
     - decision select ahead of a 17- or 19-bit adder, the word select driven to every lane
   * - matched filters, ``operand_samples -> high_*, low_*``, ``terms_first -> accumulator``
     - -0.51
     - 45
     - 27-41
     - 8 x 10 multiply, three-operand 31-bit accumulator
   * - error power, ``sum, multiplicand -> square``
     - -0.48
     - 7
     - 34-36
     - 26-bit adders
   * - feedback sum and slicer, ``group -> sum``, ``sum -> total``, ``partial -> total``
     - -0.44
     - 25
     - 34-41
     - 27-bit accumulation, 28-bit subtraction and saturation
   * - acquisition, ``tag_symbol_index -> segment_sync.averages``
     - -0.43
     - 17
     - 33-39
     - symbol decode, leak subtraction and addition in series
   * - derotators, ``select_i1, trig_magnitude -> product``, ``product_subtract -> real_sum``
     - -0.42
     - 16
     - 29-44
     - operand select and the NCO's distant output ahead of the multiply
   * - weight generator, ``operand_y -> product_*``, ``state -> pair``
     - -0.40
     - 51
     - 17-50
     - multiply, and state decode driven over the pair register
   * - feedforward filter, ``input_1 -> term_low, term_high``
     - -0.45
     - 7
     - 28-34
     - byte multiply

The other 10 endpoints are configuration and sample paths into the correlators and the feedforward DC sum (down to
-0.29 ns). Every path
also carries 0.2 to 0.5 ns of clock skew, its launch clock arriving later than its capture clock. The
adders come out as carry chains of about two cells a bit at 0.1 to 0.25 ns a cell, and in cc2 below a two-operand
31-bit accumulator still missed by 0.36 ns.

Changes
-------

Logic depth was cut in the RTL. The symbol-level output is unchanged: ``make units`` and the bench
(``signoff run signoff/kencur_dfe.toml --only lock,design,bench``) pass on every commit below, and the unit
documents give the new cycle timing.

- Register file: the address is decoded into a registered one-hot select, and the data are taken through an
  and-or one cycle later. A read now answers within 45 ns of its eighth rising edge, well inside the turnaround.
- BIST: the last drain cycle is registered a cycle ahead, so the results' load waits for the pin alone.
- Feedforward filter: both products are formed on nibbles and summed in a stage of their own. The update's shift,
  rounding, subtraction and saturation take a cycle each, so f_c is written in cycle c + 8 and Q is taken in
  cycle 14.
- Lanes: the shift and inversion of the product and the step of the update are registered with the read data, and
  the update's adder is a carry select at bit 8. The step magnitudes are loaded a cycle ahead of the adaptation
  flag.
- Feedback sum and slicer: Q - S is accumulated in carry-save form, Q added with the last word, and only the lower
  14 bits resolved each cycle, so P takes a 14-bit adder. y takes a carry select at bit 11. Tap 1 stays on the one
  cycle of y.
- Matched filters: tap products on nibbles, the two taps of a word summed ahead of the accumulator, and the
  accumulator in halves with the carry registered. ``mf_out`` changes in cycle 9 of the next slot instead of 7, still
  before the combiner's cycle 10.
- Error power: the square in 13-bit halves with the carry registered, and the leak formed in the idle cycle before
  each start.
- Derotators: operand and NCO output registered ahead of the multiply, the schedule one cycle later.
- Segment-sync monitor: symbol flags and the leaked average registered a cycle ahead, negations as carries.

Results
-------

Each run went from synthesis to global route (``make groute``, 4 threads).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - cells after synthesis
     - placed WNS / TNS (ns)
     - clock tree WNS / TNS (ns)
     - global route WNS / TNS (ns)
     - hold at global route (ns)
   * - real15
     - 2be3ea5
     -
     - 69,184
     - -0.09 / -0.54
     - -0.23 / -0.62
     - -1.07 / -227.2
     - +0.04
   * - cc1
     - 1708679
     - register read, lanes, feedforward update, error power
     - 70,490
     - -0.05 / -0.48
     - -0.00 / -0.00
     - -2.87 / -149.8
     - -0.12
   * - cc2
     - 4b29f24
     - cc1 with feedback sum, matched filters, derotators, segment sync, feedforward products
     - 74,253
     - -0.06 / -0.20
     - 0.00 / 0.00
     - -1.70 / -149.4
     - -0.20
   * - cc3
     - fa875cd
     - cc2 with BIST load, carry selects, accumulator halves, idle leak, and the merged weight generator
     - 74,625
     - -0.06 / -0.33
     - -0.18 / -0.47
     - -1.74 / -99.8
     - -0.03

Read again in OpenSTA as above, cc3 fails on 129 endpoints at -1.56/-28.3 ns (real15: 319 at -0.94/-77.8). The
worst paths have left the arithmetic and lie in the weight generator's control, 19 to 22 cells through wires::

  -1.56  core.weights.state -> core.weights.pair                                   19 endpoints
  -1.29  core.weights.step -> core.weights.operand_y                                5
  -0.95  core.weights.step -> core.weights.operand_x                                6
  -0.54  core.weights.operand_y -> core.weights.product_high                        5
  -0.47  core.derotator_a.derot_i1 -> core.correlator_a.store.store_word            5
  -0.39  core.equalizer.feedforward.control -> core.equalizer.feedback.lower        2
  -0.39  core.equalizer.feedforward.input_1 -> core.equalizer.feedforward.term_part_2

The weight generator's path in cc1 is an ``a22oi_1`` driving 0.27 pF with a 3.5 ns slew, left so by the repair, and
it moved from -0.32 ns in real15 to -2.65 ns in cc1 without a change to that unit. The nibble products of the
feedforward filter still miss by up to 0.39 ns, nearly all of it in the fan-out of ``input_1`` to the four
multipliers. The feedback sum's ``last`` select, decoded from the slot's word count, misses by 0.39 ns.

Area
----

The stages add 1,243 flops. Synthesis grows from 69,184 to 74,625 cells, 1,900 of them in the equalizer and 1,700 in
each matched filter, whose nibble products cost most. The synthesized area grows by 101,000 um\ :sup:`2` (3.5%).
Hold at global route reads -0.03 ns in cc3 against +0.04 ns in real15, and the hold repair of cc1 ran 14 minutes
(real15: 21 s).

Not run
-------

Detailed routing, the ECO and sign-off were not run on these commits. The weight generator, the sync correlator's
store and statistics and the configuration paths into the correlators' port address were not changed.
