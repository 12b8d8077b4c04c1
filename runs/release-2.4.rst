Release 2.4
===========

Release 2.4 is a new layout by the tree's full flow, from synthesis of its
RTL to the GDS. It mends one fault of release 2.3's RTL (design review, row
L1), and ``VERSION`` reads 0x00020400. To build it::

   make signoff SIGNOFF_FLAGS=--release

which synthesizes the RTL, runs the full flow in ``build/dprx``, writes the
views and runs sign-off and the own checks. Release 2.1's ECO scripts
(``eco.mk``, ``flow/eco_*.tcl``) stay in the tree and run at its commit
``0c5068a``; this layout does not use them. The figures below are from the
record run and the own checks on the layout of commit ``78396d7``, unless a
row names another run, and release 2.3's from its record run.

Fault and mend
--------------

Valid window of a kept alignment (L1). Since release 2.3 a realignment that
finds the lanes at their last skew keeps the last alignment. The deskew
still raised ``aligned``, ``reading`` and ``aligned_valid`` one, two and
three cycles after the load, which is where a newly loaded alignment puts
the marker, in slot 0 of the output word. A kept alignment whose lane delays
(twice the tap plus the odd bit) are one symbol short of the new markers'
sends the markers out a symbol sooner, in slot 1 of the word two cycles
after the load, and that word was still marked not valid. This is the case
of lanes aligned on a line whose BS fell in slot 1 and realigned on a line
whose BS falls in slot 0. The unpacker never saw that line's BS and VB-ID,
and the invalid words had cleared its line state. After a lone BS or SR in
line V_TOTAL - 2 the BE of the next line 0 was therefore no frame start,
``LINK_A_FRAMES`` missed it, input A fell out of its window and the block
failed over to input B. A kept alignment one symbol longer puts the marker
in slot 1 of the usual first valid word, and that case worked.

``reading`` now also rises at the load when the alignment is kept and lane
0's kept delay is one less than its new one, so ``aligned_valid`` and the
lock check start with the word that holds the marker. Every other case
keeps its timing. The skew compare guarantees that the difference is the
same on all lanes, and a kept and a new alignment can differ by one symbol
at most, because both put their latest lane at a delay of one or two
symbols.

Tests before and after
----------------------

``realign_frame_start`` is a new extra bench of sign-off (``tb/README.rst``).
It sets the slot of the alignment that is kept from outside the design and
puts eight lone BS or SR errors in line V_TOTAL - 2, with every pair of kept
and realigning slots. Seeds 1 to 3:

=========================  ========================================================================  ==============
run                        release 2.3                                                               2.4
=========================  ========================================================================  ==============
``realign_frame_start``    ``error 2 (kept slot 1, realigning slot 0), BS on lane 1 in line 30       PASS, 4 frame
                           symbol 35: LINK_A_FRAMES moved by 3 while the source began 4              starts of 4 in
                           frames``; errors 2, 4 (an SR) and 7 fail, each with ``SWITCH_COUNT``      each of the 8
                           moving and the fill colour, then input B, shown                           errors
=========================  ========================================================================  ==============

The other 24 bench runs pass on the 2.4 RTL in Verilator, ``slot_realign``
included.

The deskew's unit bench (``tb/unit/lane_deskew_tb.sv``, depths 6, 8 and 16,
lines of 61 symbol times) now requires every rise
of ``aligned_valid`` to carry BS or SR on all four lanes in one slot, with no
such word left unmarked before it, and deskew lock one line after a
realignment on a corrupted marker. It places the corrupted markers so that
kept alignments one symbol sooner, the same and one symbol later than the new
markers are each met at every depth (3, 2 or 3, and 2 or 3 times), and fails
when one is not. Release 2.3's deskew fails it with 34 errors, only on the
realignments one symbol sooner::

   depth 16 cycle 1786: valid again without the aligning BS or SR

and release 2.4's passes, with lock 31 or 32 cycles after the aligning word
(seeds 1 to 12). A copy of the bench with an even line length fails its
check that every case was met. ``make unit-deskew`` runs it in CI, and
``make unit-deskew-fault`` must see it refuse release 2.3's deskew
(``tests/cases/lane_deskew_2_3.sv``).

Layout
------

The flow ran as for release 2.3, with no change of settings, in 3.6 min on
eight threads. The tree stage passed at the first attempt. The new term
adds a few gates to each deskew, but synthesis gave 240 more cells than at
release 2.3 and the placement moved, so the trees came out differently. The
pixel tree's skew rose from 0.458 to 0.575 ns, 125 ps over the 0.45 ns
margin target and 25 ps inside the 0.6 ns limit. Its latest sink is
``u_fifo_a.g_write_gray_sync[4].u_sync.stage[0]`` (write-pointer
synchronizer of FIFO A, pixel side), whose path on the free branch runs from
the root at (1183, 1733) south to (771, 1009), west to (322, 1202), north to
(400, 1510) and back south to its last inverter at (377, 1028), ten
cells from the clock mux on. Against it stands the
early clock pin ``clk1`` of ``u_line_buffer_b.u_bank0.u_macro`` behind
line buffer B's gate. Link B's insertion in ``shift`` rose from 3.18 to
3.39 ns, 42 ps over the 3.35 ns margin target. Hold at ff fell from 0.156
to 0.116 ns; the worst hold path is now the input ``link_a_symbols[11]``
into lane 0's decoder, against its port budget.

Figures of the layout of ``78396d7``:

========================================  ====================  ====================  ======================
figure                                    release 2.4           release 2.3           source
========================================  ====================  ====================  ======================
setup ``func``, worst (ss)                1.112 ns              1.150 ns              record run
hold, worst (ff)                          0.116 ns              0.156 ns              record run
pixel skew / insertion ``func``           0.575 / 3.101 ns      0.458 / 3.026 ns      ``make clock-report``
largest insertion ``shift``               3.392 ns (link B)     3.288 ns (pixel)      ``make clock-report``
power (workload)                          110.0 mW              110.6 mW              record run
idle share                                9.8%                  10.3%                 idle-power check
cells at synthesis                        30,200                29,960                record run
utilization                               49.6%                 49.5%                 ``make utilization``
wire                                      2.475 m               2.453 m               record run
global route overflow (flow's own)        29 tracks, 27 edges   22 tracks, 19 edges   ``10_global_route``
DRC, antennas                             0, 0                  0, 0                  record run
========================================  ====================  ====================  ======================

The worst setup path at ss runs from the timing generator's
``active_h_active[0]`` to the switch control's ``lead_high[15]``.

Runs
----

* Release run, from a clean clone of commit ``eb3b893`` with an empty
  ``HOME`` and a copy of the locked limits beside it (``make signoff
  SIGNOFF_FLAGS=--release THREADS=8``, 34 min): SIGNOFF PASS, 30 passed,
  record 23 of 23, lock compared and passed. The flow rebuilt the layout of
  the record run byte for byte: DEF ``0e91363573bc``, GDS ``6e07e3ae49f8``,
  hand-off netlist ``82325f810a0f`` (first 12 hex digits of SHA-256). The own
  checks in that run passed: clock report (pixel skew 0.575 ns, insertion
  3.101 ns ``func`` and 3.370 ns ``shift``, link B 3.392 ns in ``shift``),
  utilization 49.6%, scan shift on 8 chains of 939 to 1,836 flops, six
  four-state runs, idle power 9.8% of the workload's. Its mutant draw gave
  93.3% of all (28 of 30) and 95.0% of control (19 of 20) by the design's own
  bench, with survivors 12, 27 and 106.

  The sign-off command's summary in that run::

    signoff 1.6d: dprx (block, sky130hd); logs in build/signoff/dprx
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  crossings    10 of 10 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 171 s
    PASS  antenna      1 of 1 items passed, 244 s
    PASS  rtl          6 of 6 items passed, 481 s
    PASS  grid         7 of 7 items passed, 512 s
    PASS  placement    4 of 4 items passed, 522 s
    PASS  parasitics   3 of 3 items passed, 548 s
    PASS  electrical   19 of 19 items passed, 548 s
    PASS  corners      12 of 12 items passed, 548 s
    PASS  slack        42 of 42 items passed, 548 s
    PASS  macros       7 of 7 items passed, 553 s
    PASS  bench        19 of 19 items passed, 629 s
    PASS  routing      6 of 6 items passed, 731 s
    PASS  coverage     3 of 3 items passed, 743 s
    PASS  lvs          10 of 10 items passed, 789 s
    PASS  exceptions   3 of 3 items passed, 808 s
    PASS  clocks       19 of 19 items passed, 808 s
    PASS  constrained  19 of 19 items passed, 808 s
    PASS  sdc          24 of 24 items passed, 808 s
    PASS  power        6 of 6 items passed, 1045 s
    PASS  gatesim      24 of 24 items passed, 1189 s
    PASS  ir           2 of 2 items passed, 1217 s
    PASS  mutants      2 of 2 items passed, 1347 s
    PASS  drc          3 of 3 items passed, 1353 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dprx: 30 passed; not applicable: frozen, rebuilt, levels, faults

* Record run (``make signoff SIGNOFF_FLAGS=--record THREADS=8``) on the
  layout of ``78396d7``, at commit ``9c7267d``: SIGNOFF PASS, 29 passed
  (frozen, rebuilt, levels, faults and record not applicable), 74 min beside
  the restart runs and a CI run. The new extra bench passed in its coverage
  and mutant runs. The own checks that followed passed: clock report (pixel
  skew 0.575 ns), utilization 49.6%, scan shift on 8 chains of 939 to 1,836
  flops, six four-state runs, idle power 9.8% of the workload's. Its
  figures are ``runs/signoff.csv``.
* Mutants: the record and release draws gave 93.3% of all and 95.0% of
  control by the design's own bench alone, with survivors 12, 27 and 106,
  each explained in ``tb/README.rst`` (section Mutants no run can catch).
  None of the drawn mutants lies in the new logic.
* Hand-off views (``make check-views``): LEF, Liberty and SDC PASS, and their
  fault cases refused (``runs/handoff.rst``, section Release 2.4).
* Short-flag sweep (``make flag-sweep``, ss and ff): PASS, 12,012 flags a
  corner, 0 misses, shortest link reset 52.585 ns (ss) and 52.171 ns (ff),
  11,442 first loads with the held copy still at each corner, 0 violations
  outside what the judge accepts; 8.5 and 8.2 min. Its fault case
  (``make flag-sweep-fault``) passes: the guard netlist without its clear
  changes link A's held copy at 51 first loads, and link B's at none.
* Restart runs with delays (``make restart-gatesim``, ss and ff): 8 of 8
  pass (``runs/gatesim.rst``, section Release 2.4).
* FIFO reset check (``make fifo-reset-gates`` and its fault case): PASS,
  0 of 12,330 resets changed a readable entry, and release 2.2's FIFO
  refused (380 of 12,330).
* ``.ci/run`` in a clean clone of ``9c7267d`` with an empty ``HOME``: 23
  steps passed, 0 failed, in 81 min beside the record run, the release run
  and the restart runs. Commits after ``eb3b893`` add the deskew unit
  bench's new checks and their CI steps ``unit-deskew`` and
  ``unit-deskew-fault``, which passed when run alone, and records; they do
  not change the RTL or the layout.

Listed misses and limits
------------------------

* The pixel tree's skew is 0.575 ns, inside the 0.6 ns limit but 125 ps over
  the 0.45 ns margin target, and link B's ``shift`` insertion 3.392 ns is
  42 ps over the 3.35 ns margin target; both vary with placement. The tree
  stage's CTS-0900 stops on two earlier netlists (``runs/cts.rst``) have no
  known cause.
* Global route overflow is not 0 (29 tracks on 27 edges in the flow's own
  route); detailed routing ends with no violation.
* ``realign_frame_start`` runs link A only, without lane skew, at the
  default ``DESKEW_DEPTH``, and its seeds change only the replaced symbol.
  It reads nothing inside the design, so the slot of the kept alignment rests
  on the specification's rule that only a changed skew loads a new one.
  Link B's deskew is the same module, and the deskew's unit bench covers
  skewed lanes at depths 6, 8 and 16 in CI, not in sign-off. The unit
  bench's lock deadline (33 cycles after the aligning
  word) leaves one or two cycles over the design's 31 or 32.
* The FIFO reset check runs on the FIFO's netlist alone. Its reset skew on
  the write pointer and the fall of ``pair_valid`` 0.35 ns after the reset
  are taken from release 2.2's routed trace, not extracted, and with that
  fall at 0 ns release 2.2's FIFO passes it. The restart runs on the routed
  block are the check of the layout.
* The FIFO runs within a few entries of full in the workload case at
  80.6 MHz and V = 46.
* A transfer that is ready when ``cfg_clk`` stops can meet a link's first
  load after the restart; the integration rule stands (stop ``cfg_clk`` no
  sooner than eight config clocks after the last write).
* The 80.6 MHz throughput case is a fixed clock; a spread-spectrum sweep is
  not modelled.
* The duty-cycle range and the ``pll_trim`` format await their owners'
  confirmation; three mutants survive; the bench runs take longer than the
  40 s aim.
