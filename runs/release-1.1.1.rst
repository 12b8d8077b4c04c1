Release 1.1.1
=============

Release 1.1.1 is commit ``8b96aa7`` (2026-12-23). It has the layout of
release 1.1, and the tree now holds the sources of that layout. To rebuild it::

   git checkout 8b96aa7 && make signoff SIGNOFF_FLAGS=--release

What changed
------------

At release 1.1 the tree's ``rtl/``, ``tb/``, ``constraints/`` and
``design.json`` were still release 1.0's. Release 1.1's changes stood as
patches in ``eco/``, applied to a copy under ``build/dprx_eco/src``, and
sign-off judged that copy. Release 1.1.1 applies them to the tree and removes
the patches, the copy and the rules that made it.

* The ECO keeps its base, release 1.0 rebuilt from ``648866b`` in an archive
  of that commit, now into ``build/release-1.0/dprx``. Its new netlist is the
  tree's synthesis. Its views, own checks and gate-level runs are the tree's
  rules, run with ``BUILD`` set to ``build/dprx_eco``.
* The tree's full flow (``make floorplan`` to ``make route``, into
  ``build/dprx``) now lays out the 1.1 RTL from the start.
* ``signoff/dprx.toml`` judges the released layout with the tree's
  ``design.json`` and SDC. The settings it shares with the full flow's
  configuration, ``signoff/full_flow.toml`` (CI's early run), stand in
  ``signoff/dprx.design.toml``. The base flow's old configuration, the
  empty-patch check of the copy and an unused make target are gone.
* The GDS is written without dates in its headers, so that one layout gives
  the same bytes.
* The README is short, and each release has a record like this one.

Nothing in the hand-off moved
-----------------------------

========================================  ==============================  =====================
item                                      release 1.1 (``97234ba``)       release 1.1.1
========================================  ==============================  =====================
synthesized netlist, sha256               ``c6d52901b809`` (the copy)     ``c6d52901b809``
base DEF (release 1.0), sha256            ``033c7610df5a``                ``033c7610df5a``
ECO DEF, sha256                           ``3d4971a1465c``                ``3d4971a1465c``
GDS, sha256                               changes with the build's date   ``258434f9e2db``
========================================  ==============================  =====================

The netlist synthesized from the tree is byte-identical to the one
synthesized from the patched copy, so no source-path attribute differs and no
separate equivalence run was needed; sign-off's ``rtl`` and ``equiv`` checks
passed on it in the runs below. The GDS of 1.1 carried the build's date in
the library header and in each of its 382 structures. Record by record, those
dates are the only difference from the 1.1.1 GDS, and ``strmcmp`` finds the
two layouts equal (it exits 1 on the base GDS of 1.0, as a control). Two
builds of the 1.1.1 GDS are byte-identical.

Runs
----

* The record run (Sign-off runs, section Release 1.1.1, record run): SIGNOFF
  PASS, 30 passed, ``runs/signoff.csv`` unchanged.
* ``make ci`` on the tree at commit ``e310e7f`` (17 minutes, beside the
  record run): 9 passed, 0 failed. The function step ran the bench, coverage
  and mutants on the tree's 1.1 RTL and bench: bench 19 of 19, 99.1 % of lines
  and 97.6 % of branches, mutants passed. The full flow placed the 1.1 RTL at
  48.9 % utilization with placed timing met in both modes (worst setup slack
  1.812 ns in ``func``, ideal clocks), and the placed netlist was proved equal
  to the RTL.
* The release run: ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a
  clean clone of ``8b96aa7``, with an empty home folder and no environment but
  the path, in 31 minutes. It rebuilt release 1.0 from ``648866b``, the ECO on
  it and the views. The rebuilt base DEF is ``033c7610df5a``, the ECO DEF
  ``3d4971a1465c``, the GDS ``258434f9e2db`` and the netlist ``c6d52901b809``,
  as above. Sign-off ended with SIGNOFF PASS, 31 passed (lock and frozen
  included), record 23 of 23 equal. The own checks passed on the same layout::

    clock report, func:  worst skew 0.452 ns (pix), latest sink 3.110 ns (pix)      pass
    clock report, shift: worst skew 0.439 ns (pix), latest sink 3.429 ns (link_a)   pass
    utilization (cells, taps, macros) 49.3 %
    SCAN PASS
    FOURSTATE PASS in five runs (restart_a, restart_b, workload, link_status, short_loss)
    idle / workload 9.9%, limit 15%

Listed misses
-------------

The layout is release 1.1's, so its listed misses stand as release 1.1's
record gives them. One is new, and concerns the tree's full flow rather than
the released layout. On the 1.1 RTL it stops at the clock tree stage with
CTS-0900: the tree builder does not reach ``pix_clk``'s root past the clock
inverter of the capture flops' falling-edge flops, which hangs on the free
pixel branch. With that inverter taken off in a trial, ``cfg_clk`` stopped the
same way, for a cause not yet found. The same stage with the same scripts
builds every tree of release 1.0's placed design. The ECO hangs its inverters
on leaves of the built pixel tree, so the released layout is not affected.
