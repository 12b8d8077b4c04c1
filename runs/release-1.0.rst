Release 1.0
===========

Release 1.0 is commit ``648866b`` (2026-12-22). It is the first layout of
``dprx``, built by the full flow from the RTL of that commit: 28,845 cells at
synthesis, 37,685 placed and routed, six SRAM macros, 2,658 x 1,772 um, 49.3 %
utilization. Its base DEF has sha256 ``033c7610df5a``.

To rebuild it, check out the commit and run its own sign-off target, or let
the ECO of a later release rebuild it into ``build/release-1.0/dprx``::

   git checkout 648866b && make signoff SIGNOFF_FLAGS=--release
   make eco-base          # from a later commit, into build/release-1.0/dprx

What it changed
---------------

RTL freeze was declared at commit ``0e4def1``. Before the release the RTL
changed three times:

=========  ==================================================================
commit     change and reason
=========  ==================================================================
24e3456    the register file's held copies are clock gated; the idle power
           report showed them toggling with both links stopped
           (Idle power record)
e653006    a link loss no longer clears data that another domain may still be
           sampling (the FIFO storage and the links' held status copies); the
           restart runs with delays took setup violations there
52178a4    a link loss leaves the status snapshot's handshake intact and marks
           a capture it may have corrupted, after a review of the change before
           it found that a read could mix two snapshots (Design review,
           section Review of the link-loss changes)
=========  ==================================================================

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of ``648866b``
(50 minutes) rebuilt synthesis, layout, GDS and views from committed files.
Sign-off ended with SIGNOFF PASS, 30 checks passed and its figures equal to
the record of that time. The rebuilt DEF was byte-identical to the one the
figures came from, and the GDS differed only in its date records. The clock
report, utilization, scan shift and idle power passed in the same target. The
four-state run refused to start because its register list did not yet name
the pixel snapshot's new valid flag; with the list completed (commit
``a162ad0``, which nothing of sign-off or the layout reads) it passed on the
same rebuilt layout. The run's lines are in Sign-off runs, section Release run.

Listed misses
-------------

Nothing stood in ``signoff/pending``. These were listed with their causes:

* The SDC view check failed. One SDC a mode kept the reference register that
  the slow corner chose, while sign-off chooses one at each corner, so 8 of
  30 figures (all port figures at tt and ff) differed from sign-off by more
  than 10 ps. Release 1.1 hands off one SDC per mode and corner.
* A loss flag had to last two pixel clocks. A shorter one could fall between
  the pixel side's samples, and the pixel side then read FIFO words that the
  restarted link had not written. Release 1.1 catches a flag of any width from
  the floor up.
* The global route ended with 10 overflow tracks (12 after repair), each over
  only the capacity held back for detailed routing, which closed with no
  violation (Routing record).
* Three mutants survive, none of which a sequence at the ports can show
  (testbench notes).
* The bench runs took about 125 s in the sign-off run, over the 40 s aim,
  because the reset raster is full size.
* The latest ``link_a`` sink in ``shift`` arrives 71 ps inside the 3.5 ns
  limit (Clock tree record).
* The PLL owner must still confirm the ``pll_trim`` format.
