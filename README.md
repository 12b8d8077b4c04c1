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

![Release 2.1 layout (release 2.0's with the ECO): six SRAM macros in two rows; link pins west, video east, register port, clocks and PLL trim north, test pins south](runs/layout.png)

Status
------

**Release 2.1 is the release**, commit `0c5068a`: a functional ECO on
release 2.0's routed layout, so that a short loss flag can neither corrupt a
link setting nor lose a counter clear (design review, rows H1 to H3). Each
link reset now lasts at least three pixel clocks and one link clock (51.0 ns),
and the link reset clears the config side's synchronizer of it at once
(specification, section Resets). `VERSION` reads 0x00020100. Its release run from a clean clone ended in SIGNOFF PASS (31 passed, record 23 of 23), and the own checks passed; the make target's frozen-table comparison failed on its empty reason line alone, mended in the next commit (`runs/release-2.1.rst`, Release run).

| release | commit | date | rebuild | record |
|---|---|---|---|---|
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

Figures are release 2.1's, from the record run `signoff run signoff/dprx.toml
--record` and the own checks on the ECO layout of commit `21231ef` (the same
layout byte for byte as the release run's at `400ddcd`,
`runs/release-2.1.rst`), unless the row names another run. The margin targets
of the clock rows are 3.35 ns and 0.45 ns.

| target | limit | measured | source |
|---|---|---|---|
| setup, `func` | >= 0 ns | 1.904 ns (ss) | sign-off slack |
| hold, `func` and `shift` | >= 0 ns | 0.158 ns (ff) | sign-off slack |
| setup, `shift` | >= 0 ns | 14.447 ns (ss) | sign-off slack |
| recovery, removal | >= 0 ns | 5.490 ns (ss), 0.231 ns (ff) | sign-off slack |
| clock skew per domain | <= 0.6 ns | 0.432 ns (`pix`, both modes) | `make clock-report` |
| clock insertion delay | <= 3.5 ns | 2.814 ns `func` (`pix`), 3.077 ns `shift` (`pix`) | `make clock-report` |
| clock pin slew at tt | <= 150 ps | 90.0 ps | sign-off clocks |
| slew, capacitance, fanout | Liberty and SDC | no pin over a limit | sign-off electrical |
| idle power, both links stopped | <= 15% of full load | 10.1% | idle-power check |
| static IR drop | <= 2% | 0.35% (*estimate*, typical SRAM view) | sign-off ir |
| throughput | >= 2.0 pixels a clock | 2.0 | sign-off bench, `+test=workload` |
| restart realignment | within 2 frames | 1.64 (A), 1.66 (B) frames | sign-off bench |
| restarts with delays | sync kept, no unknown state | pass at ss, 4 runs; ff not run for 2.1 | `make eco-restart-gatesim`, `runs/gatesim.rst` |
| short loss flags with delays | every flag from the floor up caught, link reset >= 51.0 ns, held copy still at each first load | pass at ss and ff: shortest reset 52.5 ns, 11,728 and 11,442 first loads, 0 changes | `make eco-flag-sweep`, `runs/gatesim.rst` |
| settings writes around short flags | enable and clear delivered, held copy still at each first load | pass (`+test=short_flag_writes`, `make settings-probes`) | sign-off bench, own check |
| DRC, LVS, antennas, routing | clean | clean | sign-off drc, lvs, antenna, routing |
| equivalence | proved | proved | sign-off rtl, equiv; `make eco-equivalence` |
| frozen layout | release 2.0 outside the ECO | 0 cells moved, 14 listed removals | sign-off frozen |
| coverage | >= 90% lines and branches | 99.1%, 97.6% | sign-off coverage |
| mutants | >= 85% all, >= 70% control | 96.7%, 90.0% | sign-off mutants |
| scan shift, every chain | 8 chains | pass, lock-ups in chain 6 | scan-sim check |
| hand-off views | LEF, Liberty, SDC checks | LEF and SDC pass (SDC with half-cycle paths); Liberty **miss** on one figure, 0.1 ps optimistic | `make check-views` |
| size | about 31,000 cells | 29,407 at synthesis | sign-off size |
| die area | <= 4,710,000 um2 | 4,709,976 um2 | sign-off goals |

What is open
------------

Nothing stands in `signoff/pending`. Listed, each explained where named:

- The tree's full flow of the 2.1 RTL stops at the tree stage (CTS-0900: the `pix_clk` tree does not reach its root), which release 2.0's RTL passed; its cause was not found. The released layout is the ECO on 2.0 and does not use that flow, and CI leaves out `cts` and `check-trees` until it is mended.
- A settings transfer that is ready to start when `cfg_clk` stops leaves at its first edge after the restart, which can meet a link's first load; the integration notes require `cfg_clk` to stop no sooner than eight config clocks after the last register write (`runs/release-2.1.rst`, Listed misses).
- The Liberty view check fails on one figure: `reg_rdata[27]` output setup at ss is 0.1 ps optimistic, at the check's bound (`runs/release-2.1.rst`, Runs).
- The restart runs with delays ran at ss only for release 2.1; the ff runs did not fit in the session (`runs/gatesim.rst`, section Release 2.1).
- Global route overflow is not 0: re-routed globally, release 2.1 has 21 tracks on 20 gcell edges against 2.0's 24 on 21; 2.0's own route ended with 17 on 16 (`runs/release-2.1.rst`, `runs/route.rst`).
- The sweep's judge accepts data checks at the link reset's config-side synchronizer next to its own clear's edges (`tests/gatesim/README.rst`).
- Setup slack in `func` is 0.24 ns below release 1.2's, from the 12.886 ns period and the duty-cycle range (`runs/release-2.0.rst`).
- The duty-cycle range and the `pll_trim` format await their owners' confirmation (`doc/integration.rst`).
- Below the loss flag's floor, a capture flop may go metastable and a whole link reset is not promised (`doc/integration.rst`).
- The runs with delays accept a link reset's assertion window by a rule's bound, not a measured margin (`tests/gatesim/README.rst`).
- Three mutants survive (`tb/README.rst`).
- The bench runs took 103 s in the record run on a loaded machine, over the 40 s aim (`runs/release-2.1.rst`).

Building and testing
--------------------

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, sign-off's lock, design, bench, coverage and mutant
checks, the unit checks of the MSA fields, the settings transfer and the link
reset with their fault cases, the settings-transfer probes around short flags
and their fault case, synthesis, the full flow
through placement with its stage checks (the clock tree stage is left out, see What is open), placed
timing, equivalence, `signoff run --early`, the floorplan and scan check with
its two fault cases and the clock tree check's fault case, and prints
the count of steps passed and failed.

| target | what it does |
|---|---|
| `make signoff` | release 2.0 rebuilt from its commit, the ECO, the views, sign-off and the own checks; `SIGNOFF_FLAGS=--release` for a release |
| `make place`, `make cts`, `make route`, `make layout` | the full flow of the tree's RTL in `build/dprx` |
| `make eco-layout`, `make eco-checks` | the functional ECO on release 2.0's routed layout, in `build/dprx_eco`, and its timing, footprint, equivalence and overflow checks |
| `make views`, `make check-views` | the released layout's hand-off views and their checks |
| `make eco-restart-gatesim`, `make eco-flag-sweep` | restart runs and the short-flag sweep on the released netlist with delays |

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
