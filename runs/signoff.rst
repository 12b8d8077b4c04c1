Sign-off runs on the routed layout
==================================

Two timing runs (``--only slack,electrical,clocks,sdc,constrained,exceptions``)
judged the routed layouts between changes, and one full run judged the final
layout. Each is described below with what failed, why, and what followed.

First timing run
----------------

The layout of the keep-out run (``runs/route.rst``) met setup and hold in the
flow's own timing. Sign-off found four faults:

::

  fail slew/func/ss_100C_1v60: 367 pins over; worst scan_en_buffer_0_398/A 1.685 ns (at most 1)
  fail port_buffers: 4 ports meet logic with no buffer or pad between: link_a_lock_lost,
       link_b_lock_lost, reg_write, scan_in[0]
  fail hold/shift/ff_n40C_1v95: -0.1401 ns (at least 0), u_register_file.u_pixel_settings.
       held_data[160]$_DFFE_PP0P_/Q to ...destination_data[160]$_DFFE_PP0P_/D; 173 of 21262 endpoints miss
  fail slew/func/tt_025C_1v80: 209.12 ps (at most 150), ...; 1662 of 10603 pins over

The ``scan_en`` tree was never repaired, because ``scan_en`` is held by case
analysis in both modes and the flow's repair leaves constant nets alone. The
placement stage and the ECO now free ``scan_en`` and the scan inputs while
they repair slews and loads. The placement stage also puts a buffer at every
input port. The shift-mode hold misses lie on crossings from the configuration
tree to the pixel tree, which the flow timed 0.17 ns better than sign-off did,
so shift mode got a hold margin of its own (``runs/cts.rst``).

Second timing run
-----------------

With those changes and a shift-mode margin of 0.35 ns, setup and hold passed
in both modes at every corner, and the ports passed. Two faults were left: 91
pins over the 1.0 ns slew limit, all behind hold cells that the last ECO round
had added (one ``hold`` cell drove 122 fF against 81 fF), and the clock pin
slews at the typical corner (4,609 pins over 150 ps). The ECO now repairs slews
and loads again after hold repair, and the shift margin was lowered to 0.25 ns,
since 0.35 ns had cost 10,514 delay cells in the shift stage.

Full run
--------

``signoff run signoff/dprx.toml --out build/signoff_full`` on the final
layout took 70 minutes. Its verdict is ``SIGNOFF FAIL``: 24 checks passed, six
failed, and four did not apply (frozen, rebuilt, levels and faults).

==========  =======================================  ==========================================
check       figure                                   cause
==========  =======================================  ==========================================
structure   8 unread inputs,                         the register file reads no bit above 23
            ``reg_wdata[31:24]``                     of the write data; RTL, or an
                                                     ``[[allow]]`` entry
crossings   2,329 crossings with no                  the configuration lists no crossing
            ``[[crossing]]`` entry                   scheme yet (drafts in the run's
                                                     ``crossings/`` folder)
drc         2 ``npc.2`` markers, at                  an ``and2_0`` abutting a ``clkbuf_1`` hold
            (1608.24, 928.75) and (210.76, 721.96)   cell and an ``o21ai_0``; only ``conb_1``
                                                     has placement padding
clocks      clock pin slew 231.9 ps at tt (150       the tree builder's leaves; tighter slew
            allowed), 4,353 of 10,599 pins, both     aims made the trees and the routing worse
            modes
electrical  8 pins over the 1.0 ns slew limit at     ``scan_en`` tree leaves and the
            ss, worst ``load_slew6409/A`` 1.077 ns,  ``test_mode`` net at the link A mux
            both modes                               (1.0005 ns); the ECO repairs with a 10 %
                                                     margin on the flow's own extraction,
                                                     sign-off's is a little worse, and
                                                     ``test_mode`` stays held in both modes
record      no row in ``runs/signoff.csv``           no ``--record`` run was made
==========  =======================================  ==========================================

The checks that passed include equivalence with the synthesized netlist and
with the RTL, slack in both modes at all three corners, antennas, the grid,
placement, macros, routing (no violation, all nets joined), static IR drop,
LVS, power, gate-level simulation, coverage and mutants.

==============================  ======================
figure                          value
==============================  ======================
setup slack (func, ss)          1.462 ns
hold slack (func, ff)           0.167 ns
setup slack (shift, ss)         14.620 ns
hold slack (shift, ff)          0.212 ns
clock latency (largest mean)    3.94 ns (``scan_clk``, ss)
clock skew at port registers    0.624 ns
clock pin slew at tt            231.9 ps
placed cells, cell area         42,389, 555,690 um2
utilization                     50.1 %
wire length, vias               2.913 m, 428,832
router violations               0
DRC markers                     2
power (workload)                119.0 mW (55.7 mW in the SRAMs)
IR drop                         0.37 % (5.9 mV)
==============================  ======================

Power and drop rest on the SRAMs' typical view and the 5 mW per macro of the
requirements, and are estimates. The slack figures that touch the SRAMs are
estimates for the same reason.

The project's own clock check (``make clock-report``) fails on the same
layout: the pixel domain has 0.699 ns of skew and 4.11 ns of insertion delay
in ``func``, and every domain is over 3.5 ns in ``shift`` (``runs/cts.rst``).
It was also seen to fail under a lowered skew limit (``make
clock-report-fault``). ``make utilization`` reports 50.1 %.

What is open
------------

Three of the failures belong to the layout: the two ``npc.2`` markers, which
placement padding on ``and2_0`` would likely cure, the eight slew misses,
which a larger slew margin in the ECO, with ``test_mode`` freed during its
repair, would likely cure, and the clock pin slew at the typical corner, which
needs a different tree. None of the three was
tried on the routed layout, so none is known to be cured. The clock
targets of the requirements (skew and insertion delay) are missed as well and
are not judged by the sign-off command. Structure, crossings and the record
row need work outside the layout.

Later runs on the same layout
-----------------------------

Two ``--only`` runs followed on the same layout, after entries were added to
the configuration. ``--only structure,crossings`` passed both checks, with an
``[[allow]]`` entry for the unread ``reg_wdata[31:24]`` and ``[[crossing]]``
entries for the synchronizers, the resets and the held settings, snapshots and
FIFO words. ``--only slack,placement,routing,ir --record`` passed all four and
wrote ``runs/signoff.csv`` with the main figures (setup 1.462 ns, hold
0.167 ns, cell area 555,690 um2, wire length 2.913 m). DRC, clock pin slew and
the eight slew misses were not rerun and stay open.

Closure runs
------------

Between the first full run and the closed layout, runs of a few checks each
judged the layouts as the flow changed (``--only`` with an ``--out`` of their
own):

==========================================  =========================================================
run and layout                              result
==========================================  =========================================================
slack, clocks, electrical and timing        clocks, slack, sdc, constrained, exceptions and routing
checks on the first layout without          passed; electrical failed on 22 pins of the
region hints (17:14 build)                  ``test_mode`` tree, worst 1.371 ns
electrical, clocks, slack (layout with the  electrical failed on 15 pins behind one ``clkinv_8``
``scan_en`` and ``test_mode`` trees)        that synthesis put on ``test_mode``, worst 1.221 ns
electrical, clocks, slack (``test_mode``    electrical, clocks (clock pin slew 86.7 ps at tt) and
branch behind the inverter treed)           slack passed
drc (layout of the same flow, before the    passed: no ``npc.2`` marker with ``and2_0`` and
last ``test_mode`` fix)                     ``conb_1`` padded, 41 minutes
full run on the layout of 662175c           passed every check that finished before it was stopped
                                            but exceptions, which failed because its constraints
                                            were edited during the run (the reason check read the
                                            new file, the timer the old one); superseded
==========================================  =========================================================

Full run on the closed layout
-----------------------------

``signoff run signoff/dprx.toml --record --out build/signoff_final`` on the
layout built from commit 24e3456 took 72 minutes and ended with SIGNOFF PASS:
29 checks passed, and frozen, rebuilt, levels, faults and record had nothing
to judge. The record check wrote ``runs/signoff.csv``. The pending list held
only the project's own rows (``route_overflow`` and ``link_status``), which
sign-off does not judge.

::

  PASS  drc          3 of 3 items passed, 3886 s
  PASS  lvs          10 of 10 items passed, 2808 s
  PASS  electrical   19 of 19 items passed, 989 s
  PASS  clocks       19 of 19 items passed, 1712 s
  PASS  mutants      2 of 2 items passed, 3093 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS dprx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================  ========================================
figure                             value
=================================  ========================================
setup, ``func`` (ss, tt, ff)       1.628, 4.842, 5.202 ns
hold, ``func`` (ss, tt, ff)        0.601, 0.285, 0.161 ns
setup, ``shift`` (ss, tt, ff)      15.520, 17.100, 17.734 ns
hold, ``shift`` (ss, tt, ff)       0.635, 0.285, 0.161 ns
clock pin slew at tt               92.9 ps
IR drop                            0.35% (5.6 mV)
power (ss)                         109.1 mW, 55.7 mW of it the SRAMs
coverage                           99.1% lines, 97.6% branches
mutants                            96.7% all, 75.0% control
cells                              28,923 at synthesis, 37,121 placed
utilization                        49.5%
wire length                        2.437 m
die area                           4,709,976 um2
=================================  ========================================

The npc.2 markers of the first run are gone with the padding of ``and2_0``
and ``conb_1``, the clock pin slew fell from 231.9 ps to 92.9 ps, and the
electrical limits that failed on the ``scan_en`` and ``test_mode`` trees now
pass. Mutants fell from 80.0% to 75.0% on control, with the new survivors in
code that the gating did not change (the ``reg_addr`` terms of
``pixel_write`` and a lost reset on ``u_link_b_status.acknowledge``); the
limit is 70%.


Release layout
--------------

The layout of commit 42c4edd was signed off with ``signoff run
signoff/dprx.toml --record`` (44 minutes, beside other runs on this machine), which also
wrote ``runs/signoff.csv``:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 13 s
  PASS  structure    7 of 7 items passed, 45 s
  PASS  equiv        6 of 6 items passed, 244 s
  PASS  crossings    8 of 8 items passed, 281 s
  PASS  antenna      1 of 1 items passed, 361 s
  PASS  placement    4 of 4 items passed, 382 s
  PASS  parasitics   3 of 3 items passed, 545 s
  PASS  electrical   19 of 19 items passed, 545 s
  PASS  slack        42 of 42 items passed, 549 s
  PASS  corners      12 of 12 items passed, 570 s
  PASS  bench        19 of 19 items passed, 769 s
  PASS  routing      6 of 6 items passed, 844 s
  PASS  grid         7 of 7 items passed, 942 s
  PASS  macros       7 of 7 items passed, 990 s
  PASS  rtl          6 of 6 items passed, 1002 s
  PASS  coverage     3 of 3 items passed, 1003 s
  PASS  gatesim      24 of 24 items passed, 1052 s
  PASS  power        6 of 6 items passed, 1208 s
  PASS  exceptions   3 of 3 items passed, 1218 s
  PASS  clocks       19 of 19 items passed, 1218 s
  PASS  sdc          24 of 24 items passed, 1219 s
  PASS  constrained  19 of 19 items passed, 1219 s
  PASS  ir           2 of 2 items passed, 1554 s
  PASS  lvs          10 of 10 items passed, 1854 s
  PASS  mutants      2 of 2 items passed, 1983 s
  PASS  drc          3 of 3 items passed, 2618 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dprx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================  ========================================
figure                             value
=================================  ========================================
setup, ``func`` (ss, tt, ff)       2.159, 4.743, 5.213 ns
hold, ``func`` (ss, tt, ff)        0.589, 0.281, 0.159 ns
setup, ``shift`` (ss, tt, ff)      14.208, 16.321, 17.213 ns
hold, ``shift`` (ss, tt, ff)       0.632, 0.283, 0.159 ns
clock pin slew at tt               97.5 ps
IR drop                            0.35% (5.6 mV)
power (ss)                         107.6 mW, 55.6 mW of it the SRAMs
coverage                           99.1% lines, 97.6% branches
mutants                            93.3% all, 80.0% control
cells                              29,117 at synthesis, 37,302 placed
utilization                        49.1%
wire length                        2.381 m
die area                           4,709,976 um2
=================================  ========================================

The RTL change of e653006 moved the mutant draw. Of 30 mutants over all
modules, two survived that run: bit 120 of ``u_link_a_status.held_data``
stuck at 0 (bit 1 of lane 3's disparity count of link A), and the unreset
acknowledge synchronizer of the pixel status snapshot, which no port can show
(``tb/README.rst``, section Mutants no run can catch). ``+test=errors`` now
counts errors on link A as well and fails on the first of them; that bench
change came after this run. Of 20 control mutants four survived: the
``window_trusted_a & trusted_a`` term of switch control stuck at 1, an
inverted ``lanes_valid`` branch in link B's ``vblank_previous_next``, line
buffer A's bank 1 ``write_select_n`` stuck at 0, and the ``reg_addr == 8'h14``
term of ``pixel_write`` inverted. These four have no better test yet.

Final layout
------------

The layout of commit 52178a4 carries the snapshot change that the fourth
review asked for (design review, section Review of the link-loss changes),
with the bench of 13543d0. ``signoff run signoff/dprx.toml --record`` on it
(47 minutes, on a machine shared with the restart runs) wrote the record in
``runs/signoff.csv``:

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 9 s
  PASS  structure    7 of 7 items passed, 37 s
  PASS  rtl          6 of 6 items passed, 224 s
  PASS  equiv        6 of 6 items passed, 235 s
  PASS  placement    4 of 4 items passed, 271 s
  PASS  crossings    8 of 8 items passed, 274 s
  PASS  bench        19 of 19 items passed, 284 s
  PASS  grid         7 of 7 items passed, 309 s
  PASS  antenna      1 of 1 items passed, 324 s
  PASS  coverage     3 of 3 items passed, 457 s
  PASS  macros       7 of 7 items passed, 467 s
  PASS  parasitics   3 of 3 items passed, 542 s
  PASS  electrical   19 of 19 items passed, 542 s
  PASS  corners      12 of 12 items passed, 550 s
  PASS  slack        42 of 42 items passed, 550 s
  PASS  routing      6 of 6 items passed, 624 s
  PASS  exceptions   3 of 3 items passed, 1006 s
  PASS  clocks       19 of 19 items passed, 1007 s
  PASS  sdc          24 of 24 items passed, 1008 s
  PASS  constrained  19 of 19 items passed, 1008 s
  PASS  power        6 of 6 items passed, 1222 s
  PASS  gatesim      24 of 24 items passed, 1236 s
  PASS  ir           2 of 2 items passed, 1604 s
  PASS  lvs          10 of 10 items passed, 1866 s
  PASS  mutants      2 of 2 items passed, 1996 s
  PASS  drc          3 of 3 items passed, 2837 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dprx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================  ========================================
figure                             value
=================================  ========================================
setup, ``func`` (ss, tt, ff)       2.143, 4.905, 5.256 ns
hold, ``func`` (ss, tt, ff)        0.601, 0.279, 0.156 ns
setup, ``shift`` (ss, tt, ff)      13.906, 16.182, 17.128 ns
hold, ``shift`` (ss, tt, ff)       0.623, 0.279, 0.156 ns
clock pin slew at tt               74.7 ps
IR drop                            0.35% (5.6 mV)
power (ss)                         109.7 mW, 55.6 mW of it the SRAMs
coverage                           99.1% lines, 97.6% branches
mutants                            96.7% all, 90.0% control
cells                              29,069 at synthesis, 37,673 placed
utilization                        49.3%
wire length                        2.421 m
die area                           4,709,976 um2
=================================  ========================================

The bench now catches survivors 3, 91 and 108 of the draw above
(``+test=errors``, ``+test=window``, ``+test=raster``). Three survive: the
pixel status snapshot's unreset acknowledge synchronizer (all), and among the
control mutants an inverted ``lanes_valid`` branch of link B's
``vblank_previous_next`` and line buffer A's bank 1 ``write_select_n`` stuck at
0. ``tb/README.rst`` (section Mutants no run can catch) gives for each why no
sequence at the ports can show it; ``make fourstate`` reports the first.

Release run
-----------

The release was checked with ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone of commit 648866b (2026-12-22, 50 minutes): synthesis, layout to
the GDS and the views were rebuilt from the committed files, and the
sign-off run then compared its figures with ``runs/signoff.csv``:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 10 s
  PASS  structure    7 of 7 items passed, 45 s
  PASS  equiv        6 of 6 items passed, 229 s
  PASS  rtl          6 of 6 items passed, 234 s
  PASS  antenna      1 of 1 items passed, 276 s
  PASS  crossings    8 of 8 items passed, 280 s
  PASS  bench        19 of 19 items passed, 360 s
  PASS  placement    4 of 4 items passed, 387 s
  PASS  grid         7 of 7 items passed, 461 s
  PASS  parasitics   3 of 3 items passed, 580 s
  PASS  electrical   19 of 19 items passed, 582 s
  PASS  routing      6 of 6 items passed, 620 s
  PASS  corners      12 of 12 items passed, 621 s
  PASS  slack        42 of 42 items passed, 629 s
  PASS  coverage     3 of 3 items passed, 687 s
  PASS  exceptions   3 of 3 items passed, 848 s
  PASS  clocks       19 of 19 items passed, 849 s
  PASS  sdc          24 of 24 items passed, 850 s
  PASS  constrained  19 of 19 items passed, 850 s
  PASS  macros       7 of 7 items passed, 863 s
  PASS  gatesim      24 of 24 items passed, 992 s
  PASS  power        6 of 6 items passed, 1052 s
  PASS  ir           2 of 2 items passed, 1323 s
  PASS  lvs          10 of 10 items passed, 1527 s
  PASS  mutants      2 of 2 items passed, 1599 s
  PASS  drc          3 of 3 items passed, 2249 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS dprx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks that followed in the same target passed but one: the
clock report, utilization, scan shift and idle power passed, and the
four-state run refused to start, because its register list did not yet name
the pixel snapshot's new valid flag. With the list completed (commit a162ad0,
which changes nothing that sign-off reads or the layout uses), the checks ran
again on the same rebuilt layout (below).

A first release run, from a clean clone of commit f91b232 (the layout of
42c4edd), had passed in the same way (SIGNOFF PASS, 30 passed, and every
project check). The review of the link-loss changes that followed found that
a read could mix two snapshots, and the release moved to the corrected RTL.

Checks on the rebuilt layout, in that clone at commit 7ebdb94:

::

  clock report, func:  worst skew 0.287 ns (pix), latest sink 2.946 ns (pix)      pass
  clock report, shift: worst skew 0.287 ns (pix), latest sink 3.429 ns (link_a)   pass
  utilization (cells, taps, macros) 49.3 %
  SCAN PASS (8 chains, 939 to 1,727 flops, raw resets toggling)
  FOURSTATE PASS: 1529458 pixel clocks, 243183822 register checks   (restart_a)
  FOURSTATE PASS: 1343510 pixel clocks, 213618090 register checks   (workload)
  idle / workload 9.8%, limit 15%
  IDLE POWER PASS

The figures equal those of the layout in the working build, whose DEF is
byte-identical to the rebuilt one.

Release 1.1, record run
-----------------------

Release 1.1 is the functional ECO on the routed layout of release 1.0
(``runs/eco.rst``); ``signoff/dprx.toml`` now describes it, with the frozen
check against release 1.0's DEF. ``signoff run signoff/dprx.toml --record
--out build/signoff/dprx_eco`` ran on the ECO's layout built at commit
``060f671`` (ECO DEF sha256 ``3d4971a1465c``), with the configuration of
commit ``cba4830`` (24 minutes, beside the restart runs with delays and the
flag sweep on this machine). Its patched copy of the sources was copied
again, with the same content, while the run read it, when a restart run
started; no check failed or stopped, and the release run below rebuilt
everything in a clean clone.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 7 s
  PASS  structure    7 of 7 items passed, 25 s
  PASS  equiv        6 of 6 items passed, 131 s
  PASS  placement    4 of 4 items passed, 216 s
  PASS  grid         7 of 7 items passed, 220 s
  PASS  bench        19 of 19 items passed, 220 s
  PASS  antenna      1 of 1 items passed, 236 s
  PASS  coverage     3 of 3 items passed, 261 s
  PASS  crossings    10 of 10 items passed, 266 s
  PASS  parasitics   3 of 3 items passed, 309 s
  PASS  electrical   19 of 19 items passed, 310 s
  PASS  corners      12 of 12 items passed, 324 s
  PASS  slack        42 of 42 items passed, 329 s
  PASS  frozen       7 of 7 items passed, 335 s
  PASS  macros       7 of 7 items passed, 396 s
  PASS  rtl          6 of 6 items passed, 438 s
  PASS  clocks       19 of 19 items passed, 579 s
  PASS  exceptions   3 of 3 items passed, 580 s
  PASS  sdc          24 of 24 items passed, 580 s
  PASS  constrained  19 of 19 items passed, 580 s
  PASS  routing      6 of 6 items passed, 817 s
  PASS  gatesim      24 of 24 items passed, 867 s
  PASS  power        6 of 6 items passed, 895 s
  PASS  lvs          10 of 10 items passed, 1083 s
  PASS  ir           2 of 2 items passed, 1085 s
  PASS  mutants      2 of 2 items passed, 1249 s
  PASS  drc          3 of 3 items passed, 1647 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dprx: 30 passed; not applicable: rebuilt, levels, faults, record

=================================  ========================================
figure                             value
=================================  ========================================
setup, ``func`` (ss, tt, ff)       2.143, 4.755, 5.256 ns
hold, ``func`` (ss, tt, ff)        0.602, 0.279, 0.156 ns
setup, ``shift`` (ss, tt, ff)      13.913, 16.187, 17.128 ns
hold, ``shift`` (ss, tt, ff)       0.623, 0.279, 0.156 ns
clock pin slew at tt               94.8 ps
IR drop                            0.35% (5.6 mV)
power (ss)                         109.8 mW, 55.6 mW of it the SRAMs
coverage                           99.1% lines, 97.6% branches
mutants                            96.7% all, 90.0% control
frozen                             18 cells added, 6 removed, 0 resized,
                                   0 moved
cells                              28,855 at synthesis
wire length                        2.424 m
=================================  ========================================

The same three mutants survive as at release 1.0.

A record run on the layout before it (ECO DEF ``b7c92cd52c78``, commit
``6f063aa``, with a ``buf_8`` and a ``nand2_4`` on the flags' path) had also
passed, 30 checks, with the same figures to within 0.05 mW and 0.3 mm of
wire. Three earlier starts of that run were stopped on faults of the
configuration: the frozen check's exceptions lacked the three repair cells
that the ECO removes (stopped before that check ran); the reset crossing
still named the loss flags, which now reach the link domain only through the
capture flops (crossings failed); and the exceptions then named the two new
buffers, which change nothing of the 1.0 layout (frozen failed).

Release 1.1, release run
------------------------

Release 1.1 was checked with ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` from a clean clone of commit ``97234ba``, with an empty home
folder and no environment but the path (2026-12-22 23:32 to 2026-12-23 00:08,
36 minutes). The target rebuilt release 1.0's layout from its commit
(``648866b``), the ECO of release 1.1 on it and its hand-off views, all from
committed files, and ran the sign-off command, which compared its figures
with ``runs/signoff.csv``. The rebuilt DEFs are byte-identical to those of
the record run: base sha256 ``033c7610df5a``, ECO ``3d4971a1465c``.

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 10 s
  PASS  structure    7 of 7 items passed, 41 s
  PASS  placement    4 of 4 items passed, 120 s
  PASS  crossings    10 of 10 items passed, 123 s
  PASS  antenna      1 of 1 items passed, 134 s
  PASS  equiv        6 of 6 items passed, 199 s
  PASS  bench        19 of 19 items passed, 203 s
  PASS  frozen       7 of 7 items passed, 252 s
  PASS  rtl          6 of 6 items passed, 269 s
  PASS  electrical   19 of 19 items passed, 276 s
  PASS  parasitics   3 of 3 items passed, 277 s
  PASS  corners      12 of 12 items passed, 278 s
  PASS  slack        42 of 42 items passed, 279 s
  PASS  grid         7 of 7 items passed, 304 s
  PASS  coverage     3 of 3 items passed, 316 s
  PASS  exceptions   3 of 3 items passed, 558 s
  PASS  clocks       19 of 19 items passed, 559 s
  PASS  sdc          24 of 24 items passed, 559 s
  PASS  constrained  19 of 19 items passed, 560 s
  PASS  routing      6 of 6 items passed, 593 s
  PASS  macros       7 of 7 items passed, 600 s
  PASS  gatesim      24 of 24 items passed, 630 s
  PASS  power        6 of 6 items passed, 780 s
  PASS  ir           2 of 2 items passed, 924 s
  PASS  lvs          10 of 10 items passed, 939 s
  PASS  mutants      2 of 2 items passed, 942 s
  PASS  drc          3 of 3 items passed, 1452 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS dprx: 31 passed; not applicable: rebuilt, levels, faults

The project's checks that followed in the same target, on the same rebuilt
layout, all passed:

::

  clock report, func:  worst skew 0.452 ns (pix), latest sink 3.110 ns (pix, the falling-edge capture flop)   pass
  clock report, shift: worst skew 0.439 ns (pix), latest sink 3.429 ns (link_a)                             pass
  utilization (cells, taps, macros) 49.3 %
  SCAN PASS (8 chains, raw resets toggling)
  FOURSTATE PASS: 1529458 pixel clocks, 249301654 register checks   (restart_a)
  FOURSTATE PASS: 1567847 pixel clocks, 255559061 register checks   (restart_b)
  FOURSTATE PASS: 1343510 pixel clocks, 218992130 register checks   (workload)
  FOURSTATE PASS: 1306672 pixel clocks, 212987536 register checks   (link_status)
  FOURSTATE PASS: 1823822 pixel clocks, 297282986 register checks   (short_loss)
  idle / workload 9.9%, limit 15%
  IDLE POWER PASS

Two earlier release runs of this target are superseded. One, from a clean
clone of ``cba4830`` (the ``buf_8`` layout), passed in the same way (SIGNOFF
PASS, 30 checks, and every project check) before the restart run with delays
of ``short_loss`` at ss failed on that layout. The other, of ``234e501``, ran
in a folder where sign-off's lock check found no locked limits to compare
(SIGNOFF PASS, 30 passed, lock not applicable); the run above compared them
(lock passed).


Release 1.1.1, record run
-------------------------

Release 1.1.1 moves release 1.1's sources into the tree and keeps its layout.
``signoff run signoff/dprx.toml --record`` ran on the released layout built
by ``make eco-layout THREADS=8`` at commit ``e310e7f`` (base DEF
``033c7610df5a``, ECO DEF ``3d4971a1465c``, GDS ``258434f9e2db``), now with
the tree's ``design.json``, SDC and testbench, in 26 minutes:

::

  PASS  frozen       7 of 7 items passed, 306 s
  PASS  rtl          6 of 6 items passed, 345 s
  PASS  slack        42 of 42 items passed, 624 s
  PASS  lvs          10 of 10 items passed, 1087 s
  PASS  mutants      2 of 2 items passed, 1250 s
  PASS  drc          3 of 3 items passed, 1561 s
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dprx: 30 passed; not applicable: rebuilt, levels, faults, record

It wrote the same 21 figures as release 1.1's record run, so
``runs/signoff.csv`` did not change: setup 2.143 ns, hold 0.156 ns, power
109.8 mW, 28,855 cells at synthesis, 96.7 % of mutants killed (90.0 % of
control mutants), 99.1 % of lines and 97.6 % of branches covered.

Release 1.2, record run
-----------------------

``signoff run signoff/dprx.toml --record`` on release 1.2's layout, built by
``make eco-layout THREADS=8`` at commit ``5b23fa1`` (ECO of the 1.2 RTL on
release 1.1.1, rebuilt from ``8b96aa7``), took 27 minutes:

::

  PASS  frozen       7 of 7 items passed, 197 s
  PASS  bench        19 of 19 items passed, 434 s
  PASS  slack        42 of 42 items passed, 706 s
  PASS  lvs          10 of 10 items passed, 1050 s
  PASS  mutants      2 of 2 items passed, 1556 s
  PASS  drc          3 of 3 items passed, 1603 s
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dprx: 30 passed; not applicable: rebuilt, levels, faults, record

===========================  ==============  ==============
figure                       release 1.1.1   release 1.2
===========================  ==============  ==============
setup slack (ss)             2.143 ns        2.143 ns
hold slack (ff)              0.156 ns        0.156 ns
setup slack, ``shift`` (ss)  13.913 ns       13.909 ns
power                        109.8 mW        110.4 mW
IR drop                      0.35 %          0.35 %
clock pin slew (tt)          94.8 ps         121.9 ps
cells at synthesis           28,855          29,044
placed and routed cells      37,685          38,091
cells moved, resized         0, 0            0, 0
lines, branches covered      99.1 %, 97.6 %  99.1 %, 97.6 %
mutants killed (control)     96.7 % (90.0)   96.7 % (90.0)
bench run time               68 s            81 s
===========================  ==============  ==============

A first start of this run stopped on ``frozen``, because the table named every
new cell and 554 of them matched no change. Sign-off counts kept cells that
move or go, and registers that join a tree, so the table now names the 260
removed cells and the new registers.


Release 2.0, record run
-----------------------

``signoff run signoff/dprx.toml --record --out build/signoff/dprx`` on the
full flow's layout of commit ``ab90eaa`` (final DEF ``fb64276018f7``), on a
machine shared with eight gate-level runs and the short-flag sweep::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 8 s
  PASS  structure    7 of 7 items passed, 30 s
  PASS  grid         7 of 7 items passed, 317 s
  PASS  antenna      1 of 1 items passed, 339 s
  PASS  placement    4 of 4 items passed, 365 s
  PASS  macros       7 of 7 items passed, 407 s
  PASS  crossings    10 of 10 items passed, 431 s
  PASS  equiv        6 of 6 items passed, 434 s
  PASS  rtl          6 of 6 items passed, 621 s
  PASS  electrical   19 of 19 items passed, 730 s
  PASS  parasitics   3 of 3 items passed, 731 s
  PASS  corners      12 of 12 items passed, 732 s
  PASS  slack        42 of 42 items passed, 732 s
  PASS  routing      6 of 6 items passed, 767 s
  PASS  bench        19 of 19 items passed, 885 s
  PASS  coverage     3 of 3 items passed, 890 s
  PASS  gatesim      24 of 24 items passed, 998 s
  PASS  exceptions   3 of 3 items passed, 1049 s
  PASS  clocks       19 of 19 items passed, 1049 s
  PASS  sdc          24 of 24 items passed, 1049 s
  PASS  constrained  19 of 19 items passed, 1050 s
  PASS  lvs          10 of 10 items passed, 1080 s
  PASS  power        6 of 6 items passed, 1111 s
  PASS  ir           2 of 2 items passed, 1271 s
  PASS  mutants      2 of 2 items passed, 1385 s
  PASS  drc          3 of 3 items passed, 1407 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dprx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv`` anew. The frozen check does not apply to a full
spin: the configuration freezes nothing. Release 1.2 against 2.0 is in the
release record, section Release 1.2 against release 2.0; the main figures:

===========================  ==============  ==============
figure                       release 1.2     release 2.0
===========================  ==============  ==============
setup slack (ss)             2.143 ns        1.904 ns
hold slack (ff)              0.156 ns        0.158 ns
setup slack, ``shift`` (ss)  13.909 ns       14.449 ns
power                        110.4 mW        107.7 mW
IR drop                      0.35 %          0.35 %
clock pin slew (tt)          121.9 ps        90.0 ps
cells at synthesis           29,044          29,138
placed and routed cells      38,091          37,388
lines, branches covered      99.1 %, 97.6 %  99.1 %, 97.6 %
mutants killed (control)     96.7 % (90.0)   96.7 % (90.0)
bench run time               81 s            67 s
===========================  ==============  ==============

Release 2.0, release run
------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean clone of
``c18cf6b`` with an empty ``HOME`` (43 minutes, beside the restart runs with
delays). The full flow rebuilt the record run's layout byte for byte (final
DEF ``fb64276018f7``)::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 7 s
  PASS  structure    7 of 7 items passed, 26 s
  PASS  crossings    10 of 10 items passed, 72 s
  PASS  equiv        6 of 6 items passed, 102 s
  PASS  parasitics   3 of 3 items passed, 106 s
  PASS  electrical   19 of 19 items passed, 109 s
  PASS  corners      12 of 12 items passed, 109 s
  PASS  slack        42 of 42 items passed, 110 s
  PASS  antenna      1 of 1 items passed, 134 s
  PASS  rtl          6 of 6 items passed, 148 s
  PASS  grid         7 of 7 items passed, 161 s
  PASS  placement    4 of 4 items passed, 199 s
  PASS  macros       7 of 7 items passed, 290 s
  PASS  routing      6 of 6 items passed, 357 s
  PASS  clocks       19 of 19 items passed, 368 s
  PASS  exceptions   3 of 3 items passed, 368 s
  PASS  sdc          24 of 24 items passed, 369 s
  PASS  constrained  19 of 19 items passed, 369 s
  PASS  bench        19 of 19 items passed, 380 s
  PASS  coverage     3 of 3 items passed, 412 s
  PASS  power        6 of 6 items passed, 556 s
  PASS  gatesim      24 of 24 items passed, 580 s
  PASS  ir           2 of 2 items passed, 687 s
  PASS  lvs          10 of 10 items passed, 791 s
  PASS  mutants      2 of 2 items passed, 866 s
  PASS  drc          3 of 3 items passed, 1220 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS dprx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check found all 23 figures of ``runs/signoff.csv`` again, and the
own checks in the same target passed.
