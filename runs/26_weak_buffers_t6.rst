Trial t6: the ECO's repairs without sg13g2_buf_1 and buf_2
===========================================================

Trial t6 repeats trial t5 (the second ECO round on trial t4's ECO, ``runs/25_second_eco_round_t5.rst``) with one
change of commit a4a79a4: both rounds' repairs take none of ``eco.weak_buffers`` (``sg13g2_buf_1``,
``sg13g2_buf_2``). Same inputs, same build arrangement, 6 threads.

- ``repair_design`` again resized 5 cells and added 39 buffers in 54 nets; legalization moved the largest new cell
  158.5 um (``max_cap12282``, beyond the bound; t5 94.9 um), 565 unchanged cells gave way, 1,463 nets were routed
  again (t5 1,131), 4 on their earlier guides; 0 router violations; antenna rounds found 19, 3 and 0 violations.
- On the flow's extraction: setup -1.05 ns, -3.21 ns in all (t5 -0.60 and -2.18); core slew, capacitance and fanout
  misses 9 (t5 16); no net in pieces.
- Worst path: the BIST address into ``core.matched_filter_b``'s tap bank collar, as in t5, whose fanout buffers
  ``fanout12281`` and ``fanout12280`` are now ``sg13g2_dlygate4sd3_1``: with the weak buffers barred,
  ``repair_design`` took the delay cell as the smallest buffer. They drive 0.26 pF with slews of 1.62 and 1.67 ns
  and 1.8 ns of delay each.

What it decided
---------------

Barring the weak buffers alone makes the worst path worse. The delay cells are now barred as well while the
electrical and setup repairs run, and freed again for hold repair; trial t7 runs that on the same inputs.
