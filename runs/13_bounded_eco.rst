ECO with sign-off's extraction and bounded moves
================================================

Runs e1 to e3 take run real13's routed database (``runs/09_clean_rebuild.rst``) through the ECO stage on 4 threads,
each from a copy of the repository that was not touched while it ran. e1 had two rounds in one session, e2 has the
first round alone (the committed stage), and e3 runs the second round in a session of its own.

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

Read with the scaled extraction in OpenROAD, real13's ECO database gives -1.03 ns and -57.46 ns of setup, sign-off's
own figures; with the nominal one the stage had reported -0.78 ns and -9.50 ns.

Legalization
------------

The legalizer's own failure list named 142 cells without room within the bound in the first pass of run e1. Taken
back at once, 116 resizes were lost, 96 of them the datapath reset tree's ``buf_4``. With unchanged logic cells
within 20 um free to give way, and resized cells placed before the new ones, 4 to 9 resizes were taken back in the
trials and runs. The legalizer's log names only its first 1,000 failures in a session, which stopped a trial with
an unnamed failure; the stage now reads its report file instead.

.. list-table::
   :header-rows: 1

   * - run
     - resized / new cells
     - resizes taken back
     - new cells beyond the bound
     - largest move of a changed cell
     - unchanged cells that gave way (largest move)
   * - e2, first round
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

The new cells beyond the bound are drive buffers, hold buffers and ``repair_design``'s wire buffers beside the
correlators' SRAM collars, where no row has room within 56 um.

Second round
------------

Run e1 had a second round in the same session: extraction of the first round's wires, drive buffers on the nets that
missed slew or capacitance there, sizing and hold repair, and a second incremental global route. After 40 minutes it
ended with a segmentation fault in that global route, after the second legalization (100 resized and 14 new cells).
On the first round's wires it read -1.32 ns and -59.9 ns of setup, against -0.97 ns that setup repair had reached on
its estimates, and found 8 nets that missed slew or capacitance.
