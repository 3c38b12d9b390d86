Fade, echo and adaptation mends, trial t31 and run rc16
=======================================================

The mended design of run rc15 still failed three cases at its pins. A fade of the acquisition antenna while locked
dropped the lock and relocked on the other antenna a field later, field syncs were missed under an echo on the
acquisition branch, and on precursor channels the equalizer's LMS stayed far from what its own taps allow. The
mends are in the model, the RTL and the specification, with rows F1 to F12 and E1 to E3 of
``doc/design_review.rst``:

- the field-sync detector loads its tracker on any passing recurrence check and scores the tracked chips, so a
  field sync is declared with about 13% of the PN511 chips wrong (no flop added);
- while locked, a branch whose pilot falls below an eighth of its held reference is flagged as faded; the carrier
  loop then follows the other branch's pilot against its reference, so the NCO keeps the frame of the taps in
  service, the timing loop holds, the segment-sync monitor skips the syncs and field syncs are refused;
- the weight generator forms each branch's factor N / N_b with the estimate, and while one branch is faded the
  combiner passes the other alone at its factor;
- the equalizer adapts with initial steps (8) up to the first PN511 trained after a restart and tracking steps (10)
  after it, both in FF_STEP and FB_STEP (reset values 0x008A).

Model figures
-------------

Each figure is the slot-level model's, which matches the RTL bit for bit on every bench case.

.. list-table::
   :header-rows: 1

   * - case
     - before the mends (commit 40df999)
     - after
   * - echo of 0.4 30 symbols late at -78 degrees on branch A (36 dB, B 0.3 at 24 dB, fields of four, sampling
       phase -0.75 half symbols), six stream seeds, eight field syncs each
     - 14 of 48 field syncs declared, two seeds never lock
     - 48 of 48, lock at the first field sync
   * - field-sync declarations on 20,000 random data segments
     - 21
     - 1
   * - fade of antenna A for eight segments (A 1.0, B 0.8, 36 dB, fields of four), wrong among the 9,568 symbols
       from 1.5 segments before the fade to 2 after it, two seeds
     - 527 to 1,739 wrong of 5,412 to 5,944 valid, RELOCK_COUNT 2
     - 46 to 67 wrong of 9,568 valid, RELOCK_COUNT 1
   * - the same with antenna B faded
     - 595 to 917
     - 37 to 84
   * - 0.3 five symbols ahead on both antennas, wrong among valid symbols over 21 segments, two seeds
     - 16.4%, 22.5%
     - 2.8%, 3.0%
   * - 0.3 on A and 0.24 on B (``near_precursor``'s channel)
     - 1.7%, 1.9%
     - 0.41%, 0.48%
   * - 0.1 twelve symbols ahead on both antennas
     - 26.4%, 22.4%
     - 3.1%, 3.3%
   * - 0.1 on A and 0.08 on B (``far_precursor``'s channel)
     - 8.7%, 9.6%
     - 0.56%, 0.67%

A least-squares fit of the same 12 feedforward and 96 feedback taps, run on its own decisions, leaves 0.1% to 0.8%
on the precursor channels. One PN511 is too short for the LMS to get there: the first valid segment keeps 8% to 11%
wrong on the 0.3 channel (design review E2, open).

Bench
-----

The new cases judge wrong decisions against the sent levels, at most 20 in each valid segment of 832 symbols
(``doc/verification.rst``, Wrong decisions). Before the mends: commit 40df999 with the new cases; after:
``signoff run signoff/kencur_dfe.toml --only lock,design,bench`` at commit 2a71a34 (``build/bench_int1``) and
5d7eeb1.

.. list-table::
   :header-rows: 1

   * - case (run)
     - before the mends
     - after
   * - ``fade_a`` (snr_step)
     - RELOCK_COUNT 2, one ``sym_sync`` spacing of 321 symbols, 8 of 11 valid segments over 20 wrong, worst 490
     - RELOCK_COUNT 1, 16 of 12,480 valid symbols wrong, worst segment 16
   * - ``echo_sync`` (short_fields), an echo of 0.6 at the stimulus's sampling phase
     - SWAP_COUNT 3 for 6 field syncs
     - 6 swaps for 6 field syncs, one field apart
   * - ``equal_near_precursor`` (snr_step, judged by ``make precursor-check``)
     - 148 and 209 wrong
     - 72 and 74 wrong
   * - ``equal_far_precursor`` (the same)
     - 80 and 107 wrong
     - 31 and 40 wrong

The equal precursor cases miss the bar, so they are judged only under ``+judge_precursors`` with
``near_precursor`` and ``far_precursor``, and ``make precursor-check`` fails (``signoff/pending``).

Trial t31 and run rc16
----------------------

Trial t31 took commit 8719c08 (the detector, the fade rules of the front end and the step schedule, without the
single-branch gain) from an empty build folder to global route at ``FLOW_THREADS=6``, against rc15 at the same
stages:

.. list-table::
   :header-rows: 1

   * - stage
     - rc15 (27ce27c)
     - t31 (8719c08)
   * - cells after synthesis (flow's count)
     - 78,559
     - 80,415
   * - placement, WNS / TNS (ns)
     - -0.07 / -0.25
     - -0.13 / -0.20
   * - global route, WNS / TNS (ns)
     - -0.39 / -4.48
     - -0.46 / -1.89

The fade logic added no path that repair could not close: the worst paths at global route stay the weight
generator's multiplier and the correlator's accumulators, as in rc15.

Run rc16 started from a clean clone of commit 5d7eeb1 (``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=10``). Its
synthesis gave 81,831 cells, and placement read -1.05 ns from ``core.acquisition.pairing.branch`` through the fade
flags and the factor select into the combiner's 14 x 11 product. The run was stopped there. Commit 7fc1258
registers the flags and the kept branch's factor in the combiner, which the flags' timing allows bit for bit, and
rc16 started again from that commit in the same build folder:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS / TNS (ns)
     - worst path
   * - placement
     - -0.60 / -1.07
     - ``core.weights.state[1]`` to ``core.weights.pair[62]``
   * - clock tree
     - -0.17 / -0.48, hold +0.04
     - ``core.correlator_b.port_request`` to the lag store's write data
   * - global route (0 overflow)
     - -0.71 / -5.65, hold -0.09
     - the weight generator's 16 x 8 product (as in rc15, -0.39 there), then the combiner's factor into its product
       at -0.45

The combiner's multiply is now two 14 x 5 products in cycle 10, added in cycle 11 (commit 22c0738), and the weight
generator's product is the one that rc15's repair and ECO rounds closed. Before that commit the review's fade rules
(G1, G2, G6, G7) and the step field (G3) were merged, so rc16 was stopped at detailed routing and started again at
22c0738 in the same build folder, from synthesis.

Review of the changes
---------------------

A case-by-case review of the changed documents, with model probes, gave rows G1 to G7 of ``doc/design_review.rst``.
G2, G3, G6 and G7 are mended, and G1 except for a return at 180 degrees:

.. list-table::
   :header-rows: 1

   * - row
     - case (model probe)
     - before
     - after
   * - G1
     - antenna A returns from a fade at 90 degrees (two seeds)
     - 5,872 and 4,822 wrong
     - 408 and 534
   * - G1
     - the same at 180 degrees
     - 7,034
     - 2,854, open
   * - G2
     - antenna B returns at 90 or 180 degrees
     - 6,458 and 7,830
     - 34 and 45
   * - G3
     - FF_STEP and FB_STEP written 0x0008, the former single-field value
     - 667 to 829 wrong a segment
     - the symbols of 0x0088, 567 and 10 wrong in the first two segments, none after
   * - G6
     - a carrier step of 3 and 4 kHz while A is faded
     - 2,239 and 2,630
     - 219 and 321
   * - G7
     - B's fade ends inside a PN511 before the freeze
     - 3,768 and 3,794
     - 23 and 27, that field sync skipped

G4 (a timing jump while one antenna is faded) and G5 (the step schedule's figures in fields of 313 segments) are
open.

Run rc16 at 22c0738
-------------------

From synthesis in the same build folder, rc16 gave 82,009 cells (the flow's count) on a die of 3,638 x 2,300 um,
31 um taller than rc15's at the same 52% utilization:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS / TNS (ns)
     - worst path
   * - placement
     - -0.02 / -0.03
     - the weight generator's product
   * - clock tree
     - -0.00 / -0.00, hold -0.42
     - hold from ``spi_mosi`` into ``core.spi.receive_shift[0]``, which the tree stage's hold repair left (RSZ-0064)
   * - global route (0 overflow)
     - -0.62 / -4.53, hold -0.05
     - ``core.correlator_b.store.frozen`` into the engine's word count, the BIST address, then the matched filter's
       term and the weight generator's product

The combiner's paths are no longer among the worst. Detailed routing ended with no router violation, at -1.98 ns
and -121.39 ns of TNS (hold -0.14 ns), against rc15's -1.40 and -27.18 ns. The worst paths are the BIST's: from
``core.bist.bist_mode`` into its controller's clock gate (-1.98 ns) and from its state into its address (-1.54),
then the datapath reset's recovery into correlator B (-1.22). The ECO rounds, the supply short found at sign-off and
the whole sign-off are in ``runs/44_rc16_signoff.rst``.

