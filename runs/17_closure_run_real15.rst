Closure run real15: the changed RTL and the new clock tree to detailed route
============================================================================

Run real15 built commit 2be3ea5 from an empty build folder with ``make signoff`` at 10 threads. That commit holds
the pipelined products, the per-branch windows (before their last register, commit 78190a8), the core clock tree of
``flow/clock_tree.tcl`` and the bounded ECO of commit 751951e, but not the trunk wiring of ``flow/trunk.tcl``. It
reached detailed route. The ECO stopped twice, so there is no final database, no GDS and no full sign-off run.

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

Neither stop was seen on run real13's database, where the same stage ran through in runs e2 and e3. The lockup
latches and the scan-mode hold delays are added by the ECO, so the sign-off figures of the detailed route
(setup -4.10 ns, scan-mode hold -0.68 ns, recovery -0.67 ns, 127 slew misses) describe a database that no chip would
be made from, and are not carried into the README. The next run needs an ECO that survives both stops: the
incremental route's pin positions after sizing, and the access points of cells that move aside, whose nets must be
routed again with them.

Not run
-------

Finishing, the GDS, views, DRC, LVS, the full sign-off run and every own check on a final database.
