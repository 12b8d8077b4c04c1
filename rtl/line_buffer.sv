`default_nettype none

// One input's buffer of 2,048 pixels in three macros, a row of four pixels
// across them. The writer stores one pair a cycle at its unwrapped count and
// latches the count, rounded up to a whole row, at each input frame start.
// The reader loads that count at the output frame start and reads a row every
// second cycle. Read data is captured at the macros' outputs by flops on a
// clock that pulses only after a read, then the pair is selected. Rows
// written after the input's link OK falls may sit a line out of place, since
// a line error can drop part of a line, so reads from them are marked until
// the reader loads a frame start written after the fall.
module line_buffer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               lost,
  input  logic               link_ok,
  input  logic               write_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [49:0]        write_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               out_frame_start,
  input  logic               read_row,
  input  logic               read_half,
  output logic [47:0]        read_pair,
  output logic signed [15:0] fill,
  output logic signed [15:0] lead,
  output logic               trusted,
  output logic               read_fault,
  output logic               read_misplaced
);

  logic        write_sof;
  logic        write_round;
  logic        write_upper;
  logic [23:0] write_count;
  logic [23:0] frame_count;
  logic [8:0]  write_row;

  logic [2:0]  bank_write;
  logic        bank_upper;
  logic [8:0]  bank_address;
  logic [47:0] bank_pair;

  logic [23:0] read_count;
  logic        read_issue;
  logic        capture_enable;
  logic [31:0] bank0_data;
  logic [31:0] bank1_data;
  logic [31:0] bank2_data;
  logic        capture_clock0;
  logic        capture_clock1;
  logic        capture_clock2;
  logic [31:0] capture0;
  logic [31:0] capture1;
  logic [31:0] capture2;
  logic        shown;
  logic [1:0]  shown_delay;
  logic [1:0]  half_delay;

  logic        frame_start_delay;
  logic signed [23:0] fill_count;
  logic signed [23:0] lead_count;
  logic        check_valid;
  logic        check_write_pending;
  logic signed [23:0] check_distance;
  logic        check_short;
  logic        check_overwritten;

  logic        link_ok_held;
  logic        link_fall;
  logic        cut;
  logic [23:0] cut_count;
  logic        cut_again;
  logic [23:0] cut_again_count;
  logic        check_after_cut;

  function automatic logic signed [15:0] saturate(logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'sh7fff;
    end else if (value < -24'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // write address, rounded up to a row at a frame start
  assign write_sof = write_data[49];
  assign write_round = write_sof & write_count[1];
  assign write_upper = ~write_sof & write_count[1];
  assign write_row = write_count[10:2] + {8'd0, write_round};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
    end else if (write_valid) begin
      write_count <= write_count + (write_round ? 24'd4 : 24'd2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (write_valid && write_sof) begin
      frame_count <= {write_count[23:2] + {21'd0, write_count[1]}, 2'b00};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trusted <= 1'b0;
    end else if (lost) begin
      trusted <= 1'b0;
    end else if (write_valid && write_sof) begin
      trusted <= 1'b1;
    end
  end

  // macro write port inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= '0;
      bank_upper <= 1'b0;
      bank_address <= '0;
      bank_pair <= '0;
    end else begin
      bank_write <= {write_valid & write_upper, write_valid, write_valid & ~write_upper};
      if (write_valid) begin
        bank_upper <= write_upper;
        bank_address <= write_row;
        bank_pair <= write_data[47:0];
      end
    end
  end

  // reader
  assign read_issue = read_row & trusted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
    end else if (out_frame_start) begin
      read_count <= frame_count;
    end else if (read_row) begin
      read_count <= read_count + 24'd4;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
    end else begin
      capture_enable <= read_issue;
    end
  end

  // macros
  sram_512x32 u_bank0 (
    .clk_write    (clk),
    .write_enable (bank_write[0]),
    .write_mask   (4'b1111),
    .write_address(bank_address),
    .write_data   (bank_pair[31:0]),
    .clk_read     (clk),
    .read_enable  (read_issue),
    .read_address (read_count[10:2]),
    .read_data    (bank0_data),
    .test_mode    (test_mode)
  );

  sram_512x32 u_bank1 (
    .clk_write    (clk),
    .write_enable (bank_write[1]),
    .write_mask   ({bank_upper, bank_upper, ~bank_upper, ~bank_upper}),
    .write_address(bank_address),
    .write_data   ({bank_pair[15:0], bank_pair[47:32]}),
    .clk_read     (clk),
    .read_enable  (read_issue),
    .read_address (read_count[10:2]),
    .read_data    (bank1_data),
    .test_mode    (test_mode)
  );

  sram_512x32 u_bank2 (
    .clk_write    (clk),
    .write_enable (bank_write[2]),
    .write_mask   (4'b1111),
    .write_address(bank_address),
    .write_data   (bank_pair[47:16]),
    .clk_read     (clk),
    .read_enable  (read_issue),
    .read_address (read_count[10:2]),
    .read_data    (bank2_data),
    .test_mode    (test_mode)
  );

  // read capture beside each macro
  // The macro output is valid only from the falling edge after a read, so the
  // capture flops get half a cycle and nothing may sit in front of them. Their
  // clock pulses only after a read, which keeps unread outputs out of them.
  clock_gate u_capture_gate0 (
    .clk        (clk),
    .enable     (capture_enable),
    .test_enable(test_mode),
    .clk_gated  (capture_clock0)
  );

  clock_gate u_capture_gate1 (
    .clk        (clk),
    .enable     (capture_enable),
    .test_enable(test_mode),
    .clk_gated  (capture_clock1)
  );

  clock_gate u_capture_gate2 (
    .clk        (clk),
    .enable     (capture_enable),
    .test_enable(test_mode),
    .clk_gated  (capture_clock2)
  );

  always_ff @(posedge capture_clock0 or negedge rst_n) begin
    if (!rst_n) begin
      capture0 <= '0;
    end else begin
      capture0 <= bank0_data;
    end
  end

  always_ff @(posedge capture_clock1 or negedge rst_n) begin
    if (!rst_n) begin
      capture1 <= '0;
    end else begin
      capture1 <= bank1_data;
    end
  end

  always_ff @(posedge capture_clock2 or negedge rst_n) begin
    if (!rst_n) begin
      capture2 <= '0;
    end else begin
      capture2 <= bank2_data;
    end
  end

  // pair selection
  assign shown = read_half ? capture_enable : read_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shown_delay <= '0;
      half_delay <= '0;
    end else begin
      shown_delay <= {shown_delay[0], shown};
      half_delay <= {half_delay[0], read_half};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pair <= '0;
    end else if (!shown_delay[1]) begin
      read_pair <= '0;
    end else if (half_delay[1]) begin
      read_pair <= {capture2, capture1[31:16]};
    end else begin
      read_pair <= {capture1[15:0], capture0};
    end
  end

  // fill after the reader's load, lead against the latest frame start
  assign fill_count = write_count - read_count;
  assign lead_count = write_count - frame_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_delay <= 1'b0;
      fill <= '0;
    end else begin
      frame_start_delay <= out_frame_start;
      if (frame_start_delay) begin
        fill <= saturate(fill_count);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead <= '0;
    end else begin
      lead <= saturate(lead_count);
    end
  end

  // Rows out of place after a fall of link OK. The cut is the write count at
  // the first fall, and it holds until the reader loads a frame start at or
  // past it, which the input wrote after the fall.
  // A fall while a cut holds is kept for the frame written since the last
  // frame start, and becomes the cut when the reader loads that frame.
  assign link_fall = link_ok_held & ~link_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_ok_held <= 1'b0;
      cut <= 1'b0;
      cut_count <= '0;
      cut_again <= 1'b0;
      cut_again_count <= '0;
    end else begin
      link_ok_held <= link_ok;

      if (out_frame_start && cut && $signed(frame_count - cut_count) >= 0) begin
        cut <= cut_again;
        cut_count <= cut_again_count;
      end else if (link_fall && !cut) begin
        cut <= 1'b1;
        cut_count <= write_count;
      end

      if (write_valid && write_sof) begin
        cut_again <= 1'b0;
      end else if (out_frame_start && cut && $signed(frame_count - cut_count) >= 0) begin
        cut_again <= 1'b0;
      end else if (link_fall && cut && !cut_again) begin
        cut_again <= 1'b1;
        cut_again_count <= write_count;
      end
    end
  end

  // read faults
  // A write registered for the macros in the read's cycle lands at the same
  // edge, so it counts as overwriting but not as written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_write_pending <= 1'b0;
      check_distance <= '0;
      check_after_cut <= 1'b0;
    end else begin
      check_valid <= read_issue;
      check_write_pending <= bank_write[1];
      check_distance <= fill_count;
      check_after_cut <= cut && $signed(read_count - cut_count) > -24'sd4;
    end
  end

  assign check_short = check_distance < (check_write_pending ? 24'sd6 : 24'sd4);
  assign check_overwritten = check_distance > 24'sd2048;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_fault <= 1'b0;
    end else if (out_frame_start) begin
      read_fault <= 1'b0;
    end else if (check_valid && (check_short || check_overwritten)) begin
      read_fault <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_misplaced <= 1'b0;
    end else if (out_frame_start) begin
      read_misplaced <= 1'b0;
    end else if (check_valid && check_after_cut) begin
      read_misplaced <= 1'b1;
    end
  end

endmodule

`default_nettype wire
