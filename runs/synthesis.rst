Synthesis by deskew depth
=========================

The lane deskew depth (``DESKEW_DEPTH``) is the parameter that moves the size
of the block most. The requirements plan 8 entries and accept 6 to 16. These
runs synthesized the block at depths 6, 8 and 16 to measure how far it moves
and to choose the depth.

Every run used the RTL of commit ``518ff01``. In a copy of the tree, the
default of ``DESKEW_DEPTH`` in ``rtl/dprx.sv`` and ``rtl/link_rx.sv`` was set
to the depth under test, and nothing else was changed. Each depth was built
in its own folder with the project's synthesis target, for example:

::

  make synth BUILD=build/depth6 THREADS=2

That target synthesizes at ss, 1.60 V, 100 C against ``constraints/func.sdc``
and runs ``scripts/cell_counts.py``, which writes
``reports/cells_by_unit.txt``. Cells, flops and area below are taken from the
synthesis report (``reports/synth_results.txt``). Cells are standard cells
without the six SRAM macros, and the cell area leaves out the macros'
1,707,231 um\ :sup:`2`. All three runs finished and passed the constraint
check of the target. A second run at depth 16 gave a netlist identical to the
first, and it matches the netlist that the current layout is built from.

Results
-------

=====  ======  ======  ========================  ===========================
depth  cells   flops   cell area (um\ :sup:`2`)  utilization, 2,658 x 1,772 um
=====  ======  ======  ========================  ===========================
6      28,357  9,149   363,049                   44.88 %
8      28,301  9,437   371,015                   45.05 %
16     30,548  10,599  407,389                   45.84 %
=====  ======  ======  ========================  ===========================

Utilization is cells and macros over the rows of the core (2,637.64 by
1,748.96 um, 4,613,127 um\ :sup:`2`), computed the way
``scripts/floorplan.py`` does it.

Cells a step of depth
---------------------

From depth 8 to 16 the block grows by 2,247 cells, about 280 a step, or 140
for each link receiver. Most of it is in the two ``lane_deskew`` units, which
grow by 1,898 cells (237 a step). Each step adds one 72-bit word to every
link's delay line, which is 144 flops for the block, plus the wider read mux
behind the taps.
Flops grow by 1,162. That is 144 a step, plus one more tap bit for every lane
and one more window timer bit for every link at depth 16.

The rest of the block does not depend on the depth, but its count still moves
by up to about 190 cells a unit between depths. Synthesis is timing-driven and
optimizes across module borders, so a change in one unit can shift logic in
its neighbours. The counts by instance path inside the link receivers show
this:

==============================  =======  =======  ========
cells                           depth 6  depth 8  depth 16
==============================  =======  =======  ========
``lane_deskew``, both links     2,325    2,661    4,559
``stream_unpacker``, both       6,976    6,735    6,922
rest of the block               19,056   18,905   19,067
==============================  =======  =======  ========

Note that depth 6 is 56 cells larger than depth 8, although it has 288 fewer
flops. The deskew units shrink by 336 cells, but the stream unpackers grow by
241 and the rest of the block by 151, with no change of their own. Going
below 8 therefore gains nothing.

Chosen depth
------------

No depth from 6 to 16 reaches the planned 36,000 cells. Depth 16 is the
nearest at 30,548, so ``DESKEW_DEPTH`` stays at 16 and nothing is added to pad
the count. The deeper deskew also accepts lane skew up to 28 symbols. The
planned size is corrected to about 31,000 cells in the specification.

The die was sized from the depth-8 netlist at 45 % utilization, which gave
2,658 by 1,772 um (4,709,976 um\ :sup:`2`). The depth-16 netlist starts on the
same die at 45.84 %, and the die stays within the locked die area limit of
4,710,000 um\ :sup:`2`. The die was therefore not resized.

Cells by unit
-------------

The unit counts come from ``reports/cells_by_unit.txt``, which opens like
this at depth 16:

::

  instance                            cells  macros
  u_link_rx_b                          8621       0
  u_link_rx_a                          8536       0
  u_register_file                      4229       0
  ...
  total                               30546       6

The specification's estimates are for depth 8.

==========================================  ========  ========  ========  ======
instance                                    estimate  depth 8   depth 16  macros
==========================================  ========  ========  ========  ======
``u_link_rx_a``                             7,300     7,514     8,536
``u_link_rx_b``                             7,300     7,522     8,621
``u_register_file``                         3,900     4,189     4,229
``u_fifo_a``                                1,750     2,350     2,383
``u_fifo_b``                                1,750     2,364     2,387
``u_phase_tracker``                         3,000     1,004     1,042
``u_line_buffer_a``                         1,200     1,002     986       3
``u_line_buffer_b``                         1,200     971       982       3
``u_timing_generator``                      800       662       663
``u_switch_control``                        500       470       469
``u_video_output``                          300       129       131
top level                                               98        93
synchronizers, clock muxes and gates (14)               24        24
total from the script                       29,000    28,299    30,546    6
==========================================  ========  ========  ========  ======

The phase tracker came out at a third of its estimate, and the link
receivers, FIFOs and register file above theirs.

What failed or was not checked
------------------------------

``scripts/cell_counts.py`` misses two cells. Its total is 30,546 at depth 16,
two below the synthesis report, because its instance pattern does not accept
the ``$`` in the names of the top-level flops ``link_ok_a_link$_DFF_PP0_`` and
``link_ok_b_link$_DFF_PP0_``. The top-level row should read 95 at depth 16
and 100 at depth 8. The script was not changed in these runs.

The specification's first synthesis counted 28,402 cells at depth 8 and
30,770 at 16. Those figures were taken before commits ``25fcb85`` and
``0e4def1`` changed the timing generator and the switch control, and they
differ from the ones here by 101 and 222 cells.

The timing estimate of synthesis puts the worst path on the pixel clock at
every depth, in the line buffers' fill and ``lead`` arithmetic, and the worst
slack moves by less than 0.15 ns between depths. Only synthesis was run. The
depth-6 and depth-8 netlists were not placed, simulated or checked for
equivalence.

After the register file's clock gating (commit 24e3456) the block synthesizes
to 28,929 cells at depth 16: the register file falls from 4,229 to 2,731
cells, since its held copies no longer need a feedback mux each, and the
registers stay at 10,599.
