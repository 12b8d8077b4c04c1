Dushanbe-DPRX specification (draft of fixed facts)
==================================================

.. This draft holds the facts that RTL, model and testbench share. It is
   rewritten into the full specification; the numbers and rules stay.

Main link format
----------------

Each lane word is 20 bits, two 10-bit 8b/10b symbols, the earlier one (slot 0)
in bits 9:0. In a 10-bit symbol, bit 0 is ``a`` and bit 9 is ``j``
(``{j,h,g,f,i,e,d,c,b,a}``), and the decoded byte has ``A`` in bit 0. Running
disparity per lane starts negative after reset and follows the standard
8b/10b rules. A code error is a 10-bit value that is not a valid code; a
disparity error is a valid code of the wrong disparity for the current running
disparity. After any symbol the running disparity follows that symbol.

Control symbols:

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

Every control symbol appears on all four lanes in the same symbol time.

Scrambling, per lane, after 8b/10b decode and deskew. The 16-bit LFSR is
x^16+x^5+x^4+x^3+1 in Galois form, written here as the model computes it:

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

At an SR the LFSR is set to ``0xFFFF`` and does not advance for the SR itself,
so the symbol after the SR is scrambled with ``0xFFFF``. Every other symbol,
control or data, advances the LFSR by eight steps. Control symbols are never
scrambled. The descrambler is in sync once it has seen an SR since its reset.
``descramble_enable`` = 0 passes data bytes through unchanged.

Line structure, on every lane:

* A line begins with BS (or SR). The next three symbols are data: VB-ID,
  Mvid[7:0] and Maud[7:0].
* VB-ID bits: 0 vertical blanking (1 in blanking lines), 1 field, 2
  interlace, 3 no video stream (1 when the source sends no video), 4 audio
  mute.
* In a blanking line, the rest of the line up to the next BS is dummy data
  (0x00 before scrambling). Once per frame, in the first line whose VB-ID has
  bit 0 set, the three symbols after Maud are followed by SS, SS, nine MSA
  data symbols per lane and SE.
* In an active line (VB-ID bit 0 clear), after horizontal blanking dummy
  data, BE starts the pixel data. Data runs in transfer units of 64 symbols
  per lane: V data symbols, then FS, F fill symbols (any value) and FE, with
  V + F + 2 = 64 and V at most 62. The line's last transfer unit may stop
  after its data, and BS then follows directly, or after FS, fill and FE.
* Pixel steering: pixel ``n`` of the line is on lane ``n mod 4``, as three
  consecutive data symbols R, G, B. The active width must be a multiple of 4
  pixels.
* A frame start is the BE of the first line with VB-ID bit 0 clear after a
  line with it set. The first pixel pair after that BE has ``sof`` set, the
  first pair after every BE has ``sol`` set.

MSA symbols, nine a lane after SS SS (16-bit fields high byte first):

====  ==========================================================
lane  symbols
====  ==========================================================
0     Mvid[23:16], Mvid[15:8], Mvid[7:0], Htotal (2), Hstart (2), HSP/HSW (2)
1     Mvid[23:16], Mvid[15:8], Mvid[7:0], Vtotal (2), Vstart (2), VSP/VSW (2)
2     Mvid[23:16], Mvid[15:8], Mvid[7:0], Hwidth (2), Vheight (2), 0, 0
3     Nvid[23:16], Nvid[15:8], Nvid[7:0], MISC0, MISC1, 0, 0, 0, 0
====  ==========================================================

Status per link:

* Lane symbol lock is lost after code errors in 4 consecutive link cycles on
  that lane and regained after 32 consecutive error-free cycles. It is clear
  after reset.
* Deskew lock: every lane has shown BS or SR at a consistent alignment on two
  successive lines, with lane skew up to ``2 * DESKEW_DEPTH - 4`` symbols.
  It is lost when a BS or SR is seen on some lanes but not on all in the
  aligned symbol time.
* Video present: VB-ID bit 3 clear in the last line and a frame start seen
  since the link reset.
* Error counters are 16 bits a lane, saturating, cleared by ``counter_clear``.
  A clear and an error in the same link cycle leave the count at 1.

Pixel side
----------

* Line buffer: a row is four pixels, 96 bits across the three macros, pixel
  ``p`` of a row in bytes ``3p`` to ``3p+2``, bank 0 holding bytes 0 to 3.
  512 rows, 2,048 pixels an input.
* The writer keeps an unwrapped 16-bit count of written pixels, rounds it up
  to a multiple of 4 at each frame start from its input, and latches it there.
  At the output's frame start the reader loads the latched count of the
  latest input frame start. Address is the count modulo 2,048.
* The fill is writer count minus reader count, 16-bit signed, sampled at the
  output's frame start.
* Fill target: ``1024 + (H_TOTAL - H_ACTIVE)`` pixels (the raster registers
  count pairs, so this is 1,024 plus half the horizontal blanking in pixels).
* Window: the fill swings down from its value at the output's frame start
  by the horizontal blanking, ``2 * (H_TOTAL - H_ACTIVE)`` pixels, within each
  line. An input is in its window when the fill ``F`` sampled at the output's
  frame start gives ``F - 2 * (H_TOTAL - H_ACTIVE) >= 64`` and ``F <= 1984``,
  so the whole swing stays within 64 to 1,984. The result holds through the
  frame and its blanking. During active lines a read of a row whose pixels
  have not all been written (writer count below the row's end) or have been
  overwritten (writer count above the row's start plus 2,048) sets
  ``read_fault`` for the rest of the frame.
* Eligible: not lost, link OK (symbol lock on all lanes, deskew lock, video
  present), trusted (a frame start written since the loss), in its window and
  no read fault this frame.
* Selection is decided at the ``decision`` strobe (start of the last blanking
  line). The synchronized loss feeds it directly.
* Manual select is honoured when the chosen input is eligible. Otherwise, with
  automatic failover on, the active input is kept while eligible, else the
  other eligible one is taken. An active input that stops being eligible shows
  the fill colour at once, until a switch.
* Acquisition: with no eligible input, the fill colour is shown. At each
  decision strobe the candidate is the selected input if it is not lost, link
  OK and trusted, else the other such input. While the candidate's ``lead``
  (pixels written since its latest frame start) is below the target minus
  ``2 * H_ACTIVE`` (one line of pixels), or above the target plus
  ``2 * H_ACTIVE``, the last blanking line is repeated, up to ``V_TOTAL``
  extra lines in one frame. Then the frame starts; if the input is still not
  eligible, the next frame stretches again.
* Phase loop: once a frame, at the output's frame start, the error is
  ``e = fill_active - target``. With the loop enabled:
  ``I <= sat24(I + (GAIN_I * e) >>> 4)``,
  ``pll_trim <= sat24(I + (GAIN_P * e) >>> 4)``. At a switch the target is set
  to the new input's measured fill and moves toward the nominal target by at
  most ``LOOP_SLEW`` pixels a frame.
* ``pll_trim`` is 24-bit two's complement, reset value 0 (the PLL's centre
  frequency). A larger value raises the pixel clock frequency. One LSB is
  2^-30 of the nominal frequency (0.93 ppb), so the range is about
  +-0.78%. The value saturates at -2^23 and 2^23-1.
* Raster commit: the set is loaded at the first output frame start at least
  one pixel clock after the commit reaches the pixel domain. A commit that
  lands in the frame-start cycle is applied at the following frame start.
  Line and frame counters end when they reach or pass the total.

Resets
------

* ``rst_n`` resets every domain. A link's loss of lock resets that link's
  domain alone: decoder, deskew, descrambler, unpacker, monitor, the FIFO's
  write side with its Gray pointer, and the link-side copies of the settings.
  After a link reset the link side loads the held settings once, whatever the
  request toggle's value, and returns that toggle as its acknowledge.
* While the synchronized loss is high the FIFO's read pointer and pointer
  synchronizer are held at 0, no FIFO read is issued, the input is marked lost
  and its buffer is untrusted until the next frame start from that input.
* No port accepts a transfer while the logic behind it is in reset: the
  register port gives no ``reg_ack`` while the config domain is in reset.

Register port
-------------

A transfer is accepted on a rising edge of ``cfg_clk`` where ``reg_req`` is 1,
``reg_ack`` is 0 and the config domain is out of reset. ``reg_ack`` is then 1
for exactly one cycle, from that edge, and ``reg_rdata`` is valid while it is
1 (0 for writes). The master holds ``reg_write``, ``reg_addr`` and
``reg_wdata`` until it sees ``reg_ack`` and may present the next transfer in
the cycle after. Addresses are word addresses. Unmapped addresses read 0 and
ignore writes; writes to read-only registers are ignored.

========  =================  ====  ===========  ===================================
address   name               type  reset        fields
========  =================  ====  ===========  ===================================
0x00      ID                 RO    0x44505258   ``DPRX``
0x01      VERSION            RO    0x00010000
0x04      CONTROL            RW    0x00000005   [0] auto failover, [1] manual enable,
                                                [2] loop enable, [3] manual select B
0x05      FILL_COLOUR        RW    0x00000000   [23:0] RGB
0x08      H_ACTIVE           RW    960          [11:0] pairs
0x09      H_SYNC_START       RW    984          [11:0] pairs
0x0A      H_SYNC_END         RW    1000         [11:0] pairs
0x0B      H_TOTAL            RW    1040         [11:0] pairs
0x0C      V_ACTIVE           RW    1200         [11:0] lines
0x0D      V_SYNC_START       RW    1203         [11:0] lines
0x0E      V_SYNC_END         RW    1209         [11:0] lines
0x0F      V_TOTAL            RW    1235         [11:0] lines
0x10      SYNC_POLARITY      RW    0x00000001   [0] hsync active high, [1] vsync active high
0x11      RASTER_COMMIT      RW1S  0            [0] write 1 to commit; reads 1 while pending
0x14      LOOP_GAIN_P        RW    0x0100       [15:0]
0x15      LOOP_GAIN_I        RW    0x0010       [15:0]
0x16      LOOP_SLEW          RW    16           [11:0] pixels a frame
0x18      PLL_TRIM           RO    0            [23:0] current ``pll_trim``
0x20      STATUS             RO                 [0] A lost, [1] A link OK, [2] A trusted,
                                                [3] A in window, [4] A eligible,
                                                [8] to [12] the same for B,
                                                [16] active input is B, [17] showing fill,
                                                [18] acquiring
0x21      FILL_A             RO                 [15:0] signed, at the last output frame start
0x22      FILL_B             RO                 [15:0] signed
0x23      FRAME_COUNT        RO    0            [15:0] output frames
0x24      SWITCH_COUNT       RO    0            [15:0] switches
0x40      LINK_A_CONTROL     RW    0x00000001   [0] descramble enable
0x41      LINK_A_CLEAR       W1P                [0] write 1 to clear the error counters
0x42      LINK_A_STATUS      RO                 [3:0] lane symbol lock, [4] deskew lock,
                                                [5] scrambler sync, [6] video present
0x44-47   LINK_A_CODE_ERR    RO                 [15:0] lane 0 to 3
0x48-4B   LINK_A_DISP_ERR    RO                 [15:0] lane 0 to 3
0x4C      LINK_A_MSA_H       RO                 [31:16] Htotal, [15:0] Hwidth
0x4D      LINK_A_MSA_V       RO                 [31:16] Vtotal, [15:0] Vheight
0x4E      LINK_A_FRAMES      RO                 [15:0] input frames seen
0x60-6E   LINK_B_*           as link A
========  =================  ====  ===========  ===================================

Settings reach the pixel and link domains through a toggle handshake with held
data. A write lands in the register at once and reads back at once. A transfer
starts whenever the held copy differs from the registers and none is in
flight, so a write made while a transfer is in flight is carried by the next
one and the last write wins. Link status and counters come back by a snapshot
handshake that runs continuously while both clocks run. A stopped clock leaves
the other side's last values in place.
