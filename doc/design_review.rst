Design review
=============

The architecture plan (Dushanbe-DPRX architecture) was reviewed before any
design work, independently of its writing and from the requirements and the
plan alone. The review worked concrete cases through it and reported only
faults it could show. Rows R1 to R14 are that review and rows S1 to S3 a second
review of the fixed plan. Every fix is written into the specification
(Dushanbe-DPRX specification).

The last column names the testbench run (``+test=NAME``), model test or flow
check that covers each case. It does not record results, which belong in the
run records under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Line-buffer addresses that restart at each frame start overwrite unread
       pixels when vertical blanking is shorter than the lead. A 96 x 43 raster
       with the standby 600 ahead loses its last 8 lines while the modulo fill
       still looks legal.
     - serious
     - Unwrapped write and read counts run across frames. The writer latches
       its count at each input frame start and the reader loads it at the
       output's frame start.
     - ``+test=window``, model test of the 96 x 43 raster
   * - R2
     - A PI loop stepped by a planned switch overshoots by 13 to 21%, so the
       old input's fill goes below zero for several frames and failing back
       shows the fill colour.
     - serious
     - At a switch the working target is set to the new input's fill and
       slewed to the nominal target by at most ``LOOP_SLEW`` a frame.
     - ``+test=switch``
   * - R3
     - A lead of 1,024 is not half fill. The fill swings from 864 to 1,024 and
       the margins are uneven (64 against 224).
     - minor
     - The fill peak at the output's frame start is held at 1,024 plus half
       the horizontal blanking, centring the swing.
     - ``+test=workload``
   * - R4
     - Two rows of three macros with 60 um gaps (2,169 um) and a 450 um west
       region do not fit a 2.6 mm die with its margins.
     - serious
     - The west region is sized from the link logic (about 300 um) with a
       strip of at least 40 um east of the third macros.
     - floorplan stage, ``scripts/check_floorplan.py``
   * - R5
     - Only ``dout1``, ``clk1`` and ``addr1[1:0]`` are on a macro's read face,
       so 21 read-address wires a row cross the gaps.
     - minor
     - The route is stated and counted in the gap's budget, or a registered
       copy of the read address sits in the write channel.
     - trial global-route overflow by region in the placement and route run records (no map picture yet)
   * - R6
     - The pixel tree has no margin on 3.5 ns insertion at ss (mux, gate, a
       2.6 mm trunk and three leaf levels make 3.4 to 3.7 ns), and
       ``scan_clk`` on the south edge adds 0.8 ns in shift.
     - serious
     - A stage budget of 3.2 ns, ``pix_clk`` and ``scan_clk`` on the north
       edge above a row-A gap, mux and gates beside the pin and a placed
       trunk to an H-tree in the central channel.
     - ``scripts/clock_report.tcl``, per domain and mode
   * - R7
     - The unit estimates add up to 24,700 cells and no deskew depth from 6
       to 16 reaches 36,000.
     - minor
     - Estimates redone with storage and read muxes (about 29,000 at depth
       8). The first synthesis sets ``DESKEW_DEPTH``, and the planned size is
       corrected if still off, never padded.
     - first synthesis cell count in ``runs/``
   * - R8
     - After reset, or after both inputs were lost, a returning input is far
       outside the window and the loop has nothing to track, so the picture
       never returns.
     - serious
     - Acquisition stretches one frame's vertical blanking by whole lines to
       bring the first trusted input near the target, and the loop trims the
       rest.
     - ``+test=acquire``
   * - R9
     - A link reset that clears the write enable but not the FIFO write
       pointer can catch the pointer mid-increment and leave the two sides 24
       entries apart.
     - serious
     - The link reset clears the whole write side. The pixel side holds its
       read pointer and pointer synchronizer at 0 while the synchronized loss
       is high, and the loss synchronizer is one stage shorter than the
       pointer's.
     - ``+test=restart_a``, ``+test=restart_b``, ``make fourstate``
   * - R10
     - A modulo-2,048 fill cannot show a misaligned standby (900 behind reads
       as legal), the active input is never held to the window, and an input
       that stops sending video while its PHY stays locked is never failed
       over.
     - serious
     - Signed fill from unwrapped counts, a window of 64 to 1,984 for every
       input, and symbol lock, deskew lock and video present in the
       eligibility.
     - ``+test=window`` (900 behind and 1,000 ahead refused),
       ``+test=errors`` (symbol errors fail over)
   * - R11
     - Raster registers loading mid-frame. A vertical total written below the
       current line makes an equality test miss, and the output runs 900
       lines without vsync.
     - serious
     - The set loads as one at the output's next frame start after a commit,
       and counters end a line or frame when they reach or pass the total.
     - ``+test=raster``
   * - R12
     - After a restart the descrambler waits for an SR (every 512th BS)
       before the scrambled VB-ID gives a frame start, so a 24-line test
       raster takes about 22 frames to realign.
     - serious
     - The bound of 512 lines plus one frame (1.4 frames at full size) is
       stated, and restart tests use rasters of at least 600 lines with the
       standard SR spacing.
     - ``+test=restart_a``, ``+test=restart_b``
   * - R13
     - A loss needs three clocks to be seen, so "seen four clocks before the
       sample" means raised seven before.
     - minor
     - The loss synchronizer feeds the decision directly, and a loss raised
       four or more pixel clocks before the sample switches in that
       blanking.
     - ``+test=switch``, model test of the loss timing
   * - R14
     - In shift mode only the ``reset_sync`` outputs were held. Their last
       stage still took raw ``rst_n`` and ``link_x_lock_lost``, so a PHY
       without lock broke that chain during test.
     - minor
     - The raw resets are gated off by ``test_mode`` at every ``reset_sync``
       input.
     - ``make scan-sim``
   * - S1
     - A link reset after an even number of settings transfers leaves the
       request toggle equal to the reset acknowledge. The link silently runs
       on its defaults while the registers read back programmed values.
     - serious
     - After each link reset the link side loads the held settings once and
       returns the toggle as its acknowledge.
     - ``+test=resets``
   * - S2
     - A window checked on every line rejects every healthy input at the end
       of each frame, where the fill drains to 0 at the last active line.
       Checked only at the start of active lines it still fails on narrow
       rasters.
     - serious
     - The window is judged on the fill sampled at the output's frame start
       and held through the frame and blanking. During active lines only
       reads of unwritten or overwritten pixels are rejected.
     - ``+test=window``, ``+test=workload``
   * - S3
     - The polarity, format and centre of ``pll_trim`` are undefined, so the
       loop may run away from the target with a real PLL.
     - serious
     - Settled in the specification (two's complement, 0 is the centre, larger
       is faster, LSB 2^-30, saturating). The testbench's PLL model follows
       it, and the PLL's owner confirms it at integration.
     - ``+test=switch``, ``+test=acquire`` (both close the loop)

Changes made while writing the specification
--------------------------------------------

Writing the specification and its reference model turned up four more cases.
They were found while the specification was written, not by a review, and
have had no independent review yet.

.. list-table::
   :header-rows: 1
   :widths: 38 8 35 19

   * - failing case
     - severity
     - fix
     - covered by
   * - With 16-bit counts, as first drafted, the lead passes through any
       window once every 65,536 pixels (34 full-size lines). Acquisition
       stops at a wrong line and the window accepts an input several lines
       behind.
     - serious
     - Counts of 24 bits, with fill and lead saturated to 16 bits at the line
       buffer's ports.
     - model test of the saturated lead
   * - Acquisition as first drafted compared the lead at the decision strobe
       against the target plus or minus a line, but the frame starts a line
       later. At full size the fill lands 1,920 to 3,840 pixels, outside the
       window.
     - serious
     - The lead is taken in the last eight clocks of the line against the
       target plus or minus half a line, and the loop tracks the candidate.
     - model tests of acquisition from five phases, ``+test=acquire``
   * - Transfer units whose pair rate, ``V/48`` of the link clock, exceeds
       the pixel clock deliver more pairs than the FIFO's reader takes, which
       the FIFO cannot hold over a long line.
     - minor
     - The specification gives the limit, a surplus of about 9 pairs a line
       (1% above the pixel clock on a 960-pair line), beyond which the FIFO
       drops pairs, and states how far the elastic buffer carries ``V`` above
       48. A source locked to the output (``V`` about 45.6) stays inside it.
     - model case ``unscrambled`` (``V`` = 62)
   * - The load of the held settings after a link reset could sample the held
       copy while a transfer changes it.
     - minor
     - The config side starts no transfer to a domain it sees in reset.
     - ``+test=resets``

Changes to the architecture after the first layout
--------------------------------------------------

Two changes to the plan came from synthesis and placement.

.. list-table::
   :header-rows: 1
   :widths: 38 8 35 19

   * - case
     - severity
     - change
     - covered by
   * - No deskew depth from 6 to 16 reaches the planned 36,000 cells.
       Synthesis counts 28,357 at depth 6, 28,301 at depth 8 and 30,548 at
       depth 16.
     - minor
     - ``DESKEW_DEPTH`` is 16, the nearest, and the planned size is corrected
       to about 31,000 cells. Nothing is padded. Gating the register file's
       held copies later took the block to 28,929 cells.
     - run record Synthesis by deskew depth
   * - The register file held in the north channel stretched its settings
       wires to both link regions: 22% more wire length, about 30 times the
       overflow and a recovery miss of 4.67 ns on link A's reset tree.
     - serious
     - The register file is placed in the central channel. Its port pins
       stay on the north edge.
     - placement run record ``runs/placement.rst``, placed timing

Review of the two changes
-------------------------

An independent review of both changes worked cases through the
requirements, the plan, the specification and the layout of the time. It
found no requirement or target that either change misses, and six faults in
how they were carried out and recorded.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The register file holds the link-side halves of its own crossings
       (225 link flops a link), so the north placement run that justified
       the move dragged 450 link flops north and did not test the plan. In
       the layout, 393 of them stood in the central channel and the link
       domains mixed at the mouth.
     - minor
     - The link-side halves stand in strips just inside the mouth, each in
       its own link's half; held inside the west region they raised the
       overflow from 1,261 to 6,693 tracks. A fair north run was not
       repeated.
     - floorplan check rule: every link register in its own half, west of
       bank 0 plus 200 um (fails on the earlier layout with 199 and 197
       registers outside)
   * - V2
     - The channel heights were not re-derived after the move: north and
       south held under 1% of their area, the central channel 12,287 cells
       behind a 342 um mouth with 294 overflow tracks.
     - minor
     - Channel shares 0.16, 0.70 and 0.14 (160, 639 and 117 um).
     - routing run record ``runs/route.rst``, density and congestion
       pictures
   * - V3
     - The specification gave 148 cells a step; the block grows by about
       280 a step between depths 8 and 16.
     - minor
     - Corrected in the specification.
     - run record Synthesis by deskew depth
   * - V4
     - The depth-16 cell count was recorded nowhere in ``runs/``.
     - minor
     - Synthesis record at depths 6, 8 and 16.
     - run record Synthesis by deskew depth
   * - V5
     - The die was sized at 45% from the depth-8 netlist; at depth 16 it
       starts at 45.8%, and a 45% die would be 1.8% over the locked die
       area.
     - minor
     - The specification states 45.8% and why the die stays.
     - floorplan summary, sign-off ``goals``
   * - V6
     - The interface and unit interfaces still give depth 8 and 12 symbols
       of lane skew; no block-level test goes past 12 symbols.
     - minor
     - Documents corrected to depth 16 and 28 symbols. The block-level run
       at 28 symbols of skew, and a 29-symbol case that must fail to lock,
       are not written yet.
     - ``lane_deskew`` unit bench (28 symbols); block level open

Review of the closure changes
-----------------------------

A second independent review worked cases through the
floorplan, the clock structure, the shift-mode exception and the trees of
``scan_en`` and ``test_mode`` on the layout of commit 662175c. It found no
serious fault and no requirement missed: every pin is on its edge, a loss
reaches the pixel side's synchronizer in 1.13 ns, the gated and free pixel
branches stay within 0.33 ns, the gate enables cannot glitch, and every flop
that the D-pin exception covers takes ``scan_en`` without inversion and stands
in a chain.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The ``test_mode`` tree was grouped at the muxes' and gates' places from
       global placement, before they moved to their pins; one ``buf_12``
       drove 2,655 um of wire with a 0.963 ns edge. Held constant, as sign-off
       and the ECO timed it, the same pin read 0.215 ns.
     - minor
     - The clock roots stand before the trees are built, and the ECO judges
       the limits with ``test_mode`` free.
     - the ECO's limit report with ``test_mode`` free
   * - W2
     - The ``scan_en`` tree that ships is not the one built by location: the
       tree stage's timing repair rebuilt 712 of about 850 of its cells.
     - minor
     - The specification says that repair sizes and rebuffers the trees.
       Held as built, nine of their upper buffers missed the slew limit less
       the stage's margin.
     - sign-off electrical
   * - W3
     - 871 of the 1,112 overflow tracks lie in gap 0 of row A, where the
       register pins' region ends 40 um west of the gap and all 24
       ``pll_trim`` pins stand just east of it.
     - minor
     - Not made: move the trim pins east of gap 1 and spread the register
       pins west. Listed as open.
     - global route overflow in ``runs/route.rst``
   * - W4
     - ``shift.sdc`` held the loss flags at 0 with the reason that no flop
       loads them in shift, but the loss synchronizers' first stages do.
     - minor
     - The reason is corrected: those stages stand in no chain and feed only
       scan flops, whose D pins are not loaded in shift.
     - sign-off exceptions and constrained
   * - W5
     - The scan shift simulation, which the D-pin exception rests on, had not
       run since the exception was written.
     - minor
     - Run on the routed netlist of the closed layout.
     - ``make scan-sim``, ``runs/signoff.rst``
   * - W6
     - The clock record lacked its results, and the pixel stage budget had no
       line for the ``shift`` buffer.
     - minor
     - Filled from the closed layout's clock report.
     - ``make clock-report``

Review of the register file's clock gates
-----------------------------------------

A third independent review worked the 13 gates of commit
24e3456 through the specification and the routed layout. With ``test_mode``
at 0 the function is the old one; every enable comes from its own domain's
flops, synchronizers and reset (and the register port for the write gate);
no synchronizer is behind a gate; the config clock's gates cannot pass a
partial pulse when the clock stops; and all 1,601 gated flops stand in the
scan chains, which shifted clean on the routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The reset term carries a loss's asynchronous assertion into a gate's
       latch, untimed; a loss in a narrow window before a link clock edge
       can give a late or short pulse on the gated clock. The gated flops are
       in reset by then, so the reset wins.
     - minor
     - Stated in the specification's section Clock trees; a timed simulation
       must accept pulses at these 13 gates while their reset asserts.
     - restart runs with the layout's delays (``runs/gatesim.rst``)
   * - G2
     - The tree stage resized two of the new gates to ``sdlclkp_2``, since
       their ``dont_touch`` comes after the trees are built.
     - minor
     - Not changed on this layout: electrical limits and skew pass. The gates
       should be held before the tree is built.
     - sign-off electrical, ``make clock-report``
   * - G3
     - The clock record gave four gates on each link clock; there are two on
       each link clock, two on the pixel clock and seven on the config clock.
     - minor
     - Corrected.
     - ``runs/cts.rst``
   * - G4
     - The pixel tree's budget had no line for the gate in front of 276
       pixel flops.
     - minor
     - Those flops are not on the longest branch (the capture flops are);
       the measured 3.006 ns in ``func`` and 3.262 ns in ``shift`` stand.
     - ``make clock-report``
   * - G5
     - On a link loss a status read can mix old, zero and unknown bits in
       one copy; older than the change.
     - minor
     - Fixed by the link-loss changes below (L1).
     - ``+test=link_status``, restart runs with the layout's delays

Review of the link-loss changes
-------------------------------

Commit e653006 took the reset off the FIFO storage and the links' held
status copies, and made the config side copy a snapshot only while it saw
the link out of reset. A fourth independent review worked it through the
RTL cycle by cycle against the specification and measured the interface's
bounds with random-phase benches of its own on the register file
and a latch model of the clock gate (no gate-level or metastability model).
The benches were scratch work and are not kept in the project. The findings
and what followed:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A loss reset the link's half of the snapshot handshake while the config
       half kept its state. After a short flag, or with ``cfg_clk`` stopping
       for standby just after a loss, the link loaded again without a real
       acknowledge, and a config copy could take a held copy that was
       changing, so a read mixed two snapshots. Older than the change.
     - major
     - The handshake is reset by ``rst_n`` alone (a reset synchronizer of its
       own on each link clock). The loss clears a valid flag that travels
       with the held copy, and the config side copies only a valid capture.
       The review's benches then gave no corrupt or torn copy in 2,000
       random losses a mode and in the directed cases.
     - those benches (not kept); ``+test=link_status``, restart runs with
       the layout's delays
   * - L2
     - A flag that falls and rises again before the link's first edge let the
       config copy a held copy that the first loss had corrupted.
     - minor
     - The valid flag covers it: it is set only by a capture.
     - as L1
   * - L3
     - The held gate's enable could glitch as the loss reset the request
       toggle in flight.
     - minor
     - The toggle is no longer reset by a loss.
     - as L1
   * - L4
     - The interface's bounds no longer held with the third request stage:
       ``LINK_x_CLEAR`` reads 0 from edge 12, a link's registers are fresh
       from edge 10 after a ``cfg_clk`` restart.
     - minor
     - The pixel snapshot keeps two stages; the interface gives the new link
       bounds, and ``+test=errors`` checks edge 12.
     - ``+test=errors``, ``+test=raster``
   * - L5
     - A flag pulse shorter than a pixel period can slip past the pixel side's
       synchronizer, which then reads words that the restarted link has not
       written.
     - major, older than the change
     - Release 1.0 asked the PHY for two pixel clocks of flag (hand-off notes,
       section Link clock loss and restart). Release 1.1 removes the limit:
       the flag is caught in capture flops that it sets asynchronously (rows
       M1 to M7 below).
     - ``+test=short_loss``, its runs on the routed netlist with delays, the
       netlist sweep of short flags
   * - L6
     - Comments and the units document still said every gate opens in reset.
     - minor
     - Corrected.
     -

Review of release 1.1
---------------------

Release 1.1 catches a loss flag of any width. An independent review worked
the change through the requirements, the specification and the interface
alone, cycle by cycle, with the kit's Liberty figures at ss for the cells on
the path. It reviewed the first version, in which one capture flop on the
rising pixel edge fed the loss synchronizer. The first two rows changed the
design.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A 0.4 ns flag that ends 0.05 ns before a pixel clock edge sets the
       capture flop, but the edge loads the flop's input, which its output
       has not yet reached, so the flop clears again and the pixel side never
       sees the loss. About 5% of flags of 0.34 to 1 ns are lost so. The
       link's write pointer resets anyway, and the read side then reads words
       written before the loss into a buffer that stays trusted.
     - serious
     - A second capture flop on the falling pixel edge, set by the same flag.
       A flag can end just before one edge only, and the other edge is half a
       clock away.
     - netlist sweep of short flags across one pixel clock at both corners;
       ``+test=short_loss`` on the routed netlist with delays
   * - M2
     - A 0.4 ns flag across a link clock edge releases the reset
       synchronizer's flops inside their removal window, so the second flop
       reloads 1 and the link domain gets a 0.4 ns runt reset. Parts of the
       domain, the FIFO's write pointer among them, may keep their state.
     - major
     - The capture flops also hold the link's reset synchronizer in reset
       until the pixel side has seen the loss, so the link domain always gets
       a whole reset.
     - netlist sweep of short flags across one link clock
   * - M3
     - A flag that rises while the synchronized loss of an earlier one is
       still high can merge with it and get one clock or none of its own.
     - minor
     - No change: the read side is still held over the second pointer reset
       and the buffer is still untrusted. The specification states the merge.
     - ``+test=short_loss`` (flags a few clocks apart)
   * - M4
     - A link reset shorter than one config clock can fall between two config
       edges, and the link's first load after it may take a held setting as it
       changes. (Corrected by row H1: the next transfer does not correct it,
       since no transfer may follow, and the counter clear is lost.)
     - serious (was minor)
     - Replaced by row H1's fix. The hold of M2 gave at least two pixel clocks
       and one link clock (38 ns), which did not protect the first load, and
       the short-flag sweep later measured 33.8 ns.
     - as row H1
   * - M5
     - The interface said ``STATUS`` bit 0 or 8 shows every loss, which a flag
       shorter than a snapshot round trip need not do.
     - minor
     - The interface row is limited to longer losses and points to the link's
       lock bits.
     - ``+test=link_status``
   * - M6
     - The Scan section allowed no flop outside the chains but early
       synchronizer stages.
     - minor
     - The capture flops are listed there as outside the chains.
     - scan shift simulation on the routed netlist
   * - M7
     - No written reason covered the capture flops' recovery and removal.
     - minor
     - The functional constraints give it beside the loss flags' bound.
     - sign-off ``exceptions``

The netlist sweep of short flags and the restart runs with delays, run on the
first layout of release 1.1, found three more cases (M8 to M10). The first
two changed the design and the ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M8
     - The flag reached the link's reset synchronizer and the capture flops'
       set gate by separate branches of its input path. At ss, flags of 0.6
       to 0.8 ns reset the link domain (runts of 0.7 to 0.96 ns among them)
       while the branch to the set gate filtered them, so the pixel side
       never saw the loss and link B's FIFO read words that had not been
       written since it.
     - serious
     - The link's reset synchronizer takes its reset from the capture flops
       alone (with ``rst_n``). A flag that resets the link domain has set a
       capture flop, and one that is filtered resets nothing.
     - netlist sweep of short flags at both corners; ``+test=short_loss`` on
       the routed netlist with delays
   * - M9
     - The set gate took the flag through the repair chain of the port's input
       buffer (stages of up to 0.54 ns at ss) and drove the set pins with a
       0.34 ns edge, for which their minimum pulse width is about 0.87 ns,
       above the specification's floor of 0.68 ns. Flags up to about 0.75 ns
       were filtered at ss.
     - major
     - The ECO gives each set gate a ``clkbuf_16`` beside the port's input
       buffer and drive 8; the repair cells left driving nothing go. A first
       try with a ``buf_8`` and drive 4 still left a 0.68 ns flag on link A
       0.15 ns narrower at the set pins, below their 0.56 ns minimum pulse
       width, which the restart run with delays of ``short_loss`` refused at
       ss. With the clock buffer's near-equal rise and fall the pulse loses
       0.06 ns (0.62 ns against 0.50 ns at ss on link A).
     - netlist sweep of short flags, which includes the floor and refuses a
       pulse-width violation at the set pins from the floor up;
       ``+test=short_loss`` on the routed netlist with delays
   * - M10
     - A link reset asserts at any point of the link cycle, so registers and
       clock gates of that link's clock that load from reset registers broke
       setup at the next link edge (unpacker, monitor, held status copy,
       settings and status clock gates). The benches' rule rejected every
       such check outside the synchronizers.
     - minor
     - No design change: what those registers take at that edge is reset,
       rewritten or marked invalid before use (specification, section
       Resets). The judges accept setup and hold at a register or clock gate
       of link x's clock within one link period of a rise of link x's flag,
       and nothing later.
     - the judges' rule and its fault case (``flag-sweep-fault``); pixel-side
       flops known and the FIFO read monitor in the runs with delays


Review of release 1.1.1
-----------------------

A review of release 1.1.1 read the requirements, the documents and all the
RTL. It found one serious fault, at the MSA registers, and four smaller
points. Release 1.2 fixes them as a functional ECO on the routed layout of
release 1.1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - ``stream_unpacker`` wrote each MSA field a byte at a time. With SS SS in
       slots 0 and 1, byte 3 sits in slot 1 of one link cycle and byte 4 in
       slot 0 of the next, so for one cycle ``msa_htotal`` held the new high
       byte with the old low byte, and ``LINK_x_MSA_V`` could pair a new
       Vtotal with the old Vheight. After a restart a read of
       ``LINK_A_MSA_H`` for a 2080 x 1920 source could return Htotal 0x0800
       and Hwidth 0x0700.
     - serious
     - The field bytes are staged, and all four fields load in the link cycle
       after Vheight's low byte (interface, section Registers). On release
       1.1.1's RTL the unit check finds 48 violations and ``+test=msa_read``
       37 torn reads of 50,690 (seed 1).
     - unit check ``stream_unpacker_msa_tb``; ``+test=msa_read`` in the
       sign-off benches and on the routed netlist with delays
   * - F2
     - ``VERSION`` read 1.0 on release 1.1, so software could not tell the
       releases apart.
     - minor
     - ``VERSION`` reads 0x00010002 at release 1.2; the interface lists what
       each release reads.
     - ``+test=msa_read`` and ``+test=registers`` read it
   * - F3
     - The interface bounded a ``LINK_x_CLEAR`` read at edge 12. At 81.0 MHz
       the fresh link snapshot lands at edge 7 exactly, and one metastable
       resolution on the last crossing gives edge 13.
     - minor
     - The interface states edge 13, the bound with one resolution cycle.
     - ``+test=errors`` (from edge 13)
   * - F4
     - The phase tracker loads ``gain_p`` and ``gain_i`` about 19 cycles
       apart, so a transfer that lands between the two loads gives one loop
       update with mixed gains.
     - minor
     - No design change: the interface says so, and that the next update uses
       both new gains.
     - none (a documented outcome)
   * - F5
     - ``FILL_x`` keeps, while its input is lost, the fill from before the
       loss, not the fill at the last output frame start, and one update can
       land mid-frame when the input returns.
     - minor
     - No design change: the interface says what the register reads while the
       input is lost and after it returns.
     - none (a documented outcome)

A review of the hand-off of release 1.2 read the constraints, the clocking,
the flow and the scan scripts. It found two serious faults and three minor
points. Release 2.0, a full-layer spin laid out by the tree's own flow, fixes
them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The clock report took skew as the latest late arrival less the
       earliest late arrival, so the 5% derates dropped out, while the
       targets hold with on-chip variation. Measured as late against early,
       release 1.2's ``pix`` skew is 0.668 ns in ``func``, over the 0.6 ns
       limit.
     - serious
     - Skew per domain and mode is the latest late arrival less the earliest
       early arrival, with the common path's pessimism removed for each pair,
       over every register and macro clock pin with its active edge
       (specification, section Clocks). The report prints the old measure
       beside it.
     - ``make clock-report`` and its fault case ``make clock-report-fault``
   * - G2
     - ``flow/scan_swap.tcl`` made the falling-edge loss capture flops scan
       flops, and the stitching walked through their clock inverter, so each
       landed between rising-edge flops of a pixel chain with no lock-up
       latch and the chain shifted one stage short. The floorplan check
       demanded a scan flop there, so CI passed the broken chain.
     - serious
     - The falling-edge flops become the library's falling-edge scan flop,
       and a lock-up latch, open while the clock is low, stands ahead of a
       falling-edge flop wherever its chain changes from rise to fall. No
       chain ends on one. The stage check refuses a chain without the latch.
     - ``make check-floorplan`` and ``make check-floorplan-lockup-fault``
       (CI); ``make scan-sim`` and ``make scan-sim-fault``
   * - G3
     - The Liberty check allowed 15 ps on the optimistic side; release 1.2's
       model was optimistic by up to 5.6 ps at ff (``pll_trim[5]`` output
       setup), and one SDC slack by 0.3 ps.
     - minor
     - The Liberty check refuses any figure optimistic by more than the
       rounding of its two slacks (0.1 ps), the SDC check any above sign-off's
       by more than the rounding of sign-off's figures. The views are mended
       where a figure fails, not the bound: each output is timed again at a
       top level's loads and each input check takes the block's own figure,
       in the session that writes the view.
     - ``make check-views`` and the fault cases of the view checks
   * - G4
     - At full positive trim the block asks for a 12.886 ns ``pix_clk``
       period, while the constraints and the hand-off SDC gave 12.987 ns.
     - minor
     - ``pix_clk`` is constrained at 12.886 ns, the fastest period the block
       can command, in the constraints and so in the hand-off SDC; the
       crossing bounds of ``pix_clk`` follow it. The specification and the
       integration notes say so.
     - sign-off timing and sdc; ``make check-views``
   * - G5
     - The SRAM read and the falling-edge flops get half a pixel clock,
       timed with an ideal 50% waveform, and the integration notes asked for
       an exact 50% duty cycle, which no PLL gives.
     - minor
     - Each clock may be high for 45% to 55% of its period, an assumption
       stated in the integration notes for its owner to confirm. A path from
       one edge to the other gets the missing 5% of the period as setup
       uncertainty, so it is timed at the worst end.
     - sign-off timing; the constraints' half-cycle uncertainties

A review of release 2.0 read the RTL of the link resets and the settings
transfer, and the judges of the netlist runs. It found one serious fault and
two minor ones. Release 2.1, a functional ECO on release 2.0's routed layout,
fixes them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The settings transfer keeps its held copy still during a link's first
       load after a reset only if the config side's two-flop synchronizer of
       the link reset has seen the reset in time, which needs a reset of
       about 64 ns. Short flags with the link clock running give link resets
       of 34 to 63 ns. A 1 ns flag gives a 40 ns reset, software writes the
       link's control (0x40) and counter clear (0x41), and the config edge
       that starts the transfer lands on the first load: the descramble
       enable is loaded as it changes, and the clear is taken without a
       pulse and lost. The sweep accepted data checks at that synchronizer's
       first stage and measured only the reset's length, and
       ``+test=short_loss`` wrote no link register.
     - serious
     - The link reset clears the synchronizer's first stage asynchronously,
       its second stage stays on the config reset, and every link reset is
       held until the synchronized loss falls (at least 51.0 ns). The
       specification's first-load rule and link reset rule, section Resets,
       give the derivation.
     - ``+test=short_flag_writes``; the unit checks of the settings transfer
       and of the link reset, each failing on release 2.0's RTL; the
       short-flag sweep on the routed netlist, asserting the rule at every
       first load
   * - H2
     - The SDC view check compared each path group's worst slack, which is a
       full-cycle path, so it would pass a hand-off SDC without the
       duty-cycle uncertainty on half-cycle paths.
     - minor
     - The check also compares half-cycle paths: an SRAM read and a
       falling-edge capture flop.
     - ``make check-views``; its fault case without the duty-cycle lines
   * - H3
     - The restart judge accepted data checks at the capture flops' lock-up
       latches at any time, where their only cause is a flag inside the
       latch's open phase.
     - minor
     - They are accepted only within one pixel clock after a flag's edge.
     - ``make restart-gatesim-fault``, with a check outside that window

Five faults of release 2.1 were found by driving the ports and checking the
results against the interface and the specification. Release 2.2, a new
layout by the full flow, fixes them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - A single BS or SR on one lane of a scrambled link (for example a
       data symbol in horizontal blanking replaced by K28.5) drops deskew
       lock, and the lanes realign on the next lines. The descramblers'
       LFSRs stood still while the deskew's output was not valid and missed
       an SR in that gap, yet scrambler sync stayed set, and the unpacker
       waited for the next SR, up to 512 lines, while every status bit read
       good. The input failed over or acquired for that time.
     - serious
     - The LFSRs advance every link cycle and are set only by an SR on all
       four lanes in one aligned symbol time. The deskew reads the lanes at
       the last alignment until a new one is loaded and drops scrambler
       sync only when the new alignment moves a lane. The unpacker keeps
       its lock through a gap that leaves the descramblers in step. Rows
       written after the input's link OK falls are shown as the fill colour
       until the reader loads a frame started after the fall, without a
       switch.
     - ``+test=line_errors`` (BS and SR in blanking, pixel data, fill and
       vertical blanking, all lanes, both inputs)
   * - J2
     - A read fault reached the video output one pixel clock after the
       faulted row's first pair, so one pair of older or newer buffer
       contents was shown before the fill colour.
     - serious
     - Eligibility takes no register stage of its own, so the fill colour
       starts with the faulted row's first pair.
     - ``+test=read_faults`` (rows not yet written and rows overwritten)
   * - J3
     - ``STATUS`` could show an input eligible with its link OK bit clear,
       since eligibility lagged its parts by one pixel clock.
     - minor
     - The same change as J2: a snapshot takes eligible with the parts it
       shows.
     - ``+test=status_consistency``
   * - J4
     - With ``H_ACTIVE`` above ``H_TOTAL`` the loop's nominal target was
       4,096 pixels too high, since the difference was taken unsigned.
       Acquisition took it signed.
     - minor
     - The difference is 13-bit signed into the phase tracker.
     - ``+test=loop_slew``
   * - J5
     - The unpacker's assertion that a completed group finds room in its
       elastic buffer, and the FIFO's assertion that nothing is written
       while it is full, fired on streams that the design handles by
       dropping data: a descramble enable toggled before an SR, or a source
       above the long-line limit.
     - minor
     - The unpacker's assertion checks only the buffer's count bound, and
       the FIFO has no write-side assertion.
     - ``+test=control_toggles``

Three faults of release 2.2 were found after its release run, by bench runs
and by a restart run on the routed netlist at ff. Release 2.3 mends them in a
new layout by the full flow.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - A BE in place of lane 0's VB-ID in an active line adds a frame start
       when Mvid[7:0] is odd: the unpacker kept waiting for the VB-ID and
       took Mvid[7:0] as it, so the line counted as vertical blanking and
       the next line's BE started a frame. FS, FE, SS and SE in place of the
       VB-ID left it pending in the same way.
     - minor
     - A control symbol other than BS or SR where the VB-ID belongs is
       dropped, and the line keeps the last line's VB-ID.
     - ``+test=vbid_missing``, ``+test=vbid_error``
   * - K2
     - As a link reset asserts, the crossing FIFO's write pointer bits reset
       a fraction of a nanosecond apart while the unpacker's ``pair_valid``
       is still high, so one storage entry's write enable pulses. At ff the
       pulse reached the data pin of ``u_fifo_b.storage[4][4]`` 10 ps before
       the next link edge, and that edge rewrote entry 4, which held a word
       written before the loss and not yet read. The read side, which may
       read such words for up to four pixel clocks after the flag, read the
       rewritten word 25 ns after the flag. The simulator reported no setup
       violation there.
     - serious
     - The storage address and ``full`` come from a copy of the pointer that
       clears only at a clock edge, and the write side's read-pointer
       synchronizer is on the block reset alone, so a write enable can only
       fall during the assertion, and only at an entry that the read side
       cannot read.
     - ``make fifo-reset-gates`` and its fault case,
       ``make restart-gatesim`` at ss and ff
   * - K3
     - J1's fix held only when the line that realigns the lanes after a lone
       BS or SR has its BS in the same symbol slot as the line that aligned
       them before. With lines of an odd number of symbol times the slot
       alternates, the new alignment read every lane one symbol later, and
       scrambler sync was dropped although the skew had not changed. The
       unpacker then waited for the next SR, up to 512 lines, and the input
       failed over or acquired.
     - serious
     - A new alignment with the same skew between the lanes as the last one
       keeps the last one, in whichever slot its markers fall.
     - ``+test=slot_realign``

One fault of release 2.3 was found after its release. Release 2.4 mends it
in a new layout by the full flow.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - K3's fix kept the last alignment but opened the valid window three
       cycles after the realignment, which suits only a newly loaded
       alignment. When every lane's kept delay was one symbol less than the
       new markers' (lanes aligned on a slot-1 line, realigned on a slot-0
       line), the realigning BS or SR left a word earlier, still marked not
       valid. Its line's VB-ID was lost, so after a lone BS or SR in line
       V_TOTAL - 2 the next BE was no frame start, the input fell out of its
       window and failed over.
     - serious
     - The valid window and the lock check open with the word that holds
       the marker under the alignment read, a cycle sooner in that case.
     - ``+test=realign_frame_start``, ``make unit-deskew`` and its fault
       case
