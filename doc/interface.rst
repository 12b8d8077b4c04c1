Dushanbe-DPRX interface
=======================

This is what the scaler sees at the ports and registers of ``dprx``. The
behaviour behind them (link format, fill, window, switching, acquisition and
loop) is in the specification (Dushanbe-DPRX specification), which this page
cites by section.

Ports
-----

Budgets are the external delays the constraints use. An input budget is the
latest arrival after the clock edge, and an output budget is the time the
receiver needs before the next edge, so ``video_*`` must settle within
12.987 - 6.5 = 6.49 ns of the edge. Minimum delays are 0 ns. Every port is
constrained with a ``sky130_fd_sc_hd__buf_4`` driver and a 20 fF load.

======================  =====  ===  ==============  ==========================  ====================
port                    width  dir  clock           edge                        budget
======================  =====  ===  ==============  ==========================  ====================
``link_a_clk``          1      in                   west, upper half            81.0 MHz clock
``link_a_symbols``      80     in   ``link_a_clk``  west, upper half            input 5.0 ns
``link_a_lock_lost``    1      in   none            west, upper half            asynchronous
``link_b_clk``          1      in                   west, lower half            81.0 MHz clock
``link_b_symbols``      80     in   ``link_b_clk``  west, lower half            input 5.0 ns
``link_b_lock_lost``    1      in   none            west, lower half            asynchronous
``pix_clk``             1      in                   north, above a row-A gap    77.0 MHz clock
``video_data``          48     out  ``pix_clk``     east, middle                output 6.5 ns
``video_hsync``         1      out  ``pix_clk``     east, middle                output 6.5 ns
``video_vsync``         1      out  ``pix_clk``     east, middle                output 6.5 ns
``video_de``            1      out  ``pix_clk``     east, middle                output 6.5 ns
``pll_trim``            24     out  ``pix_clk``     north                       output 5.8 ns
``cfg_clk``             1      in                   north                       27.0 MHz clock
``reg_req``             1      in   ``cfg_clk``     north                       input 13 ns
``reg_write``           1      in   ``cfg_clk``     north                       input 13 ns
``reg_addr``            8      in   ``cfg_clk``     north                       input 13 ns
``reg_wdata``           32     in   ``cfg_clk``     north                       input 13 ns
``reg_ack``             1      out  ``cfg_clk``     north                       output 13 ns
``reg_rdata``           32     out  ``cfg_clk``     north                       output 13 ns
``rst_n``               1      in   none            north                       asynchronous
``scan_clk``            1      in                   north, beside ``pix_clk``   25 MHz, shift only
``scan_en``             1      in   ``scan_clk``    south                       shift only
``test_mode``           1      in   static          south                       static
``scan_in``             8      in   ``scan_clk``    south                       shift only
``scan_out``            8      out  ``scan_clk``    south                       shift only
======================  =====  ===  ==============  ==========================  ====================

``test_mode`` and ``scan_en`` are 0 in functional use and 1 in scan shift.

Link inputs
-----------

Each link clock cycle carries one 80-bit word. Lane ``l`` occupies
``link_x_symbols[20l+19:20l]``, its earlier symbol (slot 0) in the low ten
bits, and bit 0 of a symbol is ``a``. The PHY delivers symbol-aligned words,
with any whole-symbol skew between lanes up to ``2 * DESKEW_DEPTH - 4``
symbols (28 at the depth of 16). The skew between lanes stays constant while
``link_x_lock_lost`` is low, and a PHY whose skew changes raises the flag. The
symbol stream itself is given in the specification, section Main link
format.

The PHY raises ``link_x_lock_lost`` at least four link cycles before its clock
stops, keeps it high while the clock is stopped and lowers it only once the
clock runs again at its frequency. The clock stops and restarts without a
pulse shorter than half its period. ``link_x_lock_lost`` may also rise and
fall while the clock keeps running or while it stands. While it is high,
and until the link leaves reset, the link's words are not used. Since
release 1.1 the link's reset comes from the loss capture flops, which clear
within one pixel clock of the flag's fall. Since release 2.1 it is held until
the synchronized loss has fallen too, two pixel clocks after the capture
flops clear, and the link leaves reset at the second link clock edge after
that. The first word used is the one sampled at about the fifth to the eighth
rising edge after the flag falls (the third to the fifth in releases 1.1 to
2.0, the third in release 1.0), and every link reset lasts at least 51.0 ns.

A flag of any width counts as a loss, down to the minimum pulse width of the
flops' reset pins in the kit's Liberty (0.68 ns at ss, 0.21 ns at ff). The
pixel side sees it within three pixel clocks of its rise and treats it
exactly as a long loss. A narrower flag either counts as a loss in full or
is filtered on the way in and resets nothing. The
specification's section Resets gives what the config side shows after a
short flag.

Video output
------------

All 51 video outputs come straight from flops on ``pix_clk``. A pair is shown
in every clock of the active area, so the port carries two pixels a clock.

==========================  ==============================================================
signal                      meaning
==========================  ==============================================================
``video_data[23:0]``        left (earlier) pixel of the pair, red in 23:16, blue in 7:0
``video_data[47:24]``       right pixel of the pair, in the same order
``video_de``                1 while a pair of the active area is shown
``video_hsync``             line sync, active level set by ``SYNC_POLARITY`` bit 0
``video_vsync``             frame sync, active level set by ``SYNC_POLARITY`` bit 1
==========================  ==============================================================

A line is ``H_TOTAL`` clocks, cycles 0 to ``H_TOTAL - 1``. A frame is
``V_TOTAL`` lines, lines 0 to ``V_TOTAL - 1``, and the raster registers count
horizontal positions in pairs. In lines 0 to ``V_ACTIVE - 1`` the cycles 0 to
``H_ACTIVE - 1`` are active, with ``video_de`` high. ``video_hsync`` is at its
active level in cycles ``H_SYNC_START`` to ``H_SYNC_END - 1`` of every line.
``video_vsync`` is at its active level for the whole of lines
``V_SYNC_START`` to ``V_SYNC_END - 1``, changing with cycle 0 of a line. A
polarity bit of 1 makes that sync active high. The output's frame start is
cycle 0 of line 0, the first cycle with ``video_de`` high. With the reset
values this is 1920 x 1200 at 60 Hz with reduced blanking, hsync active high
and vsync active low.

``video_data`` is 0 while ``video_de`` is low. While the block shows the fill
colour (acquiring, the active input not eligible, or the rest of a frame that
reached a row written after a line error, specification section Input health
and eligibility) both pixels of every active pair are ``FILL_COLOUR[23:0]``. Otherwise each active pair is the pair
at the same line and position of one frame of the active input. An output
frame shows the input frame whose frame start was written latest before the
output's frame start.

During acquisition line ``V_TOTAL - 1`` may be repeated up to ``V_TOTAL``
times in one frame, for ``H_TOTAL`` of at least 7. A repeated line is a copy
of that line, with its hsync pulse and its vsync level. No other frame is
longer or shorter than ``V_TOTAL`` lines, except that a new raster set takes
effect at a frame start.

The decision line is line ``V_TOTAL - 1`` and each repetition of it. The
block samples its selection inputs at the rising edge of ``pix_clk`` at which
the video port starts to present cycle 0 of the decision line, that is
``(V_TOTAL - 1) * H_TOTAL`` clocks after the frame start seen at the port. A
``link_x_lock_lost`` that rises at least four pixel clocks before that edge
makes the switch in the same blanking, and the other input's pixels are shown
from the next frame start. One that rises three clocks before may switch then
or at the next decision.

While the pixel domain is in reset every video output is 0. After it leaves
reset the syncs go to their inactive levels at the third rising edge of
``pix_clk`` after ``rst_n`` rises, and the first frame start reaches the port
at the eighth. ``video_de`` and ``video_data`` are 0 until then. The output
then shows the fill colour until it has acquired an input.

PLL trim
--------

``pll_trim`` is a 24-bit two's complement number from flops on ``pix_clk``.
Its reset value 0 asks for the PLL's centre frequency, and a larger value
asks for a higher pixel clock frequency. One LSB is 2^-30 of the nominal
frequency (0.93 ppb), and the value saturates at -2^23 and 2^23 - 1, about
+-0.78%. All 24 bits change on one edge, at most once a frame and within 64
pixel clocks of the output's frame start. A PLL that samples the word on
another clock must take two equal samples before using it.

Register port
-------------

The port is a request and acknowledge port on ``cfg_clk`` with word addresses.

#. A transfer is accepted on a rising edge of ``cfg_clk`` at which ``reg_req``
   is 1, ``reg_ack`` is 0 and the config domain is out of reset.
#. ``reg_ack`` is then 1 for exactly one cycle, from that edge. ``reg_rdata``
   is valid while ``reg_ack`` is 1 and is 0 at all other times and for writes.
#. The master holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` until it sees
   ``reg_ack`` and may present the next transfer in the cycle after.

A read returns the register's value at the accepting edge, which includes
every write accepted before. The shortest spacing is one transfer every two
cycles:

===================  =====  =====  =====  =====  =====
cycle (after edge)   0      1      2      3      4
===================  =====  =====  =====  =====  =====
``reg_req``          1      1      1      0      0
``reg_addr``         A1     A1/A2  A2     any    any
``reg_ack``          0      1      0      1      0
``reg_rdata``        0      D1     0      D2     0
===================  =====  =====  =====  =====  =====

Here the first transfer is accepted at edge 1 and the second, presented in
cycle 2 after the master saw the acknowledge, at edge 3.

Registers
---------

Addresses are word addresses. Unmapped addresses read 0 and ignore writes.
Writes to read-only registers are ignored. Bits not listed read 0 and ignore
writes, and signed fields are not sign-extended into them. A status register
reads 0 from reset until the first status snapshot arrives.

========  ===================  ====  ==========  ====================================================
address   name                 type  reset       fields
========  ===================  ====  ==========  ====================================================
0x00      ``ID``               RO    0x44505258  [31:0] ``DPRX`` in ASCII
0x01      ``VERSION``          RO    0x00020400  [31:16] major, [15:8] minor, [7:0] 0: 2.4
0x04      ``CONTROL``          RW    0x00000005  [0] automatic failover, [1] manual enable,
                                                 [2] loop enable, [3] manual select B
0x05      ``FILL_COLOUR``      RW    0x00000000  [23:0] RGB, red in 23:16
0x08      ``H_ACTIVE``         RW    960         [11:0] pairs, even
0x09      ``H_SYNC_START``     RW    984         [11:0] pairs
0x0A      ``H_SYNC_END``       RW    1000        [11:0] pairs
0x0B      ``H_TOTAL``          RW    1040        [11:0] pairs
0x0C      ``V_ACTIVE``         RW    1200        [11:0] lines
0x0D      ``V_SYNC_START``     RW    1203        [11:0] lines
0x0E      ``V_SYNC_END``       RW    1209        [11:0] lines
0x0F      ``V_TOTAL``          RW    1235        [11:0] lines
0x10      ``SYNC_POLARITY``    RW    0x00000001  [0] hsync active high, [1] vsync active high
0x11      ``RASTER_COMMIT``    RW1S  0           [0] write 1 to commit, reads 1 while pending
0x14      ``LOOP_GAIN_P``      RW    0x0100      [15:0] unsigned
0x15      ``LOOP_GAIN_I``      RW    0x0010      [15:0] unsigned
0x16      ``LOOP_SLEW``        RW    16          [11:0] pixels a frame
0x18      ``PLL_TRIM``         RO    0           [23:0] current ``pll_trim``
0x20      ``STATUS``           RO    0           [0] A lost, [1] A link OK, [2] A trusted,
                                                 [3] A in window, [4] A eligible,
                                                 [8] to [12] the same for B,
                                                 [16] active input is B, [17] showing fill,
                                                 [18] acquiring
0x21      ``FILL_A``           RO    0           [15:0] signed fill at the last output frame start
                                                 (see below while the input is lost)
0x22      ``FILL_B``           RO    0           [15:0] as ``FILL_A``, for input B
0x23      ``FRAME_COUNT``      RO    0           [15:0] output frame starts, wrapping
0x24      ``SWITCH_COUNT``     RO    0           [15:0] switches, wrapping
0x40      ``LINK_A_CONTROL``   RW    0x00000001  [0] descramble enable
0x41      ``LINK_A_CLEAR``     W1P   0           [0] write 1 to clear link A's error counters
0x42      ``LINK_A_STATUS``    RO    0           [3:0] lane symbol lock, [4] deskew lock,
                                                 [5] scrambler sync, [6] video present
0x44-47   ``LINK_A_CODE_ERR``  RO    0           [15:0] code errors of lane 0 to 3, saturating
0x48-4B   ``LINK_A_DISP_ERR``  RO    0           [15:0] disparity errors of lane 0 to 3, saturating
0x4C      ``LINK_A_MSA_H``     RO    0           [31:16] Htotal, [15:0] Hwidth of the last whole MSA
0x4D      ``LINK_A_MSA_V``     RO    0           [31:16] Vtotal, [15:0] Vheight of the last whole MSA
0x4E      ``LINK_A_FRAMES``    RO    0           [15:0] input frame starts seen, wrapping
0x60      ``LINK_B_CONTROL``   RW    0x00000001  as ``LINK_A_CONTROL``, for link B
0x61      ``LINK_B_CLEAR``     W1P   0           as ``LINK_A_CLEAR``
0x62      ``LINK_B_STATUS``    RO    0           as ``LINK_A_STATUS``
0x64-67   ``LINK_B_CODE_ERR``  RO    0           as ``LINK_A_CODE_ERR``
0x68-6B   ``LINK_B_DISP_ERR``  RO    0           as ``LINK_A_DISP_ERR``
0x6C      ``LINK_B_MSA_H``     RO    0           as ``LINK_A_MSA_H``
0x6D      ``LINK_B_MSA_V``     RO    0           as ``LINK_A_MSA_V``
0x6E      ``LINK_B_FRAMES``    RO    0           as ``LINK_A_FRAMES``
========  ===================  ====  ==========  ====================================================

RW1S
   Writing 1 sets the bit and starts a commit. Writing 0 has no effect. The
   bit reads 1 until the pixel side reports the raster set loaded.

W1P
   Writing 1 gives one counter clear in the link domain. The bit reads 0.

``VERSION`` reads 0x00010000 at releases 1.0, 1.1 and 1.1.1, 0x00010002 at
release 1.2, 0x00020000 at release 2.0, 0x00020100 at release 2.1, 0x00020200
at release 2.2, 0x00020300 at release 2.3 and 0x00020400 at release 2.4. Up
to release 2.0 bits [15:0] held the minor number; since 2.1 the minor number is
in bits [15:8].

The four MSA fields of a link load together, in the link cycle after the one
that carries the MSA's last field byte (Vheight's low byte), and an MSA that
ends before Vheight's low byte loads nothing. So ``LINK_x_MSA_H`` and
``LINK_x_MSA_V`` each hold the fields of one whole MSA, and the two registers
hold the same MSA except across a snapshot that falls between their reads.
Up to release 1.1.1 each field loaded a byte at a time, and a read could for
one link cycle pair a new high byte with an old low byte.

``LINK_x_FRAMES`` counts the frame starts that the source sent and the link
decoded. A line error on a link can cost it the frame start of the frame in
progress, but never adds one, and a single BS or SR on one lane leaves
scrambler sync (``LINK_x_STATUS`` bit 5) set once the lanes realign
(specification, sections Main link format and Deskew lock).

While an input is lost (``STATUS`` bit 0 or 8), ``FILL_x`` keeps the fill
sampled at the last output frame start before the loss. When the input
returns, the first new value can arrive in mid-frame, at the first status
snapshot after the restart, and from the next output frame start on the
register again holds the fill at that frame start.

``CONTROL``, ``FILL_COLOUR``, the raster set, ``SYNC_POLARITY`` and the loop
settings travel to the pixel domain, and ``LINK_x_CONTROL`` and the clears to
their link, by the settings transfer of the specification (section Settings
and status). A value takes effect a few cycles of both clocks after its write:
the fill colour at once, the selection bits at the next decision, the loop
settings at the next loop update, and the raster set only at the frame start
after a commit. The loop takes ``LOOP_GAIN_P`` and ``LOOP_GAIN_I`` at two
points of its update, about 19 pixel clocks apart, so a transfer of new gains
that lands between them gives one update with the new integral gain and the
old proportional gain. The next update uses both new gains. ``STATUS``, the fills, ``PLL_TRIM``, the counts and the link
registers are copies that the status snapshots refresh continuously while both
clocks run. A link register keeps its last value while that link's clock is
stopped, and ``STATUS`` bit 0 or 8 shows the loss.

Where requests meet
-------------------

This section gives the outcome wherever two requests can meet on one
register, setting or port, or says that the order is free. The register
port serves one transfer at a time, and everything behind it crosses into
the other domains by the settings transfers and status snapshots of the
specification (section Settings and status). Most cases are therefore about
what a read returns while a crossing is under way, and about what happens
when a reset or a stopped clock meets a crossing. Edges are rising edges of
``cfg_clk``, counted from 1 at the first edge after the event named. The
last column names the testbench run (``+test=NAME``) that checks the
outcome.

Register port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - case
     - outcome
     - checked by
   * - A write and a status read in the same cycle
     - Cannot happen. The port accepts at most one transfer at an edge, and
       at most one every second cycle, so a write and a read are always
       ordered. A read accepted after a write to a read-write register
       returns the written value. A status register shows the write's effect
       only after the setting has crossed, acted and come back in a snapshot
       (see Status below).
     - ``+test=registers``, ``+test=errors``
   * - ``reg_req`` while the config domain is in reset
     - Ignored. No ``reg_ack`` is given, also at the two edges after
       ``rst_n`` rises that release the reset synchronizer.
     - ``+test=resets``
   * - ``rst_n`` asserted while ``reg_ack`` is 1
     - ``reg_ack`` falls at once and every register returns to its reset
       value, so whether the acknowledged write landed does not matter.
     - ``+test=resets``
   * - A request in the first cycle after ``rst_n``
     - Accepted at edge 3 after ``rst_n`` rises, the first at which the
       config domain acts. A request held through the reset is accepted
       there.
     - ``+test=resets``
   * - A request in the first cycle after a link's reset ends
     - Accepted as at any other time, because a link's reset does not reach
       the config domain. A write to that link's settings is under Settings.
     - ``+test=resets``
   * - ``cfg_clk`` stops while a request waits for its accepting edge
     - Nothing happens while the clock stands. Edge 1 after the restart
       accepts the request.
     - ``+test=raster``
   * - ``cfg_clk`` stops while ``reg_ack`` is 1
     - ``reg_ack`` and ``reg_rdata`` hold until edge 1 after the restart,
       where ``reg_ack`` falls. A written register already holds its new
       value, and its settings transfer starts at that edge.
     - ``+test=raster``

Settings
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - case
     - outcome
     - checked by
   * - Two writes to one setting faster than its transfer completes
     - Each write lands in the register and reads back at once. A transfer
       carries the registers as they are when it starts, so the domain may
       never see an intermediate value, and it always ends on the last
       write. For example, three ``FILL_COLOUR`` writes two cycles apart in
       vertical blanking leave only the third colour in the next frame.
     - ``+test=raster``
   * - ``LINK_x_CLEAR`` written twice before its transfer starts
     - The clears merge into one counter clear.
     - none (the counts read 0 either way)
   * - A write to a link setting while that link is in reset, with its
       clock stopped or running
     - The write lands and reads back at once. No transfer starts while the
       config side sees the link in reset. The link loads the held copy,
       which is the last value transferred, in its first cycle out of
       reset, and the waiting transfer brings the new value once the config
       side sees the link running. A ``LINK_x_CLEAR`` written then gives
       one counter clear after the restart, and the counters read 0 either
       way.
     - ``+test=switch``, ``+test=resets``
   * - A write to a link setting in the first cycles after that link's reset
       ends
     - The same as above. Up to three edges after the link leaves reset the
       config side still sees it in reset, so the link runs on the held copy
       for a few cycles and then on the written value.
     - ``+test=resets``
   * - A settings transfer in flight when the link's reset asserts and its
       clock stops
     - It completes after the restart. The link loads the held copy in its
       first cycle out of reset and acknowledges, so it runs on the
       programmed values, also after an even number of transfers.
     - ``+test=resets``
   * - A write to a pixel setting while the pixel domain is in reset
     - Cannot happen. Only ``rst_n`` resets the pixel domain, and it holds
       the register port in reset too. The pixel domain leaves reset at
       least one config cycle before the port accepts its first request.
     - ``+test=resets``
   * - ``cfg_clk`` stops with a settings transfer in flight
     - The receiving domain completes the transfer and applies the value
       while the clock stands. The config side sees the acknowledge after
       the restart, and no further transfer starts before it.
     - ``+test=raster``
   * - Raster registers written after a commit, before ``RASTER_COMMIT``
       reads 0
     - Order free. The write may or may not join the loaded set. Software
       waits for 0 before it writes the next set.
     - none (order free)
   * - ``RASTER_COMMIT`` written while a commit is pending
     - The commits merge into one load, and ``RASTER_COMMIT`` reads 0 once
       that load is reported. This includes a commit written at the edge at
       which the report arrives.
     - ``+test=raster`` (not at the report's edge)
   * - A commit against the output frame start
     - A commit that reaches the pixel domain in the frame-start cycle is
       applied at the following frame start. One that arrives a cycle or
       more earlier is applied at that frame start.
     - unit testbench of the timing generator
   * - Manual select against a failover in the same frame
     - The manual select is honoured only if its input is eligible at the
       decision. Otherwise the failover rule applies.
     - ``+test=switch``, ``+test=window``
   * - ``CONTROL`` written as a decision is taken
     - Order free. The decision uses the old or the new bits, and the next
       decision uses the new ones.
     - ``+test=switch`` (the next decision)
   * - A loss raised three pixel clocks before the decision sample
     - Order free. The switch is made at that decision or the next.
     - ``+test=switch`` (reported, not judged)

Status
~~~~~~

A status register reads the config side's copy of the latest snapshot,
which can be one snapshot round trip old. The bounds below follow from the
handshake. A toggle needs up to three edges to pass the config side's
synchronizer and be copied, four for a link's snapshot, whose synchronizer
has a third stage (specification, section Resets), and the source takes its
next snapshot within three of its own clock cycles of the acknowledge.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - case
     - outcome
     - checked by
   * - A read of a status register while its snapshot is refreshed
     - The old or the new value, never a mix, because the copy takes all
       bits of a snapshot at one edge. For example, every read of
       ``PLL_TRIM`` equals ``pll_trim`` before or after its last step.
     - ``+test=raster``
   * - A read of a status register after a write that changes it
     - The old value until the effect has come back. For ``LINK_x_CLEAR``
       with both clocks running and no other transfer to that link under
       way, every read accepted from edge 13 after the edge that accepted
       the clear returns 0 for the counters. Earlier reads return the old
       counts or 0. At 81.0 MHz the fresh link snapshot can land at edge 7
       exactly, and one metastable resolution on the last crossing then
       moves it to edge 13; without one it is edge 12.
     - ``+test=errors``
   * - ``cfg_clk`` stops and restarts
     - The copies keep their values while the clock stands. Reads accepted
       at edges 1 to 7 after the restart may return the state at the stop,
       and reads from edge 8 on return a snapshot taken after the restart
       (from edge 10 for a link's registers).
     - ``+test=raster``
   * - A read of a link's registers while that link is in reset
     - The last values before the loss, until snapshots run again after the
       restart. ``STATUS`` bit 0 or 8 shows a loss that lasts longer than a
       pixel status snapshot round trip (about 12 pixel clocks). After a
       shorter flag the first link snapshot after the restart shows the lock
       bits low.
     - ``+test=link_status``
   * - ``LINK_x_CLEAR`` against an error in the same link cycle
     - The count ends at 1.
     - unit testbench of the link receiver

``+test=link_status`` runs as a bench of its own in sign-off, because the
sign-off bench holds twelve runs, its limit.
