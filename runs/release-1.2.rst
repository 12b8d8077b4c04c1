Release 1.2
===========

Release 1.2 is commit ``8be2037`` (2026-12-23), a functional ECO on the routed
layout of release 1.1.1. ECO DEF sha256 ``dfec8a1c1913``, GDS ``43cf7fa149ea``.
To rebuild it (release 1.0 from ``648866b`` and release 1.1.1 from ``8b96aa7``
are rebuilt first)::

   git checkout 8be2037 && make signoff SIGNOFF_FLAGS=--release

What changed and why
--------------------

A review of release 1.1.1 read the requirements, the documents and all the RTL
(design review, section Review of release 1.1.1).

* F1, serious. ``stream_unpacker`` wrote each MSA field a byte at a time into
  the registers that the link's status snapshot samples, so a read of
  ``LINK_x_MSA_H`` or ``LINK_x_MSA_V`` could for one link cycle return the
  new high byte with the old low byte, or a new Vtotal with the old Vheight.
  The unpacker now stages MSA bytes 3 to 5 and loads the four fields together
  in the link cycle after Vheight's low byte.
* F2. ``VERSION`` read 1.0 at every release. It reads 0x00010002 now, and the
  interface lists what each release reads.
* F3. The interface's ``LINK_x_CLEAR`` bound is edge 13, the bound with one
  metastable resolution on the last crossing.
* F4 and F5 change no design: the interface says that one loop update can use
  mixed gains, and what ``FILL_x`` reads while its input is lost.

New tests
---------

The same RTL is release 1.1's and 1.1.1's.

==========================================  ===========================  =============
test                                        release 1.1 RTL              release 1.2 RTL
==========================================  ===========================  =============
unit check ``stream_unpacker_msa_tb``       FAIL, 48 violations (16      PASS, 0
(``make unit-msa``, ``unit-msa-fault``)     torn values, 16 second
                                            changes, 16 partial loads)
``+test=msa_read``, seed 1                  FAIL, 37 torn of 50,690      PASS, 0 torn
                                            reads                        of 50,690
``+test=msa_read``, seeds 2 and 3           29 and 37 torn               0 and 0 torn
``VERSION`` read in ``msa_read``            0x00010000, refused          0x00010002
==========================================  ===========================  =============

``msa_read`` reads ``LINK_x_MSA_H`` and ``LINK_x_MSA_V`` back to back across
100 mode changes and 8 restarts of each link, with the MSA split across link
cycles in alternate frames. On the 1.1 RTL both slot alignments tore: 32 of
the 37 torn reads paired a new high byte with an old low byte, and 5 a new
Vtotal with the old Vheight. It is one of sign-off's extra benches and a
restart run with delays.

Footprint
---------

From ``make eco-footprint`` against release 1.1.1's DEF (Functional ECO of
release 1.2, picture ``runs/eco-1.2.png``):

==================================  =========================================
item                                count
==================================  =========================================
cells added                         666 (112 of them scan flops)
cells removed                       260
cells moved or resized              0
nets routed again                   2,179
nets with their 1.1.1 wiring        36,558 of 38,331
==================================  =========================================

The new flops stand in chains 0 and 5, which grow to 1,370 and 1,371 flops.
No flop was left out of scan.

Clock report
------------

On the layout of the record run, slow corner (``make eco-own-checks``):

=========  =====  ======================  ======================
domain     sinks  ``func`` skew / latest  ``shift`` skew / latest
=========  =====  ======================  ======================
link_a     4009   0.118 / 2.377 ns        0.118 / 3.480 ns
link_b     4009   0.152 / 2.052 ns        0.152 / 3.169 ns
pix        1770   0.451 / 3.110 ns        0.438 / 3.369 ns
cfg        954    0.106 / 2.127 ns        0.106 / 2.649 ns
=========  =====  ======================  ======================

Runs
----

* Release run: ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean
  clone of ``8be2037``, with an empty home folder and no environment but the
  path, in 38 minutes. It rebuilt release 1.0 (base DEF ``033c7610df5a``),
  release 1.1.1 on it (``3d4971a1465c``), the ECO of 1.2 and its views. The
  ECO DEF, GDS and netlist are byte-identical to those of the record run.
  Sign-off ended with SIGNOFF PASS, 31 passed (lock and frozen included),
  record 23 of 23 equal, and the frozen table's check passed. The own checks
  passed on the same layout::

    clock report, func:  worst skew 0.451 ns (pix), latest sink 3.110 ns (pix)      pass
    clock report, shift: worst skew 0.438 ns (pix), latest sink 3.480 ns (link_a)   pass
    utilization (cells, taps, macros) 49.4 %
    SCAN PASS (chains of 1,370, 1,315, 1,315, 1,314, 1,315, 1,371, 1,727 and 939 flops)
    FOURSTATE PASS in six runs (restart_a, restart_b, workload, link_status, short_loss, msa_read)
    idle / workload 9.8%, limit 15%

* Restart runs with delays on the routed netlist, at ss and ff:
  ``restart_a``, ``restart_b``, ``short_loss`` and ``msa_read`` pass, all
  eight, with output sync kept, no unknown pixel-clock flop, realignment
  within 1.66 frames, 0 FIFO errors in ``short_loss`` and 0 torn MSA reads.
  ``msa_read`` at ss passed only once the judge's name rule for reset levels
  was corrected (Restart runs, section Release 1.2).
* ``.ci/run`` in a clean clone of ``8a597fd`` (the release commit with later
  notes and the restart judge's fix): 11 passed, 0 failed, in 17 minutes.
* Record run (Sign-off runs, section Release 1.2, record run): SIGNOFF PASS,
  30 passed. ``frozen`` passed against 1.1.1's DEF, ``rtl`` and ``equiv``
  against the 1.2 RTL.
* Own checks on the same layout: clock report pass, utilization 49.4 %, scan
  shift pass on the new chain lengths, four-state pass in six runs
  (``msa_read`` included), idle power 9.8 %.
* ``make check-views``: LEF, Liberty and SDC pass (Hand-off views, section
  Release 1.2).

Listed misses
-------------

The misses of release 1.1 stand (Release 1.1, Listed misses), except that the
bench now takes 81 s. New with this release:

* ``link_a``'s insertion delay in ``shift`` is 3.480 ns, 20 ps inside the
  3.5 ns limit, set by a new staging flop.
* The ECO routed 2,179 nets again, most of them kept nets near the new cells
  whose pins the new cells would otherwise have shut in.
* The Liberty view is on the optimistic side by up to 5.6 ps at ff
  (``pll_trim[5]`` output setup), within the check's 15 ps bound, as at
  release 1.1.
* The tree's full flow still stops at the clock tree stage.
* The commits after ``8be2037`` change documents, run records and the restart
  runs' judge, none of which sign-off or the layout reads.
