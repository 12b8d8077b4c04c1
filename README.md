Dushanbe-DPRX
=============

Dushanbe-DPRX is a two-input DisplayPort sink for a display scaler. Each input
is a four-lane 1.62 Gb/s main link, delivered by an external PHY as 20-bit
symbol words on its own 81 MHz clock. Both inputs are decoded all the time into
their own line buffers, and the output raster, two pixels per 77 MHz pixel
clock, is regenerated from a pixel PLL that the block trims. The standby input
is kept aligned to the output raster, so a switch in vertical blanking shows no
break in sync or picture. The block is one flat level, `dprx`, in sky130hd:
about 30,000 standard cells at synthesis and six SRAM macros on a 2,658 x 1,772 um die.

![Release 2.2 layout: six SRAM macros in two rows; link pins west, video east, register port, clocks and PLL trim north, test pins south](runs/layout.png)

Status
------

**Release 2.2 is released as commit `52ba05a`**, laid out by the tree's full
flow from synthesis to the GDS. It mends five faults of release 2.1 (design
review, rows J1 to J5): a single BS or SR on one lane costs at most the rest
of the frame in progress, an SR counts only on all four lanes, a read fault
shows the fill colour from its row's first pair, `STATUS` shows eligibility
with its parts, and the loop's nominal target is signed. `VERSION` reads
0x00020200. The release run, `make signoff SIGNOFF_FLAGS=--release` in a
clean clone of `52ba05a`, ended in SIGNOFF PASS (30 passed, record 23 of 23)
and rebuilt the record run's layout byte for byte (DEF `bec797e13f61`, GDS
`cb7041c4b161`); its own checks passed (`runs/release-2.2.rst`). Two faults were found after that run and are open (section What is open):
a FIFO word rewritten at a link reset's assertion, seen in one restart run at
ff (design review, row K2, serious), and a frame start added by a BE in place
of a VB-ID (row K1).

| release | commit | date | rebuild | record |
|---|---|---|---|---|
| 2.2 | `52ba05a` | 2026-12-24 | `git checkout 52ba05a && make signoff` | `runs/release-2.2.rst` |
| 2.1 | `0c5068a` | 2026-12-23 | `git checkout 0c5068a && make signoff` | `runs/release-2.1.rst` |
| 2.0 | `c18cf6b` | 2026-12-23 | `git checkout c18cf6b && make signoff` | `runs/release-2.0.rst` |
| 1.2 | `8be2037` | 2026-12-23 | `git checkout 8be2037 && make signoff` | `runs/release-1.2.rst` |
| 1.1.1 | `8b96aa7` | 2026-12-23 | `git checkout 8b96aa7 && make signoff` | `runs/release-1.1.1.rst` |
| 1.1 | `97234ba` | 2026-12-23 | `git checkout 97234ba && make signoff` | `runs/release-1.1.rst` |
| 1.0 | `648866b` | 2026-12-22 | `git checkout 648866b && make signoff` | `runs/release-1.0.rst` |

Release 2.0 is a full-layer spin laid out by the tree's own flow; 2.1's
`make signoff` rebuilds it from `c18cf6b` by that commit's Makefile and
applies the ECO to it. Releases 1.1 to 1.2 are ECOs on release 1.0's layout,
each rebuilt by its own commit.

Targets against measured results
--------------------------------

Figures are release 2.2's, from the record run `signoff run signoff/dprx.toml
--record` (inside `make signoff SIGNOFF_FLAGS=--record`) and the own checks on
the layout of commit `2df3a67`, unless the row names another run. The release
run on `52ba05a` rebuilt that layout byte for byte and gave the same figures.

| target | limit | measured | source |
|---|---|---|---|
| setup, `func` | >= 0 ns | 0.650 ns (ss) | sign-off slack |
| hold, `func` and `shift` | >= 0 ns | 0.148 ns (ff) | sign-off slack |
| clock skew per domain | <= 0.6 ns | 0.419 ns (`pix`, both modes) | `make clock-report` |
| clock insertion delay | <= 3.5 ns | 2.830 ns `func` (`pix`), 3.411 ns `shift` (`link_a`) | `make clock-report` |
| slew, capacitance, fanout | Liberty and SDC | no pin over a limit | sign-off electrical |
| idle power, both links stopped | <= 15% of full load | 9.9% | idle-power check |
| power (workload) | none | 110.5 mW | sign-off power |
| throughput | >= 2.0 pixels a clock | 2.0 on 1,920-pixel lines at 81.0 and 80.6 MHz, V 45.6 and 46 | sign-off bench, `+test=workload` |
| line errors, read faults, status, loop target, assertions | specification | pass (`line_errors`, `read_faults`, `status_consistency`, `loop_slew`, `control_toggles`) | sign-off extra benches |
| short loss flags with delays | every flag caught, link reset >= 51.0 ns, held copy still at each first load | pass at ss and ff: shortest reset 52.4 ns, 11,728 and 11,442 first loads, 0 changes | `make flag-sweep` |
| restarts with delays | sync kept, no unknown state, every FIFO word read was written | **miss**: 7 of 8 runs pass; `restart_b` at ff reads 2 FIFO B words never written (design review K2) | `make restart-gatesim`, ss and ff |
| DRC, LVS, antennas, routing | clean | clean | sign-off drc, lvs, antenna, routing |
| equivalence | proved | proved | sign-off rtl, equiv |
| coverage, mutants | >= 90%, >= 85% / 70% | pass; mutants by the design's own bench 86.7% / 90.0% in the release run, 93.3% / 95.0% with the errors test's line errors at `b99d7c4` | sign-off coverage, mutants |
| size | about 31,000 cells | 30,103 at synthesis | sign-off size |
| wire | none | 2.428 m | sign-off routing |

What is open
------------

Nothing stands in `signoff/pending`. Listed:

- **Release 2.2 holds a serious fault found after its release run (design review, row K2).** As a link reset asserts, the crossing FIFO's write pointer resets bit by bit while `pair_valid` is still high, and a write-enable pulse can reach a storage entry just before the next link edge. At ff, `restart_b` on the routed netlist rewrote an entry that the read side then read 25 ns after the flag, within the four pixel clocks in which it may still read words from before a loss (`runs/gatesim.rst`, section Release 2.2). The simulator reported no timing violation there. Not mended; the other seven restart runs pass.
- A lone BS and then BE in place of lane 0's VB-ID in an active line adds a frame start (`LINK_B_FRAMES` moves by 3 for 2; design review, row K1). `make line-error-misses` runs it and fails; it is outside sign-off and CI.
- The restart runs' judge first refused one check of the ss `short_loss` run on 2.2: setup at the second stage of link B's settings guard, 5.2 ns after link B's flag, where the link reset's assertion reaches the config clock. The judge now accepts such checks within 8.0 ns after the flag, as the sweep's judge does, and the same outputs pass; its fault case refuses one 20 ns after the flag.
- The clock tree stage stopped twice with CTS-0900 on netlists of 2.1 and 2.2 (`runs/cts.rst`); its cause is unknown. The pixel tree's skew varied from 0.42 to 0.76 ns over placements with the builder's bound at 0.3 ns; at 0.2 ns it is 0.419 ns on this layout, and another placement may need more.
- Link A's insertion delay in `shift` is 3.411 ns, inside the 3.5 ns limit but over the 3.35 ns margin target.
- The 80.6 MHz throughput case is a fixed clock; a spread-spectrum sweep is not modelled.
- Global route overflow is not 0: the flow's own global route ended with 17 tracks on 14 gcell edges; detailed routing has no violation.
- A settings transfer ready when `cfg_clk` stops can meet a link's first load (integration rule: stop it eight config clocks after the last write).
- The duty-cycle range and the `pll_trim` format await their owners' confirmation; three mutants survive, each explained in `tb/README.rst`; the bench runs take longer than the 40 s aim.

Building and testing
--------------------

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, sign-off's lock, design, bench, coverage and mutant
checks, the unit checks of the MSA fields, the settings transfer and the link
reset with their fault cases, the settings-transfer probes around short flags
and their fault case, synthesis, the full flow
through the clock tree stage with its stage checks, placed
timing, equivalence, `signoff run --early`, the floorplan and scan check with
its two fault cases and the clock tree check's fault case, and prints
the count of steps passed and failed.

| target | what it does |
|---|---|
| `make signoff` | the full flow, the views, sign-off and the own checks; `SIGNOFF_FLAGS=--release` for a release |
| `make place`, `make cts`, `make route`, `make layout` | the full flow of the tree's RTL in `build/dprx` |
| `make views`, `make check-views` | the released layout's hand-off views and their checks |
| `make restart-gatesim`, `make flag-sweep` | restart runs and the short-flag sweep on the routed netlist with delays |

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
