Unit interfaces
===============

This page fixes the ports between the units of ``dprx`` and the formats that
cross them. The behaviour behind each port is in the specification. Every
module is in ``rtl/NAME.sv``, one module per file. All resets inside the
block are active low and asynchronous in assertion. Signals named ``*_pix``
are in the pixel domain, ``*_link`` in the domain of the link that owns them,
``*_cfg`` in the config domain.

Top level
---------

.. code-block:: systemverilog

   module dprx #(
     parameter int DESKEW_DEPTH = 16
   ) (
     // link A
     input  logic        link_a_clk,
     input  logic [79:0] link_a_symbols,
     input  logic        link_a_lock_lost,
     // link B
     input  logic        link_b_clk,
     input  logic [79:0] link_b_symbols,
     input  logic        link_b_lock_lost,
     // video
     input  logic        pix_clk,
     output logic [47:0] video_data,
     output logic        video_hsync,
     output logic        video_vsync,
     output logic        video_de,
     // PLL
     output logic [23:0] pll_trim,
     // registers
     input  logic        cfg_clk,
     input  logic        reg_req,
     input  logic        reg_write,
     input  logic [7:0]  reg_addr,
     input  logic [31:0] reg_wdata,
     output logic        reg_ack,
     output logic [31:0] reg_rdata,
     // reset and test
     input  logic        rst_n,
     input  logic        scan_clk,
     input  logic        scan_en,
     input  logic        test_mode,
     input  logic [7:0]  scan_in,
     output logic [7:0]  scan_out
   );

``scan_out`` is tied low in the RTL and ``scan_en`` and ``scan_in`` drive
nothing there. The flow stitches the chains.

Instance names in ``dprx`` (the layout scripts and constraints find cells by
these):

================================  ==================================================
instance                          unit
================================  ==================================================
``u_clock_mux_link_a``            ``clock_mux`` for ``link_a_clk``
``u_clock_mux_link_b``            ``clock_mux`` for ``link_b_clk``
``u_clock_mux_pix``               ``clock_mux`` for ``pix_clk``
``u_clock_mux_cfg``               ``clock_mux`` for ``cfg_clk``
``u_clock_gate_a``                ``clock_gate``, gated pixel clock of input A
``u_clock_gate_b``                ``clock_gate``, gated pixel clock of input B
``u_reset_sync_link_a``           ``reset_sync`` for link A (``rst_n`` or loss)
``u_reset_sync_link_b``           ``reset_sync`` for link B
``u_reset_sync_pix``              ``reset_sync`` for the pixel domain
``u_reset_sync_cfg``              ``reset_sync`` for the config domain
``u_link_rx_a``, ``u_link_rx_b``  ``link_rx``
``u_fifo_a``, ``u_fifo_b``        ``async_fifo``
``u_loss_sync_a``, ``_b``         ``sync_cell`` of ``link_x_lock_lost`` into pixel
``u_line_buffer_a``, ``_b``       ``line_buffer`` (holds ``u_bank0`` to ``u_bank2``)
``u_timing_generator``            ``timing_generator``
``u_switch_control``              ``switch_control``
``u_phase_tracker``               ``phase_tracker``
``u_video_output``                ``video_output``
``u_register_file``               ``register_file``
================================  ==================================================

Wrappers
--------

.. code-block:: systemverilog

   // sky130_fd_sc_hd__mux2_1 style select, instantiated as a kit cell
   module clock_mux (input logic clk_func, input logic clk_test,
                     input logic test_mode, output logic clk_out);

   // sky130_fd_sc_hd__sdlclkp_1: GATE = enable, SCE = test_enable
   module clock_gate (input logic clk, input logic enable,
                      input logic test_enable, output logic clk_gated);

   // STAGES flops in a row, named u_stage0, u_stage1, ...; only the last
   // is a scan flop
   module sync_cell #(parameter int STAGES = 2, parameter bit RESET_VALUE = 0)
                    (input logic clk, input logic rst_n,
                     input logic d, output logic q);

   // two flops; the first also clears on clear_n, the second on rst_n
   // alone, so q changes only at clock edges (the settings transfers'
   // synchronizers of their destination's reset)
   module sync_cell_clear (input logic clk, input logic rst_n,
                           input logic clear_n, input logic d,
                           output logic q);

   // asynchronous assert, two-flop synchronized release; in test mode the
   // raw reset is gated off at the input and the output is held inactive
   module reset_sync (input logic clk, input logic rst_in_n,
                      input logic test_mode, output logic rst_out_n);

   module sram_512x32 (
     input  logic        clk_write, input logic write_enable,
     input  logic [3:0]  write_mask, input logic [8:0] write_address,
     input  logic [31:0] write_data,
     input  logic        clk_read, input logic read_enable,
     input  logic [8:0]  read_address, output logic [31:0] read_data,
     input  logic        test_mode);   // forces both chip selects inactive

``sram_512x32`` instantiates ``sky130_sram_2kbyte_1rw1r_32x512_8`` as
``u_macro``, port 0 for writes and port 1 for reads. Its ``read_data`` comes
straight from ``dout1``, valid from the falling edge after the rising edge that
sampled the address.

Link receiver
-------------

.. code-block:: systemverilog

   module link_rx #(parameter int DESKEW_DEPTH = 16) (
     input  logic        clk,
     input  logic        rst_n,               // link reset (block reset or loss)
     input  logic [79:0] symbols,
     // configuration, link domain, from register_file
     input  logic        descramble_enable,
     input  logic        counter_clear,       // one-cycle pulse
     // pixel pairs to the FIFO
     output logic        pair_valid,
     output logic [49:0] pair_data,           // {sof, sol, pixel1, pixel0}
     // status, link domain levels
     output logic [3:0]  lane_symbol_lock,
     output logic        deskew_lock,
     output logic        scrambler_sync,
     output logic        video_present,
     output logic [63:0] code_errors,         // lane l in [16l+15:16l], saturating
     output logic [63:0] disparity_errors,
     output logic [15:0] msa_htotal,
     output logic [15:0] msa_vtotal,
     output logic [15:0] msa_hwidth,
     output logic [15:0] msa_vheight,
     output logic [15:0] frame_count
   );

A pixel is ``{red, green, blue}``, 8 bits each, red in bits 23:16. In
``pair_data``, ``pixel0`` (bits 23:0) is the earlier pixel, ``sol`` (bit 48)
marks the first pair of a line and ``sof`` (bit 49) the first pair of a frame.

Inside ``link_rx`` the stages hand on these formats, per link cycle:

==================  =========================================================
between             per lane ``l`` (0 to 3), two symbols, slot 0 first
==================  =========================================================
decoder to deskew   ``{k1, byte1, k0, byte0}`` (18 bits), ``code_error[1:0]``,
                    ``disparity_error[1:0]``
deskew to           same 18-bit word per lane, aligned so that equal slots of
descrambler         all lanes carry the same symbol time, ``aligned_valid``
descrambler to      ``{k1, byte1, k0, byte0}`` with data bytes descrambled,
unpacker            ``valid``
==================  =========================================================

``k`` is 1 for a control symbol, whose byte is the K code's value
(``8'hBC`` for K28.5).

.. code-block:: systemverilog

   module symbol_decoder (input logic clk, input logic rst_n,
     input logic [19:0] symbols,            // slot 0 in [9:0]
     output logic [17:0] decoded,           // {k1, byte1, k0, byte0}
     output logic [1:0] code_error, output logic [1:0] disparity_error);

   module lane_deskew #(parameter int DESKEW_DEPTH = 8) (
     input logic clk, input logic rst_n,
     input logic [71:0] lanes_in,           // lane l in [18l+17:18l]
     output logic [71:0] lanes_out, output logic aligned_valid,
     output logic deskew_lock);

   module descrambler (input logic clk, input logic rst_n,
     input logic enable,                    // descramble_enable
     input logic [17:0] lane_in, input logic in_valid,
     output logic [17:0] lane_out, output logic out_valid,
     output logic synced);                  // an SR has been seen

The descrambler is per lane (four instances). ``stream_unpacker`` and
``link_monitor`` take the descrambled lanes.

Crossing FIFO
-------------

.. code-block:: systemverilog

   module async_fifo #(parameter int WIDTH = 50, parameter int DEPTH = 16) (
     input  logic             write_clk, input logic write_rst_n,
     input  logic             write_block_rst_n, // block reset, link clock
     input  logic             write_valid, input logic [WIDTH-1:0] write_data,
     output logic             full,
     input  logic             read_clk, input logic read_rst_n,
     input  logic             read_clear,       // synchronized loss: hold read
                                                // pointer and its synchronizer at 0
     input  logic             read_enable,
     output logic             read_valid,       // one-cycle, data below is the entry
     output logic [WIDTH-1:0] read_data,
     output logic             empty);

The write pointer reaches the read side through three-stage ``sync_cell``
instances, one stage more than the loss synchronizer (two stages), so the
pixel side sees a loss before it sees the pointer's clear.

The storage address and ``full`` come from ``write_count``, a copy of the
write pointer that the write-side reset clears at a clock edge rather than
asynchronously, and the write side's read-pointer synchronizer is reset by
``write_block_rst_n`` (the block reset) alone. The read side holds its pointer
at 0 through a loss, so that synchronizer shows 0 again before the write side
leaves its reset. As the write-side reset asserts, only ``write_valid`` can
change between clock edges, and it can only fall, so no entry but the one at
``write_count``, beyond the published write pointer, can take a write. An
assertion checks that the copy equals the pointer whenever the write side is
out of reset.

Pixel side
----------

``line_buffer`` runs on its input's gated pixel clock. ``timing_generator``
and ``video_output`` run on the pixel root. The timing generator issues the
row reads, so the read pipeline's latency is one constant of the pixel-datapath
units.

.. code-block:: systemverilog

   module line_buffer (
     input  logic        clk,                // gated pixel clock
     input  logic        rst_n,
     input  logic        test_mode,
     input  logic        lost,               // synchronized loss
     input  logic        write_valid,
     input  logic [49:0] write_data,
     input  logic        out_frame_start,    // output start of frame strobe
     input  logic        read_row,           // read the next row this cycle
     input  logic        read_half,          // which pair of the row is shown
     output logic [47:0] read_pair,
     output logic signed [15:0] fill,        // writer minus reader, at out_frame_start,
                                             // stable from 2 cycles after it
     output logic signed [15:0] lead,        // live writer count minus the latched
                                             // count of the latest input frame start
     output logic        trusted,            // a frame start was written since the loss
     output logic        read_fault);        // a read met unwritten or overwritten pixels
                                             // this frame

   module timing_generator (
     input  logic        clk, input logic rst_n,
     input  logic [11:0] h_active, h_sync_start, h_sync_end, h_total,   // pairs
     input  logic [11:0] v_active, v_sync_start, v_sync_end, v_total,   // lines
     input  logic        hsync_high, vsync_high,                        // polarity
     input  logic        raster_commit,     // pulse: load the set at the next frame start
     output logic        raster_loaded,     // pulse when loaded
     output logic [11:0] loaded_h_active, loaded_h_total, loaded_v_total,
                                            // the set in use, for window, target and loop
     input  logic        hold_blanking,     // repeat the last blanking line (acquisition),
                                            // sampled in that line's last cycle
     output logic        frame_start,       // first cycle of output line 0
     output logic        line_start,
     output logic        decision,          // start of the last blanking line and of
                                            // each repetition of it, aligned with de
     output logic        vblank,
     output logic        read_row, read_half,   // to both line buffers
     output logic        de, hsync, vsync); // aligned with read_pair at video_output

   module video_output (
     input  logic        clk, input logic rst_n,
     input  logic [47:0] pair_a, pair_b,
     input  logic        select_b,          // active input
     input  logic        show_fill,
     input  logic [23:0] fill_colour,
     input  logic        de, hsync, vsync,
     output logic [47:0] video_data,
     output logic        video_hsync, video_vsync, video_de);

Control
-------

.. code-block:: systemverilog

   module switch_control (
     input  logic clk, input logic rst_n,
     // per input health, pixel domain (synchronized)
     input  logic lost_a, lost_b,
     input  logic link_ok_a, link_ok_b,     // symbol lock, deskew, video present
     input  logic trusted_a, trusted_b,
     input  logic signed [15:0] fill_a, fill_b,
     input  logic signed [15:0] lead_a, lead_b,
     input  logic [11:0] h_active, h_total, v_total,
     input  logic read_fault_a, read_fault_b,
     // raster events
     input  logic frame_start, line_start, decision, vblank,
     // settings
     input  logic auto_failover, manual_enable, manual_select_b,
     output logic select_b, show_fill, hold_blanking,
     output logic switched,                 // pulse at a switch
     output logic eligible_a, eligible_b, acquiring,
     output logic gate_enable_a, gate_enable_b,
     output logic in_window_a, in_window_b);

   module phase_tracker (
     input  logic clk, input logic rst_n,
     input  logic frame_start, switched, enable,
     input  logic signed [15:0] fill_active,
     input  logic signed [12:0] nominal_offset, // h_total minus h_active, pairs,
                                                // so half the blanking in pixels
     input  logic [15:0] gain_p, gain_i,
     input  logic [11:0] slew,
     output logic [23:0] pll_trim);

   module register_file (
     input  logic cfg_clk, input logic cfg_rst_n,
     input  logic reg_req, reg_write, input logic [7:0] reg_addr,
     input  logic [31:0] reg_wdata,
     output logic reg_ack, output logic [31:0] reg_rdata,
     // pixel domain side
     input  logic pix_clk, input logic pix_rst_n,
     ...   // raster set and commit, fill colour, control, loop settings out;
           // status, fills, trim, counters in
     // link sides
     input  logic link_a_clk, link_a_rst_n, link_b_clk, link_b_rst_n,
     ...   // descramble_enable and counter_clear out; link status in
     input  logic test_mode   // opens every clock gate inside
   );

``register_file`` holds the crossings of settings and status (toggle
handshakes with held data), so its ports are listed in its own file. Its
programmed registers and both copies of every transfer and snapshot are
clocked through ``clock_gate`` wrappers that open only in the cycle they load,
in reset and in test mode. The gates of the links' status snapshots open in
the block reset but not in a link's reset alone.
