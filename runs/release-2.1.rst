Release 2.1
===========

Release 2.1 is a functional ECO on release 2.0's routed layout: a short loss
flag can neither corrupt a link setting nor lose a counter clear (design
review, rows H1 to H3). Its function is otherwise release 2.0's, and
``VERSION`` reads 0x00020100. To build it::

   make signoff SIGNOFF_FLAGS=--release

which rebuilds release 2.0 from ``c18cf6b`` by that commit's own Makefile in
``build/release-2.0``, synthesizes the tree's RTL, applies the ECO in
``build/dprx_eco`` (``make eco-layout``), writes the views and runs sign-off
and the own checks. The figures below are from the record run on the ECO
layout of commit ``21231ef`` (final DEF sha256 ``5d7b9d124444``, GDS
``4e51953ea837``) and the own checks on the same layout, and those of release
2.0 from its record run (DEF ``fb64276018f7``), unless a row names another
run.

Cause
-----

The settings transfer into each link keeps its held copy still during the
link's first load after a reset only if the config side's synchronizer of the
link reset (``u_destination_reset_sync``) has seen that reset in time. With a
plain two-flop synchronizer a config edge was held off only when the reset had
been low about two config clocks earlier, so covering the first load, about
one link clock after the release, needed a reset of about 64 ns. Short flags
with the link clock running gave link resets of 34 to 63 ns in release 2.0's
sweep, and a rising-edge capture flop that loses a flag (specification,
section Resets) gave the shortest. A transfer that starts on the first load
loads the descramble enable as it changes, and the counter clear's toggle is
taken by the load that gives no pulse, so the clear is lost.

Fix
---

* The link reset clears the first stage of the config side's synchronizer
  asynchronously (``sync_cell_clear``, parameter
  ``CLEAR_ON_DESTINATION_RESET`` of ``settings_transfer``, set for both links;
  the pixel transfer keeps a plain synchronizer, since only ``rst_n`` resets
  its destination). The second stage stays on the config reset, so a transfer
  starts only on config-clock registers.
* Each link reset is held until the synchronized loss has fallen
  (``rst_n & ~(held | lost)``), so it lasts at least three pixel clocks and one
  link clock, 51.0 ns at the shortest periods, whatever the capture flops do.
* The specification (section Resets) states the link reset rule and the
  first-load rule with their derivation: the held copy does not change from
  13.0 ns before a first load to 1.0 ns after it. At the rule's shortest reset
  the margin is 13.3 ns less the reset's way to the first stage and its setup
  time, above 10 ns at ss; after the load no change comes for more than 60 ns.
  With only the reset hold the harness run still fails (9 to 16 flags a
  link); with only the first-stage clear it passes in RTL, where both capture
  flops always set and every link reset lasts 64 ns or more. The hold is what
  bounds the shortest reset when a rising-edge capture flop loses a flag,
  which only the routed netlist shows.
* Design review row M4 is corrected (the next transfer does not correct it)
  and rows H1 to H3 are added with their tests.

The new tests on release 2.0 and on 2.1
---------------------------------------

========================================  ==============================================  ========================
test                                      release 2.0                                     release 2.1
========================================  ==============================================  ========================
``+test=short_flag_writes`` (bench)       FAIL: ``LINK_B_CODE_ERR lane 0 reads 3 after    PASS, 1,008 flags,
                                          the clear``                                     seeds 1 and 2
``make settings-probes`` (held copy at    FAIL: ``MISS link B held copy changed at        PASS, 505 first loads a
each first load, one pulse a clear)       2652243.943 ns, first load at 2652252.654 ns``  link, none missed
``make unit-settings-transfer``           FAIL, 581 violations (460 of 2,960 running,     PASS, 0 of 4,094; closest
                                          121 of 1,134 stopped)                           change 18.9 ns before
``make unit-link-reset``                  FAIL, 1,203 resets under 51.0 ns (38.3 ns       PASS, 64.3 to 102.5 ns
                                          shortest)                                       wide
short-flag sweep, ss (routed, delays)     FAIL, 7,743 of 11,728 first loads               PASS, 0 of 11,728
short-flag sweep, ff (routed, delays)     FAIL, 7,549 of 11,442 first loads               PASS, 0 of 11,442
========================================  ==============================================  ========================

The release 2.0 runs used the RTL or the routed layout of ``c18cf6b``; the
unit checks' fault cases keep its two files in ``tests/cases``, and
``make settings-probes-fault`` edits the tree's RTL back to 2.0's behaviour.
In the sweep, 2.1's shortest link reset is 52.495 ns at ss and 54.337 ns at
ff, and the held copy's nearest change is 64.4 ns (ss) and 62.0 ns (ff) after
a first load; no write in the sweep lands at the edge where the guard closes,
so the derived 10 ns margin before a load is not approached there (the unit
check comes within 18.9 ns).

ECO
---

``make eco-layout`` on release 2.0's routed database, rebuilt from
``c18cf6b`` (DEF ``fb64276018f7``). The patch, taken by
``scripts/eco_diff.py`` between the base's netlist and the tree's synthesis,
adds 13 cells, removes 18 and reconnects 7 pins; the ECO stages then place,
buffer, repair and route (``make eco-footprint``, against the base's DEF):

=======================================  ============================================
cells added                              24: 15 of the patch (nine of ``VERSION``'s
                                         bit 8, two reset gates ``a31o``, two
                                         ``nor2`` clears, inverters), two load
                                         buffers, five slew repair buffers
cells removed                            14
cells resized, moved                     0, 0
fill removed, added                      33, 59
nets routed again or removed             144, 79 of them with changed pins
nets with their base wiring and pins     37,893 of 38,036
=======================================  ============================================

Sign-off's frozen check against 2.0's DEF passes with the 14 removed cells
listed (``signoff/dprx.frozen.toml``, written by ``make eco-frozen``), and no
cell moved. The ECO netlist is proved equal to the 2.1 RTL
(``make eco-equivalence``, equivalent). The picture of the ECO's cells and
nets is ``runs/eco-2.1.png``.

Three stage fixes came from the first ECO layouts. The reset input's
``clkbuf_1`` on the north edge was left with 660 um of wire to the link
resets' load buffer (3.0 ns edges at ss, 165 fF); a far load's buffer now gets
a second buffer by the kept gate. The router's antenna cure then hung a load
gate with an open output on that net, which the ECO cannot take over; the
scratch route now cures antennas with metal bridges (21 nets). The scan
report stopped at the first lock-up latch, so the scan shift check failed on
chain 6; the trace now follows the latches, and the layout is unchanged.

Global route overflow, each layout routed again globally from its placement
with the flow's settings (``make eco-overflow``): 24 tracks on 21 gcell edges
for release 2.0 and 21 on 20 for 2.1. Release 2.0's own route, after repair,
ended with 17 tracks on 16 edges; the ECO routes only its changed nets and
does not repeat that route, so the like-for-like comparison is the re-route.

Release 2.0 against release 2.1
-------------------------------

Timing is sign-off's (record runs), in ns, worst slack of each mode; ss is
``ss_100C_1v60`` with maximum RC, ff ``ff_n40C_1v95`` with minimum RC.

===================================  ========================  ========================  ======================
figure                               release 2.0               release 2.1               run
===================================  ========================  ========================  ======================
setup, ``func``, ss / tt / ff        1.904 / 4.211 / 4.530     1.904 / 4.211 / 4.530                    record runs
hold, ``func``, ss / tt / ff         0.629 / 0.282 / 0.158     0.629 / 0.282 / 0.158                    record runs
setup, ``shift``, ss / tt / ff       14.449 / 15.641 / 16.131  14.447 / 15.641 / 16.130                    record runs
hold, ``shift``, ss / tt / ff        0.629 / 0.282 / 0.158     0.629 / 0.282 / 0.158                    record runs
recovery / removal, ``func``, ss     5.510 / 0.635                   5.497 / 0.624                    ``make eco-timing``
clock pin slew at tt                 90.0 ps                   90.0 ps                  record runs
power (workload, ss)                 107.7 mW                  107.7 mW                 record runs
idle share (standard cells)          10.1% (5.219 / 51.932)    10.1% (5.224 / 51.938)    idle-power check
static IR drop                       0.350%                    0.350%                    record runs
cells at synthesis                   29,138                    29,407                   record runs
cells placed (no taps, fill)         37,388                    37,392                    utilization check
utilization (cells, taps, macros)    49.2%                     49.2%                     utilization check
wire length                          2.387 m                   2.392 m                   record runs
global route overflow (re-route)     24 tracks on 21 edges     21 tracks on 20 edges     ``make eco-overflow``
shift-mode hold cells                58                        58 (none added)           ECO footprint
DRC, antennas                        0, 0                      0, 0                      record runs
===================================  ========================  ========================  ======================

Clock report (``make clock-report``, slow corner with maximum RC, 5% derates),
skew by the specification's measure (late against early arrival, common path
pessimism removed) and, in brackets, the late arrivals' spread, in ns. Release
2.0's is the same report run on its rebuilt layout:

=========  ======  ======================  ======================  ======================  ======================
domain     sinks   2.0 ``func``            2.1 ``func``            2.0 ``shift``           2.1 ``shift``
                   skew / insertion        skew / insertion        skew / insertion        skew / insertion
=========  ======  ======================  ======================  ======================  ======================
link_a     4,009   0.199 (0.102) / 1.884   0.187 (0.089) / 1.881   0.198 (0.102) / 2.946   0.187 (0.089) / 2.944
link_b     4,009   0.172 (0.076) / 1.875   0.170 (0.075) / 1.875   0.172 (0.076) / 2.957   0.170 (0.075) / 2.958
pix        1,772   0.432 (0.221) / 2.814   0.432 (0.221) / 2.814   0.432 (0.221) / 3.077   0.432 (0.221) / 3.077
cfg        954     0.218 (0.095) / 2.419   0.204 (0.079) / 2.437   0.218 (0.095) / 2.919   0.204 (0.079) / 2.937
=========  ======  ======================  ======================  ======================  ======================

Every domain meets both margin targets (insertion at most 3.35 ns, skew at
most 0.45 ns) in both modes; the pixel skew is unchanged, 18 ps inside its
target. The ECO touched no tree. The link and config figures moved by up to
14 ps because their earliest sinks, the settings transfers' destination and
held-copy flops behind their clock gates, see re-extracted wires of the nets
that the ECO routed beside them.

Runs
----

* Record run: ``signoff run signoff/dprx.toml --record`` on the ECO layout,
  SIGNOFF PASS, 30 passed (rebuilt, levels, faults and record not applicable; the record check wrote 21 figures to ``runs/signoff.csv``), 53 minutes on a loaded machine; mutants 96.7% all and 90.0% control with three survivors, coverage 99.1% of lines and 97.6% of branches, the bench runs 103 s in all under that load.
* Own checks on the same layout (``make eco-own-checks`` steps, run one by
  one): clock report pass (above), utilization 49.2%, scan shift pass on all
  eight chains (1,333, 1,333, 1,334, 1,333, 1,333, 1,334, 1,731 and 939 flops,
  two lock-up latches), idle power 10.1% (limit 15%), four-state
  pass in six runs (``restart_a``, ``restart_b``, ``workload``, ``link_status``,
  ``short_loss``, ``msa_read``).
* Views (``make views``, ``make check-views``): LEF pass. Liberty fails on one figure
  of 1,908: ``reg_rdata[27]`` output setup in ``func`` at ss is 0.1 ps
  optimistic (model 32.5458 against block 32.5457 ns), over the check's
  0.1 ps bound at its rounding; every other figure is nowhere optimistic and
  at most 0.5 ps pessimistic (``reg_ack`` output hold at ss). It is a listed
  miss; the view writer was not changed. SDC pass: 30 worst slacks against sign-off
  and 9 half-cycle slacks (SRAM reads and the falling-edge capture flops)
  against the project's constraints, each within 10 ps and at most 0.5 ps
  above its reference.
* Short-flag sweep with the first-load rule at both corners
  (``make eco-flag-sweep``): PASS, 12,012 flags a corner, 0 misses, shortest
  link reset 52.495 ns (ss) and 54.337 ns (ff), 11,728 and 11,442 first loads
  with the held copy still, no timing-check violation outside what its judge
  accepts; its fault cases are refused, among them a netlist whose link A
  first stage lost its clear (46 held-copy changes on link A). Wall time 547
  and 564 s.
* Restart runs with delays at ss and ff (``make eco-restart-gatesim``):
  pass at ss, all four runs (realign 1.64 and 1.66 frames,
  0 torn of 50,690 MSA reads, 48 to 104 minutes a run); the ff runs did not
  run in this session (``runs/gatesim.rst``, section Release 2.1).
* ECO checks (``make eco-checks``): timing in both modes at both corners with
  no negative slack, footprint pass and its fault case refused, equivalence
  proved, overflow no worse than the base's and its fault case refused.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean clone of
``0c5068a``, with an empty ``HOME``, took 44 minutes. It rebuilt release 2.0 from
``c18cf6b`` and the ECO on it byte for byte as the record run's layout (final
DEF ``5d7b9d124444``, GDS ``4e51953ea837``, hand-off netlist
``af54115e8852``)::

  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS dprx: 31 passed; not applicable: rebuilt, levels, faults

The own checks that followed passed: both clock reports, utilization 49.2%,
scan shift on all eight chains, the six four-state runs and idle power. The
target still exited 1, because ``make eco-frozen-check`` rebuilt the frozen
table with an empty reason line and so differed from the committed table by
that line alone (every name and setting matched). The next commit gives the
check the table's reason; the check then passes on the same layout. An
earlier release run, on ``400ddcd``, ended SIGNOFF FAIL on the record check
alone (``excepted_endpoints`` 11,980 against release 2.0's 11,976), since the
record run's figures were not yet committed; it rebuilt the same layout.

Listed misses and limits
------------------------

* A transfer that is ready to start at the config clock's last edge before
  it stops leaves at the first edge after the restart, which can meet the
  first load of a link that restarted during the stop. The unit check
  measures it (111 of 1,134 such cases, not judged) and the bench runs it only
  with ``+acknowledged_stop`` (8 of 60 first loads a link). The specification
  and the integration notes require ``cfg_clk`` to stop no sooner than eight
  config clocks after the last register write; the block does not detect a
  stop that breaks this. Clearing the second stage too would close it, at the
  cost of a start that falls asynchronously to ``cfg_clk``; not done.
* In the sweep no write lands where the guard closes, so the derived margin
  before a first load (above 10 ns at ss) is shown by the derivation and the
  unit check, not by the routed netlist.
* The sweep's judge accepts data checks at the guard's first stage within
  1.0 ns of its own clear's edges, and at its second stage within 2.0 ns after
  the clear asserts (``tests/gatesim/README.rst``); the restart judge still
  accepts first-stage data checks at any time.
* The sweep does not count counter-clear pulses; the bench and the harness
  do.
* The tree's full flow of the 2.1 RTL stops at the tree stage on ``pix_clk``
  (CTS-0900), which release 2.0's RTL passed; its cause was not found. The
  released layout is the ECO and does not use that flow. CI leaves out
  ``cts`` and ``check-trees`` until it is mended.
* The Liberty view check fails by 0.1 ps on one output figure (above).
* The restart runs with delays ran at ss only (``runs/gatesim.rst``,
  section Release 2.1).
* Global route overflow is not 0 (above).
* The duty-cycle range and the ``pll_trim`` format await their owners'
  confirmation.
* Release 1.2's misses that stand: the loss flag's floor, the reset window's
  rule bound in the runs with delays, three surviving mutants, and the bench
  at 103 s (record run, on a loaded machine) against the 40 s aim.
