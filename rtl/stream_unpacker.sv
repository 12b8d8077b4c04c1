`default_nettype none

// Turns the four aligned, descrambled lanes of one link into 24-bit pixel pairs
// for the crossing FIFO. Control symbols are read on lane 0, because every
// control symbol is sent on all four lanes in the same symbol time. The data
// symbols between BE and BS, less transfer-unit fill, are steered into one
// pixel a lane, so four pixels (two pairs) complete together, and an elastic
// buffer of 16 pairs drains them to the FIFO at one pair a cycle.

module stream_unpacker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        descramble_enable,
  input  logic [71:0] lanes,
  input  logic        lanes_valid,
  input  logic        sync_lost,
  output logic        pair_valid,
  output logic [49:0] pair_data,
  output logic        video_present,
  output logic [15:0] msa_htotal,
  output logic [15:0] msa_vtotal,
  output logic [15:0] msa_hwidth,
  output logic [15:0] msa_vheight,
  output logic [15:0] frame_count
);

  localparam logic [7:0] CODE_BS = 8'hBC;
  localparam logic [7:0] CODE_BE = 8'hFB;
  localparam logic [7:0] CODE_SR = 8'h1C;
  localparam logic [7:0] CODE_FS = 8'hFE;
  localparam logic [7:0] CODE_FE = 8'hF7;
  localparam logic [7:0] CODE_SS = 8'h5C;
  localparam logic [7:0] CODE_SE = 8'hFD;

  // Symbol slots
  logic [1:0]       slot_control;
  logic [1:0][7:0]  slot_code;
  logic [1:0][31:0] slot_data;
  logic [1:0]       slot_reset;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_control[s] = lanes[9 * s + 8];
      slot_code[s] = lanes[9 * s +: 8];
      slot_reset[s] = 1'b1;
      for (int l = 0; l < 4; l++) begin
        slot_data[s][8 * l +: 8] = lanes[18 * l + 9 * s +: 8];
        slot_reset[s] &= lanes[18 * l + 9 * s + 8] && (lanes[18 * l + 9 * s +: 8] == CODE_SR);
      end
    end
  end

  // Control parse state
  logic        stream_locked;
  logic        in_active;
  logic        in_fill;
  logic        in_secondary;
  logic        expect_vbid;
  logic [2:0]  msa_index;
  logic        vblank_line;
  logic        vblank_previous;
  logic        no_video;
  logic        frame_seen;

  logic        stream_locked_next;
  logic        in_active_next;
  logic        in_fill_next;
  logic        in_secondary_next;
  logic        expect_vbid_next;
  logic [2:0]  msa_index_next;
  logic        vblank_line_next;
  logic        vblank_previous_next;
  logic        no_video_next;
  logic        frame_seen_next;
  logic [15:0] msa_htotal_next;
  logic [15:0] msa_vtotal_next;
  logic [15:0] msa_hwidth_next;
  logic [15:0] msa_vheight_next;
  logic [15:0] msa_stage_htotal;
  logic [15:0] msa_stage_vtotal;
  logic [15:0] msa_stage_hwidth;
  logic [7:0]  msa_stage_vheight;
  logic [15:0] msa_stage_htotal_next;
  logic [15:0] msa_stage_vtotal_next;
  logic [15:0] msa_stage_hwidth_next;
  logic [7:0]  msa_stage_vheight_next;
  logic [1:0]  slot_pixel;
  logic        line_begin_next;
  logic        frame_begin_next;

  // Both slots in order, slot 0 first. While descrambling is on, nothing is
  // parsed while the descramblers are out of sync, because a garbled VB-ID
  // would fake a frame start. sync_lost comes with the word that lost it,
  // and an SR on all four lanes locks from its own slot on, as it sets the
  // descramblers. Words without lanes_valid are not parsed and forget the
  // line state, because the line around them is cut short.
  always_comb begin
    stream_locked_next = stream_locked && !sync_lost;
    in_active_next = in_active;
    in_fill_next = in_fill;
    in_secondary_next = in_secondary;
    expect_vbid_next = expect_vbid;
    msa_index_next = msa_index;
    vblank_line_next = vblank_line;
    vblank_previous_next = vblank_previous;
    no_video_next = no_video;
    frame_seen_next = frame_seen;
    msa_htotal_next = msa_htotal;
    msa_vtotal_next = msa_vtotal;
    msa_hwidth_next = msa_hwidth;
    msa_vheight_next = msa_vheight;
    msa_stage_htotal_next = msa_stage_htotal;
    msa_stage_vtotal_next = msa_stage_vtotal;
    msa_stage_hwidth_next = msa_stage_hwidth;
    msa_stage_vheight_next = msa_stage_vheight;
    slot_pixel = 2'b00;
    line_begin_next = 1'b0;
    frame_begin_next = 1'b0;

    for (int s = 0; s < 2; s++) begin
      if (slot_reset[s]) begin
        stream_locked_next = 1'b1;
      end
      if (!lanes_valid) begin
        in_active_next = 1'b0;
        in_fill_next = 1'b0;
        in_secondary_next = 1'b0;
        expect_vbid_next = 1'b0;
        vblank_line_next = 1'b0;
        vblank_previous_next = 1'b0;
      end else if (slot_reset[s]) begin
        in_active_next = 1'b0;
        in_fill_next = 1'b0;
        in_secondary_next = 1'b0;
        expect_vbid_next = 1'b1;
      end else if (stream_locked_next || !descramble_enable) begin
        if (slot_control[s] && expect_vbid_next && (slot_code[s] != CODE_BS) && (slot_code[s] != CODE_SR)) begin
          // A control symbol where the VB-ID belongs is a line error. It is
          // dropped and the line keeps the last line's VB-ID, so that the
          // next data symbol is not read as VB-ID and no frame start is made.
          expect_vbid_next = 1'b0;
        end else if (slot_control[s]) begin
          case (slot_code[s])
            CODE_BS, CODE_SR: begin
              in_active_next = 1'b0;
              in_fill_next = 1'b0;
              in_secondary_next = 1'b0;
              expect_vbid_next = 1'b1;
            end
            CODE_BE: begin
              in_active_next = 1'b1;
              in_fill_next = 1'b0;
              line_begin_next = 1'b1;
              if (vblank_previous_next && !vblank_line_next) begin
                frame_begin_next = 1'b1;
                frame_seen_next = 1'b1;
                vblank_previous_next = 1'b0;
              end
            end
            CODE_FS: in_fill_next = 1'b1;
            CODE_FE: in_fill_next = 1'b0;
            CODE_SS: begin
              in_secondary_next = 1'b1;
              msa_index_next = 3'd0;
            end
            CODE_SE: in_secondary_next = 1'b0;
            default: ;
          endcase
        end else if (expect_vbid_next) begin
          expect_vbid_next = 1'b0;
          vblank_previous_next = vblank_line_next;
          vblank_line_next = slot_data[s][0];
          no_video_next = slot_data[s][3];
        end else if (in_secondary_next) begin
          // The field bytes span two or three link cycles, so they are staged
          // and all four fields load together with the last byte. A status
          // snapshot then never sees half of two MSAs.
          case (msa_index_next)
            3'd3: begin
              msa_stage_htotal_next[15:8] = slot_data[s][7:0];
              msa_stage_vtotal_next[15:8] = slot_data[s][15:8];
              msa_stage_hwidth_next[15:8] = slot_data[s][23:16];
            end
            3'd4: begin
              msa_stage_htotal_next[7:0] = slot_data[s][7:0];
              msa_stage_vtotal_next[7:0] = slot_data[s][15:8];
              msa_stage_hwidth_next[7:0] = slot_data[s][23:16];
            end
            3'd5: msa_stage_vheight_next = slot_data[s][23:16];
            3'd6: begin
              msa_htotal_next = msa_stage_htotal_next;
              msa_vtotal_next = msa_stage_vtotal_next;
              msa_hwidth_next = msa_stage_hwidth_next;
              msa_vheight_next = {msa_stage_vheight_next, slot_data[s][23:16]};
            end
            default: ;
          endcase
          msa_index_next = msa_index_next + 3'd1;
        end else if (in_active_next && !in_fill_next) begin
          slot_pixel[s] = 1'b1;
        end
      end
    end
  end

  // Control parse stage
  logic [1:0]  parse_count;
  logic [31:0] parse_first;
  logic [31:0] parse_second;
  logic        parse_line_begin;
  logic        parse_frame_begin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_locked <= 1'b0;
      in_active <= 1'b0;
      in_fill <= 1'b0;
      in_secondary <= 1'b0;
      expect_vbid <= 1'b0;
      msa_index <= 3'd0;
      vblank_line <= 1'b0;
      vblank_previous <= 1'b0;
      no_video <= 1'b0;
      frame_seen <= 1'b0;
      video_present <= 1'b0;
      frame_count <= 16'd0;
      msa_htotal <= 16'd0;
      msa_vtotal <= 16'd0;
      msa_hwidth <= 16'd0;
      msa_vheight <= 16'd0;
      msa_stage_htotal <= 16'd0;
      msa_stage_vtotal <= 16'd0;
      msa_stage_hwidth <= 16'd0;
      msa_stage_vheight <= 8'd0;
      parse_count <= 2'd0;
      parse_first <= 32'd0;
      parse_second <= 32'd0;
      parse_line_begin <= 1'b0;
      parse_frame_begin <= 1'b0;
    end else begin
      stream_locked <= stream_locked_next;
      in_active <= in_active_next;
      in_fill <= in_fill_next;
      in_secondary <= in_secondary_next;
      expect_vbid <= expect_vbid_next;
      msa_index <= msa_index_next;
      vblank_line <= vblank_line_next;
      vblank_previous <= vblank_previous_next;
      no_video <= no_video_next;
      frame_seen <= frame_seen_next;
      video_present <= frame_seen_next && !no_video_next;
      if (frame_begin_next) begin
        frame_count <= frame_count + 16'd1;
      end
      msa_htotal <= msa_htotal_next;
      msa_vtotal <= msa_vtotal_next;
      msa_hwidth <= msa_hwidth_next;
      msa_vheight <= msa_vheight_next;
      msa_stage_htotal <= msa_stage_htotal_next;
      msa_stage_vtotal <= msa_stage_vtotal_next;
      msa_stage_hwidth <= msa_stage_hwidth_next;
      msa_stage_vheight <= msa_stage_vheight_next;
      parse_count <= {1'b0, slot_pixel[0]} + {1'b0, slot_pixel[1]};
      parse_first <= slot_pixel[0] ? slot_data[0] : slot_data[1];
      parse_second <= slot_data[1];
      parse_line_begin <= line_begin_next;
      parse_frame_begin <= frame_begin_next;
    end
  end

  // Byte steering
  logic [1:0]       phase;
  logic [3:0][7:0]  red_hold;
  logic [3:0][7:0]  green_hold;
  logic             sol_pending;
  logic             sof_pending;
  logic             group_valid;
  logic [95:0]      group_pixels;
  logic             group_sol;
  logic             group_sof;

  logic [1:0]       phase_start;
  logic             group_complete;
  logic [1:0]       phase_next;
  logic [3:0][7:0]  red_hold_next;
  logic [3:0][7:0]  green_hold_next;
  logic [95:0]      group_pixels_next;

  assign phase_start = parse_line_begin ? 2'd0 : phase;

  always_comb begin
    group_complete = 1'b0;
    phase_next = phase_start;
    red_hold_next = red_hold;
    green_hold_next = green_hold;
    group_pixels_next = group_pixels;

    case (parse_count)
      2'd1: begin
        case (phase_start)
          2'd0: begin
            red_hold_next = parse_first;
            phase_next = 2'd1;
          end
          2'd1: begin
            green_hold_next = parse_first;
            phase_next = 2'd2;
          end
          default: begin
            group_complete = 1'b1;
            phase_next = 2'd0;
          end
        endcase
      end
      2'd2: begin
        case (phase_start)
          2'd0: begin
            red_hold_next = parse_first;
            green_hold_next = parse_second;
            phase_next = 2'd2;
          end
          2'd1: begin
            green_hold_next = parse_first;
            group_complete = 1'b1;
            phase_next = 2'd0;
          end
          default: begin
            red_hold_next = parse_second;
            group_complete = 1'b1;
            phase_next = 2'd1;
          end
        endcase
      end
      default: ;
    endcase

    for (int l = 0; l < 4; l++) begin
      if (phase_start == 2'd1) begin
        group_pixels_next[24 * l +: 24] = {red_hold[l], parse_first[8 * l +: 8], parse_second[8 * l +: 8]};
      end else begin
        group_pixels_next[24 * l +: 24] = {red_hold[l], green_hold[l], parse_first[8 * l +: 8]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      red_hold <= '0;
      green_hold <= '0;
      sol_pending <= 1'b0;
      sof_pending <= 1'b0;
      group_valid <= 1'b0;
      group_pixels <= 96'd0;
      group_sol <= 1'b0;
      group_sof <= 1'b0;
    end else begin
      phase <= phase_next;
      red_hold <= red_hold_next;
      green_hold <= green_hold_next;
      group_valid <= group_complete;
      if (group_complete) begin
        group_pixels <= group_pixels_next;
        group_sol <= sol_pending;
        group_sof <= sof_pending;
      end
      if (parse_line_begin) begin
        sol_pending <= 1'b1;
        sof_pending <= parse_frame_begin;
      end else if (group_complete) begin
        sol_pending <= 1'b0;
        sof_pending <= 1'b0;
      end
    end
  end

  // Elastic buffer, eight groups of two pairs
  logic [7:0][97:0] buffer_entry;
  logic [2:0]       write_group;
  logic [3:0]       read_pair;
  logic [4:0]       buffer_count;
  logic             buffer_read;
  logic             buffer_room;
  logic             buffer_write;
  logic [97:0]      read_entry;

  assign buffer_read = buffer_count != 5'd0;
  assign buffer_room = buffer_count <= 5'd14 || (buffer_count == 5'd15 && buffer_read);
  assign buffer_write = group_valid && buffer_room;
  assign read_entry = buffer_entry[read_pair[3:1]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_entry <= '0;
      write_group <= 3'd0;
      read_pair <= 4'd0;
      buffer_count <= 5'd0;
    end else begin
      // A group that finds no room is dropped whole, so the pointers stay
      // consistent. A garbled stream can do that, a well-formed one never.
      assert (buffer_count <= 5'd16);
      if (buffer_write) begin
        buffer_entry[write_group] <= {group_sof, group_sol, group_pixels};
        write_group <= write_group + 3'd1;
      end
      if (buffer_read) begin
        read_pair <= read_pair + 4'd1;
      end
      buffer_count <= buffer_count + {3'd0, buffer_write, 1'b0} - {4'd0, buffer_read};
    end
  end

  // FIFO write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_data <= 50'd0;
    end else begin
      pair_valid <= buffer_read;
      if (buffer_read) begin
        if (read_pair[0]) begin
          pair_data <= {2'b00, read_entry[95:48]};
        end else begin
          pair_data <= {read_entry[97:96], read_entry[47:0]};
        end
      end
    end
  end

endmodule

`default_nettype wire
