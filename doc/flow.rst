Layout flow and floorplan
=========================

``dprx`` is laid out flat, as one block with its six line-buffer SRAMs, in
sky130hd. The flow is a chain of make targets, one OpenROAD Tcl stage each,
which save a database and a DEF after every stage, so that a change restarts
the flow at the stage it touches. The tools that run each step are listed in
``tools/README.rst``. This page describes the flow from synthesis to the GDS
and the hand-off views, and the floorplan as built.

Stages
------

=====================  ============================  ====================================================
database               stage                         what it does
=====================  ============================  ====================================================
``synth.v``            synthesis                     slow corner, real clocks, registers keep RTL names
``floorplan.tcl``      ``scripts/floorplan.py``      die, macros, keep-outs, regions and pin regions
``1_floorplan``        ``flow/floorplan.tcl``        rows, tracks, macros placed, pins placed
``2_taps``             ``flow/taps.tcl``             rows cut round the macros, well taps
``3_pdn``              ``flow/pdn.tcl``              met1 rails, met4 and met5 straps, block pins
``4_scan``             ``flow/scan_swap.tcl``        flops swapped for their scan twins
``5_global``           ``flow/global_place.tcl``     timing-driven global placement, stage checks
``6_stitch``           ``flow/scan_stitch.tcl``      eight chains by location, ``scan_en`` buffer tree
``7_placed``           ``flow/detail_place.tcl``     ``scan_clk`` trunk, port buffers, slew and load
                                                     repair, detailed placement, checks
``8_cts``              ``flow/cts.tcl``              clock trees, port budgets against the trees, setup
                                                     repair at ss, hold repair at ff
``9_shift``            ``flow/shift_repair.tcl``     hold repair in ``shift``
``10_global_route``    ``flow/global_route.tcl``     global route, repair on its wires, antenna repair
``11_routed``          ``flow/detail_route.tcl``     detailed route, fill, supply connections
``12_eco_func``        ``flow/eco.tcl``              ECO in ``func`` on extracted wires
``final``              ``flow/eco.tcl``              ECO in ``shift`` on extracted wires
``final.gds``          ``scripts/gds.py``            cell and SRAM layouts merged into the final DEF
=====================  ============================  ====================================================

All databases lie in ``build/dprx``. ``make place`` runs the chain to the
placed design, ``make route`` to the routed one, ``make eco`` to the final
database and ``make gds`` to the GDS. ``make timing`` reports the placed timing
in both modes, ``make final-timing`` the final timing, ``make views`` writes the
hand-off views, and ``make ci`` and ``make signoff`` run the checks listed at
the end of this page. Layout settings are in ``flow/config.mk``, grouped by
stage. From the clock trees on, every stage times the slow corner (ss, 1.60 V,
100 C) and the fast corner (ff, 1.95 V, -40 C) together, with the SRAM's
typical view in both.

Constraints
-----------

The constraints are arranged by clock and interface in ``constraints/func.sdc``
and ``constraints/shift.sdc``, with the port drivers, loads and derates common to both
in ``constraints/common.sdc``. Every clock is defined at its port and reaches
its registers through the ``clock_mux`` wrapper and, for the line buffers,
through the clock gates. In ``func`` the muxes select the functional clocks
(``test_mode`` and ``scan_en`` are 0 by case analysis). In ``shift`` they all
select ``scan_clk``. The port budgets count from the registers' mean clock
arrival (``at_mean_arrival``), so they stay right once the clock trees are
built and the constraints are read again with ``clock_tree_built`` set.

The values that the constraints add to the specification's, and their reasons:

============================================  ==========  =====================================================
item                                          value       reason
============================================  ==========  =====================================================
crossings link and pixel, link and config     12.345 ns   one period of the faster clock of the pair
crossings pixel and config                    12.987 ns   one period of the pixel clock
``rst_n``, ``link_x_lock_lost``               12.345 ns   the shortest period in the block
``scan_out`` in ``func``                      12.345 ns   bound only, nobody reads it in this mode
``scan_in`` and ``scan_out`` in ``shift``     20.0 ns     half the shift period outside, half inside
functional outputs in ``shift``               20.0 ns     bound only, nobody samples them while shifting
``set_max_transition``                        1.0 ns      replaces the SRAM view's 40 ps input limit
derates                                       5 %         early and late, 10 % on the SRAMs (typical only)
============================================  ==========  =====================================================

A crossing bound of one period keeps each synchronizer seeing a change within
one of its own cycles, and keeps the bits of a Gray pointer arriving in order.
Hold is not timed across the asynchronous clocks (``set_false_path -hold``).
There is no blanket false path and no clock group. The link clocks have no
path between them, so no exception names that pair.

In ``shift`` the tester holds the functional inputs still, so they are held by
case analysis there, and the functional outputs, which toggle with the shifted
data, are bounded rather than budgeted. In ``func`` the scan inputs are held
at 0, since no flop loads its scan data while ``scan_en`` is 0.

Floorplan
---------

The die is a 3:2 rectangle sized from the first full synthesis (28,500 cells,
371,000 um\ :sup:`2` of cells and 1,707,000 um\ :sup:`2` of SRAM) so that cells
and macros fill 45 % of the core. That gives 2,658 by 1,772 um with a 10 um
margin to the core. The size is fixed in ``DIE_AREA``. A design that grows to
the planned 36,000 cells would fill about 47 %.

.. image:: ../runs/placed.png
   :width: 600

The six macros stand in two rows of three, bank 0 to 2 from west to east.
Row A (input A) is in the upper half and mirrored (MX), so its read port faces
down into the central channel. Row B is in the lower half in R0, with its read
port facing up. Each row is 2,170 um wide, and the gaps inside a row are
60.26 um (60 um rounded up to the site grid).

=======================  ===========  ==================================================
region                   size (um)    contents
=======================  ===========  ==================================================
west region              407.6 wide   link A receiver (upper half), link B (lower half),
                                      each FIFO in a 150 um strip at the east end
north channel            323.3 high   input A's write side, PLL trim
central channel          342.3 high   read capture, output mux, timing generator,
                                      phase tracker, register file, open to the
                                      video pins
south channel            250.2 high   input B's write side, scan ports
east strip               60.3 wide    east of the third macros
=======================  ===========  ==================================================

A trial global route of the placed design, with a 30 % margin on every layer's
capacity, leaves no overflow in the gaps and 83 overflow tracks in all, none
above the full capacity (``make congestion``).

Every macro sits on the placement grid, with its lower edge on a row boundary,
so rows are cut cleanly and the short rows beside a macro still get taps. Its
top edge lies 1.34 um (row A) or 1.46 um (row B) above a multiple of 6.9 um,
where the notes on these SRAMs found routing to their pins clean. Soft
placement blockages cover the four gaps, which carry the wires to ``csb1`` and
``addr1`` on the macros' east edges and the pixel clock trunk, not cells, and
the west mouth of the central channel, 40 um deep, which carries the wires
between the west region and the channel.

Region hints (inclusive regions) keep each link's logic in its half of the
west region, its FIFO in a 150 um strip at the east end of that half, and each
macro's 32 read capture flops in a 16 um strip along the macro's read face,
under the ``dout1`` pins. A 20 um lane is left free between the FIFO strips
and the macro rows, whose write ports have their address and control pins on
the west face. The capture path has only half a pixel clock, so the strips
matter most there. Without the hints the capture flops lay 561 um from their
pins on average (up to 1,083 um), with them 109 um (up to 292 um), and the
worst read path gained 0.8 ns of slack. The run record ``runs/placement.rst``
has the figures.

The register file is left to the placer, which puts it in the west half of
the central channel, between the link receivers whose status it snapshots and
the pixel units that take its settings. A region holding it in the north
channel, next to its pins, as first planned, cost 22 % of wire length, thirty
times the routing overflow and a recovery failure on link A's reset tree, so
it was dropped. Only its 76 port wires run to the north edge.

Pins are placed by interface. ``pix_clk`` and ``scan_clk`` are placed by hand
on the north edge above the first gap of row A, where the pixel clock trunk
will run down into the central channel. The others are placed by the pin
placer inside these ranges:

===============================================  =======  ===============================
ports                                            edge     range
===============================================  =======  ===============================
``link_a_*``                                     west     upper half
``link_b_*``                                     west     lower half
``video_*``                                      east     the central channel's height
``cfg_clk``, ``reg_*``, ``rst_n``                north    west of the clock pins
``pll_trim``                                     north    east of the clock pins
``pix_clk``, ``scan_clk``                        north    above gap 0 of row A
``scan_en``, ``test_mode``, ``scan_in``,         south    whole edge
``scan_out``
===============================================  =======  ===============================

Signal pins are on met2 (north and south) and met3 (east and west). Signals
route on met1 to met4 only.

Power grid
----------

=======  =============================  ==========================================
layer    shapes                         purpose
=======  =============================  ==========================================
met1     0.48 um rails on every row     cell supply
met4     1.6 um straps, 27.14 um pitch  over the cell areas, joined to met1 and met5
met5     1.6 um straps, 27.2 um pitch   across the whole die, the block's supply pins
=======  =============================  ==========================================

The met5 straps cross the macros and join the macros' met4 ``vccd1`` and
``vssd1`` pins by vias, so each macro hangs on about fifteen pairs of straps.
The chip grid feeds the straps at both ends, on the east and west edges. A
strap is 2,658 um long, 47 ohm end to end at 0.0285 ohm per square. Taking
70 mW for the block (the cells' estimate at placement with an allowance for
the clock trees, plus 5 mW per macro), each VDD strap carries 0.68 mA spread
along its length, and the drop at its middle is 0.68 mA x 47 ohm / 8, about
4 mV or 0.25 % of 1.6 V. That is well inside the 1.5 % planned for met5, and
leaves most of the 2 % limit to met4 and the rails. The figure is an estimate
until the sign-off drop analysis runs on the routed block.

Taps
----

``sky130_fd_sc_hd__tapvpwrvgnd_1`` cells go into every row at 14 um steps, so
no cell is more than 7 um from a tap, inside the kit's 15 um. Rows are cut
2.76 um beside and 2.72 um above and below each macro. The narrowest rows
beside a macro are those in the gaps, 54.7 um wide, so every row piece gets
taps.

Scan
----

After the floorplan every flop is swapped for its scan twin (``dfrtp`` to
``sdfrtp`` and so on), except the synchronizer stages ahead of the last. The
synchronizers are found by name (``SYNC_STAGE_PATTERN``: a ``stage`` register
inside an instance whose name holds ``sync``), which covers every
``sync_cell``, the ``reset_sync`` wrappers included. Their first stages must
feed only the next stage, so they stay plain flops and no chain can end on one.

After global placement the flops are stitched by location. Each flop's domain
is found by tracing its clock pin back to its ``clock_mux``, through the clock
gates. The chains are divided among the domains so that the longest chain is as short as it
can be, then each domain's flops are walked in 40 um bands, west to east and
back, and cut into equal chains. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``; the tie cell that held ``scan_out`` low in the RTL goes.

=====  ========  =====
chain  domain    flops
=====  ========  =====
0      link A    1,314
1      link A    1,314
2      link A    1,314
3      link B    1,314
4      link B    1,314
5      link B    1,314
6      pixel     1,726
7      config    936
=====  ========  =====

``scan_en`` drives a tree of its own: a ``buf_4`` for every 24 flops along the
chains, then ``buf_8`` for every 8 buffers, three levels in all. The scan
inputs and ``scan_en`` are held in functional mode, so the last stage frees
them before repair, and their long wires and the ``scan_en`` tree get repaired
too. The same stage puts a buffer at every input port.

Placed results
--------------

At the slow corner (ss, 1.60 V, 100 C) with 5 % derates, 10 % on the SRAMs and
the specification's uncertainties, with ideal clocks and estimated wires, for
the netlist at a deskew depth of 16:

==============  ================  ===============
clock           setup slack (ns)  hold slack (ns)
==============  ================  ===============
``link_a_clk``  3.323             0.731
``link_b_clk``  3.851             0.745
``pix_clk``     1.021             0.614
``cfg_clk``     10.550            0.584
``scan_clk``    15.642            0.614
==============  ================  ===============

The resets' recovery and removal checks in ``func`` have 6.152 and 0.439 ns,
and the bounded crossings 8.171 ns.

The placed block holds 36,725 cells (10,599 flops among them, the buffers of
timing-driven placement and repair, the port buffers and the ``scan_en``
tree), 38,267 taps and the six macros, at 49.1 % of the core. No slew, load or
fanout limit is broken in either mode. The SRAM read paths rest on the SRAMs'
typical view and are estimates.

Clock trees
-----------

Each functional clock gets its own tree, from its port through its
``clock_mux`` and, for the line buffers, through the per-input gates
``u_clock_gate_a`` and ``u_clock_gate_b`` and the capture gates
``u_capture_gate0`` to ``u_capture_gate2``. The tree builder balances the gated
branches against the free ones, SRAM clock pins included, within
``-max_skew 0.3``, and copies no gate (``-no_gate_clones``), so that every
domain keeps one mux at its root. As soon as the trees stand, the clock ports'
nets, the muxes, the gates and every tree cell are ``dont_touch``, because
timing repair would otherwise size them down. Trunk nets, which reach no
register, are routed on met3 and met4. The constraints are then read again
with ``clock_tree_built`` set, so that the port budgets count from the
registers' mean clock arrival, and setup is repaired at the slow corner and
hold at the fast one, with a 0.12 ns hold margin.

``scan_clk`` is no clock in ``func``, where the flow repairs, so its trunk is
built by the placement stage itself: the port's input buffer is made a
``clkbuf_16`` at the pin, a second one beside it drives the trunk west, and a
``clkbuf_16`` beside each mux gives the mux a sharp edge. The trunk is
``dont_touch`` from then on. In ``shift`` every domain runs from
``scan_clk``, so the crossings become timed paths between trees of different
delay. A stage of its own repairs hold in ``shift``, with a margin of 0.25 ns,
because sign-off timed these paths 0.17 ns worse than the flow did.

``scripts/clock_report.tcl`` measures each domain on the routed layout with its
slow-corner parasitics, in both modes, from the clock port (or ``scan_clk``) to
every flop and SRAM clock pin, with the constraints' 5 % late derate. Skew is
the spread of the late arrivals within a domain and insertion delay the latest
of them. ``make clock-report`` fails when a domain is over 0.6 ns or 3.5 ns.

Routing and ECO
---------------

The global router works on met1 to met4 with 30, 25, 5 and 5 % of each layer
held back, then timing is repaired on its wires inside an incremental route,
and antennas are repaired with a 30 % margin on the ratios. The flow places
and routes with a run-time copy of the SRAM LEF that gives each input pin a
gate area of 0.06 um\ :sup:`2`, which the kit's LEF lacks, so that the nets into
the macros are judged too. A soft keep-out covers the west mouth of the central
channel, through which every wire between the west region and the channel
runs (``runs/route.rst``). The detailed router runs on eight threads, and
fill cells and the supply connections follow.

The ECO script reads the routed database with parasitics extracted by the
kit's rules (maximum RC for ss, minimum RC for ff) and repairs only what
misses: slews and loads (judged with ``scan_en`` and the scan inputs free, as
sign-off judges them), setup, and hold below the mode's margin. It runs once
in ``func`` and once in ``shift``. A round that changes cells removes the
fill, updates the global route incrementally, repairs antennas, routes in
detail and fills again.

GDS and hand-off views
----------------------

``scripts/gds.py`` streams the final DEF with KLayout, using the platform's
layer map with the LEFs given by absolute path (the technology file names them
relative to the DEF's folder, and a DEF read from elsewhere loses its vias),
fill shapes mapped to each metal's fill datatype, and the kit's cell and SRAM
GDS merged in. Pin shapes are copied from datatype 16 to 20 so that wires at the
chip level meet them. The script fails if a cell has no layout.

``make views`` writes the hand-off set to ``build/dprx/handoff``:

=========================  ==============================================================
file                       contents
=========================  ==============================================================
``dprx.gds``               the final GDS
``dprx.lef``               abstract, every used layer blocked over the die
``dprx.v``                 routed netlist, fill cells left out
``dprx_CORNER.lib``        timing view at ss, tt and ff, each written in a session with
                           that corner alone, from constraints without the port drivers
``dprx_CORNER.spef``       parasitics at ss (maximum RC), tt (nominal) and ff (minimum)
``dprx_MODE.sdc``          the constraints of ``func`` and ``shift`` as read behind the tree
=========================  ==============================================================

Routed results
--------------

The final layout has 42,389 cells besides 38,267 taps and the fill, 50.1 % of
the core with the macros, and 2.89 m of signal wire. It routes with no
violation. Setup and hold are met in both modes at both corners in the flow's
own timing, with 1.10 ns of setup slack at ss (reset recovery) and 0.17 ns of
hold at ff. The pixel tree misses its skew and insertion delay targets, and in
``shift`` every domain misses the insertion delay target. ``runs/cts.rst``,
``runs/route.rst`` and ``runs/signoff.rst`` have the figures and the sign-off
run's results.

Checks
------

``make ci`` runs these, and ``.ci/run`` runs each as a step and counts them.

=========================  =============================================================
target                     fails when
=========================  =============================================================
``synth``                  synthesis fails, or a constraint matches nothing
``place``                  a stage fails, a constraint matches nothing, an endpoint is
                           unconstrained, a macro is loose, outside the core or
                           overlapping, or a supply pin or grid shape is not joined
``timing``                 the placed timing cannot be reported in a mode
``equivalence``            the placed netlist is not proved equal to the RTL
``early``                  sign-off's early run (constraints in both modes, taps) fails
``check-floorplan``        the placed design breaks a floorplan or scan target
``check-floorplan-fault``  the floorplan check passes a layout with bank 0 of row A in
                           R0 (``tests/cases/unmirrored_bank.sed``)
=========================  =============================================================

``make signoff`` rebuilds every result to the GDS, ECO included, and then runs
``signoff run signoff/dprx.toml`` and the project's own checks:

=========================  =============================================================
target                     fails when
=========================  =============================================================
``clock-report``           a domain's skew is over 0.6 ns or its insertion delay over
                           3.5 ns, in either mode (limits given by ``CLOCK_MAX_SKEW``
                           and ``CLOCK_MAX_LATENCY``)
``clock-report-fault``     the clock check passes the layout under a 50 ps skew limit
``utilization``            the placed core cannot be measured (it prints cells, taps,
                           macros and fill, and the utilization)
=========================  =============================================================

``scripts/check_floorplan.py`` holds the placed DEF to the targets above:
utilization, macro rows, orientation, grid and gaps, the channels, the
keep-outs, the pin edges, met5 supply pins reaching both edges and every macro,
routing layers, every flop a scan flop but the early synchronizer stages, eight
chains each inside one domain and balanced, and ``scan_en`` buffered.
