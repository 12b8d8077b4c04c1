// Scan shift through every chain of the stitched netlist
module scan_shift_tb;
  `include "scan_chains.svh"

  localparam real SCAN_PERIOD_NS = 40.0;
  localparam int EXTRA_BITS = 100;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + EXTRA_BITS;

  logic        scan_clk = 1'b0;
  logic        link_a_clk = 1'b0;
  logic        link_b_clk = 1'b0;
  logic        pix_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        link_a_lock_lost = 1'b1;
  logic        link_b_lock_lost = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire  [47:0] video_data;
  wire         video_hsync;
  wire         video_vsync;
  wire         video_de;
  wire  [23:0] pll_trim;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  dprx dut (
    .link_a_clk       (link_a_clk),
    .link_a_symbols   (80'h0),
    .link_a_lock_lost (link_a_lock_lost),
    .link_b_clk       (link_b_clk),
    .link_b_symbols   (80'h0),
    .link_b_lock_lost (link_b_lock_lost),
    .pix_clk          (pix_clk),
    .video_data       (video_data),
    .video_hsync      (video_hsync),
    .video_vsync      (video_vsync),
    .video_de         (video_de),
    .pll_trim         (pll_trim),
    .cfg_clk          (cfg_clk),
    .reg_req          (1'b0),
    .reg_write        (1'b0),
    .reg_addr         (8'h00),
    .reg_wdata        (32'h0),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .rst_n            (rst_n),
    .scan_clk         (scan_clk),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // The functional clocks run on; in test mode the clock muxes leave them out.
  always #(SCAN_PERIOD_NS / 2.0) scan_clk = !scan_clk;
  always #(12.345 / 2.0) link_a_clk = !link_a_clk;
  initial #3.1 forever #(12.345 / 2.0) link_b_clk = !link_b_clk;
  always #(12.987 / 2.0) pix_clk = !pix_clk;
  always #(37.037 / 2.0) cfg_clk = !cfg_clk;

  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // patterns, one seed a chain
  bit pattern [CHAINS][SHIFT_CYCLES];
  logic seen [CHAINS][SHIFT_CYCLES + 1];

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state = 32'h9E3779B9 * (chain + 1) ^ seed;
      for (int bit_index = 0; bit_index < SHIFT_CYCLES; bit_index++)
        pattern[chain][bit_index] = random_next() >> 16 & 1;
    end
  end

  // Raw resets toggle at random times all through the shift. In test mode they
  // must not reach any flop, or the chains would lose their contents.
  int toggles [3];
  bit shifting = 1'b1;

  task automatic toggle_inputs(int which, int unsigned seed);
    int unsigned state = seed;
    while (shifting) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      #(7.0 + real'(state % 400));
      case (which)
        0: rst_n = !rst_n;
        1: link_a_lock_lost = !link_a_lock_lost;
        2: link_b_lock_lost = !link_b_lock_lost;
      endcase
      toggles[which]++;
    end
  endtask

  initial fork
    toggle_inputs(0, 32'h1234_5678);
    toggle_inputs(1, 32'h0BAD_F00D);
    toggle_inputs(2, 32'h7777_1111);
  join

  // Shift: scan_in changes and scan_out is sampled on the falling edge.
  initial begin
    int errors;
    errors = 0;
    #1;
    $display("scan shift: %0d chains, %0d cycles at %0.1f ns", CHAINS, SHIFT_CYCLES, SCAN_PERIOD_NS);
    for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle < SHIFT_CYCLES)
          scan_in[chain] = pattern[chain][cycle];
      end
    end
    shifting = 1'b0;

    // Bit k leaves the chain's last flop after the edge of cycle k + length - 1,
    // so the sample taken at cycle k + length shows it.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      int compared;
      int first_mismatch;
      length = CHAIN_LENGTH[chain];
      mismatches = 0;
      compared = 0;
      first_mismatch = -1;
      for (int cycle = length; cycle <= SHIFT_CYCLES; cycle++) begin
        compared++;
        if (seen[chain][cycle] !== pattern[chain][cycle - length]) begin
          if (first_mismatch < 0)
            first_mismatch = cycle;
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        $display("chain %0d: %0d flops, %0d bits out as shifted in", chain, length, compared);
      end else begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d (%b)%s", chain, length,
                 mismatches, compared, first_mismatch, seen[chain][first_mismatch], delay_found(chain));
        errors++;
      end
    end

    $display("reset toggles during the shift: rst_n %0d, link_a_lock_lost %0d, link_b_lock_lost %0d",
             toggles[0], toggles[1], toggles[2]);
    foreach (toggles[which])
      if (toggles[which] < 20) begin
        $display("raw reset %0d toggled only %0d times during the shift", which, toggles[which]);
        errors++;
      end

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

  // For a failing chain: the delay at which its pattern does come out, if any
  function automatic string delay_found(int chain);
    for (int delay = 1; delay <= SHIFT_CYCLES - EXTRA_BITS / 2; delay++) begin
      bit aligned;
      aligned = 1'b1;
      for (int cycle = delay; cycle <= SHIFT_CYCLES && aligned; cycle++)
        aligned = seen[chain][cycle] === pattern[chain][cycle - delay];
      if (aligned)
        return $sformatf(", pattern out after %0d cycles", delay);
    end
    return ", pattern never out";
  endfunction
endmodule
