`timescale 1ns / 1ps
// Write-side reset asserted across one write clock period, on the crossing FIFO's netlist with delays
module reset_assert_bench (
  input  wire        write_clk,
  input  wire        write_rst_n,
  input  wire        write_valid,
  input  wire [49:0] write_data,
  input  wire        read_clk,
  input  wire        read_rst_n,
  output wire        full
);
  wire        read_valid;
  wire [49:0] read_data;
  wire        empty;

  async_fifo dut (
    .write_clk   (write_clk),
    .write_rst_n (write_rst_n),
`ifndef FIFO_2_2
    .write_block_rst_n (read_rst_n),
`endif
    .write_valid (write_valid),
    .write_data  (write_data),
    .full        (full),
    .read_clk    (read_clk),
    .read_rst_n  (read_rst_n),
    .read_clear  (1'b0),
    .read_enable (1'b0),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .empty       (empty)
  );
endmodule

module reset_assert_tb;
  localparam real WRITE_PERIOD = 12.345;
  localparam real READ_PERIOD = 12.886;
  localparam int  DEPTH = 16;

  reg        write_clk = 1'b0;
  reg        write_rst_n = 1'b0;
  reg        write_valid = 1'b0;
  reg [49:0] write_data = '0;
  reg        read_clk = 1'b0;
  reg        read_rst_n = 1'b0;
  wire       full;

  reset_assert_bench bench (
    .write_clk   (write_clk),
    .write_rst_n (write_rst_n),
    .write_valid (write_valid),
    .write_data  (write_data),
    .read_clk    (read_clk),
    .read_rst_n  (read_rst_n),
    .full        (full)
  );

  // storage flops of the netlist, written by the make target
  `include "storage_probes.svh"

  always #(WRITE_PERIOD / 2) write_clk = ~write_clk;
  always #(READ_PERIOD / 2) read_clk = ~read_clk;

  // words the FIFO took: valid high, not full and reset released at a write clock edge
  logic [49:0] expected [DEPTH];
  int          written;

  always @(posedge write_clk)
    if (write_rst_n === 1'b1 && write_valid === 1'b1 && full === 1'b0) begin
      expected[written % DEPTH] = write_data;
      written++;
    end

  function automatic logic [49:0] entry(int index);
    return stored[50 * index +: 50];
  endfunction

  function automatic logic [49:0] random_word();
    return {$urandom, $urandom} & 50'h3_ffff_ffff_ffff;
  endfunction

  int   first_words = 2;
  int   last_words = DEPTH;
  int   words;
  int   step_ps = 15;
  real  valid_clear_ns = 0.35;
  int   phases;
  int   runs;
  int   failed_resets = 0;
  int   changes = 0;
  int   bench_errors = 0;
  real  phase;

  initial begin
    void'($value$plusargs("first_words=%d", first_words));
    void'($value$plusargs("last_words=%d", last_words));
    void'($value$plusargs("step_ps=%d", step_ps));
    void'($value$plusargs("valid_clear_ns=%f", valid_clear_ns));
    if (first_words < 2 || last_words > DEPTH || first_words > last_words)
      $fatal(1, "word counts must lie from 2 to %0d", DEPTH);
    phases = int'($floor((WRITE_PERIOD * 1000.0 - 1.0) / step_ps));
    $display("FIFO RESET sweep: %0d phases in %0d ps steps, after each of %0d to %0d words, valid clears %.3f ns after the reset",
             phases, step_ps, first_words, last_words, valid_clear_ns);

    // The read side stays out of reset and never reads, so its pointer stays at 0 and every
    // entry written since the write side's last reset may still be read.
    #(3 * READ_PERIOD);
    read_rst_n = 1'b1;

    for (words = first_words; words <= last_words; words++)
    for (int index = 0; index < phases; index++) begin
      logic [49:0] held [DEPTH];
      bit          changed;

      phase = (index + 1) * step_ps / 1000.0;
      changed = 0;

      // release mid-cycle, then a steady stream of new words
      @(negedge write_clk);
      write_rst_n = 1'b1;
      written = 0;
      repeat (3) @(negedge write_clk);
      write_valid = 1'b1;
      write_data = random_word();
      repeat (words) begin
        @(posedge write_clk);
        write_data <= #1.0 random_word();
      end

      // reset at the phase after the edge that took the last word
      #(phase);
      for (int slot = 0; slot < words; slot++) begin
        held[slot] = expected[slot];
        if (slot < words - 1 && entry(slot) !== expected[slot]) begin
          $display("ERROR fifo reset: entry %0d not written before the reset at phase %.3f ns: %h, expected %h",
                   slot, phase, entry(slot), expected[slot]);
          bench_errors++;
        end
      end
      write_rst_n = 1'b0;
      if (written != words) begin
        $display("ERROR fifo reset: %0d words taken before the reset at phase %.3f ns, expected %0d",
                 written, phase, words);
        bench_errors++;
      end
      // The unpacker's valid and data flops sit on the same link reset, and in the routed block
      // they cleared about 0.2 ns after the first write pointer bit, so they are held here for
      // valid_clear_ns after the reset.
      #(valid_clear_ns);
      write_valid = 1'b0;
      write_data = '0;

      repeat (4) @(posedge write_clk);
      #1.0;
      for (int slot = 0; slot < words; slot++)
        if (entry(slot) !== held[slot]) begin
          $display("ERROR fifo reset: entry %0d changed at reset phase %.3f ns after %0d words: 0x%h -> 0x%h",
                   slot, phase, words, held[slot], entry(slot));
          changes++;
          changed = 1;
        end
      if (changed) failed_resets++;
    end

    runs = phases * (last_words - first_words + 1);
    if (failed_resets == 0 && bench_errors == 0) begin
      $display("FIFO RESET PASS: %0d resets, no readable entry changed", runs);
      $finish;
    end
    $display("FIFO RESET FAIL: %0d of %0d resets changed %0d readable entries, %0d bench errors",
             failed_resets, runs, changes, bench_errors);
    $fatal(1, "fifo reset: readable entries changed");
  end
endmodule
