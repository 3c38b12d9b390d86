Release run 1.0
===============

The release run checked release 1.0, commit 9f038a2 (tag ``v1.0``), on a clean checkout of that commit, with its
build folder linked to run rc4's (``runs/21_release_candidate_rc4.rst``: commit df14509 from an empty build folder;
9f038a2 differs from df14509 only in ``runs/signoff.csv`` and the runs table):

::

   signoff run signoff/kencur_dfe.toml --release -j 8 --out build/signoff/release

It took 38 minutes. Verdict: **SIGNOFF FAIL**, 21 checks passed; failed routing, antenna, drc, parasitics, slack,
clocks, electrical and goals; not applicable lock (no lock beside a clean checkout), frozen, rebuilt, levels and
faults. At the release's bars the pending list does not hold, so the four checks that rc4's own run left open
(slack, clocks, electrical, goals) fail here.

Against rc4's own sign-off run
------------------------------

Every check but two gave the same verdict and the same items as rc4's ``signoff run -j 14`` on the same build:

- ``record`` passes here, 20 of 20 figures within 2% of ``runs/signoff.csv`` (rc4's own run failed it: the file
  then held run real13's figures, and later lacked the peak window's two bench figures).
- ``drc`` finds one marker here (TM2.b at (335.00, 883.94) um) where rc4's run found three (the same TM2.b and two
  M5.d at the core clock trunk's pad end). The release leaves out the kit's extra rules on a design of over 10,000
  cells, as its note says. The routing check still finds the trunk's two Metal5 minimum-area markers and its Via2
  cut short.

Every figure of the release run equals rc4's except ``drc_violations`` (1 against 3) and the RTL simulation time.
The README's targets table and ``doc/release_notes.rst`` give these figures.

.. list-table::
   :header-rows: 1

   * - check
     - release run
     - rc4's sign-off run
   * - slack
     - fail: setup -0.926 ns (func and bist, slow), scan hold -0.012 ns
     - open, the same figures
   * - electrical
     - fail: 32 slew and 21 capacitance misses at the slow corner
     - open, the same
   * - clocks
     - fail: scan-mode port register skew 1.323 ns (1.2)
     - open, the same
   * - goals
     - fail: die 8,130,930 um2 (7,450,000)
     - open, the same
   * - routing
     - fail: Via2 cut short and two Metal5 minimum-area markers at the trunk's pad end; ``top_layer`` (43 bond pads)
     - fail, the same
   * - antenna
     - fail: net11816 at ratio 211.37 (200)
     - fail, the same
   * - parasitics
     - fail: ``net5172`` in two pieces at every corner
     - fail, the same
   * - drc
     - fail: TM2.b, 1 marker
     - fail: TM2.b and M5.d, 3 markers
   * - record
     - pass
     - fail
