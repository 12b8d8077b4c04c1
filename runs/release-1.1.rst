Release 1.1
===========

Release 1.1 is commit ``97234ba`` (2026-12-23). It is a functional ECO on the
routed layout of release 1.0: base DEF sha256 ``033c7610df5a``, ECO DEF
``3d4971a1465c``. At this commit the RTL, constraint and testbench changes
stood as patches in ``eco/``, applied to a copy of the tree under
``build/dprx_eco/src``; release 1.1.1 moved them into the tree.

To rebuild it::

   git checkout 97234ba && make signoff SIGNOFF_FLAGS=--release

From release 1.1.1 on, ``make eco-layout`` builds the same layout (the same
DEF) from the tree.

What it changed
---------------

Release 1.0 asked the PHY for two pixel clocks of loss flag. A shorter flag
could fall between the pixel side's samples while it still reset the link
domain, and the pixel side then read FIFO words that the restarted link had
not written. Release 1.1 catches a flag of any width down to the kit's minimum
pulse width. Each link gets two capture flops that the flag sets
asynchronously, one on each pixel clock edge, and that clear once the loss
synchronizer behind them shows the loss. The synchronizer takes the capture
instead of the raw flag, and the link's reset synchronizer takes its reset
from the capture flops alone. So every flag that resets the link domain
reaches the pixel side within three pixel clocks, and a flag that the input
path filters resets neither domain (specification, section Resets).

The ECO also gives each flag a fast path to the set pins, a ``clkbuf_16``
beside the flag's input buffer and a ``nand2_8`` set gate, so that a flag at
the floor keeps its width to the set pins (design review, M9).

Footprint
---------

==================================  =========================================
item                                count
==================================  =========================================
cells added                         18
cells removed                       6
cells moved or resized              0
nets routed again                   37
nets with their 1.0 wiring and pins 38,294 of 38,319
==================================  =========================================

The added cells are the four capture flops with their set gates and two clock
inverters, the two reset synchronizers' new input gates, and a ``clkbuf_16``
beside each flag's input buffer. The removed ones are the old input gates and
four buffers and inverters left without loads. ``make eco-footprint`` holds
every other cell and net to its 1.0 place and wiring, and sign-off's frozen
check passes against the 1.0 DEF (Functional ECO of release 1.1, picture
``runs/eco.png``).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean clone of
``97234ba``, with an empty home folder, took 36 minutes. It rebuilt release
1.0 from its commit, the ECO on it and its views. Sign-off ended with SIGNOFF
PASS, 31 checks passed (lock included) and the record 23 of 23 equal. The
project's own checks passed on the same rebuilt layout:

::

  clock report, func:  worst skew 0.452 ns (pix), latest sink 3.110 ns (pix)      pass
  clock report, shift: worst skew 0.439 ns (pix), latest sink 3.429 ns (link_a)   pass
  utilization (cells, taps, macros) 49.3 %
  SCAN PASS (8 chains, raw resets toggling)
  FOURSTATE PASS in five runs (restart_a, restart_b, workload, link_status, short_loss)
  idle / workload 9.9%, limit 15%

The full lines are in Sign-off runs, section Release 1.1, release run. Outside
that target, on the same layout:

* The restart runs with delays (``restart_a``, ``restart_b``, ``short_loss``)
  passed at ss and ff, all six (Restart runs, section Release 1.1).
* The sweep of short flags, 12,012 flags a corner, passed at ss and ff. Every
  flag from the floor (0.68 ns at ss, 0.212 ns at ff) up was caught within
  2.25 pixel clocks with a whole link reset, and narrower flags that were
  filtered left both domains untouched. On release 1.0 the same sweep fails
  with 9,261 and 9,241 misses.
* ``short_loss`` fails on the 1.0 RTL (57 of 130 flags left the input trusted)
  and passes on the 1.1 RTL.
* ``make check-views`` passed LEF, Liberty (largest difference 8.3 ps, bound
  15 ps) and SDC (30 slacks within 10 ps of sign-off, none more than 1.4 ps
  above it).

Two earlier layouts of 1.1 failed the runs with delays and were replaced: ECO
DEF ``581caa1b26bc``, on which a flag could reset the link domain without
reaching the pixel side (M8), and ``b7c92cd52c78``, on which a flag at the
floor reached the set pins narrower than their minimum pulse width (M9).

Listed misses
-------------

Nothing stood in ``signoff/pending``. These were listed with their causes:

* Below the floor a flag may in silicon leave a capture flop metastable, and
  then a whole link reset is not promised. Every netlist run caught or
  filtered such flags cleanly.
* The runs with delays accept setup and hold at a register or clock gate of a
  link's clock within one link period of its flag, the checks that the reset's
  asynchronous assertion breaks (M10). The window is a rule's bound, not a
  measured margin.
* The four capture flops are in no scan chain.
* After a flag falls, a link uses its words from the third to the fifth edge;
  it was the third at 1.0.
* Three mutants survive, as at 1.0.
* The bench runs take 73 s, over the 40 s aim.
* ``link_a``'s shift insertion has 71 ps of margin.
* The PLL owner must still confirm the ``pll_trim`` format.
