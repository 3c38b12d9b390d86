Second events close to a handover
=================================

The handover of the acquisition branch (``47_handover.rst``) left four cases open in the design review, each a
second event close to a handover: a timing jump between a handover and the next field sync (H19), a turned hand
back inside the span of the next freeze (H17), a fade of the other antenna soon after the acquisition antenna
returns turned (H18), and a relock during a long fade of the other antenna followed by a fade of the acquisition
antenna (H23). The bench now plays one stream of each, ``handover_jump``, ``turn_freeze``, ``turn_return`` and
``relock_fade``, built by ``model/make_cases.py`` as the stimulus section describes, and judges them on wrong
decisions against the sent levels as the fade runs are judged (verification plan, Second events close to a
handover). Two longer precursor streams at 32 dB, ``precursor_near`` and ``precursor_weak``, join ``make
precursor-check``.

Before the mend
---------------

The four runs fail on the RTL of commit 7236b8c with every symbol matching the model (``make bench-binary`` at
commit 4abaf46, ``+test=NAME``, and the ``relock`` and ``short_fields`` runs of ``signoff run --only
design,bench``). ``handover_jump`` was first 23 segments long; on the mended RTL its relock came too late for a
whole valid segment to follow it, so it runs for 31, and its figures below are from ``signoff run --only
design,bench`` on a tree of the present bench and cases with the RTL and receiver model of commit 7236b8c:

.. code-block:: text

   timing jump at symbol 9037, lock or tag timing again from symbol -1
   wrong decisions: 4609 of 21632 valid symbols, worst segment 759
   check failed: 10 of 26 valid segments with more than 20 wrong decisions, worst 759

.. list-table::
   :header-rows: 1

   * - case
     - before the mend
   * - ``handover_jump``: A faded for good from symbol 400, a skip of two samples two segments later, 31 segments
     - RELOCK_COUNT 1 and a regular ``sym_sync`` throughout, so neither a relock nor a change of the tag timing
       follows the jump; 4,609 of 21,632 valid symbols wrong, 10 of 26 valid segments over the bar of 20, worst
       759, 102 to 759 in each of the ten segments from the one of the jump on, after which the training at the
       field syncs has moved the taps onto the shifted tags (0 to 3 wrong a segment)
   * - ``turn_freeze``: A faded from symbol 300 of the segment before a field sync and back turned, B faded from
       symbol 329 of a field-sync segment a field later
     - lock and carrier lock held; 3,123 of 12,480 valid symbols wrong, 6 of 15 valid segments over the bar,
       worst 746, from the second segment after B's fade starts
   * - ``turn_return``: A faded from symbol 300 and back turned, B faded 25 symbols after A's return
     - ``carrier_locked`` read low at symbol 9,308, segment lock lost at the end of the case (STATUS 0x004c);
       2,308 of 9,152 valid symbols wrong, 5 of 11 valid segments over the bar, worst 727
   * - ``relock_fade``: B faded from symbol 500 for five segments, ``force_relock`` 400 symbols into the fade, A
       faded from symbol 500 after the next field sync
     - RELOCK_COUNT 2, no wrong decision in the first lock's 4,992 valid symbols; after the relock 2,886 of 4,160
       valid symbols wrong, 4 of 5 valid segments over the bar, worst 793

``relock_fade`` needs a stream on which the free first freeze after the relock puts B's window on noise away from
B's path. On the model and the bench, 19 streams with seeds 1 to 10, B's fade from index 250 to 549 and the force
100 to 350 symbols into it kept every valid segment within the bar, among them seed 2 at index 300, the first
choice. The three with the force 400 symbols into a fade from index 500 or 549 (seed 2 at both, seed 9 at 549) left
3,214 to 3,332 of the last five segments' symbols wrong. The case uses seed 2 at index 500.

The ``force_relock`` write is taken in a fixed slot only when it starts at a fixed ADC edge. A first version of the
run let the SPI polls run up to 64 ADC cycles before the write's line, and two polls can take longer than that, so
the write started late by a varying number of cycles: the slot that matched the RTL was 14 slots after the line's
slot at line 20,104 and 12 at line 20,204. With the polls held off for 256 cycles and the write's edge checked, 12
matches at both lines, and a model slot one off makes about 7,700 symbols differ.

The checks are seen to fail and to pass. Besides the four runs above, the same bench passes on streams that the
specification serves: ``turn_freeze`` and ``turn_return`` with A back at its old phase (1 and 0 wrong decisions),
``handover_jump`` without the jump, and ``handover_jump`` without the fade, where the jump relocks 4,081 symbols
after it as in direct mode and the two valid segments after the relock have no wrong decision. A bench built with
the polls held off for only 16 cycles fails ``relock_fade`` on ``force_relock write started at ADC edge 20760, not
20705``, with 5,561 symbols differing from the model.

After the mends
---------------

The RTL of commit f9e7e50 carries the mends of design review H17 to H23 (front-end section: Sync offset, Frame
records; weight-generator section: Turn of the NCO). ``signoff run signoff/kencur_dfe.toml --only design,bench`` at
that commit passes 17 of 17 bench items, and every symbol of the four runs matches the model:

.. list-table::
   :header-rows: 1

   * - case
     - after the mend
   * - ``handover_jump``
     - the field sync after the jump lies off 514 + d and is refused, the segment-sync monitor drops the lock, and
       the chip relocks at symbol 11,977 (RELOCK_COUNT 2), tag timing again from symbol 12,286; 1 wrong decision
       in the 5,824 valid symbols before the jump and 3 in the 4,992 after the relock's point of validity
   * - ``turn_freeze``
     - no freeze is taken within 640 slots of the turned hand back, so no estimate spans the turn; lock and
       carrier lock held, 1 of 12,480 valid symbols wrong beyond the fades' starts
   * - ``turn_return``
     - the hand back to A waits for Q from the 128-slot window of A's returned pilot and turns the NCO by two
       quarter turns; lock and carrier lock held, 1 of 10,816 valid symbols wrong beyond the fades' starts
   * - ``relock_fade``
     - B stays flagged through the forced loss of lock and the relock, the free freeze keeps B's window, delay and
       record, and A's fade is handed over to B with the lock held; 0 of 4,992 and 0 of 4,160 valid symbols wrong
       before and after the relock

The first version of the turn_return mend waited for Q's own averaging, 255 slots after the clear: the hand back
then came late, ``carrier_locked`` read low at symbol 9,308 and one segment held 126 wrong decisions beyond the
fade's start (``signoff run --only design,bench`` at commit 0c9ba54). Q loaded from a 128-slot window sum of the
returned pilot, counted from the slot after the pilot is present again, came within 15 degrees of its settled
angle on 40 returns at 180 degrees at 24 dB, where the 16-slot average at the clear was up to 167 degrees off
(chip model), and is trusted as soon as it is loaded.

Bench build and time
--------------------

The bench's ``initial`` block called ``run_case`` at 31 places, and Verilator copies a task into each caller, so
one C++ file of the testbench held 26.7 MB. With one call site in a loop over each run's case list the bench is
unchanged in what it does, and the generated C++ falls from 30.4 MB to 6.9 MB. ``make bench-binary`` (Verilator
5.046) on a loaded machine:

.. list-table::
   :header-rows: 1

   * - build
     - generated C++
     - wall time
   * - commit 7236b8c
     - 30.4 MB, 26.7 MB in one file
     - 65 min with two jobs, nearly all of it on the one file
   * - commit 4abaf46
     - 6.9 MB, 2.1 MB in the largest file
     - 112 s with one job, 71 s with two

``signoff run --only design,bench -j 1`` builds with its own flags, which split large functions, and still wrote the
27.0 MB file at commit 7236b8c. Its compile of that file was stopped unfinished after 80 min of processor time,
while at commit 4abaf46 the whole bench item, build and twelve runs, took 124 s to 135 s.

The four cases take the twelve runs from 48.1 s to 54.5 s on a machine shared with other jobs, which is about 33 s
on an idle one (verification plan, Testbench runs). ``signoff run --only design,bench -j 1`` took 124 s with its own
build, and passed 15 of 17 bench items, failing ``run/test=relock`` and ``run/test=short_fields`` on the cases above.

Not yet run: the gate-level simulation of the new runs, which sign-off's ``gatesim`` gives only on a routed chip.
