Dushanbe-DPRX
=============

Dushanbe-DPRX is a two-input DisplayPort sink for a display scaler. Each input
is a four-lane 1.62 Gb/s main link, delivered by an external PHY as 20-bit raw
symbol words on its own 81 MHz clock. Both inputs are decoded all the time and
written into their own line buffers, and the output raster, two pixels per
77 MHz pixel clock, is regenerated from a pixel PLL that the block trims. The
standby input is kept aligned to the output raster, so a switch made in
vertical blanking shows no break in sync or picture. The block is one flat
level, `dprx`, in sky130hd: about 29,000 standard cells and six
`sky130_sram_2kbyte_1rw1r_32x512_8` macros on a 2,658 x 1,772 um die.

![Routed layout](runs/layout.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the hand-off notes in `doc/integration.rst` and the
layout flow in `doc/flow.rst`.

Status
------

**Release 1.1**, 2026-12-23, is commit `97234ba`. `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of it rebuilt release 1.0's
layout from its commit, the ECO of release 1.1 on it and its views, and
`signoff run --release` ended with SIGNOFF PASS: 31 checks passed, its
figures equal to the record in `runs/signoff.csv` (23 of 23), and the
project's own checks passed on the same rebuilt layout. Commits after
`97234ba` change documents and run records only. Release 1.1 catches a link loss
flag of any width down to the kit's minimum pulse width. Two capture flops a
link, set asynchronously by the flag on either pixel clock edge, feed the
loss synchronizer, and the link's reset synchronizer takes its reset from
them alone. So every flag that resets the link domain reaches the pixel side
within three pixel clocks and gives the link domain a whole reset, and a
flag that the input path filters resets neither domain (specification,
section Resets). Release 1.0 asked the PHY for two pixel clocks of flag: a
shorter one could fall between the pixel side's samples, and the pixel side
then read FIFO words that the restarted link had not written. Release 1.1 is
a functional ECO on the routed layout of release 1.0, with the RTL,
constraint and testbench changes as patches in `eco/` (`runs/eco.rst`). The
figures below come from the layout that `make eco-base eco-layout` built at
commit `060f671` (base DEF sha256 `033c7610df5a`, ECO DEF `3d4971a1465c`).

- ECO footprint: 18 cells added, 6 removed, 0 moved or resized, 37 nets
  routed again, 38,294 of 38,319 nets with their 1.0 wiring and pins, every
  other cell at its 1.0 place (`make eco-footprint`, `runs/eco.rst`, picture
  `runs/eco.png`). The added cells are the four capture flops with their
  gates and two clock inverters, the two reset synchronizers' new input
  gates, and a `clkbuf_16` beside each flag's input buffer; the removed ones
  are the old input gates and four buffers and inverters left without loads.
- `signoff run signoff/dprx.toml --record` on it: SIGNOFF PASS, 30 passed
  (setup 2.143 ns, hold 0.156 ns, power 109.8 mW); `rtl`, `equiv` and the
  frozen check against 1.0 pass (`runs/signoff.rst`, section Release 1.1,
  record run).
- Sweep of short flags on the routed netlist with delays, 12,012 flags a
  corner across one pixel and one link clock, the link clock running and
  stopped: PASS at ss and ff. Every flag from the specification's floor
  (0.68 ns at ss, 0.21 ns at ff) up was caught within 2.25 pixel clocks and
  gave a whole link reset, and the narrower flags that were filtered left
  both domains untouched (`make eco-flag-sweep`, `tests/gatesim/README.rst`,
  section Short loss flags).
- The new bench test `short_loss` fails on the 1.0 RTL (57 of 130 flags left
  the input trusted, and the FIFO read words that were never written) and
  passes on the 1.1 RTL (`tb/README.rst`).
- Own checks on that layout, in the release run: clock report pass (pixel
  skew 0.452 ns, set by the falling-edge capture flop; insertion 3.110 ns in
  `func`, `link_a` 3.429 ns in `shift`), utilization 49.3%, scan shift pass,
  four-state pass in five runs (`short_loss` included), idle power 9.9%
  (`runs/signoff.rst`, section Release 1.1, release run).
- Restart runs on the routed netlist with delays, `restart_a`, `restart_b`
  and `short_loss`, at ss and ff: all six pass, with output sync kept, no
  pixel-clock flop unknown, no FIFO word read that was not written since a
  loss, and no timing check failing outside the synchronizers and the
  reset's assertion (`runs/gatesim.rst`, section Release 1.1).
- Hand-off views: `make check-views` passes LEF, Liberty and SDC (one SDC per
  mode and corner, 30 slacks within 10 ps of sign-off and none more than
  1.4 ps above it; `runs/handoff.rst`, section Release 1.1). `make views`
  writes them into `build/dprx_eco/handoff`.
- Two earlier layouts of 1.1 failed these runs and are recorded with their
  causes: on the first, a flag could reset the link domain without reaching
  the pixel side; on the second, a flag at the floor reached the capture
  flops narrower than their minimum pulse width (design review M8, M9).

**Release 1.0**, 2026-12-22, is commit `648866b`, and stays buildable from
it: `git checkout 648866b && make signoff` rebuilds its layout and runs its
sign-off (`make eco-base` does the same into `build/dprx` as the base of
release 1.1). Its release run, from a clean clone of that commit, ended with
SIGNOFF PASS, 30 checks passed and its figures equal to the record of that
time, and its own checks passed on the same rebuilt layout (`runs/signoff.rst`,
section Release run). At 1.0 the SDC view check failed (one SDC per mode;
release 1.1 writes one per mode and corner), and a loss flag had to last two
pixel clocks.

RTL freeze was declared at commit `0e4def1`. Since then the RTL changed three
times: at `24e3456`, to gate the register file's held copies, with the
idle-power report as its reason (`runs/idle_power.rst`); at `e653006`, so that
a link loss no longer clears data that another domain may still be sampling
(the FIFO storage and the links' held status copies); and at `52178a4`, so
that a link loss leaves the status snapshot's handshake intact and marks a
capture it may have corrupted, after a review of the change before it found
that a read could mix two snapshots (`doc/design_review.rst`, section Review
of the link-loss changes).

Targets against measured results
--------------------------------

All figures are release 1.1's, from its layout built at commit `060f671`
(ECO DEF `3d4971a1465c`): the sign-off run `signoff run signoff/dprx.toml
--record` (24 minutes, 2026-12-22) and the project's own checks on the same
layout, unless the source column says otherwise.

| target | limit | measured | source | state |
|---|---|---|---|---|
| setup, `func` (ss, tt, ff) | >= 0 ns | 2.143 ns worst (ss); 4.755 ns (tt), 5.256 ns (ff) | sign-off slack | met |
| hold, `func` | >= 0 ns | 0.156 ns worst (ff) | sign-off slack | met |
| setup, `shift` | >= 0 ns | 13.913 ns worst (ss) | sign-off slack | met |
| hold, `shift` | >= 0 ns | 0.156 ns worst (ff) | sign-off slack | met |
| recovery and removal | >= 0 ns | inside the slack figures above | sign-off slack | met |
| clock skew in each domain | <= 0.6 ns | 0.452 ns worst (`pix`, `func`), 0.439 ns (`shift`) | `make clock-report` | met |
| clock insertion delay | <= 3.5 ns | 3.110 ns worst in `func` (`pix`), 3.429 ns in `shift` (`link_a`) | `make clock-report` | met |
| clock pin slew at tt | <= 150 ps | 94.8 ps worst | sign-off clocks | met |
| slew, capacitance, fanout | Liberty and SDC | no pin over a limit (19 of 19 items) | sign-off electrical | met |
| idle power, both links stopped | <= 15% of full load | 9.9% (5.32 mW of standard cells idle) | `make idle-power`, routed netlist, ss parasitics | met |
| static IR drop per rail | <= 2% | 0.35% (5.6 mV) | sign-off ir | met, *estimate* |
| throughput | >= 2.0 pixels a clock | 2.0 | bench `+test=workload` (sign-off bench) | met |
| restart realignment | within 2 frames | 1.64 (A), 1.66 (B) frames | bench `+test=restart_a`, `+test=restart_b` | met |
| restarts on the routed netlist with delays | sync kept, no unknown pixel state, realign within 2 frames, no timing fault | all six runs pass (`restart_a`, `restart_b`, `short_loss` at ss and ff): sync kept, no unknown pixel-clock flop, 1.64, 1.66 and 1.62 frames, no FIFO word read unwritten, no violation outside the synchronizers and a reset's assertion | `make eco-restart-gatesim`, `runs/gatesim.rst` | met |
| a loss flag of any width from the floor reaches the pixel side | within 4 pixel clocks, whole link reset | 2.25 pixel clocks worst, 0 misses in 12,012 flags a corner; filtered narrower flags reset nothing | `make eco-flag-sweep`, routed netlist with delays at ss and ff | met |
| ECO keeps the 1.0 layout | only the change's cells and nets | 18 cells added, 6 removed, 0 moved or resized; 38,294 of 38,319 nets with their 1.0 wiring | `make eco-footprint`, sign-off frozen | met |
| registers of a link in reset | last snapshot kept | kept in 8 of 8 losses, seeds 1 to 4 | `+test=link_status` (sign-off extra bench) | met |
| DRC | no marker | no marker | sign-off drc | met |
| LVS, routing, antennas | clean | clean, 0 router violations | sign-off lvs, routing, antenna | met |
| equivalence with RTL and synthesis | proved | proved | sign-off rtl, equiv | met |
| coverage | >= 90% lines and branches | 99.1% lines, 97.6% branches | sign-off coverage | met |
| mutants | >= 85% all, >= 70% control | 96.7%, 90.0% | sign-off mutants | met |
| scan shift through every chain | all eight | pass, with the raw resets toggling | `make scan-sim`, routed netlist | met |
| no unknown pixel-side state | none | none in 1,234 million register checks (`restart_a`, `restart_b`, `workload`, `link_status`, `short_loss`, on the RTL) | `make fourstate` | met |
| size | about 31,000 cells (corrected from 36,000) | 28,855 at synthesis, 37,685 placed and routed | sign-off size, `make utilization` | met |
| die area | <= 4,710,000 um2 | 4,709,976 um2 (2,658 x 1,772 um) | sign-off goals | met |
| global route overflow | none, or listed with its cause | release 1.0's layout: 10 tracks at the first route, 12 after repair, one a gcell edge, each only over the capacity held back for detailed routing | flow, `runs/route.rst` | listed |
| utilization | 45% at the start | 45.4% at the floorplan, 49.3% final | floorplan summary, `make utilization` | as built |

The block is flat, so there is no hierarchy and no flat timing across
levels to run. Figures marked *estimate* rest on the SRAM's typical-only
Liberty view. The scan shift simulation is the check behind the shift
mode's false paths on the scan flops' D pins (`constraints/shift.sdc`).

What is closed and what is open
-------------------------------

Closed on release 1.1's layout: timing in both modes at every corner, the
clock targets in both modes, the clock pin slew, the electrical limits, DRC,
LVS, antennas, IR drop, idle power, the scan chains, the die area, a link's
registers through a loss, a loss flag of any width from the floor up, the
ECO's footprint, and the LEF, Liberty and SDC checks of the hand-off views.

Nothing stands in `signoff/pending`. These are listed rather than failing:

- The loss flag's floor is the kit's largest minimum pulse width of a flop's
  set or reset pin at its fastest edge, 0.68 ns at ss and 0.21 ns at ff. A
  narrower flag was either caught in full or filtered on the way in and reset
  neither domain in every netlist run; in silicon it may also leave a capture
  flop metastable, and then the link's reset, which takes that flop's output,
  is not promised whole (`doc/integration.rst`, section Link clock loss and
  restart).
- The runs with delays accept setup and hold at a register or clock gate of
  a link's clock within one link period of that link's flag, as the checks
  that the reset's asynchronous assertion breaks; what those registers take
  then is reset, written again or marked invalid (`tests/gatesim/README.rst`,
  design review M10). The window is the rule's bound, not a measured margin.
- The four capture flops are in no scan chain, so scan does not test them
  (specification, section Scan).
- Since release 1.1 the first word that a link uses after a flag falls is
  sampled at its third to fifth rising edge, as the capture flops clear
  within one pixel clock of the fall (it was the third at 1.0;
  `doc/interface.rst`).
- The global route of release 1.0's layout ended with 10 overflow tracks (12
  after repair), one on each of a few gcell edges at the north mouth of gap 0
  of row A and beside the first macro of row A. Each edge is over only the
  capacity that the flow holds back for detailed routing and still has free
  tracks, and detailed routing closes with no violation (`runs/route.rst`).
  The ECO routed its 37 nets with no violation.
- Three mutants of the current draw survive: the pixel status snapshot's
  unreset acknowledge synchronizer, which no port can show but
  `make fourstate` catches, an inverted branch of link B's
  `vblank_previous_next`, and a stuck write select of one macro; `tb/README.rst`
  gives for each why no sequence at the ports can show it.
- A link loss that asserts at the very edge at which the FIFO writes can
  leave that word corrupt; the word lies beyond the published write pointer
  and is never read (specification, section Resets).
- The bench runs take about 73 s in all in the sign-off run, over its 40 s
  aim, because the reset raster is full size.
- The latest `link_a` sink in `shift` arrives 71 ps inside the 3.5 ns limit,
  and the tree builder's result varies with placement (`runs/cts.rst`).
- The tree stage can resize the register file's clock gates before they are
  held (`doc/design_review.rst`, G2); electrical limits and skew pass.
- The PLL owner must still confirm the `pll_trim` format
  (`doc/integration.rst`).

Building and testing
--------------------

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the sign-off command's function checks
(`signoff run signoff/dprx.toml --only lock,design,bench,coverage,mutants`),
synthesis, the flow through placement (which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), placed timing in both modes, equivalence of the placed
netlist with the RTL, `signoff run --early` on the placed DEF, and the
floorplan and scan check with its deliberate-fault counterpart. It prints a
count of passed and failed steps.

A stage of the flow is redone when the content of a script or constraint that
it reads changes, or the value of a setting that its scripts read, not when a
file's date moves (`doc/flow.rst`).

Other targets:

| target | what it does |
|---|---|
| `make place`, `make cts`, `make route`, `make eco`, `make gds` | the layout up to that stage, each stage restarting from the database before it |
| `make views` | release 1.1's hand-off views in `build/dprx_eco/handoff`: GDS, LEF, Liberty per corner with both modes, netlist with and without supply pins, SPEF per corner, SDC per mode and corner (`make layout-views` for the layout in `build/dprx`) |
| `make check-views` | those views checked as an integrator uses them: LEF in a small top, Liberty against the block's timing, SDC in a fresh timing session (`make layout-check-views` for `build/dprx`) |
| `make scan-sim` | shift through every scan chain of a netlist, with the raw resets toggling |
| `make fourstate` | four-state runs in which no pixel-side register may be unknown |
| `make restart-gatesim` | the restart runs on the routed netlist with the layout's delays |
| `make idle-power` | idle standard-cell power as a share of full load, limit 15% |
| `make clock-report`, `make utilization` | skew and insertion delay per domain in both modes, and the core's utilization |
| `make maps` | cell density and global-route overflow pictures of the routed layout |
| `make eco-base`, `make eco-layout`, `make eco-checks` | release 1.0's layout rebuilt from its commit into `build/dprx`, the ECO of release 1.1 on it into `build/dprx_eco`, and the ECO's checks (empty patch on the unpatched tree, timing, footprint and its fault case, equivalence) |
| `make eco-restart-gatesim`, `make eco-flag-sweep` | the restart runs with delays (with `short_loss`) and the sweep of short flags with its judge's fault case, on release 1.1's routed netlist |
| `make flag-sweep` | the sweep of short loss flags on a routed netlist with its delays |
| `make signoff` | release 1.0's layout from its commit, the ECO of release 1.1 on it, its views, the sign-off command on it and the project's checks above on it; `SIGNOFF_FLAGS=--release` makes it the release run |

Tools
-----

The sign-off command, `signoff`, judges the project and is needed to run
`make ci` and `make signoff`; only its verdict SIGNOFF PASS counts as signed
off. The synthesis, layout, simulation and equivalence tools, their versions
and the step each runs are listed in `tools/README.rst`. OpenROAD, KLayout,
Verilator, Python 3.11 with pytest, and the sky130A PDK with its SRAM macros
(`$PDK_ROOT`) are also needed.

Repository
----------

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, and `files.f` |
| `tb/` | the top-level testbench and the unit testbenches (`tb/unit/`) |
| `model/` | the Python reference model |
| `tests/` | model tests, the link cases the model writes, and the scan, four-state and power checks |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | the layout stages and the floorplan, clock and check scripts |
| `tools/` | everything that names the team's tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review, integration notes, flow |
