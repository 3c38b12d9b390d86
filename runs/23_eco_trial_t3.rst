Trial t3: the flow of commit 4597db6 from detailed route through the ECO
========================================================================

Trial t3 checks the changes made after release 1.0 (commit 4597db6) on a detailed route of the released design. The
detailed route is a run of rc4's ``droute`` stage at 7 threads with commit 4597db6's ``flow/trunk.tcl`` (its figures
equal rc4's: -3.73 ns, -44.23 ns, 0 violations). The ECO ran from a clone of 4597db6 at 6 threads, in a build folder
of its own; the pdn change of the same commit was not run through placement here, only the pdn stage alone on rc4's
scan database, which widened the west VDD strap by 1.88 um to meet its stripe.

Two earlier attempts of this trial (t1 and t2) ran ``flow/eco.tcl`` from the working tree while the script was
being edited, and each stopped at the end of the stage with a Tcl error in lines that had moved: OpenROAD appears to
read the stage script as it runs. Their figures up to that point are in ``runs/21_release_candidate_rc4.rst``. A
stage now runs from a clone of the commit whenever the working tree may change.

The ECO
-------

- 2,155 resized and 720 new cells (rc4: 550; the second delay cell on each of the 170 scan links between clock
  domains), 27 resizes taken back, 15 new cells beyond the bound, largest move 128.7 um; 7,342 nets routed again.
- Guides: after the first incremental global route 20 nets' guides had grown by over 500 um (most
  ``core.noise_a_power[14]``, 886 to 3,110 um). 18 nets got their earlier guides back; 55 nets whose guides had
  grown by 200 um or more had a new or moved pin outside their earlier guides and kept the new ones, and 17 nets
  stayed over 500 um.
- Antenna rounds: 135, 19 and 7 diodes; the fourth round found no violation and ended the loop (rc4: three rounds,
  one net left).
- 0 router violations. On the flow's scaled extraction: setup -3.71 ns, -67.80 ns in all; hold -0.26 ns (the flow
  times func only; rc4: -0.93 and -7.29).
- Routed length against the detailed route: 12 nets over 500 um longer, 11 of them over 1 mm
  (``core.noise_a_power[14]`` 587 to 2,638 um, ``core.cfg_window_threshold[1]`` 701 to 2,481 um, ``net292`` 452
  to 2,184 um): the correlators' statistics and the configuration into the weight generator, across the SRAM rows.

Sign-off subset on the ECO's database
-------------------------------------

``signoff run signoff/kencur_dfe.toml --only routing,antenna,slack,parasitics -D layout=T3/eco -j 6``:

- ``routing``: the Via2 cut short and both Metal5 minimum-area markers at the trunk's pad end are gone (nothing
  fails under their pending row); only ``top_layer`` (the 43 bond pads, a 'tool:' row) is left.
- ``antenna``: no net over the ratio (nothing fails under its pending row).
- ``parasitics``: ``net5172`` still in two pieces at every corner. It is so in t1's detailed route as in rc4's: the
  detailed router gives it, not the ECO.
- ``slack``: setup -3.707 ns on 104 endpoints (``core.weights.branch_a`` to ``core.weights.pair[35]``, through the
  detoured nets); scan-mode hold at the fast corner -0.0108 ns on 2 endpoints, now on the ``D`` pin of the same
  synchronizer's first stage (the crossing delay cell on ``D``), where rc4 missed on ``SCD``: the second delay cell
  on the scan link mended ``SCD``.

What it decided
---------------

The changes at the trunk's pad end and the antenna rounds do what they are for (above). The ECO's incremental
reroute remains the cause of the worst setup: across rc2, rc3, rc4 and t3 the same ECO on equal detailed routes
read -5.16, -4.14, -0.93 and -3.71 ns, as different sets of nets take detours of 1 to 2 mm. Keeping the earlier
guides reaches too few of them, since most have a pin that moved or is new. Next: a guide patch from each moved pin
to the earlier guides, or rerouting only the nets whose pins changed and leaving a net whose cells only gave way on
its old wires with a local repair, judged at the ECO's first global route before any detailed route.
