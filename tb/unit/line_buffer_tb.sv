`timescale 1ns / 1ps
`default_nettype none

// Writes pair streams with frame starts into the buffer and reads it along an
// output raster, against a model of the counts and the pixel store: read data,
// fill, lead, trust after a loss, read faults on an underrun and an overrun,
// and saturated fill and lead past 65,536 pixels without a frame start.
module line_buffer_tb;

  localparam int PAIRS = 8;
  localparam int H_TOTAL = 12;
  localparam int LINES = 6;
  localparam int V_TOTAL = 8;
  localparam int READ_LATENCY = 3;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               test_mode = 1'b0;
  logic               lost = 1'b0;
  logic               write_valid = 1'b0;
  logic [49:0]        write_data = '0;
  logic               out_frame_start = 1'b0;
  logic               read_row = 1'b0;
  logic               read_half = 1'b0;
  logic [47:0]        read_pair;
  logic signed [15:0] fill;
  logic signed [15:0] lead;
  logic               trusted;
  logic               read_fault;

  line_buffer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .lost           (lost),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .out_frame_start(out_frame_start),
    .read_row       (read_row),
    .read_half      (read_half),
    .read_pair      (read_pair),
    .fill           (fill),
    .lead           (lead),
    .trusted        (trusted),
    .read_fault     (read_fault)
  );

  always #6.4935 clk = ~clk;

  // input stream: normal raster, paused, or without blanking
  typedef enum int {INPUT_RASTER, INPUT_PAUSED, INPUT_STREAM} input_mode_t;

  input_mode_t input_mode = INPUT_PAUSED;
  int          ih = 0;
  int          iv = 0;
  int          input_frame = 0;
  int          pixel_number = 0;
  bit          input_sof_next = 1'b1;

  function automatic logic [23:0] pixel_value(int number);
    return {8'(input_frame), 16'(number)};
  endfunction

  always @(posedge clk) begin
    #1;
    write_valid = 1'b0;
    case (input_mode)
      INPUT_RASTER: begin
        if (ih < PAIRS && iv < LINES) begin
          write_valid = 1'b1;
          write_data = {input_sof_next, ih == 0, pixel_value(pixel_number + 1), pixel_value(pixel_number)};
          input_sof_next = 1'b0;
          pixel_number += 2;
        end
        ih++;
        if (ih == H_TOTAL) begin
          ih = 0;
          iv++;
          if (iv == V_TOTAL) begin
            iv = 0;
            input_frame++;
            input_sof_next = 1'b1;
          end
        end
      end
      INPUT_STREAM: begin
        write_valid = 1'b1;
        write_data = {input_sof_next, 1'b0, pixel_value(pixel_number + 1), pixel_value(pixel_number)};
        input_sof_next = 1'b0;
        pixel_number += 2;
      end
      default: ;
    endcase
  end

  // output raster, events one cycle ahead of the reads as the raster unit has them
  bit oh_run = 1'b0;
  int oh = 0;
  int ov = 0;

  always @(posedge clk) begin
    #1;
    read_row = oh_run && oh < 2 * (PAIRS / 2) && ov < LINES && oh % 2 == 0;
    read_half = oh % 2 == 1;
    if (oh_run) begin
      oh++;
      if (oh == H_TOTAL) begin
        oh = 0;
        ov++;
        if (ov == V_TOTAL) ov = 0;
      end
    end
    out_frame_start = oh_run && oh == 0 && ov == 0;
  end

  // model of the counts and the pixel store
  logic [23:0] m_count = '0;
  logic [23:0] m_count_last = '0;
  logic [23:0] m_frame_count = '0;
  logic [23:0] m_read_count = '0;
  logic [23:0] m_store [2048];
  bit          m_trusted = 1'b0;
  bit          m_read_fault = 1'b0;
  bit          fault_delay [2];
  logic [47:0] expected_pair [$];
  bit          expected_check [$];
  logic signed [15:0] m_fill = '0;
  logic signed [15:0] m_lead = '0;
  bit          frame_start_last = 1'b0;
  bit          row_issued = 1'b0;
  bit          read_row_last = 1'b0;
  bit          row_ok = 1'b0;
  logic [23:0] row_start = '0;
  int          errors = 0;
  int          pairs_checked = 0;
  int          faults_short = 0;
  int          faults_overwritten = 0;
  int          fills_checked = 0;
  int          fills_saturated = 0;

  function automatic logic signed [15:0] saturate(logic signed [23:0] value);
    if (value > 24'sd32767) return 16'sh7fff;
    if (value < -24'sd32768) return -16'sd32768;
    return value[15:0];
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors < 20) $error("%s at %0t", text, $time);
  endtask

  always @(posedge clk) begin
    logic signed [23:0] distance_before;
    logic signed [23:0] distance_after;

    // outputs of the cycle that ends here
    if (rst_n) begin
      if (expected_pair.size() >= READ_LATENCY && expected_check[READ_LATENCY-1]) begin
        if (read_pair !== expected_pair[READ_LATENCY-1])
          fail($sformatf("read_pair %h, expected %h", read_pair, expected_pair[READ_LATENCY-1]));
        if (read_pair != '0) pairs_checked++;
      end
      if (trusted !== m_trusted) fail($sformatf("trusted %b, expected %b", trusted, m_trusted));
      if (read_fault !== (m_read_fault | fault_delay[1]))
        fail($sformatf("read_fault %b, expected %b", read_fault, m_read_fault | fault_delay[1]));
      if (fill !== m_fill) fail($sformatf("fill %0d, expected %0d", fill, m_fill));
      if (lead !== m_lead) fail($sformatf("lead %0d, expected %0d", lead, m_lead));
      if (!m_trusted && dut.u_bank0.u_macro.csb1 !== 1'b1) fail("macro read while untrusted");
    end

    // fill from the cycle after the reader's load
    if (frame_start_last) begin
      m_fill = saturate(m_count - m_read_count);
      fills_checked++;
      if (m_fill == 16'sh7fff) fills_saturated++;
    end
    frame_start_last = out_frame_start;

    m_lead = saturate(m_count - m_frame_count);
    m_read_fault = m_read_fault | fault_delay[1];
    fault_delay[1] = fault_delay[0];
    fault_delay[0] = 1'b0;
    if (out_frame_start) begin
      m_read_fault = 1'b0;
      fault_delay[1] = 1'b0;
    end

    // reads
    if (read_row) begin
      row_start = m_read_count;
      row_issued = m_trusted;
      distance_before = m_count_last - row_start;
      distance_after = m_count - row_start;
      row_ok = distance_before >= 4 && distance_after <= 2048;
      if (row_issued && distance_before < 4) faults_short++;
      if (row_issued && distance_after > 2048) faults_overwritten++;
      if (row_issued && !row_ok) fault_delay[0] = 1'b1;
      m_read_count += 4;
    end
    expected_pair.push_front('0);
    expected_check.push_front(1'b1);
    if ((read_row || (read_half && read_row_last)) && row_issued) begin
      expected_check[0] = row_ok;
      expected_pair[0] = read_half
        ? {m_store[(row_start + 3) % 2048], m_store[(row_start + 2) % 2048]}
        : {m_store[(row_start + 1) % 2048], m_store[row_start % 2048]};
    end
    read_row_last = read_row;
    if (expected_pair.size() > READ_LATENCY) begin
      void'(expected_pair.pop_back());
      void'(expected_check.pop_back());
    end
    if (out_frame_start) m_read_count = m_frame_count;

    // writes
    m_count_last = m_count;
    if (write_valid) begin
      if (write_data[49]) begin
        m_count = (m_count + 24'd3) & ~24'd3;
        m_frame_count = m_count;
      end
      m_store[m_count % 2048] = write_data[23:0];
      m_store[(m_count + 1) % 2048] = write_data[47:24];
      m_count += 2;
    end
    if (lost) m_trusted = 1'b0;
    else if (write_valid && write_data[49]) m_trusted = 1'b1;
  end

  task automatic input_start(input_mode_t mode);
    @(posedge clk);
    #2;
    input_mode = mode;
    ih = 0;
    iv = 0;
    input_frame++;
    input_sof_next = 1'b1;
  endtask

  task automatic wait_output_frames(int count);
    repeat (count) begin
      do @(posedge clk); while (!out_frame_start);
    end
  endtask

  int short_before;
  int overwritten_before;

  initial begin
    #30;
    @(negedge clk);
    rst_n = 1'b1;

    // output starts two lines after the input
    input_start(INPUT_RASTER);
    repeat (2 * H_TOTAL) @(posedge clk);
    #2;
    oh_run = 1'b1;
    wait_output_frames(6);
    if (!trusted || read_fault || fill != 16'sd2 * PAIRS * 2) begin
      fail($sformatf("steady state: trusted %b, fault %b, fill %0d", trusted, read_fault, fill));
    end

    // loss in mid-line after an odd number of pairs, restart a line ahead
    do @(posedge clk); while (!(iv == 2 && ih == 3));
    #2;
    lost = 1'b1;
    input_mode = INPUT_PAUSED;
    wait_output_frames(2);
    if (trusted) fail("trusted while lost");
    #2;
    lost = 1'b0;
    repeat (3) @(posedge clk);
    if (trusted) fail("trusted before a frame start");
    do @(posedge clk); while (!(ov == V_TOTAL - 1 && oh == 0));
    input_start(INPUT_RASTER);
    wait_output_frames(3);
    if (!trusted || read_fault) fail("no trust after the restart");

    // underrun: the input pauses for three lines in mid-frame
    short_before = faults_short;
    do @(posedge clk); while (!(iv == 1 && ih == 0));
    #2;
    input_mode = INPUT_PAUSED;
    repeat (3 * H_TOTAL) @(posedge clk);
    #2;
    input_mode = INPUT_RASTER;
    do @(posedge clk); while (!(ov == LINES - 1));
    if (!read_fault || faults_short == short_before) fail("no read fault on an underrun");
    wait_output_frames(1);
    #2;
    if (read_fault) fail("read fault not cleared at the frame start");
    wait_output_frames(3);

    // overrun: a frame without blanking runs more than the buffer ahead
    overwritten_before = faults_overwritten;
    do @(posedge clk); while (!(ov == 2 && oh == 0));
    input_start(INPUT_STREAM);
    repeat (1300) @(posedge clk);
    if (faults_overwritten == overwritten_before) fail("no read fault on an overrun");
    input_start(INPUT_RASTER);
    wait_output_frames(4);
    if (read_fault) fail("read fault after the overrun ended");

    // 68,000 pixels without a frame start: fill and lead stay saturated
    input_start(INPUT_STREAM);
    repeat (34000) @(posedge clk);
    #2;
    if (lead != 16'sh7fff || fills_saturated < 100)
      fail($sformatf("long stream: lead %0d, %0d saturated fills", lead, fills_saturated));
    input_start(INPUT_RASTER);
    wait_output_frames(4);
    if (fill >= 16'sd2048) fail($sformatf("after the long stream: fill %0d", fill));

    $display("pairs checked %0d, fills %0d, short faults %0d, overwritten faults %0d",
             pairs_checked, fills_checked, faults_short, faults_overwritten);
    if (errors == 0 && pairs_checked > 500) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $display("watchdog expired");
    $display("UNIT FAIL");
    $fatal(1);
  end

endmodule

`default_nettype wire
