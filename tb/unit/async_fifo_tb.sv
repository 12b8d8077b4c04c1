`timescale 1ns / 1ps
`default_nettype none

// Crossing FIFO between an 81 MHz writer and a 77 MHz reader, with random
// stalls on both sides, write-side resets in mid-stream and read_clear.
module async_fifo_tb;

  localparam int WIDTH = 50;
  localparam int TARGET_READS = 3000;
  localparam int LOSSES = 4;

  logic             write_clk = 1'b0;
  logic             write_clock_run = 1'b1;
  logic             write_rst_n = 1'b0;
  logic             write_valid = 1'b0;
  logic [WIDTH-1:0] write_data = '0;
  logic             full;
  logic             read_clk = 1'b0;
  logic             read_rst_n = 1'b0;
  logic             read_clear;
  logic             read_enable;
  logic             read_valid;
  logic [WIDTH-1:0] read_data;
  logic             empty;

  logic             loss = 1'b0;
  logic [1:0]       loss_sync = '0;
  logic             read_allowed = 1'b0;
  logic             write_allowed = 1'b0;
  logic             read_stall = 1'b0;
  logic             checking = 1'b1;
  logic             read_clear_last = 1'b0;
  logic [4:0]       synced_binary;
  logic [4:0]       synced_last = '0;

  function automatic logic [4:0] gray_to_binary(logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  logic [WIDTH-1:0] expected [$];
  int               writes = 0;
  int               reads = 0;
  int               errors = 0;
  int               full_cycles = 0;
  int               losses_done = 0;
  logic [WIDTH-1:0] next_word = 50'h1;

  async_fifo #(.WIDTH(WIDTH), .DEPTH(16)) dut (
    .write_clk  (write_clk),
    .write_rst_n(write_rst_n),
    .write_block_rst_n(read_rst_n),
    .write_valid(write_valid),
    .write_data (write_data),
    .full       (full),
    .read_clk   (read_clk),
    .read_rst_n (read_rst_n),
    .read_clear (read_clear),
    .read_enable(read_enable),
    .read_valid (read_valid),
    .read_data  (read_data),
    .empty      (empty)
  );

  // clocks
  initial begin
    #3.1;
    forever begin
      #6.1725;
      if (write_clock_run) write_clk = ~write_clk;
    end
  end

  initial begin
    forever begin
      #6.4935;
      read_clk = ~read_clk;
    end
  end

  // loss synchronizer of the pixel side
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) loss_sync <= '0;
    else loss_sync <= {loss_sync[0], loss};
  end

  assign read_clear = loss_sync[1];
  always @(posedge read_clk) begin
    read_stall <= ($urandom_range(0, 99) < 30);
  end

  assign read_enable = read_allowed & ~empty & ~read_clear & ~read_stall;

  // writer
  always @(posedge write_clk) begin
    if (write_valid && !full && write_rst_n) begin
      expected.push_back(write_data);
      writes++;
    end
    if (full) full_cycles++;
    #0.5;
    write_valid = write_allowed && write_rst_n && !full && ($urandom_range(0, 99) < 70);
    if (write_valid) begin
      write_data = {next_word[WIDTH-1:16], 16'(writes)};
      next_word = next_word * 50'd5 + 50'd3;
    end
  end

  // reader; while the loss is not yet seen, reads may only drain what was written
  always @(posedge read_clk) begin
    if (read_valid && !checking) begin
      if (expected.size() == 0) begin
        $error("read beyond the written words during a loss at %0t", $time);
        errors++;
      end else begin
        void'(expected.pop_front());
      end
    end
    if (read_clear && (dut.write_gray_synced !== '0 || (read_clear_last && dut.read_pointer !== '0))) begin
      $error("pointers not held at zero during read_clear at %0t", $time);
      errors++;
    end
    synced_binary = gray_to_binary(dut.write_gray_synced);
    if (read_rst_n && !read_clear && !read_clear_last && 5'(synced_binary - synced_last) > 5'd2) begin
      $error("write pointer seen going from %0d to %0d before the loss at %0t", synced_last, synced_binary, $time);
      errors++;
    end
    synced_last = synced_binary;
    read_clear_last = read_clear;
    if (read_valid && checking) begin
      if ($isunknown(read_data)) begin
        $error("read data unknown at %0t", $time);
        errors++;
      end else if (expected.size() == 0) begin
        $error("read with nothing written at %0t: %h", $time, read_data);
        errors++;
      end else begin
        if (read_data !== expected[0]) begin
          $error("read %h, expected %h at %0t", read_data, expected[0], $time);
          errors++;
        end
        void'(expected.pop_front());
        reads++;
      end
    end
    if (read_rst_n && ($isunknown(empty) || $isunknown(read_valid))) begin
      $error("read-side status unknown at %0t", $time);
      errors++;
    end
  end

  // link loss: the write side resets at once and its clock stops a while
  task automatic lose_link();
    int hold;
    @(negedge write_clk);
    #($urandom_range(0, 11));
    loss = 1'b1;
    write_rst_n = 1'b0;
    write_allowed = 1'b0;
    checking = 1'b0;
    hold = $urandom_range(2, 40);
    if ($urandom_range(0, 1)) begin
      write_clock_run = 1'b0;
      #(hold * 13);
      write_clock_run = 1'b1;
    end
    repeat (hold) @(posedge read_clk);
    wait (read_clear);
    @(posedge read_clk);
    expected.delete();
    checking = 1'b1;
    #($urandom_range(0, 13));
    loss = 1'b0;
    repeat (2) @(negedge write_clk);
    write_rst_n = 1'b1;
    repeat ($urandom_range(0, 6)) @(posedge write_clk);
    write_allowed = 1'b1;
  endtask

  initial begin
    #40;
    write_rst_n = 1'b1;
    #5;
    read_rst_n = 1'b1;
    repeat (3) @(posedge write_clk);
    write_allowed = 1'b1;

    // first fill without reads, to reach full
    repeat (40) @(posedge write_clk);
    read_allowed = 1'b1;

    while (reads < TARGET_READS) begin
      repeat ($urandom_range(50, 400)) @(posedge read_clk);
      if (losses_done < LOSSES && $urandom_range(0, 3) == 0) begin
        lose_link();
        losses_done++;
      end else if ($urandom_range(0, 3) == 0) begin
        read_allowed = 1'b0;
        repeat ($urandom_range(20, 60)) @(posedge read_clk);
        read_allowed = 1'b1;
      end
    end

    while (losses_done < LOSSES) begin
      lose_link();
      losses_done++;
      repeat (200) @(posedge read_clk);
    end

    // drain
    write_allowed = 1'b0;
    repeat (60) @(posedge read_clk);
    if (expected.size() != 0) begin
      $error("%0d words left unread", expected.size());
      errors++;
    end
    if (!empty) begin
      $error("not empty after drain");
      errors++;
    end
    if (full_cycles == 0) begin
      $error("the FIFO was never full");
      errors++;
    end
    $display("writes %0d, reads %0d, losses %0d, full cycles %0d", writes, reads, losses_done, full_cycles);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $display("watchdog expired: writes %0d, reads %0d, losses %0d, queue %0d, empty %b, full %b",
             writes, reads, losses_done, expected.size(), empty, full);
    $display("UNIT FAIL");
    $fatal(1);
  end

endmodule

`default_nettype wire
