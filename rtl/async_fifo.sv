`default_nettype none

// Crossing FIFO with flop storage and Gray-coded pointers. Each pointer's Gray
// copy is registered and crosses bit by bit through sync_cell chains, three
// stages into the read domain and two into the write domain. While read_clear
// is high the read pointer is held at zero and the write-pointer synchronizer
// is held in reset, so both sides restart from zero after a write-side reset.
module async_fifo #(
  parameter int WIDTH = 50,
  parameter int DEPTH = 16
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_block_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  input  logic             read_clk,
  // verilator lint_off SYNCASYNCNET
  input  logic             read_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic             read_clear,
  input  logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic [WIDTH-1:0]        storage [DEPTH];

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_count;
  logic [POINTER_BITS-1:0] write_count_gray;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic                    write_accept;

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic                    write_sync_rst_n;
  logic                    read_accept;

  // write side
  assign write_count_gray = write_count ^ (write_count >> 1);
  assign full = write_count_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2],
                                     read_gray_synced[POINTER_BITS-3:0]};
  assign write_accept = write_valid & ~full;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // The pointer's bits clear at slightly different times as the write-side
  // reset asserts, so an address or full flag decoded from them could pass
  // through other values while write_valid is still high. The storage address
  // and full therefore come from write_count, a copy of the pointer cleared at
  // a clock edge, and from a read-pointer synchronizer on the block reset
  // alone. Only write_valid can then change as the reset asserts, and only by
  // falling, so no entry but the one at write_count, which the read side
  // cannot yet read, can take a write.
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_count <= '0;
    end else if (write_accept) begin
      write_count <= write_count + 1'b1;
    end
  end

  // The storage has no reset. A write-side reset would otherwise change words
  // that the read side can still be reading until it sees the loss.
  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_count[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  // read pointer into the write domain. The read side holds its pointer at 0
  // through a loss, so the synchronizer shows 0 again before the write side
  // leaves its reset.
  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_read_gray_sync
    sync_cell #(
      .STAGES     (2),
      .RESET_VALUE(1'b0)
    ) u_sync (
      .clk  (write_clk),
      .rst_n(write_block_rst_n),
      .d    (read_gray[i]),
      .q    (read_gray_synced[i])
    );
  end

  // write pointer into the read domain
  assign write_sync_rst_n = read_rst_n & ~read_clear;

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_write_gray_sync
    sync_cell #(
      .STAGES     (3),
      .RESET_VALUE(1'b0)
    ) u_sync (
      .clk  (read_clk),
      .rst_n(write_sync_rst_n),
      .d    (write_gray[i]),
      .q    (write_gray_synced[i])
    );
  end

  // read side
  assign empty = read_clear | (write_gray_synced == read_gray);
  assign read_accept = read_enable & ~empty;
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_accept;
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_data <= '0;
    end else if (read_accept) begin
      read_data <= storage[read_pointer[ADDRESS_BITS-1:0]];
    end
  end

  // The copy follows the pointer whenever the write side runs
  write_count_follows: assert property (
    @(posedge write_clk) disable iff (!write_rst_n) write_count == write_pointer
  );

  // A write while full is dropped, which a source above the long-line limit or a garbled stream
  // can cause, so only the read side has a rule.
  no_read_when_empty: assert property (
    @(posedge read_clk) disable iff (!read_rst_n) !(read_enable && empty)
  );

endmodule

`default_nettype wire
