Dushanbe-DPRX
=============

Dushanbe-DPRX is a two-input DisplayPort sink for a display scaler. Each input
is a four-lane 1.62 Gb/s main link, delivered by an external PHY as 20-bit
symbol words on its own 81 MHz clock. Both inputs are decoded all the time into
their own line buffers, and the output raster, two pixels per 77 MHz pixel
clock, is regenerated from a pixel PLL that the block trims. The standby input
is kept aligned to the output raster, so a switch in vertical blanking shows no
break in sync or picture. The block is one flat level, `dprx`, in sky130hd:
about 29,000 standard cells and six SRAM macros on a 2,658 x 1,772 um die.

![Release 2.0 layout: six SRAM macros in two rows; link pins west, video east, register port, clocks and PLL trim north, test pins south](runs/layout.png)

Status
------

**Release 2.0 is the release**, commit `c18cf6b`: a full-layer spin of
release 1.2, laid out by the tree's own flow from synthesis to the GDS
(`make signoff`), with the hand-off review's fixes (design review, rows G1 to
G5). Its release run from a clean clone ended in SIGNOFF PASS (30 passed,
record 23 of 23), and the own checks passed. The short-flag sweep is a listed
miss (below).

| release | commit | date | rebuild | record |
|---|---|---|---|---|
| 2.0 | `c18cf6b` | 2026-12-23 | `git checkout c18cf6b && make signoff` | `runs/release-2.0.rst` |
| 1.2 | `8be2037` | 2026-12-23 | `git checkout 8be2037 && make signoff` | `runs/release-1.2.rst` |
| 1.1.1 | `8b96aa7` | 2026-12-23 | `git checkout 8b96aa7 && make signoff` | `runs/release-1.1.1.rst` |
| 1.1 | `97234ba` | 2026-12-23 | `git checkout 97234ba && make signoff` | `runs/release-1.1.rst` |
| 1.0 | `648866b` | 2026-12-22 | `git checkout 648866b && make signoff` | `runs/release-1.0.rst` |

Releases 1.1 to 1.2 are functional ECOs on release 1.0's routed layout, each
rebuilt by its own commit. Measured with the skew of the specification (late
against early arrival, design review row G1), release 1.2's pixel skew is
0.668 ns in `func` and 0.655 ns in `shift`, over the 0.6 ns limit; its own
clock report, which left the derates out, gave 0.451 ns.

Targets against measured results
--------------------------------

Figures are release 2.0's, from the record run `signoff run signoff/dprx.toml
--record` and the own checks on the layout of commit `ab90eaa`
(`runs/release-2.0.rst`), unless the row names another run. The margin
targets of the clock rows are 3.35 ns and 0.45 ns.

| target | limit | measured | source |
|---|---|---|---|
| setup, `func` | >= 0 ns | 1.904 ns (ss) | sign-off slack |
| hold, `func` and `shift` | >= 0 ns | 0.158 ns (ff) | sign-off slack |
| setup, `shift` | >= 0 ns | 14.332 ns (ss, at `scan_out[2]`) | sign-off slack |
| clock skew per domain | <= 0.6 ns | 0.432 ns (`pix`, both modes) | `make clock-report` |
| clock insertion delay | <= 3.5 ns | 2.814 ns `func` (`pix`), 3.077 ns `shift` (`pix`) | `make clock-report` |
| clock pin slew at tt | <= 150 ps | 90.0 ps | sign-off clocks |
| slew, capacitance, fanout | Liberty and SDC | no pin over a limit | sign-off electrical |
| idle power, both links stopped | <= 15% of full load | 10.1% | `make own-checks` |
| static IR drop | <= 2% | 0.35% (*estimate*, typical SRAM view) | sign-off ir |
| throughput | >= 2.0 pixels a clock | 2.0 | sign-off bench, `+test=workload` |
| restart realignment | within 2 frames | 1.64 (A), 1.66 (B) frames | sign-off bench |
| restarts with delays | sync kept, no unknown state | pass, 8 runs at ss and ff (msa_read at ss after the judge fix) | `make restart-gatesim`, `runs/gatesim.rst` |
| short loss flags with delays | every flag from the floor up caught, link reset >= 38 ns | **miss**: 40 link resets of 33.8 to 38.4 ns at ss, 1 at ff | `make flag-sweep`, `runs/gatesim.rst` |
| DRC, LVS, antennas, routing | clean | clean | sign-off drc, lvs, antenna, routing |
| equivalence | proved | proved | sign-off rtl, equiv |
| coverage | >= 90% lines and branches | 99.1%, 97.6% | sign-off coverage |
| mutants | >= 85% all, >= 70% control | 96.7%, 90.0% | sign-off mutants |
| scan shift, every chain | 8 chains | pass, lock-ups in chain 6 | `make scan-sim` |
| hand-off views | LEF, Liberty, SDC checks | pass | `make check-views` |
| size | about 31,000 cells | 29,138 at synthesis | sign-off size |
| die area | <= 4,710,000 um2 | 4,709,976 um2 | sign-off goals |

What is open
------------

Nothing stands in `signoff/pending`. Listed, each explained where named:

- Short loss flags: when a flag sets the capture flops about 1.2 ns before a rising pixel clock edge reaches them, the rising-edge flop can lose it, and the link reset then lasts 1.5 pixel clocks and one link clock, under the specification's 38 ns and shorter than a config clock (`runs/gatesim.rst`, section Release 2.0). This holds for releases up to 1.2 as well.
- Global route ends 17 tracks over the adjusted capacity on 16 gcell edges, with free tracks on each (`runs/route.rst`).
- Setup slack in `func` is 0.24 ns below release 1.2's, from the 12.886 ns period and the duty-cycle range (`runs/release-2.0.rst`).
- The duty-cycle range and the `pll_trim` format await their owners' confirmation (`doc/integration.rst`).
- Below the loss flag's floor, a capture flop may go metastable and a whole link reset is not promised (`doc/integration.rst`).
- The runs with delays accept a link reset's assertion window by a rule's bound, not a measured margin (`tests/gatesim/README.rst`).
- A link uses its first word from the third to the fifth edge after a flag falls (`doc/interface.rst`).
- Three mutants survive (`tb/README.rst`).
- The bench runs take 67 s in the record run, over the 40 s aim (`runs/release-2.0.rst`).

Building and testing
--------------------

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, sign-off's lock, design, bench, coverage and mutant
checks, the MSA unit check and its fault case, synthesis, the full flow
through placement and the clock tree stage with their stage checks, placed
timing, equivalence, `signoff run --early`, the floorplan and scan check with
its two fault cases and the clock tree check with its fault case, and prints
the count of steps passed and failed.

| target | what it does |
|---|---|
| `make signoff` | the full flow to the GDS, the views, sign-off and the own checks; `SIGNOFF_FLAGS=--release` for a release |
| `make place`, `make cts`, `make route`, `make layout` | the full flow in `build/dprx` |
| `make views`, `make check-views` | the hand-off views and their checks |
| `make restart-gatesim`, `make flag-sweep` | restart runs and the short-flag sweep on the routed netlist with delays |
| `make eco-layout` | a functional ECO on the routed layout, in `build/dprx_eco` |

Tools
-----

The sign-off command `signoff` is needed for `make ci` and `make signoff`;
only its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation
and equivalence tools, their versions and the step each runs are in
`tools/README.rst`. OpenROAD, OpenSTA, KLayout, Verilator, Python 3.11 with
pytest, and the sky130A PDK with its SRAM macros are also needed.

Repository
----------

| folder | contents |
|---|---|
| `rtl/`, `constraints/` | the RTL of the current release and its SDC by mode |
| `tb/`, `tests/`, `model/` | testbench, unit benches, own checks, reference model |
| `flow/`, `scripts/` | layout stages, the ECO, checks and pictures |
| `signoff/` | sign-off configurations, the locked limits, the pending list |
| `tools/` | all that names the team's tools |
| `runs/` | run table, run records, release records |
| `doc/` | specification, interface, design review, integration, flow |
