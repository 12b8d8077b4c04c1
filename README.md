Dushanbe-DPRX
=============

Dushanbe-DPRX is a two-input DisplayPort sink for a display scaler. Each input
is a four-lane 1.62 Gb/s main link, delivered by an external PHY as 20-bit raw
symbol words on its own 81 MHz clock. Both inputs are decoded all the time and
written into their own line buffers, and the output raster, two pixels per
77 MHz pixel clock, is regenerated from a pixel PLL that the block trims. The
standby input is kept aligned to the output raster, so a switch made in
vertical blanking shows no break in sync or picture. The block is one flat
level, `dprx`, in sky130hd: about 31,000 standard cells and six
`sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![Routed layout](runs/layout.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the hand-off notes in `doc/integration.rst` and the
layout flow in `doc/flow.rst`.

Status
------

**Not signed off.** The design has been taken from RTL to a routed layout and
GDS, and the full sign-off has been run on it. The open items stand in
`signoff/pending` with their figures, and the run records under `runs/` give
their causes. RTL freeze is declared at commit `0e4def1`: later RTL changes
need a reason from a report, a review or a failing test.

Targets against measured results
--------------------------------

All figures come from the full sign-off run of 2026-12-21 (`signoff run
signoff/dprx.toml`, 70 minutes) on the layout built from commit `b51aca0`,
and from the project's own checks on the same layout, unless the source
column says otherwise. Its verdict was SIGNOFF FAIL with 24 checks passed
and 6 failed. Two of the six (structure and crossings) lacked configuration
entries, which were added and passed a later `--only structure,crossings`
run on the same layout. A third (record) lacked `runs/signoff.csv`, which a
later `--only slack,placement,routing,ir --record` run on the same layout
wrote; the other three stand in `signoff/pending`.

| target | limit | measured | source | state |
|---|---|---|---|---|
| setup, `func` (ss, ff, tt) | >= 0 ns | 1.462 ns worst (ss) | sign-off slack | met |
| hold, `func` | >= 0 ns | 0.167 ns worst (ff) | sign-off slack | met |
| setup, `shift` | >= 0 ns | 14.620 ns worst (ss) | sign-off slack | met |
| hold, `shift` | >= 0 ns | 0.212 ns worst (ff) | sign-off slack | met |
| recovery and removal | >= 0 ns | inside the slack figures above | sign-off slack | met |
| clock skew in each domain | <= 0.6 ns | 0.699 ns (`pix_clk`, `func`) | `make clock-report` | **open** |
| clock insertion delay | <= 3.5 ns | 4.11 ns (`pix_clk`, `func`), 3.9 to 4.5 ns (`shift`) | `make clock-report` | **open** |
| clock pin slew at tt | <= 150 ps | 231.9 ps | sign-off clocks | **open** |
| slew, capacitance, fanout | Liberty and SDC | 8 pins up to 1.077 ns against 1.0 ns | sign-off electrical | **open** |
| idle power, both links stopped | <= 15% of full load | 13.3% (8.42 of 63.27 mW, standard cells) | `make idle-power`, routed netlist, ss parasitics | met, *estimate* |
| static IR drop per rail | <= 2% | 0.37% (5.9 mV) | sign-off ir | met, *estimate* |
| throughput | >= 2.0 pixels a clock | 2.0 | bench `+test=workload` | met |
| restart realignment | within 2 frames | 1.64 (A), 1.66 (B) frames | bench `+test=restart_a`, `+test=restart_b` | met |
| DRC | no marker | 2 `npc.2` markers | sign-off drc | **open** |
| LVS, routing, antennas | clean | clean, 0 router violations | sign-off | met |
| equivalence with RTL and synthesis | proved | proved | sign-off rtl, equiv | met |
| coverage | >= 90% lines and branches | 99.1% lines, 97.6% branches | sign-off coverage | met |
| mutants | >= 85% all, >= 70% control | 96.7%, 80.0% | sign-off mutants | met |
| scan shift through every chain | all eight | pass, with the raw resets toggling | `make scan-sim`, routed netlist | met |
| no unknown pixel-side state | none | none in 212 million register checks | `make fourstate` | met |
| size | about 31,000 cells (corrected from 36,000) | 30,548 at synthesis, 42,389 placed | sign-off size, placement | met |
| utilization | 45% at the start | 50.1% final | `make utilization` | as built |

The block is flat, so there is no hierarchy and no flat timing across
levels to run. Global routing ends with 294 overflow tracks at the west
mouth of the central channel, and detailed routing still closes with no
violation (`runs/route.rst`).

Figures marked *estimate* rest on the SRAM's typical-only Liberty view or on
a netlist without extracted parasitics.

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

Other targets:

| target | what it does |
|---|---|
| `make place`, `make cts`, `make route`, `make eco`, `make gds` | the layout up to that stage, each stage restarting from the database before it |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode |
| `make scan-sim` | shift through every scan chain of a netlist, with the raw resets toggling |
| `make fourstate` | four-state runs in which no pixel-side register may be unknown |
| `make idle-power` | idle standard-cell power as a share of full load, limit 15% |
| `make clock-report`, `make utilization` | skew and insertion delay per domain in both modes, and the placed core's utilization |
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
