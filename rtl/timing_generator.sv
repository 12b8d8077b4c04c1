`default_nettype none

// Output raster in pixel pairs and lines. The counters end a line or frame when
// they reach or pass the registered ends, so any raster value keeps sync
// running. Frame and line starts are registered at the counter's wrap edges and
// lead the row reads by one cycle. De, the syncs and the decision strobe follow
// the reads by the line buffer's read latency, so they meet read_pair at
// video_output and the selection switches at the edge where the port starts
// the decision line.
module timing_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] h_active,
  input  logic [11:0] h_sync_start,
  input  logic [11:0] h_sync_end,
  input  logic [11:0] h_total,
  input  logic [11:0] v_active,
  input  logic [11:0] v_sync_start,
  input  logic [11:0] v_sync_end,
  input  logic [11:0] v_total,
  input  logic        hsync_high,
  input  logic        vsync_high,
  input  logic        raster_commit,
  output logic        raster_loaded,
  output logic [11:0] loaded_h_active,
  output logic [11:0] loaded_h_total,
  output logic [11:0] loaded_v_total,
  input  logic        hold_blanking,
  output logic        frame_start,
  output logic        line_start,
  output logic        decision,
  output logic        vblank,
  output logic        read_row,
  output logic        read_half,
  output logic        de,
  output logic        hsync,
  output logic        vsync
);

  // cycles from read_row to read_pair at the line buffer's output
  localparam int READ_LATENCY = 3;

  logic [11:0] active_h_active;
  logic [11:0] active_h_sync_start;
  logic [11:0] active_h_sync_end;
  logic [11:0] active_h_total;
  logic [11:0] active_h_end;
  logic [11:0] active_v_active;
  logic [11:0] active_v_sync_start;
  logic [11:0] active_v_sync_end;
  logic [11:0] active_v_total;
  logic [11:0] active_v_end;
  logic [11:0] active_v_before_end;
  logic [11:0] active_v_before_blank;
  logic        active_hsync_high;
  logic        active_vsync_high;

  logic        restart;
  logic        commit_pending;
  logic [11:0] h_count;
  logic [11:0] v_count;

  logic        line_end;
  logic        last_line;
  logic        repeat_line;
  logic        frame_end;
  logic        commit_due;
  logic        load;
  logic        next_frame_single_line;
  logic        next_frame_no_active;
  logic        last_line_start;

  logic        active_area;
  logic        hsync_pulse;
  logic        vsync_pulse;
  logic [READ_LATENCY:0] de_delay;
  logic [READ_LATENCY:0] hsync_delay;
  logic [READ_LATENCY:0] vsync_delay;
  logic [READ_LATENCY:0] decision_delay;

  // line and frame ends
  assign line_end = h_count >= active_h_end;
  assign last_line = v_count >= active_v_end;
  assign repeat_line = line_end & last_line & hold_blanking;
  assign frame_end = restart | (line_end & last_line & ~hold_blanking);
  assign commit_due = commit_pending | raster_commit;
  assign load = restart | (frame_end & commit_due);

  // raster set, loaded at frame starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b1;
    end else begin
      restart <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      raster_loaded <= 1'b0;
    end else begin
      commit_pending <= ~frame_end & commit_due;
      raster_loaded <= frame_end & commit_due;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_h_active <= 12'd960;
      active_h_sync_start <= 12'd984;
      active_h_sync_end <= 12'd1000;
      active_h_total <= 12'd1040;
      active_h_end <= 12'd1039;
      active_v_active <= 12'd1200;
      active_v_sync_start <= 12'd1203;
      active_v_sync_end <= 12'd1209;
      active_v_total <= 12'd1235;
      active_v_end <= 12'd1234;
      active_v_before_end <= 12'd1233;
      active_v_before_blank <= 12'd1199;
      active_hsync_high <= 1'b1;
      active_vsync_high <= 1'b0;
    end else if (load) begin
      active_h_active <= h_active;
      active_h_sync_start <= h_sync_start;
      active_h_sync_end <= h_sync_end;
      active_h_total <= h_total;
      active_h_end <= (h_total == 12'd0) ? 12'd0 : h_total - 12'd1;
      active_v_active <= v_active;
      active_v_sync_start <= v_sync_start;
      active_v_sync_end <= v_sync_end;
      active_v_total <= v_total;
      active_v_end <= (v_total == 12'd0) ? 12'd0 : v_total - 12'd1;
      active_v_before_end <= (v_total < 12'd2) ? 12'd0 : v_total - 12'd2;
      active_v_before_blank <= (v_active == 12'd0) ? 12'd0 : v_active - 12'd1;
      active_hsync_high <= hsync_high;
      active_vsync_high <= vsync_high;
    end
  end

  assign loaded_h_active = active_h_active;
  assign loaded_h_total = active_h_total;
  assign loaded_v_total = active_v_total;

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_count <= '0;
    end else if (line_end || restart) begin
      h_count <= '0;
    end else begin
      h_count <= h_count + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_count <= '0;
    end else if (frame_end) begin
      v_count <= '0;
    end else if (line_end && !repeat_line) begin
      v_count <= v_count + 12'd1;
    end
  end

  // raster events, aligned with the counter state they announce
  assign next_frame_single_line = load ? (v_total < 12'd2) : (active_v_end == 12'd0);
  assign next_frame_no_active = load ? (v_active == 12'd0) : (active_v_active == 12'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      line_start <= 1'b0;
      last_line_start <= 1'b0;
      vblank <= 1'b0;
    end else begin
      frame_start <= frame_end;
      line_start <= line_end | restart;

      if (frame_end) begin
        last_line_start <= next_frame_single_line;
      end else if (line_end) begin
        last_line_start <= v_count >= active_v_before_end;
      end else begin
        last_line_start <= 1'b0;
      end

      if (frame_end) begin
        vblank <= next_frame_no_active;
      end else if (line_end && !repeat_line) begin
        vblank <= v_count >= active_v_before_blank;
      end
    end
  end

  // row reads, one cycle after the counter
  // The restart cycle only loads the first raster set, so it shows nothing
  // and the first line after reset keeps its length.
  assign active_area = ~restart & (h_count < active_h_active) & (v_count < active_v_active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_row <= 1'b0;
      read_half <= 1'b0;
    end else begin
      read_row <= active_area & ~h_count[0];
      read_half <= h_count[0];
    end
  end

  // display enable, syncs and decision, delayed to meet the read data
  assign hsync_pulse = ~restart & (h_count >= active_h_sync_start) & (h_count < active_h_sync_end);
  assign vsync_pulse = ~restart & (v_count >= active_v_sync_start) & (v_count < active_v_sync_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      de_delay <= '0;
      hsync_delay <= '0;
      vsync_delay <= '1;
      decision_delay <= '0;
    end else begin
      de_delay <= {de_delay[READ_LATENCY-1:0], active_area};
      hsync_delay <= {hsync_delay[READ_LATENCY-1:0], hsync_pulse ~^ active_hsync_high};
      vsync_delay <= {vsync_delay[READ_LATENCY-1:0], vsync_pulse ~^ active_vsync_high};
      decision_delay <= {decision_delay[READ_LATENCY-1:0], last_line_start};
    end
  end

  assign de = de_delay[READ_LATENCY];
  assign hsync = hsync_delay[READ_LATENCY];
  assign vsync = vsync_delay[READ_LATENCY];
  assign decision = decision_delay[READ_LATENCY];

endmodule

`default_nettype wire
