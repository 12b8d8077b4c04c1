Routing
=======

These runs took the placed and clock-treed design through global routing,
antenna repair, detailed routing and the ECO rounds. They decided the keep-out
at the mouth of the central channel, the global router's layer adjustments,
the routing layers of the clock trunks, and the ECO's repair of the
``scan_en`` tree and of hold buffers.

Global route at the mouth of the central channel
------------------------------------------------

The first global route overflowed by 446 tracks with the adjustments that had
routed six SRAMs flat elsewhere (0.45, 0.35, 0.1 and 0.1 on met1 to met4). A
later run, with more clock buffers in the same place, failed outright. The
router found 1,505 nets that had to cross the edge of the area from (420.9,
262.2) to (1090.2, 1021.2) um against 1,479 tracks across it at those
settings, reported its tightest area at (400.2, 993.6) to (427.8, 1021.2) um at
116% of what detailed routing can fill, and stopped on congestion. The log
lines are in tools/README.rst.

The congestion map put most of the overflow between x = 300 and 500 um and
y = 600 and 1,000 um, almost all of it on the horizontal layers: the west
mouth of the central channel, between bank 0 of both rows. Every wire between
the west region and the central channel enters there. That is the FIFOs' read
data, and above all the register file's status snapshots and settings for both
links (about 190 bits each way per link), since the placer puts the register
file at the west end of the central channel. The placer had also filled the
mouth itself with register file cells, so their pins took the tracks that the
through wires needed.

Two changes followed. A soft keep-out now covers the mouth, from the 20 um
lane west of the macros to 40 um into the channel, over the channel's whole
height (``scripts/floorplan.py``). The adjustments became 0.3, 0.25, 0.05 and
0.05: the detailed router had finished every earlier run with no violation
even at 446 overflow tracks, so the larger reserve only cost capacity where it
was short.

=====================================  ===========  ===========  ===========
figure                                 first route  adjustments  keep-out
=====================================  ===========  ===========  ===========
global route overflow (tracks)         446          112          48
tightest area                          n/a          112 %        105 %
antenna nets left after repair         2            1            0
detailed route violations              0            0            0
=====================================  ===========  ===========  ===========

The final layout ends its global route with 294 overflow tracks (122 on met1,
62 on met2, 107 on met3, 3 on met4), none of them above two tracks on an edge.
The port buffers, the repaired ``scan_en`` tree and the shift-mode hold cells
added about 3,800 cells after the keep-out run, and the overflow grew again. The target of no overflow at
global route is therefore not met. The detailed router closes with no
violation in about two minutes, so the layout was taken on.

Antennas
--------

The SRAM LEF of the kit gives its inputs no gate area, so the flow builds a
run-time copy with ``ANTENNAGATEAREA 0.06`` on each of its 59 input pins and
places and routes with it. After global route, ``repair_antennas`` with a 30 %
margin found 168 nets in the first run and cured them with 36 diodes and 16
repeaters. Up to two nets were still reported after repair in some runs. The
detailed router cures antennas at its end, and its last pass in every run
reported none. Sign-off's antenna check is the judge.

ECO
---

``flow/eco.tcl`` reads the routed database with its own extracted parasitics
at both corners and repairs only what misses, once in ``func`` and once in
``shift``. A round removes the fill, opens an incremental global route,
repairs, legalizes, closes the incremental route, repairs antennas, routes in
detail and fills again. The limits are judged with ``scan_en`` and the scan
inputs free, because sign-off judges the ``scan_en`` tree's slews in every mode
while the flow's own timing, with those ports held by case analysis, did not
see them (367 pins over 1.0 ns, up to 1.69 ns, in the first sign-off timing
run). Hold repair can leave a delay cell driving a whole net (a ``hold`` cell
drove 122 fF against 81 fF in the second sign-off timing run), so slews and
loads are repaired once more after it.

In the final layout the ``func`` round found 386 broken limits and hold at
0.110 ns, resized 117 cells and added 28 buffers and 39 hold cells. The
``shift`` round found hold at 0.146 ns against its 0.25 ns margin and added
1,217 hold cells. Both rounds ended with no routing violation.

Result
------

=====================================  ========================
figure                                 final layout
=====================================  ========================
wire length (signal nets)              2.886 m
vias                                   420,767
detailed route violations              0
global route overflow                  294 tracks
cells (no fill, no taps)               42,389, 555,690 um2
utilization (cells, taps, macros)      50.1 %
=====================================  ========================

Timing with extracted parasitics (ss with maximum RC, ff with minimum RC):

==============  ==========  ==========  ==========  ==========
group           setup ss    hold ss     setup ff    hold ff
==============  ==========  ==========  ==========  ==========
``link_a_clk``  4.448       0.600       6.198       0.182
``link_b_clk``  4.450       0.569       6.215       0.189
``pix_clk``     1.327       0.692       5.138       0.209
``cfg_clk``     11.429      0.704       19.386      0.183
resets          1.098       0.536       8.311       0.174
crossings       7.167       not timed   10.921      not timed
``scan_clk``    14.415      0.785       17.425      0.248
==============  ==========  ==========  ==========  ==========

Every figure is the flow's own, from one session per mode with both corners
loaded. Those that touch the SRAMs rest on their typical view and are
estimates. Sign-off's own timing is in ``runs/signoff.rst``.

Closure layouts
---------------

The layouts of commits 662175c and 24e3456 reworked the floorplan and the
clock trees (``runs/cts.rst``) and took the hold cells between domains out of
``shift``. The second of them also gates the register file's held copies
(``runs/idle_power.rst``), which took 1,600 cells out of the central channel.

Hold cells in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~

The first layout carried about 4,400 hold cells for ``shift`` alone (3,175
from the shift stage at a 0.25 ns margin and 1,217 from the last ECO round).
They sat on functional D paths between domains, such as
``u_pixel_settings.held_data`` to ``destination_data``, which no flop captures
while ``scan_en`` is 1. The kit's scan flops give the D pin's setup and hold
no condition on ``SCE``, so the timer timed them. ``constraints/shift.sdc`` now
makes the scan flops' D pins false paths in ``shift``, with the scan shift
simulation as the check, and the flops outside the chains keep their checks.
On the layout of 24e3456 the shift stage added 19 hold cells and the last ECO
round 38.

The flow's hold in ``shift`` had been 36 ps better than sign-off's on the same
layout. Timing the flow's own database with sign-off's parasitics gave
sign-off's figure to the picosecond, so the difference was extraction. The
technology LEF gives the cuts no resistance. The flow now sets the kit's cut
resistances and extracts in OpenROAD from the DEF, as sign-off does; the
layout tool's own extraction, with the same rules, gave 4 to 9% more
capacitance (``runs/handoff.rst``). With that, one hold margin serves both
modes (0.12 ns).

Congestion
~~~~~~~~~~

Pictures of cell density and of the gcells over capacity, each from a global
route of the layout's placement with the flow's settings (``make maps``):
``runs/first_density.png`` and ``runs/first_congestion.png`` for the first
layout, ``runs/final_density.png`` and ``runs/final_congestion.png`` for the
layout of 52178a4 (section Release layout).

The first layout packed the link regions to 60 to 65% (0.13 mm² of cells in
0.21 mm²) and its overflow sat at the west mouth, where the register file's
cells, the link trees' leaves and the repair buffers stood. The closure
layouts take the region hints off after global placement, widen the link
regions by 70 um (FIFO strips of 100 um, east strip of 40 um) and give the
central channel 70% of the height. The mouth is clear. The overflow that is
left lies in gap 0 of row A, the only way between the north and the central
channel near the west: the register port's wires from the north edge to the
register file, ``pll_trim``, the pixel and config trees from their roots by
the pins, and line buffer A's SRAM clock and read side. The north channel is
117 um high, against 323 um before. On the layout of 662175c the flow's global
route ended with 1,125 overflow tracks, 871 of them in that gap; with the
register file 1,600 cells smaller, the layout of 24e3456 ends with 179, at
most 111% of what detailed routing can fill in the tightest area. Detailed
routing closed with no violation in every layout. Moving the ``pll_trim`` pins
east of gap 1 and spreading the register pins west is the next thing to try;
it was not run.

=====================================  ========================  ========================
figure                                 first layout              24e3456
=====================================  ========================  ========================
wire length (signal nets)              2.886 m                   2.436 m
vias                                   420,767                   362,603
detailed route violations              0                         0
global route overflow                  294 tracks                179 tracks
cells (no fill, no taps)               42,389, 555,690 um2       37,121, 527,821 um2
utilization (cells, taps, macros)      50.1 %                    49.5 %
=====================================  ========================  ========================

Timing of the layout of 24e3456 with extracted parasitics (ss with maximum
RC, ff with minimum RC), the flow's own report:

==============  ==========  ==========  ==========  ==========
group           setup ss    hold ss     setup ff    hold ff
==============  ==========  ==========  ==========  ==========
``link_a_clk``  4.801       0.593       6.394       0.181
``link_b_clk``  4.294       0.645       6.419       0.172
``pix_clk``     1.627       0.635       5.202       0.161
``cfg_clk``     12.903      0.693       19.803      0.182
resets          3.931       0.730       9.513       0.262
crossings       8.075       not timed   11.117      not timed
``scan_clk``    15.431      0.635       17.725      0.161
==============  ==========  ==========  ==========  ==========

Release layout
--------------

The layout of commit 42c4edd takes up the RTL change of e653006 (the FIFO
storage and the links' held status copies without reset, 29,115 cells at
synthesis against 28,929) and two floorplan changes aimed at gap 0 of row A.

The pin placer had put the register port's pins at the east end of their
range (x 1,080 to 1,111) and ``pll_trim`` at the west end of its own (x 1,191
to 1,212), both beside gap 0, so their wires went down that gap together with
the pixel trunk and line buffer A's read side. The register port now has the
stretch of the north edge over the west region (x 20 to 428), from where its
wires come straight down beside row A to the register file at the central
channel's mouth, and the range of ``pll_trim`` starts in gap 1 (x 1,875 to
2,638). The pin placer put all 24 trim pins over that gap (x 1,875 to 1,896),
so their wires go down gap 1.
With the pins moved alone, the overflow fell from 179 to 17 tracks, all on
gcell edges at the outer mouths of gap 0 of each row, where the write side's
wires turn along the north or south channel towards the second and third
macros.

Two ways of relieving those mouths were tried at global route:

=====================================  ========================  ===========================
change                                 result                    kept
=====================================  ========================  ===========================
write sides' regions reach the third   the tree builder          no
macro (x 1,925)                        stopped, the config tree
                                       did not reach its root
write sides' regions reach the middle  158 overflow tracks       no
of the second macro                    spread along the channel
soft keep-outs over the gaps reach     13 tracks                 yes
60 um into the north and south
channels
=====================================  ========================  ===========================

The first global route ends with 13 tracks over on 13 gcell edges, and the
route after repair with 9 on 9 edges, one track each: six at the corners
where gap 0 meets the second macro of each row, one at the south-west corner
of the first macro of row A, and two in the register port's corridor west of
row A. They exceed only the capacity left after the flow's layer adjustments,
which hold back 30% to 5% of each layer for detailed routing. The router
reports free tracks on every one of those edges, as it did for the 179 tracks
of 24e3456, and detailed routing ends with no violation. The log lines are in tools/README.rst.

=====================================  ========================  ========================
figure                                 24e3456                   42c4edd
=====================================  ========================  ========================
global route overflow                  179 tracks                13 tracks
detailed route violations              0                         0
cells (no fill, no taps)               37,121, 527,821 um2       37,302, 509,619 um2
utilization (cells, taps, macros)      49.5 %                    49.1 %
worst setup, flow, ss                  1.627 ns (``pix_clk``)    2.158 ns (``pix_clk``)
worst hold, flow, ff                   0.161 ns                  0.159 ns (``cfg_clk``)
pixel insertion, ``shift``             3.262 ns                  3.106 ns
=====================================  ========================  ========================

The layout of commit 52178a4, which takes up the RTL change of that commit
(the links' snapshot handshake kept through a loss, 29,067 cells at
synthesis), was routed with the same floorplan. Its first global route ends
with 10 tracks over on 10 gcell edges and the route after repair with 12, one
track each, again only over the adjusted capacity and with free tracks on
every edge: eight at the north mouth of gap 0 of row A and the corner below
it, four beside the first macro of row A on the register port's corridor.
Detailed routing ends with no violation, with 37,673 cells (518,016 um2)
and 49.3% utilization.

Release 2.0: global route of the full flow
------------------------------------------

The full flow's first global route of release 2.0 (at the layout kept) ended
with 22 tracks over the adjusted capacity on 22 gcell edges, and 11 on 11
after the repair inside the incremental route, each one track over and all
inside the capacity held back for detailed routing. The detailed router ended
with no violation. The edges lie at macro corners: below the west and east
ends of bank 0 of row A (y 1,221 um), along the lane west of that bank, where
the register port's wires come down from the north edge (x 345 to 441 um),
and by the first gap's mouths. The congestion map is
``runs/final_congestion.png``. Trials, each from the floorplan (first route,
then after repair; ``GRT`` the router's count):

=====================================================  ============  =================================
trial                                                  overflow      effect
=====================================================  ============  =================================
as kept (halo 2.76 x 2.72 um, adjustments 0.3, 0.25,   22, then 11
0.05, 0.05)
met1 and met2 held back 0.25 and 0.2                   11, then 8    first detailed pass 1,895
                                                                     violations against 1,837
macro halo 5.52 x 5.44 um                              10, then 7    ``pix`` skew 0.600 ns (limit 0.6)
both                                                   5, then 4     not routed on
halo 8.28 x 8.16 um                                    6, then 6
halo 11.04 x 10.88 um                                  6, then 5
halo 5.52, register pins 4 tracks apart                36, then 21   the pins' wires crowd the region
halo 5.52, register pins 8 tracks apart                20, then 18
more congestion rounds (50, 150)                       unchanged     the router stops after 6 rounds
=====================================================  ============  =================================

A wider halo halves the overflow but moves the pixel tree's SRAM clock pins
apart (the trees are built again on the new placement), and the register
pins spread along the north edge make it worse. The layout keeps release 1.0's
floorplan, and global route overflow stays open.

The layout of the release, which differs from the first only in the loss
flags' path, the capture flops' drive and what follows from them in the tree
and repair, ends its first global route with 20 tracks over on 20 gcell edges
and its route after repair with 17 on 16, each again with free tracks and
inside the capacity held back; detailed routing ends with no violation. The
edges lie where the first layout's did: the mouths of the first gap of each
row (the pixel trunk and the pixel tree's root nets), the corners below bank
0 of row A and the register port's lane west of it.
