Design review
=============

The architecture plan (Dushanbe-DPRX architecture) was reviewed before any
design work by reviewers who had no part in it and had only the requirements
and the plan. They worked concrete cases through it and reported only faults
they could show. Rows R1 to R14 are that review and rows S1 to S3 a second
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
   * - Transfer units with more than 48 data symbols deliver more than one
       pair a link cycle, which the FIFO cannot take over a long line.
     - minor
     - The block sustains ``V`` up to 48, and the specification states how far
       the elastic buffer carries larger ``V``.
     - model case ``unscrambled`` (``V`` = 62)
   * - The load of the held settings after a link reset could sample the held
       copy while a transfer changes it.
     - minor
     - The config side starts no transfer to a domain it sees in reset.
     - ``+test=resets``

Changes to the architecture after the first layout
--------------------------------------------------

Two changes to the plan came from synthesis and placement. Neither has had an
independent review yet, so both stay open for one.

.. list-table::
   :header-rows: 1
   :widths: 38 8 35 19

   * - case
     - severity
     - change
     - covered by
   * - No deskew depth from 6 to 16 reaches the planned 36,000 cells. The
       first synthesis counted 28,402 at depth 8 and 30,770 at depth 16.
     - minor
     - ``DESKEW_DEPTH`` is 16, the nearest, and the planned size is corrected
       to about 31,000 cells. Nothing is padded.
     - first synthesis cell count, ``runs/placement.rst``
   * - The register file held in the north channel stretched its settings
       wires to both link regions: 22% more wire length, about 30 times the
       overflow and a recovery miss of 4.67 ns on link A's reset tree.
     - serious
     - The register file is placed in the central channel. Its port pins
       stay on the north edge.
     - placement run record ``runs/placement.rst``, placed timing
