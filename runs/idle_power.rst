Idle power against full load
============================

The target is standard-cell power with both link clocks stopped at most 15%
of full load, at ss 1.60 V 100 C. ``make idle-power`` simulates the idle run
(``+test=idle``) and the workload run (``+test=workload``) on a netlist,
annotates the activity of every pin and reports standard-cell power of each
in OpenSTA. The SRAM macros are left out of both figures.

First figures
-------------

Both runs were made on the placed netlist, without a clock tree and without
parasitics, so the figures are estimates. The second line used parasitics
that OpenROAD estimated from the placed DEF, not extracted ones.

===================================  ===========  ========  =====  ======
netlist                              full load    idle      share  result
===================================  ===========  ========  =====  ======
placed, no parasitics                14.905 mW    3.325 mW  22.3%  fail
placed, estimated parasitics         21.445 mW    4.035 mW  18.8%  fail
synthesized, no parasitics           14.015 mW    3.175 mW  22.7%  fail
===================================  ===========  ========  =====  ======

Cause
-----

A breakdown of the idle run on the synthesized netlist shows that 2.47 mW of
the 3.18 mW is the clock pins of flops that hold their value. We measured it
by repeating the idle run with every non-clock net held still. The pixel and
config clock muxes add 0.34 mW and leakage 0.26 mW. Data switching is about
0.1 mW. The stopped link receivers cost almost nothing beyond leakage, so
the per-input gates do their job.

=========================================  ========  ==========
instance                                   idle mW   clock only
=========================================  ========  ==========
register file                              1.397     1.325
  pixel settings, held copies both sides   0.432     0.424
  pixel status snapshot                    0.290     0.255
  link A status, config-side copies        0.206     0.196
  link B status, config-side copies        0.206     0.196
  programmed registers, counters, port     0.250     0.242
phase tracker                              0.368     0.356
timing generator                           0.298     0.273
pixel clock mux                            0.224
switch control                             0.195     0.192
each FIFO                                  0.136     0.114
config clock mux                           0.116
=========================================  ========  ==========

The register file's held copies and snapshots are clocked every cycle but
load only when a transfer or snapshot lands.

Fix tried
---------

Clock-gate inference in synthesis inserted no gate on this design. It gates
each unit synthesized alone, but not the flat top, whose clocks reach the
registers through the ``clock_mux`` cells. The gates it does infer tie their
test enable low, which would break scan shift. So inference is not the fix.

Routed layout
-------------

On the routed netlist, with the clock trees and with parasitics extracted at
ss 1.60 V 100 C by the sign-off run, the same check passes:

::

   parasitics  272 of 43035 nets without
   workload      63.268 mW standard cells (88.855 mW in all, 25.587 mW SRAM left out)
   idle           8.423 mW standard cells (8.529 mW in all, 0.106 mW SRAM left out)
   idle / workload 13.3%, limit 15%
   IDLE POWER PASS

The clock trees and wires raise full load far more than idle, because most
of the tree buffers, and most of the wire, belong to the two link domains,
which stop in idle. The placed figures above had neither, so they overstated
the share. The margin is 1.7 points, so the gating below is still worth
doing before the next layout.

Fix planned
-----------

Explicit ``clock_gate`` wrappers, with ``test_enable`` on ``test_mode``, on
the register file's programmed registers (write enable), on both sides of
each settings transfer (start and load) and on the snapshots' held and
destination copies (their existing enables). From the clock-only figures this
brings idle to about 1.95 mW and full load to about 12.9 mW, about 15.2%.
Gating the timing generator's raster copies and the phase tracker's enabled
registers as well should reach 12 to 13%. These are estimates made on the placed
netlist. The change is to the frozen RTL, with this record as its reason, and
has not been made.

Second layout
-------------

The second layout (commit 662175c) took out the shift-mode hold cells, built
the clock trees anew and moved the pixel gates and mux beside their pin. On
its routed netlist, with the parasitics that the flow extracts at ss, the
check passes with about the same margin:

::

   parasitics  build/dprx/final_slow.spef, 301 of 39557 nets without
   workload      59.997 mW standard cells (85.584 mW in all, 25.587 mW SRAM left out)
   idle           8.062 mW standard cells (8.169 mW in all, 0.106 mW SRAM left out)
   idle / workload 13.4%, limit 15%
   IDLE POWER PASS

Full load fell by 3.3 mW and idle by 0.36 mW against the first layout. The
shorter link trees cut full load but not idle, since the link trees are
stopped in idle, and the pixel and config trees, which run in idle, are about
as large as before. The margin is 1.6 points, under the 3 points wanted, so
the gating planned above was made (next section).

Register file gated
-------------------

Commit 24e3456 put 13 clock gates in the register file: the programmed
registers behind one on the config clock, and both copies of every settings
transfer and status snapshot behind one a side, each open only in the cycle
it loads. On the synthesized netlist, without a tree or parasitics, the share
fell from 22.7% to 17.3% (idle 3.175 to 2.298 mW, full load 14.015 to
13.295 mW). On the routed netlist of that commit, with the parasitics that
the flow extracts at ss:

::

   workload      53.272 mW standard cells (78.859 mW in all, 25.587 mW SRAM left out)
   idle           5.149 mW standard cells (5.255 mW in all, 0.106 mW SRAM left out)
   idle / workload 9.7%, limit 15%
   IDLE POWER PASS

The margin is 5.3 points. Idle fell by 2.9 mW against the layout before,
more than the 1.2 mW that the synthesized netlist foretold, because the leaf
cells of the config and pixel trees behind the new gates stop too. The
activity is the bench's ``+test=idle`` window with both link clocks stopped,
against the ``+test=workload`` window, and the corner is ss, 1.60 V, 100 C.

Release layout
--------------

The layout of commit 42c4edd adds two gates in the register file, one for
each link's held status copy, and keeps the FIFO storage without reset. On
its routed netlist, with the parasitics that the flow extracts at ss, from
``make idle-power`` on that layout:

::

   workload      51.835 mW standard cells (77.422 mW in all, 25.587 mW SRAM left out), 16876312 to 17473548 ns, 99.95% of pins annotated
   idle           5.133 mW standard cells (5.239 mW in all, 0.106 mW SRAM left out), 2696417 to 3133419 ns, 99.95% of pins annotated
   idle / workload 9.9%, limit 15%
   IDLE POWER PASS

The margin is 5.1 points. The activity is again the bench's ``+test=idle``
window with both link clocks stopped, against the ``+test=workload`` window,
at ss, 1.60 V, 100 C. The SRAM macros are left out of both figures, as above.

The layout of commit 52178a4, whose register file is back to 13 gates with
the links' snapshot gates closed in a link's reset alone, gives on its routed
netlist at ss, with the same activity windows:

::

   workload      53.946 mW standard cells (79.533 mW in all, 25.587 mW SRAM left out), 16876312 to 17473548 ns, 99.96% of pins annotated
   idle           5.296 mW standard cells (5.403 mW in all, 0.106 mW SRAM left out), 2696417 to 3133419 ns, 99.96% of pins annotated
   idle / workload 9.8%, limit 15%
   IDLE POWER PASS

The margin is 5.2 points.
