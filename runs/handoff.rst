Checks of the hand-off views
============================

The hand-off views are what the scaler's top level gets from us: the GDS, an
abstract LEF, the routed netlist, a Liberty model and a SPEF per corner, and
an SDC per mode and corner. ``handoff.mk`` checks the LEF, the Liberty models
and the SDCs the way the top level will use them. These runs were made on the
final routed layout of the ECO stage and the views written from it, with
sign-off's slack check run once on the same layout for the reference figures
(setup 1.462 ns in ``func`` at ss, hold 0.167 ns in ``func`` at ff).

Running the checks
------------------

=========================  ====================================================
target                     what it does
=========================  ====================================================
``check-lef``              reads the LEF with the kit's technology and cell LEF,
                           checks pins, supply straps and obstructions, and
                           routes a net from a top-level port to every pin
``check-liberty``          times the ports through each corner's model and on
                           the routed block, in both modes
``check-sdc``              reads the SDC of each mode and corner in a fresh
                           OpenSTA session and compares the slacks with
                           sign-off's
``check-views``            the three above
``check-*-fault``          each check on a spoiled copy of its view, which it
                           must refuse
=========================  ====================================================

Every target takes ``BUILD`` and ``HANDOFF`` as make variables and writes into
``VIEW_CHECKS`` (by default ``$(BUILD)/view_checks``). ``check-sdc`` also needs
a sign-off run of the same layout, found in ``SIGNOFF_OUT`` (by default
``build/signoff/dprx``, where a full run writes). Nothing is rebuilt: a missing
view fails the check. With two threads the LEF check takes 1 s, the Liberty
check 18 s and the SDC check 15 s.
The SDC check now runs six OpenSTA sessions and takes 89 s with four threads
(section SDC per mode and corner).

LEF
---

The block is placed 20 um inside a top-level die, each signal pin gets a
top-level port on the die edge facing it, and all 336 nets are routed by the
global and the detailed router. The LEF itself must have the netlist's ports,
every signal pin must touch the die edge on that edge's pin layer (met3 on the
west and east edges, met2 on the north and south edges) and on the side that
the interface specification gives it, the ``VDD`` and ``VSS`` pins must be
exactly the layout's met5 straps, and the obstructions on met1 to met4 must
cover the whole block. Everything passed:

::

  pass  every signal pin on the die edge, on that edge's layer: 336 on the edge
  pass  VDD (POWER) has every met5 strap as a pin across the die: 64 straps in the LEF, 64 in the layout, 0 shapes on other layers
  pass  met4 obstruction covers the block: 1 rectangles, 0.0 um2 open
  pass  nets routed to pins on the north edge: 103 nets
  pass  every signal pin routed from its port: 336 of 336
  pass  no violation left by the detailed router: 0 violations

The same script also passed in OpenROAD. The LEF closes met5 over the block as
well, so the top level can reach the straps only at the east and west edges,
which is where the integration notes ask the chip grid to feed them.

``check-lef-fault`` removes the pin of ``scan_out[3]``, which fails the port
comparison, and moves the ``link_a_clk`` pin 5 um into the block, which fails
the edge check and leaves that pin unrouted. A third spoiled copy, with one pin
widened over its neighbour, was tried outside the check: the detailed router
found no way into the pin, and the check failed.

Liberty
-------

Each corner's model is timed in a small top level that instances ``dprx`` as
one cell, and the routed block is timed flat with the kit's Liberty of that
corner and the corner's SPEF. Both sides get the same port constraints from the
hand-off SDC of the mode (clocks, case analysis, loads and derates) with a
delay of 0 on every port that has a budget, against that budget's clock. Each
port then gives its worst setup and hold slack, 636 figures a corner. The
difference is the model's slack minus the block's.

We allow 15 ps on every figure. The model stands for all paths through a port
with one arc, interpolated in tables of seven slews, and the differences we
measured come from there. The top level keeps 50 ps of hold uncertainty on
every clock, and 15 ps is under a third of that, so a model within the bound
cannot use up the top level's hold margin. Sign-off's rule for rebuilt Liberty
figures (1% or 0.5 ps) would allow 20 to 70 ps on these clock-to-output
figures, which is more than that margin.

The views as first written had no arcs of ``scan_clk``. The model was written
from the functional SDC alone, where ``scan_clk`` is no clock and the scan
inputs are held by case analysis, so the top level could not time its scan
paths into or out of the block:

::

  FAIL  shift at slow: every port figure timed on both sides or on neither: 0 figures,
        without a path: scan_in[0] hold (model); scan_in[0] setup (model); ... and 28 more

Each corner's view now takes two sessions of its own: the shift mode's model is
written first, and the functional model then takes its ``scan_clk`` arcs and
the ``scan_clk`` pin in (``flow/timing_view.tcl``, the Makefile's view rule).
Both sessions load that corner's Liberty and SPEF alone, so no view gets
another corner's clock-to-output. With the current views (the last column is
the same check run in OpenSTA):

========  =====  ==================  ============================  ===============
corner    mode   largest difference  port and figure               OpenSTA instead
========  =====  ==================  ============================  ===============
slow      func   -5.3 ps             ``video_data[5]`` setup       -6.8 ps
slow      shift  -8.8 ps             ``scan_out[5]`` setup         -11.1 ps
typical   func   +5.0 ps             ``pll_trim[3]`` setup         +5.1 ps
typical   shift  -3.3 ps             ``scan_out[7]`` setup         -5.5 ps
fast      func   +6.7 ps             ``video_data[20]`` setup      +6.9 ps
fast      shift  -1.9 ps             ``scan_out[7]`` hold          +1.2 ps
========  =====  ==================  ============================  ===============

The largest difference is 8.8 ps in the layout tool and 11.1 ps in OpenSTA,
both at ``scan_out`` in shift mode at ss. On inputs the model and the block
agree within 0.2 ps in the layout tool and 6.5 ps in OpenSTA. The eight inputs
``reg_wdata[31:24]``, which the register file never reads, have no path on
either side.

Two things the top level should know. The setup and hold arcs of the inputs
already carry the block's own 5% derate, while the clock-to-output arcs do not
and take the derate that the top level sets on the cell. With the block's
derates (0.95 and 1.05) set at the top, both agree with the block. And the
functional model leaves out the ``set_max_delay`` on ``scan_out``, as the
layout tool warns when it writes the model.

``check-liberty-fault`` makes the ``video_data[0]`` clock-to-output arcs of
the fast view 10% slower, and the check refuses that view alone (+179.2 ps).
A fast view made of the slow one, with the fast corner's name, voltage and
temperature, was refused by up to 6 ns, so a view written with the slow
corner's clock-to-output cannot pass.

SDC
---

Each mode's SDC is read at each corner in a session that holds only the
hand-off netlist, the kit's Liberty and the parasitics. The SDC may name no
file, no sign-off procedure and no project variable, and no warning may come
while it is read. The worst setup and hold slack, and the worst of outputs and
of reset recovery and removal, are then compared with the figures and items of
sign-off's slack check. We allow 10 ps, a fifth of the hold uncertainty. In
sign-off's timer and with its parasitics, the functional mode now comes within
7.1 ps of sign-off at every corner.

The port budgets of our SDC count from the mean clock arrival at the registers.
A written SDC can only keep this as one reference register for each clock,
which ``flow/mode_sdc.tcl`` chose while it read the SDC. It read the parasitics
after the SDC, so the register was chosen on wires of no delay, and the port
budgets ended up as much as 0.34 ns away from sign-off's. The parasitics are now
read first. To see the SDC alone, these runs used OpenSTA and sign-off's own
parasitics (``SDC_PARASITICS=signoff LAYOUT="sta -no_splash -exit"``):

==============================  ===========  ===========
views minus sign-off            before       after
==============================  ===========  ===========
func, ss, output setup          +340.6 ps    +5.4 ps
func, ss, output hold           -45.7 ps     +7.1 ps
func, tt, output setup          +194.6 ps    -3.9 ps
func, ff, output setup          +115.8 ps    -2.4 ps
shift, ss, setup                +178.6 ps    +5.7 ps
shift, ss, output hold          +161.7 ps    +5.3 ps
shift, tt, setup                +71.1 ps     -30.2 ps
shift, ff, setup                +27.3 ps     -36.2 ps
figures over 10 ps              15 of 30     6 of 30
==============================  ===========  ===========

The six left are the ``scan_in`` and ``scan_out`` budgets at tt and ff (27 to
36 ps). The reference register is chosen at the slow corner, where the setup
targets hold, while sign-off chooses again at each corner, and the
``scan_clk`` tree reaches every domain, so its registers spread most. Choosing
with all three corners loaded made the slow corner worse instead (42 ps on
``scan_in`` in the layout tool), and it wrote ``set_driving_cell`` lines that
name the slow library, which the check refused at the other corners.

With the views as they are handed off, in the layout tool and with the
hand-off SPEF, 22 of the 30 figures are over 10 ps:

::

  func   slow     setup            1.0979    1.4623   -364.4 ps  FAIL  u_reset_sync_link_b.u_sync.stage[1]$_DFF_PP0_/Q to u_link_rx_b.u_decoder0.word[1]$_DFF_PP0_/RESET_B
  func   slow     output_setup     3.6982    3.8128   -114.6 ps  FAIL  u_video_output.video_data[25]$_DFF_PP0_/Q to video_data[25]
  shift  slow     hold             0.7850    0.7340    +51.0 ps  FAIL  u_link_rx_a.u_descrambler3.lfsr[0]$_DFFE_PP1P_/Q to ...
  shift  slow     output_hold      1.4638    1.6961   -232.3 ps  FAIL  u_fifo_b.storage[5][20]$_DFFE_PP0P_/Q to scan_out[4]
  SDC FAIL: 22 of 30 slacks not within 10 ps of sign-off

Two causes lie outside the SDC. The hand-off SPEF comes from the layout tool's
extraction, which gives the nets 4 to 9% more capacitance than sign-off's
extraction with the same rules file (0.1532 against 0.1401 pF on the last net
of the recovery path above). That costs 0.36 ns of setup at ss, and it makes
shift-mode hold 35 to 61 ps better than sign-off sees it, which a top level
must not rely on. Giving the cuts the kit's resistance in the layout tool's
extraction does not close it: the worst setup at ss then reads 1.097 ns,
against sign-off's 1.462 ns. OpenROAD's extractor with the same rules, and
without the cut resistances, gives 1.453 ns. The layout tool also times output
budgets that have a reference pin about 145 ps lower than OpenSTA does, in
setup and hold alike, on the same files (``video_data[1]``: 3.671 against
3.818 ns), so the output rows fail in the layout tool even with sign-off's
parasitics (15 of 30).

=========================  ===================  ===============
timer                      hand-off SPEF        sign-off's SPEF
=========================  ===================  ===============
the layout tool            22 of 30 over        15 of 30 over
OpenSTA                    20 of 30 over        6 of 30 over
=========================  ===================  ===============

``check-sdc-fault`` gives the shift SDC a ``scan_clk`` period of 20 ns (shift
setup at ss falls to -5.39 ns), puts sign-off's SDC procedures back into the
functional SDC (refused before it is read), and renames the reference
registers in the functional SDC (a warning that the pins are not found while
it is read). The check refuses all three.

What failed and what was not checked
------------------------------------

``check-sdc`` fails on the current views, for the causes above. It needs
either a hand-off SPEF from the same extraction as sign-off's, or its
figures compared in a timer and with parasitics that match sign-off's, and
the six shift-mode port figures at tt and ff stay over 10 ps while one SDC
serves every corner. ``check-lef`` and ``check-liberty`` pass.

Not checked: the GDS against the LEF, the netlist against the layout, the
model's arcs of the asynchronous inputs (``rst_n`` and the loss flags have no
port budget, only a bound), the model's pulse-width and clock-tree arcs, and
the views of a layout built after these runs. The netlist view also holds the
tap cells, which have no Liberty cell, so every timing session warns once about
them while it links.

Closed layout
-------------

The checks ran again on the views that ``make views`` wrote from the layout of
commit 24e3456, with the full sign-off run of that layout (``SIGNOFF_OUT=
build/signoff_final``) as the reference. Extraction now runs in OpenROAD as
sign-off's does, so the hand-off SPEF equals sign-off's parasitics.

==============  ======  ==============================================================
check           result  figures
==============  ======  ==============================================================
LEF             pass    336 of 336 pins routed from top-level ports on all four edges,
                        0 router violations
Liberty         fail    ``shift`` within 15 ps at every corner (largest 4.3 ps);
                        ``func`` within 15 ps but for ``reg_req`` input setup, where
                        the model is pessimistic by 273 ps (ss), 147 ps (tt) and
                        88 ps (ff)
SDC             fail    setup, hold, recovery and removal within 10 ps of sign-off in
                        both modes at every corner; 12 output-port figures off by 26 to
                        240 ps, every one lower in the views than in sign-off
==============  ======  ==============================================================

``reg_req`` now also reaches the enable of the register file's write gate,
which the gating of commit 24e3456 added. The model's setup figure for that
input is pessimistic; the cause in the model writer was not traced, and the
top level loses at most 273 ps of a 13 ns budget to it. The output-port
figures of the resolved SDCs name the reference register chosen at the slow
corner, and the layout tool's timer reads the output budgets differently from
sign-off's, as the first run found; every difference leaves the top level less
slack than sign-off gives, not more. Both misses stay listed, and the checks
keep their bounds.

Release layout
--------------

The checks ran again on the views that ``make views`` wrote from the layout of
commit 42c4edd, against the sign-off run of that layout with ``--record``
(``SIGNOFF_OUT`` set to its folder).

==============  ======  ==============================================================
check           result  figures
==============  ======  ==============================================================
LEF             pass    336 of 336 pins routed from top-level ports on all four edges,
                        0 router violations
Liberty         pass    within 15 ps of the block's own timing in both modes at every
                        corner; largest 9.6 ps (``pll_trim[19]`` output hold, ss)
SDC             fail    in the layout tool, 17 of 30 figures over 10 ps, every one
                        lower in the views than in sign-off (up to 280 ps, shift
                        output setup at ss); in OpenSTA, 9 of 30 over 10 ps (below)
==============  ======  ==============================================================

The Liberty check no longer meets the ``reg_req`` setup figure of the layout
before. The same SDC run in OpenSTA (``LAYOUT="sta -no_splash -exit"``), with
the hand-off SPEF, which is now sign-off's extraction, gives every figure at
ss within 2 ps of sign-off. What stays over 10 ps are port figures at tt and
ff, for the reason found before: one SDC a mode keeps the reference register
that the slow corner chose, while sign-off chooses one at each corner.

::

  func   fast     output_setup     5.2254    5.2127    +12.7 ps  FAIL  u_video_output.video_vsync$_DFF_PP0_/Q to video_vsync
  func   fast     output_hold      0.3254    0.3369    -11.5 ps  FAIL  u_video_output.video_data[43]$_DFF_PP0_/Q to video_data[43]
  shift  typical  output_setup    16.2837   16.3210    -37.3 ps  FAIL  u_link_rx_a.u_lane_deskew.delay_line[992]$_DFF_PP0_/Q to scan_out[2]
  shift  typical  output_hold      1.0552    1.0216    +33.6 ps  FAIL  u_register_file.u_link_b_settings.event_seen$_DFF_PP0_/Q to scan_out[5]
  shift  fast     output_setup    17.1779   17.2130    -35.1 ps  FAIL  u_link_rx_a.u_lane_deskew.delay_line[992]$_DFF_PP0_/Q to scan_out[2]
  shift  fast     output_hold      0.6698    0.6376    +32.2 ps  FAIL  u_register_file.u_link_b_settings.event_seen$_DFF_PP0_/Q to scan_out[5]
  SDC FAIL: 9 of 30 slacks not within 10 ps of sign-off

Three of these leave the top level more slack than sign-off gives: up to
33.6 ps of ``scan_out`` output hold at tt and ff, and 12.7 ps of output setup
on ``video_vsync`` at ff, against margins of 0.67 ns and 5.2 ns. In the layout
tool every figure is on the safe side, since that timer reads output budgets
with a reference pin about 145 ps lower than OpenSTA does (section SDC). The
check keeps its bound of 10 ps and stays failed.

The views of the layout of commit 52178a4, against its ``--record`` sign-off
run:

==============  ======  ==============================================================
check           result  figures
==============  ======  ==============================================================
LEF             pass    336 of 336 pins routed from top-level ports on all four edges,
                        0 router violations
Liberty         pass    within 15 ps of the block's own timing in both modes at every
                        corner; largest 8.3 ps (``video_data[44]`` output setup, ss)
SDC             fail    8 of 30 figures over 10 ps in the layout tool, every one lower
                        in the views (up to 308.5 ps, ``scan_out[2]`` output setup at
                        ss); 8 of 30 in OpenSTA, every one a port figure at tt or ff
==============  ======  ==============================================================

In OpenSTA every figure at ss is within 10 ps of sign-off. The eight over
the bound are, in views minus sign-off:

::

  func   typical  setup            4.9231    4.9046    +18.5 ps  FAIL  u_video_output.video_data[19]$_DFF_PP0_/Q to video_data[19]
  func   typical  output_setup     4.9231    4.9046    +18.5 ps  FAIL  u_video_output.video_data[19]$_DFF_PP0_/Q to video_data[19]
  func   fast     output_setup     5.3633    5.3430    +20.3 ps  FAIL  u_video_output.video_data[19]$_DFF_PP0_/Q to video_data[19]
  shift  typical  output_setup    16.1911   16.2250    -33.9 ps  FAIL  u_link_rx_a.u_lane_deskew.delay_line[572]$_DFF_PP0_/Q to scan_out[2]
  shift  typical  output_hold      0.8814    0.8507    +30.7 ps  FAIL  u_register_file.u_link_b_settings.event_seen$_DFF_PP0_/Q to scan_out[5]
  shift  fast     setup           17.0962   17.1280    -31.8 ps  FAIL  u_link_rx_a.u_lane_deskew.delay_line[572]$_DFF_PP0_/Q to scan_out[2]
  shift  fast     output_setup    17.0962   17.1280    -31.8 ps  FAIL  u_link_rx_a.u_lane_deskew.delay_line[572]$_DFF_PP0_/Q to scan_out[2]
  shift  fast     output_hold      0.5387    0.5099    +28.8 ps  FAIL  u_register_file.u_link_b_settings.event_seen$_DFF_PP0_/Q to scan_out[5]
  SDC FAIL: 8 of 30 slacks not within 10 ps of sign-off

Five of them leave the top level more slack than sign-off gives: up to
20.3 ps of output setup on ``video_data`` at tt and ff, against 4.9 ns of
margin, and up to 30.7 ps of ``scan_out`` output hold at tt and ff, against
0.51 ns. The cause is the one found before, the reference register that the
slow corner chose; the check keeps its bound and stays failed.

The views that ``make views`` rebuilt in the clean clone of the release (see
the sign-off record, section Release run) equal these: the LEF, both netlists,
the three Liberty views and both SDCs are byte-identical, and the SPEFs and
the GDS differ only in their date records, so the checks above hold for them.

SDC per mode and corner
-----------------------

The SDC check of the release layout failed on port figures at tt and ff, for
the cause found in the first run. ``make views`` wrote one SDC per mode from a
session that loaded the slow corner alone, so every port budget in it counted
from the register that sign-off's procedure chose at ss. Sign-off chooses that
register again at each corner. Read at tt and ff, the ``pix_clk`` and
``scan_clk`` budgets were up to 33.9 ps away from sign-off's. Eight of the 30
figures gave the top level more than 2 ps of slack beyond sign-off's, up to
30.7 ps of ``scan_out`` hold at tt, and two of them were at ss, for a second
reason given below.

``make views`` now writes six SDCs, ``dprx_<mode>_<corner>.sdc``, each in a
session that loads one corner's Liberty and SPEF alone, and ``check-sdc``
reads each scenario's own file. Written in the layout tool, the six files
still left five ``shift`` figures 2.8 to 9.4 ps above sign-off. The layout
tool runs its own version of the sign-off procedure, which chose
``u_fifo_b.read_data[5]`` at ss where sign-off chose
``u_switch_control.lead_too_low``. Both timers give these two registers the
same clock arrival (2.83 to 3.13 ns and 2.84 to 3.14 ns), so the two versions
must differ in how they form the mean or rank the registers. The SDCs are now
written by OpenROAD from the final DEF, which runs the procedure the way
sign-off does, and all six name exactly the registers of sign-off's own run.

The check's sessions moved from the layout tool to OpenSTA, sign-off's timer.
The layout tool takes a reference pin's early arrival for setup and its late
arrival for hold, as these lines for ``scan_out[2]`` at ss show (the release
SDC, the same files in both):

::

  layout tool   0.0020   42.8346 ^ u_fifo_b.read_data[5]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                        13.7125   slack (MET)
  OpenSTA       0.0022   43.1329 ^ u_fifo_b.read_data[5]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                        14.0116   slack (MET)

With the new files in the layout tool's timer, 19 of 30 figures still fail:
every output figure is 51.8 to 300.0 ps below sign-off, and recovery at ss
and ff and ``func`` hold at ss come out 3.6 to 3.7 ps above it. Recovery has
no port budget, so that part is the timer's own.

The check also has a bound on the optimistic side now. A figure more than
2 ps above sign-off's fails, inside the 10 ps tolerance or not. Sign-off's
items give slack to 1 ps (``14.021 ns``), and with the same reference
registers the check and sign-off agreed within 0.2 ps, so the bound passes
rounding and little else.

All figures below come from OpenSTA with the hand-off SPEF, against the
``--record`` sign-off run of the layout of commit ``52178a4``. The first
column is the release hand-off's SDCs, each read at all three corners, the
second the six files written in the layout tool, the third the six files
written by OpenROAD. In views minus sign-off:

==================================  ===========  ================  ===========
figure                              one SDC a    per corner,       per corner,
                                    mode         layout tool       OpenROAD
==================================  ===========  ================  ===========
``func``, tt, output setup          +18.5 ps     -0.1 ps           +0.0 ps
``func``, ff, output setup          +20.3 ps     +0.0 ps           +0.0 ps
``shift``, ss, setup                +9.4 ps      +9.4 ps           +0.0 ps
``shift``, ss, output setup         -9.4 ps      -9.4 ps           +0.0 ps
``shift``, ss, output hold          +8.4 ps      +8.4 ps           +0.0 ps
``shift``, tt, setup                +9.0 ps      +5.2 ps           -0.0 ps
``shift``, tt, output setup         -33.9 ps     -5.4 ps           -0.2 ps
``shift``, tt, output hold          +30.7 ps     +4.7 ps           +0.0 ps
``shift``, ff, output setup         -31.8 ps     -3.1 ps           +0.0 ps
``shift``, ff, output hold          +28.8 ps     +2.8 ps           +0.0 ps
figures failed                      11 of 30     5 of 30           0 of 30
of them above sign-off              8            5                 0
==================================  ===========  ================  ===========

``func`` setup at tt and ``shift`` setup at ff are the same paths as the
output setup figures on their rows. Under the old rule, 10 ps either way, the
first column failed 8 figures and the second would have passed. With the new
files:

::

  shift  typical  output_setup    16.2248   16.2250     -0.2 ps  u_link_rx_a.u_lane_deskew.delay_line[572]$_DFF_PP0_/Q to scan_out[2]
  shift  typical  output_hold      0.8507    0.8507     +0.0 ps  u_register_file.u_link_b_settings.event_seen$_DFF_PP0_/Q to scan_out[5]
  SDC PASS: 30 slacks within 10 ps of sign-off and at most 2 ps above it

``make check-views`` passed on the same set: the LEF check as before, the
Liberty check with its largest difference 8.3 ps (``video_data[44]`` output
setup, ss), and the SDC check above.

``check-sdc-fault`` spoils one scenario's file at a time. A 20 ns
``scan_clk`` period in ``shift`` at ss gives a setup slack of -6.094 ns.
Sign-off's procedures put back into ``func`` at ss are refused before the
file is read. Renamed reference registers in ``func`` at tt stop OpenSTA
while it reads the file, with a warning and an error that the pins are not
found. The clean-read test now matches OpenSTA's ``Warning`` as well as the
layout tool's ``WARNING``. The new case gives the ``scan_out`` hold budgets
in ``shift`` at ff a minimum delay of 5 ps. That scenario's output hold then
reads +5.0 ps against sign-off, inside the tolerance, and fails as optimistic
while every other scenario passes. All four were refused, and
``check-lef-fault`` and ``check-liberty-fault`` still refuse theirs.

These runs used the netlists, LEF, Liberty views and SPEFs of the release
hand-off, copied into a folder of their own, and rebuilt only the SDCs with
``make views``. Not checked: the SDCs in a top level that times with the
layout tool, whose output slacks come out lower as above, and the views of a
layout built after this one.

Release 1.1
-----------

``make views`` now builds release 1.1's set, in the patched copy on the
ECO's layout, into ``build/dprx_eco/handoff``, and ``make check-views``
checks it (``make layout-views`` and ``make layout-check-views`` are the same
rules on the base layout). Both ran on the layout built at commit
``060f671`` (ECO DEF ``3d4971a1465c``), the checks against the record run of
``runs/signoff.rst`` (section Release 1.1, record run), in 90 s:

=========  ======  ======================================================================
check      result  figures
=========  ======  ======================================================================
LEF        PASS    336 signal pins on their edges, both supplies as the 64 met5 straps,
                   every layer up to met4 blocked, a small top routes to every pin
Liberty    PASS    every corner and mode within 15 ps of the block; largest -8.3 ps
                   (``video_data[44]`` output setup, ``func`` at ss), and +5.6 ps at ff
                   (``pll_trim[5]`` output setup)
SDC        PASS    30 worst slacks, one SDC per mode and corner, within 10 ps of sign-off
                   and at most 1.4 ps above it
=========  ======  ======================================================================

The four largest differences of the SDC check:

::

  func   typical  setup            4.7565    4.7551     +1.4 ps  u_loss_capture_a.held_fall$_DFFE_NP1P_/Q to u_loss_sync_a.stage[0]$_DFF_PP1_/D
  func   slow     recovery         5.4637    5.4643     -0.6 ps  u_reset_sync_pix.u_sync.stage[1]$_DFF_PP0_/Q to u_line_buffer_a.read_count[18]$_DFFE_PP
  func   typical  recovery         8.6907    8.6911     -0.4 ps  u_reset_sync_pix.u_sync.stage[1]$_DFF_PP0_/Q to u_line_buffer_a.read_count[18]$_DFFE_PP
  func   fast     recovery         9.8908    9.8904     +0.4 ps  u_reset_sync_link_b.u_sync.stage[1]$_DFF_PP0_/Q to u_link_rx_b.u_stream_unpacker.pair_d

The worst ``func`` setup at tt is now the half-period path from the
falling-edge capture flop of link A into its loss synchronizer (4.756 ns,
4.905 ns at release 1.0 on another path).


Release 1.2
-----------

``make views`` and ``make check-views`` ran on release 1.2's layout, built at
commit ``5b23fa1``, the checks against the record run of ``runs/signoff.rst``
(section Release 1.2, record run), in 72 s:

=========  ======  ======================================================================
check      result  figures
=========  ======  ======================================================================
LEF        PASS    336 signal pins, both supplies as the 64 met5 straps, a small top
                   routes to every pin
Liberty    PASS    every corner and mode within 15 ps of the block; largest -8.3 ps
                   (``video_data[44]`` output setup, ``func`` at ss); the model is on the
                   optimistic side by more than 1 ps in 35 figures, at most +5.6 ps
                   (``pll_trim[5]`` output setup, ``func`` at ff), as at release 1.1
SDC        PASS    30 worst slacks, one SDC per mode and corner, within 10 ps of sign-off;
                   one is above it, by 0.3 ps (``scan_out[2]`` output setup, ``shift``
                   at tt)
=========  ======  ======================================================================

The worst recovery figure at every corner is now that of a new staging flop of
link A (``msa_stage_vtotal[11]``), 5.244 ns at ss.

Release 2.4
-----------

``make check-views`` ran on the views of release 2.4's layout (commit
``78396d7``, the layout of the record run in ``runs/release-2.4.rst``), the
SDC check against that record run's report, two threads, beside the
release run and a CI run:

=========  ======  ======================================================================
check      result  figures
=========  ======  ======================================================================
LEF        PASS    336 signal pins on their edges, both supplies, a small top level
                   routes to every pin
Liberty    PASS    every corner and mode within 15 ps of the block; largest difference
                   0.3 ps (``reg_ack`` output hold at ss, pessimistic), and no figure
                   optimistic by more than the 0.1 ps rounding
SDC        PASS    30 worst slacks, one SDC per mode and corner, each within 0.4 ps of
                   sign-off; 9 half-cycle slacks equal to the project's constraints'
=========  ======  ======================================================================

The fault cases (``make check-lef-fault check-liberty-fault check-sdc-fault``)
were refused as each expects, among them the fast view with ``video_data[0]``
arcs 10% slower (its output hold 159.4 ps optimistic) and the ``func`` SDC at
ss without its duty-cycle lines, whose SRAM-read and falling-edge half-cycle
slacks read 644 ps optimistic while every worst slack still agrees with
sign-off. A first run of the SDC check, before the record run, compared the
new views with release 2.3's sign-off report and failed 26 of 39 slacks, as
it should.

The worst half-cycle slacks, in ns:

=========  ==================  ======  =======  ======
mode       path                ss      tt       ff
=========  ==================  ======  =======  ======
``func``   SRAM read           3.701   4.277    4.572
``func``   falling-edge flop   3.309   4.386    4.751
``shift``  falling-edge flop   14.847  15.857   16.260
=========  ==================  ======  =======  ======

Release 2.3
-----------

``make check-views`` ran on the views of release 2.3's layout (commit
``5972e19``, the layout of the record run in ``runs/release-2.3.rst``), the
SDC check against that record run's report, four threads, beside the
release run:

=========  ======  ======================================================================
check      result  figures
=========  ======  ======================================================================
LEF        PASS    336 signal pins on their edges, both supplies, a small top level
                   routes to every pin
Liberty    PASS    every corner and mode within 15 ps of the block; largest difference
                   0.9 ps (``reg_ack`` output hold at ss, pessimistic), and no figure
                   optimistic by more than the 0.1 ps rounding
SDC        PASS    30 worst slacks, one SDC per mode and corner, each within 0.4 ps of
                   sign-off; 9 half-cycle slacks equal to the project's constraints'
=========  ======  ======================================================================

The fault cases (``make check-lef-fault check-liberty-fault check-sdc-fault``)
were refused as each expects, among them the fast view with ``video_data[0]``
arcs 10% slower (its output hold 148.6 ps optimistic) and the ``func`` SDC at
ss without its duty-cycle lines, whose SRAM-read and falling-edge half-cycle
slacks read 644 ps optimistic while every worst slack still agrees with
sign-off.

The worst half-cycle slacks, in ns:

=========  ==================  ======  =======  ======
mode       path                ss      tt       ff
=========  ==================  ======  =======  ======
``func``   SRAM read           3.677   4.263    4.533
``func``   falling-edge flop   3.139   4.296    4.705
``shift``  falling-edge flop   14.609  15.688   16.137
=========  ==================  ======  =======  ======

Release 2.2
-----------

``make check-views`` ran on the views of release 2.2's layout (commit
``2df3a67``, the layout of the record run in ``runs/release-2.2.rst``), the
SDC check against that record run's report, one thread, beside the release
run:

=========  ======  ======================================================================
check      result  figures
=========  ======  ======================================================================
LEF        PASS    336 signal pins on their edges, both supplies, a small top level
                   routes to every pin
Liberty    PASS    every corner and mode within 15 ps of the block; largest difference
                   0.1 ps, and no figure optimistic by more than the 0.1 ps rounding
SDC        PASS    30 worst slacks, one SDC per mode and corner, each within 0.2 ps of
                   sign-off; 9 half-cycle slacks equal to the project's constraints'
=========  ======  ======================================================================

The fault cases (``make check-lef-fault check-liberty-fault check-sdc-fault``)
were refused as each expects: a LEF without ``scan_out[3]`` and one with
``link_a_clk`` moved 5 um inside the edge; a fast view whose ``video_data[0]``
arcs are 10% slower (174.2 ps off the block, 155.7 ps optimistic); a
``shift`` SDC with a 20 ns ``scan_clk``, one that sources sign-off's
procedures, one with renamed reference registers, one with looser
``scan_out`` hold budgets, and the ``func`` SDC at ss without its duty-cycle
lines, whose SRAM-read and falling-edge half-cycle slacks read 644 ps
optimistic while every worst slack still agrees with sign-off.

The worst half-cycle slacks, in ns:

=========  ==================  ======  =======  ======
mode       path                ss      tt       ff
=========  ==================  ======  =======  ======
``func``   SRAM read           3.577   4.251    4.562
``func``   falling-edge flop   3.215   4.331    4.760
``shift``  falling-edge flop   14.617  15.725   16.166
=========  ==================  ======  =======  ======

Release 2.1's view check failed on one figure (``reg_rdata[27]`` output setup
at ss, 0.1 ps optimistic); release 2.2's layout is new and that figure passes.
