Trial t5: a second ECO round on the first round's extraction
=============================================================

Trial t5 runs ``flow/eco.tcl`` with ``ECO_ROUND=2`` on trial t4's ECO database and extraction
(``runs/24_eco_guide_patch_t4.rst``), from a copy of the working tree after commit ac6fdcb, in a build folder of its
own, at 6 threads. Its ``eco_reroute.txt`` (``route_opens.py --list`` and ``spef_pieces.py --list`` on t4's ECO)
named no open clock net and one net in pieces, ``net5172``. The stage took 51 minutes.

The second round
----------------

The second round reads ``eco.odb`` and ``eco.spef``, scaled as sign-off scales them, and repeats the first round's
repairs without its one-time insertions (the delay cells behind ``scan_en`` and ``spi_cs_n``, the reset tree's
buffers, the lockup latches, and the delay cells on scan links and crossings between clock domains):

- at the start, on t4's extraction: setup -0.74 ns, -6.05 ns in all, as t4 ended;
- ``sg13g2_buf_8`` behind 9 routed nets with slew or capacitance misses, and behind 4 of 317 driven nets on failing
  paths;
- ``net5172``: its driver ``fanout5172`` raised from ``sg13g2_buf_1`` to ``sg13g2_buf_2``;
- ``repair_design`` found 12 slew, 16 fanout and 31 capacitance violations, resized 5 cells and added 39 buffers;
  setup repair resized 43 cells and swapped pins on 17 (-0.829 to -0.538 ns on its estimates); hold repair added 7
  buffers;
- legalization: 46 resized and 61 new cells, largest move 94.9 um, 3 resizes taken back, 7 new cells beyond the
  bound, 441 unchanged cells gave way by at most 18.0 um; 1,131 nets routed again, 3 of them on their earlier
  guides with 3 patches;
- detailed route with 0 violations; antenna rounds placed 27, 6, 2 and 1 diodes, and the fifth check found none.

Figures on the second round's extraction (the flow's own; no sign-off subset was run on t5):

.. list-table::
   :header-rows: 1

   * - figure
     - t4 (one round)
     - t5 (two rounds)
   * - setup, slow corner
     - -0.74 ns, -6.05 ns in all
     - -0.60 ns, -2.18 ns in all
   * - slew, capacitance and fanout misses in the core (the flow's count, pads left out)
     - 41
     - 16
   * - nets in pieces (``spef_pieces.py``)
     - 1 (``net5172``)
     - 0

What it decided
---------------

Raising the driver of a net in pieces mends it: ``net5172`` is whole in the second round's extraction. The second
round halves the setup total and the core's electrical misses, and went into the flow as the stage ``eco2``. Its
worst path is again the BIST address into ``core.matched_filter_b``'s tap bank collar, now through fanout buffers
that the second round's own ``repair_design`` added as ``sg13g2_buf_1``: ``fanout12281`` drives 0.34 pF with a
2.13 ns slew and ``fanout12280`` 0.29 pF with 1.80 ns. The ECO's repairs therefore no longer take
``sg13g2_buf_1`` or ``sg13g2_buf_2`` (``eco.weak_buffers``), tried in trial t6.
