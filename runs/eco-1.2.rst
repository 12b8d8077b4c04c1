Functional ECO of release 1.2
=============================

Release 1.2 stages the MSA field bytes in each link's ``stream_unpacker`` and
loads the four fields together (design review, F1), and sets ``VERSION`` to
1.2 (F2). The change is made as an ECO on the routed layout of release 1.1.1,
rebuilt from commit ``8b96aa7`` on release 1.0 rebuilt from ``648866b``. The
base DEF has sha256 ``3d4971a1465c``, as at its release. The figures below
come from ``make eco-layout eco-checks eco-own-checks THREADS=8`` at commit
``5b23fa1`` (ECO DEF sha256 ``dfec8a1c1913``). The release run rebuilt the same
DEF from a clean clone.

The patch
---------

The new netlist is the tree's synthesis (29,034 cells). Since the base is
itself an ECO, its synthesized netlist no longer names its cells, so the patch
is taken against the netlist written from its routed database. Scan twins pair
with their plain flops and the scan outputs are left out.

::

  508 cells to add, 265 to remove, 113 pins to reconnect (10645 registers, clock gates and macros paired by name)

The 112 new registers are the staging bytes (Htotal, Vtotal and Hwidth, 16
bits each, and Vheight's high byte, for each link). The rest is their load
logic, the new load logic of the field registers and the ``VERSION`` read.

Edit, repair and routing
------------------------

A first version of the edit, which placed new cells by their patch neighbours
alone and left the new nets unbuffered, gave these results after routing. They
show what each later step fixes.

====================================  ==================  ==================
figure (slow corner)                  first edit          final
====================================  ==================  ==================
worst setup, ``link_b_clk``           -10.318 ns          2.361 ns
worst setup, ``link_a_clk``           -5.731 ns           2.767 ns
slew violations                       26 pins, 7.37 ns    0
``link_a`` insertion in ``shift``     3.698 ns (fail)     3.480 ns
====================================  ==================  ==================

* The select lines of the new load logic reached 60 loads on one small gate,
  and new loads on the unpacker's kept decode gates took their edges over
  1 ns. New loads of a kept net now go behind one ``buf_4`` (140 nets), and a
  repair stage fixes slew, load, setup and hold on the changed nets alone,
  every other cell and net held and locked. It inserted 57 buffers, removed 59
  and resized 114 of the ECO's own cells, and found no hold violation.
* Free sites were searched only within 20 um of a cell's row, so in the dense
  unpacker some flops landed 300 to 500 um away, far from any leaf of their
  tree (one at 517 um from its leaf driver). The search now covers rows
  within 150 um, cells move for three rounds to the centre of their small
  nets, and clock pins are joined after that, each to the leaf whose driver is
  nearest, two new sinks a leaf at most. A leaf is a net that clocks registers
  and drives no tree cell or clock gate.
* The router found no access to some pins next to new cells (DRT-0073). The
  repair stage routes again every kept net whose li1 or met1 wiring crosses a
  new cell or passes within 1.5 um of one (1,065 nets; clock nets only where
  they cross a cell).
* Antenna repair inside the router put a diode and two fillers on a new net in
  one run. Such cells are now taken over into the database, and the final run
  added none.

Results
-------

Footprint against release 1.1.1's DEF (``make eco-footprint``):

::

  cells added: 666
  cells removed: 260
  cells of the patch kept in use: 7, added and taken out again by the repair: 66
  fill cells removed under the new cells: 1198, added in the gaps left: 1195
  cells resized: 0, moved: 0
  nets routed again or removed: 2179, of which 1407 with changed pins
  nets with their base wiring and pins: 36558 of 38331
  exceptions: 0
  PASS

==================  =====  ==================================================
cells added         count  what they are
==================  =====  ==================================================
staging flops       112    ``sdfrtp`` scan flops, 56 a link
load logic          389    the patch's gates, some resized by the repair
load buffers        81     ``eco_load_*``, in front of kept nets' new loads
repair cells        63     buffers and resized gates of the repair stage
inverters           21     ``eco_inverter_*``, where no net near a new pin
                           carried the signal with the polarity asked for
==================  =====  ==================================================

The 260 removed cells are 248 gates of the old field-load logic of both
unpackers, six gates of the register file's read multiplexer (``VERSION``) and
six repair buffers left without loads. Seven buffers and inverters of the
patch's removals stay, because a new pin took its signal from them.

Scan: each link's 56 new flops are one run in the nearest chain of that link
(``reports/scan_chains.txt``), so chains 0 and 5 grow from 1,314 and 1,315 to
1,370 and 1,371 flops. ``make scan-sim`` shifts every chain with the new
lengths.

Timing with the ECO's extracted parasitics (``make eco-timing``, worst slack
in ns):

===============  ==========  =========  ==========  =========
group            setup ss    hold ss    setup ff    hold ff
===============  ==========  =========  ==========  =========
``link_a_clk``   2.767       0.602      6.397       0.173
``link_b_clk``   2.361       0.636      6.302       0.176
``pix_clk``      2.142       0.623      5.257       0.156
``cfg_clk``      13.315      0.630      20.052      0.157
asynchronous     5.246       0.657      9.561       0.230
``scan_clk``     13.629      0.623      16.965      0.156
===============  ==========  =========  ==========  =========

Clock report (``make eco-own-checks``), slow corner:

=========  =====  ======================  ======================
domain     sinks  ``func`` skew / latest  ``shift`` skew / latest
=========  =====  ======================  ======================
link_a     4009   0.118 / 2.377 ns        0.118 / 3.480 ns
link_b     4009   0.152 / 2.052 ns        0.152 / 3.169 ns
pix        1770   0.451 / 3.110 ns        0.438 / 3.369 ns
cfg        954    0.106 / 2.127 ns        0.106 / 2.649 ns
=========  =====  ======================  ======================

``link_a``'s latest sink in ``shift`` moved from 3.429 ns at release 1.1.1 to
3.480 ns, 20 ps inside the 3.5 ns limit, and is now a new staging flop. Both
modes pass.

Checks
------

=============================  ============================================
check                          result
=============================  ============================================
footprint                      PASS, and its fault case (one cell moved by
                               a site, one wire by a track) is refused with
                               exactly those two exceptions
equivalence with the RTL       EQUIVALENT (exit 0)
frozen table                   ``make eco-frozen-check`` finds
                               ``signoff/dprx.frozen.toml`` equal to the
                               ECO's record
stage checks                   pass: endpoints timed, 6 macros legal, supply
                               pins joined, no antenna violation on the
                               changed nets
=============================  ============================================

What is open
------------

* ``link_a``'s insertion delay in ``shift`` has 20 ps of margin.
* The ECO reroutes 2,179 nets, most of them kept nets near the new cells,
  against 37 at release 1.1.
