Closure run real15: the changed RTL and the new clock tree to detailed route
============================================================================

Run real15 built commit 2be3ea5 from an empty build folder with ``make signoff`` at 10 threads. That commit holds
the pipelined products, the per-branch windows (before their last register, commit 78190a8), the core clock tree of
``flow/clock_tree.tcl`` and the bounded ECO of commit 751951e, but not the trunk wiring of ``flow/trunk.tcl``. It
reached detailed route, where the ECO stopped twice in the router. A third ECO, with a one-line change that the flow has
taken since (below), ran through, and ``signoff run --only slack,electrical,clocks`` read its database. There is no
GDS and no full sign-off run.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - notes
   * - synthesis
     -
     -
     -
     - 69,184 cells, 11,121 flops; die 3,638 x 2,152 um, core 2,917.92 x 1,428.84 um
   * - placement
     - -0.09
     - -0.54
     -
     - 52% utilization
   * - clock tree
     - -0.23
     - -0.62
     - +0.04
     -
   * - global route
     - -1.07
     - -227.2
     - +0.04
     - overflow 0
   * - detailed route
     - -3.09
     - -75.6
     - +0.02
     - 0 violations after three antenna rounds, no open clock net; flow's nominal extraction
   * - ECO (third attempt)
     - -0.78
     - -12.5
     - -0.31
     - sign-off's scaled extraction; 0 router violations, no open clock net; scan-mode input budgets in the hold

The detailed route's worst path is the register file's read multiplexer, where a ``buf_1`` drives 0.31 pF with a
1.9 ns slew into a ``nand2`` whose own load takes 2.9 ns:

::

  -3.09 core.registers.read_address_held[1] -> core.registers.read_data[5]

The other failing paths are carry chains of 30 to 40 cells in the feedforward update, the error power's squarer,
the feedback lanes' update, the feedback sum into the slicer, the weight generator's multiplier and the derotators,
each 0.8 to 1.0 ns short at global route.

Clock tree on sign-off's extraction
-----------------------------------

``make clock-skew`` read the detailed route's database with sign-off's slow SPEF of it
(``signoff run --only slack,electrical,clocks -D layout=build/flow/droute``). The core clock reaches its
10,447 flops 2.21 to 2.74 ns after the pad, where run real13's stock tree spread 2.15 to 3.50 ns on the same kind of
extraction. Skew inside a unit is 0.004 to 0.49 ns against up to 0.95 ns in real13. Nine items miss the targets of
``doc/floorplan.rst``:

::

  FAIL skew core.bist: 0.492 ns, limit 0.20
  FAIL skew core.weights: 0.453 ns, limit 0.20
  FAIL skew core.equalizer: 0.310 ns, limit 0.20
  FAIL skew core.matched_filter_b: 0.240 ns, limit 0.20
  FAIL skew core.delay_line_b: 0.219 ns, limit 0.20
  FAIL skew core.matched_filter_a: 0.214 ns, limit 0.20
  FAIL skew core.derotator_b: 0.214 ns, limit 0.20
  FAIL insertion delay: latest flop 2.742 ns, limit 2.60
  FAIL chip skew: 0.532 ns over every flop, limit 0.50

The BIST controller and the weight generator are each behind one clock gate whose flops lie on both sides of a macro
row. Every SRAM clock pin leads its unit's earliest flop by 0.03 to 0.55 ns, within the allowed 0 to 1.5 ns.

The ECO
-------

The stage stopped in its first setup repair, which sizes cells inside an incremental global route:

::

  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
  Error: eco.tcl, 403 GRT-0703

Run again with a full global route in place of the incremental one (``ECO_GROUTE=full``), it repaired, legalized
within its bound (195 cells without room at first, 9,886 unchanged cells near them free to give way, 61 resizes
taken back), routed 7,720 nets again, and then stopped in detailed routing on two cells of the correlator that had
given way:

::

  [ERROR DRT-1231] Pin core.correlator_b.c7438/Y does not have access point
  [ERROR DRT-1231] Pin core.correlator_b.c7372/Y does not have access point

Neither stop was seen on run real13's database, where the same stage ran through in runs e2 and e3. The first
stop comes from the setup repair's first move, which takes buffers out inside the incremental global route. The
third attempt ran the committed stage with ``-skip_buffer_removal`` added to that ``repair_timing`` (a local change
in the run's checkout, committed to the flow after the run) and the incremental route. It resized 2,185 cells and added 477, took 47
resizes back, placed 35 new cells beyond the bound (largest move 128.1 um, a drive buffer), moved 2,039 unchanged
cells aside by at most 18.0 um, routed 7,821 nets again with 0 violations after three antenna rounds, and left no
open clock net.

Sign-off on the ECO's database
------------------------------

``signoff run signoff/kencur_dfe.toml --only slack,electrical,clocks -D layout=build/flow/eco`` (about 6 minutes):

.. list-table::
   :header-rows: 1

   * - item
     - real13
     - real15
   * - setup, func and bist, slow
     - -1.027 ns, 404 endpoints, -57.46 ns
     - -0.777 ns, 68 endpoints, -12.51 ns
   * - setup, func, typical
     - +2.00 ns
     - +2.34 ns
   * - hold, func and bist, fast
     - +0.039 ns
     - +0.037 ns
   * - hold, scan, fast
     - -0.025 ns, 8 endpoints
     - -0.111 ns, 14 endpoints (-0.184 ns, 11 at slow)
   * - recovery and removal
     - met
     - met
   * - slew and capacitance, slow
     - 16 and 31 pins
     - 15 and 23 pins
   * - clock slew
     - met
     - 484 ps at 5 pins at the typical corner (limit 150), ``core.bist.drain_count[0]/CLK``
   * - port register skew, scan
     - met
     - 1.226 ns against 1.2 at ``core.capture_a.quadrature[3]/CLK``

::

  fail setup/func/slow_1p08V_125C: -0.77656 ns (at least 0), core.registers.cfg_reference_lag[4]/Q to
       core.correlator_b.port_address[6]/D; 68 of 23219 endpoints miss, by 12.51 ns in all
  fail hold/scan/fast_1p32V_m40C: -0.11058 ns (at least 0), core.capture_a.sample_fifo.read_gray[2]/Q to
       core.capture_a.sample_fifo.read_pointer_sync[2].read_gray_synchronizer.stage[0]/D; 14 of 34200 endpoints

The worst setup path, the window start added to the correlator's read address, is the one that commit 78190a8
registers after this run's commit. The scan-mode hold misses are the Gray pointers into their synchronizers, which
test mode clocks from the core clock on both sides; the ECO's delay cells cover ``scan_en`` and the SPI write data
but not these. The clock slew miss lies on the BIST controller's gated tree. ``make clock-skew`` on the ECO's
database with sign-off's slow SPEF reads the same as after detailed routing (arrivals 2.21 to 2.79 ns, chip skew
0.58 ns, seven units over 0.20 ns), and ``make layer-check`` passes (no signal or clock wire or via above Metal5).

Not run
-------

Finishing, the GDS, views, DRC, LVS, the rest of sign-off, and the own checks other than ``clock-skew`` and
``layer-check``. The trunk wiring of ``flow/trunk.tcl`` was not in this run, so ``final-check``'s trunk items were
not judged here.
