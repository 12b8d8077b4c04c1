Release 1.2
===========

Release 1.2 (2026-12-23) is a functional ECO on the routed layout of release
1.1.1. It is rebuilt by ``make signoff`` at its commit, which rebuilds release
1.0 from ``648866b`` and release 1.1.1 from ``8b96aa7`` first.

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
