`default_nettype none

// Chooses the active input once a frame, at the decision strobe, and runs the
// acquisition that brings a returning input near the target fill. Eligibility
// is formed from the loss, link OK, trust, window and read fault as they stand,
// so a loss raised a few clocks before the strobe still switches in that
// blanking. While no input is eligible the fill colour is shown and the last
// blanking line is repeated until the candidate's lead is within half a line of
// the target.
module switch_control (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               lost_a,
  input  logic               lost_b,
  input  logic               link_ok_a,
  input  logic               link_ok_b,
  input  logic               trusted_a,
  input  logic               trusted_b,
  input  logic signed [15:0] fill_a,
  input  logic signed [15:0] fill_b,
  input  logic signed [15:0] lead_a,
  input  logic signed [15:0] lead_b,
  input  logic [11:0]        h_active,
  input  logic [11:0]        h_total,
  input  logic [11:0]        v_total,
  input  logic               read_fault_a,
  input  logic               read_fault_b,
  input  logic               read_misplaced_a,
  input  logic               read_misplaced_b,
  input  logic               frame_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               line_start,
  input  logic               vblank,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               decision,
  input  logic               auto_failover,
  input  logic               manual_enable,
  input  logic               manual_select_b,
  output logic               select_b,
  output logic               show_fill,
  output logic               hold_blanking,
  output logic               switched,
  output logic               eligible_a,
  output logic               eligible_b,
  output logic               acquiring,
  output logic               gate_enable_a,
  output logic               gate_enable_b,
  output logic               in_window_a,
  output logic               in_window_b
);

  logic signed [12:0] blanking;
  logic signed [15:0] target;
  logic signed [15:0] lead_low;
  logic signed [15:0] lead_high;
  logic signed [16:0] window_low;
  logic [1:0]         frame_start_delay;
  logic               window_sample;
  logic               window_trusted_a;
  logic               window_trusted_b;
  logic               healthy_a;
  logic               healthy_b;
  logic               current_ok;
  logic               other_ok;
  logic               manual_ok;
  logic               take_other;
  logic               next_select_b;
  logic               next_acquiring;
  logic               ready_a;
  logic               ready_b;
  logic               current_ready;
  logic               other_ready;
  logic               candidate_ready;
  logic signed [15:0] lead_sample;
  logic [12:0]        repeats;
  logic               repeat_allowed;
  logic               lead_too_low;
  logic               lead_too_high;

  // raster-derived bounds, in pixels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blanking <= '0;
      target <= '0;
      lead_low <= '0;
      lead_high <= '0;
      window_low <= '0;
    end else begin
      blanking <= $signed({1'b0, h_total}) - $signed({1'b0, h_active});
      target <= 16'sd1024 + 16'(blanking);
      lead_low <= target - $signed({4'b0000, h_active});
      lead_high <= target + $signed({4'b0000, h_active}) - 16'sd1;
      window_low <= (17'(blanking) <<< 1) + 17'sd64;
    end
  end

  // fill window, sampled in the cycle the fills settle
  // The result is ready one cycle before the frame's first pair is selected,
  // so an input that leaves its window shows the fill colour from that pair.
  // A result counts only while the input stays trusted from the reader's load
  // on, because a fill taken without a trusted frame start means nothing.
  assign window_sample = frame_start_delay[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_delay <= '0;
      window_trusted_a <= 1'b0;
      window_trusted_b <= 1'b0;
      in_window_a <= 1'b0;
      in_window_b <= 1'b0;
    end else begin
      frame_start_delay <= {frame_start_delay[0], frame_start};

      if (frame_start) begin
        window_trusted_a <= trusted_a;
        window_trusted_b <= trusted_b;
      end else begin
        window_trusted_a <= window_trusted_a & trusted_a;
        window_trusted_b <= window_trusted_b & trusted_b;
      end

      if (window_sample) begin
        in_window_a <= window_trusted_a & trusted_a & (17'(fill_a) >= window_low) & (fill_a <= 16'sd1984);
        in_window_b <= window_trusted_b & trusted_b & (17'(fill_b) >= window_low) & (fill_b <= 16'sd1984);
      end else begin
        in_window_a <= in_window_a & trusted_a;
        in_window_b <= in_window_b & trusted_b;
      end
    end
  end

  // input health
  // Eligibility takes no register stage of its own. A read fault stands two
  // clocks after its row's read, so show_fill rises together with that row's
  // first pair at video_output, and a status snapshot takes eligible with the
  // same link OK and trust that it shows.
  assign healthy_a = link_ok_a & trusted_a & ~read_fault_a;
  assign healthy_b = link_ok_b & trusted_b & ~read_fault_b;

  assign eligible_a = ~lost_a & healthy_a & in_window_a;
  assign eligible_b = ~lost_b & healthy_b & in_window_b;

  // selection at the decision strobe
  assign ready_a = ~lost_a & link_ok_a & trusted_a;
  assign ready_b = ~lost_b & link_ok_b & trusted_b;
  assign current_ready = select_b ? ready_b : ready_a;
  assign other_ready = select_b ? ready_a : ready_b;
  assign current_ok = select_b ? eligible_b : eligible_a;
  assign other_ok = select_b ? eligible_a : eligible_b;
  assign manual_ok = manual_enable & (manual_select_b ? eligible_b : eligible_a);
  assign next_acquiring = ~eligible_a & ~eligible_b;
  assign take_other = ~current_ok & ((other_ok & (auto_failover | acquiring)) |
                                     (next_acquiring & ~current_ready & other_ready));
  assign next_select_b = manual_ok ? manual_select_b : select_b ^ take_other;

  // While acquiring, the selection follows the candidate without a switch
  // pulse, so the loop already trims toward the input that is being aligned.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_b <= 1'b0;
      acquiring <= 1'b1;
      switched <= 1'b0;
      show_fill <= 1'b1;
    end else begin
      switched <= decision & ~next_acquiring & (acquiring | (next_select_b ^ select_b));
      show_fill <= acquiring | ~current_ok | (select_b ? read_misplaced_b : read_misplaced_a);
      if (decision) begin
        select_b <= next_select_b;
        acquiring <= next_acquiring;
      end
    end
  end

  // Blanking stretch. The candidate's lead is compared every cycle, so the
  // timing generator samples a lead from the end of the line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeats <= '0;
      repeat_allowed <= 1'b0;
      candidate_ready <= 1'b0;
      lead_sample <= '0;
      lead_too_low <= 1'b0;
      lead_too_high <= 1'b0;
      hold_blanking <= 1'b0;
    end else begin
      if (frame_start) begin
        repeats <= '0;
      end else if (decision) begin
        repeats <= repeats + 13'd1;
      end

      if (decision) begin
        repeat_allowed <= repeats < {1'b0, v_total};
      end

      candidate_ready <= acquiring & current_ready;
      lead_sample <= select_b ? lead_b : lead_a;
      lead_too_low <= lead_sample < lead_low;
      lead_too_high <= lead_sample > lead_high;
      hold_blanking <= candidate_ready & repeat_allowed & (lead_too_low | lead_too_high);
    end
  end

  // per-input clock gates close one cycle after the loss so the line buffer
  // sees the loss on a clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable_a <= 1'b1;
      gate_enable_b <= 1'b1;
    end else begin
      gate_enable_a <= ~lost_a;
      gate_enable_b <= ~lost_b;
    end
  end

endmodule

`default_nettype wire
