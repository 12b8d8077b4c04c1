First placement of the full RTL
===============================

These runs took the full RTL (28,400 cells, 9,440 flops, six SRAMs) through
synthesis, floorplan, taps, power grid, scan swap, global placement, scan
stitching and detailed placement. They decided five settings of the flow:
region hints in the floorplan, a free lane between the FIFO strips and the
macro rows, the register file left to the placer, timing-driven global
placement, and a repair of the scan inputs' wires.

Timing is at ss, 1.60 V, 100 C with the constraints' derates and
uncertainties, with ideal clocks and estimated wires, so it is an early
figure. The SRAM paths rest on a typical view and are estimates. Nothing was
routed, so there is no DRC count. In ``runs.csv`` WNS and TNS are the worst
over all path groups, hold is the worst hold slack, and overflow counts the
tracks over capacity in a trial global route that holds back 30 % of every
layer (``make congestion``). All runs used the same netlist.

Region hints
------------

Without regions the placer spread a third of the link logic out of the west
region into the central channel, and put the read capture flops of bank 0
under bank 1, 500 um from their ``dout1`` pins. The capture path has only half
a pixel clock (the SRAM drives ``dout1`` after the falling edge), and the clock
trees still have to be built. So we added inclusive regions: each link's logic
in its half of the west region, its FIFO in a 150 um strip at the east end of
that half, and each macro's capture flops in a 16 um strip along its read face.

The first version left 5 um between the FIFO strips and the macro rows. The
trial route then overflowed by 514 tracks, 161 edges of them along the west
edge of the rows, where the write ports' address and control pins face west.
A 20 um lane there brought the overflow down to 83 tracks.

===========================================  ===============  ============
figure                                       without regions  with regions
===========================================  ===============  ============
link cells east of the west region           5,282            0
capture flop to its pin, mean                561 um           109 um
capture flop to its pin, farthest            1,083 um         292 um
worst read path setup slack                  3.459 ns         4.222 ns
worst ``pix_clk`` setup slack                0.469 ns         0.890 ns
global placement wire length (HPWL)          1.389 m          1.558 m
global route overflow (tracks)               23               83
===========================================  ===============  ============

The regions cost 12 % of wire length and some routing room, and gain 0.4 ns on
the pixel clock, 0.8 ns on the read paths and the separation of the link
domains that the floorplan is built on. They stay.

Register file in the north channel
----------------------------------

The plan puts the register file in the north channel, next to its pins. The
placer puts it in the west half of the central channel instead (4,095 of its
4,152 cells), between the link receivers whose status it snapshots and the
pixel units that take its settings. A region that held it in the north
channel, above row A, made things worse everywhere (this run still had the
5 um lane):

====================================  =========  ==============
figure                                placer     north region
====================================  =========  ==============
global placement wire length (HPWL)   1.548 m    1.893 m
global route overflow (tracks)        514        16,330
worst ``pix_clk`` setup slack         0.679 ns   0.538 ns
worst recovery slack                  6.219 ns   -4.669 ns
cells in gap 0 of row A               46         225
====================================  =========  ==============

The recovery failure was on link A's reset tree, which repair strung through
sixteen buffers (16.9 ns) to reach both its domain and the far status flops of
the register file. The region was dropped, and only the register port's 76
wires run to the north edge.

Timing-driven global placement
------------------------------

A run without ``-timing_driven`` (still with the 5 um lane) left 2,300 repair buffers to the last stage
and reached 0.074 ns on ``pix_clk`` and 1.95 ns on the link clocks. The
timing-driven run buffers during placement (4,930 buffers in all) and reaches
0.890 ns and 3.46 ns, so it stays on (``GPL_TIMING_DRIVEN``).

Scan input wires
----------------

The first placed design met every slew and load limit in ``func`` and broke 14
in ``shift``, all on the wires from ``scan_in`` to the first flop of each
chain (up to 3.23 ns of slew against 1.0 ns). The scan inputs are held at 0 in
``func``, so repair left their nets alone. The last stage now frees them
before repair and holds them again before its checks. A second round of repair
after legalizing mends the few nets that legalizing stretched. Both modes are
clean since.

Result
------

================  ================  ===============
path group        setup slack (ns)  hold slack (ns)
================  ================  ===============
``link_a_clk``    3.463             0.171
``link_b_clk``    3.560             0.172
``pix_clk``       0.890             0.605
``cfg_clk``       12.827            0.423
resets (func)     6.078             0.323
crossings (func)  8.134             not timed
``scan_clk``      15.634            0.605
================  ================  ===============

Total negative slack is 0 in both modes, and no slew, load or fanout limit is
broken. The placed design passes the stage checks, the floorplan and scan
check, the equivalence check of the placed netlist against the RTL, and
sign-off's early run (constraints in both modes, and taps), given the two scan
port budgets in the sign-off configuration.

The worst pixel path is the line buffer's fill subtraction, from
``write_count`` through two full adders and a chain of AND-OR gates to
``fill``:

::

  Startpoint: u_line_buffer_b.write_count[0]$_DFFE_PP0P_ (pix_clk)
  Endpoint:   u_line_buffer_b.fill[4]$_DFFE_PP0P_ (pix_clk)
             12.597   clock edge less 0.390 ns uncertainty
     -0.695  11.902   library setup time
              0.890   slack (MET)

The worst link path is the 8b/10b decoder's code error logic:

::

  Startpoint: u_link_rx_a.u_decoder0.word[5]$_DFF_PP0_ (link_a_clk)
  Endpoint:   u_link_rx_a.u_decoder0.code_error[0]$_DFF_PP0_ (link_a_clk)
     -0.666  11.308   library setup time
              3.463   slack (MET)

Synthesis itself estimates the pixel clock 0.28 ns short once its clock tree
and wire figures are counted, and names the line buffer's ``lead``
arithmetic, so the clock tree stage will see these paths first.

Congestion
----------

The trial global route uses 19 % of the routing resources and leaves 83
overflow tracks on the edges, none above the full capacity:

=====  =========  ========  =========
layer  usage (%)  overflow  max H / V
=====  =========  ========  =========
met1   16.4       17        1 / 0
met2   20.8       13        0 / 2
met3   26.9       53        2 / 0
met4   11.5       0         0 / 0
=====  =========  ========  =========

None of it lies in the gaps between the macros, which carry the wires to
``csb1`` and ``addr1`` on the macros' east edges and will carry the pixel
clock trunk. The tightest spot is in the central channel below bank 1 of row
A, at 99 % of what detailed routing can fill.

Checks seen failing
-------------------

Each check of the flow was run once on a bad input and failed as it should:
the stage checks on unstitched scan pins (unconstrained endpoints), on
unlegalized cells (supply pins off the rails), and on a database with bank 1
of row A moved onto bank 0 (loose and overlapping macro); the constraint log
check on a log with a port that matched nothing; the equivalence check on a
netlist with one NAND gate turned into an AND (not equivalent, exit 1); and
the floorplan check on the DEF with bank 0 of row A in R0, which CI repeats.
