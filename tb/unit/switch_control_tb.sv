`timescale 1ns/1ps
`default_nettype none

module switch_control_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               lost_a = 1'b1;
  logic               lost_b = 1'b1;
  logic               link_ok_a = 1'b0;
  logic               link_ok_b = 1'b0;
  logic               trusted_a = 1'b0;
  logic               trusted_b = 1'b0;
  logic signed [15:0] fill_a = '0;
  logic signed [15:0] fill_b = '0;
  logic signed [15:0] lead_a = '0;
  logic signed [15:0] lead_b = '0;
  logic [11:0]        h_active = 12'd960;
  logic [11:0]        h_total = 12'd1040;
  logic [11:0]        v_total = 12'd6;
  logic               read_fault_a = 1'b0;
  logic               read_fault_b = 1'b0;
  logic               read_misplaced_a = 1'b0;
  logic               read_misplaced_b = 1'b0;
  logic               frame_start = 1'b0;
  logic               line_start = 1'b0;
  logic               decision = 1'b0;
  logic               vblank = 1'b0;
  logic               auto_failover = 1'b1;
  logic               manual_enable = 1'b0;
  logic               manual_select_b = 1'b0;
  logic               select_b;
  logic               show_fill;
  logic               hold_blanking;
  logic               switched;
  logic               eligible_a;
  logic               eligible_b;
  logic               acquiring;
  logic               gate_enable_a;
  logic               gate_enable_b;
  logic               in_window_a;
  logic               in_window_b;
  int                 errors = 0;
  int                 switches = 0;

  switch_control dut (.*);

  always #6.5 clk = ~clk;

  always @(posedge clk) begin
    if (switched) begin
      switches <= switches + 1;
    end
  end

  initial begin
    #200us;
    $display("UNIT FAIL watchdog");
    $finish;
  end

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $error("%s", what);
    end
  endtask

  task automatic pulse_frame_start();
    @(negedge clk) frame_start = 1'b1;
    @(negedge clk) frame_start = 1'b0;
    repeat (6) @(negedge clk);
  endtask

  task automatic pulse_decision();
    @(negedge clk) decision = 1'b1;
    @(negedge clk) decision = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);

    // reset state
    check(acquiring && show_fill && !hold_blanking && !switched, "reset state");
    check(!gate_enable_a && !gate_enable_b, "gates closed while lost");

    // window edges with 80 pairs of blanking (low edge 224, high edge 1984)
    lost_a = 1'b0;
    link_ok_a = 1'b1;
    trusted_a = 1'b1;
    fill_a = 16'sd223;
    pulse_frame_start();
    check(!in_window_a && !eligible_a, "fill 223 below window");
    fill_a = 16'sd224;
    pulse_frame_start();
    check(in_window_a && eligible_a, "fill 224 in window");
    fill_a = 16'sd1985;
    pulse_frame_start();
    check(!in_window_a, "fill 1985 above window");
    h_total = 12'd4095;
    h_active = 12'd0;
    fill_a = 16'sd1000;
    pulse_frame_start();
    check(!in_window_a, "no window with 4,095 pairs of blanking");
    h_total = 12'd1040;
    h_active = 12'd960;
    fill_a = 16'sd1984;
    pulse_frame_start();
    check(in_window_a && eligible_a && gate_enable_a, "fill 1984 in window");

    // acquisition ends on an eligible input
    pulse_decision();
    check(!acquiring && !select_b && !show_fill && switches == 1, "A becomes active");

    // loss of the active input one cycle before the strobe fails over to B
    lost_b = 1'b0;
    link_ok_b = 1'b1;
    trusted_b = 1'b1;
    fill_b = 16'sd1000;
    pulse_frame_start();
    check(eligible_b && !select_b, "B eligible on standby");
    @(negedge clk) lost_a = 1'b1;
    @(negedge clk);
    check(show_fill && !eligible_a, "fill shown at once on loss");
    decision = 1'b1;
    @(negedge clk) decision = 1'b0;
    repeat (2) @(negedge clk);
    check(select_b && !show_fill && switches == 2 && !gate_enable_a, "failover to B");

    // manual select honoured only while its input is eligible
    manual_enable = 1'b1;
    manual_select_b = 1'b0;
    pulse_decision();
    check(select_b && switches == 2, "manual A refused while lost");
    lost_a = 1'b0;
    pulse_decision();
    check(!select_b && switches == 3, "manual A taken");
    manual_enable = 1'b0;

    // without failover a failed active input shows fill and is kept
    auto_failover = 1'b0;
    read_fault_a = 1'b1;
    repeat (3) @(negedge clk);
    check(show_fill && !eligible_a, "read fault makes A ineligible");
    pulse_decision();
    check(!select_b && show_fill && !acquiring && switches == 3, "no failover when off");
    auto_failover = 1'b1;
    pulse_decision();
    check(select_b && !show_fill && switches == 4, "failover when on");
    read_fault_a = 1'b0;

    // a misplaced read shows fill for the active input only, which stays eligible
    @(negedge clk) read_misplaced_b = 1'b1;
    @(negedge clk);
    check(show_fill && eligible_b, "misplaced read on B shows fill");
    pulse_decision();
    check(select_b && !acquiring && show_fill && switches == 4, "misplaced read switches nothing");
    read_misplaced_b = 1'b0;
    read_misplaced_a = 1'b1;
    repeat (2) @(negedge clk);
    check(!show_fill && select_b, "misplaced read on the standby shows nothing");
    read_misplaced_a = 1'b0;

    // an active input leaving its window shows fill from the frame's first pair
    fill_b = 16'sd2000;
    @(negedge clk) frame_start = 1'b1;
    @(negedge clk) frame_start = 1'b0;
    repeat (3) @(negedge clk);
    check(show_fill && !eligible_b && select_b, "fill shown four clocks after the frame start");
    fill_b = 16'sd1000;
    pulse_frame_start();
    check(!show_fill && eligible_b, "B back in its window");

    // a window result taken while untrusted does not count
    trusted_b = 1'b0;
    pulse_frame_start();
    trusted_b = 1'b1;
    repeat (2) @(negedge clk);
    check(!in_window_b && !eligible_b && show_fill, "window sampled while untrusted");
    pulse_frame_start();
    check(in_window_b && eligible_b && !show_fill, "window sampled while trusted");
    trusted_b = 1'b0;
    repeat (2) @(negedge clk);
    trusted_b = 1'b1;
    repeat (2) @(negedge clk);
    check(!in_window_b && !eligible_b, "window result cleared by a loss of trust");
    pulse_frame_start();
    check(eligible_b && !show_fill, "B eligible again");

    // acquisition stretch on a short raster: target 1028, lead range 1012 to 1043
    h_active = 12'd16;
    h_total = 12'd20;
    link_ok_a = 1'b0;
    lost_b = 1'b1;
    repeat (4) @(negedge clk);
    lost_b = 1'b0;
    fill_b = 16'sd0;
    pulse_frame_start();
    check(!eligible_a && !eligible_b, "no input eligible");
    lead_b = 16'sd1011;
    pulse_decision();
    check(acquiring && show_fill && hold_blanking, "stretch while lead low");
    lead_b = 16'sd1044;
    pulse_decision();
    check(hold_blanking, "stretch while lead high");
    lead_b = 16'sd1043;
    pulse_decision();
    check(!hold_blanking, "no stretch at the top of the range");
    lead_b = 16'sd1012;
    pulse_decision();
    check(!hold_blanking, "no stretch at the bottom of the range");

    // at most V_TOTAL extra lines in one frame
    lead_b = 16'sd0;
    pulse_frame_start();
    for (int line = 0; line < 6; line++) begin
      pulse_decision();
      check(hold_blanking, "stretch within limit");
    end
    pulse_decision();
    check(!hold_blanking, "stretch stops at V_TOTAL");

    // the other input is the candidate when the selected one is not ready
    select_b_candidate_check();

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

  task automatic select_b_candidate_check();
    lost_b = 1'b1;
    link_ok_a = 1'b1;
    fill_a = 16'sd0;
    lead_a = 16'sd2000;
    pulse_frame_start();
    pulse_decision();
    check(hold_blanking && acquiring && !select_b && switches == 4, "A is the candidate");
    lead_a = 16'sd1028;
    pulse_decision();
    check(!hold_blanking, "A lead in range");

    fill_a = 16'sd1028;
    pulse_frame_start();
    pulse_decision();
    check(!acquiring && !select_b && !show_fill && switches == 5, "acquired A");

    // acquisition takes the other input even with failover off
    auto_failover = 1'b0;
    fill_a = 16'sd0;
    pulse_frame_start();
    pulse_decision();
    check(acquiring && !select_b && show_fill, "A ready but outside its window");
    link_ok_a = 1'b0;
    lead_a = 16'sd0;
    repeat (6) @(negedge clk);
    check(!hold_blanking, "no stretch without a ready candidate");
    link_ok_a = 1'b1;
    lost_b = 1'b0;
    fill_b = 16'sd1028;
    lead_b = 16'sd1028;
    pulse_frame_start();
    pulse_decision();
    check(!acquiring && select_b && !show_fill && switches == 6, "acquired B with failover off");
    lead_b = 16'sd0;
    repeat (6) @(negedge clk);
    check(!hold_blanking, "no stretch while an input is active");
  endtask

endmodule

`default_nettype wire
