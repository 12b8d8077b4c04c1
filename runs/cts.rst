Clock trees
===========

These runs built the four functional trees on the placed design of the
31,000-cell netlist (deskew depth 16) and took each layout through routing to
judge the trees with extracted wires. They decided how the trees are kept
after they are built, how ``scan_clk`` reaches the clock muxes, and which
layers the trunks use. They also show the targets that are still missed.

Skew and insertion delay are measured by ``scripts/clock_report.tcl`` on the
routed layout at ss, 1.60 V, 100 C, with the maximum-RC parasitics and the
constraints' 5 % late derate. Every flop clock pin and every SRAM ``clk0`` and
``clk1`` counts, grouped by the clock mux at the root of its tree, so that
``shift`` is judged per functional domain too. Skew is the spread of the late
arrivals in a domain, and insertion delay the latest of them.

Tree cells sized down by repair
-------------------------------

The first routed layout met setup in ``func``, but the pixel tree reached
3.97 ns and the configuration tree had 1.0 ns of skew, where the tree builder
had reported 2.9 ns and 10 ps. Timing repair had sized the tree afterwards. It
turned the pixel gate ``u_clock_gate_a`` into an ``sdlclkp_1``, put a pair of
inverters between ``pix_clk`` and its mux (0.63 ns) and left an ``inv_2`` in
the middle of the gated pixel tree:

::

     0.261    0.402 v rebuffer7659/Y (sky130_fd_sc_hd__inv_2)
     0.366    0.769 ^ rebuffer7660/Y (sky130_fd_sc_hd__inv_4)
     0.486    1.254 ^ clone_1_u_clock_mux_pix_u_mux/X (sky130_fd_sc_hd__mux2_4)
     0.294   14.619 ^ u_clock_gate_a.u_gate/GCLK (sky130_fd_sc_hd__sdlclkp_1)
     0.650    2.821 ^ clkbuf_3_0_0__1038_/Y (sky130_fd_sc_hd__inv_2)

The tree builder had also copied the pixel mux, so the pixel domain had two
roots. Since then the trees are built with ``-no_gate_clones``, and the stage
marks the clock port nets, the muxes, the gates and every tree cell
``dont_touch`` as soon as the trees stand.

The trunks, which reach no register pin, are routed on met3 and met4
(``CLOCK_ROUTING_LAYERS``). Before that they ran on met1 and met2 and were
detoured round the crowded mouth of the central channel.

============================  =========================  =========================
domain (func, ns)             first route                trees kept, met3 and met4
============================  =========================  =========================
``link_a`` latest / skew      2.232 / 0.349              2.663 / 0.454
``link_b`` latest / skew      2.387 / 0.233              2.520 / 0.289
``pix`` latest / skew         3.797 / 1.193              3.726 / 0.469
``cfg`` latest / skew         3.471 / 1.000              2.257 / 0.274
============================  =========================  =========================

The scan clock trunk
--------------------

``scan_clk`` is no clock in ``func``, where the flow repairs and places, so
repair buffered its net to the four muxes as data, with small cells and
inverter pairs. In ``shift`` the way to the link B mux took 3.8 ns, and link B's
registers saw 5.37 ns. A ``repair_clock_nets`` in shift mode was tried next. It
buffered 41 nets inside the functional trees as well, and the global route
then failed (``GRT-0232``), so it was dropped.

The trunk is now built at placement by the flow itself. The port's input
buffer is made a ``clkbuf_16`` at the pin, one more ``clkbuf_16`` beside it
drives the long trunk west, and one ``clkbuf_16`` stands beside each clock mux,
so that every mux sees a sharp edge. All of it is ``dont_touch``. The way from
``scan_clk`` to the link muxes fell from 3.8 ns to about 1.2 ns. It is still
about 1.6 mm long, since ``scan_clk`` enters on the north edge beside
``pix_clk`` and the link muxes sit by their own pins on the west edge.

Options that were tried and dropped
-----------------------------------

============================================  ============  ===================================
tree builder options                          route         result
============================================  ============  ===================================
default slew aim, clusters of up to 64        overflow 48   kept
``clkbuf_4/8/16`` alone, ``clkbuf_16`` root   failed        latency +0.4 ns, overflow 7,909
``-max_slew 0.12``                            overflow      tree wire 65 to 110 mm, pixel skew
                                              1,657         1.08 ns, link A 0.89 ns
``-max_slew 0.16``, clusters of 24            overflow 658  link A 403 ps at a register
============================================  ============  ===================================

Tighter slew aims made the trees longer and the routing worse. Sign-off's
clock pin slew check was not run on these layouts, since their trees were
worse on every other count. The tree keeps the builder's defaults with
``-max_skew 0.3``.

Hold in shift mode
------------------

In ``shift`` every domain runs from ``scan_clk``, so each crossing becomes a
timed path between two trees. The flow's own timing met hold there by 0.03 ns
at the fast corner while sign-off found -0.14 ns on the same paths (from the
configuration tree to the pixel tree, ``u_pixel_settings.held_data`` to
``destination_data``). Shift mode therefore has a hold margin of its own. At
0.35 ns the shift stage added 10,514 delay cells, at 0.25 ns 3,175, and the
last ECO round a further 1,217. Sign-off's slack check passed on the layout with
0.35 ns.

Result and what still fails
---------------------------

Final layout, ss with maximum RC and 5 % late derate:

==========  =====  ===========  =========  ============  ==========  ===========
domain      sinks  func latest  func skew  shift latest  shift skew  verdict
==========  =====  ===========  =========  ============  ==========  ===========
``link_a``  3,950  3.342        0.306      4.184         0.306       shift fails
``link_b``  3,950  3.262        0.223      4.346         0.223       shift fails
``pix``     1,765  4.106        0.699      4.492         0.699       fails
``cfg``     946    3.130        0.203      4.088         0.203       shift fails
==========  =====  ===========  =========  ============  ==========  ===========

Skew is met in every domain but the pixel one (0.699 ns against 0.6).
Insertion delay is met in ``func`` by the link and configuration trees and
missed by the pixel tree (4.11 ns against 3.5), and missed by every domain in
``shift``, where the scan trunk adds 0.4 to 1.1 ns. Without the 5 % derate the
pixel tree reaches 3.91 ns.

The pixel tree is late for the reason the specification gives in its section
Clock trees: it spans the die. The
placer put the pixel mux in the central channel, about 1,000 um from
``pix_clk``, so the tree first runs down to it, and the latest sinks are line
buffer B's write side in the south channel and the FIFO read sides at the east
end of the west region. The structure that section describes, with the mux and both
gates by the pin and a placed trunk down gap 0 into the central channel, was
not built.
That, and a scan trunk routed on met4, are the next things to try. The figures
of the earlier runs rest on another netlist (the RTL changed between runs), so
the latencies of different rows are not strictly comparable.
