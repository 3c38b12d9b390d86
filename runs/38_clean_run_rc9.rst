Run rc9: commit d1c0a3c from an empty build folder, stopped before sign-off
==========================================================================

Run rc9 is a fresh clone of commit 814b64d in a folder of its own under ``/var/cache`` with an empty build folder,
started with ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=10``. The stages up to the detailed route ran at 814b64d
and gave the same files as run rc8 (``droute.odb`` is byte for byte rc8's, MD5 b9cd67d9). The first ECO round ran
at 814b64d, whose ECO code is 8f5c7ed's (the drive buffer beside a raise that the legalization takes back). The
clone was brought to d1c0a3c while the first round ran; that commit changes only ``flow/eco.tcl`` and the ``eco``
section of ``flow/settings.json`` (the second round's setup margin, 0.35 ns), and the first round's margin stays
0.1 ns. The second round ran at d1c0a3c.

How it stopped
--------------

After the finishing stage, ``make signoff`` calls ``make views``, a make of its own. That make compared the
first ECO round's inputs again, found ``flow/eco.tcl`` changed since the round had run, and began the round
anew, overwriting its log. The run was stopped there, 21:51, with ``eco.odb``, ``eco2.odb`` and ``final.odb``
intact, and without the whole sign-off or the own checks. Bringing a clone forward in the middle of a run is
therefore sound only for stages that have not yet been made once: every later make in the same target
compares the inputs again. Sign-off's routing, antenna, slack, parasitics and electrical items ran on its
``eco2`` (``-D layout=RC9/flow/eco2 -j 4``).

Flow
----

- Synthesis to the detailed route: as rc8 (placement -0.06 ns, clock tree -0.18 ns, global route -1.45 ns,
  detailed route -1.29 ns, -18.77 ns in all); 54 minutes.
- ECO round 1 (814b64d, about 68 minutes beside two trials): from -1.82 ns to -0.14 ns, -0.43 ns in all, hold
  -0.21 ns on its own extraction. Its log was overwritten by the stopped second make; these figures were read
  before that.
- ECO round 2 (d1c0a3c, 49 minutes): 304 endpoints under 0.35 ns, 215 cells raised and 102 pin swaps, the
  repair ending at +0.075 ns on the flow's view (5 endpoints short of the margin); 16 SRAM inputs behind a delay
  cell; 222 resized and 55 new cells legalized, largest move 109.9 um; 1,583 nets routed again; then -0.66 ns,
  -2.13 ns in all, hold +0.02 ns on its own extraction.

Sign-off items on ``eco2``
--------------------------

- ``slack``: setup -0.66325 ns at the slow corner in func and bist on 6 of 25,709 endpoints (-2.126 ns in all),
  worst ``core.weights.step[0]`` to ``core.weights.operand_x[15]``; typical +2.320, fast +3.991. Hold met: +0.0455
  ns at fast, +0.1137 typical, +0.1786 slow.
- ``electrical``: no slew, capacitance or fanout miss in any mode or corner. The miss of rc8 (``fanout5965/X``)
  is gone on a whole run; the item failed only on its stale pending row.
- ``routing``: 0 opens, 0 shorts, 0 rule violations; ``top_layer`` counts the 43 bond pads (the 'tool:' row).
- ``antenna`` and ``parasitics`` pass.

Cause of the setup miss
-----------------------

The worst path runs from ``fanout5026`` (``sg13g2_buf_16`` at y = 1157 um, in the band below the SRAM rows)
through 0.55 pF of routed wire and 0.87 ns into ``core.weights.c1734`` at y = 1523 um, and from
``core.weights.c1736`` (``sg13g2_a221oi_1``, the kit's only size, at y = 1512 um) through 0.09 pF and 1.19 ns
down to ``wire1036`` at y = 1198 um. Both gates sit above the tap bank and lag store rows, at x = 1176 to
1185 um, in the gap between the two correlator channels. On rc8's placement 333 cells stood in that gap at the
channels' height: 184 of ``core.weights``, 59 fanout buffers and 86 correlator cells. The channel regions of the
floorplan ended at their macros' edges, so the gap was the one free strip between them, and global placement
filled it with logic of the unit below the rows. The nets between those cells and the rest of the unit must
cross the rows through the 40 um gap, and their routes change with every reroute: after round 1 the worst path
through ``c1736`` met with 0.00 ns, its output switching at 5.32 ns through another input; after round 2 the
input from ``fanout5026`` brought it to 5.96 ns. The same strip holds the 40 ``core.weights`` flops that spread the unit's
clock tree over both sides of the rows (``runs/37_gate_zones_t17.rst``), and rc8's worst path at the global route
(``core.weights.step[0]`` to ``operand_y[15]``) ran through it too.

What it decided
---------------

- The drive buffer beside a taken-back raise (8f5c7ed) holds on a whole run: no electrical miss.
- A larger second-round margin alone does not close setup: trial t15 reached +0.130 ns, rc9 -0.663 ns, on nets
  that cross the SRAM rows. The cause lies at the floorplan. Each of the two facing correlator channel regions
  now reaches to the middle of the gap between them (``flow/floorplan.tcl``), and trial t19 places the chip with
  it (``runs/39_channel_gap_t19.rst``).
- The next whole run starts from an empty build folder at one commit and is not brought forward.
