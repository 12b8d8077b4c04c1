`timescale 1ns/1ps
`default_nettype none

module phase_tracker_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               frame_start = 1'b0;
  logic               switched = 1'b0;
  logic               enable = 1'b1;
  logic signed [15:0] fill_active = '0;
  logic [11:0]        nominal_offset = 12'd80;
  logic [15:0]        gain_p = 16'h0100;
  logic [15:0]        gain_i = 16'h0010;
  logic [11:0]        slew = 12'd16;
  logic [23:0]        pll_trim;
  int                 errors = 0;
  int                 frames = 0;
  longint             model_integral = 0;
  longint             model_trim = 0;
  longint             model_target = 1104;
  bit                 model_retarget = 1'b0;

  phase_tracker dut (.*);

  always #6.5 clk = ~clk;

  initial begin
    #500us;
    $display("UNIT FAIL watchdog");
    $finish;
  end

  function automatic longint saturate(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    return value > high ? high : value < low ? low : value;
  endfunction

  // reference loop, one frame
  task automatic model_frame();
    longint error_value;
    longint difference;
    if (model_retarget) begin
      error_value = 0;
      model_target = fill_active;
      model_retarget = 1'b0;
    end else begin
      error_value = saturate(longint'(fill_active) - model_target, 16);
    end
    if (enable) begin
      model_trim = saturate(model_integral + ((longint'(gain_p) * error_value) >>> 4), 24);
      model_integral = saturate(model_integral + ((longint'(gain_i) * error_value) >>> 4), 24);
    end
    difference = 1024 + longint'(nominal_offset) - model_target;
    if (difference > longint'(slew)) begin
      model_target += slew;
    end else if (difference < -longint'(slew)) begin
      model_target -= slew;
    end else begin
      model_target = 1024 + longint'(nominal_offset);
    end
  endtask

  task automatic run_frame(input logic signed [15:0] fill);
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    fill_active = 16'sh5555;
    @(negedge clk);
    fill_active = fill;
    repeat (60) @(negedge clk);
    model_frame();
    frames++;
    if ($signed(pll_trim) != 24'(model_trim)) begin
      errors++;
      $error("frame %0d fill %0d: pll_trim %0d, expected %0d", frames, fill,
             $signed(pll_trim), model_trim);
    end
  endtask

  task automatic switch_input();
    @(negedge clk) switched = 1'b1;
    @(negedge clk) switched = 1'b0;
    model_retarget = 1'b1;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // default gains, target slewing up from reset
    for (int frame = 0; frame < 4; frame++) begin
      run_frame(16'sd1100);
    end

    // retarget at a switch, then slew toward nominal
    switch_input();
    run_frame(16'sd1500);
    for (int frame = 0; frame < 6; frame++) begin
      run_frame(16'sd1490 - 16'(frame));
    end

    // multiplier corners and saturation of error, integral and trim
    gain_p = 16'h8000;
    gain_i = 16'h8000;
    run_frame(-16'sd32768);
    run_frame(-16'sd32768);
    run_frame(16'sd32767);
    gain_p = 16'h7fff;
    gain_i = 16'h7fff;
    for (int frame = 0; frame < 6; frame++) begin
      run_frame(16'sd32767);
    end
    for (int frame = 0; frame < 8; frame++) begin
      run_frame(-16'sd32768);
    end

    // loop disabled holds the trim
    enable = 1'b0;
    run_frame(16'sd2000);
    run_frame(-16'sd2000);
    enable = 1'b1;

    // random gains, fills, slews and switches
    for (int frame = 0; frame < 120; frame++) begin
      gain_p = 16'($urandom);
      gain_i = frame % 2 == 0 ? 16'($urandom_range(0, 64)) : 16'($urandom);
      slew = 12'($urandom_range(0, 300));
      nominal_offset = 12'($urandom);
      if ($urandom_range(0, 9) == 0) begin
        switch_input();
      end
      run_frame(16'($urandom_range(0, 4000)) - 16'sd500);
    end

    if (errors == 0) begin
      $display("UNIT PASS %0d frames", frames);
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

`default_nettype wire
