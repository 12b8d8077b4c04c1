Release 2.2
===========

Release 2.2 is a new layout by the tree's full flow, from synthesis of its
RTL to the GDS. It mends five faults of release 2.1's RTL (design review,
rows J1 to J5), and ``VERSION`` reads 0x00020200. To build it::

   make signoff SIGNOFF_FLAGS=--release

which synthesizes the RTL, runs the full flow in ``build/dprx``, writes the
views and runs sign-off and the own checks. Release 2.1's ECO scripts stay in
the tree and run at its commit ``0c5068a``. The figures below are from the
record run and the own checks on the layout of commit ``2df3a67``, unless a
row names another run, and release 2.1's from its record run.

Faults and mends
----------------

Line errors (J1). A single BS or SR on one lane of a scrambled link dropped
deskew lock, as it should, but the descramblers' LFSRs stood still while the
deskew's output was invalid and missed an SR in that gap, and the unpacker
waited for the next SR, up to 512 lines. The LFSRs now advance every link
cycle and are set only by an SR on all four lanes in one aligned symbol time.
The deskew reads the lanes at the last alignment until a new one is loaded
and drops scrambler sync only when the new alignment moves a lane (or an SR
stands on two or three lanes), and the unpacker keeps its lock through a gap
while the descramblers stay in sync. The first version of this mend still
failed the new run: the line lost in the gap moved every later row of that
input frame up by one line, and once link OK returned the input was shown
again mid-frame with those rows::

   BENCH FAIL pair 281c00 281c01 at line 13 column 0 after input A returned within the frame

The line buffer now marks the write count at which the input's link OK falls,
and a read of a row at or past the mark shows the fill colour to the end of
the output frame without touching eligibility, until the reader loads a frame
start written after the fall (specification, section Input health and
eligibility).

Read faults and ``STATUS`` (J2, J3). The fault reached the video output one
pixel clock after the faulted row's first pair, and eligibility lagged its
parts by one clock. Eligibility now takes no register stage of its own, so
the fill colour starts with the faulted row's first pair, and a status
snapshot shows eligible only with the link OK, trust and window bits it is
made of.

Signed target (J4). The nominal offset ``H_TOTAL - H_ACTIVE`` is 13-bit
signed into the phase tracker, as acquisition already took it.

Assertions (J5). The unpacker's elastic-buffer assertion now checks only the
count bound, and the FIFO's write-side assertion is gone, since a garbled
stream or a source above the long-line limit makes the design drop data.

Tests before and after
----------------------

Each run fails on release 2.1's RTL and passes on release 2.2's (seed 1):

=======================  ==========================================================================  =========
run                      release 2.1                                                                 2.2
=======================  ==========================================================================  =========
``line_errors``          ``line error 0, BS on lane 1 of link A in horizontal blanking (line 13,      PASS
                         symbol 14): frame 1 after the error shows input B``
``control_toggles``      ``stream_unpacker.sv:390: Assertion failed`` (seed 14, fourth toggle)       PASS
``read_faults``          ``pair 400e10 400e11 at line 22 column 0, expected 482c00 482c01``          PASS
                         (a wrong pair at 19 of 20 faults)
``status_consistency``   ``STATUS 00001c1e at loss 5 of symbol lock (lane 3, 11 cycles)``            PASS
                         (18 of 2,400 reads)
``loop_slew``            ``loop target moved from 1283..1298 to 1347..1362, expected 64 pixels       PASS
                         toward -176``
=======================  ==========================================================================  =========

The video checker now takes each active pair whole, so a stale pair before
the fill colour counts. The unit benches of the descrambler, the unpacker,
the switch control and the register file follow the new rules and each fails
on release 2.1's file. The throughput figure now comes from 1,920-pixel
lines (``+test=workload``): 2.0000 pixels a clock at 81.0 MHz with V = 45.6
(46 and 45 mixed) and V = 46, and at 80.6 MHz with both, the pixel clock
genlocked (12.986 and 13.051 ns), no FIFO overflow. 80.6 MHz is a fixed
clock: the sweep of a spread-spectrum clock is not modelled.

Layout
------

Three layout changes came from the first 2.2 layouts, each found by the
short-flag sweep on the routed netlist with delays or by the clock report:

* Link A's loss-flag set gate stood 110 um from its capture flops, and the
  sweep at ss found 572 pulse-width violations at the falling-edge flop
  after flags at the 0.68 ns floor. The set gate now stands between its
  flops (``flow/loss_flags.tcl``).
* Link B's clkbuf_16 input buffer stood beside the set gate, 680 um from the
  pin, and the sweep found 858 such violations on link B. The input buffers
  are moved to their pins once the trees are built (``flow/cts.tcl``).
* The guard of link A's settings transfer had its clear on a seven-buffer
  branch of the link reset tree and its data on an inverter of its own, and
  the sweep found 26 data checks more than 1.0 ns from the clear's edges.
  The first stage now takes its clear as its data (RTL).
* The pixel tree's skew by the clock report was 0.464, 0.616, 0.677, 0.763
  and 0.594 ns on five placements with the builder's bound at 0.3 ns; the
  constraints' derates add about 0.3 ns at 3 ns of insertion, so the bound is
  now 0.2 ns (0.419 ns on the released layout).
* The tree stage stopped with CTS-0900 on two netlists (``runs/cts.rst``);
  the slew aim is 0.18 ns.

Figures of the layout of ``2df3a67``:

========================================  ==================  ======================
figure                                    release 2.2         source
========================================  ==================  ======================
setup ``func``, worst (ss)                0.650 ns            record run
hold, worst (ff)                          0.148 ns            record run
pixel skew / insertion ``func``           0.419 / 2.830 ns    ``make clock-report``
link A insertion ``shift``                3.411 ns            ``make clock-report``
power (workload)                          110.5 mW            record run
idle share                                9.9%                idle-power check
cells at synthesis                        30,103              record run
wire                                      2.428 m             record run
global route overflow (flow's own)        17 tracks, 14 edges  ``10_global_route``
DRC, antennas                             0, 0                record run
========================================  ==================  ======================

Runs
----

* Release run, from a clean clone of commit ``52ba05a`` with an empty
  ``HOME`` (``make signoff SIGNOFF_FLAGS=--release THREADS=8``, 51 min):
  SIGNOFF PASS, 30 passed, record 23 of 23 (frozen, rebuilt, levels and
  faults not applicable). The flow rebuilt the layout of the record run byte
  for byte: DEF ``bec797e13f61``, GDS ``cb7041c4b161``, hand-off netlist
  ``e4ee11c7bc50`` (first 12 hex digits of SHA-256). The own checks in that
  run passed: clock report (pixel skew 0.419 ns, insertion 2.830 ns ``func``
  and 3.101 ns ``shift``; link A 3.411 ns in ``shift``), utilization 49.5%,
  scan shift on 8 chains of 939 to 1,836 flops, six four-state runs, idle
  power 9.9% of the workload's.

  The sign-off command's summary in that run::

    signoff 1.6d: dprx (block, sky130hd); logs in build/signoff/dprx
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  crossings    10 of 10 items passed, 83 s
    PASS  antenna      1 of 1 items passed, 109 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  placement    4 of 4 items passed, 132 s
    PASS  parasitics   3 of 3 items passed, 157 s
    PASS  electrical   19 of 19 items passed, 158 s
    PASS  corners      12 of 12 items passed, 158 s
    PASS  slack        42 of 42 items passed, 160 s
    PASS  grid         7 of 7 items passed, 169 s
    PASS  rtl          6 of 6 items passed, 434 s
    PASS  macros       7 of 7 items passed, 483 s
    PASS  exceptions   3 of 3 items passed, 483 s
    PASS  clocks       19 of 19 items passed, 483 s
    PASS  sdc          24 of 24 items passed, 484 s
    PASS  constrained  19 of 19 items passed, 484 s
    PASS  bench        19 of 19 items passed, 546 s
    PASS  routing      6 of 6 items passed, 552 s
    PASS  coverage     3 of 3 items passed, 630 s
    PASS  lvs          10 of 10 items passed, 903 s
    PASS  power        6 of 6 items passed, 1212 s
    PASS  gatesim      24 of 24 items passed, 1224 s
    PASS  ir           2 of 2 items passed, 1490 s
    PASS  mutants      2 of 2 items passed, 1687 s
    PASS  drc          3 of 3 items passed, 2009 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dprx: 30 passed; not applicable: frozen, rebuilt, levels, faults

* Record run (``make signoff SIGNOFF_FLAGS=--record THREADS=8``) on the
  layout of ``2df3a67``: SIGNOFF PASS, 29 passed (frozen, rebuilt, levels,
  faults and record not applicable); the own checks that followed passed.
  Its figures are ``runs/signoff.csv``.
* Mutants: the release run's draw left four survivors in the design's own
  bench (86.7% of all, 90.0% of control), three of them in the new line-error
  logic (partial SR, moved lane, blanking record). The errors test now gives
  the standby link three line errors, and ``signoff run --only
  lock,design,bench,coverage,mutants`` at ``b99d7c4`` and later gave 93.3% and
  95.0%, with survivors 12, 26 and 105 (``tb/README.rst``, section Mutants no
  run can catch).
* Hand-off views (``make check-views``): LEF, Liberty and SDC PASS, and their
  fault cases refused (``runs/handoff.rst``, section Release 2.2).
* Short-flag sweep (``make flag-sweep``, ss and ff): PASS, 12,012 flags a
  corner, 0 misses, shortest link reset 52.363 ns (ss) and 54.338 ns (ff),
  11,728 and 11,442 first loads with the held copy still, 0 violations
  outside what the judge accepts. Its fault cases (``make flag-sweep-fault``)
  are refused, among them the netlist whose link A guard has lost its clear
  (40 held-copy changes at link A's first loads, none at link B's).
* Restart runs with delays (``make restart-gatesim``, ss and ff): 7 of 8
  pass; ``restart_b`` at ff fails (``runs/gatesim.rst``, section Release
  2.2).

Listed misses and limits
------------------------

* Design review, row K2 (serious, open): at a link reset's assertion the
  crossing FIFO's write pointer resets bit by bit while ``pair_valid`` is
  still high, and at ff a write-enable pulse reached storage entry 4 of FIFO
  B 10 ps before the next link edge, which rewrote a word that the read side
  then read 25 ns after the flag. ``restart_b`` at ff fails on it twice; the
  simulator reported no timing violation there.
* Design review, row K1 (open): a lone BS and then BE in place of lane 0's
  VB-ID in an active line adds a frame start; ``make line-error-misses``
  fails on it.
* The restart runs' judge first refused one check of the ss ``short_loss``
  run: setup at the second stage of link B's settings guard, 5.2 ns after
  link B's flag. The guard runs on the config clock and the link reset clears
  its first stage, so that stage's output falls at any point of the config
  cycle; the sweep's judge accepted such checks already, the restart judge
  did not. It now accepts them within 8.0 ns after a rise of that link's flag
  and refuses one 20 ns after it (``tests/gatesim/README.rst``), and the same
  run's outputs pass. The second stage thus samples the link reset's
  assertion as a synchronizer's first stage does, and its output reaches the
  start logic with the rest of the 37.037 ns config period to settle, not a
  stage later.
* A transfer that is ready when ``cfg_clk`` stops can meet a link's first
  load after the restart; the integration rule stands (stop ``cfg_clk`` no
  sooner than eight config clocks after the last write).
* The tree stage stopped with CTS-0900 on two netlists (``runs/cts.rst``); its
  cause is unknown. The pixel tree's skew varies with placement.
* Link A's insertion in ``shift`` is 3.411 ns: inside the 3.5 ns limit, over
  the 3.35 ns margin target.
* Global route overflow is not 0 (17 tracks on 14 edges in the flow's own
  route); detailed routing ends with no violation.
* The 80.6 MHz throughput case is a fixed clock; a spread-spectrum sweep is
  not modelled.
* The duty-cycle range and the ``pll_trim`` format await their owners'
  confirmation; three mutants survive; the bench runs take longer than the
  40 s aim.
