Clock trees
===========

These runs rebuilt the clock structure of the 31,000-cell netlist (deskew
depth 16) until every domain met 0.6 ns of skew and 3.5 ns of insertion
delay in both modes, and the clock pins met sign-off's 150 ps slew at the
typical corner. They started from the layout of the first full sign-off,
where the pixel domain and every domain in ``shift`` missed, and the clock
pins reached 231.9 ps.

Skew and insertion delay are measured by ``make clock-report`` on the routed
layout at ss, 1.60 V, 100 C, with maximum-RC parasitics and the constraints'
5% late derate. Every flop clock pin and every SRAM ``clk0`` and ``clk1``
counts, grouped by the clock mux at the root of its tree. Experiments were
judged on the placed design with estimated wires (``EXP`` figures below),
which read 0.1 to 0.4 ns lower than the routed layout.

Causes
------

Reading the trees of the first layout gave four causes.

1. The clock muxes stood where the placer put them: the link A mux 500 um
   from its pin, link B 770 um, config 950 um and pixel 1,000 um. The way
   from a pin to its mux took 1.2 to 1.4 ns.

   ::

      0.346    0.346 ^ link_a_clk (in)
      0.547    0.893 ^ clkbuf_0_link_a_clk/X (sky130_fd_sc_hd__buf_6)
      0.463    1.356 ^ u_clock_mux_link_a.u_mux/X (sky130_fd_sc_hd__mux2_8)

2. The region hints of the floorplan kept every cell that belongs to no region
   out of the regions. The tree builder's leaf cells belong to none, so the
   leaves of the link trees stood at the mouth of the central channel, up to
   430 um from their registers, and drove 0.3 to 0.4 ns edges into them. The
   same held for repair buffers and the ``scan_en`` tree.

   ::

      clkbuf_leaf_528__1035_   sky130_fd_sc_hd__buf_4    442.98 1185.92
      u_link_rx_a.u_decoder1.word\[17\]  sky130_fd_sc_hd__sdfrtp_1  12.42 1044.48

3. Left to choose, the builder built some trees of buffers. At ss a buffer
   stage takes 0.3 to 0.4 ns and an inverter stage 0.13 to 0.2 ns.

4. ``scan_clk`` reached the muxes through repair's data buffers, then through
   three ``clkbuf_16``: 1.2 ns to the link muxes, and in ``shift`` every
   domain was 0.4 to 1.1 ns later than in ``func``.

Fixes
-----

``flow/clock_roots.tcl`` places every mux inside the core beside its pin, both
pixel gates two rows below the pixel mux, and a ``clkbuf_16`` between them
that pads the pixel domain's free branch. The mux then drives the two gates
and the pad alone, and the tree builder is kept off that net, since on some
placements it put an inverter pair in front of the gates and built the gated
trees on another 0.5 ns. ``scan_clk`` enters beside ``pix_clk``: a
``clkbuf_8`` by the pixel mux feeds it alone, and a ``clkbuf_16`` by the pin
drives the config mux and a trunk of ``clkbuf_16`` repeaters 900 um apart on
met3 and met4 to a point between the two link muxes. The region hints are
taken off once global placement is done. The trees are built of inverters
(``clkinv_4`` to ``clkinv_16``, ``inv_12``, ``inv_16``) with at most 800 um
between cells and a slew aim of 0.16 ns.

The experiments that decided these, on the placed design with estimated
wires (latest sink, ns, ``func``/``shift``). Each ran on the placement of its
time, which changed as the floorplan did, so neighbouring rows compare best:

===================================================  =========  =========  =========
change                                               link B     pixel      config
===================================================  =========  =========  =========
first layout's flow (EXP B)                          2.86/3.93  3.60/4.06  3.03/4.13
muxes at their pins, new ``scan_clk`` trunk (EXP J)  1.84/3.18  3.22/3.80  1.67/2.27
buffers at most 800 um apart (EXP M)                 2.26/3.34  3.24/3.80  1.82/2.39
pad on the free pixel branch (EXP S)                 2.32/3.40  2.82/3.38  1.71/2.28
region hints taken off after global placement        1.68       2.67       1.51
  (tree builder's own figure, run of 17:14)
trees of inverters only (EXP X)                      1.65/2.74  2.86/3.42  1.74/2.31
builder kept off the pixel mux's net (EXP DT)        1.68       2.82/3.08  1.66
===================================================  =========  =========  =========

Options that were tried and dropped: clusters of 10 or 12 with or without a
40 or 60 um diameter (slews up to 0.41 ns and the pixel skew to 0.62 ns),
``-no_insertion_delay`` (the capture flops behind the line buffers' capture
gates then came 1.5 ns after the rest), a skew limit of 0.5 ns (no change),
splitting the leaves that missed their slew aim (the parents' slews rose and
more leaves missed), and the pixel gates moved from the pin into the central
channel (0.1 to 0.5 ns later).

The pixel tree stays sensitive to placement. Three layouts built with these
settings, whose placements differ only by the test_mode tree, gave pixel
latest sinks of 2.91, 3.03 and 3.68 ns in ``func``; the third is the one that
led to keeping the builder off the pixel mux's net. Its longest branch runs
from the gate by the pin through gap 0 of row A to the capture gates of
bank 2, about 2.1 mm, and takes the builder's H-tree 0.6 to 0.8 ns a
millimetre against about 0.5 for a chain of large inverters.

Result
------

The layout of commit 24e3456, whose register file also gates its held copies
behind 13 more clock gates (seven on the config clock and two on each of the
others), ss with maximum
RC and the 5% derate (``make clock-report``):

==========  =====  ===========  =========  ============  ==========
domain      sinks  func latest  func skew  shift latest  shift skew
==========  =====  ===========  =========  ============  ==========
``link_a``  3,950  2.111        0.070      3.182         0.071
``link_b``  3,950  2.013        0.069      3.109         0.069
``pix``     1,765  3.006        0.293      3.262         0.293
``cfg``     946    2.119        0.077      2.639         0.077
==========  =====  ===========  =========  ============  ==========

Every domain meets both limits in both modes. Against the first layout
(3.34, 3.26, 4.11 and 3.13 ns in ``func``, 4.09 to 4.49 ns in ``shift``) the
pixel tree is 1.1 ns shorter and its skew 0.4 ns smaller, and ``shift`` adds
0.26 to 1.1 ns to ``func``. The link and config trees come out 0.3 to 0.5 ns
later than on the layout of 662175c without the register file's gates (1.63,
1.83 and 1.81 ns), since the builder balances the registers behind the new
gates against the rest. The pixel domain's 0.29 ns of skew is the capture
flops behind the line buffers' capture gates against the rest. The tightest
figure is the link A tree in ``shift``, 0.32 ns under the limit.

Sign-off's clock pin slew at the typical corner was 86.7 ps against 150 on
the layout of 662175c (``--only clocks``), against 231.9 ps on the first
layout; the full run on 24e3456 is in ``runs/signoff.rst``.

Release 2.0: the tree stage on the tree's RTL
---------------------------------------------

Release 2.0 is laid out by the full flow, which up to release 1.2 stopped at
the tree stage (flow notes, section Clock tree stop and its fix). The trials
below ran the tree stage alone on the placed database of the 1.2 RTL (before
the fix) and of the 2.0 RTL (after it), three or four threads each, and
judged the trees with ``scripts/clock_report.tcl`` on estimated wires (``EXP``)
or with the routed layout's parasitics (``ROUTED``). Skew is the specification's
measure since release 2.0: the latest late arrival against the earliest
early one, common path pessimism removed per pair.

==================================================  ====================================================
trial, on the 1.2 RTL's placed database             result
==================================================  ====================================================
as built (falling-edge flops behind an ``inv_1``)   stop on ``pix_clk``
the inverter as ``clkinv_2``                        stop on ``pix_clk``
tree built without regard to timing                 all four trees built
inverter taken off, flops on the rising edge        stop on ``cfg_clk``; the same from a fresh
                                                    session of the saved database, with skew on
                                                    purpose barred, with inverters barred, and
                                                    without the no-gate-copies option
inverter taken off, built without regard to         all four trees built
timing
the falling-edge flops as ``sdfbbn``, clocked       all four trees built with timing: ``pix_clk``
straight from the inverter's input                  2.74 to 2.80 ns
==================================================  ====================================================

The last is the fix (scan swap). On the 2.0 RTL the tree stage then built
1,401 inverters for 10,744 clock pins, and the tree check found every pin on a
built tree.

The first routed 2.0 layout had ``pix`` skew of 0.503 ns (ROUTED, ``func``):
the two lock-up latches, which the builder balances by their opening edge,
closed 0.22 ns before the pixel registers and set it. With each latch on the
leaf of the flop ahead of it the skew fell to 0.423 ns, set by two SRAM clock
pins (bank 2 of line buffer B late, bank 2 of line buffer A early). The other
trials, each through routing:

===================================  ===========  ==============  ==============  =========================
trial                                ``pix``      ``pix``         ``link_a``      verdict
                                     skew (ns)    insertion,      insertion,
                                                  ``shift`` (ns)  ``shift`` (ns)
===================================  ===========  ==============  ==============  =========================
latches on their own leaves          0.503        3.100           2.945           latch closing edge early
latches on the leaf ahead (kept)     0.423        3.083           2.948           kept
the same, skew bound 0.2 ns          0.556        3.408           3.405           deeper trees, later
the same, skew bound 0.15 ns         0.556        3.408           3.405           the same trees as 0.2
non-default rules on the root only   not judged   not judged      not judged      no gain in overflow (22)
macro halo 5.52 x 5.44 um            0.600        3.437           3.175           SRAM clock pins apart
pixel trees from a hub mid-channel   0.472        3.758           3.038           insertion over 3.5 ns
===================================  ===========  ==============  ==============  =========================

The hub trial put one ``clkbuf_16`` in the middle of the central channel below
the first gap, fed from the pixel mux, with both gates and the pad beside it,
so that the way to the hub is common to every pixel sink. The common path's
pessimism then came off, but the pixel trees started 0.6 ns later and the
insertion delay passed 3.5 ns in ``shift``.

The pixel skew is set by the SRAM clock pins, each on a leaf of its own. The
builder leaves them up to 0.16 ns apart on its own estimates, and the routed
wires in the south channel, by the congested mouth of the first gap of row B,
add 0.1 to 0.16 ns to row B's (trace of bank 1 of line buffer B against bank
2 of line buffer A). Re-balancing the routed trees changed no cell: the
builder's own measure of the routed pixel tree was within its bound.

On the layout of the release the pixel skew is 0.432 ns in both modes, set by
``u_line_buffer_a.half_delay[1]`` late against the second clock pin of bank 0
of line buffer B early. Layouts of the same floorplan that differed only in
the loss flags' path gave 0.423 to 0.454 ns, the last 4 ps over the margin
target; the trees are built again on each placement, and the SRAM clock pins'
leaves land differently each time.

Slew aim after release 2.1
--------------------------

With the 2.1 RTL the tree stage stopped on ``pix_clk`` (CTS-0900, the tree
does not reach its root), on a placement that differed from 2.0's only in the
netlist. The clock structure behind the ports was the same cell for cell:
muxes, gates, the pad and every sink's path traced back to its port matched
2.0's. The mux output's ``dont_touch`` was not the cause, since the stage
stopped the same way without it. The aim on the sinks' slew was: at 0.16 ns
(128 ps at the leaves) the stage stopped, at 0.18 and 0.20 ns and with no aim
it built every tree. The aim is now 0.18 ns at ss. The limit it serves is
150 ps at the clock pins at tt, where release 2.0's trees read 90 ps.

On the 2.1 RTL with that aim, the full flow reached the GDS with every clock
pin on a built tree. ``make clock-report`` on that layout (not released):

=============  =====  ==============  ==========  ==============
domain         sinks  insertion func  skew        insertion shift
=============  =====  ==============  ==========  ==============
``link_a``     4,009  2.004           0.186       3.048
``link_b``     4,009  2.163           0.169       3.233
``pix``        1,772  2.866           0.512       3.129
``cfg``          954  2.352           0.180       2.864
=============  =====  ==============  ==========  ==============

The pixel skew passes the 0.6 ns limit but not the 0.45 ns margin target.

The stage stopped once more, on ``cfg_clk`` (CTS-0900) with the 0.18 ns aim,
on an intermediate netlist of release 2.2 that was never committed; the
committed RTL of release 2.2 passes it. The cause is still not known, and the
stage may stop again on another netlist.
