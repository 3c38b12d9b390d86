Handover of the acquisition branch
==================================

A fade of the acquisition antenna while locked was covered only by short holds: the carrier loop followed the
other pilot against a held reference, the timing loop held and the segment-sync monitor left every sync out, and
the acquisition branch could change only while unlocked. Four streams built as the stimulus section describes (one
path on each antenna, A 1.0 and B 0.8, 30 dB, fields of four, the fade of A two fields after lock) failed on that
design, and the bench runs ``fade_dip``, ``fade_turn``, ``fade_fields`` and ``fade_jump`` now play them. On commit
04c9a0e, with every symbol matching the model, ``signoff run --only bench`` passed 14 of 17 items, and the four
cases failed their checks in the ``fading``, ``single_path`` and ``relock`` runs:

.. list-table::
   :header-rows: 1

   * - case
     - before the handover
     - with it (``.ci/run`` at commit c2bc8d2, and the same at 6e776d3)
   * - ``fade_dip``: B's pilot average dips on data soon after A is flagged
     - A's flag clears twice in the fade, the hold passes A's noise alone, 54 wrong decisions in the segment
       beyond the fade's first 160 symbols
     - 0 wrong beyond them (32 among them)
   * - ``fade_turn``: A returns after two segments at 180 degrees
     - ``carrier_locked`` low, 129 and 736 wrong decisions in the last two valid segments
     - carrier lock held, 0 wrong beyond the fade's start
   * - ``fade_fields``: A out for six fields
     - no swap in the fade, the lock lost at slot 22,508 and acquisition moved to B
     - a swap at each of the three field syncs in the fade, 0 wrong, one acquisition
   * - ``fade_jump``: A lost, a jump of 61 half symbols two segments later, fields of eight
     - the bus never quiet after the jump, 240 to 762 wrong decisions in each of the nine valid segments after it
     - the lock lost within eight segments of the jump, 1 wrong decision before it

Change
------

When the acquisition branch is flagged faded it is handed over to the other branch at the end of that slot, with
the carrier lock kept, and the faded antenna stays flagged until its pilot returns. The segment-sync monitor, the
field-sync detector, the timing loop and the pairing detector then take the new branch's samples projected on h,
and the carrier loop holds its pilot at h. Each branch keeps a frame record, its pilot's direction and gain in the
NCO frame at each accepted freeze, put in service at that estimate's swap, and h is the new branch's record in
service, so the NCO keeps the frame of that branch's taps, turning by whole quarter turns where the branch has
turned since. Acquisition is handed back to a much stronger antenna at a swap. The weight generator gives the front
end its accepted freezes, its estimate swaps and its delays in service, cancels a re-estimation at a turn of the
NCO, and keeps a flagged branch's window, delay, factor and taps at an accepted freeze. The fallback loop and the
holds of the monitor and the timing loop are gone. The units are described in ``doc/units/front_end.rst`` and
``doc/units/weight_generator.rst``.

Three rounds of review worked cases through the chip model (design review H1 to H23). The first found the return
turned by 180 degrees followed by a fade of the other antenna (13,607 wrong symbols against 997 before the handover),
a handover to a much weaker antenna, path offsets between the antennas and slow fades, which the frame records, the
gain, the hand back and the sync offset mend (106, 41 to 44 and 1,188 wrong symbols on those streams). The second
found a turn during a re-estimation, a freeze during a long fade, a record taken while its branch was flagged, and
timing jumps after a handover, mended in the final state (961 to 981, 938 to 956 and 958 wrong symbols against up to
15,080, 10,496 and 9,981). The third found seven cases still open, H17 to H23, each a second event close to a
handover: a turn inside the next freeze's span, a handover in the slot where the returning flag clears, a jump of
one to three samples before the first field sync after a handover, ``fade_weak``'s offset after its hand back, a turn
in the slot that releases a swap, an early hand back, and a relock during a long fade.

Checks run
----------

* Front-end unit check (``tests/unit/front_end/run.py``): 34 checks slot by slot against the model, with the
  weight generator's strobes played from the tags, and the planted models reported. Branch unit check
  (``tests/unit/branches/run.sh``): 11 of 11, with ``frame_turns`` and ``even_window``.
* The acquisition unit alone, synthesized as ``flow/synth.tcl`` does, placed and repaired at the slow corner with
  4 threads: +0.78 ns at 7.286 ns before the second review's fixes and +0.46 ns after the pilot loop's loads were
  moved off the cycle-0 decode, against 0.00 ns for the design before the handover. Cells after synthesis: 90,272
  for the chip at commit c2bc8d2, against 81,687 before the handover; acquisition 16,669 against 8,383.
* The flow through global route on commit 6e776d3 (run rc18p, 4 threads): 55% utilization on a die of
  3,638 x 2,375 um, 0 overflow, setup -0.65 ns (TNS -4.49 ns) and hold -0.03 ns at global route, against -0.62,
  -4.53 and -0.05 on rc16. Its congestion map has the highest usage in the two correlator channels between the SRAM
  rows. On commit c2bc8d2 with the new tree stage and trim (run rc18b, 6 threads) the tree stage gives -0.27 ns (TNS
  -0.86 ns) and hold +0.05 ns, and global route -0.38 ns (TNS -4.10 ns), hold -0.09 ns and 0 overflow.
  ``scripts/clock_skew.tcl`` on rc18b's global route and its slow estimate gives a latest flop of 2.346 ns and a chip
  skew of 0.316 ns, both within their targets, the BIST's flops within 0.121 ns, and five units over 0.20 ns
  (``core.combiner`` 0.311, ``core.acquisition`` 0.301, ``core.equalizer`` 0.257, ``core.matched_filter_b`` 0.213,
  ``core.matched_filter_a`` 0.211 ns), which the third ECO round's trim is there to close.

Not run: detailed routing, the ECO rounds and sign-off of this RTL, the gate-level simulation and the own checks on
a routed chip. The layout of record stays run rc17, of commit 22c0738's RTL.
