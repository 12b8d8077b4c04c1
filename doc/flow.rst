Layout flow and floorplan
=========================

``dprx`` is laid out flat, as one block with its six line-buffer SRAMs, in
sky130hd. The flow is a chain of make targets, one OpenROAD Tcl stage each.
Every stage reads the database of the stage before and saves its own, with a
DEF beside it for the open tools. The page Tools, in the tools folder, gives
the tool that runs each step and its version.

Stages
------

=====================  ============================  ====================================================
result                 stage                         what it does
=====================  ============================  ====================================================
``synth.v``            synthesis                     slow corner, real clocks, registers keep RTL names
``floorplan.tcl``      ``scripts/floorplan.py``      die, macros, keep-outs, region hints and pin
                                                     regions, with their sizes in ``floorplan.json``
``1_floorplan``        ``flow/floorplan.tcl``        rows, tracks, macros placed, pins placed
``2_taps``             ``flow/taps.tcl``             rows cut round the macros, well taps
``3_pdn``              ``flow/pdn.tcl``              met1 rails, met4 and met5 straps, block pins
``4_scan``             ``flow/scan_swap.tcl``        flops swapped for their scan twins
``5_global``           ``flow/global_place.tcl``     timing-driven global placement inside the region
                                                     hints, stage checks
``6_stitch``           ``flow/scan_stitch.tcl``      eight chains by location, ``scan_en`` joined to
                                                     every scan flop
``npc_padding.tcl``    ``scripts/npc_padding.py``    placement padding for ``npc.2``, from the kit's
                                                     cell layouts
``7_placed``           ``flow/detail_place.tcl``     region hints removed, input port buffers,
                                                     ``scan_en`` and ``test_mode`` trees, clock roots
                                                     and ``scan_clk`` trunk, slew and load repair,
                                                     detailed placement, checks
``8_cts``              ``flow/cts.tcl``              clock trees, port budgets against the trees, setup
                                                     repair at ss, hold repair at ff
``9_shift``            ``flow/shift_repair.tcl``     hold repair in ``shift``
``10_global_route``    ``flow/global_route.tcl``     global route, repair on its wires, antenna repair
``11_routed``          ``flow/detail_route.tcl``     detailed route, fill, supply connections
``STAGE_CORNER.spef``  ``flow/extract.tcl``          parasitics of a routed stage's DEF at ss, tt and ff
``12_eco_func``        ``flow/eco.tcl``              ECO in ``func`` on extracted wires
``final``              ``flow/eco.tcl``              ECO in ``shift`` on extracted wires
``final.gds``          ``scripts/gds.py``            cell and SRAM layouts merged into the final DEF
=====================  ============================  ====================================================

The placement stage sources ``flow/static_trees.tcl`` and
``flow/clock_roots.tcl`` for the trees of the test ports and the clock roots.
Layout settings are in ``flow/config.mk``, grouped by stage. From the clock
trees on, every stage times the slow corner (ss, 1.60 V, 100 C) and the fast
corner (ff, 1.95 V, -40 C) together, with the SRAM's typical view in both.

The tree's RTL goes through this full flow into ``build/dprx``, and that
layout is the released one. CI runs the flow through the clock tree stage.
These make targets build and report the full flow's results:

===================================================  ======================================================
target                                               result
===================================================  ======================================================
``make synth``                                       the synthesized netlist
``make place``                                       the placed design (``7_placed``)
``make cts``                                         the clock trees, with hold repaired in ``shift``
``make route``                                       the routed design (``11_routed``)
``make eco``                                         the final database
``make gds``                                         the GDS
``make timing``                                      placed timing in both modes
``make routed-timing``, ``make final-timing``        routed and final timing in both modes at both corners
``make congestion``                                  a trial global route of the placed design
``make picture``, ``make routed-pictures``           pictures of the placed and the routed layout
``make maps``                                        cell density and global-route overflow of the final
                                                     layout, routed again globally from its placement
``make layout-views``, ``make layout-check-views``   the hand-off views of this layout and their
                                                     checks
``make ci``, ``make signoff``                        the checks at the end of this page
===================================================  ======================================================

Rebuilding
~~~~~~~~~~

Make decides what to redo by content, not by file dates. Each layout stage
depends on the database before it and on stamps in ``build/dprx/stamps``. A
stage has one stamp for each of its scripts, holding the file's checksum, and
one holding the values of the ``flow/config.mk`` settings that its scripts
name. The floorplan stage and the stages from the clock trees on are stamped
on the constraints they read as well. The stamps are checked on every call but
rewritten only when a checksum or a value differs. Saving a file unchanged, or
changing a setting that no script of a stage reads, therefore redoes nothing.
Changing ``CTS_SINK_SLEW``, for example, redoes the clock tree stage and every
stage after it. Synthesis is stamped on the RTL, its file list, the functional
constraints and the synthesis script, so a change to the functional
constraints redoes the whole flow. The floorplan script is stamped on its own
content and settings, and the placement padding on its script. The shift-mode
hold margin reaches the last ECO round through make rather than through its
script, so the Makefile adds it to that stage's settings. The GDS, the
reports, the pictures and the hand-off views still go by file dates.

Constraints
-----------

The constraints are arranged by clock and interface in
``constraints/func.sdc`` and ``constraints/shift.sdc``, with the port drivers,
loads and derates common to both in ``constraints/common.sdc``. Every clock is defined at its port and reaches
its registers through the ``clock_mux`` wrapper and, for the line buffers,
through the clock gates. In ``func`` the muxes select the functional clocks
(``test_mode`` and ``scan_en`` are 0 by case analysis). In ``shift`` they all
select ``scan_clk``. The port budgets count from the registers' mean clock
arrival (``at_mean_arrival``), so they stay right once the clock trees are
built and the constraints are read again with ``clock_tree_built`` set.

The values that the constraints add to the specification's, and their reasons:

============================================  ============  =====================================================
item                                          value         reason
============================================  ============  =====================================================
crossings link and pixel, link and config     12.345 ns     one period of the faster clock of the pair
crossings pixel and config                    12.987 ns     one period of the pixel clock
``rst_n``, ``link_x_lock_lost``               12.345 ns     the shortest period in the block
``scan_out`` in ``func``                      12.345 ns     bound only, nobody reads it in this mode
``scan_in`` and ``scan_out`` in ``shift``     20.0 ns       half the shift period outside, half inside
functional outputs in ``shift``               20.0 ns       bound only, nobody samples them while shifting
D pins of the scan flops in ``shift``         false path    no scan flop loads its D pin while ``scan_en`` is 1
``set_max_transition``                        1.0 ns        replaces the SRAM view's 40 ps input limit
derates                                       5 %           early and late, 10 % on the SRAMs (typical only)
============================================  ============  =====================================================

A crossing bound of one period keeps each synchronizer seeing a change within
one of its own cycles, and keeps the bits of a Gray pointer arriving in order.
Hold is not timed across the asynchronous clocks, nor from ``rst_n`` and the
loss flags (``set_false_path -hold``). The link clocks have no path between them, so no exception names that pair.
Apart from these and the scan flops' D pins in ``shift``, there is no false
path and no clock group.

In ``shift`` the tester holds the functional inputs still, so they are held by
case analysis there, and the functional outputs, which toggle with the shifted
data, are bounded rather than budgeted. In ``func`` the scan inputs are held
at 0, since no flop loads its scan data while ``scan_en`` is 0.

With ``scan_en`` held at 1 every scan flop loads its scan input, but the kit's
Liberty gives the D pin's setup and hold checks no condition on ``SCE``. The
timer would therefore ask hold of D paths between domains that nothing
captures in ``shift``, and the first layout carried about 4,400 hold cells for
them (run record Routing, section Hold cells in shift mode). The scan flops'
D pins are false paths in ``shift`` for that reason. The scan shift
simulation, which shifts every chain with ``scan_en`` high and checks each bit
at ``scan_out``, is the check. Flops outside the chains keep their checks.

Floorplan
---------

The die is a 3:2 rectangle of 2,658 by 1,772 um with a 10 um margin to the
core, fixed in ``DIE_AREA``. It was sized from the depth-8 netlist so that
cells and macros fill 45 % of the core. The depth-16 netlist of commit 52178a4
fills 45.4 % of it at the floorplan (385,113 um\ :sup:`2` of cells and
1,707,231 um\ :sup:`2` of SRAM). The specification's section Floorplan derives
the size.

.. image:: ../runs/placed.png
   :width: 600

The six macros stand in two rows of three, bank 0 to 2 from west to east.
Row A (input A) is in the upper half and mirrored (MX), so its read port faces
down into the central channel. Row B is in the lower half in R0, with its read
port facing up. The gaps inside a row are 60.26 um (60 um rounded up to the
site grid), so a row is 2,170 um wide. The rows end 40 um (``EAST_STRIP``)
short of the core's east edge, and the width left west of them is the west
region.

The 916 um of height left beside the two rows is divided among the south,
central and north channels in the proportions 0.16, 0.70 and 0.14
(``CHANNEL_SHARES``). The central channel holds the register file and the pixel
units, and every wire between the west region and the channel crosses its west
mouth, so it takes most of the height. Each row is then moved to the nearest
row boundary at which its top edge lies 0.8 to 1.5 um above a multiple of
6.9 um (``MACRO_TOP_GRID``, ``MACRO_TOP_ABOVE``), where routing to these SRAMs'
pins has been found clean. Row A's top edge lies 1.06 um above that grid and
row B's 1.40 um.

The sizes below are those that ``scripts/floorplan.py`` reports for the layout
built from commit 52178a4:

=======================  ===========  ==================================================
region                   size (um)    contents
=======================  ===========  ==================================================
west region              427.8 wide   link A receiver (upper half), link B (lower half),
                                      each with its FIFO at the east end
north channel            116.6 high   input A's write side, pixel and config clock
                                      roots, PLL trim
central channel          638.8 high   read capture, register file, output mux, timing
                                      generator, phase tracker, open to the video pins
south channel            160.5 high   input B's write side, scan ports
east strip               40.0 wide    east of the third macros
=======================  ===========  ==================================================

Soft placement blockages cover the four gaps and the west mouth of the
central channel. The gaps carry the wires to ``csb1`` and ``addr1`` on the
macros' east edges and the pixel clock trunk, not cells. Each gap's keep-out
also reaches 60 um (``GAP_MOUTH``) past the row's outer edge, into the north
channel for row A and the south channel for row B, so it covers 60.3 by
476.5 um (y 1,226.7 to 1,703.3 in row A, 111.4 to 587.9 in row B). The wires
out of a gap turn along the channel there towards the second and third macros.
When the keep-outs ended at the rows, the 17 overflow tracks left after the
pins were moved all lay on those turns at gap 0 of each row (run record
Routing, section Release layout). The mouth keep-out runs from 20 um west of
bank 0 to 40 um into the channel, over the channel's whole height (60 by
638.8 um), because every wire between the west region and the channel passes
there (run record Routing, section Global route at the mouth of the central
channel).

Region hints
~~~~~~~~~~~~

Global placement works inside inclusive regions, which ``scripts/floorplan.py``
fills by instance name. Sizes are again those of the layout built from
commit 52178a4:

===============  ===============  ==========================================================
region           size (um)        cells
===============  ===============  ==========================================================
``link_a``       307.7 x 873.8    link A receiver and its two reset synchronizers, upper
                                  half of the west region
``link_b``       307.7 x 875.1    the same for link B, lower half
``fifo_a``       100.1 x 873.8    FIFO A, at the east end of link A's half
``fifo_b``       100.1 x 875.1    FIFO B, at the east end of link B's half
``status_a``     150.0 x 340.7    the link A halves of the register file's status and
                                  settings transfers and the link A status flop, in the
                                  central channel just east of the mouth keep-out, upper half
``status_b``     150.0 x 298.1    the same for link B, lower half
``write_a``      743.4 x 116.6    line buffer A's write registers, north channel over bank 0
                                  and gap 0
``write_b``      743.4 x 160.5    line buffer B's write registers, south channel over bank 0
                                  and gap 0
``capture_XN``   387.3 x 16.3     the 32 read capture flops of bank N of row X, along the
                                  read face under the ``dout1`` pins (six strips)
===============  ===============  ==========================================================

A 20 um lane stays free between the FIFO strips and bank 0, whose write ports
have their address and control pins on the west face. The capture path has
only half a pixel clock, so the capture strips matter most. In the first
placement they took the capture flops from 561 um to 109 um from their pins on
average (run record First placement of the full RTL). Each write side stands at
the west end of its channel, beside bank 0's write port and next to its FIFO.

The status strips hold 227 flops a link. They run on the link clock, so
they stay in their own link's half, but held inside the west region they raised
the global route's overflow there from 1,261 to 6,693 tracks. The rest of the
register file is left to the placer, which puts it in the west half of the
central channel, between the link receivers and the pixel units that take its
settings. Held in the north channel, next to its pins, as first planned, it
added 22 % to the wire length, about thirty times the routing overflow and a
recovery failure on link A's reset tree. Only the register port's wires run to
the north edge.

The hints are removed at the start of detailed placement
(``flow/detail_place.tcl``). The legalizer keeps a cell that belongs to no
region out of every region, and the cells added after global placement belong
to none: port and repair buffers, the ``scan_en`` and ``test_mode`` trees, the
clock roots and later the clock tree cells. With the hints kept, the leaves of
the link trees stood up to 430 um from their registers. Once the hints are
gone the detailed placer keeps each cell near where global placement put it.
The floorplan check still holds every link register to its own half, west of
bank 0 plus 200 um.

Pins
~~~~

Pins are placed by interface. ``pix_clk`` and ``scan_clk`` are placed explicitly
on the north edge, about 3 um either side of the middle of gap 0 of row A,
where the pixel clock trunk runs down into the central channel. The others are
placed by the pin placer inside these ranges (x in um):

===============================================  =======  ==================================
ports                                            edge     range
===============================================  =======  ==================================
``link_a_*``                                     west     upper half
``link_b_*``                                     west     lower half
``video_*``                                      east     the central channel's height
``cfg_clk``, ``reg_*``, ``rst_n``                north    over the west region, x 20 to 428
``pll_trim``                                     north    x 1,875 to 2,638, from 20 um west
                                                          of the middle of gap 1 of row A
``pix_clk``, ``scan_clk``                        north    above gap 0 of row A
``scan_en``, ``test_mode``, ``scan_in``,         south    whole edge
``scan_out``
===============================================  =======  ==================================

Gap 0 of row A already carries the pixel trunk and line buffer A's read side,
so neither range lies beside it. The register port's wires come straight down
beside row A to the register file at the mouth of the central channel, and
those of ``pll_trim`` go down gap 1. In the layout built from commit 52178a4
the pin placer put the register port's pins along the whole of their range
(x 21 to 428) and the ``pll_trim`` pins at the west end of theirs (x 1,875 to
1,896, over gap 1). In the layout built from commit 24e3456 both ranges still
bordered gap 0, the placer put the pins at its edges, and the global route
overflowed there by 179 tracks.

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
leaves most of the 2 % limit to met4 and the rails. Sign-off's drop analysis
of the first routed layout gave 0.37 % (5.9 mV). It rests on 5 mW per macro,
so it is an estimate too (run record Sign-off runs on the routed layout).

Taps
----

``sky130_fd_sc_hd__tapvpwrvgnd_1`` cells go into every row at 14 um steps, so
no cell is more than 7 um from a tap, inside the kit's 15 um. Rows are cut
2.76 um beside and 2.72 um above and below each macro. The narrowest rows
beside a macro are those of the east strip, 37.3 um wide, and of the gaps,
54.7 um, so every row piece gets taps.

Placement padding
-----------------

Some cells draw their NPC layer close to their left or right edge, and two of
them side by side can break the kit's rule ``npc.2`` (0.27 um between NPC
shapes) although each cell is clean alone. The first full sign-off found two
such markers. ``scripts/npc_padding.py`` reads the kit's cell layouts and LEF,
abuts every pair of cells in each mirror position that a row allows, and lists
the pairs that break the rule. It then picks cells until every such pair holds
one of them, and gives those one site of padding on each side. For sky130hd
they are ``and2_0`` and ``conb_1``. The low-power and probe cells, which
synthesis may not use, are left out. The padding goes into
``npc_padding.tcl`` in the build folder, and every stage that legalizes cells,
from detailed placement to the ECO, reads it.

Scan
----

After the floorplan every flop is swapped for its scan twin (``dfrtp`` to
``sdfrtp`` and so on), except the synchronizer stages ahead of the last. The
synchronizers are found by name (``SYNC_STAGE_PATTERN``, a ``stage`` register
inside an instance whose name holds ``sync``), which covers every
``sync_cell``, the ``reset_sync`` wrappers included. Their first stages must
feed only the next stage, so they stay plain flops and no chain can end on one.

Synthesis builds each falling-edge flop, the two falling-edge loss capture
flops, as a rising-edge flop behind a clock inverter of its own. The swap
gives such a flop the library's falling-edge scan flop instead (``sdfstp``
behind an inverter becomes ``sdfbbn``, clocked straight from the inverter's
input, its unused reset held off by a tie cell), and the inverter goes. Any
other falling-edge flop stops the stage, since the flow has no twin for it.

After global placement the flops are stitched by location. Each flop's domain
is found by tracing its clock pin back to its ``clock_mux``, through the clock
gates. The chains are divided among the domains so that the longest chain is
as short as it can be, then each domain's flops are walked in 40 um bands, west
to east and back, and cut into equal chains. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``, and the tie cell that held ``scan_out`` low in the RTL goes.
Every scan flop's ``SCE`` is joined to ``scan_en`` directly, and the placement
stage builds the tree.

The tester launches ``scan_in`` on the rising edge. A falling-edge flop right
behind a rising-edge flop, or behind ``scan_in``, would load the bit launched
at the edge just before and the chain would shift one stage short. The
stitching puts a lock-up latch (``dlxtn``, open while the clock is low) there,
which holds the bit over the high phase, and it moves a falling-edge flop off
a chain's end, since ``scan_out``'s budget counts from the rising edge. Both
falling-edge flops stand in chain 6 behind a latch each, after the rising-edge
capture flop of their link. The floorplan and scan check
(``scripts/check_floorplan.py``) follows every chain through buffers and
latches and refuses a change from rise to fall without a latch; ``make
check-floorplan-lockup-fault`` shows it refusing a copy of the placed layout
with the first latch passed by. The scan shift simulation's fault case turns
the same latch into a buffer, and that chain fails one bit short.

=====  ========  =====
chain  domain    flops
=====  ========  =====
0      link A    1,314
1      link A    1,315
2      link A    1,315
3      link B    1,314
4      link B    1,315
5      link B    1,315
6      pixel     1,727
7      config    939
=====  ========  =====

Trees of the test ports
~~~~~~~~~~~~~~~~~~~~~~~

``scan_en`` and ``test_mode`` are held by case analysis in both modes, so
timing repair leaves their nets alone. They still switch when the tester
changes mode, and sign-off holds every pin to the slew limit.
``flow/static_trees.tcl`` therefore builds a tree for each by location. It
first takes out the buffers that synthesis and the port buffering left on the
net. Where synthesis inverted the port through a chain of inverters, pairs of
them go, and an odd one left becomes an ``inv_16`` at the pin. A ``buf_16`` at
the pin drives the tree. The loads are grouped on square grids of growing
pitch, at most 40 to a group (``STATIC_TREE_FANOUT``), and a buffer at the
middle of each group drives it. The buffers of one level are the loads of the
next (``STATIC_TREE_PITCHES``):

=====  ==========  ===========
level  pitch (um)  cell
=====  ==========  ===========
0      150         ``buf_8``
1      600         ``buf_12``
2      1,400       ``buf_16``
3      4,000       ``buf_16``
=====  ==========  ===========

A level whose groups would hold fewer than two loads on average is left out,
so a sparse net gets a few large buffers. The last pitch spans the die, so the
pin's buffer drives a single buffer in the middle. An inverter among the loads
that drives more than one load is made an ``inv_8`` and gets a tree of its own
behind it. On the layout built from commit 52178a4, ``scan_en`` has 10,554
loads on four levels. ``test_mode`` has 4 loads on two levels, and two of them
are inverters with trees of their own. One drives 7 loads on one level, among
them a further inverter with 32 loads on four levels, and the other drives 6
loads on two levels.

The scan inputs and ``scan_en`` are held in functional mode, so the placement
stage frees them while it repairs slews and loads, and buffers ports under case
analysis (``test_mode``) too. The same stage puts a buffer at every input port.

Each loss flag then takes a fixed path to its capture flops' set pins
(``flow/loss_flags.tcl``): the port's input buffer becomes a ``clkbuf_16``,
whose rise and fall delays are near equal, and drives the wire to the set gate,
sized to drive 8 where placement put it, beside the flops. The two cells and
their nets are ``dont_touch`` from then on. The specification (section Resets)
asks this, so that a flag down to the floor keeps its width to the set pins and
they see a fast edge. The ECO of release 1.1 built it on its layout; the full
flow did not, and on the first 2.0 layout the port's ``buf_4`` drove the whole
wire to a ``nand2_1`` and left the set pins a 0.19 ns edge at ss. The
short-flag sweep then found pulse-width violations at the set pins for every
flag from 0.6 to 1.0 ns at ss and at the floor at ff, and 25 link resets
shorter than its bound (Restart runs, section Release 2.0). A first fix kept
a ``buf_1`` input buffer ahead of a ``clkbuf_16``: the two rose 58 ps slower
than they fell at ss, and a flag at the 0.68 ns floor reached the falling-edge
flop's set pin at 0.62 ns, under its 0.63 ns minimum pulse width (572
violations in the sweep at ss, none at ff). With the input buffer itself a
``clkbuf_16`` the floor reaches the set pins at 0.67 ns on link A, and the
edge there is 0.07 ns. The sweep of that layout still failed at ss on link B,
where setup repair after the tree had sized the falling-edge flop up to
``sdfbbn_2``, whose set pin needs 0.74 ns at that edge, against 0.64 ns for
``sdfbbn_1``. The clock tree stage now keeps the four capture flops as built,
once the tree stands (the tree builder stops on a ``dont_touch`` flop). On
the layout so built the sweep finds no pulse-width violation at either corner;
it still fails on link resets shorter than the specification's minimum, from
a hazard of the RTL that no layout removes (release record 2.0, section Short
loss flags).

Clock trees
-----------

Clock roots
~~~~~~~~~~~

``flow/clock_roots.tcl`` builds the roots at detailed placement, before
repair, and fixes each cell it places on the row and site grid:

========================  ==============  ====================================================
cell                      type            place
========================  ==============  ====================================================
each ``clock_mux``        ``mux2_8``      20 um inside the core, level with its clock's pin
                                          (link muxes on the west edge, pixel and config
                                          muxes on the north edge)
``u_clock_gate_a``,       ``sdlclkp_4``   two rows below the pixel mux, 15 um west and east
``u_clock_gate_b``
``pixel_clock_free_pad``  ``clkbuf_16``   between the two gates, on the free pixel branch
``scan_clock_pixel``      ``clkbuf_8``    12 um east of the pixel mux, drives its scan input
``scan_clock_port``       ``clkbuf_16``   just inside the core below the ``scan_clk`` pin,
                                          drives the config mux and the trunk
``scan_clock_trunk_N``    ``clkbuf_16``   every 900 um along the trunk (``CLOCK_TRUNK_STEP``)
========================  ==============  ====================================================

The free branch of the pixel clock feeds the timing generator, loop, switch
control, video output and the FIFOs' read sides. Its loads are moved onto the
pad, so the pixel mux drives the two gates and the pad alone, and the three
pixel trees start together beside the pin.

``scan_clk`` is no clock in ``func``, where the flow repairs, so repair would
buffer it as data and later stages would size it down. The script takes out
whatever synthesis and placement put between the ``scan_clk`` port and the
muxes and builds the trunk itself. Both ``scan_clock_pixel`` and
``scan_clock_port`` take ``scan_clk`` from the pin, so the pixel mux, which
has the longest tree behind it, gets a lightly loaded driver of its own. The
trunk runs west along the north channel to 60 um inside the core's west edge
and down to a point between the two link muxes, where the last repeater drives
both. A ``clkbuf_16`` takes 0.3 to 0.4 ns at ss even unloaded, and the trunk's
wire costs little, so the repeaters stand far apart. The trunk nets are typed
as clock nets, so they are routed on met3 and met4
(``CLOCK_ROUTING_LAYERS``). The roots, the trunk and their nets are
``dont_touch`` from then on.

Tree building
~~~~~~~~~~~~~

``flow/cts.tcl`` builds one tree per functional clock, from its port through
its ``clock_mux`` and, for the line buffers, through the per-input gates and
the capture gates ``u_capture_gate0`` to ``u_capture_gate2``. The settings:

=======================  ================================================  =======================
setting                  value                                             in ``flow/config.mk``
=======================  ================================================  =======================
tree cells               ``clkinv_4``, ``clkinv_8``, ``clkinv_16``,        ``CTS_CELLS``
                         ``inv_12``, ``inv_16`` (inverters only)
distance between cells   at most 800 um                                    ``CTS_BUFFER_DISTANCE``
slew aim at the sinks    0.18 ns                                           ``CTS_SINK_SLEW``
sinks per leaf cell      at most 16                                        ``CTS_CLUSTER_SIZE``
skew bound               0.3 ns                                            ``CTS_MAX_SKEW``
=======================  ================================================  =======================

The trees are built of inverters alone because at ss an inverter stage takes
0.13 to 0.2 ns and a buffer stage 0.3 to 0.4 ns. Left to choose, the tree
builder took buffers on some floorplans and reached 2.2 ns on the link trees
instead of 1.6 ns. It copies no gate or mux, so every domain keeps one mux at
its root. The pixel mux's output net is made ``dont_touch`` before the trees
are built, so the builder adds nothing between the mux and the gates and pad
beside it. Left free, it put an inverter pair in front of the gates on some
placements and built the gated trees 0.5 ns later. The run record Clock trees
holds the experiments behind these settings.

As soon as the trees stand, the clock ports' nets, the muxes, the gates and
every tree cell are ``dont_touch``, because timing repair would otherwise size
them down and put inverter pairs between a port and its mux. The constraints
are then read again with ``clock_tree_built`` set, so that the port budgets
count from the registers' mean clock arrival. Setup is repaired at the slow
corner with a 0.05 ns margin (``SETUP_MARGIN``), and hold at the fast corner
with 0.12 ns (``HOLD_MARGIN``).

In ``shift`` every domain runs from ``scan_clk``, so the paths between domains
meet trees of different delay. The shift stage repairs hold there with the
same 0.12 ns margin (``SHIFT_HOLD_MARGIN``), and setup only where it misses.
With the scan flops' D pins false in ``shift``, few such paths remain, and on
the layout built from commit 52178a4 the stage added 19 hold cells. The flow's
extraction now agrees with sign-off's (see Extraction below), so one margin
serves both modes.

``scripts/clock_report.tcl`` measures each domain on the routed layout with its
slow-corner parasitics, in both modes, from the clock port (or ``scan_clk``) to
every register clock pin, with its active edge, and both clock pins of every
SRAM, with the constraints' 5 % early and late derates. It walks each tree
from its clock mux. Insertion delay is the latest late arrival. Skew is the
largest, over every pair of sinks, of the late arrival at one less the early
arrival at the other, less the late less the early arrival at the last pin the
two ways share: for each net the report keeps, per branch below it, the
latest late and earliest early arrival, and compares branches. It prints the
late arrivals' spread beside it, the measure up to release 1.2, in which the
derates drop out. ``make clock-report`` fails when a domain is over 0.6 ns or
3.5 ns, or when a sink has no arrival, and ``make clock-report-fault`` shows it
failing under a 50 ps skew limit.

Clock tree stop and its fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 1.2 the full flow stopped here on the tree's RTL: the tree
builder reported that the pixel clock's tree did not reach its root, and said
no more (its lines are in the tools notes, section Messages). The cause came
from the netlist and from trials on the placed database:

* ``pix_clk``. Synthesis built each falling-edge loss capture flop as a
  rising-edge flop behind an ``inv_1`` that takes the free pixel branch as its
  input. That inverter is no tree cell and no clock gate, and the builder,
  which balances the trees against the data paths' timing, did not take it
  into the tree. Built without regard to timing, every tree was built, the
  inverter included.
* ``cfg_clk``. In the trial of release 1.2 the inverter was taken off and the
  two flops clocked on the rising edge, a netlist with the wrong function. The
  builder then stopped the same way on ``cfg_clk``, also from a fresh session
  of the saved database, with skew on purpose barred and with inverters
  barred; built without regard to timing, every tree was built. ``cfg_clk``'s
  network is the same as release 1.0's (mux, 72 direct sinks, seven gates), so
  the stop follows the data paths that the builder weighs, not the clock
  network. Which path makes it stop was not found. On the netlist with the
  library's falling-edge flop the builder builds all four trees with timing,
  ``cfg_clk`` included.

The fix is at the first cause: the scan swap gives those flops ``sdfbbn`` (see
Scan), so no cell but tree cells and gates stands in any clock network. The
other fix considered, an inverter that the builder takes into the tree, would
leave the flop on an inverted copy of a leaf, whose delay the builder does not
balance against the rest. The stage checks now fail when a register or macro
clock pin is not on a built tree (``flow/check_trees.tcl``): the net at the pin
must be driven by a tree cell or a clock gate, and the way back to the clock
mux may pass only tree cells, gates, the free-branch pad and the mux. On the
stopped build's placed database it fails on all 10,630 pins (``make
check-trees-fault`` shows the same on the placed database of every build), and
on release 1.2's layout on the two ``clkinv_1`` that the ECO hung the
falling-edge flops on.

After the tree the lock-up latches take the leaf of the flop ahead of them.
The builder balances a latch by its opening (falling) edge, which left its
closing edge 0.22 ns ahead of the pixel registers and set the pixel skew.

Routing and ECO
---------------

The global router works on met1 to met4 with 30, 25, 5 and 5 % of each layer
held back (``GLOBAL_ROUTE_ADJUSTMENT``). Timing is then repaired on its wires
inside an incremental route, and antennas are repaired with a 30 % margin on
the ratios. The flow places and routes with a run-time copy of the SRAM LEF
that gives each input pin a gate area of 0.06 um\ :sup:`2`, which the kit's
LEF lacks, so that the nets into the macros are judged too. The detailed
router runs on the flow's thread count (eight unless ``THREADS`` says
otherwise), and fill cells and the supply connections follow.

Functional ECO
~~~~~~~~~~~~~~

Releases 1.1 to 1.2 were functional ECOs on the routed database of the
release before them. Releases 2.0 and 2.2 are layouts by the flow above.
Release 2.1 is a functional ECO on release 2.0: at its commit ``0c5068a``,
``make eco-base`` rebuilds release 2.0 from ``c18cf6b`` by that commit's
Makefile in ``build/release-2.0``, and the ECO goes into ``build/dprx_eco``
(``eco.mk``). The ECO's scripts stay in the tree as they ran there, and the
Makefile of later releases does not include ``eco.mk``. Each release builds
from its own commit (README, Status). The rest of this section describes that
ECO.

The ECO takes the tree's synthesis as its new netlist and the netlist of the
base's routed database as the old one, since the base's cell names are those
of 1.0's synthesis and of the ECO before. ``scripts/eco_diff.py`` pairs
registers, clock gates and macros by name (a scan flop with its plain twin,
and the scan swap's falling-edge ``sdfbbn`` with synthesis's rising-edge set
flop behind an inverter), keeps the stitching's lock-up latches, and pairs
other nets by their values on shared random leaf values. It writes what to
add, remove and reconnect, and names no new net after a base cell. The ECO then runs in four steps.

* ``flow/eco_edit.tcl`` edits the base by instance and net name. New cells go
  to free sites by their neighbours, then move for three rounds to the centre
  of the cells on their small nets. Sites under li1 or met1 wiring of other
  nets within 300 um count as taken. New flops take their scan twins and are
  stitched as one run into the nearest chain of their domain, after a flop
  whose scan output drives the next scan input directly, and the chain lengths
  go to ``reports/scan_chains.txt``, traced through the lock-up latches. A new
  clock pin takes the leaf net whose driver is nearest to the flop's final
  place, two new sinks a leaf at most. New loads of a kept net go behind one
  ``buf_4`` by their centre, and loads more than 150 um from the kept gate get
  a second ``buf_4`` by the gate. A new cell is sized up, never down, for a
  long net.
* ``flow/eco_repair.tcl`` repairs slew, load, setup and hold on the changed
  nets, with every other cell and net marked do-not-touch and locked in place.
  Fill round the patch makes room and, where no new cell covers it, goes back
  under its own name. Kept nets whose li1 or met1 wiring crosses a new cell,
  or passes within 1.5 um of one, are routed again (clock nets only where they
  cross a cell).
* ``flow/eco_route.tcl`` routes the changed nets in a scratch design from the
  DEF, every other net held as special wiring. The router cures antennas on
  them with metal bridges; cells that antenna repair adds (a diode and its
  fill) are handed to the last step, and any other cell stops the ECO.
* ``flow/eco_finish.tcl`` puts the new wiring and those cells into the
  repaired database and runs the stage checks.

``scripts/compare_def.py`` then holds every other cell and net to the base's
position and wiring (``make eco-footprint``), and ``make eco-frozen`` writes
sign-off's frozen table from the same record. The run records Functional ECO
of release 1.1 and Functional ECO of release 1.2, and the release record of
2.1, give the footprints and the checks. ``make eco-overflow`` routes the base
and the ECO globally again with the same settings and refuses an ECO with
more overflow than its base.

The frozen table belongs to an ECO release's sign-off configuration; a full
spin has none.

=================================  ==================================================
target                             what it builds or checks
=================================  ==================================================
``make eco-layout``                an ECO's layout: database, DEF, GDS and SPEFs in
                                   ``build/dprx_eco``, on the tree's routed database
``make eco-checks``                the ECO's timing, footprint (and its fault) and
                                   equivalence with the tree's RTL
``make eco-frozen``,               sign-off's frozen table from the ECO's record
``make eco-frozen-check``          (``ECO_FROZEN_REASON`` says what it changes), and
                                   its check against the layout
``make eco-picture``               the ECO's cells and nets
=================================  ==================================================

Extraction
~~~~~~~~~~

``flow/extract.tcl`` extracts parasitics in OpenROAD from the DEF of each
routed stage (``11_routed``, ``12_eco_func`` and ``final``), as sign-off does,
with the kit's OpenRCX rules:

======  ==============  ==========================
corner  kit's rules     parasitics
======  ==============  ==========================
ss      maximum RC      ``STAGE_slow.spef``
tt      nominal RC      ``STAGE_typical.spef``
ff      minimum RC      ``STAGE_fast.spef``
======  ==============  ==========================

The technology LEF gives the cuts no resistance, so the script first sets each
cut layer to the kit's typical resistance per cut (``VIA_RESISTANCE``):

=====  ===========
cut    ohm per cut
=====  ===========
mcon   9.3
via    4.5
via2   3.41
via3   3.41
via4   0.38
=====  ===========

Without them the flow's hold slack was 36 ps better than sign-off's on the same
layout. The layout tool's own extraction, with the same rules, gave 4 to 9 %
more capacitance than sign-off's (run record Routing, section Hold cells in
shift mode).

ECO
~~~

The ECO script reads the routed database with the parasitics of the stage
before at both corners and repairs only what misses: slews and loads (judged
with ``scan_en`` and the scan inputs free, as sign-off judges them), setup, and
hold below 0.12 ns. It runs once in ``func`` and once in ``shift``. A round
that changes cells reads the placement padding, removes the fill and updates
the global route incrementally. Hold repair can leave a delay cell driving a
whole net, so slews and loads are repaired again after it. The round then
repairs antennas, routes in detail and fills again. On the layout built from
commit 52178a4 the ``func`` round found hold at 0.118 ns and added 233 hold
cells, and the ``shift`` round found 0.089 ns and added 32.

GDS and hand-off views
----------------------

``scripts/gds.py`` streams the final DEF with KLayout, using the platform's
layer map with the LEFs given by absolute path (the technology file names them
relative to the DEF's folder, and a DEF read from elsewhere loses its vias),
fill shapes mapped to each metal's fill datatype, and the kit's cell and SRAM
GDS merged in. Pin shapes are copied from datatype 16 to 20 so that wires at the
chip level meet them. The script fails if a cell has no layout.

``make views`` writes the released layout's hand-off set to
``build/dprx/handoff`` (``make layout-views`` in any ``BUILD``):

=========================  ==============================================================
file                       contents
=========================  ==============================================================
``dprx.gds``               the final GDS
``dprx.lef``               abstract, every used layer blocked over the die
``dprx.v``                 routed netlist, fill cells left out
``dprx_CORNER.lib``        timing view at ss, tt and ff, written in sessions that load
                           that corner alone, from constraints without the port drivers.
                           The ``shift`` model's ``scan_clk`` arcs are copied into the
                           ``func`` model, so one view serves both modes.
``dprx_CORNER.spef``       the final layout's parasitics at ss (maximum RC), tt
                           (nominal) and ff (minimum RC)
``dprx_MODE_CORNER.sdc``   the constraints of ``func`` and ``shift`` as read behind the
                           tree at each corner, with the port budgets naming that corner's
                           reference registers
=========================  ==============================================================

``handoff.mk`` checks the views as the chip's top level reads them. The checks
take the views as they stand and rebuild nothing, so a missing view fails:

=========================  ==============================================================
target                     what it checks
=========================  ==============================================================
``check-lef``              pins, supply straps and obstructions of the LEF, and a route
                           from a top-level port to every pin
``check-liberty``          the ports timed through each corner's model and on the routed
                           block, in both modes, which must agree within 15 ps
``check-sdc``              each mode and corner's SDC in a fresh OpenSTA session, read
                           without a warning, against sign-off's worst slacks and its
                           half-cycle paths against the project's constraints, within
                           10 ps and never more than 0.5 ps above them (needs a sign-off
                           run of the same layout in ``SIGNOFF_OUT``)
``check-views``            the three above
``check-*-fault``          each check on a spoiled copy of its view, which it must refuse
=========================  ==============================================================

The run record Checks of the hand-off views gives their results.

Results
-------

The figures below come from the flow's own reports on the layout built from
commit 52178a4. Placed timing (``make timing``) was not kept for this layout.
The run record First placement of the full RTL gives the placed timing of the
first netlist, and the run record Sign-off runs on the routed layout gives
sign-off's own figures.

The placement stage put 204 buffers at the input ports and 518 repair buffers
in, and the legalizer found 48.9 % of the core filled by cells, taps and
macros. The clock tree stage built 1,597 inverters for 10,626 sinks. The
final layout has 37,673 cells besides the taps and the fill, 49.3 % of the
core with the taps and macros (``make utilization``), 2.42 m of signal wire
and about 365,000 vias.

The global route leaves 10 tracks over on 10 gcell edges, and the incremental
route after timing repair leaves 12 on 12 edges, one track each. Eight of these
lie where gap 0 of row A meets the second macro, seven above the macro's
north-west corner and one below its south-west corner. Two lie at the
south-west corner of bank 0 of row A, one at its north-west corner and one in
the register port's path west of row A. Every one exceeds only the capacity
left after the layer adjustments, and the router reports free tracks on each.
Detailed routing ends with 0 violations, as does every ECO round.

Timing with extracted parasitics (ss with maximum RC, ff with minimum RC),
worst slack in ns (``make final-timing``). The resets row holds the recovery
and removal checks, and the bounds rows the crossings and the other paths
that the constraints bound rather than budget:

=======================  ========  =======  ========  =======
group                    setup ss  hold ss  setup ff  hold ff
=======================  ========  =======  ========  =======
``link_a_clk``           4.107     0.605    6.395     0.175
``link_b_clk``           4.073     0.644    6.303     0.178
``pix_clk``              2.142     0.623    5.257     0.156
``cfg_clk``              13.328    0.630    20.055    0.157
resets                   5.472     0.658    9.896     0.231
bounds in ``func``       7.823     n/a      10.798    n/a
``scan_clk``             13.654    0.623    16.972    0.156
bounds in ``shift``      16.948    n/a      18.985    n/a
=======================  ========  =======  ========  =======

Skew and insertion delay per domain at ss (``make clock-report``):

==========  =====  ===========  =========  ============  ==========
domain      sinks  func latest  func skew  shift latest  shift skew
==========  =====  ===========  =========  ============  ==========
``link_a``  3,953  2.327        0.087      3.429         0.087
``link_b``  3,953  1.948        0.080      3.062         0.080
``pix``     1,766  2.946        0.287      3.218         0.287
``cfg``     954    2.099        0.099      2.621         0.099
==========  =====  ===========  =========  ============  ==========

Every domain meets 0.6 ns of skew and 3.5 ns of insertion delay in both
modes. The pixel domain's earliest sinks are the clock pins of line buffer B's
bank 2 macro, followed by its ``read_pair`` registers, and its latest are the
read check flops of line buffer A (``read_fault`` and ``trusted``) and the read
clock pin of its bank 2 macro. The capture flops behind the capture gates
arrive between them (2.79 to 2.90 ns in ``func``). Figures that touch the
SRAMs rest on their typical view and are estimates.

Checks
------

``make ci`` runs these in this order, each even when one before it fails, and
ends with the count of steps passed and failed. ``.ci/run`` installs pytest and
calls it.

=========================  =============================================================
target                     fails when
=========================  =============================================================
``model-test``             a test of the reference model fails
``function``               sign-off's lock, design, bench, coverage or mutant check of
                           the tree's RTL and testbench fails
``unit-msa``               an MSA field of ``stream_unpacker`` changes twice in one
                           MSA, to a partial value or apart from the others
``unit-msa-fault``         the same check passes release 1.1.1's unpacker
                           (``tests/cases/stream_unpacker_1_1_1.sv``)
``unit-deskew``            ``lane_deskew`` marks a word valid again without BS or SR on
                           all lanes, leaves such a word unmarked, or locks later than
                           one line after a realignment, at depths 6, 8 and 16
``unit-deskew-fault``      the same check passes release 2.3's deskew
                           (``tests/cases/lane_deskew_2_3.sv``)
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
``check-floorplan-``       the floorplan check passes a layout whose first lock-up latch
``lockup-fault``           is passed by (``tests/cases/bypass_lockup.py``)
``cts``                    the clock tree or shift stage fails, the tree check included
``check-trees``            a register or macro clock pin of the tree stage's database is
                           not on a built tree
``check-trees-fault``      the tree check passes the placed database, which has no tree
=========================  =============================================================

CI judges the full flow's placed design with ``signoff/dprx.toml``
(``--early``), the released layout's configuration, which takes the design's
settings from ``signoff/dprx.design.toml``.

``make signoff`` builds the release by the full flow, synthesis to the GDS,
and its hand-off views, and then runs ``signoff run signoff/dprx.toml`` and the
project's own checks (``make own-checks``) on that layout, each even when one
before it fails. The scan and power checks take the hand-off netlist, the
power check the final slow-corner parasitics, and the scan check the flow's
chain report. The restart runs on the routed netlist (``make
restart-gatesim``) and the short-flag sweep (``make flag-sweep``) run outside
it.

=========================  =============================================================
target                     fails when
=========================  =============================================================
``clock-report``           a domain's skew is over 0.6 ns or its insertion delay over
                           3.5 ns, in either mode (limits given by ``CLOCK_MAX_SKEW``
                           and ``CLOCK_MAX_LATENCY``)
``utilization``            the placed core cannot be measured (it prints cells, taps,
                           macros and fill, and the utilization)
``scan-sim``               a chain of the routed netlist does not shift, with the raw
                           resets toggling
``fourstate``              a pixel-side register is unknown in the four-state runs of
                           the RTL
``idle-power``             idle standard-cell power with both link clocks stopped is
                           over 15 % of full load
=========================  =============================================================

Each of these but ``utilization`` has a ``-fault`` target that runs it on a
spoiled input, which it must refuse. ``clock-report-fault``, for example, runs
the clock check under a 50 ps skew limit. The ``-fault`` targets are not part
of ``make signoff``.

``scripts/check_floorplan.py`` holds the placed DEF to the targets above:
utilization between 44 and 57 %, macro rows, orientation, grid and gaps, the
channels, the keep-outs, the pin edges, met5 supply pins reaching both edges
and every macro, routing layers, every link register in its own half west of
bank 0 plus 200 um, every flop a scan flop but the early synchronizer stages,
eight chains each inside one domain and balanced, and ``scan_en`` buffered.
