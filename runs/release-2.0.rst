Release 2.0
===========

Release 2.0 is a full-layer spin of release 1.2: the tree's RTL laid out by
the tree's own flow, from synthesis to the GDS, with the fixes of the hand-off
review (design review, rows G1 to G5). Its function is release 1.2's. To build
it::

   make signoff SIGNOFF_FLAGS=--release

The figures below are from the record run on the layout of commit ``8d69531``
(final DEF sha256 ``4db448b51602``, GDS ``267b35c5446d``, hand-off netlist
``7213de575132``), and those of release 1.2 from its record run on its ECO
layout (DEF ``dfec8a1c1913``), unless a row names another run.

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
  SDC check any more than 0.5 ps above sign-off (the rounding of each). The SDC
  views pass; the Liberty views do not (Listed misses).
* G4. ``pix_clk`` is constrained at 12.886 ns, its period at full positive
  trim, in the constraints and so in the hand-off SDC.
* G5. Each clock may be high for 45% to 55% of its period (an assumption for
  its owner to confirm, integration notes, section Clocks); every path from one
  edge to the other gets the missing 5% of the period as setup uncertainty.
* ``VERSION`` reads 0x00020000.
* ``make signoff`` builds the release by the full flow. The ECO rules take its
  routed database as their base, for the next functional ECO; sign-off's frozen
  check does not apply to a full spin.

Floorplan, trees and routing
----------------------------

The floorplan is release 1.0's: outline, pin sides and ranges, macro rows and
keep-outs. The pins are placed again inside their ranges. The tree stage built
1,401 inverters for 10,744 clock pins, every pin on a built tree. The first
routed layout had ``pix`` skew of 0.503 ns, set by the lock-up latches, which
the builder balances by their opening edge; each latch now takes the leaf of
the flop ahead of it (Clock trees, section Release 2.0). Trials of a tighter
skew bound, a wider macro halo and a pixel hub in mid-channel were worse
(same section).

Global route: 22 tracks over the adjusted capacity on 22 gcell edges at the
first route and 11 on 11 after repair, one track each, all inside the capacity
held back for detailed routing; detailed routing ends with 0 violations
(Routing, section Release 2.0). The congestion map is
``runs/final_congestion.png``, the placement ``runs/placed.png``, the routed
layout ``runs/routed.png`` and ``runs/layout.png``.

Release 1.2 against release 2.0
-------------------------------

Timing is sign-off's (record runs), in ns; ss is ``ss_100C_1v60`` with maximum
RC, ff ``ff_n40C_1v95`` with minimum RC.

===================================  ====================  ====================
figure                               release 1.2           release 2.0
===================================  ====================  ====================
setup, ``func``, ss / tt / ff        2.143 / 4.753 / 5.256  2.045 / 4.235 / 4.544
hold, ``func``, ss / tt / ff         0.605 / 0.279 / 0.156  0.615 / 0.282 / 0.158
setup, ``shift``, ss / tt / ff       13.909 / 16.185 /     14.152 / 15.656 /
                                     17.132                16.138
hold, ``shift``, ss / tt / ff        0.623 / 0.279 / 0.156  0.629 / 0.282 / 0.158
clock pin slew at tt                 121.9 ps              91.9 ps
power (workload, ss)                 110.4 mW              107.7 mW
idle share (standard cells)          9.8%                  10.1%
static IR drop                       0.353%                0.350%
cells at synthesis                   29,044                29,138
cells placed (no taps, fill)         38,091                37,712
utilization (cells, taps, macros)    49.4%                 49.2%
wire length                          2.485 m               2.389 m
global route overflow                10 tracks (1.0's)     11 tracks on 11 edges
shift-mode hold cells                51 (1.0's, see below)  76
DRC, antennas                        0, 0                  0, 0
===================================  ====================  ====================

Clock report (``make clock-report``, slow corner with maximum RC, 5% derates),
skew by the specification's measure and, in brackets, the late arrivals'
spread of the releases up to 1.2, in ns. Release 1.2's figures are this report
on its ECO layout with its own constraints:

=========  ======  ======================  ======================  ======================  ======================
domain     sinks   1.2 ``func``            2.0 ``func``            1.2 ``shift``           2.0 ``shift``
                   skew / insertion        skew / insertion        skew / insertion        skew / insertion
=========  ======  ======================  ======================  ======================  ======================
link_a     4,009   0.270 (0.118) / 2.377   0.194 (0.097) / 1.876   0.270 (0.118) / 3.480   0.194 (0.097) / 2.948
link_b     4,009   0.260 (0.152) / 2.052   0.164 (0.069) / 1.872   0.260 (0.152) / 3.169   0.164 (0.069) / 2.964
pix        1,772   0.668 (0.451) / 3.110   0.423 (0.229) / 2.820   0.655 (0.438) / 3.369   0.423 (0.229) / 3.083
cfg        954     0.213 (0.106) / 2.127   0.209 (0.086) / 2.429   0.214 (0.106) / 2.649   0.209 (0.086) / 2.940
=========  ======  ======================  ======================  ======================  ======================

Release 1.2 has 1,770 pixel sinks; 2.0 adds the two lock-up latches. Every
domain of 2.0 meets both margin targets (insertion at most 3.35 ns, skew at
most 0.45 ns) in both modes. The pixel skew, 27 ps inside its target, is set by
two SRAM clock pins (bank 2 of line buffer B late, bank 2 of line buffer A
early): each SRAM pin has a leaf of its own, the builder leaves them up to
0.16 ns apart, and the routed wires in the south channel add to row B's.

Hold cells: the shift stage added 19 and the ``shift`` ECO round 57, 76 in all
(243 with those of ``func``). Release 1.0's route record gives 1,217 for its
``shift`` round with a 0.25 ns margin on an earlier layout; on the released
1.0 layout, rebuilt from ``648866b``, the two rounds added 19 and 32, and
releases 1.1 to 1.2 added none. The chains are stitched by location within a
domain, so a shift path is a short wire between neighbours; the 25 more than
1.0 are not traced to a cause.

Worse than release 1.2, and why:

* Setup in ``func`` at ss, 98 ps less (and 0.52 and 0.71 ns less at tt and
  ff): ``pix_clk`` is timed at 12.886 ns instead of 12.987 ns, and half-cycle
  paths get 0.644 ns more uncertainty for the duty cycle.
* Setup in ``shift`` at tt and ff, 0.53 and 0.99 ns less: the falling-edge
  capture flops now shift, and their path into the next rising-edge flop is a
  half-cycle path with 2.0 ns more uncertainty for the duty cycle.
* ``cfg`` insertion delay, 0.30 ns later in both modes, still 0.41 ns inside
  its target.
* The idle share, 10.1% against 9.8%: the idle power fell by 2% (5.217
  against 5.332 mW of standard cells), the workload's by 5% (51.867 against
  54.628 mW), with shorter wires (2.389 against 2.485 m) and a lighter clock
  network (15.8 against 18.4 mW of clock power in sign-off's workload power).
* The bench's run time, 99 s against 81 s. The benches are release 1.2's but
  for ``VERSION``. The record run shared the machine with eight gate-level
  runs and the view builds; the bench was not timed alone.

Runs
----

* Record run: ``signoff run signoff/dprx.toml --record`` on the layout,
  SIGNOFF PASS, 29 passed (frozen, rebuilt, levels, faults, record not
  applicable), 28 minutes.
* Own checks on the same layout (``make own-checks``): clock report pass,
  utilization 49.2%, scan shift pass on all eight chains (1,333, 1,333, 1,334,
  1,333, 1,333, 1,334, 1,731 and 939 flops), four-state pass in six runs
  (``restart_a``, ``restart_b``, ``workload``, ``link_status``, ``short_loss``,
  ``msa_read``), idle power 10.1% of the workload's (5.217 against 51.867 mW
  of standard cells; limit 15%).
* Scan fault cases (``make scan-sim-fault``): a cut scan input, a raw reset and
  a lock-up latch turned into a buffer each fail exactly one chain; without the
  latch chain 6 comes out one cycle early.
* Views (``make views``, ``make check-views``): LEF pass; SDC pass, 30 slacks
  within 10 ps of sign-off and at most 0.5 ps above it; Liberty FAIL (below).
* Restart runs with delays at ss and ff: GATESIM.
* Short-flag sweep: SWEEP.
* Mutants and coverage (sign-off, release bench): 96.7% all, 90.0% control,
  the same three survivors; lines 99.1%, branches 97.6%.

Listed misses
-------------

* The Liberty views fail 9 checks of the tightened view check: 133 of 1,236
  port figures are optimistic, by up to 8.5 ps (``video_data[26]`` output setup at
  ss), and ``reg_req``'s input setup is 36 ps pessimistic at ss, over the
  15 ps bound, on a path with 31 ns of slack. The output figures scatter by
  about +-8 ps around the block's. The timing-model writer gives each output
  three load points (0.13, 0.55 and 2.23 pF for ``video_data[26]`` at ss), and
  the check's 20 fF load falls between the first two, where the model
  interpolates. Neither a load nor a capacitance limit in the views' SDC moved
  the points. Not mended in this release.
* Global route overflow is not 0 (above).
* The duty-cycle range and the ``pll_trim`` format await their owners'
  confirmation.
* The misses of release 1.2 that stand: the loss flag's floor, the reset
  window's rule bound in the runs with delays, the first-word window, three
  surviving mutants, and the bench at 99 s against the 40 s aim.
