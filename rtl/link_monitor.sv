`default_nettype none

// Counts code and disparity errors per lane from the decoder flags and keeps
// each lane's symbol lock. Every count is in symbols, so a lane can add two in
// one cycle. All status outputs leave from flops, because the pixel and config
// domains synchronize them.

module link_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        counter_clear,
  input  logic [7:0]  code_error,
  input  logic [7:0]  disparity_error,
  input  logic [3:0]  synced,
  output logic [3:0]  lane_symbol_lock,
  output logic        scrambler_sync,
  output logic [63:0] code_errors,
  output logic [63:0] disparity_errors
);

  localparam int LOSS_CYCLES = 4;
  localparam int LOCK_CYCLES = 32;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [1:0]  code_pair;
    logic [1:0]  disparity_pair;
    logic [1:0]  code_count;
    logic [1:0]  disparity_count;
    logic [16:0] code_sum;
    logic [16:0] disparity_sum;
    logic        code_hit;
    logic [4:0]  run;

    assign code_pair = code_error[2 * l +: 2];
    assign disparity_pair = disparity_error[2 * l +: 2];
    assign code_count = {1'b0, code_pair[0]} + {1'b0, code_pair[1]};
    assign disparity_count = {1'b0, disparity_pair[0]} + {1'b0, disparity_pair[1]};
    assign code_sum = {1'b0, code_errors[16 * l +: 16]} + {15'd0, code_count};
    assign disparity_sum = {1'b0, disparity_errors[16 * l +: 16]} + {15'd0, disparity_count};
    assign code_hit = |code_pair;

    // Error counters
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        code_errors[16 * l +: 16] <= 16'd0;
        disparity_errors[16 * l +: 16] <= 16'd0;
      end else if (counter_clear) begin
        code_errors[16 * l +: 16] <= {14'd0, code_count};
        disparity_errors[16 * l +: 16] <= {14'd0, disparity_count};
      end else begin
        code_errors[16 * l +: 16] <= code_sum[16] ? 16'hFFFF : code_sum[15:0];
        disparity_errors[16 * l +: 16] <= disparity_sum[16] ? 16'hFFFF : disparity_sum[15:0];
      end
    end

    // Symbol lock
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_symbol_lock[l] <= 1'b0;
        run <= 5'd0;
      end else if (lane_symbol_lock[l]) begin
        if (!code_hit) begin
          run <= 5'd0;
        end else if (run == 5'(LOSS_CYCLES - 1)) begin
          lane_symbol_lock[l] <= 1'b0;
          run <= 5'd0;
        end else begin
          run <= run + 5'd1;
        end
      end else begin
        if (code_hit) begin
          run <= 5'd0;
        end else if (run == 5'(LOCK_CYCLES - 1)) begin
          lane_symbol_lock[l] <= 1'b1;
          run <= 5'd0;
        end else begin
          run <= run + 5'd1;
        end
      end
    end
  end

  // Scrambler sync
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrambler_sync <= 1'b0;
    end else begin
      scrambler_sync <= &synced;
    end
  end

endmodule

`default_nettype wire
