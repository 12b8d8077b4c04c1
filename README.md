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

**Signed off.** The full sign-off run on the layout built from commit
`24e3456` ends with SIGNOFF PASS: 29 checks passed, and frozen, rebuilt,
levels, faults and record had nothing to judge. The project's own checks pass
on the same layout. Three project items stay open, each listed in
`signoff/pending` with its cause (below).

RTL freeze was declared at commit `0e4def1`. Since then the RTL changed once,
at commit `24e3456`, to gate the register file's held copies, with the
idle-power report as its reason (`runs/idle_power.rst`).

Release 1.0 has not been made. It needs a full `signoff run --release` with
nothing open, and three items stay open: a link's registers read 0 while the
link is in reset, against the specification (`+test=link_status`), the FIFO
storage cleared under a read at a link loss (`make restart-gatesim`), and 179
global-route overflow tracks in gap 0 of row A.

Targets against measured results
--------------------------------

All figures come from the layout built from commit `24e3456`: the full
sign-off run `signoff run signoff/dprx.toml --record --out
build/signoff_final` (72 minutes, 2026-12-21) and the project's own checks on the same
layout, unless the source column says otherwise.

| target | limit | measured | source | state |
|---|---|---|---|---|
| setup, `func` (ss, tt, ff) | >= 0 ns | 1.628 ns worst (ss); 4.842 ns (tt), 5.202 ns (ff) | sign-off slack | met |
| hold, `func` | >= 0 ns | 0.161 ns worst (ff) | sign-off slack | met |
| setup, `shift` | >= 0 ns | 15.520 ns worst (ss) | sign-off slack | met |
| hold, `shift` | >= 0 ns | 0.161 ns worst (ff) | sign-off slack | met |
| recovery and removal | >= 0 ns | inside the slack figures above | sign-off slack | met |
| clock skew in each domain | <= 0.6 ns | 0.293 ns worst (`pix`, both modes) | `make clock-report` | met |
| clock insertion delay | <= 3.5 ns | 3.006 ns worst in `func` (`pix`), 3.262 ns in `shift` (`pix`) | `make clock-report` | met |
| clock pin slew at tt | <= 150 ps | 92.9 ps worst | sign-off clocks | met |
| slew, capacitance, fanout | Liberty and SDC | no pin over a limit (19 of 19 items) | sign-off electrical | met |
| idle power, both links stopped | <= 15% of full load | 9.7% (5.15 of 53.27 mW, standard cells) | `make idle-power`, routed netlist, ss parasitics | met |
| static IR drop per rail | <= 2% | 0.35% (5.6 mV) | sign-off ir | met, *estimate* |
| throughput | >= 2.0 pixels a clock | 2.0 | bench `+test=workload` (sign-off bench) | met |
| restart realignment | within 2 frames | 1.64 (A), 1.66 (B) frames | bench `+test=restart_a`, `+test=restart_b` | met |
| DRC | no marker | no marker | sign-off drc | met |
| LVS, routing, antennas | clean | clean, 0 router violations | sign-off lvs, routing, antenna | met |
| equivalence with RTL and synthesis | proved | proved | sign-off rtl, equiv | met |
| coverage | >= 90% lines and branches | 99.1% lines, 97.6% branches | sign-off coverage | met |
| mutants | >= 85% all, >= 70% control | 96.7%, 75.0% | sign-off mutants | met |
| scan shift through every chain | all eight | pass, with the raw resets toggling | `make scan-sim`, routed netlist | met |
| no unknown pixel-side state | none | none in 454 million register checks (`restart_a`, `workload`) | `make fourstate` | met |
| size | about 31,000 cells (corrected from 36,000) | 28,929 at synthesis, 37,121 placed and routed | synthesis report, `make utilization` | met |
| die area | <= 4,710,000 um2 | 4,709,976 um2 (2,658 x 1,772 um) | sign-off goals | met |
| global route overflow | none, or listed with its cause | 179 tracks, gap 0 of row A | flow, `runs/route.rst` | **open**, listed |
| registers of a link in reset | last snapshot kept | read 0 in 6 of 8 losses | bench `+test=link_status` | **open** |
| restarts on the routed netlist with delays | sync kept, no unknown pixel state, realign within 2 frames, no timing fault | sync kept, none unknown, 1.64 and 1.66 frames; 5 setup violations at `u_fifo_b.read_data` (`restart_b`, ss) and 3 at the link A status copy (`restart_a`, ff) | `make restart-gatesim`, both corners | **open** |
| utilization | 45% at the start | 45.8% at the floorplan, 49.5% final | floorplan summary, `make utilization` | as built |

The block is flat, so there is no hierarchy and no flat timing across
levels to run. Figures marked *estimate* rest on the SRAM's typical-only
Liberty view. The scan shift simulation is the check behind the shift
mode's false paths on the scan flops' D pins (`constraints/shift.sdc`).

What is closed and what is open
-------------------------------

Closed on this layout: timing in both modes at every corner, the clock
targets in both modes, the clock pin slew, the electrical limits, DRC, LVS,
antennas, IR drop, idle power with a margin of 5.3 points, the
scan chains, the die area, and the LEF check of the hand-off views.

Open, each in `signoff/pending` as a project row with its cause:

- `fifo_storage_reset`: on the routed netlist with the layout's delays, the
  restart runs keep sync, keep every pixel-side flop known and realign within
  two frames, but two of the four runs take setup violations just after a
  loss: the link reset clears the FIFO storage, and the status snapshot's
  held copy, while the pixel or config side may still sample them. Taking
  the reset off those registers would cure it; that RTL change has not been
  made.
- `route_overflow`: the global route ends with 179 overflow tracks, most in
  gap 0 of row A, which carries the register port, `pll_trim` and the pixel
  and config trees between the north and the central channel. Detailed
  routing closes with no violation.
- `link_status`: a link's registers read 0 while the link is in reset in 6 of
  8 losses, where the specification keeps the last snapshot. The run is in
  the bench but not among the sign-off runs.

Weaknesses that are listed rather than failing:

- The bench runs take about 155 s in all in the sign-off run, over its 40 s aim,
  because the reset raster is full size.
- Mutant 10 of the first draw (a synchronizer left unreset) and others like
  it cannot be seen at the ports in two-state simulation; the four-state
  check sees it (`tests/README.rst`).
- The pixel tree's insertion delay moved by 0.7 ns between placements that
  differ only slightly; the flow keeps the tree builder off the pixel mux's
  net, which removed the cause seen (`runs/cts.rst`).
- Two view checks fail on bounds they keep: the Liberty model's `reg_req`
  input setup is 273 ps pessimistic at ss, and 12 output-port figures of the
  resolved SDCs are 26 to 240 ps below sign-off's, each on the safe side
  (`runs/handoff.rst`). The LEF check passes.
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
| `make views` | hand-off views: GDS, LEF, Liberty per corner with both modes, netlist, SPEF per corner, SDC per mode |
| `make check-views` | the views checked as an integrator uses them: LEF in a small top, Liberty against the block's timing, SDC in a fresh timing session |
| `make scan-sim` | shift through every scan chain of a netlist, with the raw resets toggling |
| `make fourstate` | four-state runs in which no pixel-side register may be unknown |
| `make restart-gatesim` | the restart runs on the routed netlist with the layout's delays |
| `make idle-power` | idle standard-cell power as a share of full load, limit 15% |
| `make clock-report`, `make utilization` | skew and insertion delay per domain in both modes, and the core's utilization |
| `make maps` | cell density and global-route overflow pictures of the routed layout |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command and the checks above |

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
