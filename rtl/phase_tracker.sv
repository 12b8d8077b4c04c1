`default_nettype none

// Runs the frame-phase loop once a frame, after the output frame start. The
// error of the selected input's fill against a working target feeds the
// proportional and integral terms through one shared radix-2 Booth multiplier,
// an 18-bit add a cycle. At a switch the working target is set to the new
// input's fill, and it then moves toward the nominal target by at most the slew
// each frame, starting from the reset raster's nominal target.
module phase_tracker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               frame_start,
  input  logic               switched,
  input  logic               enable,
  input  logic signed [15:0] fill_active,
  input  logic signed [12:0] nominal_offset,
  input  logic [15:0]        gain_p,
  input  logic [15:0]        gain_i,
  input  logic [11:0]        slew,
  output logic [23:0]        pll_trim
);

  typedef enum logic [3:0] {
    IDLE,
    SETTLE,
    CAPTURE,
    ERROR,
    LOAD,
    MULTIPLY,
    SUM,
    SATURATE,
    SLEW_COMPARE,
    SLEW_APPLY
  } step_t;

  step_t              step;
  logic [3:0]         count;
  logic               retarget;
  logic               run_loop;
  logic               second_product;
  logic signed [12:0] offset;
  logic signed [13:0] nominal;
  logic signed [15:0] target;
  logic signed [16:0] error_wide;
  logic signed [15:0] error;
  logic signed [16:0] multiplicand;
  logic signed [17:0] product_high;
  logic [15:0]        product_low;
  logic               booth_previous;
  logic signed [17:0] booth_sum;
  logic signed [31:0] product;
  logic signed [23:0] integral;
  logic signed [28:0] sum;
  logic signed [23:0] saturated;
  logic signed [16:0] slew_difference;
  logic               slew_up;
  logic               slew_down;

  // Booth step
  always_comb begin
    case ({product_low[0], booth_previous})
      2'b01:   booth_sum = product_high + 18'(multiplicand);
      2'b10:   booth_sum = product_high - 18'(multiplicand);
      default: booth_sum = product_high;
    endcase
  end

  assign product = {product_high[15:0], product_low};

  // 24-bit saturation
  always_comb begin
    if (sum[28:23] == '0 || sum[28:23] == '1) begin
      saturated = sum[23:0];
    end else if (sum[28]) begin
      saturated = 24'sh800000;
    end else begin
      saturated = 24'sh7fffff;
    end
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE;
      count <= '0;
      second_product <= 1'b0;
    end else begin
      case (step)
        IDLE: begin
          if (frame_start) begin
            step <= SETTLE;
            count <= '0;
          end
        end
        SETTLE: begin
          count <= count + 4'd1;
          if (count == 4'd1) begin
            step <= CAPTURE;
          end
        end
        CAPTURE: begin
          step <= ERROR;
        end
        ERROR: begin
          step <= LOAD;
          second_product <= 1'b0;
        end
        LOAD: begin
          step <= MULTIPLY;
          count <= '0;
        end
        MULTIPLY: begin
          count <= count + 4'd1;
          if (count == 4'd15) begin
            step <= SUM;
          end
        end
        SUM: begin
          step <= SATURATE;
        end
        SATURATE: begin
          second_product <= 1'b1;
          step <= second_product ? SLEW_COMPARE : LOAD;
        end
        SLEW_COMPARE: begin
          step <= SLEW_APPLY;
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // error and working target
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 13'sd80;
      nominal <= 14'sd1104;
      retarget <= 1'b0;
      run_loop <= 1'b0;
      target <= 16'sd1104;
      error_wide <= '0;
      error <= '0;
      slew_difference <= '0;
      slew_up <= 1'b0;
      slew_down <= 1'b0;
    end else begin
      offset <= nominal_offset;
      nominal <= 14'sd1024 + 14'(offset);
      retarget <= switched | (retarget & step != CAPTURE);

      if (step == CAPTURE) begin
        run_loop <= enable;
        if (retarget) begin
          error_wide <= '0;
          target <= fill_active;
        end else begin
          error_wide <= 17'(fill_active) - 17'(target);
        end
      end

      if (step == ERROR) begin
        slew_difference <= 17'(nominal) - 17'(target);
        if (error_wide[16] != error_wide[15]) begin
          error <= error_wide[16] ? -16'sd32768 : 16'sd32767;
        end else begin
          error <= error_wide[15:0];
        end
      end

      if (step == SLEW_COMPARE) begin
        slew_up <= slew_difference > $signed({5'b00000, slew});
        slew_down <= slew_difference < -$signed({5'b00000, slew});
      end

      if (step == SLEW_APPLY) begin
        if (slew_up) begin
          target <= target + $signed({4'b0000, slew});
        end else if (slew_down) begin
          target <= target - $signed({4'b0000, slew});
        end else begin
          target <= 16'(nominal);
        end
      end
    end
  end

  // shared multiplier, gain times error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= '0;
      product_high <= '0;
      product_low <= '0;
      booth_previous <= 1'b0;
    end else if (step == LOAD) begin
      multiplicand <= {1'b0, second_product ? gain_i : gain_p};
      product_high <= '0;
      product_low <= error;
      booth_previous <= 1'b0;
    end else if (step == MULTIPLY) begin
      product_high <= {booth_sum[17], booth_sum[17:1]};
      product_low <= {booth_sum[0], product_low[15:1]};
      booth_previous <= product_low[0];
    end
  end

  // proportional then integral term
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      integral <= '0;
      pll_trim <= '0;
    end else begin
      if (step == SUM) begin
        sum <= 29'(integral) + 29'(product >>> 4);
      end
      if (step == SATURATE && run_loop) begin
        if (second_product) begin
          integral <= saturated;
        end else begin
          pll_trim <= saturated;
        end
      end
    end
  end

endmodule

`default_nettype wire
