Dushanbe-DPRX specification
===========================

Dushanbe-DPRX is a two-input DisplayPort sink for a display scaler that must
fail over between two genlocked sources without losing sync. Each input is a
four-lane main link at 1.62 Gb/s per lane, delivered by an external PHY as
20-bit raw symbol words on that PHY's own 81.0 MHz clock. Both inputs are
decoded all the time and written into their own line buffers. The output
raster is regenerated from a pixel PLL at 77.0 MHz, two pixels per clock, and
reads the active input's buffer. The standby input's buffer is kept aligned to
the same raster, so a switch made in vertical blanking shows no break in sync
or in the picture. A phase loop trims the PLL so that the active input stays
at half fill.

The block is built flat as one level, top module ``dprx``, in sky130hd. It is
about 29,000 standard cells at synthesis (31,000 before the register file gated
its held copies) and six ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Its
ports and registers are specified in the interface specification
(Dushanbe-DPRX interface), and the ports between its units in the unit
interfaces (Unit interfaces). This document settles the open cases of the
architecture plan (Dushanbe-DPRX architecture) and of its design review, which
are kept in the design review table (Design review).

Rates and margins
-----------------

The design point is 1920 x 1200 at 60 Hz with reduced blanking, a pixel
clock of 154 MHz (2,080 x 1,235 x 60 = 154.1 MHz). The output side runs at
half that rate, 77.0 MHz, with two pixels a clock, so it must show exactly
two pixels in every clock of the active area.

==================================  ========================================
quantity                            value
==================================  ========================================
link capacity a lane                1.62 Gb/s, 162 Mbyte/s after 8b/10b
link capacity an input              4 x 162 = 648 Mbyte/s = 216 Mpixel/s
needed                              154 Mpixel/s = 77 Mpair/s
data symbols in a transfer unit     154 / 216 = 0.713 of 64 = 45.6
slowest link clock                  81.0 MHz less 0.5% down-spread = 80.6 MHz
pairs a link cycle, active line     77 / 80.6 = 0.955
surplus the FIFO holds over a line  about 9 pairs, 1% of a 960-pair line
==================================  ========================================

A link cycle carries two symbols on each of four lanes, eight bytes, so a
transfer unit with ``V`` data symbols delivers ``8V/64`` bytes, ``V/48``
pixel pairs, a cycle on average. The crossing FIFO is written at up to one
pair a link cycle and read at one pair a pixel clock, so over an active line
it holds the pairs that the input delivers ahead of the pixel clock. The
pointer synchronizers' delay and the burst within a transfer unit keep about
7 of its 16 entries, which leaves room for a surplus of about 9 pairs. The
input's pair rate during active data, ``V/48`` of the link clock, may
therefore exceed the pixel clock by about ``9/N`` on a line of ``N`` pairs,
1% on a line of 960 pairs. For example, ``V`` = 46 at 81.0 MHz is 0.8% above
a 77.0 MHz pixel clock, a surplus of 7.7 pairs. Beyond the limit the FIFO
drops pairs. A source locked to the output at the design point sends ``V`` of
about 45.6 on average, which delivers the pixel rate and stays well inside
the limit.

Within one transfer unit the data arrive in a burst of ``V/2`` cycles at 4/3
of a pair a cycle, so the unpacker's 16-pair elastic buffer gains ``V/6``
pairs during the burst (8 at ``V`` = 48) and drains them in the fill that
follows. The format allows ``V`` up to 62. Above 48 every transfer unit leaves
``2V/3 - 32`` pairs in the buffer, so such a line may hold only as much data
as the buffer absorbs (at ``V`` = 62, one full transfer unit and a part of the
next).

Clocks and modes
----------------

=======  ==============  ===================  =========  =================  ================
clock    port            frequency            period     setup uncertainty  hold uncertainty
=======  ==============  ===================  =========  =================  ================
link A   ``link_a_clk``  81.0 MHz, 0.5% down  12.345 ns  0.371 ns           0.05 ns
link B   ``link_b_clk``  81.0 MHz, 0.5% down  12.345 ns  0.371 ns           0.05 ns
pixel    ``pix_clk``     77.0 MHz, +-0.78%    12.886 ns  0.390 ns           0.05 ns
config   ``cfg_clk``     27.0 MHz             37.037 ns  1.112 ns           0.05 ns
scan     ``scan_clk``    25.0 MHz             40.000 ns  1.200 ns           0.05 ns
=======  ==============  ===================  =========  =================  ================

The link clocks come from the PHYs and the pixel clock from the pixel PLL.
The pixel clock's centre is 77.0 MHz (12.987 ns). At full positive trim the
block asks the PLL for 0.78% more, a period of 12.886 ns, and the block is
timed there, the fastest period it can command.

Each clock may be high for 45% to 55% of its period. This is an assumption
for each clock's owner to confirm (integration notes, section Clocks). A path
from one edge of a clock to the other (an SRAM read, a falling-edge capture
flop, a lock-up latch) then has 45% of the period at worst, and the
constraints add the missing 5% of the period to its setup uncertainty.

The four functional clocks are mutually asynchronous. Down-spread only lowers
the link frequency, so the 81.0 MHz period is the one we close. Setup
uncertainty is 3% of each period. Each domain's root is a ``clock_mux``
wrapper that selects ``scan_clk`` when ``test_mode`` is high.

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0 and only
the four functional clocks exist. In ``shift``, both are 1 and ``scan_clk``
reaches every register through the muxes. Capture is not a mode of this block.

Each link clock stops when its PHY loses lock and restarts glitch-free at any
time. The PHY raises ``link_x_lock_lost`` at least four link cycles before the
clock stops. The config clock may stop in standby, which freezes register
access and the status copies but nothing else. The pixel clock never stops
while the block is powered.

Resets
------

====================  ============  =========================================  ========
reset                 assertion     release                                    domains
====================  ============  =========================================  ========
``rst_n``             asynchronous  two flops in each domain's ``reset_sync``  all four
``link_a_lock_lost``  asynchronous  two flops on the restarted ``link_a_clk``  link A
``link_b_lock_lost``  asynchronous  two flops on the restarted ``link_b_clk``  link B
====================  ============  =========================================  ========

``rst_n`` is active low and the two losses are active high. ``rst_n`` resets
every domain to the reset values of the registers and of all state. A link's
loss of lock resets that link's domain alone. The pixel and
config domains have no reset of their own. A domain leaves reset at the
second rising edge of its clock after its reset input goes inactive, and its
logic acts from the edge after that. In ``test_mode`` the raw resets are gated
off at the input of every ``reset_sync`` and its output is held inactive.

Block reset
   Every register returns to its reset value, the raster to the full-size
   default, ``pll_trim`` to 0 (the PLL's centre) and the loop's integral to 0.
   Both line buffers are untrusted and their counts are 0. After release the
   output starts a frame at once and shows the fill colour while it acquires
   an input.

Loss of lock on link x
   The whole write side of that input is reset: decoder, deskew, descrambler,
   unpacker, monitor with its counters and status, the FIFO's write pointer
   and its Gray copy, and the link-side copies of the settings. Two sets of
   registers have no reset, because the pixel or config side may still be
   sampling them when the loss asserts: the FIFO's storage and the held copy
   of the link's status snapshot. The FIFO's write pointer clears bit by bit
   as the reset asserts, so the storage address and the full flag come from
   a copy of the pointer that clears only at a link clock edge, and the write
   side's read-pointer synchronizer is reset by ``rst_n`` alone. As the reset
   asserts, only the unpacker's ``pair_valid`` can change between link clock
   edges, and it can only fall. A word that the FIFO writes in the cycle the
   loss asserts may therefore be corrupt, but it lies at the copy's entry,
   beyond the published write pointer, and is never read. The link's half of the status snapshot's
   handshake (its request toggle and acknowledge synchronizer) is reset by
   ``rst_n`` alone, through a reset synchronizer of its own on the link
   clock, so a loss never leaves the two halves of the handshake out of step.
   The pixel side does not use this reset. The flag sets two capture flops
   (``loss_capture``) asynchronously, one on each edge of the pixel clock,
   and a two-flop synchronizer (``u_loss_sync_x``) takes the loss from
   either. Each capture flop clears at the first edge of its own at which the
   synchronized loss is high and the flag is low. Two edges are needed
   because a flag that ends just before an edge can leave that edge's flop
   clear: the flop loads its input before its own output has risen. The
   opposite edge is half a clock away, so its flop keeps the flag. A flag of
   any width, with the link clock running or stopped, therefore reaches the
   pixel side within three pixel clocks of its rise, and the synchronized
   loss stays high for at least two pixel clocks. After a long flag it falls
   about three pixel clocks after the flag falls. A flag that rises while the
   synchronized loss of an earlier one is still high may merge with it and
   add one clock or none. That is safe, because the read side is still held
   when the second pointer reset arrives and the buffer is still untrusted.

   The link's reset synchronizer takes its reset from the capture flops
   (and ``rst_n``), not from the flag itself. A flag therefore resets the
   link domain only through a capture flop that the pixel side samples, and
   a flag that the input path filters before the capture flops leaves both
   domains untouched. Were the flag to reach the synchronizer by a path of
   its own, a flag near the narrowest could reset the link domain, or give
   it a runt reset that leaves the FIFO's write pointer unreset, while
   neither capture flop kept it. The link domain stays in reset until the
   synchronized loss has fallen again (its reset input is ``held | lost``,
   with ``rst_n``), and leaves it at the second link clock edge after that.
   Its reset asserts through the set gate and the capture flop rather than
   straight from the flag. That reset, and the synchronized loss that holds
   it, are crossings from the pixel clock into the link clock, and the
   functional constraints bound them to one link period, as every crossing
   between the two.

   Link reset rule. Every link reset lasts at least three pixel clocks and
   one link clock, 3 x 12.886 + 12.345 = 51.0 ns at the shortest periods,
   whatever the flag's width from the floor up and whatever the capture
   flops do. Derivation: the reset input falls when a capture flop sets, at
   least a setup time before the pixel edge P1 at which the loss
   synchronizer's first stage takes the flag. The synchronized loss rises at
   P2. The falling-edge capture flop clears at P2.5 at the earliest, and the
   rising-edge one at P3, so the first stage takes the cleared flag at P3 at
   the earliest and the synchronized loss falls at P4. The reset input is
   therefore low for at least three pixel clocks, and the reset synchronizer
   releases at the second link edge after it rises, at least one link clock
   later. A flag that the rising-edge flop loses (its own output has not
   risen when it loads its input) ends the capture at P2.5 rather than P3,
   which no longer shortens the reset, since the synchronized loss still
   holds it. Releases up to 2.0 took the reset from the capture flops alone,
   whose shortest reset was 1.5 pixel clocks and one link clock (33.8 ns was
   measured at ss), shorter than one config clock.

   While the synchronized loss is high it holds the FIFO's read pointer and
   the read side's pointer synchronizer at 0, issues no FIFO read, marks the
   input lost and treats its buffer as untrusted until the next frame start
   written from that input. The FIFO's write-pointer
   synchronizer has three stages, one more than the loss synchronizer, so the
   loss is seen before the pointer's clear. Both pointers restart from 0, so
   an entry that was never written is never read. The config side keeps the
   link's last status snapshot until snapshots run again. The loss clears
   the snapshot's valid flag and stops its captures until the reset ends. The
   config side takes the valid flag through a two-stage synchronizer and the
   toggle through a three-stage one, so a held copy captured as the loss
   asserted is acknowledged without a copy, and the first capture after the
   restart replaces it.

   A short flag (down to the minimum pulse width of the flops' set and
   reset pins in the kit's Liberty) therefore acts on the pixel side exactly
   as a long one. That floor is the largest such width over the netlists'
   flop types at the table's fastest edge: 0.680 ns at ss (``RESET_B`` of
   ``dfrtp_4`` in ``ss_100C_1v60``) and 0.212 ns at ff. The flag reaches the
   capture flops' set pins through the port's input buffer, which is a
   ``clkbuf_16``, whose rise and fall delays are near equal, and a drive-8
   set gate beside the flops. At ss a flag at the floor reaches the set pins
   0.01 ns narrower on link A (as wide on link B), with an edge of about
   0.07 ns, for which the falling-edge flop's set pin (``sdfbbn_1``) needs
   0.64 ns and the rising-edge flops' (``sdfstp``) 0.47 ns; at ff it
   reaches them at 0.23 ns against 0.18 ns. A narrower flag may be
   filtered on that path; it then resets neither domain. With the link clock running, the link's write side leaves
   reset two link clocks after the capture flops clear and may write a few
   words while the pixel side still holds its read pointer at 0. Those words are read in order once
   the synchronized loss falls, and no word written before the loss is read
   after it.

   What the config side shows for a short flag follows from the same resets.
   The link's status snapshot loses its valid flag, so reads return the last
   snapshot from before the flag until the first capture after the link
   leaves reset (a few link clocks with the clock running). That capture
   shows the link's counters at 0 and its lock and video bits low until the
   link has acquired its input again. ``STATUS`` bit 0 or 8 copies the
   synchronized loss only when a pixel status snapshot is taken while it is
   high, so a flag shorter than one snapshot round trip (about 12 pixel
   clocks) may not show there. The link's lock bits do show it.

   In ``test_mode`` the flag is gated off at the capture flops, which then
   only clear, and the link's reset synchronizer ignores its reset input as
   before. The capture flops are on the pixel scan chain (section Scan), and
   they have no reset of their own. While the pixel domain is in reset the synchronizer holds
   the loss high, so the capture flops are cleared at the first pixel clock
   of any reset.

After a link reset the link side loads the held settings once, whatever the
value of the request toggle, and returns that toggle as its acknowledge. An
even number of earlier transfers therefore cannot leave the link on its reset
defaults while the registers read back programmed values. The section Settings
and status describes the handshake.

First-load rule. The config side's held copy of a link's settings (request
toggle, data and event toggle) does not change from 13.0 ns before that link's
first load after a reset (the first link edge after the reset releases) until
1.0 ns after it: 13.0 ns is the functional constraints' 12.345 ns bound on a
crossing from the config clock into a link clock, with an allowance for the
two trees' insertion delays, and 1.0 ns covers hold. The guard is the config
side's two-flop synchronizer of the link reset (``u_destination_reset_sync``
in each link's ``settings_transfer``). The link reset clears its first stage
asynchronously; its second stage is on the config reset alone, so a transfer
starts only on registers of the config clock. Derivation, with the link reset
asserting at time A and releasing at the link edge E0, and the first load at
E1 = E0 + one link clock:

* Last change before the first load: the first stage clears by A + d, where d
  is the reset's way from the link's reset synchronizer to that flop. The
  second stage takes the clear at the first config edge at least its setup
  time later, so the last start leaves at a config edge no later than
  A + d + t_su + 37.037 ns. The margin to the rule's 13.0 ns is at least
  51.0 + 12.345 - 37.037 - 13.0 - (d + t_su) = 13.3 ns - (d + t_su).
  The layout's d + t_su is below 3 ns at ss (see the netlist sweep's
  figures in the integration notes), so the margin is above 10 ns at ss and
  larger at ff, where the delays are shorter.
* First change after the first load: the first stage leaves its clear when
  the link reset releases, at E0 + d, and may take a 1 at the next config
  edge. The second stage takes it one config clock later and the first start
  leaves at the edge after that, so no change comes before
  E0 + 2 x 37.037 ns - t_rec, more than 60 ns after the first load.
* The guard rests on the link reset's width, not on what the config side
  samples, so it holds at any phase of the pixel, link and config clocks.
  Without the rule's 51.0 ns the config period would have to be shorter than
  the reset by 13.0 ns less a link clock. A plain synchronizer, as in
  releases up to 2.0, needed a reset of about 64 ns.
* The config clock stopped (standby): the first stage is cleared whatever
  the config clock does, and the first config edge after the restart moves
  the clear into the second stage, so no transfer that becomes ready after
  the restart can start until two config edges after the link has left
  reset. A transfer that is already ready to start at the last config edge
  before the stop (its write made at that edge, or its wait for an
  acknowledge ended there) leaves at the first edge after the restart, and
  that edge can meet a first load of a link that restarted during the stop.
  A top level therefore stops ``cfg_clk`` no sooner than eight config clocks
  after the last register write (section Config clock in standby of the
  integration notes), by when every transfer has either started or waits for
  a link that is in reset.

No port accepts a transfer while the logic behind it is in reset. The
register port gives no ``reg_ack`` while the config domain is in reset and
ignores ``reg_req`` then. A link's symbol words are not used while its domain
is in reset. While the pixel domain is in reset all video outputs are 0 and
``pll_trim`` is 0. A request held on the register port when the config domain
leaves reset is accepted at the first edge at which that domain acts.

Units and pipeline
------------------

One module per file. Wrappers hold every cell-level element: ``sram_512x32``
(the macro), ``clock_gate`` (``sky130_fd_sc_hd__sdlclkp``), ``clock_mux``,
``sync_cell`` (a synchronizer of two or more flops), ``sync_cell_clear`` (a
two-flop synchronizer whose first stage has a clear of its own), ``loss_capture`` (the
flop that holds a loss flag for the pixel side) and ``reset_sync``. Their
ports and instance names are fixed in the unit interfaces.

====================  ======  =============  ===============================================  ======
unit                  copies  domain         function                                         cells
====================  ======  =============  ===============================================  ======
``link_rx``           2       link           input register, then the units below
``symbol_decoder``    4+4     link           8b/10b decode of two symbols a lane a cycle,     900
                                             disparity carried from slot 0 to slot 1 and on
``lane_deskew``       2       link           one FIFO a lane of ``DESKEW_DEPTH`` entries of   1,550
                                             two symbols, aligned on BS or SR at symbol
                                             granularity
``descrambler``       4+4     link           16-bit LFSR advanced two bytes a cycle, reset    400
                                             by SR, bypassed for control symbols
``stream_unpacker``   2       link           control parse, VB-ID, MSA, fill removal, byte    3,200
                                             steering, pairs with ``sol`` and ``sof``,
                                             16-pair elastic buffer taking two pairs a cycle
``link_monitor``      2       link           error counters, symbol lock, status              1,250
``async_fifo``        2       link to pixel  16 entries of 50 bits, Gray pointers             1,750
``line_buffer``       2       gated pixel    write with byte masks, read following the        1,200
                                             output, read capture at the macros, fill, three
                                             ``sram_512x32``
``timing_generator``  1       pixel          raster counters, syncs, DE, frame and line       800
                                             starts, decision strobe, blanking stretch
``switch_control``    1       pixel          input health, selection, acquisition             500
``phase_tracker``     1       pixel          once-a-frame PI loop with slewed target          3,000
``video_output``      1       pixel          active buffer or fill colour, 51 output flops    300
``register_file``     1       config         register port and map, settings transfers,       3,900
                                             status snapshots
====================  ======  =============  ===============================================  ======

The cell figures are estimates for one copy, or for all four copies in one
link where a unit is repeated a lane.

These estimates add up to about 29,000 cells at a deskew depth of 8. The
parameter ``DESKEW_DEPTH`` sizes the block, and 6 to 16 is accepted.
Synthesis counts 28,357 cells at a depth of 6, 28,301 at 8 and 30,548 at 16,
about 280 cells a step between 8 and 16 (run record Synthesis by deskew
depth). No depth in the range comes near the 36,000 of the plan, so
``DESKEW_DEPTH`` is set to 16, the nearest, and the planned size is corrected
to about 31,000 cells. The design is neither padded nor cut. The deeper deskew
also takes a lane skew of up to 28 symbols. Since the register file gates its
held copies (section Clock trees) the block synthesizes to 28,929 cells.

The link pipeline has these stages on the link clock: input register, decode,
deskew write, deskew read, descramble, control parse, byte steering, pair
assembly, elastic buffer and FIFO write. Disparity across two symbols a cycle
and the descrambler's 16-step LFSR update are one-cycle loops at the link
clock, so each is built as parallel per-symbol logic followed by a short mux
or XOR stage.

On the pixel side a buffer row is read every second pixel clock. The macro
drives ``dout1`` about 0.4 to 0.5 ns after the falling edge that follows the
rising edge sampling the address (typical view), so each read gets half a
pixel clock: 6.44 ns at the 12.886 ns period, 5.80 ns at the worst duty cycle. The capture flops sit at each macro's ``dout1`` pins and
take the data at the next rising edge with nothing in between. Pixel
selection and the output mux follow in the next full cycle. The timing
generator runs ahead of the video port by the read pipeline's latency, which
is one constant of the pixel units.

Main link format
----------------

Each lane word is 20 bits, two 10-bit 8b/10b symbols, the earlier one (slot 0)
in bits 9:0. In a 10-bit symbol bit 0 is ``a`` and bit 9 is ``j``
(``{j,h,g,f,i,e,d,c,b,a}``), and the decoded byte has ``A`` in bit 0. Lane
``l`` occupies ``link_x_symbols[20l+19:20l]``, and the PHY delivers
symbol-aligned words.

Running disparity per lane starts negative after reset and follows the
standard 8b/10b rules. A code error is a 10-bit value that is not a valid
code. A disparity error is a valid code of the wrong disparity for the current
running disparity. After any symbol, valid or not, the running disparity
follows that symbol's sub-blocks: it is positive after a 6-bit or 4-bit block
with more ones than zeros or equal to ``000111`` or ``0011``, negative after
one with more zeros or equal to ``111000`` or ``1100``, and unchanged
otherwise.

======  ======  ==========================================
name    code    use
======  ======  ==========================================
BS      K28.5   blanking start (end of a line's active data)
BE      K27.7   blanking end (start of a line's active data)
SR      K28.0   scrambler reset, sent in place of every 512th BS
FS      K30.7   fill start inside a transfer unit
FE      K23.7   fill end
SS      K28.2   secondary data start (MSA)
SE      K29.7   secondary data end
======  ======  ==========================================

Every control symbol appears on all four lanes in the same symbol time. A BE,
FS, FE, SS or SE on some lanes only is a line error. Control symbols are
read on lane 0, so that input's pixels, fill and MSA may be wrong until its
next frame start. A BE, FS, FE, SS or SE on lane 0 in place of a line's
VB-ID is dropped, and the line keeps the VB-ID of the line before it, so the
next data symbol is not taken as the VB-ID and the error adds no frame start. Inside the block a decoded symbol is ``{k, byte}``, where
``k`` is 1 for a control symbol and the byte is the K code's value (``8'hBC``
for K28.5).

Scrambling
   Each lane is descrambled after decode and deskew. The 16-bit LFSR is
   x^16+x^5+x^4+x^3+1 in Galois form, written here as the reference model
   computes it:

   .. code-block:: python

      def scramble_byte(lfsr, byte):
          out = 0
          for i in range(8):
              bit = (lfsr >> 15) & 1
              out |= (((byte >> i) & 1) ^ bit) << i
              lfsr = (lfsr << 1) & 0xFFFF
              if bit:
                  lfsr ^= 0x0039
          return out, lfsr

   At an SR the LFSR is set to ``0xFFFF`` and does not advance for the SR
   itself, so the symbol after the SR is scrambled with ``0xFFFF``. Every other
   symbol, control or data, advances the LFSR by eight steps. Control symbols
   are never scrambled. From the state ``0xFFFF`` a run of zero bytes scrambles
   to ``FF 17 C0 14 B2 E7 02 82``. With ``descramble_enable`` at 0 data bytes
   pass unchanged.

   The LFSRs are set only by an SR seen on all four lanes in one aligned
   symbol time. An SR on some lanes only is a line error (Deskew lock).

   The deskew passes one word a lane in every link cycle, so the receiver's
   LFSRs advance sixteen steps in every cycle, also while the lanes realign.
   The descramblers are in sync (scrambler sync) from an SR on all four lanes
   until one of these clears it:

   - a new alignment whose skew between the lanes differs from the last
     alignment's (Deskew lock), or the first alignment after the link reset
   - an SR on two or three lanes in one symbol time, which is most likely the
     source's SR with lanes corrupted, so the source's LFSR was set and ours
     were not

   An SR on one lane alone leaves sync as it is. While descrambling is on
   and the descramblers are out of sync, the unpacker parses nothing.

Line structure
   A line begins with BS (or SR) on every lane. The next three symbols are
   data: VB-ID, Mvid[7:0] and Maud[7:0]. The VB-ID bits are 0 vertical
   blanking (1 in blanking lines), 1 field, 2 interlace, 3 no video stream (1
   when the source sends no video) and 4 audio mute. Bits 1, 2 and 4 are
   ignored. In a blanking line the rest of the line up to the next BS is dummy
   data (0x00 before scrambling). Once a frame, in the first line whose VB-ID
   has bit 0 set, Maud is followed by SS, SS, nine MSA data symbols a lane and
   SE.

Active data
   In an active line (VB-ID bit 0 clear) horizontal blanking dummy data are
   followed by BE, which starts the pixel data. Data run in transfer units of
   64 symbols a lane: ``V`` data symbols, then FS, ``F`` fill symbols (any
   value) and FE, with ``V + F + 2 = 64`` and ``V`` at most 62. The line's
   last transfer unit may stop after its data, and BS then follows directly,
   or after FS, any number of fill symbols and FE. Pixel ``n`` of the line is
   on lane ``n mod 4`` as three consecutive data symbols R, G, B, so the
   active width must be a multiple of 4 pixels. The section Rates and margins
   gives the limits on ``V`` that the block sustains.

Frame start
   A frame start is the BE of the first line with VB-ID bit 0 clear after a
   line with it set. The first pixel pair after that BE has ``sof`` set, and
   the first pair after every BE has ``sol`` set. A pair carries the earlier
   pixel in ``pixel0``.

MSA symbols, nine a lane after SS SS, 16-bit fields high byte first:

====  ==========================================================
lane  symbols
====  ==========================================================
0     Mvid[23:16], Mvid[15:8], Mvid[7:0], Htotal (2), Hstart (2), HSP/HSW (2)
1     Mvid[23:16], Mvid[15:8], Mvid[7:0], Vtotal (2), Vstart (2), VSP/VSW (2)
2     Mvid[23:16], Mvid[15:8], Mvid[7:0], Hwidth (2), Vheight (2), 0, 0
3     Nvid[23:16], Nvid[15:8], Nvid[7:0], MISC0, MISC1, 0, 0, 0, 0
====  ==========================================================

The block captures Htotal, Vtotal, Hwidth and Vheight for the registers and
uses none of them itself. The field bytes arrive over two or three link
cycles, so they are staged and all four fields load together in the link
cycle after Vheight's low byte (release 1.2). An MSA that ends before
Vheight's low byte loads nothing.

Link status
-----------

Symbol lock
   A lane loses symbol lock after code errors in 4 consecutive link cycles and
   regains it after 32 consecutive link cycles without a code error
   (disparity errors do not count). It is clear after reset.

Deskew lock
   Every lane has shown BS or SR at a consistent alignment on two successive
   lines, with lane skew up to ``2 * DESKEW_DEPTH - 4`` symbols (28 at the depth
   of 16). Lock is lost when a BS or SR is seen on some lanes but not on all in
   the aligned symbol time, and the next lines align again. An SR on some lanes
   with BS on the others counts as such a mismatch.

   From the word after the mismatch until the word that holds the BS or SR
   that aligns the lanes again, the lanes are read at the last alignment and
   the words are marked not valid. The descramblers take them as they take
   valid words, SR included. The unpacker parses none of them and drops
   the line state, so a line cut by the error gives no pixels after the error
   and a frame start whose blanking line was cut is not found. The aligning
   word is valid, and decoding resumes with the line it starts.

   The new alignment is compared with the last one as skew between the lanes.
   A lane's delay is two symbols for each word of its tap, plus one when it is
   read across two words. A line whose BS falls in slot 0 gives every lane one
   symbol more delay than a line whose BS falls in slot 1, so lines of an odd
   number of symbol times align the same lanes one symbol apart. When every
   lane's delay differs from the last alignment's by the same amount, the skew
   is unchanged and the lanes are read where the last alignment read them, in
   whichever slot the new markers fall. The lanes' symbol streams are then
   unchanged and the descramblers stay in sync (Scrambling). Only a changed
   skew, or the first alignment after the link reset, loads the new
   alignment. For example, lanes aligned on a line whose BS arrived in slot 1
   on every lane (tap 0, read across two words) and realigned on the next line,
   whose BS arrives in slot 0 (tap 1, one word), keep the first alignment.

Video present
   VB-ID bit 3 was clear in the last line and a frame start has been seen
   since the link reset.

Error counters
   Code and disparity errors are counted per lane in 16-bit saturating
   counters, cleared by ``counter_clear``. A clear and an error in the same
   link cycle leave the count at 1.

An input is link OK when all four lanes have symbol lock and it has deskew
lock and video present. Link OK is formed in the link domain and synchronized
into the pixel domain.

Line buffer and alignment
-------------------------

Each input has 2,048 pixels of buffer, 512 rows of four pixels. A row is 96
bits across the input's three macros, pixel ``p`` of a row in bytes ``3p`` to
``3p+2`` and bank 0 holding bytes 0 to 3. Port 0 writes one pair a pixel clock
with byte masks (pixels 0 and 1 go to bank 0 and the low half of bank 1,
pixels 2 and 3 to the high half of bank 1 and bank 2). Port 1 reads a whole
row every second pixel clock. Both ports run on the input's gated pixel clock.

Counts
   The writer keeps an unwrapped count of written pixels. At each frame start
   from its input it rounds the count up to a multiple of 4 and latches it.
   At the output's frame start the reader loads the latched count of the
   latest input frame start and counts on from there, four a row. The address
   is the count modulo 2,048. Both counts are 24 bits wide, so no difference
   the block uses can wrap (a full-size frame is 2,304,000 pixels, below
   2^23).

Fill and lead
   The fill is the writer's count minus the reader's, sampled at the output's
   frame start after the reader's load. The lead is the live writer count minus
   the latched count of the latest input frame start. Both leave the line
   buffer as 16-bit signed numbers, saturated at -32,768 and 32,767, and
   ``fill`` is stable from two pixel clocks after the frame start. A fill is
   correct across frame boundaries and shows a source that lags or leads by
   too much, and short test rasters are safe however small their blanking is.

The first draft of this specification gave 16-bit counts. At full size those
alias, because the lead passes through any window once every 65,536 pixels (34
lines), so acquisition would stop at a wrong line and the window would accept
an input several lines behind. The 24-bit counts and the saturated outputs
remove this without changing a port.

Target
   Within a line the fill swings down by the horizontal blanking,
   ``2 * (H_TOTAL - H_ACTIVE)`` pixels (160 at full size), and back, so the
   fill sampled at the output's frame start is its peak. The loop holds that
   peak at ``1024 + (H_TOTAL - H_ACTIVE)`` pixels (the raster registers count
   pairs, so this is 1,024 plus half the blanking in pixels, 1,104 at full
   size), which centres the swing on half full (944 to 1,104).

Window
   An input is in its window when the fill ``F`` sampled at the output's frame
   start gives ``F - 2 * (H_TOTAL - H_ACTIVE) >= 64`` and ``F <= 1984``, so the
   whole swing stays within 64 to 1,984 pixels. The result is held through the
   frame and its blanking. A fill counts only when the input was trusted from
   the reader's load to the sample, so an input sampled while untrusted is out
   of its window until the next output frame start. The result also clears when
   the input stops being trusted, because a fill from an earlier frame start
   says nothing about the frames written after a loss. A standby 800 pixel times behind or ahead of an
   active input at the target has a peak of 304 or 1,904 at full size and is
   in its window. One 900 behind (204) or 1,000 ahead (2,104) is not.

Read faults
   During active lines a read of a row whose pixels have not all been written
   (writer count below the row's start plus 4) or have been overwritten
   (writer count above the row's start plus 2,048) sets ``read_fault`` for the
   rest of the frame. The flag clears at the output's frame start.

We judge the window once a frame on purpose. The writer stops for the
input's vertical blanking while the reader goes on, so the fill drains to 0
at the output's last active line (at full size the input's blanking starts
about half a line earlier). A check on every line would reject every healthy
input at the end of each frame. A check only at the start of active lines
still fails on narrow rasters, where the input leads by many lines and the
fill at those line starts drops by the pixels of the input's whole vertical
blanking. The frame-start sample with the read-fault check covers both,
because a read fault catches exactly the rows that are really lost.

Input health and eligibility
----------------------------

An input is eligible when it is not lost, is link OK, is trusted (a frame
start has been written since its loss or the block reset), is in its window
and has no read fault this frame. Lost and link OK follow the port and the link
within a few pixel clocks. Trusted changes at a frame start written by the
input. In-window is set only at the output's frame start and clears there or
when the input stops being trusted. ``STATUS`` shows each of these for both
inputs.

An active input that stops being eligible has its pixels replaced by the fill
colour at once. The fill colour reaches the video port within eight pixel
clocks of the cause (for a loss, of the port going high). Before a loss the
pixels in the buffer are still the input's own, so nothing wrong is shown.
The input is then failed over like a lost one. A frame whose active input is
not eligible at its start shows the fill colour from its first pixel. The
window result is ready before the frame's first pair is selected, so an input
that leaves its window at a frame start never shows a pixel of that frame,
whose rows the writer may already have overwritten. In the same way a read
fault is ready before the first pair of its row is selected, so the fill
colour starts with that pair and no pixel of a row that was not written, or
was overwritten, reaches the port.

A line error can drop part of a line, and the rows that the input writes
after it then stand out of place until its next frame start. The line buffer
therefore marks the write count at which the input's link OK falls, and a
read of a row at or past that mark shows the fill colour from the row's first
pair to the end of the output frame, in the same way as a read fault. Unlike
a read fault it leaves eligibility alone, so the input stays active. The mark
is dropped when the reader loads a frame start written after it, so the
input is shown again from the first output frame that reads a frame it
started after the error. A second fall while a mark stands is kept for the
frame in which it came.

Switching
---------

The selection is decided once a frame at the decision strobe, the start of the
last blanking line (line ``V_TOTAL - 1``) and of each repetition of it. The
strobe is timed on the video port. The selection samples its inputs at the
rising edge of ``pix_clk`` at which the video port starts to present the first
pair time of that line. The loss synchronizer feeds the decision directly, so
a loss whose port rises at least four pixel clocks before that edge switches in
the same blanking. One that rises three clocks before may switch then or a
frame later.

At the decision the rules are applied in this order:

#. With manual select enabled and the chosen input eligible, that input is
   active.
#. Otherwise the active input stays active while it is eligible.
#. Otherwise, with automatic failover on or while acquiring, the other input
   is taken if it is eligible.
#. Otherwise no input is shown. If neither input is eligible the block
   acquires.

A switch is a decision that ends acquisition, or that selects the other input
without entering acquisition. A decision that keeps the selected input outside
acquisition is not a switch, even when the frame before showed the fill
colour. Each switch gives one ``switched`` pulse and counts in
``SWITCH_COUNT``. The new input's pixels are shown from the next output frame
start. The fill colour is shown while acquiring and while the active input is
not eligible.

Acquisition
-----------

After reset, and whenever no input is eligible, the output shows the fill
colour and the timing generator runs in acquisition. At each decision strobe
the candidate is the active input if it is not lost, link OK and trusted,
otherwise the other input if it is, and the active selection follows the
candidate so that the loop tracks it. The last blanking line is repeated
while the candidate's lead, taken in the last eight pixel clocks of the line,
is outside ``target - H_ACTIVE`` to ``target + H_ACTIVE - 1`` (half a line of
pixels either side of the fill target). The frame starts at most eight pixel
clocks after the lead is taken, so its fill lands within half a line of the
target. With no candidate no line is repeated.

For ``H_TOTAL`` of at least 7, at most ``V_TOTAL`` lines are added in one
frame. That is enough for any phase, because the candidate's lead passes the
band once in each of its frames, as long as a frame holds at least
``target + H_ACTIVE`` pixels (a test raster must be that large to be shown at
all). Every line keeps its sync pulse, and only that one frame is longer. Then
the frame starts, and if the input is still not eligible the next frame
stretches again while its lead is outside the band. The input becomes active
at the first decision at which it is eligible.

Whole lines move the fill in steps of one line's pixels, so the fill can land
in a gap of ``2 * (H_TOTAL - H_ACTIVE)`` pixels just outside the window (144 to
223 or 1,985 to 2,063 at full size). The loop, which tracks the candidate,
then trims the phase into the window within a few frames.

The first draft of this specification compared the lead at the decision
strobe against the target plus or minus a whole line. The frame then starts a
line later, with the fill a line higher, which at full size lands 1,920 to
3,840 pixels and so outside the window nearly every time. Taking the lead at
the end of the line and halving the band fixes this.

Phase loop and pll_trim
-----------------------

Once a frame, after the output's frame start, the loop takes the fill of the
input that ``select_b`` names (the active input, or the candidate while
acquiring). It updates when the loop is enabled (``CONTROL`` bit 2) and that
input is trusted and not lost, and otherwise holds ``I`` and ``pll_trim``.
With ``e = sat16(fill - target)``, gains ``GAIN_P`` and ``GAIN_I`` taken as
unsigned 16-bit numbers and ``>>> 4`` an arithmetic shift (rounding toward
minus infinity), the update is::

   pll_trim <= sat24(I + (GAIN_P * e) >>> 4)
   I        <= sat24(I + (GAIN_I * e) >>> 4)

Both right-hand sides use the values held before the update. ``sat16`` and
``sat24`` saturate to the signed range of that width. ``pll_trim`` changes at
most once a frame, within 64 pixel clocks of the output's frame start.

The working target starts at the nominal target ``1024 + (H_TOTAL -
H_ACTIVE)`` after reset. At the first frame start after a switch it is set to
the new input's fill, so that frame's error is 0. After each frame's loop
step, whether or not the loop updates, it moves toward the nominal target by
at most ``LOOP_SLEW`` pixels and stops on it. The raster therefore moves
without overshoot and the old input stays inside its window. The difference
``H_TOTAL - H_ACTIVE`` is signed, so a raster whose active width exceeds its
total has a nominal target below 1,024 (``H_ACTIVE`` 2400 and ``H_TOTAL``
1200 give -176), and acquisition takes the same target.

``pll_trim`` is 24-bit two's complement with reset value 0, which is the
PLL's centre frequency. A larger value raises the pixel clock frequency. One
LSB is 2^-30 of the nominal frequency (0.93 ppb), so the range is about
+-0.78%. The value saturates at -2^23 and 2^23-1. A fill above the target thus
raises ``pll_trim``, the output reads faster and the fill falls. The PLL's
owner must confirm this format at integration.

The loop's gain per frame grows with the frame's length. At full size the
default gains move the phase by about 3.5% of the error a frame through the
proportional term. On a test raster of 2,520 pixel clocks a frame even gains
of 0xFFFF move it by only 1.6% a frame, so short rasters test the loop's
direction and limits rather than its settling.

Raster registers
----------------

Software writes the raster registers and then ``RASTER_COMMIT``. The commit
travels to the pixel domain with the settings, and the whole set, sync
polarity included, is loaded at the first output frame start at least one
pixel clock after the commit arrives there. The new set holds from cycle 0 of
line 0, so the first clock with ``video_de`` high already has the new sync
levels. A commit that arrives in the frame-start cycle is applied at
the following frame start. ``RASTER_COMMIT`` reads 1 until the pixel side
reports the set loaded. Line and frame counters end a line or frame when they
reach or pass the total, so no register value can stop sync. ``H_ACTIVE``
must be even, because the active width is a multiple of four pixels.

Settings and status
-------------------

Settings reach the pixel and link domains through a toggle handshake with held
data. A write lands in its register at once and reads back at once. The config
side keeps a held copy of each domain's settings and a request toggle. A
transfer starts whenever the held copy differs from the registers and none is
in flight: the held copy is loaded and the toggle flipped in one cycle, and the
held copy then stays stable until the acknowledge comes back. The receiving
side synchronizes the toggle, loads the held copy when the synchronized toggle
differs from its acknowledge and returns the toggle as its acknowledge through
a synchronizer. A write made while a transfer is in flight is carried by the
next transfer, and the last write wins.

After each reset of the receiving domain, that side loads the held copy once
in its first cycle out of reset and sets its acknowledge to the synchronized
toggle. The config side starts no transfer to a domain while it sees that
domain in reset, taken from the domain's synchronized reset through a
synchronizer in the config domain. That synchronizer releases at least one
config clock after the domain itself, so the held copy is stable when the
domain loads it. For a link, the link's reset also clears the synchronizer's
first stage at once, so a link reset of any width is seen (section Resets,
first-load rule); the pixel domain's reset is ``rst_n``'s alone, which resets
the config side too, and its synchronizer is a plain one.

Events travel with the settings as toggles of their own: the raster commit to
the pixel domain and the counter clear to a link, each giving a one-cycle
pulse where it is loaded. The load after a reset gives no pulse.

Status comes back by a snapshot handshake per source domain (pixel, link A,
link B) that runs continuously while both clocks run. The config-side copy
updates all its bits in one cycle, so a read never sees a mix of two
snapshots. A stopped clock leaves the other side's last values in place, and a
handshake in flight when a clock stops completes after it restarts. The
source marks each capture valid, and a reset of its domain alone clears the
mark. The config side acknowledges every toggle but copies only a valid
capture (section Resets). A held copy that a link's loss corrupts, by
asserting at the edge at which it loads, is therefore never copied, and the
next snapshot after the restart replaces it.

Realignment after a restart
---------------------------

After a link restarts, symbol lock needs 32 clean cycles and deskew lock two
lines. The descrambler can only lock at an SR, which the source sends in place
of every 512th BS, and the frame start is found in the scrambled VB-ID. The
input is then trusted at its next frame start and judged at the next output
frame start. A restarted input therefore realigns within 512 lines plus one
frame, 1.4 frames at full size (512 / 1,235 + 1). The restart tests use
rasters of at least 600 lines (narrow ones keep them short) with the standard
SR spacing, which gives at most 1.85 frames, inside the two frames required.

Memories
--------

==============================  =====  ====  ====  ======================  ======================
instance                        input  rows  bits  port 0                  port 1
==============================  =====  ====  ====  ======================  ======================
``u_line_buffer_a.u_bank0..2``  A      512   32    write, gated pix clock  read, gated pix clock
``u_line_buffer_b.u_bank0..2``  B      512   32    write, gated pix clock  read, gated pix clock
==============================  =====  ====  ====  ======================  ======================

Six macros hold 2,048 pixels an input, enough to align sources within 800
pixel times of each other with the margins of the window. Chip selects are
inactive in ``test_mode``. The macros have a typical Liberty view only, so
their timing is derated by 10% and every figure that rests on it is an
estimate. For IR analysis each macro draws 5 mW.

Only ``dout1``, ``clk1`` and ``addr1[1:0]`` lie on a macro's read face.
``csb1`` and ``addr1[6:2]`` are on its east edge and ``addr1[8:7]`` on its
write face, so seven read-address bits and the chip select of every macro
(21 address wires and 3 chip selects a row) route through the gap east of it
or come from a registered copy of the read address in the write channel.
These wires count in the gap's routing budget.

Floorplan
---------

The die is a 3:2 rectangle sized from the first synthesis so that standard
cells and macros fill 45% of the core. The macro rows set its width:

=====================================  ===============================================
quantity                               value
=====================================  ===============================================
macro                                  683.1 x 416.54 um, 0.2845 mm²
six macros                             1.707 mm²
macro row                              3 x 683.1 + 2 x 60 = 2,169.3 um
core width                             300 (west) + 2,169.3 + 40 (east) = 2,509 um
die                                    about 2.6 mm wide, so 1.75 mm high at 3:2
die area                               about 4.55 mm²
vertical room beside the macro rows    1,750 - 2 x 416.54 = about 917 um
=====================================  ===============================================

At 45% a 4.55 mm² outline holds the macros and about 0.34 mm² of cells, which
is 36,000 cells at 9.4 um² each. Sky130hd logic with many scan flops averages
nearer 12 um², which gives 0.43 mm² and an outline of about 2.7 x 1.8 mm. The
die was set from the depth-8 netlist at 45% to 2,658 by 1,772 um, and the
depth-16 netlist starts at 45.8% on it. A 45% outline at depth 16 would be
1.8% larger than the die area that the locked limits hold, so the die stays.

The six macros stand in two rows of three with 60 um gaps inside each row.
Input A's row is in the upper half, mirrored (MX) so that its read port faces
down. Input B's row is in the lower half, unmirrored, so its read port faces
up. Between the rows is the central channel, with both inputs' read capture,
the register file, the output mux, the timing generator and the phase tracker,
opening onto the video pins in the middle of the east edge. Above row A the
north channel carries input A's write side, the clock roots and the PLL trim.
Below row B the south channel carries input B's write side and the scan ports.
Each write side stands at the west end of its channel, beside its first
macro's write port and next to its FIFO.

The three channels share the 917 um of height left beside the macros in the
proportions 0.16 (south), 0.70 (central) and 0.14 (north). As first planned
(0.28, 0.38 and 0.34), the north and south channels held under 1% of their
area in cells while the central channel, with the register file, held 12,000
cells, and every wire between the west region and the central channel crossed
its 342 um mouth. The taller channel doubles the tracks across the mouth.
After snapping the rows to the macros' grid, the south channel is 160 um, the
central 639 um and the north 117 um.

The register file sits in the central channel, not in the north channel as
the architecture plan first placed it. Its settings fan out to both link
regions and to the pixel units in the central channel, and held in the north
it added 22% to the wire length, about 30 times the global-route overflow and
a recovery miss of 4.67 ns on link A's reset tree at placement. The register
port's pins stay on the north edge, 13 ns of budget covers the route to them.
The link-side halves of its status and settings transfers (225 flops a link)
stand in strips just inside the central channel's mouth, each in its own
link's half. Held inside the west region they raised the global route's
overflow there from 1,261 to 6,693 tracks.

The west region holds link A's receiver in its upper half and link B's in its
lower half, each with its FIFO in a 100 um strip at its east end. A link is
about 8,600 cells and 0.13 mm², which fills its part of the region at about
50%. A strip of 40 um is kept east of the third macros. Data flows from west
to east in both halves, and the two link domains do not mix.

The floorplan gives these groups region hints for global placement. The
hints are taken off once global placement is done, because the legalizer
keeps every cell that belongs to no region out of them, and the cells that
repair, the clock trees and the ``scan_en`` tree add belong to none. With the
hints kept, the link trees' leaf cells stood up to 430 um from their
registers, outside the link regions.

The pins follow the data flow. Link A is on the west edge's upper half and
link B on its lower half, the video outputs in the middle of the east edge,
the register port, ``pll_trim`` and ``rst_n`` on the north edge with
``pix_clk`` and ``scan_clk`` above the first gap of row A, and the test ports
on the south edge. The register port's pins lie over the west region and the
trim pins over the second gap of row A, so neither shares the first gap with
the pixel trunk. The interface specification gives each port's edge and
budget.

Clock trees
-----------

Skew within each functional domain must stay under 0.6 ns and insertion delay
under 3.5 ns, SRAM clock pins included, in both modes. Both are measured per
domain from its clock port (or from ``scan_clk`` in ``shift``) to every sink
of that domain's tree at the slow corner, with the constraints' on-chip
variation (5% early and late derates):

* The sinks are every register clock pin, with its active edge (a
  falling-edge flop's ``CLK_N`` from the clock's falling edge, counted from
  half the period; a lock-up latch's gate at its closing edge), and both
  clock pins of every SRAM.
* Insertion delay is the latest late arrival at a sink.
* Skew is the largest, over every pair of sinks, of the late arrival at one
  less the early arrival at the other, less the pessimism of the path that
  the two share (the late less the early arrival at the last pin common to
  both ways).

Up to release 1.2 skew was taken as the latest late arrival less the earliest
late arrival, in which the derates drop out (design review, row G1).

Every ``clock_mux`` stands inside the core beside its clock's pin: the link
muxes on the west edge, the pixel and config muxes on the north edge. Both
per-input ``clock_gate`` cells stand two rows below the pixel mux, and a
``clkbuf_16`` between them pads the branch without a gate, which feeds the
timing generator, loop, switch control, video output and the FIFOs' read
sides. The pixel mux then drives the two gates and the pad alone, and the
three pixel trees start together beside the pin. The per-input gates stop a
lost input's buffer logic and macros near the root, so idle power with both
link clocks stopped is at most 15% of full load. A gate is open while its
input is not lost.

The register file's programmed registers and both copies of every settings
transfer and status snapshot, 1,601 flops in all, are clocked through 13
``clock_gate`` cells of their own on the config, pixel and link clocks. Each
gate opens only in the cycle its registers load, and while its side is in
reset or ``test_mode`` is high. The links' status snapshot gates are the
exception: they open in the block reset but stay closed while the link alone
is in reset, since the held copies behind them have no reset (section
Resets). Clocked every cycle, these held copies were
most of the standard cells' idle power (run record Idle power against full
load). The reset term in each enable lets the registers take their reset in
simulation, where a reset held from time zero gives them no edge; in silicon
the asynchronous reset acts on its level. The term carries a loss's
asynchronous assertion into the gate's latch untimed, so a loss just before a
link clock edge can give a short pulse on the gated clock; the flops behind it
are already held in reset, and the reset wins. Behind the links' snapshot
gates, such a pulse can corrupt a held copy, whose valid flag the same reset
clears, so the config side acknowledges it without copying and the first
snapshot after the restart replaces it.

Below the roots the trees are built of inverters, with at most 800 um between
two of their cells and a slew aim of 0.18 ns at the registers at ss. An
inverter stage takes 0.13 to 0.2 ns at ss against 0.3 to 0.4 ns for a buffer
stage. The pixel tree spans the die, with sinks up to about 2.6 mm from its
pin, and its budget at ss is:

=================================================  =============
stage                                              budget at ss
=================================================  =============
``clkbuf_8`` for ``scan_clk`` (``shift`` only)     0.30 ns
``clock_mux``                                      0.45 ns
``clock_gate`` or pad                              0.45 ns
trunk down the first gap of row A and across       1.25 ns
the central channel
capture gates and leaf levels                      0.90 ns
total, ``func``                                    3.05 ns
total, ``shift``                                   3.35 ns
=================================================  =============

``scan_clk`` enters beside ``pix_clk``, because the pixel tree is the longest
behind its mux and so the pixel mux's scan input must be reached first. A
``clkbuf_8`` beside the pixel mux takes ``scan_clk`` from the pin for it alone.
A ``clkbuf_16`` by the pin drives the config mux and a trunk of ``clkbuf_16``
repeaters, 900 um apart on met3 and met4, along the north channel and down the
west edge to a point between the two link muxes, which the last repeater
drives. The link trees are the shortest behind their muxes, so they take the
1.9 mm trunk and still meet the limit in ``shift``. The run record Clock trees
gives each domain's figures on the routed layout.

Power grid
----------

Signals route on met1 to met4. The grid has met1 rails, met4 straps over the
standard-cell areas and met5 straps across the whole die, which also cross the
macros and join their met4 ``vccd1`` and ``vssd1`` pins. The block's supply
pins are its met5 straps, and the chip grid feeds them at both ends, on the
east and west edges. These are the IR analysis's sources.

The static drop limit is 2% of the supply on each rail at the slow corner,
32 mV at 1.60 V. The met5 straps are sized for at most 1.5% (24 mV) on their
own, which leaves 0.5% for met4 and the rails. The macros draw 30 mW together,
19 mA at 1.60 V, concentrated in the two rows. The standard cells' share comes
from the workload run's activity.

Scan
----

Every flop is a scan flop except the synchronizer stages ahead of the last,
which must feed only the next stage. The four loss capture flops are in the
pixel chain. Their two falling-edge flops are the library's falling-edge scan
flop (``sdfbbn``, its reset tied off). Wherever a chain goes from a
rising-edge flop, or from ``scan_in``, to a falling-edge one, a lock-up latch
(``dlxtn``, open while the clock is low) stands between them and holds the bit
over the high phase, so the falling-edge flop takes the bit of the cycle
before and the chain shifts one stage a cycle. The latch shares the clock leaf
of the flop ahead of it. No chain ends on a falling-edge flop, since
``scan_out``'s budget counts from the rising edge. Eight chains, ``scan_in[7:0]`` to
``scan_out[7:0]``, are each inside one functional domain (link A, link B,
pixel, config). They are dealt to the domains in proportion to their flop
counts, at least one each, and stitched by location after global placement.
``scan_en`` and ``test_mode`` get buffer trees from their pins, built by
location at placement after the clock roots stand; later repair sizes and
rebuffers them where a slew misses. In ``shift`` every domain runs from ``scan_clk``. With
``scan_en`` held at 1 every scan flop loads its scan input, so no scan flop's
D pin captures in ``shift``, and the constraints of that mode make those pins
false paths. The kit's Liberty gives the D pin's checks no condition on
``SCE``, so without that exception the timer would ask hold on paths between
domains that nothing captures, and the flow added 3,000 to 4,000 hold cells
for them. The scan shift simulation on the routed netlist shifts every chain
with ``scan_en`` held high and checks each bit at ``scan_out``, which shows
that the chains, and not the D pins, are what the flops load. The flops
outside the chains keep their checks. The scan ports stand in the RTL with
``scan_out`` tied low, and the flow stitches them.

Registers and ports
-------------------

The register map, the register port's protocol and every port are given in
the interface specification (Dushanbe-DPRX interface). The registers fall
into these groups:

=========  ==================================================================
addresses  group
=========  ==================================================================
0x00-0x01  identity (``ID`` reads ``DPRX``, ``VERSION``)
0x04-0x05  control and fill colour, to the pixel domain
0x08-0x11  raster set, sync polarity and commit, to the pixel domain
0x14-0x18  loop gains, slew and the current ``pll_trim``
0x20-0x24  pixel status: health, fills, frame and switch counts
0x40-0x4E  link A settings, status, error counters, MSA and frame count
0x60-0x6E  link B, as link A
=========  ==================================================================
