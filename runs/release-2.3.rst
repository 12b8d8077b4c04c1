Release 2.3
===========

Release 2.3 is a new layout by the tree's full flow, from synthesis of its
RTL to the GDS. It mends three faults of release 2.2's RTL (design review,
rows K1 to K3), and ``VERSION`` reads 0x00020300. To build it::

   make signoff SIGNOFF_FLAGS=--release

which synthesizes the RTL, runs the full flow in ``build/dprx``, writes the
views and runs sign-off and the own checks. Release 2.1's ECO scripts
(``eco.mk``, ``flow/eco_*.tcl``) stay in the tree and run at its commit
``0c5068a``; this layout does not use them. The figures below are from the
record run and the own checks on the layout of commit ``5972e19``,
unless a row names another run, and release 2.2's from its record run.

Faults and mends
----------------

Realignment slot (K3). Release 2.2 kept scrambler sync through a lone BS or
SR on one lane only when the line that realigned the lanes had its BS in the
same symbol slot as the line that had aligned them. A marker in slot 1 sets
a lane's tap to 0 and reads it across two words, a delay of three symbols,
and a marker in slot 0 sets the tap to 1, a delay of four. With lines of an
odd number of symbol times the slot alternates from line to line, so the new
alignment read every lane one symbol later, ``alignment_moved`` rose, and the
unpacker waited for the next SR, up to 512 lines. The deskew now compares the
new alignment with the last one as skew between the lanes (a lane's delay is
twice its tap plus its odd bit). When every lane's delay differs by the same
amount it keeps the last alignment and reports no move, in whichever slot
the new markers fall. The first alignment after a link reset always loads.
The deskew's unit bench first failed on the mend, because a kept alignment
resumes on a word without a marker and the bench's search took the first
word that fit, 256 symbols too early (its data bytes repeat every 256
symbols). It now takes the shortest delay that fits.

VB-ID replaced (K1). A BE in place of lane 0's VB-ID left the unpacker
waiting for the VB-ID, so Mvid[7:0] was taken as it. An odd Mvid[7:0] made
the line a vertical blanking line, and the next line's BE counted a frame
start that the source never sent. FS, FE, SS and SE did the same. A control
symbol other than BS or SR where the VB-ID belongs is now dropped, and the
line keeps the VB-ID of the line before.

FIFO write at a link reset (K2). The FIFO decoded its storage address and
write enable from the write pointer, which the link reset clears
asynchronously while the link clock runs. Its bits cleared up to 0.22 ns
apart in the routed block, so the address passed through other entries while
``pair_valid`` was still high. The storage address and ``full`` now come
from ``write_count``, a copy of the pointer that the reset clears at a clock
edge, and the write side's read-pointer synchronizer is on the block reset
alone. As the reset asserts only ``pair_valid`` changes between edges, and
only by falling, so only the entry at ``write_count``, beyond the published
pointer, can take a write. A first version registered ``full`` from the read
pointer of the cycle before. It dropped a pair in the record run's workload
bench at 80.6 MHz and V = 46, where the FIFO runs within a few entries of
full::

   ERROR 21235833.7 ns video: pair 40076c 40076d at line 3 column 1898, expected 40076a 40076b

so that run was stopped, and ``full`` is now the same compare of the same
read pointer as in release 2.2.

The other link-side writers were read for the same pattern: a write whose
enable, data or address comes from flops that the link reset clears while the
link clock runs, into registers that are not reset and that another domain
may still read. The link status snapshot's held copy is the only other one.
Its clock gate's enable is ``source_load & source_rst_n``, where
``source_load`` compares two registers on the block reset, so the enable can
only fall as the link reset asserts, and a copy captured then is never taken
(its valid flag clears with the reset and reaches the config side a stage
before the toggle). Every other link-side register is cleared by the link
reset itself.

Tests before and after
----------------------

Each run fails on release 2.2's RTL and passes on release 2.3's (seed 1):

==========================  ==========================================================================  =========
run                         release 2.2                                                                 2.3
==========================  ==========================================================================  =========
``slot_realign``            ``error 2 (other slot): scrambler sync lost, LINK_A_STATUS 0000005f``        PASS
                            (all five other-slot errors; input B shown, ``LINK_A_FRAMES`` moved 0
                            for 4)
``vbid_missing``            ``BE for lane 0's VB-ID in line 4: LINK_A_FRAMES moved by 4 while the       PASS
                            source began 3 frames`` (7 of 8 lines)
``vbid_error``              ``LINK_B_FRAMES moved by 3 while the source began 2 frames``                PASS
``make fifo-reset-gates``   ``entry 5 changed at reset phase 11.625 ns after 7 words`` (33 of 12,330    PASS, 0 of
                            resets with the pointer's reset skew, 380 without)                          12,330
==========================  ==========================================================================  =========

``slot_realign`` and ``vbid_missing`` are new extra benches of sign-off, and
``vbid_error`` joins them. ``make fifo-reset-gates`` synthesizes the FIFO
alone, writes its delays at ff and asserts its write-side reset at 822
phases of a link period after 2 to 16 unread words (``tests/README.rst``).
It models ``pair_valid`` falling 0.35 ns after the reset, as in the routed
trace; with the fall at 0 ns release 2.2's FIFO passes it. Its fault case
runs release 2.2's FIFO and must see it fail. Both are CI steps.

Layout
------

The flow ran as for release 2.2, with no change of settings. The tree stage
passed at the first attempt on both netlists of this release. Against
release 2.2, setup at ss gained 0.50 ns (the worst path, from the switch
control's target to its lead count, has 1.150 ns), link A's insertion in
``shift`` fell from 3.411 to 3.040 ns, inside the 3.35 ns margin target, and
the pixel tree's skew rose from 0.419 to 0.458 ns, 8 ps over the 0.45 ns
margin target.

Figures of the layout of ``5972e19``:

========================================  ====================  ====================  ======================
figure                                    release 2.3           release 2.2           source
========================================  ====================  ====================  ======================
setup ``func``, worst (ss)                1.150 ns              0.650 ns              record run
hold, worst (ff)                          0.156 ns              0.148 ns              record run
pixel skew / insertion ``func``           0.458 / 3.026 ns      0.419 / 2.830 ns      ``make clock-report``
largest insertion ``shift``               3.288 ns (pixel)      3.411 ns (link A)     ``make clock-report``
power (workload)                          110.6 mW              110.5 mW              record run
idle share                                10.3%                 9.9%                  idle-power check
cells at synthesis                        29,960                30,103                record run
utilization                               49.5%                 49.5%                 ``make utilization``
wire                                      2.453 m               2.428 m               record run
global route overflow (flow's own)        22 tracks, 19 edges   17 tracks, 14 edges   ``10_global_route``
DRC, antennas                             0, 0                  0, 0                  record run
========================================  ====================  ====================  ======================

Runs
----

* Release run, from a clean clone of commit ``04e8b35`` with an empty
  ``HOME`` (``make signoff SIGNOFF_FLAGS=--release THREADS=8``, 54 min):
  SIGNOFF PASS, 29 passed, record 23 of 23. The lock check was not
  applicable there, since the clone stood where no copy of the locked
  limits lies beside it; the record run compared them and passed. The flow
  rebuilt the layout of the record run byte for byte: DEF ``afe5a394fa1e``,
  GDS ``ef89cd9eb48b``, hand-off netlist ``1c0679e9c9f8`` (first 12 hex
  digits of SHA-256). The own checks in that run passed: clock report (pixel
  skew 0.458 ns, insertion 3.026 ns ``func`` and 3.288 ns ``shift``),
  utilization 49.5%, scan shift on 8 chains of 939 to 1,836 flops, six
  four-state runs, idle power 10.3% of the workload's. Its mutant draw gave
  86.7% of all and 90.0% of control by the design's own bench, with
  survivors 12, 26, 27, 28, 99 and 106 (see Mutants below).

  The sign-off command's summary in that run, without its lock line (not
  applicable, since no locked limits stood beside the clone)::

    signoff 1.6d: dprx (block, sky130hd); logs in build/signoff/dprx
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  crossings    10 of 10 items passed, 113 s
    PASS  equiv        6 of 6 items passed, 382 s
    PASS  rtl          6 of 6 items passed, 383 s
    PASS  grid         7 of 7 items passed, 457 s
    PASS  placement    4 of 4 items passed, 482 s
    PASS  antenna      1 of 1 items passed, 508 s
    PASS  parasitics   3 of 3 items passed, 525 s
    PASS  electrical   19 of 19 items passed, 529 s
    PASS  corners      12 of 12 items passed, 530 s
    PASS  slack        42 of 42 items passed, 532 s
    PASS  macros       7 of 7 items passed, 602 s
    PASS  bench        19 of 19 items passed, 613 s
    PASS  coverage     3 of 3 items passed, 634 s
    PASS  routing      6 of 6 items passed, 736 s
    PASS  exceptions   3 of 3 items passed, 890 s
    PASS  clocks       19 of 19 items passed, 890 s
    PASS  sdc          24 of 24 items passed, 891 s
    PASS  constrained  19 of 19 items passed, 891 s
    PASS  lvs          10 of 10 items passed, 1332 s
    PASS  gatesim      24 of 24 items passed, 1438 s
    PASS  power        6 of 6 items passed, 1536 s
    PASS  ir           2 of 2 items passed, 1738 s
    PASS  mutants      2 of 2 items passed, 1804 s
    PASS  drc          3 of 3 items passed, 1937 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dprx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

* Record run (``make signoff SIGNOFF_FLAGS=--record THREADS=8``) on the
  layout of ``5972e19``: SIGNOFF PASS, 29 passed (frozen, rebuilt, levels,
  faults and record not applicable), 87 min beside the restart runs; the own
  checks that followed passed (clock report, utilization 49.5%, scan shift on
  8 chains of 939 to 1,836 flops, six four-state runs, idle power 10.3%). Its
  figures are ``runs/signoff.csv``. An earlier record run on the first 2.3
  FIFO failed its bench and its power and drop checks on the workload run
  (section Faults and mends) and was stopped.
* Mutants: the record run's draw left survivors 12, 26, 27 and 106, and the
  release run's 12, 26, 27, 28, 99 and 106 (86.7% of all, 90.0% of control
  in both, inside the 85% and 70% limits). Survivors 12, 27 and 106 are the
  ones explained in ``tb/README.rst`` (section Mutants no run can catch).
  The other three sit in this release's new logic, and the errors test was
  extended after the release run to catch them. Survivor 26 holds bit 1 of
  the last alignment's lane-delay difference at 0 in link A's skew compare,
  and 28 holds bit 0 of lane 2's delay at 1 there; the errors test's drawn
  skews gave link A no realignment that tells them apart. Survivor 99 sets
  ``vblank_previous`` in a gap of link B's unpacker, which only a line that
  lost its VB-ID after the gap shows. The errors test now fixes both links'
  lane skews, adds a lone BS with BE in place of the next line's VB-ID in an
  active line of link B, and a lone BS in vertical blanking of link A once
  input B is shown. RTL copies with each mutation, confined to the instance
  that sign-off mutated, fail it::

     26, 28: BS on lane 2 of link A in vertical blanking: scrambler sync lost on a realignment at the same taps
     99: BS on lane 1 of link B in active line 4, then BE for lane 0's VB-ID: LINK_B_FRAMES moved by 2 while the source began 1 frames

  ``signoff run --only lock,design,bench,coverage,mutants`` at ``f8b5343``
  passed its bench with the extended test (19 of 19 items) and gave 93.3% of
  all and 95.0% of control by the design's own bench, with survivors 12, 27
  and 106 only.

* Hand-off views (``make check-views``): LEF, Liberty and SDC PASS, and their
  fault cases refused (``runs/handoff.rst``, section Release 2.3).
* Short-flag sweep (``make flag-sweep``, ss and ff): PASS, 12,012 flags a
  corner, 0 misses, shortest link reset 64.490 ns (ss) and 64.526 ns (ff),
  12,014 and 11,442 first loads with the held copy still, 0 violations
  outside what the judge accepts.
* Restart runs with delays (``make restart-gatesim``, ss and ff): 8 of 8
  pass, ``restart_b`` at ff included (``runs/gatesim.rst``, section Release
  2.3).
* FIFO reset check (``make fifo-reset-gates`` and its fault case): PASS, and
  release 2.2's FIFO refused.
* ``.ci/run`` in a clean clone of ``04e8b35`` with an empty ``HOME``: 23
  steps passed, 0 failed, in 94 min beside the release run and the restart
  runs.

Listed misses and limits
------------------------

* The FIFO reset check runs on the FIFO's netlist alone. Its reset skew on
  the write pointer (0.05 to 0.25 ns) and the fall of ``pair_valid`` 0.35 ns
  after the reset are taken from release 2.2's routed trace, not extracted,
  and with that fall at 0 ns release 2.2's FIFO passes it. The restart runs
  on the routed block are the check of the layout.
* The FIFO runs within a few entries of full in the workload case at
  80.6 MHz and V = 46: a ``full`` taken from the read pointer one cycle
  older dropped a pair there.
* The pixel tree's skew is 0.458 ns, inside the 0.6 ns limit but 8 ps over
  the 0.45 ns margin target; it varies with placement. The tree stage's
  CTS-0900 stops on two earlier netlists (``runs/cts.rst``) have no known
  cause.
* Global route overflow is not 0 (22 tracks on 19 edges in the flow's own
  route); detailed routing ends with no violation.
* A transfer that is ready when ``cfg_clk`` stops can meet a link's first
  load after the restart; the integration rule stands (stop ``cfg_clk`` no
  sooner than eight config clocks after the last write).
* The 80.6 MHz throughput case is a fixed clock; a spread-spectrum sweep is
  not modelled.
* The duty-cycle range and the ``pll_trim`` format await their owners'
  confirmation; three mutants survive; the bench runs take longer than the
  40 s aim.
