Restart runs on the routed netlist with delays
==============================================

The exit criterion for restarts asks that each link clock be stopped and
restarted ten times at random points while the other input stays active,
that output sync is never lost, that no pixel-side state is unknown and that
the standby realigns within two frames. The bench's ``restart_a`` and
``restart_b`` runs check this on the RTL. Here both ran on the routed netlist
in the four-state simulator, with the cell and wire delays of the layout and
every cell's timing checks, at the slow corner and at the fast corner.
``tests/gatesim/README.rst`` describes the harness, and
``make restart-gatesim`` runs it.

Inputs
------

The first runs used the layout of the first full sign-off run, built from
commit ``b51aca0``: the hand-off netlist (fill cells removed), the final
database and its extracted parasitics. ``scripts/write_sdf.tcl`` wrote one SDF
a corner from them with the functional constraints.

======  ================  ===========  ===================
corner  cells             parasitics   SDF
======  ================  ===========  ===================
slow    ``ss_100C_1v60``  maximum RC   ``final_slow.sdf``
fast    ``ff_n40C_1v95``  minimum RC   ``final_fast.sdf``
======  ================  ===========  ===================

Every one of the 42,324 cells matched its SDF entry. The simulator took
100,648 cell delays, 180,551 timing checks and 129,905 of the 130,021 wire
delays. The 116 it left are the wires from the output buffers to the block's
output ports, which end at no cell input; the longest is 0.113 ns. The six
macros take the timing checks of their typical Liberty view at both corners.
Their read data still comes from the model, 3 ns after the falling edge at
the clock pin, because the view's clock-to-output of 0.37 ns is the shorter
of the two and the simulator keeps the later.

The bench was used as it stands in the working tree, its restart test
unchanged, with the reset raster's frame run at the test's own pixel period
rather than at 2 ns (see below).

Results
-------

==========  ======  =====  ======  =======  ===========  ==========  =========
run         corner  bench  sync    unknown  worst        violations  wall time
                           errors  flops    realignment  elsewhere
==========  ======  =====  ======  =======  ===========  ==========  =========
restart_a   slow    pass   0       0        1.64 frames  3           56 min
restart_b   slow    pass   0       0        1.66 frames  5           64 min
restart_a   fast    pass   0       0        1.64 frames  0           55 min
restart_b   fast    pass   0       0        1.66 frames  0           66 min
==========  ======  =====  ======  =======  ===========  ==========  =========

Both fast runs pass. Both slow runs fail the check, on the violations of the
second last column and nothing else; a second slow run of both gave the same
figures to the picosecond. In all four runs output sync held through every
restart, all 1,753 flops of the pixel clock stayed known from the pixel
reset's release to the end (15.0 million value changes checked in each
``restart_a`` run, 16.5 million in each ``restart_b`` run), and every restart
realigned within two frames. The synchronizers' first stages took 3,846 and
4,327 setup violations at the slow corner and 942 and 1,138 at the fast one,
as their inputs change against their clocks.

The realignment figures equal the RTL's restart by restart, at both corners.
The RTL figures come from the bench runs of the full sign-off.

=======  ======  =======  ======  =======
restart  A, RTL  A, gate  B, RTL  B, gate
=======  ======  =======  ======  =======
0        0.58    0.58     1.58    1.58
1        0.70    0.70     0.70    0.70
2        0.82    0.82     0.82    0.82
3        1.64    1.64     1.64    1.64
4        0.52    0.52     1.52    1.52
5        0.65    0.65     1.65    1.65
6        1.51    1.51     1.51    1.51
7        1.31    1.31     1.31    1.31
8        1.61    1.61     0.61    0.61
9        0.66    0.66     1.66    1.66
=======  ======  =======  ======  =======

The last restart, in line 40, showed deskew lock after 2.8 lines in every run,
and scrambler sync waited for an SR on all lanes.

Cause of the failures
---------------------

Apart from the synchronizers' first stages, the timing checks found setup
violations at the FIFO read-data flops of the input being restarted:

::

   restart_a, slow
   violation: $setup at u_fifo_a.read_data[17]$_DFFE_PP0P_, 1 times, first at 19051849.801 ns, 8.3 ns after link A was lost
   violation: $setup at u_fifo_a.read_data[43]$_DFFE_PP0P_, 1 times, first at 18366393.283 ns, 7.9 ns after link A was lost
   violation: $setup at u_fifo_a.read_data[46]$_DFFE_PP0P_, 1 times, first at 19051849.720 ns, 8.2 ns after link A was lost

   restart_b, slow
   violation: $setup at u_fifo_b.read_data[15]$_DFFE_PP0P_, 1 times, first at 17875768.789 ns, 10.7 ns after link B was lost
   violation: $setup at u_fifo_b.read_data[26]$_DFFE_PP0P_, 1 times, first at 17529216.804 ns, 7.6 ns after link B was lost
   violation: $setup at u_fifo_b.read_data[27]$_DFFE_PP0P_, 1 times, first at 17529216.659 ns, 7.4 ns after link B was lost
   violation: $setup at u_fifo_b.read_data[33]$_DFFE_PP0P_, 1 times, first at 17529216.866 ns, 7.6 ns after link B was lost
   violation: $setup at u_fifo_b.read_data[43]$_DFFE_PP0P_, 1 times, first at 17529216.934 ns, 7.7 ns after link B was lost

Each lands 7 to 11 ns after that link's ``lock_lost`` rose, before the next
pixel clock, and each is a falling data bit: the limits in the timing-check
report, 0.62 to 0.66 ns, are these flops' setup for a falling input.

The read-data flops load ``storage[read_pointer]`` only while the read side
accepts an entry, so their input moves against the pixel clock only when a
stored entry changes while it is being read. The write side's reset clears
the whole storage, and that reset asserts asynchronously as soon as
``link_x_lock_lost`` rises. The pixel side learns of the loss only through its
two-flop synchronizer, so for up to three pixel clocks it goes on reading
entries that are being cleared at an arbitrary time. In silicon a flop that
catches such a bit can go metastable. Here the bits were pixel data, but the
same flops hold the start-of-line and start-of-frame flags (bits 48 and 49),
which steer the line buffer's write side. The input is marked lost a clock or
two later and is not trusted again until its next frame start, so the output
never shows what was read and the bench sees nothing wrong. A run without
delays cannot show this.

The pointers and their Gray copies must be cleared by the link reset, so that
both sides restart from zero (design review, R9), but the storage need not be:
an entry is read only after the write pointer has passed it. Taking the reset
off ``storage`` in ``async_fifo`` keeps the entries still through a loss, so
the reads in those clocks return the old pairs, which are never shown. That
change is to the frozen RTL and has not been made. The check stays as it is
and fails until then.

At the fast corner neither run showed it. The same flops' setup window for a
falling input is 0.17 ns there, about a quarter of the slow one, and the
stops fall at other times: the synchronizers resolve some crossings a clock
earlier or later, and the bench's register polling moves with them (link A's
sixth loss came at 18,175,433 ns at the slow corner and 18,175,285 ns at the
fast). The cause is the same at every corner.

Bring-up with delays
--------------------

The bench runs the reset raster's first frame, 1,284,400 pixel clocks of
1920 x 1200, with the pixel clock at 2 ns. On the netlist with the slow delays
that start failed within 10 us: 173 bench errors, the first of them wrong
pixels inside a fill frame, and 27,709 timing-check violations, mostly clock
pulse widths and setup. The harness therefore runs that frame at the test's
own period, 12.962 ns, and moves the bench's watchdog out by 14.1 ms, so a run
simulates 19.8 to 20.3 ms instead of 5.7 to 6.2 ms. That frame takes about five
minutes of each run.

Run time
--------

The two runs of a corner go side by side on one thread each, and each took
about an hour, twice the half hour we aimed at. Almost all of it is the link
traffic after the bring-up. On a short run (``registers``) one thread took
41 s with the SDF's timing checks, 16 s with the same delays but without the
SDF's check limits, and 13 s with no timing checks. The cells' negative setup
and hold limits make the simulator delay each flop's data and clock
internally, which multiplies the events. Two threads took the same run from
41 s to 29 s, so two runs on one thread each finish sooner than one after the
other on two. We kept the checks, because they are what finds the fault above.

Bad inputs
----------

``make restart-gatesim-fault`` took 9 s with the SDF already written, and
failed both bad inputs as it must:

::

   reset removed from u_reset_sync_link_a.u_sync.stage[1]
   unknown: dut.u_link_ok_sync_a.stage[0]$_DFF_PP0_/Q at 186.931 ns
   unknown: dut.u_link_ok_sync_a.stage[1]$_DFF_PP0_/Q at 199.722 ns
   unknown: dut.u_register_file.u_pixel_status.held_data[1]$_DFFE_PP0P_/Q at 355.027 ns

   hold limit of u_timing_generator.h_count[0] set to 5 ns
   violation: $hold at u_timing_generator.h_count[0]$_DFF_PP0_, 1531 times, first at 187.426 ns

Not checked
-----------

* Each run once with seed 1 at each corner. The stop points are random, so
  other seeds stop the links at other phases and may catch the flag bits.
* The SDF carries no on-chip variation: sign-off's 5% derate and the clock
  uncertainty are not in the delays, so these runs do not replace the slack
  figures.
* The macros' typical view serves both corners, so their timing here is an
  estimate.
* Unknown values are checked on the pixel side only. The link and config
  domains, the macros' contents and their outputs are not, though the
  pixel-side flops that capture the outputs are.
* Timing checks before the first release of ``rst_n`` are not judged. All
  of them come while the clock network settles from unknown values at time
  zero: on the first layout six pulse widths at the macros' clock pins at the
  slow corner and twelve at the fast, on the closed layout nine pulse widths
  and six setup checks at the macros at the slow corner and one setup check
  at a clock gate's enable at the fast.
* Violations at the synchronizers' first stages are accepted without a look
  at their number or timing.

Closed layout
-------------

``make restart-gatesim`` ran again on the routed netlist of commit 24e3456,
the signed-off layout, at both corners, with the SDF written from its final
database and parasitics (37,015 cells, 180,668 timing checks; both runs of a
corner side by side, one thread each):

==========  ======  =====  ======  =======  ===========  ==========  =========
run         corner  bench  sync    unknown  worst        violations  wall time
                           errors  flops    realignment  elsewhere
==========  ======  =====  ======  =======  ===========  ==========  =========
restart_a   slow    pass   0       0        1.64 frames  0           67 min
restart_b   slow    pass   0       0        1.66 frames  5           77 min
restart_a   fast    pass   0       0        1.64 frames  3           46 min
restart_b   fast    pass   0       0        1.66 frames  0           52 min
==========  ======  =====  ======  =======  ===========  ==========  =========

Output sync held through every restart, no flop of the pixel clock was
unknown after the pixel reset's release, and every restart realigned within
two frames, with the same figures as before. Two runs fail the check.

``restart_b`` at the slow corner has five setup violations at
``u_fifo_b.read_data``, 6.5 ns after link B was lost, from the cause above:
the link reset clears the FIFO's storage while the pixel side, which sees the
loss only through its synchronizer, can still read it.

``restart_a`` at the fast corner shows the same kind of fault in another
crossing:

::

   violation: $setup at u_register_file.u_link_a_status.destination_data[154]$_DFF_PP0_, 1 times, first at 18030701.594 ns, 1.4 ns after link A was lost
   violation: $setup at u_register_file.u_link_a_status.destination_data[156]$_DFF_PP0_, 1 times, first at 18030701.599 ns, 1.4 ns after link A was lost
   violation: $setup at u_register_file.u_link_a_status.destination_data[170]$_DFF_PP0_, 1 times, first at 18030701.585 ns, 1.4 ns after link A was lost

These are the config side's copies of link A's status snapshot. Its
``held_data`` on the link side is cleared by the same asynchronous link reset,
and here the loss came just before a config clock edge that loaded the copy,
so three falling bits (limits 0.19 ns, the flops' setup for a falling input)
reached those flops inside their setup window. The snapshot's handshake holds
``held_data`` still while it is copied, but the reset does not wait for the
handshake. Leaving ``held_data`` without a reset would cure it, as taking the
reset off the FIFO's storage would there. That is a change to the RTL and has
not been made. On the earlier layout the same loss came at the same time at
this corner and left no violation.

Release layout
--------------

Commit e653006 took the reset off the FIFO storage and off the links' held
status copies, and the config side of each status snapshot now waits while it
sees the source domain in reset. ``make restart-gatesim`` ran on the routed
netlist of commit 42c4edd at both corners, with SDFs written from its final
database and parasitics (all four runs side by side, one thread each, on a
machine shared with a sign-off run):

==========  ======  =====  ======  =======  ===========  ==========  =========
run         corner  bench  sync    unknown  worst        violations  wall time
                           errors  flops    realignment  elsewhere
==========  ======  =====  ======  =======  ===========  ==========  =========
restart_a   slow    pass   0       0        1.64 frames  0           69 min
restart_b   slow    pass   0       0        1.66 frames  0           82 min
restart_a   fast    pass   0       0        1.64 frames  0           61 min
restart_b   fast    pass   0       0        1.66 frames  0           69 min
==========  ======  =====  ======  =======  ===========  ==========  =========

All four runs pass. The synchronizer inputs with accepted violations rose
from 25 to 27 at the slow corner, the first stages of the two new
synchronizers of the link resets into the config domain.

The faulting loss of link B came 74 ns later in this run than on the layout
before, since the changed netlist shifts the bench's random stop points, so
the passing run alone does not show that the cause is gone. The netlist does:
the D cone of ``u_fifo_b.read_data`` holds only the storage words, which now
have no reset and change only at a write to an entry not yet published to the
read side, and pixel-clock registers. The snapshot copies that failed at the
fast corner now load only while the config side sees the link out of reset,
and the held copy they take does not change in reset.

The figures come from the reports under ``build/checks/gatesim/slow`` and
``build/checks/gatesim_fastrun/fast`` (``GATESIM`` was set to a folder of its
own for the fast runs so that both corners could run at once). The points
under Not checked above still hold.

Final layout
------------

Commit 52178a4 keeps the status snapshot's handshake through a link loss and
marks each capture valid (design review, section Review of the link-loss
changes). ``make restart-gatesim`` ran again on the routed netlist of that
commit at both corners, all four runs side by side, one thread each, on a
machine shared with sign-off runs:

==========  ======  =====  ======  =======  ===========  ==========  =========
run         corner  bench  sync    unknown  worst        violations  wall time
                           errors  flops    realignment  elsewhere
==========  ======  =====  ======  =======  ===========  ==========  =========
restart_a   slow    pass   0       0        1.64 frames  0           80 min
restart_b   slow    pass   0       0        1.66 frames  0           87 min
restart_a   fast    pass   0       0        1.64 frames  0           65 min
restart_b   fast    pass   0       0        1.66 frames  0           76 min
==========  ======  =====  ======  =======  ===========  ==========  =========

All four runs pass. Violations were accepted at the first stages of 25
synchronizers at each corner, and the few before the first release of
``rst_n`` were not judged (six at the slow corner, three at the fast). The
points under Not checked above still hold.

Release 1.1
-----------

Release 1.1 adds ``+test=short_loss`` to the runs (``tests/gatesim/README.rst``)
and a rule for the checks that a link reset's assertion breaks: setup and
hold at a register or clock gate of a link's clock within one link period of
that link's flag are accepted (``tests/gatesim/reset_assertion.py``; design
review, M10). ``make eco-restart-gatesim`` ran the three runs at each corner
on release 1.1's routed netlist, built at commit ``060f671`` (ECO DEF
``3d4971a1465c``), with the scripts of commit ``2f5cc40``; the two corners
ran side by side in folders of their own, six runs on one thread each:

==========  ======  =====  ======  =======  ===========  ==========  ==========  =========
run         corner  bench  sync    unknown  worst        accepted    violations  wall time
                           errors  flops    realignment  at a reset  elsewhere
                                                         assertion
==========  ======  =====  ======  =======  ===========  ==========  ==========  =========
restart_a   slow    pass   0       0        1.64 frames  0           0           45 min
restart_b   slow    pass   0       0        1.66 frames  0           0           47 min
short_loss  slow    pass   0       0        1.62 frames  8           0           98 min
restart_a   fast    pass   0       0        1.64 frames  0           0           38 min
restart_b   fast    pass   0       0        1.66 frames  0           0           44 min
short_loss  fast    pass   0       0        1.62 frames  5           0           80 min
==========  ======  =====  ======  =======  ===========  ==========  ==========  =========

All six runs pass. In ``short_loss`` each link took 13 flags, the narrowest
at the specification's floor of 0.68 ns, with the link clock running,
stopping after the flag or stopped; every flag on the shown input switched
to the other input in that blanking, and the standby realigned within 1.00
(link A) and 1.62 (link B) frames. The FIFO read monitor checked 187,278 and
184,773 words at ss (187,285 and 184,766 at ff) across 14 losses a FIFO, with
no word read that had not been written since the last loss. All 1,758 flops
of the pixel clock stayed known (26.2 million value changes checked in each
``short_loss`` run).

Two earlier layouts of release 1.1 failed here. On the first (ECO DEF
``581caa1b26bc``), ``short_loss`` failed at both corners: at ss link B's FIFO
read words that had not been written since a loss, after a flag that reset
the link domain but not the capture flops (design review, M8), and timing
checks failed outside the synchronizers at both corners. On the second (ECO
DEF ``b7c92cd52c78``), with the judge of the reset's assertion, ``restart_a``,
``restart_b`` and ``short_loss`` at ff and both restart runs at ss passed,
and ``short_loss`` at ss failed on four pulse-width violations at link A's
capture flops, after its two flags of 0.68 ns: the ``buf_8`` and ``nand2_4``
on the flag's path took 0.15 ns off the pulse (design review, M9). Its bench,
FIFO and unknown checks passed.


Release 1.2
-----------

Release 1.2 adds ``+test=msa_read`` to the runs. All eight ran on release
1.2's routed netlist with its delays, both corners side by side, one thread a
run (``make eco-restart-gatesim``, layout of commit ``5b23fa1``, ECO DEF
``dfec8a1c1913``).

===============  =================================================  ===============================================
run              ss                                                 ff
===============  =================================================  ===============================================
``restart_a``    pass, realign 1.64 frames, 43 min                  pass, 1.64 frames, 37 min
``restart_b``    pass, realign 1.66 frames, 46 min                  pass, 1.66 frames, 43 min
``short_loss``   pass, realign 1.62 frames, 0 FIFO errors, 96 min   pass, 1.62 frames, 0 FIFO errors, 80 min
``msa_read``     fail, then pass judged again (below), 0 torn       pass, 0 torn of 50,690 reads, 51 min
                 of 50,690 reads, 55 min
===============  =================================================  ===============================================

Every run kept output sync and left no pixel-clock flop unknown. ``msa_read``
at ss first failed on one timing check:

::

  violation: $setup at u_register_file.u_link_a_settings.u_destination_reset_sync.stage[0]$_DFF_PP0_, 1 times, first at 19324249.558 ns, 4683.0 ns after link A was lost
  RESTART GATESIM FAIL: 1 faults, first: $setup at u_register_file.u_link_a_settings.u_destination_reset_sync.stage[0]$_DFF_PP0_

That flop is the first stage of the ``sync_cell`` that brings link A's reset
level into the config domain, an asynchronous input by design. The judge
excluded every name with ``reset_sync`` from the synchronizer inputs, where it
meant the ``reset_sync`` modules, whose stages take a constant 1. It now
excludes only those, and still refuses a data check at
``u_reset_sync_link_a.u_sync.stage[0]`` or
``u_block_reset_sync_link_b.u_sync.stage[0]``. Judged again from the same log
and timing checks, the run passes (8,699 violations on 28 synchronizer inputs,
0 elsewhere). The other seven runs were judged before the fix and passed; the
fix only accepts more.

Release 2.0
-----------

Release 2.0 is laid out by the full flow, so its delays differ from release
1.2's throughout. The short-flag sweep ran on each layout that changed the
loss flag's path, both corners side by side:

==================================================  ================================  ================================
layout                                              ss                                ff
==================================================  ================================  ================================
first: ``buf_4`` port buffer, ``nand2_1`` set gate  pulse-width violations at the     pulse width at the floor, 1 short
                                                    set pins for flags of 0.6 to      link reset
                                                    1.0 ns, 24 short link resets
``buf_1`` port buffer ahead of a ``clkbuf_16``      572 pulse-width violations at a   pass
                                                    falling-edge flop (0.62 against
                                                    0.63 ns)
``clkbuf_16`` port buffer, flop sized up to         572 pulse-width violations at     stopped unread
``sdfbbn_2`` by repair                              ``sdfbbn_2`` (0.69 against
                                                    0.74 ns)
``clkbuf_16`` port buffer, capture flops kept at    40 short link resets              1 short link reset
drive 1 (commit ``ab90eaa``)
==================================================  ================================  ================================

On the last layout no timing check fails outside what the judge accepts, and
every flag from the floor up is caught. The short link resets (1.5 pixel
clocks and one link clock, down to 33.8 ns against 38.4 ns) come from a
hazard of the capture flops' RTL, not from the layout: the release record of
2.0, section Short loss flags, and ``tests/gatesim/README.rst``, section
Results, give the cause.

The eight restart runs ran on the routed netlist of commit ``ab90eaa`` with
its delays, both corners side by side in folders of their own, one thread a
run (``make restart-gatesim GATESIM_CORNERS=slow`` and ``fast``, on a machine
shared with the record run and the sweep):

===============  =================================================  ===============================================
run              ss                                                 ff
===============  =================================================  ===============================================
``restart_a``    pass, realign 1.64 frames, 34 min                  pass, 1.64 frames, 31 min
``restart_b``    pass, realign 1.66 frames, 41 min                  pass, 1.66 frames, 37 min
``short_loss``   pass, realign 1.62 frames, 0 FIFO errors, 79 min   pass, 1.62 frames, 0 FIFO errors, 70 min
``msa_read``     fail, then pass judged again (below), 0 torn       pass, 0 torn of 50,690 reads, 48 min
                 of 50,690 reads, 50 min
===============  =================================================  ===============================================

Every run kept output sync and left no pixel-clock flop unknown. ``msa_read``
at ss failed on one timing check at a lock-up latch that release 2.0 adds:

::

  violation: $setup at u_loss_capture_b.held_fall$_DFFE_NP1P__lockup, 1 times, first at 17190527.648 ns, 1.3 ns after link B was lost
  RESTART GATESIM FAIL: 1 faults, first: $setup at u_loss_capture_b.held_fall$_DFFE_NP1P__lockup

The latch is open while the pixel clock is low and takes the rising-edge
capture flop's output, which the raw flag sets at any time, so its data
checks break by design. Its output reaches only the falling-edge flop's scan
input, and the flag is gated off in test mode. The judge now accepts data
checks at that latch alone (``tests/gatesim/restart_report.py``). Judged again
from the same log and timing checks, the run passes (8,749 violations on 28
synchronizer inputs, 0 elsewhere); the same check renamed to the capture flop
itself, or to a latch of another name, is still refused. The other seven runs
had no violation there and passed before the change.


Release 2.1
-----------

Release 2.1 is release 2.0's routed layout with the functional ECO of the
link resets and the settings transfers (design review, row H1). The sweep now
writes the link registers around the end of every link reset and asserts the
specification's first-load rule at each first load, and judges every link
reset against the link reset rule (three pixel clocks and one link clock).
Both corners ran side by side on the ECO layout (DEF ``5d7b9d124444``) and on
release 2.0's, rebuilt from ``c18cf6b``:

====================================  ============================  ============================
figure                                2.1, ss / ff                  2.0, ss / ff
====================================  ============================  ============================
flags, not caught                     12,012, 0 / 12,012, 0         12,012, 0 / 12,012, 0
shortest link reset                   52.495 / 54.337 ns            34.0 / 39.2 ns
first loads checked                   11,728 / 11,442               11,728 / 11,442
held-copy changes in the window       0 / 0                         7,743 / 7,549
nearest change after a first load     64.4 / 62.0 ns                inside the window
timing-check violations elsewhere     0 / 0                         157 / 20
wall time                             547 / 564 s                   900 / 456 s
====================================  ============================  ============================

Release 2.0's runs used the judge of this release, which refuses its data
checks at the config side's synchronizer of the link reset (61 at ss, 9 at
ff) and setup checks at the destination flops. The sweep's fault cases are
refused, among them a netlist whose link A first stage has lost its clear
(46 held-copy changes on link A, none on link B).

The restart runs ran on the ECO's netlist with its delays at ss, one thread a
run, on a machine shared with the record run and the sweep
(``make eco-restart-gatesim``):

===============  ====================================================
run              ss
===============  ====================================================
``restart_a``    pass, realign 1.64 frames, 48 min
``restart_b``    pass, realign 1.66 frames, 54 min
``short_loss``   pass, realign 1.62 frames, 104 min
``msa_read``     pass, 0 torn of 50,690 reads, 61 min
===============  ====================================================

Every run kept output sync and left no pixel-clock flop unknown.

The ff runs did not run in this release's session: at about 70 minutes a
run beside the release run they would not have ended in it. Release 2.0's
eight runs passed at both corners on the same cells outside the ECO. The
restart judge's new fault case, a lock-up latch check 1.5 pixel clocks after
a flag's fall, is refused, and one 0.5 pixel clocks after it is accepted
(``make restart-gatesim-fault``); judged again by this judge, release 2.0's
eight logs keep their verdicts.

Release 2.4
-----------

The four restart runs ran at both corners on release 2.4's routed netlist
with its delays (layout of commit ``78396d7``, the released layout), one
thread a run, the four runs of a corner side by side, both corners at once
(``make restart-gatesim`` with ``GATESIM_CORNERS=slow`` and with
``GATESIM_CORNERS=fast``) beside the short-flag sweep, the record run and a
CI run:

===============  ========================================  ==================================================
run              ss                                        ff
===============  ========================================  ==================================================
``restart_a``    pass, realign 1.64 frames, 35 min         pass, realign 1.64 frames, 31 min
``restart_b``    pass, realign 1.66 frames, 63 min         pass, realign 1.66 frames, 36 min
``short_loss``   pass, 105 min                             pass, 73 min
``msa_read``     pass, 0 torn of 50,690 reads, 65 min      pass, 0 torn of 50,690 reads, 46 min
===============  ========================================  ==================================================

Every run kept output sync, left no pixel-clock flop unknown, and every FIFO
word read had been written. In the ff ``restart_b`` run the FIFO monitor
reads::

   FIFO B: 70733 words written, 70723 read, 14 of them from before a loss in its first clocks, 12 losses, 0 errors

Release 2.3
-----------

The four restart runs ran at both corners on release 2.3's routed netlist
with its delays (layout of commit ``5972e19``, the released layout), one
thread a run, the four runs of a corner side by side, both corners at once
(``make restart-gatesim`` with ``GATESIM_CORNERS=slow`` and with
``GATESIM_CORNERS=fast``) on a loaded machine:

===============  ========================================  ==================================================
run              ss                                        ff
===============  ========================================  ==================================================
``restart_a``    pass, realign 1.64 frames, 49 min         pass, realign 1.64 frames, 43 min
``restart_b``    pass, realign 1.66 frames, 55 min         pass, realign 1.66 frames, 48 min
``short_loss``   pass, 120 min                             pass, 100 min
``msa_read``     pass, 0 torn of 50,690 reads, 68 min      pass, 0 torn of 50,690 reads, 59 min
===============  ========================================  ==================================================

Every run kept output sync, left no pixel-clock flop unknown, and every FIFO
word read had been written. In the ff ``restart_b`` run, which failed on
release 2.2, the FIFO monitor reads::

   FIFO B: 70733 words written, 70723 read, 14 of them from before a loss in its first clocks, 12 losses, 0 errors

Release 2.3 addresses the storage and forms ``full`` from registers that the
link reset clears only at a clock edge (design review, row K2), so the write
pointer's clear no longer reaches a write enable.

Release 2.2
-----------

The four restart runs ran at both corners on release 2.2's routed netlist
with its delays (layout of commit ``2df3a67``, the released layout), one
thread a run, the four runs of a corner side by side (``make
restart-gatesim``, then ``GATESIM_CORNERS=fast``):

===============  ========================================  ==================================================
run              ss                                        ff
===============  ========================================  ==================================================
``restart_a``    pass, realign 1.64 frames, 36 min         pass, realign 1.64 frames, 38 min
``restart_b``    pass, realign 1.66 frames, 40 min         **fail**: FIFO B read 2 words never written, 46 min
``short_loss``   pass after the judge's new rule, 73 min   pass, 91 min
``msa_read``     pass, 0 torn of 50,690 reads, 47 min      pass, 0 torn of 50,690 reads, 55 min
===============  ========================================  ==================================================

Every run kept output sync and left no pixel-clock flop unknown.

The ss ``short_loss`` run first failed on one timing check::

   violation: $setup at u_register_file.u_link_b_settings.u_destination_reset_sync.stage[1]$_DFF_PP0_, 1 times, first at 21039743.509 ns, 5.2 ns after link B was lost

That stage is the second stage of link B's settings guard, on the config
clock, whose input falls as the link reset clears the first stage. The
sweep's judge accepted such checks already; the restart judge now accepts
them within 8.0 ns after a rise of that link's flag (``tests/gatesim/README.rst``),
and the same outputs pass. Its fault case refuses one 20 ns after the flag,
and ``make restart-gatesim-fault`` passes.

The ff ``restart_b`` run fails twice, at restarts 2 and 8 of link B::

   ERROR 17670727.0 ns restart_b: fifo B: word 0c01220d043a0 read, never written, while 0d053b0d053b0 is the oldest waiting
   ERROR 19689182.6 ns restart_b: fifo B: word 04c14215e05a3 read, never written, while 05e15b35e15b3 is the oldest waiting

We ran the first case again to 17.671 ms with probes on the FIFO's flops
and nets. Link B's flag rose at 17670695.287 ns. The link reset reached
``write_gray`` at 697.40 ns and the write pointer at 697.78 and 698.00 ns,
so the pointer read 4 between those times, while ``pair_valid`` fell at
697.98 ns. The write enable of entry 4 pulsed from 698.17 to 698.31 ns, and
the pulse reached the data pin of ``u_fifo_b.storage[4][4]`` from 698.88 to
699.04 ns. The link clock rose at 699.05 ns, and entry 4 took a mix of old
and new bits (entry 0 too). Entry 4 held the word written at 674.58 ns, which
the read side had not read yet; it read the rewritten word at 720.70 ns,
inside the four pixel clocks in which words from before a loss may still be
read. The simulator reported no setup violation at that flop, although its
data pin settled 10 ps before the clock edge against a 53 ps limit, so the
timing-check judge did not see it; the FIFO monitor did. This is a design
fault (design review, row K2) and is not mended in release 2.2; the ss run
of the same seed passes because its delays put the pulse elsewhere.
