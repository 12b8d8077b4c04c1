Dushanbe-DPRX integration
=========================

``dprx`` is the scaler's two-input DisplayPort sink, delivered as a hard block
in sky130hd. It is a 2,658 x 1,772 um rectangle with six SRAM macros inside,
routed on met1 to met4, with its supply straps on met5. The scaler has one
instance. The top level receives the GDS, the abstract, timing and netlist
views, and the constraints of both modes, ``func`` and ``shift``. What the
block does at its ports and registers is specified in the interface
specification (Dushanbe-DPRX interface), and how it works in the specification
(Dushanbe-DPRX specification).

Release 2.4 is a new layout by the project's own flow from synthesis to the
GDS (run record Release 2.4), with release 2.3's function and one mend: a
realignment that keeps the last alignment marks valid the word that holds
the realigning BS or SR in either slot, so that line's VB-ID is read and no
frame start is lost (design review, row L1). Release 2.3 mended three faults:
a realignment that finds the lanes at their last skew keeps the last
alignment in either symbol slot, so a single BS or SR on one lane costs at
most the rest of the frame in progress, a control symbol in place of a VB-ID
adds no frame start, and no FIFO word that the pixel side may still read
changes as a link reset asserts (rows K1 to K3). Release 2.2 mended a
single BS or SR on one lane only where the realigning line's BS fell in the
slot of the aligning line's, an SR that counts only on all four lanes, a read
fault that shows the fill colour from its row's first pair, ``STATUS`` that
shows eligibility with its parts, and the loop's signed nominal target (rows
J1 to J5).
``VERSION`` reads 0x00020400. It keeps release 1.0's outline, pin sides and
ranges, macro rows and supply grid, and release 2.0's pin placement. The
block is timed with ``pix_clk`` at 12.886 ns, its period at full positive
trim, and with each clock's duty cycle anywhere from 45% to 55% (section
Clocks). Unless a figure names another release, the layout figures on this
page are release 2.4's, from its record run. The README (Dushanbe-DPRX,
section Status) says what stays open for the project.

Outline and pins
----------------

The outline is 2,658 x 1,772 um, with the origin at its south-west corner.
The LEF blocks all layers up to met5 over the whole die, so the top level
routes nothing across the block and meets it only at its pins. Signal pins
are on met3 on the west and east edges (0.3 um wide, reaching 0.8 um into the
die) and on met2 on the north and south edges (0.14 um wide, 0.485 um deep).

The floorplan gives each interface a range of its edge, and the pin placer
puts the pins inside it. Positions are pin centres along the edge, in the
layout of commit ``ab90eaa``:

=========================================  =====  =====  =========================  ==================
ports                                      edge   layer  placed (um)                range (um)
=========================================  =====  =====  =========================  ==================
``link_a_symbols[79:0]``                   west   met3   y 972.7 to 1,575.2         y 896 to 1,750
``link_a_clk``                             west   met3   y 1,274.7                  y 896 to 1,750
``link_a_lock_lost``                       west   met3   y 1,027.1                  y 896 to 1,750
``link_b_symbols[79:0]``                   west   met3   y 294.1 to 834.0           y 21 to 876
``link_b_clk``                             west   met3   y 874.8                    y 21 to 876
``link_b_lock_lost``                       west   met3   y 873.5                    y 21 to 876
``video_data[47:0]``                       east   met3   y 1,055.7 to 1,127.8       y 588 to 1,227
``video_de``                               east   met3   y 1,051.6                  y 588 to 1,227
``video_hsync``, ``video_vsync``           east   met3   y 990.4, 1,096.5           y 588 to 1,227
``rst_n``                                  north  met2   x 317.2                    x 20 to 428
``cfg_clk``                                north  met2   x 413.8                    x 20 to 428
``reg_wdata[31:0]``                        north  met2   x 20.9 to 388.0            x 20 to 428
``reg_rdata[31:0]``                        north  met2   x 389.9 to 420.2           x 20 to 428
``reg_addr[7:0]``                          north  met2   x 421.1 to 427.6           x 20 to 428
``reg_ack``, ``reg_req``, ``reg_write``    north  met2   x 412.9, 388.9, 365.9      x 20 to 428
``pix_clk``                                north  met2   x 1,147.93                 fixed
``scan_clk``                               north  met2   x 1,153.91                 fixed
``pll_trim[23:0]``                         north  met2   x 1,874.7 to 1,895.9       x 1,874.5 to 2,638
``scan_en``                                south  met2   x 20.9                     x 20 to 2,638
``test_mode``                              south  met2   x 392.6                    x 20 to 2,638
``scan_in[7:0]``                           south  met2   x 21.9 to 2,637.4          x 20 to 2,638
``scan_out[7:0]``                          south  met2   x 1,328.2 to 1,335.6       x 20 to 2,638
``VDD``, ``VSS``                           west,  met5   every strap end            see Supply
                                           east
=========================================  =====  =====  =========================  ==================

``pix_clk`` and ``scan_clk`` are fixed by the floorplan about 3 um either
side of the centre of the first gap of macro row A (x 1,121.0 to 1,181.3),
where the pixel clock trunk runs down into the block. They move only when the
floorplan moves the macros. The other pins are placed again with every
layout, anywhere inside their range. The pin placer orders the bits of a bus
by the wiring inside, not by index, so each bit's position must be taken from
the LEF. The link PHYs belong west of the block, the video consumer east of
it, and the register master and the pixel PLL north of it.

Supply
------

The supply pins are the met5 straps, named ``VDD`` and ``VSS`` in the LEF.
Each net has 64 straps, 1.6 um wide, which run east to west across the whole
die and alternate with those of the other net every 13.6 um. The straps also
cross the macros and join their ``vccd1`` and ``vssd1`` pins, and the block
has no other supply connection.

=======  ===================================  =====
net      strap centres, y (um)                count
=======  ===================================  =====
``VSS``  24.48 + 27.2 k, k = 0 to 63          64
``VDD``  38.08 + 27.2 k, k = 0 to 63          64
=======  ===================================  =====

The chip grid must feed every strap at both ends, on the west edge (x 0 to
1.6 um) and on the east edge (x 2,656.4 to 2,658 um). The block's IR analysis
takes these 256 strap ends as its ideal sources. A strap fed at one end
only is outside what we analysed.

IR drop
~~~~~~~

Static drops add up through the levels of the hierarchy. The chip grid drops
from the supply to the strap ends, and the block drops from the strap ends to
its cells. The block's share of the chip budget is 2% of the supply on each
rail at the slow corner (32 mV at 1.60 V), measured from ideal strap ends. The
chip budget must therefore hold this 2% and the top level's own drop up to the
strap ends. A chip budget of 5%, for example, leaves the top level 3% from the
supply to the strap ends. Inside the block the met5 straps were sized for 1.5%
and met4 and the rails for the rest.

The sign-off run on the layout of commit ``ab90eaa`` gives these figures, at
ss, 1.60 V, 100 C, with the activity of the testbench's workload run (short
raster, both inputs active):

===================================  ======================================
figure                               value
===================================  ======================================
block power                          108 mW, about 67 mA on each rail
of which the six SRAM macros         55.6 mW (9.27 mW each)
current at a strap end, on average   about 0.5 mA
worst drop on ``VDD``                0.35% (5.60 mV)
===================================  ======================================

The specification (section Memories) gives 5 mW per macro for IR analysis.
The sign-off run adds these 5 mW to what the SRAM's typical view gives for the
workload activity, so each macro drew 9.27 mW there. The figures rest on that
view and are estimates. If the chip budget leaves the block less than 2%, the
measured 0.35% shows how much room there is, and we can take a tighter limit.

Clocks
------

==============  ========================  =====================  ===================================
clock           source                    frequency              behaviour
==============  ========================  =====================  ===================================
``link_a_clk``  PHY A                     81.0 MHz, 0.5% down    stops on loss of lock, restarts at
                                          spread                 any time
``link_b_clk``  PHY B                     81.0 MHz, 0.5% down    as link A
                                          spread
``pix_clk``     pixel PLL                 77.0 MHz               never stops while powered
``cfg_clk``     top level, with the       27.0 MHz               may stop in standby
                register master
``scan_clk``    test controller           25.0 MHz               shift only, held low otherwise
==============  ========================  =====================  ===================================

The four functional clocks are asynchronous to each other, and the block
synchronizes all crossings itself, so the top level needs no relation
between them. Down-spread only lowers the link frequency, so the links are
closed at 81.0 MHz.

Each clock's high phase must last 45% to 55% of its period, and no clock may
give a pulse shorter than 45% of its period, not even as it stops or starts.
This range is an assumption of the block, for each clock's owner (the PHYs,
the pixel PLL, the top level and the test controller) to confirm. The block
times every path from one edge of a clock to the other (SRAM reads, the
falling-edge loss capture flops, the scan lock-up latches) at 45% of the
period: the constraints add the 5% that the ideal waveform's half period does
not show to the setup uncertainty of those paths, in both modes and in the
hand-off SDC. A clock outside the range must be timed again.

Each clock's tree starts at its pin. The project's clock report (``make
clock-report``) measures every tree of the layout of commit ``78396d7`` (release 2.4) at
ss, with maximum-RC parasitics and the 5% early and late derates, from the
clock pin to every register clock pin with its active edge and both clock pins
of every SRAM. Skew is the specification's: the late arrival at one sink less
the early arrival at another, less the pessimism of their common path, over
every pair (specification, section Clock trees). In ``shift`` all four trees
run from ``scan_clk``, and the report still groups the sinks by the clock mux
at the root of their tree. In ns:

==============  =====  ============  ==========  =============  ===========
domain          sinks  latest sink,  skew,       latest sink,   skew,
                       ``func``      ``func``    ``shift``      ``shift``
==============  =====  ============  ==========  =============  ===========
``link_a_clk``  4,043  1.87          0.18        2.98           0.18
``link_b_clk``  4,043  2.28          0.23        3.39           0.23
``pix_clk``     1,877  3.10          0.58        3.37           0.58
``cfg_clk``     954    2.13          0.26        2.65           0.26
==============  =====  ============  ==========  =============  ===========

The block's targets are 3.5 ns of insertion delay and 0.6 ns of skew in each
domain. Release 2.4 keeps 150 ps of margin to the insertion delay (3.35 ns)
everywhere but in link B's tree in ``shift`` (3.39 ns), and to the skew
(0.45 ns) everywhere but in the pixel domain, whose 0.58 ns is 25 ps inside
the limit (0.46 ns at release 2.3). The pixel skew is set by a late flop of
FIFO A's write-pointer synchronizer on the free branch against the early
clock pin of one of line buffer B's SRAMs behind its gate, so it rests on the
SRAM's timing view (section SRAM estimates). The two falling-edge loss capture flops are the
library's falling-edge flops on leaves of the pixel tree, counted from the
clock's falling edge, and the lock-up latches ahead of them share the leaves
of the flops ahead. Measured so, release 1.2's pixel skew was 0.67 ns, over
the limit; its report of then, which left the derates out, gave 0.45 ns
(design review, row G1).

The top level balances its own registers that exchange data with the block
against the clock arrival at the block's port registers, which the Liberty
views also carry. The mean arrival there is a sign-off figure. The largest
offset of a port register from its clock's mean, over all clocks and corners,
is 0.08 ns, on ``pix_clk`` in ``func`` at ss (a bit of ``video_data``). These
come from the sign-off run on the layout of commit ``ab90eaa``, in ns:

==============  =====  =====  =====  =====
clock           mode   ss     tt     ff
==============  =====  =====  =====  =====
``link_a_clk``  func   1.75   0.99   0.68
``link_b_clk``  func   1.75   1.00   0.69
``pix_clk``     func   2.58   1.45   0.99
``cfg_clk``     func   2.25   1.21   0.80
``scan_clk``    shift  2.78   1.57   1.07
==============  =====  =====  =====  =====

Port budgets
------------

Each synchronous port has a budget, the external delay that the constraints
take. An input budget is the latest arrival after the clock edge, and an
output budget is the time the receiver outside needs before the next edge.
The budgets count from the mean arrival of the clock at that interface's port
registers inside the block (the table above), not from the clock pin, so the
block's tree delay lies outside them. Minimum delays are 0 ns. The block was
closed with a ``sky130_fd_sc_hd__buf_4`` driving each input and 20 fF on each
output.

==========  ============================================  ==============  =======  =======  =======
interface   ports                                         clock           mode     input    output
==========  ============================================  ==============  =======  =======  =======
link A      ``link_a_symbols[79:0]``                      ``link_a_clk``  func     5.0 ns
link B      ``link_b_symbols[79:0]``                      ``link_b_clk``  func     5.0 ns
video       ``video_data[47:0]``, ``video_hsync``,        ``pix_clk``     func              6.5 ns
            ``video_vsync``, ``video_de``
PLL         ``pll_trim[23:0]``                            ``pix_clk``     func              5.8 ns
registers   ``reg_req``, ``reg_write``, ``reg_addr``,     ``cfg_clk``     func     13.0 ns
            ``reg_wdata``
registers   ``reg_ack``, ``reg_rdata``                    ``cfg_clk``     func              13.0 ns
scan        ``scan_in[7:0]``                              ``scan_clk``    shift    20.0 ns
scan        ``scan_out[7:0]``                             ``scan_clk``    shift             20.0 ns
==========  ============================================  ==============  =======  =======  =======

For example, a PHY word launched by an edge of ``link_a_clk`` must reach the
``link_a_symbols`` pins within 5.0 ns of that edge's arrival at the input
registers, about 7.2 ns after the edge at the pin at ss. It must also stay
stable until that arrival, which at ff is only 0.87 ns after the pin. The top
level times these paths with the Liberty views, whose arcs include the tree
delays, so the budgets are the split we designed to and the views are the
check.

``rst_n`` and ``link_x_lock_lost`` have no clock. Inside the block the paths
from them are bounded to 12.345 ns, with no hold check. Since release 1.1 the
loss flags also set the loss capture flops on ``pix_clk``, whose release may
fall in their recovery or removal window by design, and those flops hold the
link's reset synchronizer. That last path is a crossing from ``pix_clk`` to the
link clock and has the bound of the other crossings between the two clocks,
one link period. ``test_mode`` is
static. ``scan_en`` is constant in both modes (0 in ``func``, 1 in ``shift``)
and is never timed, which is why it changes only while ``scan_clk`` is
stopped. In ``func`` the constraints take ``scan_in`` as 0, so the top level
holds it there. ``scan_out`` then shows the last flop of each chain and has no
budget, and the top level must not use it. In ``shift`` the functional inputs
are taken as constant and the tester holds them still, and the functional
outputs toggle with the shifted data.

Reset
-----

``rst_n`` is active low. It asserts the reset of all domains at once, and each
domain releases it through two flops on its own clock, so the top level may
release it at any time. Each link clock drives a second synchronizer of the
same kind, which ``rst_n`` alone resets, for the link's half of the status
snapshot's handshake, so a loss flag never resets that handshake. A domain
leaves reset at the second rising edge of its clock after the release, so
``pix_clk`` and ``cfg_clk`` must run then, and a link whose clock is stopped
stays in reset until the clock runs. ``rst_n`` must stay low for at least four
``cfg_clk`` periods (148 ns) with ``pix_clk`` and ``cfg_clk`` running. The
testbench holds it for three to four periods, and shorter pulses have not been
simulated.

While the block is in reset the video outputs and ``pll_trim`` are 0, and the
register port ignores requests and gives no ``reg_ack``. After the release the
output starts a frame at once, with the reset raster (1920 x 1200), and shows
the fill colour until it has acquired an input.

``test_mode`` must be 0 in functional use. It gates the resets off, forces
the clock gates open and deselects the SRAMs. The block also needs a reset
after each scan shift (section Scan).

PLL trim
--------

``pll_trim`` steers the pixel PLL. It comes from flops on ``pix_clk``:

=================  ===============================================================
property           value
=================  ===============================================================
format             24-bit two's complement
reset value        0, which asks for the PLL's centre frequency
sense              a larger value asks for a higher ``pix_clk`` frequency
weight             one LSB is 2^-30 of the nominal frequency (0.93 ppb)
range              -2^23 to 2^23 - 1 (about +-0.78%), saturating at both ends
update             all 24 bits on one ``pix_clk`` edge, at most once a frame,
                   within 64 pixel clocks of the output's frame start
=================  ===============================================================

The PLL's owner has not confirmed this format yet, and must do so before the
block is integrated: the sense, the centre at 0, the LSB weight and a range
of at least +-0.78%. If the PLL differs, the conversion belongs at the top
level. A different LSB weight can also be met by scaling ``LOOP_GAIN_P`` and
``LOOP_GAIN_I``, but the gains are unsigned, so a PLL of the opposite sense
needs the word inverted at the top level, or the loop runs away from its
target. A PLL that samples the word on another clock must take two equal
samples before using it, because the bits are not Gray-coded.

The PLL must change frequency without runt pulses on ``pix_clk``. At full
positive trim the period is 12.886 ns, and since release 2.0 the block, its
constraints and the hand-off SDC time ``pix_clk`` at that period, the fastest
the block can command (up to release 1.2 they gave the centre's 12.987 ns).
The top level closes its side of ``pix_clk`` at 12.886 ns too.

Link clock loss and restart
---------------------------

Each PHY owns its link clock and its loss flag, and must keep this contract:

#. It raises ``link_x_lock_lost`` at least four cycles of its own clock before
   the clock stops.
#. The clock stops and restarts without a pulse shorter than 45% of its
   period (section Clocks).
#. The flag stays high while the clock is stopped and falls only once the
   clock runs again at its frequency.
#. The flag is a clean level from a flop. Since release 1.1 it may be of any
   width down to the minimum pulse width of the kit flops' reset pins, 0.68 ns
   at ss and 0.21 ns at ff for the block's flops at a fast edge (a slower
   edge needs more, up to 4.2 ns at a 2.5 ns transition at ss). Release 1.0
   asked for two ``pix_clk`` periods (26 ns).

Each PHY must also deliver symbol-aligned words, with at most 28 symbols of
skew between lanes (``2 * DESKEW_DEPTH - 4`` at the depth of 16). The skew
between lanes stays constant while ``link_x_lock_lost`` is low, and a PHY
whose skew changes raises the flag.

With the contract kept, the flag sets two capture flops on the pixel clock,
one on each edge, and the pixel side sees the loss through a two-flop
synchronizer behind them within three pixel clocks, however short the flag.
The capture flops, not the flag itself, reset the link's domain at once,
whether the clock runs or not, and hold that reset until the synchronized
loss has fallen again, at least three pixel clocks and one link clock
(51.0 ns). So every flag that resets the link domain gives it a whole
reset and reaches the pixel side, and a flag that the input path filters
before the capture flops resets neither (specification, section Resets). That input's pixel clock gate closes,
its buffer is no longer trusted, and if it was active, the fill colour
replaces its pixels within eight pixel clocks of the flag. A flag that rises
at least four pixel clocks before the decision sample switches to an eligible
standby in that blanking. After the flag falls, the link leaves reset at the
second edge of its clock and relocks, and the input is eligible again within
512 lines plus one frame (1.4 frames at full size) once its fill is inside
the window. The flag may also rise and fall while the clock keeps running,
and the input is then treated as a stopped one. The link registers keep the
last status snapshot taken before the loss until snapshots run again after
the restart. The loss clears the snapshot's valid flag, and the config side
copies only a valid snapshot.

The four cycles of warning put the link domain in reset before the last,
possibly uneven, pulses of a stopping clock, and the flag held through the
restart keeps it there while the clock settles. The cases below show what the
block does when the contract is broken. They are worked out from the RTL. The
testbench keeps the contract (flag raised four to twelve cycles ahead,
glitch-free clocks), so none of them has been simulated.

Flag late, clean stop
   The reset acts when the flag rises, so a late flag only delays the loss.
   Until it rises the block behaves as for a stop without a flag.

Stop without a flag
   The link domain freezes with its state, and the pixel side is not told.
   The FIFO drains and the input's writer stops, while the output keeps
   reading that buffer until it reaches a row that was not written, within
   about one fill of active pixels (1,104 pixels at the target, about half
   an active line). That read gives the input a read fault, so it is no longer
   eligible. The fill colour replaces its pixels from the first pair of that
   row, so no older buffer contents reach the port, and the input fails over
   at the next decision. The same read fault keeps it ineligible in each
   later frame. Its pixel clock gate stays open, and its link status and
   link registers keep their last values, so software sees only that the
   input is no longer eligible and that ``LINK_x_FRAMES`` stands still.

Restart without a flag
   The link domain goes on from the state it froze in, while the source has
   moved on. The descrambler keeps its old key until the link's next SR, which
   comes every 512 lines, so until then that input's pixels, VB-ID and frame
   starts are wrong, and nothing in the block marks them as wrong. The input
   can become eligible and be shown in that time. A loss flag or ``rst_n``
   ends it.

Skew change without a flag
   The lanes realign on the next lines at the new skew, and the realignment
   clears scrambler sync, so that input's unpacker decodes nothing until the
   next SR, up to 512 lines. A slip of every lane by the same number of
   symbols is not a skew change. The lanes stay aligned and nothing is
   detected, but the descramblers are out of step until the next SR, so that
   input's data, VB-ID and frame starts may be wrong until then.

Runt pulses on a link clock
   While the flag is high a runt is harmless. The link domain, its reset
   synchronizer included, is held in reset, and the link's half of the
   snapshot handshake, which only ``rst_n`` resets, is behind a clock gate
   that stays closed until the link's reset ends. Its acknowledge synchronizer
   sees the runt too, but the clean edges before the link leaves reset refresh
   it. Without the flag a runt can leave any register of the link domain
   wrong, the FIFO's write pointer and its Gray copy included, and the block
   does not detect every such fault. The input's pixels are then not
   guaranteed until its next loss or ``rst_n``. The same holds for a flag that
   falls before the clock runs cleanly, since the domain then leaves reset on
   uneven pulses.

Flag pulse shorter than the reset pins' minimum pulse width
   Such a pulse is outside the kit's limits. On the routed netlist with
   delays it either acted as a long flag or was filtered before the capture
   flops and reset neither domain (netlist sweep of short flags, 0.35 and
   0.4 ns at ss, 0.12 ns at ff). In silicon it may also leave a capture flop
   metastable; the loss synchronizer resolves that for the pixel side, but
   the link's reset synchronizer takes the same flop's output, so the block
   does not promise a whole link reset for it. Release 1.0 had the same gap for any flag shorter than two
   pixel clocks.

A PHY that cannot promise the four cycles of warning needs help from the top
level. A monitor that raises the flag soon after the clock stops, and holds
it until the clock has run cleanly again, gives the late-flag behaviour,
which is safe as long as the stop itself gives no runt.

Config clock in standby
-----------------------

``cfg_clk`` may stop while the scaler is in standby. It must stop and start
without a runt pulse, because a runt can corrupt any register, and a
corrupted setting travels to the pixel and link domains like a write. All
testbench runs but one spend their first frame with ``cfg_clk`` stopped.

While ``cfg_clk`` is stopped, these freeze:

* the register port, where a request waits without ``reg_ack`` and is
  accepted at the first edge after the restart,
* the status registers (``STATUS``, the fills, ``PLL_TRIM``, the counts and
  the link registers), which keep their last snapshot,
* a settings transfer that had not started, such as one waiting for the
  acknowledge of the transfer before it, with any raster commit or counter
  clear that rides along.

Everything else runs on. Both links, the buffers, the timing generator,
switching, failover, acquisition and the phase loop with ``pll_trim`` use the
settings they last received. A transfer that started before the stop still
lands in the pixel or link domain, which needs only its own clock, and only
its acknowledge waits. A link that restarts during standby loads the held
settings from the config side as it leaves reset, so it runs on the
programmed values.

Stop ``cfg_clk`` no sooner than eight config clocks after the last register
write. By then every transfer has started or waits for a link in reset, so
none is ready to leave at the first edge after the restart. A transfer that
is ready when the clock stops leaves at that first edge, which may meet the
first load of a link that lost lock and restarted during the stop, and the
link may then load a setting as it changes (specification, section Resets,
first-load rule). The block does not detect a stop that breaks this rule.

The register file clocks its programmed registers and both copies of every
transfer and snapshot through 13 clock gates of its own (specification,
section Clock trees). The seven on ``cfg_clk`` close with the clock, because
a stopped clock gives them no edge to pass. The six on the pixel and link
clocks open in the cycle their side loads and in the block reset, so a
transfer still on its way lands as described above. The gates of the links'
settings transfers also open while their link alone is in reset, so a
restarting link loads the held settings, and those of the links' status
snapshots stay closed then. The top level therefore needs no gating of its
own for standby, only the clean stop and start of ``cfg_clk``.

``rst_n`` during standby resets all domains at once. The pixel and link
domains leave reset on their own clocks and load the reset values, since
``rst_n`` clears the held settings too, so the output returns to the reset
raster. The config domain stays in reset until ``cfg_clk`` runs again.

Scan
----

The block has two modes. Capture is not one of them. No constraints time the
block with ``test_mode`` at 1 and ``scan_en`` at 0, so the chains serve for
shift tests only (chain integrity and flush), not for capture patterns.

=========  =============  ===========  ===============================================
mode       ``test_mode``  ``scan_en``  clocks
=========  =============  ===========  ===============================================
``func``   0              0            ``link_a_clk``, ``link_b_clk``, ``pix_clk``,
                                       ``cfg_clk``, each through its clock mux
``shift``  1              1            ``scan_clk`` to every register through the muxes
=========  =============  ===========  ===============================================

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, each inside one
functional domain. All flops are in a chain except the synchronizer stages
ahead of the last (60 flops), which feed only their next stage. Since release
2.0 the four loss capture flops are in chain 6. Its two falling-edge flops
load on the falling edge of ``scan_clk``, each behind a lock-up latch that
holds the bit of the rising-edge flop ahead over the high phase, so the chain
still moves one stage a cycle. Within a domain
the flow walks the flops in 40 um bands from the south, west to east in one
band and back in the next, and cuts the walk into that domain's chains in
turn. Chain 0 therefore holds link A's southern flops and chain 2 its
northern ones. The netlist views carry the exact order, from each flop's scan
input back to the one before it. Lengths in the closed layout of commit
``52178a4`` (releases 1.0 to 1.1.1), at release 1.2, whose ECO added each
link's 56 MSA staging flops as one run to one chain of that link, and at
releases 2.0, 2.2, 2.3 and 2.4, each stitched anew:

=====  ========  =====  =====  =====  =====  =====  =====  =================================
chain  domain    1.0    1.2    2.0    2.2    2.3    2.4    part of the domain
=====  ========  =====  =====  =====  =====  =====  =====  =================================
0      link A    1,314  1,370  1,333  1,342  1,344  1,344  southern third
1      link A    1,315  1,315  1,333  1,343  1,345  1,345  middle third
2      link A    1,315  1,315  1,334  1,343  1,345  1,345  northern third
3      link B    1,314  1,314  1,333  1,342  1,344  1,344  southern third
4      link B    1,315  1,315  1,333  1,343  1,345  1,345  middle third
5      link B    1,315  1,371  1,334  1,343  1,345  1,345  northern third
6      pixel     1,727  1,727  1,731  1,836  1,836  1,836  whole domain, two lock-up latches
7      config    939    939    939    939    939    939    whole domain
=====  ========  =====  =====  =====  =====  =====  =====  =================================

The scan flops shift on the rising edge of ``scan_clk`` (the two falling-edge
flops behind their lock-up latches), so a bit that enters ``scan_in[i]``
leaves ``scan_out[i]`` after as many rising edges as the chain has flops. A
full load takes 1,836 edges, 73 us at 25 MHz. The project's
shift simulation on the routed netlist passes through all eight chains, with
``rst_n`` and both loss flags toggling during the shift.

The clock muxes at the domain roots are plain multiplexers, not glitch-free
ones, and ``test_mode`` and ``scan_en`` are not timed. Both therefore change
only while ``scan_clk`` is held low, in this order.

Entering ``shift``:

#. Hold ``scan_clk`` low. The functional clocks may keep running.
#. Raise ``test_mode``. The clock roots switch to the low ``scan_clk`` and
   see at most a falling edge. ``test_mode`` also gates the raw resets off,
   which releases all domains from reset, opens the clock gates and
   deselects the SRAMs.
#. Raise ``scan_en``.
#. Wait at least one ``scan_clk`` period (40 ns), then shift.

Leaving ``shift``:

#. Stop ``scan_clk`` low and lower ``scan_en``.
#. Pull ``rst_n`` low. It has no effect yet, because ``test_mode`` gates it
   off.
#. Lower ``test_mode``. The roots return to the functional clocks, which can
   give a runt pulse there, but the reset now reaches all domains, and all
   flops of the block have an asynchronous reset, so none keeps what the
   runt did.
#. Release ``rst_n`` after at least four ``cfg_clk`` periods, as for any
   block reset.

The registers hold shifted data after a shift, so this reset is needed in any
case. Lowering ``test_mode`` without it leaves the block in an unknown state.

SRAM estimates
--------------

The six macros (``sky130_sram_2kbyte_1rw1r_32x512_8``) have one timing view,
typical (tt, 1.8 V, 25 C). The block uses it at all corners with twice the
derate of the cells (0.90 early, 1.10 late). Any figure that rests on the
SRAMs is therefore an estimate: the read capture paths, which have half a
pixel clock, the write paths into the macros, the macro clock pins in the
skew and insertion figures, and the SRAM power with the IR drop that follows
from it.

The view's tables stop at 40 ps of input transition, and the view limits its
inputs to 40 ps, which no cell can drive over these distances. The flow reads
a copy without that limit and holds the SRAM inputs to the block's 1.0 ns
limit instead. In the closed layout of commit ``52178a4`` the SRAM input slews
reach 0.81 ns at ss, on a write address pin of bank 0 in row A, with a write
data pin of bank 1 in row A next (0.75 ns), and 0.51 ns at tt, on that address
pin. The SRAM delays and checks there are therefore extrapolated far beyond
the table. These slews were read in the layout tool from the final database
with its extracted parasitics of each corner, under the functional
constraints. The electrical check of the sign-off run gives the same address
pin figures to within 2 ps.

None of this reaches the top level directly. No path from or to a port of the
block passes through an SRAM, so no arc of the block's Liberty views rests on
the SRAM view, and the risk stays in the block's own read and write timing.

Hand-off views
--------------

``make views`` writes the released layout's hand-off set into
``build/dprx/handoff`` from the full flow's final database, building the
layout first if needed (the ``HANDOFF`` rules of the Makefile, with the views'
checks in ``handoff.mk``; ``make check-views`` runs those checks on that set).
An earlier release's set is built by ``make views`` at its own commit.

==========================  =====================  ===================================================
view                        file                   contents
==========================  =====================  ===================================================
GDS                         ``dprx.gds``           full layout with the kit's cells and the SRAM macros
                                                   merged in, pin shapes on the drawing datatype as
                                                   well as the pin datatype
LEF                         ``dprx.lef``           outline, signal pins, the ``VDD`` and ``VSS``
                                                   straps, all layers to met5 blocked
Liberty, slow               ``dprx_slow.lib``      ss, 1.60 V, 100 C, maximum RC, both modes
Liberty, typical            ``dprx_typical.lib``   tt, 1.80 V, 25 C, nominal RC, both modes
Liberty, fast               ``dprx_fast.lib``      ff, 1.95 V, -40 C, minimum RC, both modes
netlist                     ``dprx.v``             routed netlist without supply pins, scan chains
                                                   stitched, fill cells left out
netlist with supplies       ``dprx_pg.v``          the same netlist with ``VDD`` and ``VSS`` as ports
                                                   and every cell's and macro's supply pins tied to
                                                   them, tap cells included
SPEF, slow                  ``dprx_slow.spef``     maximum RC
SPEF, typical               ``dprx_typical.spef``  nominal RC
SPEF, fast                  ``dprx_fast.spef``     minimum RC
SDC, ``func``               ``dprx_func_*.sdc``    functional constraints as read on the routed layout,
                                                   one file for each corner (table below)
SDC, ``shift``              ``dprx_shift_*.sdc``   shift constraints as read on the routed layout, one
                                                   file for each corner (table below)
constraints                 ``constraints/``       ``func.sdc``, ``shift.sdc`` and ``common.sdc`` as the
                                                   Liberty views were written from them, with the
                                                   input drivers taken out of ``common.sdc``
==========================  =====================  ===================================================

Both netlists are written in one session from the final database. The one
with supplies ties the cells' ``VPWR``, ``VPB``, ``VGND`` and ``VNB`` and the
macros' ``vccd1`` and ``vssd1`` to ``VDD`` and ``VSS``, the block's only supply
connections, which reach the chip through the met5 straps (section Supply).
No check of our own reads it; sign-off's LVS compares the layout with the
database it comes from.

Each corner's Liberty view serves both modes. It is written in two sessions
that load that corner's libraries and SPEF alone, from the mode constraints
without the input drivers. The ``shift`` model comes first, and the ``func``
model then takes in its ``scan_clk`` pin and every arc related to
``scan_clk``. A view thus holds the functional ports' arcs on their own
clocks, and the ``scan_clk`` arcs of ``scan_in``, ``scan_out`` and the
functional outputs, which toggle with the shifted data in ``shift``. In each
mode the top level defines that mode's clocks, and the arcs of the other
mode's clocks time nothing. ``make check-liberty`` times every port through
each view and on the routed block in both modes. Since release 2.0 it allows
a view to be pessimistic by 15 ps and optimistic only by the figures' rounding
(0.1 ps). The timing-model writer's output tables jump from the port's own
wire to loads far beyond a top level's, and it times the input checks with
every output heavily loaded, so each view is mended in the session that
writes it: every budgeted output is timed again at the constraints' load and
its doublings, and every budgeted input's setup and hold take the block's own
figure. Release 2.4's views pass: no figure is optimistic beyond the 0.1 ps
rounding, and none differs from the block's by more than 0.3 ps, all of it
pessimistic (run record Checks of the hand-off views, section Release 2.4). Arcs of ports without a budget keep the writer's
tables.

There is one SDC for each mode and corner. Each names, for every port budget,
the internal register that stands for the clock's mean arrival at that
corner, so it applies to the block's netlist with the SPEF of the same corner
(alone, or flat at the top level), not to the Liberty views. The trees spread
differently at each corner, and sign-off chooses the register again at each
one. A top level with mode and corner scenarios therefore reads, in each
scenario, the SDC of that mode and corner:

=========  =======  ==========================  =====================  =================================
mode       corner   SDC                         SPEF                   cell Liberty of the kit
=========  =======  ==========================  =====================  =================================
``func``   slow     ``dprx_func_slow.sdc``      ``dprx_slow.spef``     ``sky130_fd_sc_hd__ss_100C_1v60``
``func``   typical  ``dprx_func_typical.sdc``   ``dprx_typical.spef``  ``sky130_fd_sc_hd__tt_025C_1v80``
``func``   fast     ``dprx_func_fast.sdc``      ``dprx_fast.spef``     ``sky130_fd_sc_hd__ff_n40C_1v95``
``shift``  slow     ``dprx_shift_slow.sdc``     ``dprx_slow.spef``     ``sky130_fd_sc_hd__ss_100C_1v60``
``shift``  typical  ``dprx_shift_typical.sdc``  ``dprx_typical.spef``  ``sky130_fd_sc_hd__tt_025C_1v80``
``shift``  fast     ``dprx_shift_fast.sdc``     ``dprx_fast.spef``     ``sky130_fd_sc_hd__ff_n40C_1v95``
=========  =======  ==========================  =====================  =================================

Read at another corner, an SDC gives port slacks that differ from sign-off's.
On the layout of commit ``52178a4`` the slow corner's ``shift`` SDC read at tt
gave 30.7 ps more ``scan_out`` hold slack than sign-off found, which is margin
the block does not have.

Each SDC is written by OpenROAD from the final DEF with that corner's Liberty
and SPEF alone, the way sign-off reads the project's constraints. On the
layout of commit ``78396d7`` (release 2.4) ``make check-sdc``, which reads
each one in a fresh OpenSTA session with only the netlist, the kit's Liberty
and the SPEF, found all 30 worst slacks within 0.4 ps of sign-off's; the check
allows 10 ps, and at most 0.5 ps above sign-off's figure, its rounding (run
record Checks of the hand-off views, section Release 2.4). The SRAM macros take their
one typical view in every scenario (section SRAM estimates). A timer that
takes the reference register's early clock arrival for setup and its late
arrival for hold reports output slacks 50 to 300 ps lower than these with the
same files, which is on the safe side.

Worst slacks alone would pass an SDC without the duty-cycle allowance (section
Clocks), because at ss the worst ``func`` setup path is a full-cycle one. The
check therefore also times, in each scenario, the worst path from one edge of
a clock to the other in two places: an SRAM read, whose data leaves the macro
after the falling edge, and a path into or out of a falling-edge loss capture
flop (``held_fall`` in ``u_loss_capture_a`` and ``u_loss_capture_b``).
Sign-off's report gives only the worst path of each kind, so these are
compared with the same paths timed with the project's constraints
(``func.sdc`` or ``shift.sdc`` with ``common.sdc``, read as sign-off reads
them) in a session that is otherwise the same, within the same bounds.
``shift`` times no SRAM read, so there the falling-edge flop is the only
half-cycle figure.

The worst half-cycle slacks of release 2.4, in ns:

=========  ==================  ======  =======  ======
mode       path                ss      tt       ff
=========  ==================  ======  =======  ======
``func``   SRAM read           3.701   4.277    4.572
``func``   falling-edge flop   3.309   4.386    4.751
``shift``  falling-edge flop   14.847  15.857   16.260
=========  ==================  ======  =======  ======

Release 2.4's SDCs give the same slacks and paths as the project's constraints.
The ``func`` SDC at ss without its eight duty-cycle lines (the
``set_clock_uncertainty -setup`` lines between the two edges of each clock)
gives both ``func`` paths 644 ps more slack, 5% of the pixel clock period, and
is refused while every worst slack still agrees with sign-off.

The SDCs are written from the project's constraints, which the set also holds
in ``constraints/``. Those find the registers with a procedure of the sign-off
installation, so only the written SDCs can be read without it.
