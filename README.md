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

![Released layout](runs/layout.png)

Status
------

**Release 1.2**, 2026-12-23, is commit `8be2037`: the MSA registers load each
MSA whole, so a read never mixes two MSAs, and `VERSION` reads 1.2. It is a
functional ECO on release 1.1.1's routed layout: 666 cells added, 260 removed,
none moved or resized, 2,179 nets routed again (`runs/eco-1.2.rst`). `make
signoff SIGNOFF_FLAGS=--release` from a clean clone ended in SIGNOFF PASS (31
passed, record equal), and the own checks passed (`runs/release-1.2.rst`).

| release | commit | date | rebuild | record |
|---|---|---|---|---|
| 1.2 | `8be2037` | 2026-12-23 | `git checkout 8be2037 && make signoff` | `runs/release-1.2.rst` |
| 1.1.1 | `8b96aa7` | 2026-12-23 | `git checkout 8b96aa7 && make signoff` | `runs/release-1.1.1.rst` |
| 1.1 | `97234ba` | 2026-12-23 | `git checkout 97234ba && make signoff` | `runs/release-1.1.rst` |
| 1.0 | `648866b` | 2026-12-22 | `git checkout 648866b && make signoff` | `runs/release-1.0.rst` |

The released layout is release 1.1.1's, itself release 1.0's with an ECO, each
rebuilt from its commit, with a functional ECO of the tree's RTL on it (`make
eco-layout`). The tree's full flow (`make floorplan` to `make route`) lays
out the same RTL from the start into `build/dprx`: a new base-layer spin
starts from it, and CI runs it through placement (`doc/flow.rst`). It stops at
the clock tree stage.

Targets against measured results
--------------------------------

Figures are from the record run `signoff run signoff/dprx.toml --record` on
the released layout at commit `5b23fa1` (`runs/signoff.rst`, section Release
1.2, record run), unless the row names another run.

| target | limit | measured | source |
|---|---|---|---|
| setup, `func` | >= 0 ns | 2.143 ns (ss) | sign-off slack |
| hold, `func` and `shift` | >= 0 ns | 0.156 ns (ff) | sign-off slack |
| setup, `shift` | >= 0 ns | 13.909 ns (ss) | sign-off slack |
| clock skew per domain | <= 0.6 ns | 0.451 ns (`pix`, `func`) | `make eco-own-checks` |
| clock insertion delay | <= 3.5 ns | 3.110 ns `func`, 3.480 ns `shift` (`link_a`) | `make eco-own-checks` |
| clock pin slew at tt | <= 150 ps | 121.9 ps | sign-off clocks |
| slew, capacitance, fanout | Liberty and SDC | no pin over a limit | sign-off electrical |
| idle power, both links stopped | <= 15% of full load | 9.8% | `make eco-own-checks` |
| static IR drop | <= 2% | 0.35% (*estimate*, typical SRAM view) | sign-off ir |
| throughput | >= 2.0 pixels a clock | 2.0 | sign-off bench, `+test=workload` |
| restart realignment | within 2 frames | 1.64 (A), 1.66 (B) frames | sign-off bench |
| MSA reads | old or new whole MSA | 0 torn of 50,690 (37 on 1.1) | sign-off bench, `+test=msa_read` |
| restarts with delays | sync kept, no unknown state | 8 of 8 pass, ss and ff | `make eco-restart-gatesim`, `runs/gatesim.rst` |
| DRC, LVS, antennas, routing | clean | clean | sign-off drc, lvs, antenna, routing |
| equivalence | proved | proved | sign-off rtl, equiv |
| coverage | >= 90% lines and branches | 99.1%, 97.6% | sign-off coverage |
| mutants | >= 85% all, >= 70% control | 96.7%, 90.0% | sign-off mutants |
| scan shift, every chain | 8 chains | pass | `make eco-own-checks` |
| size | about 31,000 cells | 29,044 at synthesis | sign-off size |
| die area | <= 4,710,000 um2 | 4,709,976 um2 | sign-off goals |
| ECO keeps release 1.1.1's layout | only the change | 0 cells moved | sign-off frozen, goals |

What is open
------------

Nothing stands in `signoff/pending`. Listed, each explained where named:

- Below the loss flag's floor, a capture flop may go metastable and a whole link reset is not promised (`doc/integration.rst`, Link clock loss and restart).
- The runs with delays accept a link reset's assertion window by a rule's bound, not a measured margin (`tests/gatesim/README.rst`).
- The four loss capture flops are in no scan chain (specification, Scan).
- A link uses its first word from the third to the fifth edge after a flag falls (`doc/interface.rst`).
- Three mutants survive (`tb/README.rst`).
- The bench runs take 81 s, over the 40 s aim (`runs/signoff.rst`).
- `link_a`'s shift insertion has 20 ps of margin, set by a new staging flop (`runs/eco-1.2.rst`).
- Release 1.0's global route left 10 overflow tracks (`runs/route.rst`).
- The full flow stops at the clock tree stage (`doc/flow.rst`, Functional ECO).
- The PLL owner must still confirm the `pll_trim` format (`doc/integration.rst`).

Building and testing
--------------------

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, sign-off's lock, design, bench, coverage and mutant
checks, synthesis, the full flow through placement with its stage checks,
placed timing, equivalence, `signoff run --early` and the floorplan check with
its fault case, and prints the count of steps passed and failed.

| target | what it does |
|---|---|
| `make signoff` | release 1.0 from its commit, the ECO, the views, sign-off and the own checks; `SIGNOFF_FLAGS=--release` for a release |
| `make eco-layout`, `make eco-checks` | the released layout in `build/dprx_eco`, and its timing, footprint and equivalence |
| `make views`, `make check-views` | the released layout's hand-off views and their checks |
| `make eco-restart-gatesim`, `make eco-flag-sweep` | restart runs and the short-flag sweep on the routed netlist with delays |
| `make place`, `make route` | the tree's full flow in `build/dprx` |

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
