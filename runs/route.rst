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
later run, with more clock buffers in the same place, failed outright:

::

  [WARNING GRT-1285] 1505 nets must cross the edge of the area from (420.9, 262.2)
  to (1090.2, 1021.2) um, but at these settings the router counts 1479 tracks across it
  [INFO GRT-9011] Tightest area (400.2, 993.6) (427.8, 1021.2) um: 116% of what
  detailed routing can fill
  [ERROR GRT-0232] Routing congestion too high.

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
