Functional ECO of release 1.1
=============================

This record describes the ECO as release 1.1 built it, from patches applied to
a copy of the tree. From release 1.1.1 on the changes stand in the tree itself
and the ECO takes the tree's synthesis; the layout is the same (Release 1.1.1).

Release 1.1 catches a short link loss flag in the pixel domain. Each link
gets a loss capture, two flops that the flag sets asynchronously, one on each
edge of the pixel clock, and that clear once the loss synchronizer behind
them shows the loss. The synchronizer's input moves from the raw flag to the
capture, and the link's reset synchronizer takes its reset from the capture
instead of the flag. The change is made as an ECO on the routed layout of release 1.0: the
frozen RTL and scripts stay as they are, the RTL, constraint and testbench
changes are patches in ``eco/``, and ``eco.mk`` builds the new layout from
the release's database.

The figures below come from ``make eco-layout eco-checks THREADS=8`` on the
layout of release 1.0 in ``build/dprx`` (commit 648866b), with the patches
``rtl.patch`` (sha256 ``3bcb59984889``) and ``constraints.patch``
(``732a4dbcf898``), into ``build/dprx_eco``, at commit ``060f671``. On a
fresh build folder ``make eco-base THREADS=8`` rebuilt release 1.0 from its
commit in about ten minutes (DEF sha256 ``033c7610df5a``, as in every earlier
rebuild), and the ECO on it gave DEF ``3d4971a1465c``. The testbench patch
does not reach synthesis, so changing it leaves the layout as it is.

A first layout of release 1.1 (ECO DEF ``581caa1b26bc``, commit ``7574b12``)
kept the raw flag at the link's reset synchronizer and took the set gates'
flag from the repair chain of the ports' input buffers. The netlist sweep of
short flags and the restart runs with delays failed on it (design review,
rows M8 and M9), and the present layout replaces it.

How the ECO is built
--------------------

=========================  ==========================  ================================================
result                     step                        what it does
=========================  ==========================  ================================================
``src/``                   ``make eco-sources``        copy of ``rtl/``, ``tb/``, ``tests/``,
                                                       ``constraints/`` and ``design.json`` with every
                                                       ``eco/*.patch`` applied, stamped on the content
                                                       of the copied files and the patches
``design.json``            ``scripts/eco_sources.py``  sign-off's design file, its paths into the copy
``synth.v``                synthesis                   the copy, with the base's synthesis script and
                                                       settings
``eco_patch.json``         ``scripts/eco_diff.py``     cells to add, cells to remove and pins to
                                                       move, from the base netlist to the new one
``1_edit``                 ``flow/eco_edit.tcl``       the patch applied by name to the base's
                                                       ``final.odb``, new cells on free sites, the
                                                       loss flags' fast path to the set gates
``2_scratch.def``          ``flow/eco_route.tcl``      the changed nets routed in a scratch design,
                                                       every other net held as special wiring
``eco_wires.tcl``          ``scripts/eco_wires.py``    the changed nets' wiring as wire encoder steps
``final``                  ``flow/eco_finish.tcl``     that wiring in the edited database, antenna
                                                       check on the changed nets, stage checks
``final_CORNER.spef``      ``flow/extract.tcl``        parasitics at ss, tt and ff, as for the base
``final.gds``              ``scripts/gds.py``          the GDS, as for the base
=========================  ==========================  ================================================

``make eco-layout`` builds the layout, ``make eco-checks`` runs the checks
below. ``BASE`` names the base folder (``build/dprx`` by default) and
``ECO_BUILD`` the ECO's (``build/dprx_eco``). ``make eco-base`` rebuilds
release 1.0 into ``BASE`` from its commit, by that commit's own Makefile in an
archive of the commit (``build/release-1.0/src``), and only where the base's
files are missing. ``make signoff`` starts there.

The patch
~~~~~~~~~

Synthesis rebuilds more than the change. The new netlist has 28,979 cells
against 29,075 in the base, the count of every unit moved, and gate names
are numbered anew in each unit. On an early draft of the change, with one
capture flop a link, a first diff that paired gates by their cell and the
signatures of their inputs paired only 13,209 of 28,785 cells and asked for
15,568 new ones. ``eco_diff.py`` therefore pairs nets by function: both
netlists are simulated on the same 4,096 random values of each register,
macro output and input port (a quarter of them biased towards 0 or 1, so
that wide AND and OR terms also toggle), with the cells' functions read from
the Liberty. A register, macro pin or output port whose input value changed is
an endpoint of the patch, and its new fan-in is copied down to the first nets
that the base already has, or has inverted. Buffers are seen through. A
reference to a base net is written as its first driver that is not a buffer
or inverter, with the number of inversions, because layout repair rebuilds
those chains. In the base layout, for example, ``_1172_`` is no longer the
inverter of ``lost_b`` that synthesis made it but carries ``lost_b`` itself,
behind a repair inverter.

Random values prove nothing, so the ECO's netlist is proved equal to the
patched RTL afterwards (section Checks).

===========================================  ========  ======  =====
patch                                        add       remove  move
===========================================  ========  ======  =====
early draft, one capture flop a link         6 cells   0       2 pins
first layout, flag also at the reset         14 cells  2       6 pins
``rtl.patch``, reset from the capture alone  14 cells  2       6 pins
base netlist against the unpatched tree      0         0       0
===========================================  ========  ======  =====

The unpatched tree synthesizes to a netlist identical to the base's, so that
last row shows only that the diff finds nothing in equal netlists.

The edit
~~~~~~~~

Each new cell goes to the free sites nearest to its neighbours: the kept
cells whose pins it drives, weighted four, the drivers of its small input
nets and the new cells placed before it. The fill there is removed. Sites
under li1 or met1 wires of other nets do not count as free: a first run put
cells under such wires, and the router, held off them, found no way into
six pins. A new load takes the net nearest to it among those that carry the
signal with the right polarity, never a port net, so the flags' new loads
sit behind the input buffers. Clock pins take the leaf net of their
neighbours. The falling-edge flops find no leaf of that polarity and each
gets a ``clkinv_1`` on the leaf of its loss synchronizer. The two ``or2``
cells that drive both the loss synchronizer and the far reset synchronizer
(394 and 531 um of wire) were sized to ``or2_4``, since with ``or2_1`` they
broke the slew limit (1.69 ns against 1.0) and one the capacitance limit.

The set gates (``u_loss_capture_x._05_``) must pass a flag as short as the
specification's floor (0.68 ns at ss) with a fast edge at the set pins, whose
minimum pulse width grows with the edge. By the rule above they would take
the flag from the repair chain of the port's input buffer: on link A an
``inv_2`` and an ``inv_4`` 175 um away, on link B a ``buf_4`` 300 um away,
stages of up to 0.54 ns at ss, and a ``nand2_1`` whose 0.34 ns edge needs
about 0.87 ns at the set pins. So the edit gives each set gate that a port's
flag reaches a ``clkbuf_16`` of its own beside the port's input buffer
(``eco_link_x_lock_lost_buffer``), on its own net, and the gate drive 8. The
repair cells that then drive nothing are removed with the cells that the
patch removes. A clock buffer's rise and fall delays are near equal, so the
pulse keeps its width: a first layout with a ``buf_8`` and drive 4 (ECO DEF
``b7c92cd52c78``, commit ``6f063aa``) reached the set pins in 0.78 ns but
took 0.15 ns off a 0.68 ns flag on link A at ss, below the pins' 0.56 ns
limit there, and the restart run with delays of ``short_loss`` refused it.
With the SDF's delays at ss the flag now rises at link A's set pins after
0.79 ns and falls after 0.73 ns, so a 0.68 ns flag arrives as 0.62 ns
against a 0.50 ns limit (link B: 0.73 and 0.76 ns, 0.71 ns against 0.49 ns);
at ff a flag at the 0.212 ns floor arrives as at least 0.20 ns against
0.17 ns. The windows of li1 and met1 wires that count
as occupied include the input buffers, since the new buffers stand there.
Every other cell is locked while the legalizer confirms the new places, and
gets its status back afterwards.

Routing
~~~~~~~

The router moves neighbouring wires and clock trunks even when they are
fixed. The scratch design is read from the edited DEF, every net but the 30
changed ones becomes special, and
the router can only route around them. Only the changed nets' wiring is taken
back, through the database's wire encoder, since the layout tool reads no
wiring into a loaded database from a DEF. The detailed router ended with no
violation, and four antenna violations were cured by four metal jumpers,
without cells. The antenna check
on the changed nets in the final database found none.

Results
-------

Footprint, from ``make eco-footprint`` (``scripts/compare_def.py``, the base
DEF against the ECO's):

::

  base /work/main/build/dprx/final.def: 376055 cells, 38319 nets
  ECO  build/dprx_eco/final.def: 376073 cells, 38331 nets
  cells added: 18
  cells removed: 6
  fill cells removed under the new cells: 40, added in the gaps left: 46
  cells resized: 0, moved: 0
  nets routed again or removed: 37, of which 37 with changed pins
  nets with their base wiring and pins: 38294 of 38319
  pins compared: 338, special nets compared: 2
  exceptions: 0
  PASS

=========================================================  ==============================================
cells added (18)                                           cells removed (6)
=========================================================  ==============================================
``u_loss_capture_x.held_rise``, ``held_fall`` (dfstp_1)    ``u_reset_sync_link_a.u_sync._02_`` (o21ai_0)
``u_loss_capture_x._05_`` (set gates, nand2_8)             ``u_reset_sync_link_b.u_sync._02_`` (o21ai_4)
``u_loss_capture_x._04_``, ``_06_`` (nor2b_1, and2_1)      ``load_slew6957`` (buf_4, left without loads)
``eco__1157_``, ``eco__1158_`` (or2_4)                     ``rebuffer5454``, ``rebuffer5455`` (inv_2,
``eco_u_reset_sync_link_x.u_sync._02_`` (o21ai_0)          inv_4, link A's flag), ``rebuffer7590``
``eco_inverter_14``, ``eco_inverter_15`` (clkinv_1)        (buf_4, link B's flag), left without loads
``eco_link_x_lock_lost_buffer`` (clkbuf_16)
=========================================================  ==============================================

Of the 37 nets, 16 are new, 6 were removed with their driver, and 15 are
base nets whose pins changed: the pixel clock leaves 15 and 18, ``lost_b``
(``_0417_``) and the inverted loss outputs (``net370``, ``net372``), the
loss flags behind their input buffers (``net6302``, ``net6383``), the
inverted ``rst_n`` (``net56``, ``net9181``) and ``test_mode`` (``net9432``,
``net9436``, ``net9439``) trees, ``net6933``, which lost the removed reset
gate of link A, and the reset synchronizers' inputs
(``u_reset_sync_link_x.u_sync._01_``). Each is routed anew as a whole, so a
new load on a long tree net moves all of that net's wiring.
``eco_changes.txt`` lists them all. Sign-off's frozen check on the same
layout (record run, ``runs/signoff.rst``) passed with these cells as its
exceptions.

.. image:: eco.png
   :width: 600

The picture shows the area of the new cells: the cells in green, the 37 nets
in yellow, the two links' clusters beside their loss synchronizers at
y = 750 and 1,025 um, the reset synchronizers at x = 310 um and the flags'
new buffers at the west edge.

Timing, with the flow's own report on the extracted parasitics (ss with
maximum RC, ff with minimum RC), worst slack in ns, release 1.0 then 1.1:

==============  ================  ==============  ================  ==============
group           setup ss          hold ss         setup ff          hold ff
==============  ================  ==============  ================  ==============
``link_a_clk``  4.107 / 4.111     0.605 / 0.605   6.395 / 6.395     0.175 / 0.175
``link_b_clk``  4.073 / 4.073     0.644 / 0.642   6.303 / 6.303     0.178 / 0.178
``pix_clk``     2.142 / 2.142     0.623 / 0.623   5.257 / 5.257     0.156 / 0.156
``cfg_clk``     13.328 / 13.335   0.630 / 0.630   20.055 / 20.057   0.157 / 0.157
resets          5.472 / 5.468     0.658 / 0.660   9.896 / 9.894     0.231 / 0.231
crossings       7.823 / 7.822     not timed       10.798 / 10.798   not timed
``scan_clk``    13.654 / 13.653   0.623 / 0.623   16.972 / 16.972   0.156 / 0.156
==============  ================  ==============  ================  ==============

``scan_clk`` is the ``shift`` mode, all other rows ``func``. No slew, capacitance or fanout limit is broken in
either mode, and the ECO added no hold cell.

Checks
------

=============================  ======================================  =========================================
check                          result                                  seen to fail
=============================  ======================================  =========================================
``eco-patch-empty``            0 cells to add, 0 to remove, 0 pins     on the real diff's log
``eco-footprint``              PASS, 0 exceptions                      ``eco-footprint-fault``: one cell moved
                                                                       by a site, one wire by a track, 2
                                                                       exceptions, FAIL
``eco-equivalence``            EQUIVALENT, ECO netlist against the     base netlist against the patched RTL:
                               patched RTL                             NOT-EQUIVALENT, 6 points (6 min, on
                                                                       the first layout)
antenna, changed nets          0 violations                            not tried
stage checks                   endpoints timed, macros legal, supply   not tried on the ECO
                               pins joined
=============================  ======================================  =========================================

Run times with eight threads: the layout from new patches (synthesis, diff,
edit, routing, GDS and extraction) 69 s, the checks 48 s.

What is open
------------

- The four capture flops are plain flops, in no scan chain, so the chains
  and the scan shift simulation are as in release 1.0 and these flops are
  not tested by scan (specification, section Scan).
- ``flow/eco_edit.tcl`` stops on a patch that changes an output port's
  driver, which this ECO does not need. Its fast path for the loss flags
  names the two flag ports.
- ECO synthesis depends on the copy's RTL and constraints, so a change to a
  comment in the constraints redoes synthesis and the layout (about a
  minute, with the same result).
