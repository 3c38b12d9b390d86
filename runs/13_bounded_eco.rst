ECO with sign-off's extraction and bounded moves
================================================

Runs e1 to e3 take run real13's routed database (``runs/09_clean_rebuild.rst``) through the ECO stage on 4 threads,
each from a copy of the repository that was not touched while it ran. e1 had two rounds in one session, e2 is the
stage of commit 751951e (one round), and e3 ran a second round in a session of its own (not committed). Each ECO
database was then judged by ``signoff run signoff/kencur_dfe.toml --only slack,electrical,clocks -D
layout=BUILD/eco``, about 7 minutes on 4 cores.

Changes
-------

.. list-table::
   :header-rows: 1

   * - item
     - before (real13)
     - now
   * - extraction that the ECO repairs on and reports
     - the kit's nominal rules at both corners
     - sign-off's: capacitance times 1.12 at the slow corner and 0.88 at the fast (``eco.cap_factor``)
   * - legalization of resized and new cells
     - unbounded; one cell moved 246.5 um (real14: 296.3 um)
     - within 14 um across and three rows (11.3 um) up or down (``eco.max_move``), with room made by unchanged logic
       cells and resizes taken back where there is none (``doc/floorplan.rst``)
   * - delay cells behind ``scan_en``
     - 2
     - 3
   * - core registers that capture an SPI or sample register, searched through
     - one gate (21 registers)
     - two gates (44 registers), each with at least 1.0 ns of setup left

Results
-------

Sign-off's figures, on its own extraction; slack at the slow corner for setup, electrical misses at the slow corner.

.. list-table::
   :header-rows: 1

   * - item
     - real13
     - e2 (one round, committed)
     - e3 (second round in its own session)
   * - setup, func and bist, ns (endpoints, total)
     - -1.027 (404, -57.46)
     - -1.121 (277, -52.08)
     - -1.126 (152, -23.23)
   * - scan-mode hold, fast corner
     - -0.025 ns, 8 endpoints
     - met (worst hold of all modes +0.038 ns)
     - met (+0.037 ns)
   * - slew / capacitance misses, slow corner
     - 16 / 31
     - 1 / 19
     - 2 / 11
   * - capacitance misses, typical / fast corner
     - 13 and 3 (slew and capacitance, typical) / 3
     - 6 / 1
     - 3 / 2
   * - clock slew and skew (``clocks``)
     - met
     - met
     - met
   * - open clock nets after the stage (``flow/route_opens.py``)
     - none
     - none
     - ``clknet_0_core.acquisition.clock``, after the antenna rounds

The worst setup path is the same in all three: ``core.matched_filter_a.operand_samples[2]`` to ``product_im1[24]``,
whose capturing flop's clock comes 0.7 ns early on the branch that goes round the SRAM rows. Sizing does not reach
it. The remaining capacitance misses are flops of ``core.correlator_a.statistics`` and a fanout buffer beside the
correlator's SRAM collars, which drive 350 to 395 fF at the slow corner; the drive buffers for them found no room
within the bound there (below), and the second round did not remove them either.

Correlation
-----------

The stage's last figures (``eco.log``, "after the repair") read the final extraction scaled as sign-off scales it.

.. list-table::
   :header-rows: 1

   * - run
     - extraction in the stage
     - stage: worst setup / total, ns
     - sign-off: worst setup / total, ns
   * - real13
     - nominal
     - -0.78 / -9.50
     - -1.027 / -57.46
   * - real13's database, read again
     - scaled
     - -1.03 / -57.46
     - -1.027 / -57.46
   * - real14
     - scaled
     - -1.14 / -58.1
     - -1.135 / -58.11
   * - e2
     - scaled
     - -1.12 / -52.08
     - -1.121 / -52.08
   * - e3
     - scaled
     - -1.13 / -23.23
     - -1.126 / -23.23

The stage's hold figure is not sign-off's: it holds the sample and SPI inputs to their earlier scan-mode budgets
(-0.19 ns after e2, +0.04 ns after e3), and it does not time the scan and bist modes, which sign-off does.

Legalization
------------

The legalizer's own failure list named 142 cells without room within the bound in the first pass. Taken back at
once, 116 resizes were lost, 96 of them the datapath reset tree's ``buf_4``. With unchanged logic cells within 20 um
free to give way, and resized cells placed before the new ones, 9 were taken back in e2 and e3. The legalizer's log
names only its first 1,000 failures in a session, which stopped one trial with an unnamed failure; the stage reads
its report file instead.

.. list-table::
   :header-rows: 1

   * - run
     - resized / new cells
     - resizes taken back
     - new cells beyond the bound
     - largest move of a changed cell
     - unchanged cells that gave way (largest move)
   * - real13
     - 153 for setup and 1,495 reset buffers / 37 drive buffers, 186 delay cells, 47 hold buffers, 71 more
     - none
     - unbounded
     - 246.5 um
     - none
   * - e2
     - 1,863 / 663
     - 9
     - 22
     - 85.9 um (``eco_drive_15``, a ``buf_8`` beside a weak driver)
     - 1,126 (18.0 um)
   * - e3, first round
     - 1,863 / 663
     - 9
     - 21
     - 71.6 um (the same buffer)
     - 1,147 (18.0 um)
   * - e3, second round
     - 87 / 7
     - 0
     - 0
     - 26.5 um (a hold buffer)
     - 27 (13.7 um)

Measured on e2's final database against real13's detailed route, 7 of the resized cells moved more than 20 um, the
furthest a reset tree buffer raised to ``buf_4`` (38.1 um), because a cell that had found room could be carried
further by a later pass. The stage now holds such a cell, and starts it again from where the repair put it when a
returning cell needs its place. On the repaired state before legalization (e2's edits), that moved no resized cell
more than 20 um; the 55 new cells that moved more were 38 delay cells (hold buffers and scan delays), 10 drive buffers
and 7 ``buf_4``. This version has run through legalization only, twice, not through routing and sign-off.

The new cells beyond the bound stand beside the correlators' SRAM collars and ``core.correlator_a.statistics``,
where no row has room within four times the bound.

Second round
------------

Run e1 had a second round in the same session: extraction of the first round's wires, drive buffers on the nets that
missed slew or capacitance there, sizing and hold repair, and a second incremental global route. After 40 minutes it
ended with a segmentation fault in that global route, after the second legalization (100 resized and 14 new cells).
In e3 the second round ran in a session of its own (``eco_first.odb`` and its extraction handed over), and routed
309 nets again. On the first round's wires it buffered the 3 nets that missed slew or capacitance there; sign-off found
13 pins over at the slow corner after it. e3's second round cut the failing setup endpoints from 277 to 152, but ``flow/route_opens.py`` found the core clock's
first trunk net open after its two antenna rounds, as in run real9, so e3's database is not usable and the second
round is not committed. e2 took 95 minutes and e3 about 100 (66 for the second session) on a shared machine.
