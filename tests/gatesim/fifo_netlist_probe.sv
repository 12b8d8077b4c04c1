// One crossing FIFO of the routed netlist, watched at its flops
module fifo_netlist_probe #(
  parameter string NAME = "A",
  parameter logic [49:0] COMPARED = '1
) (
  input logic [4:0]   write_pointer,
  input logic         write_reset_n,
  input logic [799:0] storage,
  input logic         read_clock,
  input logic         read_valid,
  input logic [49:0]  read_data,
  input logic         lock_lost,
  input logic         pixel_clock,
  input logic         block_reset_n
);
  fifo_monitor #(.NAME(NAME)) monitor ();

  initial
    monitor.compare_mask = COMPARED;

  // The netlist has no write port to watch. A word counts as written when
  // the write pointer steps on by one, and it is taken from the storage
  // entry that the pointer passed. The pointer's bits switch a few
  // picoseconds apart, so a change is judged 0.25 ns later, and the storage
  // flops may switch later still, so the word is taken again 1 ns after that.
  logic [4:0] pointer_seen;
  int entry_written;
  longint sequence_written;
  event written;

  function automatic void check_pointer();
    if (!$isunknown(write_pointer) && !$isunknown(pointer_seen) && write_pointer == pointer_seen + 5'd1) begin
      entry_written = pointer_seen[3:0];
      monitor.write(storage[50 * entry_written +: 50]);
      sequence_written = monitor.written;
      -> written;
    end
    pointer_seen = write_pointer;
  endfunction

  always @(write_pointer) begin
    #0.25;
    if (write_reset_n === 1'b1)
      check_pointer();
    else
      pointer_seen = write_pointer;
  end

  always @(written) begin
    #1.0;
    monitor.amend_newest(sequence_written, storage[50 * entry_written +: 50]);
  end

  // A step just before the reset arrives is judged first
  always @(negedge write_reset_n) begin
    check_pointer();
    monitor.write_reset();
  end

  // read_valid and read_data are stable at the falling edge of their own clock
  always @(negedge read_clock)
    if (read_valid === 1'b1)
      monitor.read(read_data);

  always @(posedge lock_lost)
    monitor.loss();

  always @(posedge pixel_clock)
    monitor.pixel_clock();

  always @(negedge block_reset_n)
    monitor.block_reset();
endmodule
