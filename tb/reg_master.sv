// Register port master and protocol monitor on cfg_clk
module reg_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req,
  output logic        write,
  output logic [7:0]  addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);
  int errors;
  string first_error;
  int transfers;
  realtime last_ack_time = -1.0;
  bit checking;
  bit ack_seen;
  bit req_at_edge;
  bit write_at_edge;
  int edges_out_of_reset;

  function automatic void note_error(string text);
    if (errors == 0)
      first_error = text;
    if (errors < 20)
      $display("ERROR %0.1f ns registers: %s", $realtime, text);
    errors++;
  endfunction

  initial begin
    req = 1'b0;
    write = 1'b0;
    addr = 8'h00;
    wdata = 32'h0;
  end

  // Monitor: one-cycle ack, only for a request, never in reset, never unknown
  always @(posedge clk) begin
    req_at_edge <= req;
    write_at_edge <= write;
    edges_out_of_reset <= rst_n ? edges_out_of_reset + 1 : 0;
  end

  always @(negedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
    if (checking) begin
      if ($isunknown(ack))
        note_error("reg_ack unknown");
      else if (!ack && rdata !== 32'h0)
        note_error($sformatf("reg_rdata %h without reg_ack", rdata));
      else if (ack) begin
        if (!rst_n)
          note_error("reg_ack while rst_n is low");
        if (ack_seen)
          note_error("reg_ack longer than one cycle");
        if (!req_at_edge)
          note_error("reg_ack without a request");
        if ($isunknown(rdata))
          note_error("reg_rdata unknown with reg_ack");
        else if (write_at_edge && rdata != 32'h0)
          note_error($sformatf("reg_rdata %h with a write acknowledge", rdata));
      end
    end
    ack_seen <= ack === 1'b1;
  end

  // A transfer that starts in the time step of the previous acknowledge keeps
  // reg_req high, so the port sees the next request with reg_ack still 1.
  // cycles counts the edges from the request to the accepting one.
  task automatic transfer(input bit is_write, input bit [7:0] address, input bit [31:0] data,
                          output bit [31:0] result, output int cycles);
    if ($realtime != last_ack_time)
      @(negedge clk);
    req = 1'b1;
    write = is_write;
    addr = address;
    wdata = is_write ? data : 32'h0;
    cycles = 0;
    do begin
      @(negedge clk);
      if (rst_n)
        cycles++;
      if (cycles == 200)
        note_error($sformatf("no reg_ack after 200 cycles, address %h", address));
    end while (ack !== 1'b1 && cycles < 200);
    result = rdata;
    req = 1'b0;
    last_ack_time = $realtime;
    transfers++;
  endtask

  task automatic write_reg(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] result;
    int cycles;
    transfer(1'b1, address, data, result, cycles);
  endtask

  task automatic read_reg(input bit [7:0] address, output bit [31:0] data);
    int cycles;
    transfer(1'b0, address, 32'h0, data, cycles);
  endtask

  task automatic expect_reg(input bit [7:0] address, input bit [31:0] expected, input bit [31:0] mask = '1);
    bit [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask))
      note_error($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask
endmodule
