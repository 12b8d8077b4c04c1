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

![Release 2.4 layout: six SRAM macros in two rows; link pins west, video east, register port, clocks and PLL trim north, test pins south](runs/layout.png)

Status
------

**Release 2.4 is released as commit `eb3b893`**, laid out by the tree's full
flow from synthesis to the GDS. It mends one fault of release 2.3 (design
review, row L1): a realignment that keeps the last alignment now marks valid
the word that holds the realigning BS or SR, also when that alignment reads
every lane one symbol sooner than the new markers would, so the line's VB-ID
is read and no frame start is lost. With the mends of 2.3 (rows K1 to K3) a
single BS or SR on one lane costs at most the rest of the frame in progress,
a control symbol in place of a VB-ID adds no frame start, and no FIFO word
that the pixel side may still read changes as a link reset asserts.
`VERSION` reads 0x00020400. The
release run, `make signoff SIGNOFF_FLAGS=--release` in a clean clone of
`eb3b893`, ended in SIGNOFF PASS (30 passed, record 23 of 23) and rebuilt the record run's layout byte for byte (DEF `0e91363573bc`, GDS `6e07e3ae49f8`); its own checks passed (`runs/release-2.4.rst`).

| release | commit | date | rebuild | record |
|---|---|---|---|---|
| 2.4 | `eb3b893` | 2026-12-25 | `git checkout eb3b893 && make signoff` | `runs/release-2.4.rst` |
| 2.3 | `04e8b35` | 2026-12-25 | `git checkout 04e8b35 && make signoff` | `runs/release-2.3.rst` |
| 2.2 | `52ba05a` | 2026-12-24 | `git checkout 52ba05a && make signoff` | `runs/release-2.2.rst` |
| 2.1 | `0c5068a` | 2026-12-23 | `git checkout 0c5068a && make signoff` | `runs/release-2.1.rst` |
| 2.0 | `c18cf6b` | 2026-12-23 | `git checkout c18cf6b && make signoff` | `runs/release-2.0.rst` |
| 1.2 | `8be2037` | 2026-12-23 | `git checkout 8be2037 && make signoff` | `runs/release-1.2.rst` |
| 1.1.1 | `8b96aa7` | 2026-12-23 | `git checkout 8b96aa7 && make signoff` | `runs/release-1.1.1.rst` |
| 1.1 | `97234ba` | 2026-12-23 | `git checkout 97234ba && make signoff` | `runs/release-1.1.rst` |
| 1.0 | `648866b` | 2026-12-22 | `git checkout 648866b && make signoff` | `runs/release-1.0.rst` |

Release 2.0 is a full-layer spin laid out by the tree's own flow; 2.1's
`make signoff` rebuilds it from `c18cf6b` by that commit's Makefile and
applies the ECO to it. Its ECO scripts (`eco.mk`, `flow/eco_*.tcl`) stay in
the tree outside the build and CI, which no longer include them, and run at
`0c5068a`. Releases 1.1 to 1.2 are ECOs on release 1.0's layout, each rebuilt
by its own commit.

Targets against measured results
--------------------------------

Figures are release 2.4's, from the record run `signoff run signoff/dprx.toml
--record` (inside `make signoff SIGNOFF_FLAGS=--record`) and the own checks on
the layout of commit `78396d7`, unless the row names another run. The release
run on `eb3b893` rebuilt that layout byte for byte and gave the same figures.

| target | limit | measured | source |
|---|---|---|---|
| setup, `func` | >= 0 ns | 1.112 ns (ss) | sign-off slack |
| hold, `func` and `shift` | >= 0 ns | 0.116 ns (ff) | sign-off slack |
| clock skew per domain | <= 0.6 ns | 0.575 ns (`pix`, both modes) | `make clock-report` |
| clock insertion delay | <= 3.5 ns | 3.101 ns `func` (`pix`), 3.392 ns `shift` (`link_b`) | `make clock-report` |
| slew, capacitance, fanout | Liberty and SDC | no pin over a limit | sign-off electrical |
| idle power, both links stopped | <= 15% of full load | 9.8% | idle-power check |
| power (workload) | none | 110.0 mW | sign-off power |
| throughput | >= 2.0 pixels a clock | 2.0 on 1,920-pixel lines at 81.0 and 80.6 MHz, V 45.6 and 46 | sign-off bench, `+test=workload` |
| line errors, realignment slot and frame start, missing VB-ID, read faults, status, loop target, assertions | specification | pass (`line_errors`, `slot_realign`, `realign_frame_start`, `vbid_missing`, `vbid_error`, `read_faults`, `status_consistency`, `loop_slew`, `control_toggles`) | sign-off extra benches |
| FIFO write at a link reset | no readable entry changes | pass, 0 of 12,330 resets in each sweep; release 2.2's FIFO fails | `make fifo-reset-gates` |
| short loss flags with delays | every flag caught, link reset >= 51.0 ns, held copy still at each first load | pass at ss and ff: 12,012 flags a corner, 0 misses, shortest reset 52.6 ns (ss) and 52.2 ns (ff), 11,442 first loads at each, 0 changes | `make flag-sweep` |
| restarts with delays | sync kept, no unknown state, every FIFO word read was written | pass: 8 of 8 runs at ss and ff, `restart_b` at ff included (0 FIFO errors) | `make restart-gatesim`, ss and ff |
| DRC, LVS, antennas, routing | clean | clean | sign-off drc, lvs, antenna, routing |
| equivalence | proved | proved | sign-off rtl, equiv |
| coverage, mutants | >= 90%, >= 85% / 70% | pass; mutants by the design's own bench 93.3% / 95.0% in the record run, survivors 12, 27 and 106, each explained in `tb/README.rst`, and the same in the release run | sign-off coverage, mutants |
| size | about 31,000 cells | 30,200 at synthesis | sign-off size |
| wire | none | 2.475 m | sign-off routing |

What is open
------------

Nothing stands in `signoff/pending`. Listed:

- The FIFO reset check asserts the reset on the FIFO's netlist alone, with reset skew on the write pointer and `pair_valid`'s fall (0.35 ns after the reset) taken from the routed trace of release 2.2, not extracted; with the fall at 0 ns release 2.2's FIFO passes it too. The restart runs with delays on the routed block are the check on the layout.
- The clock tree stage stopped twice with CTS-0900 on netlists of 2.1 and 2.2 (`runs/cts.rst`); its cause is unknown. The pixel tree's skew varies with placement: 0.575 ns on this layout, 125 ps over the 0.45 ns margin target and 25 ps inside the 0.6 ns limit (0.458 ns at release 2.3). Its latest sink is a flop of FIFO A's write-pointer synchronizer at the end of a subtree that runs north and back south, against line buffer B's first SRAM clock pin. Link B's insertion in `shift`, 3.392 ns, is 42 ps over the 3.35 ns margin target, inside the 3.5 ns limit.
- The 80.6 MHz throughput case is a fixed clock; a spread-spectrum sweep is not modelled. The FIFO runs within a few entries of full there: a `full` one read-pointer cycle later dropped a pair in that case.
- Global route overflow is not 0: the flow's own global route ended with 29 tracks on 27 gcell edges; detailed routing has no violation.
- `realign_frame_start` runs link A only, without lane skew and at the default `DESKEW_DEPTH`, and sets the kept alignment's slot from outside by the rule that only a changed skew loads one; the deskew's unit bench (`make unit-deskew`) covers skewed lanes at depths 6, 8 and 16, with a lock deadline one or two cycles over the design's.
- A settings transfer ready when `cfg_clk` stops can meet a link's first load (integration rule: stop it eight config clocks after the last write).
- The duty-cycle range and the `pll_trim` format await their owners' confirmation; three mutants survive, each explained in `tb/README.rst`; the bench runs take longer than the 40 s aim.

Building and testing
--------------------

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, sign-off's lock, design, bench, coverage and mutant
checks, the unit checks of the MSA fields, the deskew, the settings transfer
and the link reset with their fault cases, the settings-transfer probes around short flags
and their fault case, the FIFO reset check and its fault case, synthesis, the full flow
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
| `make fifo-reset-gates` | the FIFO's write-side reset at every phase of a link period, on its netlist with delays |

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
