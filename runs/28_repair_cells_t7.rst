Trial t7: delay cells kept out of the ECO's electrical and setup repairs
=======================================================================

Trial t7 repeats trial t6 (``runs/26_weak_buffers_t6.rst``) with commit 2bcebef's ``flow/eco.tcl``: besides
``sg13g2_buf_1`` and ``buf_2``, the delay cells are barred while ``repair_design`` and the setup repair run, and freed
again for hold repair. Same inputs as t5 and t6 (trial t4's ECO database and extraction), 6 threads, about an hour;
then ``signoff run signoff/kencur_dfe.toml --only routing,antenna,slack,parasitics,electrical -D layout=T7/eco2 -j 8``.

- ``repair_design`` resized 4 cells and added 33 buffers in 54 nets; hold repair added 7 buffers; legalization:
  45 resized and 55 new cells, largest move 104.0 um; 1,216 nets routed again, one on its earlier guides;
  0 router violations; antenna rounds found 7, 2, 1, 1 and 1 violations, so the loop ended on its count of five.
- ``net5172``'s driver raised to ``sg13g2_buf_2``; no net in pieces in the extraction.
- On the flow's extraction: setup -0.56 ns, -0.98 ns in all; core slew, capacitance and fanout misses 8 in the
  flow's count (t5 16, t6 9).
- Worst path: now in the weight generator, ``core.weights.step[0]`` to ``core.weights.operand_y[15]``, through an
  ``sg13g2_a221oi_1`` that drives 0.09 pF of wire to a repeater with a 1.84 ns slew: the cells of one cone lie on
  both sides of a macro row. The BIST address paths of t5 and t6 no longer lead.

.. list-table:: Second ECO round on trial t4's ECO, the flow's own figures
   :header-rows: 1

   * - trial
     - repairs' cells
     - setup (ns)
     - total (ns)
     - core electrical misses
   * - t5
     - all
     - -0.60
     - -2.18
     - 16
   * - t6
     - no ``buf_1``, ``buf_2``
     - -1.05
     - -3.21
     - 9
   * - t7
     - no ``buf_1``, ``buf_2``, and no delay cells outside hold repair
     - -0.56
     - -0.98
     - 8

Sign-off subset
---------------

- ``slack``: setup -0.55557 ns at the slow corner in func and bist on 4 of 25,723 endpoints, -0.98 ns in all, the
  flow's own figures again; hold met in every mode and corner (+0.030 ns).
- ``electrical``: no slew miss; 5 capacitance misses at the slow corner, worst 336.6 fF at
  ``core.derotator_a.derot_q1[9]`` (limit 300), 1 at typical (run rc5: 22 slew and 15 capacitance misses).
- ``parasitics``: every net whole; ``net5172``, with its driver raised, is extracted in one piece.
- ``routing``: rules clean; only ``top_layer`` (the 43 bond pads, a 'tool:' row).
- ``antenna``: one net, ``eco2_drive_6_net12265``, the BIST address behind a drive buffer of the second round, at
  ratio 366.44 on Metal3 at ``core.correlator_a.g_branch_a.corr_a_span.collar.bist_address_q[4]``; the round's
  antenna loop ended on its count with one violation left, and the diodes that it placed are not credited by
  sign-off. The BIST address into the collars is the net class that the antenna rounds have left over since rc4.

What it decided
---------------

Commit 2bcebef stays in the flow: against t5 it cuts the setup total from -2.18 to -0.98 ns and the core's electrical
misses from 16 to 8; on sign-off, 4 endpoints miss setup, no slew misses, and no net is in pieces. The BIST address
nets into the collars still need an antenna cure that sign-off credits (a buffer beside the far gate, or the diode
joined below Metal3). What is left of setup is the weight generator's placement across a macro row, which no ECO
round mends; it is the next change to make before placement, followed by a clean run with the second ECO round.
