Dushanbe-DPRX integration
=========================

``dprx`` is a hard block for the scaler's top level: a 3:2 rectangle of about
2.6 x 1.75 mm in sky130hd, routed on met1 to met4, with its supply straps on
met5. The scaler has one instance. Its behaviour at the ports and registers is
in the interface specification (Dushanbe-DPRX interface), and its design in
the specification (Dushanbe-DPRX specification).

Hand-off views
--------------

The Makefile builds every view from a clean checkout and the installed tools.

==================  ============================================================
view                content
==================  ============================================================
GDS                 the full layout, with the kit's cells and the six SRAM
                    macros merged in
LEF                 outline, signal pins on their edges, the met5 supply straps
                    as the ``VDD`` and ``VSS`` pins, obstructions on the other
                    routing
Liberty             timing model of the block at the slow corner (ss, 1.60 V,
                    100 C) and at the fast corner
netlist             gate-level Verilog with the macros instantiated and the scan
                    chains stitched
SPEF                parasitics extracted from the routed block
SDC                 one file a mode, ``func`` and ``shift``, with the clocks at
                    their ports, the port budgets and every exception with its
                    written reason
==================  ============================================================

The SRAM macros come with a typical Liberty view only
(``sky130_sram_2kbyte_1rw1r_32x512_8``, tt, 1.8 V, 25 C). The block derates
their timing by 10%, and every figure that rests on them (the read capture,
the write paths into the macros and the macro clock pins' insertion delay) is
an estimate. The top level should treat the block's Liberty arcs the same way.

Supply
------

The block's supply pins are its met5 straps, which run east to west across the
whole die and also cross the macros. The chip grid must feed every strap at
both ends, on the east and the west edge. The block's IR analysis assumes
exactly these sources.

The static drop limit is 2% of the supply on each rail at the slow corner.
In a hierarchy the drops of the levels add, so this is the block's share: the
block keeps its own drop, from the strap ends to the cells, within 2%, and the
top level keeps the drop up to the strap ends within its own share of the
chip's budget. Inside the block the met5 straps are sized for 1.5% and met4
and the rails for the rest. The macros draw 5 mW each in the analysis.

Pins
----

Each port's edge and budget is in the interface specification, section Ports.
Link A's pins are on the west edge's upper half and link B's on its lower
half, the video outputs in the middle of the east edge, the register port,
``pll_trim``, ``rst_n``, ``pix_clk`` and ``scan_clk`` on the north edge, and
the test ports on the south edge. The budgets assume a ``sky130_fd_sc_hd__buf_4`` driving each input and 20 fF
on each output, with minimum delays of 0 ns. The top level must meet them at
the block's pins. The link PHYs should sit west of the block and the video
consumer east of it.

Clocks
------

==============  ================  ===================================================
clock           frequency         requirement on the top level
==============  ================  ===================================================
``link_a_clk``  81.0 MHz, 0.5%    from PHY A, stops on loss of lock and restarts
                down-spread       glitch-free at any time
``link_b_clk``  81.0 MHz, 0.5%    from PHY B, as link A
                down-spread
``pix_clk``     77.0 MHz          from the pixel PLL, never stops while powered
``cfg_clk``     27.0 MHz          may stop in standby
``scan_clk``    25.0 MHz          shift mode only, may be left still in functional use
==============  ================  ===================================================

The four functional clocks are asynchronous to each other, and the block
synchronizes every crossing itself. A stopping or restarting link clock must
never give a pulse shorter than half its period. Each PHY must raise its
``link_x_lock_lost`` at least four of its own clock cycles before the clock
stops, hold it while the clock is stopped, and lower it only after the clock
runs again at its frequency. The block's insertion delay from each clock pin
is held to at most 3.5 ns and its skew to at most 0.6 ns, so the top level
can balance the block's clock pins against its own registers from those
figures.

PLL trim
--------

``pll_trim`` steers the pixel PLL. The specification defines it as 24-bit two's
complement, with 0 (the reset value) at the PLL's centre frequency, a larger
value giving a higher frequency, one LSB worth 2^-30 of the nominal frequency
and saturation at -2^23 and 2^23 - 1 (about +-0.78%). It changes on one edge
of ``pix_clk`` at most once a frame.

The PLL's owner must confirm this format before the block is integrated: the
polarity, the centre, the LSB weight and a range of at least +-0.78%. A PLL
that reads the word on another clock must take two equal samples before using
it. If the PLL's format differs, the conversion belongs at the top level, and
the polarity must be kept, or the phase loop will run away from its target.

Reset
-----

``rst_n`` is active low and asynchronous in assertion. The block synchronizes
its release in every domain, so the top level may release it at any time. A
low pulse of at least 74 ns (two ``cfg_clk`` cycles) gives every flop a clean
reset. ``pix_clk`` must run
during and after the reset. While the block is in reset the register port
gives no acknowledge, the video outputs are 0 and ``pll_trim`` is 0. After
reset the output starts a frame at once and shows the fill colour until it
has acquired an input. ``test_mode`` must be 0 in functional use, because it
gates every reset off.

Scan
----

``test_mode`` and ``scan_en`` select scan shift, in which ``scan_clk`` clocks
every register. Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``,
each inside one functional domain. The netlist view carries the stitched
order, and the top level connects the ports to its test controller. Capture is
not a mode of this block. In functional use ``test_mode`` and ``scan_en`` must
be tied or driven to 0.
