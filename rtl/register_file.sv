`default_nettype none

// Holds the register map behind the request and acknowledge port, and every
// crossing of settings and status between the config domain and the pixel and
// link domains. Settings go out as held copies under a toggle handshake, one
// for the pixel domain and one for each link. Status comes back as continuous
// snapshots, one per source domain, and the config side copies a snapshot in
// one cycle, so a read never mixes two of them. The programmed registers, and
// the held copies inside each transfer and snapshot, are clocked through clock
// gates that open only when they load, in reset and in test mode. A link's
// snapshot gate stays closed while that link alone is in reset.
module register_file (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  // pixel domain settings
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  output logic [11:0] h_active,
  output logic [11:0] h_sync_start,
  output logic [11:0] h_sync_end,
  output logic [11:0] h_total,
  output logic [11:0] v_active,
  output logic [11:0] v_sync_start,
  output logic [11:0] v_sync_end,
  output logic [11:0] v_total,
  output logic        hsync_high,
  output logic        vsync_high,
  output logic        raster_commit,
  output logic [23:0] fill_colour,
  output logic        auto_failover,
  output logic        manual_enable,
  output logic        loop_enable,
  output logic        manual_select_b,
  output logic [15:0] gain_p,
  output logic [15:0] gain_i,
  output logic [11:0] slew,
  // pixel domain status
  input  logic        raster_loaded,
  input  logic        frame_start,
  input  logic        switched,
  input  logic        lost_a,
  input  logic        link_ok_a,
  input  logic        trusted_a,
  input  logic        in_window_a,
  input  logic        eligible_a,
  input  logic        lost_b,
  input  logic        link_ok_b,
  input  logic        trusted_b,
  input  logic        in_window_b,
  input  logic        eligible_b,
  input  logic        select_b,
  input  logic        show_fill,
  input  logic        acquiring,
  input  logic [15:0] fill_a,
  input  logic [15:0] fill_b,
  input  logic [23:0] pll_trim,
  // link A
  input  logic        link_a_clk,
  input  logic        link_a_rst_n,
  input  logic        link_a_block_rst_n,
  output logic        link_a_descramble_enable,
  output logic        link_a_counter_clear,
  input  logic [3:0]  link_a_lane_symbol_lock,
  input  logic        link_a_deskew_lock,
  input  logic        link_a_scrambler_sync,
  input  logic        link_a_video_present,
  input  logic [63:0] link_a_code_errors,
  input  logic [63:0] link_a_disparity_errors,
  input  logic [15:0] link_a_msa_htotal,
  input  logic [15:0] link_a_msa_vtotal,
  input  logic [15:0] link_a_msa_hwidth,
  input  logic [15:0] link_a_msa_vheight,
  input  logic [15:0] link_a_frame_count,
  // link B
  input  logic        link_b_clk,
  input  logic        link_b_rst_n,
  input  logic        link_b_block_rst_n,
  output logic        link_b_descramble_enable,
  output logic        link_b_counter_clear,
  input  logic [3:0]  link_b_lane_symbol_lock,
  input  logic        link_b_deskew_lock,
  input  logic        link_b_scrambler_sync,
  input  logic        link_b_video_present,
  input  logic [63:0] link_b_code_errors,
  input  logic [63:0] link_b_disparity_errors,
  input  logic [15:0] link_b_msa_htotal,
  input  logic [15:0] link_b_msa_vtotal,
  input  logic [15:0] link_b_msa_hwidth,
  input  logic [15:0] link_b_msa_vheight,
  input  logic [15:0] link_b_frame_count
);

  localparam int PIXEL_WIDTH = 170;
  localparam int PIXEL_STATUS_WIDTH = 102;
  localparam int LINK_STATUS_WIDTH = 215;

  localparam logic [PIXEL_WIDTH-1:0] PIXEL_RESET = {
    12'd16, 16'h0010, 16'h0100, 2'b01,
    12'd1235, 12'd1209, 12'd1203, 12'd1200,
    12'd1040, 12'd1000, 12'd984, 12'd960,
    24'h000000, 4'b0101
  };

  // programmed registers
  logic [3:0]  control;
  logic [23:0] fill_colour_register;
  logic [11:0] h_active_register;
  logic [11:0] h_sync_start_register;
  logic [11:0] h_sync_end_register;
  logic [11:0] h_total_register;
  logic [11:0] v_active_register;
  logic [11:0] v_sync_start_register;
  logic [11:0] v_sync_end_register;
  logic [11:0] v_total_register;
  logic [1:0]  polarity;
  logic [15:0] gain_p_register;
  logic [15:0] gain_i_register;
  logic [11:0] slew_register;
  logic        link_a_descramble_register;
  logic        link_b_descramble_register;

  // transfer requests
  logic        pixel_changed;
  logic        commit_request;
  logic        commit_pending;
  logic        loaded_seen;
  logic        link_a_changed;
  logic        link_a_clear_request;
  logic        link_b_changed;
  logic        link_b_clear_request;
  logic        pixel_start;
  logic        link_a_start;
  logic        link_b_start;

  // register port
  logic        accept;
  logic        write_access;
  logic        write_clk;
  logic        pixel_write;
  logic [31:0] read_value;
  logic [31:0] link_read_value;

  // crossings
  logic [PIXEL_WIDTH-1:0]        pixel_settings;
  logic [PIXEL_WIDTH-1:0]        pixel_settings_pix;
  logic [PIXEL_STATUS_WIDTH-1:0] pixel_status_pix;
  logic [PIXEL_STATUS_WIDTH-1:0] pixel_status;
  logic [LINK_STATUS_WIDTH-1:0]  link_a_status_link;
  logic [LINK_STATUS_WIDTH-1:0]  link_a_status;
  logic [LINK_STATUS_WIDTH-1:0]  link_b_status_link;
  logic [LINK_STATUS_WIDTH-1:0]  link_b_status;
  logic [LINK_STATUS_WIDTH-1:0]  link_status;

  // pixel domain counters
  logic [15:0] frame_count_pix;
  logic [15:0] switch_count_pix;
  logic        commit_waiting_pix;
  logic        loaded_toggle_pix;

  // config-side view of the pixel snapshot
  logic [12:0] status_bits;
  logic [15:0] fill_a_status;
  logic [15:0] fill_b_status;
  logic [23:0] pll_trim_status;
  logic [15:0] frame_count_status;
  logic [15:0] switch_count_status;
  logic        loaded_toggle_status;

  // accept and acknowledge
  assign accept = reg_req & ~reg_ack;
  assign write_access = accept & reg_write;
  assign pixel_write = write_access & (reg_addr == 8'h04 || reg_addr == 8'h05 ||
                                       reg_addr[7:3] == 5'b00001 || reg_addr == 8'h10 ||
                                       reg_addr == 8'h14 || reg_addr == 8'h15 ||
                                       reg_addr == 8'h16);

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= accept;
      reg_rdata <= (accept & ~reg_write) ? read_value : '0;
    end
  end

  // register writes
  // The gate is also open in reset. A simulator applies an asynchronous reset
  // only on its edge or at a clock edge, so a reset held from time zero would
  // otherwise never reach these registers.
  clock_gate u_write_gate (
    .clk         (cfg_clk),
    .enable      (write_access | ~cfg_rst_n),
    .test_enable (test_mode),
    .clk_gated   (write_clk)
  );

  always_ff @(posedge write_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      control <= 4'b0101;
      fill_colour_register <= '0;
      h_active_register <= 12'd960;
      h_sync_start_register <= 12'd984;
      h_sync_end_register <= 12'd1000;
      h_total_register <= 12'd1040;
      v_active_register <= 12'd1200;
      v_sync_start_register <= 12'd1203;
      v_sync_end_register <= 12'd1209;
      v_total_register <= 12'd1235;
      polarity <= 2'b01;
      gain_p_register <= 16'h0100;
      gain_i_register <= 16'h0010;
      slew_register <= 12'd16;
      link_a_descramble_register <= 1'b1;
      link_b_descramble_register <= 1'b1;
    end else begin
      case (reg_addr)
        8'h04: control <= reg_wdata[3:0];
        8'h05: fill_colour_register <= reg_wdata[23:0];
        8'h08: h_active_register <= reg_wdata[11:0];
        8'h09: h_sync_start_register <= reg_wdata[11:0];
        8'h0A: h_sync_end_register <= reg_wdata[11:0];
        8'h0B: h_total_register <= reg_wdata[11:0];
        8'h0C: v_active_register <= reg_wdata[11:0];
        8'h0D: v_sync_start_register <= reg_wdata[11:0];
        8'h0E: v_sync_end_register <= reg_wdata[11:0];
        8'h0F: v_total_register <= reg_wdata[11:0];
        8'h10: polarity <= reg_wdata[1:0];
        8'h14: gain_p_register <= reg_wdata[15:0];
        8'h15: gain_i_register <= reg_wdata[15:0];
        8'h16: slew_register <= reg_wdata[11:0];
        8'h40: link_a_descramble_register <= reg_wdata[0];
        8'h60: link_b_descramble_register <= reg_wdata[0];
        default: ;
      endcase
    end
  end

  // transfer requests
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      pixel_changed <= 1'b0;
      commit_request <= 1'b0;
      commit_pending <= 1'b0;
      loaded_seen <= 1'b0;
      link_a_changed <= 1'b0;
      link_a_clear_request <= 1'b0;
      link_b_changed <= 1'b0;
      link_b_clear_request <= 1'b0;
    end else begin
      pixel_changed <= pixel_write | (pixel_changed & ~pixel_start);
      link_a_changed <= (write_access & reg_addr == 8'h40) | (link_a_changed & ~link_a_start);
      link_b_changed <= (write_access & reg_addr == 8'h60) | (link_b_changed & ~link_b_start);
      link_a_clear_request <= (write_access & reg_addr == 8'h41 & reg_wdata[0]) |
                              (link_a_clear_request & ~link_a_start);
      link_b_clear_request <= (write_access & reg_addr == 8'h61 & reg_wdata[0]) |
                              (link_b_clear_request & ~link_b_start);

      loaded_seen <= loaded_toggle_status;
      if (write_access && reg_addr == 8'h11 && reg_wdata[0] && !commit_pending) begin
        commit_request <= 1'b1;
        commit_pending <= 1'b1;
      end else begin
        if (pixel_start) begin
          commit_request <= 1'b0;
        end
        if (loaded_toggle_status != loaded_seen) begin
          commit_pending <= 1'b0;
        end
      end
    end
  end

  // pixel settings
  assign pixel_settings = {
    slew_register, gain_i_register, gain_p_register, polarity,
    v_total_register, v_sync_end_register, v_sync_start_register, v_active_register,
    h_total_register, h_sync_end_register, h_sync_start_register, h_active_register,
    fill_colour_register, control
  };

  settings_transfer #(
    .WIDTH                      (PIXEL_WIDTH),
    .RESET_VALUE                (PIXEL_RESET),
    .CLEAR_ON_DESTINATION_RESET (1'b0)
  ) u_pixel_settings (
    .source_clk        (cfg_clk),
    .source_rst_n      (cfg_rst_n),
    .source_pending    (pixel_changed | commit_request),
    .source_data       (pixel_settings),
    .source_event      (commit_request),
    .source_start      (pixel_start),
    .destination_clk   (pix_clk),
    .destination_rst_n (pix_rst_n),
    .destination_data  (pixel_settings_pix),
    .destination_event (raster_commit),
    .test_mode         (test_mode)
  );

  assign {
    slew, gain_i, gain_p, vsync_high, hsync_high,
    v_total, v_sync_end, v_sync_start, v_active,
    h_total, h_sync_end, h_sync_start, h_active,
    fill_colour, manual_select_b, loop_enable, manual_enable, auto_failover
  } = pixel_settings_pix;

  // link settings
  settings_transfer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_link_a_settings (
    .source_clk        (cfg_clk),
    .source_rst_n      (cfg_rst_n),
    .source_pending    (link_a_changed | link_a_clear_request),
    .source_data       (link_a_descramble_register),
    .source_event      (link_a_clear_request),
    .source_start      (link_a_start),
    .destination_clk   (link_a_clk),
    .destination_rst_n (link_a_rst_n),
    .destination_data  (link_a_descramble_enable),
    .destination_event (link_a_counter_clear),
    .test_mode         (test_mode)
  );

  settings_transfer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_link_b_settings (
    .source_clk        (cfg_clk),
    .source_rst_n      (cfg_rst_n),
    .source_pending    (link_b_changed | link_b_clear_request),
    .source_data       (link_b_descramble_register),
    .source_event      (link_b_clear_request),
    .source_start      (link_b_start),
    .destination_clk   (link_b_clk),
    .destination_rst_n (link_b_rst_n),
    .destination_data  (link_b_descramble_enable),
    .destination_event (link_b_counter_clear),
    .test_mode         (test_mode)
  );

  // pixel domain counters and commit report
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      frame_count_pix <= '0;
      switch_count_pix <= '0;
      commit_waiting_pix <= 1'b0;
      loaded_toggle_pix <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_count_pix <= frame_count_pix + 16'd1;
      end
      if (switched) begin
        switch_count_pix <= switch_count_pix + 16'd1;
      end
      if (raster_commit) begin
        commit_waiting_pix <= 1'b1;
      end else if (raster_loaded) begin
        commit_waiting_pix <= 1'b0;
      end
      if (raster_loaded && commit_waiting_pix) begin
        loaded_toggle_pix <= ~loaded_toggle_pix;
      end
    end
  end

  // status snapshots
  assign pixel_status_pix = {
    loaded_toggle_pix, switch_count_pix, frame_count_pix, pll_trim, fill_b, fill_a,
    acquiring, show_fill, select_b,
    eligible_b, in_window_b, trusted_b, link_ok_b, lost_b,
    eligible_a, in_window_a, trusted_a, link_ok_a, lost_a
  };

  status_snapshot #(
    .WIDTH (PIXEL_STATUS_WIDTH)
  ) u_pixel_status (
    .source_clk         (pix_clk),
    .source_rst_n       (pix_rst_n),
    .source_block_rst_n (pix_rst_n),
    .source_data        (pixel_status_pix),
    .destination_clk    (cfg_clk),
    .destination_rst_n  (cfg_rst_n),
    .destination_data   (pixel_status),
    .test_mode          (test_mode)
  );

  assign {
    loaded_toggle_status, switch_count_status, frame_count_status, pll_trim_status,
    fill_b_status, fill_a_status, status_bits
  } = pixel_status;

  assign link_a_status_link = {
    link_a_frame_count, link_a_msa_vtotal, link_a_msa_vheight,
    link_a_msa_htotal, link_a_msa_hwidth,
    link_a_disparity_errors, link_a_code_errors,
    link_a_video_present, link_a_scrambler_sync, link_a_deskew_lock,
    link_a_lane_symbol_lock
  };

  assign link_b_status_link = {
    link_b_frame_count, link_b_msa_vtotal, link_b_msa_vheight,
    link_b_msa_htotal, link_b_msa_hwidth,
    link_b_disparity_errors, link_b_code_errors,
    link_b_video_present, link_b_scrambler_sync, link_b_deskew_lock,
    link_b_lane_symbol_lock
  };

  status_snapshot #(
    .WIDTH          (LINK_STATUS_WIDTH),
    .HELD_RESET     (1'b0),
    .REQUEST_STAGES (3)
  ) u_link_a_status (
    .source_clk         (link_a_clk),
    .source_rst_n       (link_a_rst_n),
    .source_block_rst_n (link_a_block_rst_n),
    .source_data        (link_a_status_link),
    .destination_clk    (cfg_clk),
    .destination_rst_n  (cfg_rst_n),
    .destination_data   (link_a_status),
    .test_mode          (test_mode)
  );

  status_snapshot #(
    .WIDTH          (LINK_STATUS_WIDTH),
    .HELD_RESET     (1'b0),
    .REQUEST_STAGES (3)
  ) u_link_b_status (
    .source_clk         (link_b_clk),
    .source_rst_n       (link_b_rst_n),
    .source_block_rst_n (link_b_block_rst_n),
    .source_data        (link_b_status_link),
    .destination_clk    (cfg_clk),
    .destination_rst_n  (cfg_rst_n),
    .destination_data   (link_b_status),
    .test_mode          (test_mode)
  );

  // read decode
  assign link_status = reg_addr[5] ? link_b_status : link_a_status;

  always_comb begin
    case (reg_addr[4:0])
      5'h00:   link_read_value = {31'd0, reg_addr[5] ? link_b_descramble_register :
                                                       link_a_descramble_register};
      5'h02:   link_read_value = {25'd0, link_status[6:0]};
      5'h04:   link_read_value = {16'd0, link_status[22:7]};
      5'h05:   link_read_value = {16'd0, link_status[38:23]};
      5'h06:   link_read_value = {16'd0, link_status[54:39]};
      5'h07:   link_read_value = {16'd0, link_status[70:55]};
      5'h08:   link_read_value = {16'd0, link_status[86:71]};
      5'h09:   link_read_value = {16'd0, link_status[102:87]};
      5'h0A:   link_read_value = {16'd0, link_status[118:103]};
      5'h0B:   link_read_value = {16'd0, link_status[134:119]};
      5'h0C:   link_read_value = link_status[166:135];
      5'h0D:   link_read_value = link_status[198:167];
      5'h0E:   link_read_value = {16'd0, link_status[214:199]};
      default: link_read_value = '0;
    endcase
  end

  always_comb begin
    case (reg_addr)
      8'h00:   read_value = 32'h44505258;
      8'h01:   read_value = 32'h00020400;
      8'h04:   read_value = {28'd0, control};
      8'h05:   read_value = {8'd0, fill_colour_register};
      8'h08:   read_value = {20'd0, h_active_register};
      8'h09:   read_value = {20'd0, h_sync_start_register};
      8'h0A:   read_value = {20'd0, h_sync_end_register};
      8'h0B:   read_value = {20'd0, h_total_register};
      8'h0C:   read_value = {20'd0, v_active_register};
      8'h0D:   read_value = {20'd0, v_sync_start_register};
      8'h0E:   read_value = {20'd0, v_sync_end_register};
      8'h0F:   read_value = {20'd0, v_total_register};
      8'h10:   read_value = {30'd0, polarity};
      8'h11:   read_value = {31'd0, commit_pending};
      8'h14:   read_value = {16'd0, gain_p_register};
      8'h15:   read_value = {16'd0, gain_i_register};
      8'h16:   read_value = {20'd0, slew_register};
      8'h18:   read_value = {8'd0, pll_trim_status};
      8'h20:   read_value = {13'd0, status_bits[12:10], 3'd0, status_bits[9:5],
                             3'd0, status_bits[4:0]};
      8'h21:   read_value = {16'd0, fill_a_status};
      8'h22:   read_value = {16'd0, fill_b_status};
      8'h23:   read_value = {16'd0, frame_count_status};
      8'h24:   read_value = {16'd0, switch_count_status};
      default: read_value = (reg_addr[7:6] == 2'b01 && !reg_addr[4]) ? link_read_value : '0;
    endcase
  end

endmodule

`default_nettype wire
