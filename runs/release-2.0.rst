Release 2.0
===========

Release 2.0 is commit ``c18cf6b``, released on 2026-12-23, a full-layer spin
of release 1.2: the tree's RTL laid out by the tree's own flow, from synthesis
to the GDS, with the fixes of the hand-off review (design review, rows G1 to
G5). Its function is release 1.2's. To build it::

   make signoff SIGNOFF_FLAGS=--release

The figures below are from the record run on the layout of commit ``ab90eaa``
(final DEF sha256 ``fb64276018f7``, GDS ``3c5bed76a540``, hand-off netlist
``814a3ea85562``) and the own checks on the same layout, and those of release
1.2 from its record run on its ECO layout (DEF ``dfec8a1c1913``), unless a row
names another run. The Liberty views are those of commit ``2d04ef8``, which
changed only how they are written.

What changed and why
--------------------

* The full flow builds the clock trees (flow notes, section Clock tree stop and
  its fix). Up to release 1.2 it stopped at the tree stage on ``pix_clk``:
  synthesis built each falling-edge loss capture flop as a rising-edge flop
  behind an inverter of its own, which the tree builder did not take into the
  tree. The scan swap now gives those flops the library's falling-edge scan
  flop. The trial of release 1.2 that took the inverter off stopped on
  ``cfg_clk`` instead, with the flops on the wrong edge; which data path made
  the builder stop there was not found, and with the library's flop all four
  trees build. A stage check now fails when a register or macro clock pin is
  on no built tree; on the stopped build's placed database it fails on all
  10,630 pins.
* G1. The clock report measures skew as the specification now states it: the
  latest late arrival against the earliest early arrival, common path
  pessimism removed per pair, over every register clock pin with its active
  edge and both SRAM clock pins. Release 1.2 measured so: ``pix`` 0.668 ns in
  ``func`` and 0.655 ns in ``shift``, over the 0.6 ns limit (the old measure
  gave 0.451 and 0.438 ns).
* G2. The two falling-edge capture flops are in the pixel chain behind a
  lock-up latch each, and the stage check refuses a chain that changes from
  rise to fall without one. All four capture flops are in scan; only the
  synchronizer stages ahead of the last are not.
* G3. The Liberty check refuses any figure optimistic by more than 0.1 ps, the
  SDC check any more than 0.5 ps above sign-off (the rounding of each). The
  first views failed the Liberty check, and the views are now mended where
  they are written (below).
* G4. ``pix_clk`` is constrained at 12.886 ns, its period at full positive
  trim, in the constraints and so in the hand-off SDC.
* G5. Each clock may be high for 45% to 55% of its period (an assumption for
  its owner to confirm, integration notes, section Clocks); every path from one
  edge to the other gets the missing 5% of the period as setup uncertainty.
* ``VERSION`` reads 0x00020000.
* ``make signoff`` builds the release by the full flow. The ECO rules take its
  routed database as their base, for the next functional ECO; sign-off's frozen
  check does not apply to a full spin.
* Each loss flag takes a fixed path to its capture flops' set pins, as the
  specification (section Resets) asks: the port's input buffer is a
  ``clkbuf_16``, the set gate has drive 8, and the four capture flops keep
  drive 1 once the tree is built (flow notes, section Placement). The first
  layouts without it failed the short-flag sweep on pulse widths at the set
  pins (below).

Floorplan, trees and routing
----------------------------

The floorplan is release 1.0's: outline, pin sides and ranges, macro rows and
keep-outs. The pins are placed again inside their ranges and land where they
did on the first 2.0 layout. The tree stage built every clock pin into a tree
(10,744 pins in ``func``); each lock-up latch takes the leaf of the flop ahead
of it (Clock trees, section Release 2.0).

Global route: 20 tracks over the adjusted capacity on 20 gcell edges at the
first route and 17 on 16 after repair, all inside the capacity held back for
detailed routing, which ends with 0 violations (Routing, section Release 2.0).
The congestion map is ``runs/final_congestion.png``, the placement
``runs/placed.png``, the routed layout ``runs/routed.png`` and
``runs/layout.png``.

Release 1.2 against release 2.0
-------------------------------

Timing is sign-off's (record runs), in ns, with the worst register-to-register
slack of each mode; ss is ``ss_100C_1v60`` with maximum RC, ff
``ff_n40C_1v95`` with minimum RC.

===================================  ========================  ========================
figure                               release 1.2               release 2.0
===================================  ========================  ========================
setup, ``func``, ss / tt / ff        2.143 / 4.753 / 5.256     1.904 / 4.211 / 4.530
hold, ``func``, ss / tt / ff         0.605 / 0.279 / 0.156     0.629 / 0.282 / 0.158
setup, ``shift``, ss / tt / ff       13.909 / 16.185 / 17.132  14.449 / 15.641 / 16.131
hold, ``shift``, ss / tt / ff        0.623 / 0.279 / 0.156     0.629 / 0.282 / 0.158
clock pin slew at tt                 121.9 ps                  90.0 ps
power (workload, ss)                 110.4 mW                  107.7 mW
idle share (standard cells)          9.8%                      10.1%
static IR drop                       0.353%                    0.350%
cells at synthesis                   29,044                    29,138
cells placed (no taps, fill)         38,091                    37,388
utilization (cells, taps, macros)    49.4%                     49.2%
wire length                          2.485 m                   2.387 m
global route overflow                10 tracks (1.0's)         17 tracks on 16 edges
shift-mode hold cells                51 (1.0's, see below)     58
DRC, antennas                        0, 0                      0, 0
===================================  ========================  ========================

In ``shift`` the worst output slack at ss is 14.332 ns (``scan_out[2]``).

Clock report (``make clock-report``, slow corner with maximum RC, 5% derates),
skew by the specification's measure and, in brackets, the late arrivals'
spread of the releases up to 1.2, in ns. Release 1.2's figures are this report
on its ECO layout with its own constraints:

=========  ======  ======================  ======================  ======================  ======================
domain     sinks   1.2 ``func``            2.0 ``func``            1.2 ``shift``           2.0 ``shift``
                   skew / insertion        skew / insertion        skew / insertion        skew / insertion
=========  ======  ======================  ======================  ======================  ======================
link_a     4,009   0.270 (0.118) / 2.377   0.199 (0.102) / 1.884   0.270 (0.118) / 3.480   0.198 (0.102) / 2.946
link_b     4,009   0.260 (0.152) / 2.052   0.172 (0.076) / 1.875   0.260 (0.152) / 3.169   0.172 (0.076) / 2.957
pix        1,772   0.668 (0.451) / 3.110   0.432 (0.221) / 2.814   0.655 (0.438) / 3.369   0.432 (0.221) / 3.077
cfg        954     0.213 (0.106) / 2.127   0.218 (0.095) / 2.419   0.214 (0.106) / 2.649   0.218 (0.095) / 2.919
=========  ======  ======================  ======================  ======================  ======================

Release 1.2 has 1,770 pixel sinks; 2.0 adds the two lock-up latches. Every
domain of 2.0 meets both margin targets (insertion at most 3.35 ns, skew at
most 0.45 ns) in both modes. The pixel skew, 18 ps inside its target, is set
by ``u_line_buffer_a.half_delay[1]`` late against the second clock pin of
bank 0 of line buffer B early. The SRAM clock pins each have a leaf of their
own, the builder leaves them up to 0.16 ns apart, and the routed wires in the
south channel add to row B's. Layouts of this floorplan that differed only in
the loss flag's path gave 0.423 to 0.454 ns, so the margin to the target is
about as wide as that scatter.

Hold cells: the shift stage added 19 and the ``shift`` ECO round 39, 58 in all
(213 with those of the tree stage, global route and ``func``). Release 1.0's
route record gives 1,217 for its ``shift`` round with a 0.25 ns margin on an
earlier layout; on the released 1.0 layout, rebuilt from ``648866b``, the two
rounds added 19 and 32, and releases 1.1 to 1.2 added none. The chains are
stitched by location within a domain, so a shift path is a short wire between
neighbours.

Worse than release 1.2, and why:

* Setup in ``func``, 0.24 ns less at ss (and 0.54 and 0.73 ns less at tt and
  ff): ``pix_clk`` is timed at 12.886 ns instead of 12.987 ns, and half-cycle
  paths get 0.644 ns more uncertainty for the duty cycle. The worst path at ss
  runs from ``u_timing_generator.active_h_active[0]`` to
  ``u_switch_control.lead_high[15]``.
* Setup in ``shift`` at tt and ff, 0.54 and 1.00 ns less: the falling-edge
  capture flops now shift, and their path into the next rising-edge flop is a
  half-cycle path with 2.0 ns more uncertainty for the duty cycle.
* ``cfg`` insertion delay, 0.29 ns later in ``func`` and 0.27 ns in
  ``shift``, still 0.43 ns inside its target.
* Global route overflow, 17 tracks against 10 (Routing, section Release 2.0).
* The idle share, 10.1% against 9.8%: the idle power fell by 2% (5.219
  against 5.332 mW of standard cells), the workload's by 5% (51.932 against
  54.628 mW), with shorter wires (2.387 against 2.485 m).

Runs
----

* Record run: ``signoff run signoff/dprx.toml --record`` on the layout,
  SIGNOFF PASS, 29 passed (frozen, rebuilt, levels, faults, record not
  applicable), 24 minutes.
* Own checks on the same layout (``make own-checks``): clock report pass,
  utilization 49.2%, scan shift pass on all eight chains (1,333, 1,333, 1,334,
  1,333, 1,333, 1,334, 1,731 and 939 flops), four-state pass in six runs
  (``restart_a``, ``restart_b``, ``workload``, ``link_status``, ``short_loss``,
  ``msa_read``), idle power 10.1% of the workload's (5.219 against 51.932 mW
  of standard cells; limit 15%).
* Scan fault cases (``make scan-sim-fault``): a cut scan input, a raw reset and
  a lock-up latch turned into a buffer each fail exactly one chain; without the
  latch chain 6 comes out one cycle early.
* Views (``make views``, ``make check-views``): LEF pass; Liberty pass at every
  corner in both modes, nowhere optimistic, largest difference 0.4 ps
  pessimistic (``reg_ack`` output hold at ss); SDC pass, 30 slacks within
  10 ps of sign-off and at most 0.5 ps above it. The Liberty fault case
  (a fast view with ``video_data[0]`` 10% slower) is refused.
* Restart runs with delays at ss and ff (``make restart-gatesim``, four runs a
  corner): all pass, every restart realigned within 1.66 frames, no
  pixel-clock flop unknown, 0 torn MSA reads. ``msa_read`` at ss first failed
  on a setup check at a lock-up latch, asynchronous by design, and passes
  judged again after the judge accepts that latch (``runs/gatesim.rst``,
  section Release 2.0).
* Short-flag sweep (``make flag-sweep GATESIM_CORNERS="slow fast"``): FAIL at
  both corners on link reset length, with no timing-check violation outside
  what its judge accepts (below). Its judge's fault case is refused.
* Mutants and coverage (sign-off, release bench): 96.7% all, 90.0% control,
  the same three survivors; lines 99.1%, branches 97.6%.

Liberty views
-------------

The first views of 2.0 failed the tightened check: 141 of 1,908 port figures
were optimistic, 131 of them at outputs by up to 5.4 ps (``video_data[26]``
output setup at ss), and ``reg_req``'s input setup was 70 ps pessimistic at
ss, over the 15 ps bound. The timing-model writer gives each output table
three or four load points, from the port's own wire (0.142 pF for
``video_data[26]`` at ss) to far beyond any top level's load, so a 20 fF load
falls between the first two, where the model interpolates a straight line
across a bent curve. It also times the input checks with every output loaded
far beyond the constraints, and the ``reg_ack`` net, which drives a gate on
every ``reg_req`` path too, then slows them.

``flow/view_tables.tcl`` now times each budgeted output again, in the session
that writes the view, at the writer's load points and at the constraints'
load and its doublings, and moves every setup and hold table of a budgeted
input to the block's own figure at ideal transitions. Every figure is rounded
0.01 ps to the pessimistic side. Rows of the writer's tables differ by a
constant across loads (to 0.02 ps), so each row keeps its offset. Spot checks
at 10 to 300 fF on three outputs stay within 0.5 ps of the block. Arcs of
unbudgeted ports and cross-clock arcs keep the writer's tables.

Short loss flags
----------------

The sweep of the first 2.0 layout, whose port buffer drove the whole wire to
a ``nand2_1`` set gate, failed on pulse-width violations at the set pins for
flags of 0.6 to 1.0 ns at ss and at the floor at ff, and on 24 short link
resets at ss. A fast path of a ``buf_1`` port buffer ahead of a ``clkbuf_16``
left 572 pulse-width violations at ss on a falling-edge capture flop (the
pulse came out 0.62 ns at the set pin against 0.63 ns). With the port buffer
itself the ``clkbuf_16``, the setup repair after the tree had sized one
falling-edge flop up to ``sdfbbn_2``, whose set pin needs 0.74 ns at that
edge, and 572 violations stood at ss again. On the layout of this release no
pulse-width violation stands at either corner, but the sweep fails:

===========  ======  ======  ======  ======  =============================================
corner       flags   not     below   short   shortest link reset, bound
                     caught  floor   resets
===========  ======  ======  ======  ======  =============================================
ss           12,012  0       286     40      33.771 ns, 38.380 ns (2 pixel + 1 link clock)
ff           12,012  0       572     1       33.773 ns, 38.380 ns
===========  ======  ======  ======  ======  =============================================

Every flag from the floor up reached the pixel side within 2.19 pixel clocks (2.06 at ff)
and reset its link; the short resets come from flags of 0.35 to 1.5 ns that
rise 0.65 to 0.9 ns after a rising edge at the ``pix_clk`` pin (at ss). Such a
flag sets both capture flops about 1.2 ns before the next rising edge reaches
them, and the rising-edge flop's hold path (its ``Q`` through an ``and2_0`` to
its ``D``) has not settled when that edge comes, so the flop loads 0 as its
set releases, as the RTL's own comment foresees. The falling-edge flop keeps
the flag, but it clears at the first falling edge after the loss is seen,
half a pixel clock before the rising-edge flop would, so the link reset lasts
1.5 pixel clocks and one link clock, about 32 ns, instead of the two pixel
clocks and one link clock that the specification (section Resets) gives.
That is also shorter than a config clock (37 ns), so the config side's
synchronizer of the link reset may not sample it. The hazard comes from the
RTL and is in releases up to 1.2 as well; their sweeps passed because the
flag's path put no sweep point inside the window. A fix needs an RTL change
(the link reset held until both capture flops' domains have seen the loss,
or the config side's copy of the link reset asserted asynchronously), which
this release does not make.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean clone of
``c18cf6b``, with an empty ``HOME``, took 43 minutes. The full flow rebuilt the
layout byte for byte (final DEF ``fb64276018f7``, GDS ``3c5bed76a540``,
hand-off netlist ``814a3ea85562``, slow Liberty view ``240d47477fdd``)::

  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS dprx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks that followed in the same target passed: both clock reports,
utilization 49.2%, scan shift on all eight chains, the six four-state runs
and idle power at 10.1%.

Listed misses
-------------

* The short-flag sweep finds link resets shorter than the specification's
  minimum (above).
* Global route overflow is not 0 (above).
* The duty-cycle range and the ``pll_trim`` format await their owners'
  confirmation.
* The misses of release 1.2 that stand: the loss flag's floor, the reset
  window's rule bound in the runs with delays, the first-word window, three
  surviving mutants, and the bench at 67 s against the 40 s aim.
