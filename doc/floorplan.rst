Floorplan
=========

The die is as wide as the south pad row requires, and the core is as tall as 52% utilization requires.
The SRAMs stand in strips along the north side of the core, so the datapath between the ADC pads and
the symbol pads runs below them. Every size below is computed by ``flow/floorplan.tcl`` from the
netlist, the pad order sheet, ``flow/settings.json`` and the kit's cell views, and the result of each
run is written to ``build/flow/floorplan.txt``.

Die width
---------

The south edge carries 37 pads. Each pad cell is 80 um wide, and a 1 um I/O filler separates every two
neighbours and each end pad from its corner, because some of the kit's supply pads break its rules where
they abut another pad. A corner cell is 180 um square. Outside the pad cells lie the 70 um bond pads and
70 um for the seal ring.

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
   * - 37 pads
     - 2960
   * - 38 fillers
     - 38
   * - two corners
     - 360
   * - bond pad and seal ring, both sides
     - 280
   * - die width
     - 3638

Core width
----------

The core starts 40 um inside the pad cells on every side. That margin holds the core ring on
TopMetal1 and TopMetal2 and the straps from the supply pads. From the die edge the core therefore
starts at 140 + 180 + 40 = 360 um, and its edges are snapped to the 0.48 um site grid, which gives a
core 2917.92 um wide.

Core height
-----------

Utilization is taken as the area of standard cells and macros over the core area at placement.
The netlist's cell area is raised by the exact growth of scan replacement (each flop's scan
equivalent in the kit) and by 6% for the buffers and resizing of electrical repair. With
858,767 um\ :sup:`2` of macros at 96 taps, the core height is

    height = (cells × scan growth × 1.06 + macros) / 0.52 / 2917.92 um

rounded up to whole 3.78 um rows. At the planned 32,000 to 35,000 cells of about 24.4 um\ :sup:`2`
after scan and repair this is 1,140 to 1,190 um, and the die is then about 1,900 um high. The
netlist at 96 feedback taps holds 63,163 cells (run real6), which gives a core 1,323.00 um high and a die of 3,638 × 2,046 um.
With the per-branch matched-filter windows and the pipelined products it holds 69,536 cells, which gives a core
1,432.62 um high and a die of 3,638 × 2,156 um (run w2), 5.3% over the outline fixed at RTL freeze.

The core is never made shorter than the coefficient SRAM stack plus its top halo and one coefficient
channel below it, so that the wrappers of the lowest coefficient SRAM keep their room while the
RTL is incomplete. ``floorplan.txt`` says which of the two set the height. The die height adds the
same 360 um inset on both sides, rounded up to a whole micron so that the west and east pad rows
fill exactly with fillers.

Macro placement
---------------

The macros are found in the netlist by patterns on their wrapper instance names and placed in three
columns, each started one halo below the top of the core. A pattern that matches several wrappers
(``coef_*``) places every coefficient SRAM that the netlist holds, in the order of its index, and
gives them the listed orientations in turn. Every macro has a 20 um halo in which no standard cell is
placed, and the rows are cut by that halo.

.. list-table::
   :header-rows: 1

   * - column
     - x of the left edge
     - macros, north to south
   * - branch B
     - core left + 40 um
     - ``corr_b_span`` R0, ``corr_b_lag`` MX, ``taps_b`` R0
   * - branch A
     - branch B + 784.48 + 40 um
     - ``corr_a_span`` R0, ``corr_a_lag`` MX, ``taps_a`` R0
   * - coefficients
     - core right − 20 − 702.83 um
     - ``coef_0`` R0, ``coef_1`` MX, ``coef_2`` R0, ``coef_3`` MX

All SRAM pins lie on the lower edge of the macro in R0, so an R0 macro above an MX macro face each
other across a channel, and an MX macro above an R0 macro stand back to back. A correlator channel is
330 um wide, which holds the correlator and both SRAM wrappers at about 64% of its rows before scan. At 310 um the
mended correlator filled 68% (run rc14), and the first ECO round then found no room there for some of its buffers. A coefficient
channel is 100 um wide and holds only the SRAM wrappers and the BIST collars. Back-to-back macros
stand 20 um apart.

Each channel is a placement region for global placement. The correlator channel of a branch takes
every cell of that branch's correlator, and a coefficient channel the collars of its two SRAMs, and
no other cell may enter. Without the regions the placer filled the correlator channels with weight
generator logic, whose nets then crossed the SRAM rows through the 40 um column gaps and missed
timing by 6 ns at global route (``runs/05_global_route.rst``). The two correlator channels face
each other across the 40 um gap between the branch columns, and each region reaches to the middle of
that gap. With the regions ending at their macros' edges, the gap was the only free ground between
the channels, and in run rc8 the placer put 184 weight generator cells there, on the far side of
the SRAM rows from the rest of the unit (``runs/38_clean_run_rc9.rst``).

The regions bind global placement only, and even there some cells of other units stay inside (153
``core.weights`` cells in the correlator channels after global placement in trial t20). Repair and
legalization afterwards put more there: 211 ``core.weights`` cells in run rc10's placement, and in trial
t19 one of them, left in the correlator B channel, drove 0.42 pF to its load below the rows
(``runs/39_channel_gap_t19.rst``). The detailed placer's own region handling stopped with DPL-0017 on
such cells. So ``flow/channels.tcl`` takes the regions off after global placement, keeps the boxes and
members of the two correlator channels (the channels that hold a whole unit), and stands in for each of
placement's legalizations:

- a cell that placement added (scan lockups, fanout and repair buffers) joins the channel that holds most of
  its neighbours, if more of them are in it than outside every channel; a tree of buffers joins from its
  leaves up, over repeated passes;
- a member outside its channel moves to the channel's nearest point; any other cell in a channel moves to
  the free row site nearest to the centre of its neighbours outside the channels, and a cell that repair put
  on a macro or its halo to the nearest free row site;
- the detailed placer legalizes the other cells with hard placement blockages over the channels and the
  members held, then the members with the other cells held;
- placement fails if any other cell stands in a channel at the end (``make channels_bad`` shows the count
  on a bad input).

The coefficient channels hold only part of the equalizer, whose other cells stand around the stack, and are
released after global placement as before. After placement the correlator channels carry no region, so
that the clock tree and later repairs place their buffers where their nets need them. Each cell's name
begins with its unit's instance path, because synthesis names the cells before it flattens the
units.

.. list-table::
   :header-rows: 1

   * - column
     - height (um)
   * - branch B or A: 118.78 + 310 + 118.78 + 20 + 64.36
     - 631.92
   * - coefficients at 96 taps: 4 × 136.97 + 2 × 100 + 20
     - 767.88

Between branch A and the coefficient stack a strip of about 506 um, less the two halos, holds the
lane arithmetic, the decision history, the FF filter, the slicer and the combiner. The core clock pad
is placed on the north edge over the 40 um gap at the east side of branch A.

Pads
----

The pads are placed in the order of ``flow/pad_order.csv``, west to east on the south and north
edges and south to north on the west and east edges. The south row is packed at an 81 um pitch. The
west and east rows are spread evenly over their edges. On the north edge the core clock pad is fixed
over the gap east of branch A, and the pads before and after it are spread evenly on either side.

Rows and tracks
---------------

Rows use the kit's 0.48 × 3.78 um site. Metal1 to Metal5 carry tracks at 0.48 um in x and 0.42 um in
y, which is the cells' own grid and not the platform's default. TopMetal1 and TopMetal2 keep
2.28 um and 4.0 um pitches. Signals route on Metal2 to Metal5, with the cell pins on Metal1.

Power grid
----------

The core ring lies in the 40 um margin, 10 um wide for each net on TopMetal1 (vertical) and TopMetal2
(horizontal), with VDD outside VSS. The grid inside carries 6 um straps at a 90 um pitch on both top
metals, Metal1 rails on every row, and via stacks from Metal1 to TopMetal1. Over every SRAM, 2 um
Metal5 straps at a 15 um pitch cross the macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins
and join the TopMetal1 straps above.

Each core supply pad joins its ring by a 10 um strap (VDD on TopMetal2, VSS on TopMetal1 past the VDD ring). A strap
that would end closer to a stripe of its own net on the same layer than the layer's spacing is widened to meet it:
in run rc4 the west VDD strap ended 1.88 um below a TopMetal2 stripe, a TM2.b marker (2.0 um).

The ``VDD!`` pins of each SRAM cover only the part of the macro next to its pin edge, and the
``VDDARRAY!`` pins the rest, with a gap of about 6.4 um between them. The VDD straps lie 10 um above
the macro's lower edge and every 15 um after, and the VSS straps midway between them. With this
offset no VDD strap ends over a pin end, in R0 or in MX, on any of the three macros. A strap that
overlaps a pin end by less than a via gets no via, which the grid generator reports as PDN-0110.
``scripts/check_floorplan.py`` checks that every Metal4 supply pin shape of every macro meets a via
to a Metal5 strap of its own net.

.. list-table::
   :header-rows: 1

   * - macro
     - ``VDD!`` pins (um from the lower edge in R0)
     - ``VDDARRAY!`` pins (um)
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 0 to 47.045
     - 53.41 to 136.97
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 0 to 38.825
     - 45.465 to 118.78
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 0 to 38.825
     - 45.465 to 64.36

Supply enters only at the six core VDD and VSS pads. Each of these pads has a 10 um strap from its
core-side rail to its ring. A VDD strap runs on TopMetal2 and a VSS strap on TopMetal1 on the north
and south edges, so that each passes the other net's ring on the other top metal. On the west and
east edges both run on TopMetal2 and take TopVia2 arrays on the ring, and the VSS strap also on the
pad's TopMetal1 rail. A rail via is left out only where the grid already has a TopVia2 of the same net at the
crossing, whose cuts it would overlap at an offset (TV2.a, TV2.b). The via stacks of the follow-pin rails, which end
on TopMetal1 under the west and east ring sides, do not count, and ``scripts/check_floorplan.py`` checks that every
strap is joined to its ring. A side strap is drawn at its pad's center and can land on the ring end of a TopMetal2
stripe of the other net, as both side VSS straps did on the die of 2,300 um. The grid stage after the design-rule
stages (``flow/grid_clear.py``) cuts such a stripe back to 5 um from the strap and removes its TopVia2 under the strap, so
the stripe keeps its other ring end and its vias to the grid below. It then fails if any VSS shape overlaps VDD on
one layer (``runs/44_rc16_signoff.rst``). ``doc/power_integrity.rst`` gives the currents, drops and EM shares of these
straps and vias, and what sets each size.

Scan chains
-----------

Synthesis maps every register to a plain flop, and ``flow/scan.tcl`` replaces each with its scan
equivalent before the power grid is built, because scan replacement fails on this kit once the grid
exists. ``flow/scan_stitch.tcl`` then stitches the chains after global placement, from the flops'
positions, and writes their order to ``build/flow/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - chain
     - scan input
     - scan output
   * - 0 to 3
     - ``adc_a_data[0]`` to ``adc_a_data[3]``
     - ``sym_data[0]`` to ``sym_data[3]``
   * - 4 to 7
     - ``adc_b_data[0]`` to ``adc_b_data[3]``
     - ``sym_data[4]`` to ``sym_data[7]``

A scan input is the core-side net of its input pad. A scan output is the test input of the
multiplexer ahead of the symbol pad, which the RTL ties low and the stitching connects to the chain's
last flop. Every scan enable pin is on the ``scan_en`` pad's net.

The core is cut into eight vertical strips that hold equal numbers of flops. Each chain runs up the
west half of its strip and down the east half, in 20 um bands crossed alternately east and west, so
that it starts and ends near the south edge. The strips are matched to the scan inputs in the order
of their pads. In test mode every flop is on ``core_clk``. The 20 falling-edge flops (the Q capture
flops) end one chain together, so the edge changes once in that chain, from rising to falling,
which takes half a cycle and needs no lockup latch. The stages of each synchronizer stay together
in order, so that no chain ends on a first stage.

The flops' setup and hold checks on their scan data pins hold whatever the scan enable is, so the
shift paths are timed in the functional modes too. Each chain therefore starts on a rising-edge
``adc_clk`` flop next to its scan input, which keeps the pin's path within the sample bus budget, and
a chain passes between the ``adc_clk`` and ``spi_sclk`` domains only through a ``core_clk`` flop, so
that every shift path between domains falls under a crossing bound of the constraints.

The checks of ``scripts/check_floorplan.py`` trace every chain through the buffers that repair adds:
its ports, its length, the scan enable of each flop, and its clock edges.

Placement and repair
--------------------

Synthesis leaves no buffers in the netlist, because ABC's buffering strung long chains on
high-fanout nets. The remaining synthesis buffers are removed before placement all the same, and
electrical repair after global placement builds each high-fanout net, the reset nets among them,
as a tree that meets the kit's fanout limit of 8. The test and BIST pins are released from case
analysis for this repair, because it leaves a net alone while the constraints hold it constant,
and the scan enable alone reaches every flop. Setup repair then runs at the slow corner with the
functional constraints, their uncertainty and their 5% derates, followed by detailed placement.

Repair strings chains of dozens of small buffers between neighbouring gates, each driving only the
next. Those chains are removed and the paths repaired again by sizing, pin swaps and cloning only.
A second electrical repair then mends the few nets whose fanout buffers the first repair placed
far from their loads, such as the BIST data inputs along the 700 um edge of a coefficient SRAM,
whose slew limit of 0.6 ns is set by the macro views.

Each SRAM collar is kept as a module of its own until the netlist is written. Flattened into its
unit, the input registers of the four coefficient collars take the same BIST inputs and functional
read address, and synthesis merged them into one set of flops that drove every macro of the stack.
Each collar now drives only its own macro from flops placed at its pins.

Clock trees
-----------

``flow/cts.tcl`` builds the trees of ``core_clk``, ``adc_clk`` and ``spi_sclk`` from the placed
design. Each falling-edge flop first gets a clock inverter of its own beside it, because the tree
builder does not balance a shared inverter's branch against the rest of its tree. The 20 Q capture
flops of the sample buses then arrive 1.1 ns after the other ``adc_clk`` registers, against 1.6 ns
behind shared inverters. After the tree is built, the constraints are read again with the tree
marked as built, so that the port budgets count from the mean clock arrival at the registers. Setup
and then hold are repaired with the slow and the fast corner loaded, hold with a margin of 0.05 ns.
Chains of repair buffers are removed after setup repair as in placement. Legalizing the hold buffers
moves cells by up to about 120 um, so setup paths are sized once more before the final legalization.

Core clock
~~~~~~~~~~

The SRAM rows block Metal1 to Metal4, and Metal4 is the only vertical layer below Metal5 that a
clock may use, so a clock net can pass an SRAM row only through a column gap or round the row. The
stock tree builder places its buffers clear of the macros but joins them by the shortest route,
and in run real13 one of its branch nets ran 1,642 um round the branch A row for 264 um in y. The
trunk, branches and taps of ``core_clk`` are therefore placed by ``flow/clock_tree.tcl`` from the
floorplan, and the tree builder only builds the leaf trees below the taps. The script finds every
object by query, so it serves any netlist of this floorplan.

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - place
   * - pad net
     - ``sg13g2_IOPadIn``
     - north edge, over the gap east of branch A
   * - root
     - ``sg13g2_buf_16``
     - on the spine 15 um below the core's top edge
   * - region buffers
     - ``sg13g2_buf_16``
     - one for each region, at the centre of what it drives
   * - branch buffers
     - ``sg13g2_buf_16``
     - one for each group of at most four taps, at the group's centre
   * - taps and clock gates
     - ``sg13g2_buf_8``, ``sg13g2_slgcp_1``
     - a tap at the centre of each zone's sinks
   * - leaf trees
     - ``sg13g2_buf_2`` to ``sg13g2_buf_16``
     - built by ``clock_tree_synthesis -clk_nets`` below each tap and gate

The spine is the column 10 um east of the halo of the branch column under the pad. Every sink on
the pad's net goes to a zone by its position. Each channel between two facing macros is a zone:
the two correlator channels and the two coefficient channels. The rest of the core is grouped by
side of the spine and, below the macros, by macro column, so that the band under the coefficient
stack stays apart from the open strip beside it. Each group is halved along the longer side of its
sinks' box until a zone holds about 400 sinks. No zone's box reaches round the end of a macro, so
the leaf tree that the tree builder spreads over it needs no wire round one. The SRAM clock pins
are sinks of the zone that their pin edge faces.

The taps fall into four regions that no clock net has to leave: the correlator channels west of
the spine, which join through the 40 um gap between the branch columns; the band west of the spine
below the macros; the coefficient channels; and the rest east of the spine, which is the strip
between branch A and the coefficient stack and the band below the stack. Within a region the taps
are joined by branch buffers in groups of four, and the region buffer drives the last level. A
buffer position that falls into a macro or its halo is moved out on the spine's side, where every
channel opens, or else to the nearest free point. The root drives the four region buffers. The
tree builder's repair of long clock nets puts a buffer on the root's net, which is taken out again so
that the trunk reaches every region.

The clock gates of the correlators, the matched filters, the weight generator and the BIST
controller hang on the branches beside the taps, because the tree below each gate is about as
deep as a tap's tree. The tree builder also builds the trees behind the gates and behind the test
clock multiplexers, whose output nets it is given by name. Leaves are clusters of at most 8 sinks
within 60 um, because the kit's fanout limit of 8 applies to clock nets too, and long wires get a
buffer every 200 um.

The tree builder moves each gate to the centre of its flops' box, where it roots one tree over them. A gate whose
flops' box covers part of a macro would then have a tree that reaches round the macro, which the placement
estimates do not see. Such a gate keeps its place and drives a ``buf_16`` beside it, which drives a ``buf_8`` tap
for each zone of its flops, at their centre, and the tree builder builds the trees below those taps. In run rc16
the BIST controller's 45 gated flops stood below branch A's column and in the strip east of it. The tree builder
moved the gate 206 um, from the corner of ``corr_a_lag`` into the correlator A channel, and the tree's first net
ran from there round the SRAM rows to the flops below them: 0.15 ns on placement estimates, 0.41 ns on the
detailed route's extraction. The BIST's flops arrived at 2.58 to 2.92 ns there, against at most 2.65 ns for every
other unit, and set the chip's latest flop and skew (``runs/46_clock_tree_targets.rst``). On rc16's placement only
that gate's flops cover a macro.

The trees below the taps and gates differ in depth and in the wire between them and the pad. Each
tree's mean arrival is taken over its flops with the wires estimated on Metal4, since the
platform's estimate for a wire of no layer has about four times Metal4's resistance. A tree whose
mean lies before the latest tree's gets a chain of ``sg13g2_buf_4`` ahead of it, one buffer for
each whole 0.13 ns of the difference, and a second round mends what the first left. Both rounds
aim at the latest mean of the first: each added buffer loads its neighbours' nets a little, so the
latest tree moves too, and aiming at it again only adds stages. Whole stages keep every tree at or
before the latest one. Rounded to the nearest stage, as up to run rc17, 13 of 34 trees on rc16's
placement ended up to 0.061 ns after it, among them two of the BIST's zone trees, which the second
round took from 0.07 ns before it to 0.06 ns after; with whole stages the means lie between 2.549
and 2.673 ns, against 2.615 to 2.732 ns.

The tree builder hangs the test input of each clock multiplexer on a leaf of the nearest tap, which
in scan mode puts the ``adc_clk`` and ``spi_sclk`` trees behind that tap's balancing chain as well.
In run rc5 the sample capture registers then took ``core_clk`` at 3.807 ns in scan mode, against a
mean of 2.481 ns over the port registers, and missed sign-off's port register skew of 1.2 ns by
0.126 ns. Once the trees are balanced, each test input is fed instead by a ``buf_8`` beside the
branch driver ahead of the tap and its chain, and the leaf buffers that are left without loads are
removed. On the placement of run rc6 that moved the scan-mode clock of the sample capture registers
0.485 ns earlier at the slow corner (placement estimates).

The SRAM clock pins hang on their zone's leaf tree with the flops, and the tree builder gives them
a shorter tree of their own, so they are clocked 0.1 to 0.4 ns ahead of the flops of their unit.
That is useful skew for the read path, whose data leaves the macro 5.3 ns after its clock at the
slow corner, and it is paid by the address and write paths, which have about 5 ns to spare.

Targets
~~~~~~~

The targets hold at the slow corner without derates, from the ``core_clk`` port, on sign-off's
slow extraction of the final database. ``scripts/clock_skew.tcl`` measures them per unit (the
first two parts of a register's name, such as ``core.equalizer``) and fails beyond them;
``make clock-skew`` runs it on the final database, and ``make clock-skew-bad`` shows it failing on
a copy of the tree's database in which one register flop is clocked through four delay cells.

.. list-table::
   :header-rows: 1

   * - quantity
     - target
     - reason
   * - skew between the flops of one unit
     - at most 0.20 ns
     - Most paths start and end in one unit, where the clock parts at a tap. The 5% derates then
       cost 10% of the clock path below the tap, about 0.1 ns, and 0.20 ns of skew keeps the two
       together near 4% of the 7.286 ns period. In run real13 the worst path lost 0.71 ns to skew.
   * - skew over every flop
     - at most 0.50 ns
     - Paths between units part at the root and lose 10% of about 2 ns to the derates. They
       cross the core over hundreds of microns and are fewer.
   * - insertion delay, latest flop
     - at most 2.60 ns
     - The pad takes 0.42 ns, three ``buf_16`` stages on long wires about 0.6 ns, a tap and a
       leaf tree of 400 sinks about 0.9 ns, and the balancing chains up to 0.6 ns for the trees
       nearest the pad. Each 0.1 ns more widens the hold gap in scan mode, where ``adc_clk`` and
       ``spi_sclk`` registers take ``core_clk`` through the short trees of the test clock
       multiplexers.
   * - SRAM clock lead
     - 0 to 1.50 ns before the unit's earliest flop
     - Early clocks help the read path. The address and write paths have about 5 ns to spare,
       and 1.5 ns of lead leaves them 3.5 ns.

The trees are balanced on placement estimates, and on the routes they part: on rc11's final database
``core.equalizer`` had 0.296 ns of skew (its twelve taps' means between 2.24 and 2.45 ns) and
``core.matched_filter_a`` 0.311 ns (its plain tap 0.15 ns ahead of its gated ring tree). Resizing the balancing
buffers on the global route (trial t21) took the tree means from 0.282 to 0.217 ns apart and then stopped the stage.
The third ECO round therefore trims the skew on the second round's extraction (``flow/clock_trim.tcl``,
``eco.clock_trim_rounds``). For every unit whose flops spread over more than ``eco.clock_trim_limit``, the early
flops (before the unit's latest less that limit) are lifted into the band: the largest subtree of flops alone (the
tree builder's dummy loads aside) above them takes a cell ahead of its root buffer, so that every flop under it, of
whatever unit, stays at or below its own unit's latest less ``eco.clock_trim_margin``; early flops left on a leaf
net whose other flops leave no room get a cell of their own on that net, one for each group of them within the
tree builder's cluster diameter. A cell ahead of one subtree unloads the net that its siblings share, which then
arrive earlier, so passes follow until one inserts nothing (``eco.clock_trim_passes``). The arrivals are read
without the derates, as the targets are. The limit is 0.17 ns, 0.03 ns inside the 0.20 ns that ``make
clock-skew`` allows a unit, because the third round's and the patch's reroutes and sign-off's extraction read the
spread about 0.02 ns wider than the round does: on run rc15, trimmed to 0.185 ns at a limit of 0.19 ns,
``core.equalizer`` read 0.201 ns at sign-off (``runs/42_mended_design.rst``).

The trim only delays flops, so it must neither chase a late unit nor land past a unit's latest flop. A unit whose
latest flop lies more than the limit after the median unit's is left as it is, for the tree stage to mend. Each
cell is first chosen from ``eco.clock_trim_cells`` by the delay that it adds ahead of a tree's ``sg13g2_buf_16``
(from ``buf_2`` at about 0.13 ns to ``dlygate4sd3_1`` at about 0.67 ns at the slow corner), then measured in place on
the timer's arrivals and its own slew, and resized through the table until the added delay lies between need and
room and the slew at its loads within ``eco.clock_slew_slow_ns``. Up to run rc17 the trim took one ``buf_1`` at a
fixed 0.15 ns (0.17 ns on a leaf net): ahead of a ``buf_16`` such a cell added 0.18 to 0.21 ns on rc16's
extraction, and on a leaf net 0.11 ns ahead of one flop and 0.24 ns ahead of seven. Each pass's band followed the
units' latest flops as those cells raised them, and the BIST's band followed its late tree, so the third round took
``core.matched_filter_b``'s latest flop from 2.562 to 2.765 ns and ``core.weights``'s from 2.596 to 2.745 ns
(``runs/46_clock_tree_targets.rst``).

Trunk
~~~~~

The trunk of ``core_clk``, the net from its pad to the root and the root's net to the region
buffers, carries a non-default rule of double width and spacing on Metal4 and Metal5. The rule is
assigned after timing repair, which is known to stop with ODB-0445 on nets that carry a rule. The
detailed router is not held to a net's layers: in run real13 it left 1,259 of the pad net's
1,301 um below Metal4, and neither a FIXED wire type nor ``dont_touch`` keeps it from moving a
wire.

``flow/trunk.tcl`` therefore wires the trunk itself before detailed routing. Each trunk net rises
from its driver's pin through a via stack to Metal5, runs on Metal5 to a Metal4 column of its own,
down that column past every load, and on Metal5 again to each load, where a via stack drops to the
load's pin. A column keeps 5 um clear of the power grid's via stacks under the TopMetal1 straps and
of the other trunk column. The first via of each stack has the long landing that Metal2 needs for
its minimum area, and so does the next one on Metal3. The core clock pad's pin lies inside the pad's Metal2 and
Via2 obstruction, which covers the whole cell, so the pin's Metal2 is carried 1 um out across the pad's edge and the
via stack stands there (in run rc4, a stack on the pin inside the pad cut-shorted with the pad's shapes). Where a
column stands on a pin's own x, the pin's stack meets it on Metal4 and has no Via4, which would leave a Metal5
landing under the minimum area (rc4's M5.d markers). While the rest of the chip is routed, the
trunk nets are special nets with these shapes as special wires, which the detailed router leaves
alone, and each Metal4 and Metal5 wire is covered by a blockage that asks for the rule's double
spacing. The router reads a special net's guides too, so the trunk's guides are dropped. After the
antenna rounds the blockages are removed and the trunk nets become ordinary nets again, with the
same wiring under the non-default rule, so that extraction, the opens check and ``make
final-check`` read them as routed nets. The ECO holds the trunk the same way while it routes.

Routing
-------

Global routing (``flow/groute.tcl``) keeps part of each layer's capacity free: 65% on Metal2, which
carries most of the pin access, 50% on Metal3 and 15% on Metal4 and Metal5. Signals route on Metal2
to Metal5 and clocks on Metal4 and Metal5. Antenna violations are repaired with the kit's
``sg13g2_antennanp`` diode after global routing. ``build/flow/groute_congestion.png`` shows the
routing demand from the global route's guides against the track capacity in 20 um bins, with the
macros' Metal1 to Metal4 taken out. After global routing, slews and capacitances are repaired on the
global route's parasitics. Setup follows on the same parasitics by sizing and pin swaps alone, with a
margin of 0.1 ns (``groute.setup_margin``), and without incremental routing: with it the repair did
not converge, and in a trial it stopped with GRT-0228. Sizing moves no wire, so the global route stays
valid for the repair. Hold is then repaired with the slow and fast corners loaded, and after
legalization the whole chip is routed globally again. Before this repair, the clock tree stage ended
at -0.18 ns on placement estimates and the global route read -2.06 ns, and the detailed route began
at -1.29 ns; with it, trial t16 ended the global route at -0.45 ns and the detailed route at -0.51 ns
(``runs/36_groute_setup_t16.rst``).

Detailed routing (``flow/droute.tcl``) first wires and holds the core clock's trunk (see "Clock
trees") and fills the rows with the kit's plain fill cells, without decap cells, which break the
kit's Metal1 spacing rule beside some cells. It then routes Metal1 to Metal5. Up to three antenna rounds follow, each taking the fill out, placing diodes by the nets at
fault, filling again and routing the changed nets. The stage writes its remaining violations to
``build/flow/droute_drc.rpt`` and extracts the wires.

The router's own count does not show an open net. In run real9 an antenna round left the core
clock's first buffer net in two pieces with no violation reported. ``flow/route_opens.py`` therefore
joins each clock net's wires, vias and pin shapes where they touch on one layer and lists every
clock net whose pins are not on one piece. ``make route_opens_bad`` shows it failing on a database
whose trunk net has lost its wires.

Nor does a net joined only in the layout. Run rc4's detailed route left ``net5172`` with one wire path that met the
driver's only by coordinates at (3066.24, 480.90) um: lvs found it whole, while the extraction (the flow's and
sign-off's) read the driver apart from its eight loads. ``flow/spef_pieces.py`` joins each net's pins and nodes
by the resistors of an extraction and lists every net that they leave in more than one piece; ``droute_opens.txt``
gives the ECO both lists, and ``make spef_pieces`` must find none in the ECO's extraction. ``make spef_pieces_bad``
shows it failing on ``tests/cases/spef_pieces_bad.spef``, a net whose driver reaches none of its loads' nodes.

ECO
---

``flow/eco.tcl`` repairs the routed database on the detailed route's extraction, with the slow and
fast corners loaded. It reads the extraction as sign-off does: the kit's rules give the nominal
capacitance, which the slow corner takes 1.12 times and the fast corner 0.88 times (``eco.cap_factor``,
by the SPEF's capacitance unit). On the nominal extraction the ECO of run real13 saw -0.78 ns where
sign-off saw -1.027 ns on the same database. Nets that the repair changes or adds are estimated from
their placement.

- Every net with a slew or capacitance miss on the extracted wires gets a ``sg13g2_buf_8`` beside
  its driver that takes every load. Nets between the correlator channels and the rows below them
  are routed round the SRAM rows (one of the weight generator's nets runs 1.7 mm for a half
  perimeter of 332 um), and ``repair_design`` sizes a net by its Steiner tree, which does not see
  the detour. The report prints register names with plain brackets, which the database keeps
  escaped, so each name is looked up in both forms, and a name found in neither stops the stage.
  Up to trial t7 the registers were passed over, and their nets kept their capacitance misses.
  The nets are found on the extraction read with 5% more capacitance (``eco.violator_cap_margin``)
  and buffered on the plain one: in trial t12 sign-off gave a collar's read data net 303.6 fF
  against its driver's limit of 300 fF, where the ECO's own reading stayed under it. A probe net's
  wire capacitance, read after each of the three readings, must follow the scale, or the stage
  stops. A macro's output is buffered like any other driver, with the buffer placed one micron
  outside the macro's halo on the side nearest the pin: up to run rc7 the report's pin names were
  read as word characters only, which left ``A_DOUT[29]`` of the coefficient SRAM ``coef_0`` at
  70.9 fF against its 64 fF limit at sign-off.
- A chain that ends on falling-edge flops gets a lockup latch (``sg13g2_dllrq_1``) before its scan
  output mux. The latch is clocked from the last flop's own inverted clock, so it is open while
  ``core_clk`` is high, and the scan output changes on the rising edge like every other chain's.
- Three delay cells follow the ``scan_en`` pad, whose scan-mode hold at the scan flops fell 0.35 ns
  short at the fast corner; with two, real13 still missed by 0.025 ns at ``core.weights.count[3]``.
  ``scan_en`` is held low in functional mode, and in scan mode it has 30 ns of its 40 ns period.
- Three delay cells follow the ``spi_cs_n`` pad, which resets the SPI frame state. Left to hold
  repair, the delay that its scan-mode budget asks for went behind the gate that joins ``spi_cs_n``
  and ``rst_n`` (run real12), and ``rst_n`` then missed recovery at the SPI port by 0.33 ns.
  ``spi_cs_n`` has 22 ns of setup to spare.
- Each scan link between clock domains (a scan data pin fed by a flop of another domain) gets
  ``eco.scan_link_delay_cells`` delay cells, two since run rc4: in scan mode the ``adc_clk`` and
  ``spi_sclk`` flops shift on ``core_clk`` through the clock muxes, earlier than the core registers,
  and with one cell rc4 missed hold by 0.012 ns at the fast corner on the capture FIFO's Gray read
  pointer into its synchronizer's first stage.
- Delay cells go on the data input of each register that captures a register of another clock domain
  directly or through one or two gates (``eco.crossing_levels``): up to ``eco.crossing_delay_cells`` (two since
  trial t4), each only while the crossing's bound leaves the pin 1.0 ns of setup or more
  (``eco.crossing_setup_slack``). With one, trial t3 missed scan-mode hold by 0.011 ns at the fast corner on the
  ``D`` pin of the capture FIFO's Gray read pointer synchronizer. In scan mode those
  registers take ``core_clk`` through the clock muxes and short trees, ahead of the core registers,
  and real12 missed scan-mode hold by 0.06 ns on three synchronizer inputs and nine held SPI words.
  With one gate, real13 still missed by up to 14 ps on ``core.registers.write_data_held``, which
  the SPI port's write data reach through two. Functional timing treats these crossings as
  asynchronous and repairs no hold on them.
- In scan mode the capture flops of the sample and SPI inputs are clocked through the clock muxes
  and the core clock's tree, later than by ``adc_clk`` and ``spi_sclk``, while the tester holds
  these pins to the same budget. Their hold is repaired against budgets 1.2 ns (samples) and 1.5 ns
  (SPI) earlier than the functional ones, so that one repair serves both modes.
- The buffers of the datapath reset tree are raised to ``sg13g2_buf_4``. Placement's fanout
  repair built the tree from ``buf_1`` and ``buf_2``, which drive up to 0.26 pF each with slews of
  1.5 ns, and recovery at the slow corner missed by 0.5 ns, while removal at the fast corner had
  0.87 ns to spare.
- ``repair_design``, then setup repair by sizing and pin swaps only, with a margin of 0.1 ns in
  the first round and 0.35 ns in the second (``eco.setup_margin``), and hold repair with 0.05 ns.
  The reroute after the repair costs 0.14 to 0.33 ns: in run rc8 the rounds ended their repair at
  +0.003 and +0.103 ns on the flow's view and read -0.14 and -0.23 ns once routed and extracted
  again. With 0.35 ns in the second round, trial t15 read +0.130 ns at sign-off where the same
  input with 0.1 ns (trial t14) read -0.179 ns (``runs/35_eco_margin_t15.rst``). With buffering, setup repair strung 435 of its 508 buffers into chains,
  one of 30 buffers on a single path, and buffers cannot be removed inside the incremental global
  route (GRT-0703).
- After hold repair, each SRAM input with less than 0.1 ns of hold slack (``eco.macro_hold_margin``)
  and at least 1.0 ns of setup slack gets an ``sg13g2_dlygate4sd1_1`` ahead of it, beside the macro
  (about 0.08 to 0.12 ns at the fast corner, 0.18 to 0.28 ns at the slow one, by the kit's tables).
  In run rc7 the flow's last extraction gave the ``taps_a`` SRAM's ``A_DIN[23]`` +0.05 ns of hold at
  the fast corner and sign-off -0.008 ns, and trial t12 -0.018 ns at the same pin; register-to-register
  checks at the same margin passed at sign-off. On rc8's clock tree database with placement
  parasitics, 87 SRAM inputs lay under 0.08 ns and 218 under 0.12 ns.
- After the first sizing, every net on a failing path that carries at least 0.12 pF and whose
  driver is weaker than ``sg13g2_buf_8`` gets a ``buf_8`` beside that driver, and sizing runs
  again. In real12 the worst path started at a configuration register whose ``sdfrbpq_2`` drove
  436 fF with a 1.39 ns slew, and ran through a ``buf_2`` that drove 400 fF; neither misses a
  slew or capacitance limit, so ``repair_design`` leaves them. A driver of the smallest size
  (``*_1``) gets the buffer from 0.05 pF (``eco.critical_weak_net_pf``). In trial t7 the worst path
  ran through an ``a221oi_1`` on 93 fF with a 1.84 ns slew and an ``o21ai_1`` on 77 fF. A driver
  that is itself a buffer is raised to ``buf_8`` in place instead, because a buffer behind it adds a
  stage to every path through its fanout tree: in run rc7 the worst path ran through 23 buffers of
  one tree, seven of them the two rounds' own (``runs/33_fanout_buffers_t12.rst``). The raises, of
  this step and of the one before, wait until ``repair_design`` has run: a cell raised in place
  before the stage's first resizer command leaves the estimator's parasitics invalid, and run rc8's
  second round stopped with EST-0104 at the next ``insert_buffer``; a hold repair to -100 ns ahead of
  the raises, which changes nothing, then stopped ``repair_design`` with RSZ-0074
  (``runs/34_clean_run_rc8.rst``). A raise that the legalization takes back for want of room
  leaves the weak buffer on its routed load (``fanout5965``, a ``buf_1`` at 345.9 fF against
  300 fF in run rc8), so such a buffer then gets a ``buf_8`` beside it that takes every load
  (trial t14: no capacitance miss).

Unchanged cells are locked while the new and resized ones are legalized, within ``eco.max_move``
(14 um across, 12 um, that is three rows, up or down) of where the repair put them. Unbounded, the
legalizer moved one cell by 246.5 um in run real13 and by 296.3 um in run real14, where the moved flop
then broke the clock slew limit (``runs/09_clean_rebuild.rst``). Resized cells go first, with the new
ones held, then the new ones, with the resized ones held. Where a cell finds no room within the bound,
the unchanged logic cells within 20 um of it (no register, latch, diode or clock cell) may give way
within the same bound; one that then finds no room itself, or moves further than the bound over several
passes, returns to its place. A resized or new cell that has found room is held there, and starts
again from where the repair put it if a returning cell needs its place, so that its move stays within
the bound. A resize that still finds no room is taken back, and the cell returns to its master and
place. A new cell that still finds none is placed within twice and four times the bound, and only then
without one; the stage's log counts these, the cells moved more than 20 um and the largest move. The legalizer
names the cells that it could not place in its report file (``eco_legalization.json``), since its log
stops naming them after 1,000 lines. The driver of each net that ``spef_pieces.py`` found in pieces is raised to its next size, since
routed again from the same pin such a net came out the same (``net5172`` in trial t4), and the next size has other
pin shapes. The wires of every net that touches a changed cell, of every clock net that ``route_opens.py``
found open and of every net in pieces are taken out, and those nets are routed again inside an incremental global route that
follows a full global route of the chip. Without the full route first, the incremental route stopped
twice with GRT-0228 on an edge whose usage count had gone below zero. The incremental route, with the rest of the
chip's demand fixed, sends some of the changed nets round the SRAM rows: across runs rc2, rc3, rc4 and trial t3 the
same ECO on equal detailed routes read -5.16, -4.14, -0.93 and -3.71 ns of setup, as 7 to 20 nets came out 1 to 2
mm longer. The stage logs every net whose guides grew by over 500 um. A net whose new guides are
``eco.guide_growth_um`` (200 um) longer than its earlier ones takes the guides that its pins' nets were routed on at
the detailed route, which were routed without a violation and whose room its own wires, taken out, free. A net
split by a new buffer, or joined where one was taken out, finds them through its pins. Each pin outside them (a
cell that gave way, was resized or is new) gets a patch to the nearest point of the earlier Metal2 or Metal3
guides, on Metal1 to Metal3 with the vias between; a pin farther than ``eco.guide_reach_um`` (100 um) leaves the
net on its new guides. On rc4's detailed route (trial t4, ``runs/24_eco_guide_patch_t4.rst``) this gave 69 nets
their earlier guides with 66 patches, left one net on its new guides, routed with no violation, and the ECO read
-0.74 ns where t3 read -3.71. The core clock's trunk is wired
again from its cells' places and held as in detailed routing (``flow/trunk.tcl``). Detailed routing and up to three
diode rounds follow (``eco.antenna_diode_rounds``). A gate still over the ratio after them gets an
``sg13g2_buf_8`` beside it that takes that gate alone, and its nets are routed again. Sign-off credits a diode
only where it joins the gate's wire below the layer in question, and in trial t7 five diode rounds left a BIST
address net at ratio 366 on Metal3 (limit 200); the buffer's input has 3.2 times the gate area of a register's
data input (``runs/31_antenna_buffers_t10.rst``). One more diode round follows if the buffers' reroute
leaves a pin over the ratio. The trunk stays held through every reroute of the stage and is released once at
its end: in run rc7 a second hold left 8 of its spacing blockages in the database, which the routing check then
read as shorts, and the finish stage now stops on any obstruction that belongs to no instance.
``route_opens.py`` must then find no open clock net. The stage's last
figures come from the extraction of the final wires, scaled as sign-off scales them; on run e2 they
equalled sign-off's (``runs/13_bounded_eco.rst``).

The nets that the ECO routes again take new detours, which its drive buffers, chosen on the first
route's wires, do not see: after real13's ECO, sign-off found 16 slew and 31 capacitance misses on
them (2.94 ns at ``core.weights.c2609/A1``, 454 fF at ``core.correlator_a.statistics.noise_power[1]``),
and 1 and 19 after run e2's ECO. A second round in the same session, on the extraction of the first
round's wires, ended with a segmentation fault in its incremental global route (trial e1, ``runs/13_bounded_eco.rst``). In a
session of its own (trial e3) it ran through and left 2 and 11, but the core clock's first trunk net
was open after its antenna rounds, so the stage kept one round
until trial t5.

The stage ``eco2`` is that second round, in a session of its own: ``flow/eco.tcl`` with ``ECO_ROUND=2`` reads the
first round's database and extraction, repeats its repairs without the one-time insertions (the delay cells behind
``scan_en`` and ``spi_cs_n``, the reset tree, the lockup latches, and the delay cells on scan links and crossings
between clock domains), and routes its changes on the same guides, with the open clock nets and nets in pieces of
the first round (``eco_reroute.txt``). On trial t4's ECO (trial t5, ``runs/25_second_eco_round_t5.rst``) it took
setup from -0.74 to -0.60 ns and the total from -6.05 to -2.18 ns, and the core's slew, capacitance and fanout
misses from 41 to 16 in the flow's count. Its open clock nets and nets in pieces go to the third round
(``eco2_reroute.txt``, below), and ``route_opens.py`` must find no open clock net in the third round's database. Neither round's repairs take ``sg13g2_buf_1`` or ``sg13g2_buf_2`` (``eco.weak_buffers``): in
t5 the second round's fanout buffers of ``sg13g2_buf_1`` drove 0.3 pF of routed wire on its worst path. Barred alone,
they were replaced by delay cells (trial t6, -1.05 ns), so the delay cells are barred too while the electrical and
setup repairs run, and freed for hold repair; trial t7 (``runs/28_repair_cells_t7.rst``) then read -0.556 ns on 4
endpoints on sign-off, with no slew miss.

The stage ``eco3`` is a third round (``ECO_ROUND=3``) on the second round's database and extraction, with a setup
margin of 0 ns, so that it changes little beyond the nets that miss. Run rc11,
with two rounds, ended with two capacitance misses and ten slew misses at sign-off. The capacitance misses were on
nets that the second round had routed again longer: ``core.estimate_a_data[38]`` carried 0.52 pF on ``eco.odb`` and
0.71 pF on ``eco2.odb``, against its driver's 0.60 pF. The slew misses were at BIST data inputs of two correlator
SRAMs behind one repeater (``sg13g2_buf_8``, 1,615 um of wire), which no round changed, since a driver as strong as
the drive buffer keeps its net. In the rounds that ``eco.load_buffer_rounds`` names (the third), each instance's
missing inputs on such a net take a ``buf_8`` of their own beside them, for an SRAM just outside its halo. On rc11's
second round (trial t22, ``runs/41_third_eco_round.rst``) the third round placed 2 such buffers and 3 drive
buffers; all twelve misses went, and one new one came: ``core.estimate_b_data[48]``, which none of the repairs
touched, was routed again from 724 um to 3,048 um of wire, and its driver (``sg13g2_sdfrbpq_1``) carried 0.53 pF
against 0.30 pF.

The global route at each round's start routes every net afresh, blind to the wires already there, and sends some
nets round the SRAM rows. ``core.estimate_b_data[48]`` had 4,824 um of guides for its 724 um of wire; the detailed
router ripped it up while it repaired its neighbours, although none of its pins had changed, and followed those
guides. At the start of each reroute of the ECO, while the wires are still there, and again before each detailed
route, every net whose guides are ``eco.stale_guide_ratio`` (2) times its wire and ``eco.stale_guide_um`` (500 um)
longer therefore gets guides on its own wire: a box one global-routing cell wide round each segment on the
segment's layer, and one on each layer of each via (``follow_wires`` in ``flow/eco.tcl``). A net routed again whose
pins did not change is not routed afresh by the incremental global route, so it needs the first call: in trial t24,
with the second call alone, ``core.estimate_b_data[48]`` was routed again along its old guides. On rc11's second
round 29 to 30 nets took such guides, 53 to 55 mm of guides fewer; with both calls, trial t27 gave the figures in
``runs/41_third_eco_round.rst``.

The stage ``patch`` (``flow/patch.tcl``) mends setup on the routed database, and the design-rule stages ``drv`` and
``drv2`` (below) are the last change to its cells and signal wires. The grid stage then cuts back supply stripes
under the side pad straps (above), and the finish stage reads its ``grid.odb``. Each round chooses its resizes on placement estimates of the nets that it changes, and its reroute
then decides their wires: in run rc15 the third round's setup repair ended at +0.120 ns on its own view, and its
extraction read -0.08 ns on 2 endpoints (``core.derotator_a.derot_q1[1]`` into ``core.correlator_a.store``, where an
``sg13g2_nand2_1`` at the far end of a 0.46 pF wire switched in 1.06 ns), which sign-off read as -0.077 ns. The
patch reads the third round's extraction, scaled as sign-off scales it, and lets ``repair_timing`` only size cells
up, to a margin of 0.10 ns: no buffer, clone, pin swap or size-down. A resize keeps every net's wires, so the
extraction still holds for it, and only the pin capacitance changes, which the Liberty gives. A larger cell without
room takes it from the unchanged logic cells within 10 um and then 20 um that may give way (no register, latch,
clock gate, diode or cell on a clock net), within ``eco.max_move`` and then twice and four times it; the nets of
every changed or moved cell are routed again with the core clock's trunk held, and the stage stops on an antenna
or router violation, since it places no diode. With no endpoint under the margin it changes nothing. On rc15's
``eco3.odb`` it raised that gate to ``sg13g2_nand2_2``, moved 8 neighbours (largest move 34.1 um), routed 18 nets
again with 0 violations and read +0.11 ns setup and +0.05 ns hold (``runs/42_mended_design.rst``).

The design-rule stages (``flow/drv.tcl``, two passes) mend the slew and capacitance misses that the setup patch
leaves. Up to run rc17 the third round's clock trim hung early flops on a ``sg13g2_buf_1`` after that round's clock slew
repair had run, and chose it by delay alone, so in run rc16 30 register clock pins behind five such buffers read up
to 215 ps at the typical corner, against sign-off's 150 ps. Two collar read data nets with a load 400 um away in
``core.weights`` carried 625.5 and 622.7 fF at the slow corner, against their driver's 600 fF. Each pass reads the
previous stage's extraction at the slow, typical and fast corners. A net with a pin over its Liberty capacitance or
slew limit, found with 3% more capacitance, takes a ``sg13g2_buf_4`` beside its driver for its loads over 100 um
away. The driver of each clock net with a register clock pin over 0.135 ns at the typical corner is raised one size
at a time. The changed cells are legalized with every other cell held, their nets routed again, and antenna diodes
placed on them as in the ECO rounds. The router's repairs round the new cells can lengthen a neighbour (on rc16's
database the first pass took ``core.estimate_a_data[26]`` from 0.50 to 0.63 pF), so the second pass repeats the
mend on the first pass's extraction and fails if any miss is left. ``make drv_bad`` runs the check alone on the
setup patch's database, where it must fail. In run rc17 the two passes added three buffers and five diodes, raised
ten trim buffers to ``sg13g2_buf_2`` and left no miss, and sign-off's ``electrical`` and ``clocks`` then passed
(``runs/45_rc17_design_rules.rst``).

Finishing
---------

The final database, DEF and netlist are written to ``build/flow/final.odb``, ``final.def`` and
``final.v`` by ``flow/finish.tcl``. ``flow/stream.py`` streams the DEF with
the kit's layer map and replaces every cell's abstract by its layout from the kit's GDS. The kit's
``sealring.py`` then adds the seal ring around the die, and its ``filler.py`` fills Metal1 to
TopMetal2 inside it, without Activ and GatPoly, whose step does not end in useful time on this die.

The kit's metal fill keeps its own spacing from every routed wire and uses large shapes, so it
leaves the densely routed core short: in run real9 the kit's density deck found 41 windows below
25% on Metal2 to Metal5, the lowest at 15.3%. ``flow/fill.py`` therefore adds fill of its own in
50 um tiles on the kit's filler datatypes. Activ and GatPoly fill squares keep 1.5 um from every
cell. Metal1 to Metal5 fill takes what is left 0.42 um clear of each layer's drawn, pin and filler
shapes, cut by 0.42 um slits into pieces of at most 4.58 um and no narrower than 1 um, up to 40%
of each tile. The SRAMs' outlines get no fill on the layers that the macros draw (Metal1 to
Metal4), since they were characterized without it. The script then checks every layer's density
over the kit's 800 um windows and fails on a miss, and ``make fill_bad`` shows it failing on the
GDS without its own fill.

Fill adds capacitance that the extraction from the database does not see. Fill stands at least
0.42 um from a wire, and about 15% of the Metal2 to Metal5 wire edge in a routed window of the core
lies within 0.5 um of fill. Taking the fill as grounded, that adds an estimated 5 to 10% to the wire
capacitance on average and up to about 25% on a segment with fill at both sides and above.
