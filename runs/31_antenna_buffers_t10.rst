Trial t10: a buffer beside each gate that the diodes leave over the antenna ratio
=================================================================================

Trial t10 runs the antenna step of commit 00d9fa6 alone on trial t7's second-round database (4 threads): a copy of
``flow/eco.tcl`` with the repairs, the first reroute and the diode rounds left out, so that the new step meets the
one violation that t7 left.

Cause
-----

In trial t7 sign-off read ``eco2_drive_6_net12265`` (the BIST address into the collars) at ratio 366.44 on Metal3
at ``core.correlator_a.g_branch_a.corr_a_span.collar.bist_address_q[4]/D``, limit 200. Five diode rounds each
placed one or two diodes and left the violation. Sign-off's report gives that gate's Metal3 no diode credit,
while another gate of the same net has it: the diodes joined the net away from that gate's piece of Metal3.

Fix
---

After at most three diode rounds (``eco.antenna_diode_rounds``), every pin that ``check_antennas`` still reports
gets an ``sg13g2_buf_8`` beside it, taking that pin alone; the long wire then ends on the buffer's input, whose gate
area is 0.7254 um2 against 0.2262 um2 for a register's data input. The buffer is legalized like the ECO's other new
cells and its nets are routed again.

Result
------

::

   antenna: buffers beside 1 of 1 gates that the diodes left over the ratio
   legalization: 0 resized and 1 new cells, largest move 131.2 um (eco2_antenna_012316), ...
   antenna round: 2 nets routed again
   [INFO ANT-0002] Found 0 net violations.
   router violations 0
   worst slack max -0.56, tns max -0.98 (t7: the same)

The buffer found room only 131 um from the gate, beside the crowded collar rows. What was not run: sign-off's
antenna item on this database; run rc7 carries the step through a whole run.
