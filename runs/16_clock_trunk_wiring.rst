Core clock trunk held on Metal4 and Metal5
==========================================

``make final-check`` failed on real13 on the trunk's layers: the pad's net had 42.0 of its 1,301.1 um on Metal4
and Metal5, and the first buffer net 495.1 of 511.8 um, with two segments over 2 um below Metal4. The net carried
the non-default rule, its global route lay on Metal4 and Metal5, and the ECO had routed it again; the detailed
router still moved it, and a FIXED wire type or ``dont_touch`` does not stop that.

``flow/trunk.tcl`` now wires the two trunk nets itself before detailed routing and holds them as special nets,
with the rule's width and a spacing blockage, until the router is done; then the nets are ordinary nets again
with the same wiring (``doc/floorplan.rst``, "Clock trees"). The router reads a special net's guides as well: the
first attempt stopped after pin access with

::

    [WARNING DRT-0215] Pin pad_core_clk.kit_cell/p2c not covered by guide.
    [ERROR DRT-0218] Guide is not connected to design for net core.acquisition.clock

and the trunk's guides are dropped since.

Run t3d routed trial t3's global route (``runs/12_clock_tree.rst``) with ``flow/droute.tcl`` on 8
threads, with the trunk held:

::

    trunk core.acquisition.clock held on Metal4 and Metal5: 10 shapes
    trunk clock_root_net10104 held on Metal4 and Metal5: 23 shapes
    [INFO DRT-0199]   Number of violations = 18446.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    time detailed_route 1577 s
    time antenna round 1 2173 s
    trunk core.acquisition.clock released with its wiring
    trunk clock_root_net10104 released with its wiring
    router violations 0

The router's violations fell as in real13 (18,711, 5,463, 5,011, 119, 2, 1, 0 there; 18,446, 5,241, 4,735, 116, 3,
0 here), and one antenna round added diodes and routed them to 0 violations. ``check_antennas`` reported nothing
and ``flow/route_opens.py`` found 0 open nets among the 1,980 clock nets. ``scripts/check_final.py`` on the routed
database:

::

    PASS trunk rule core.acquisition.clock: clock_trunk, double width and spacing on Metal4 and Metal5
    PASS trunk rule clock_root_net10104: clock_trunk, double width and spacing on Metal4 and Metal5
    PASS trunk wires core.acquisition.clock: 64.7 um, 64.7 um on Metal4 and Metal5, 0 segments off the rule's width, 0 below for pin access, 0 longer than 2 um
    PASS trunk wires clock_root_net10104: 1981.3 um, 1981.3 um on Metal4 and Metal5, 0 segments off the rule's width, 0 below for pin access, 0 longer than 2 um

.. list-table::
   :header-rows: 1

   * - after detailed routing, flow's extraction
     - real13
     - t3d
   * - WNS, TNS (ns), slow corner
     - -2.21, -94.5
     - -2.29, -69.1
   * - hold (ns), fast corner
     - -0.18
     - -0.04
   * - router violations
     - 0
     - 0
   * - trunk on Metal4 and Metal5
     - pad net 42.0 of 1,301.1 um
     - 64.7 of 64.7 um and 1,981.3 of 1,981.3 um

On the detailed route's extraction the core clock reaches its flops between 2.180 and 2.555 ns (no derates);
the equalizer's flops lie 0.368 ns apart, the weight generator's 0.255 and matched filter A's 0.214, every other
unit's 0.172 ns or less. Trial t3 still had the zone that spans the strip and the band under the coefficient
stack, which the committed tree splits.

The ECO stage (``flow/eco.tcl``, 8 threads) then ran on this database: it wired the trunk again from its cells'
places and held it while it routed 2,625 nets again and ran two antenna rounds, and ended with 0 router
violations, nothing from ``check_antennas`` and 0 open clock nets. ``make final-check`` on its database passes
all seven items, with the same trunk figures as above. After the ECO the flow's extraction reads a WNS of -0.20 ns
and a TNS of -5.54 ns at the slow corner and a hold of -0.18 ns at the fast corner, against real13's -0.78, -9.50
and -0.13 ns.

Not run: finishing and sign-off on this database, so sign-off's routing and drc checks have not seen the trunk's
own via stacks; the router checks spacing to them but not their own shapes.
