`default_nettype none

// Aligns the four lanes of a link to each other at symbol granularity. Every
// lane runs through a delay line of DESKEW_DEPTH words, and a tap per lane
// reads one word, or the second half of one word and the first half of the
// next, so that the BS or SR symbols of one line leave all lanes together.
// The taps are set from the arrival of one line's markers on all lanes and
// are checked at every later marker; a marker missing on some lanes drops
// the alignment and the next line sets the taps again. The lanes are read at
// the last alignment until a new one is needed. A realignment that finds the
// same skew between the lanes keeps the last alignment, whichever symbol slot
// the new markers fall in, so the output stream is unchanged, and
// alignment_moved tells the descramblers when the skew did change.

module lane_deskew #(
  parameter int DESKEW_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [71:0] lanes_in,
  output logic [71:0] lanes_out,
  output logic        aligned_valid,
  output logic        alignment_moved,
  output logic        deskew_lock
);

  localparam int TAP_WIDTH = $clog2(DESKEW_DEPTH);
  localparam int WINDOW = DESKEW_DEPTH - 2;
  localparam int TIMER_WIDTH = $clog2(WINDOW + 1);
  localparam int DELAY_WIDTH = TAP_WIDTH + 2;

  // BS (K28.5) or SR (K28.0), {k, byte}
  function automatic logic is_marker(input logic [8:0] symbol);
    is_marker = symbol[8] && ((symbol[7:0] == 8'hBC) || (symbol[7:0] == 8'h1C));
  endfunction

  function automatic logic is_reset(input logic [8:0] symbol);
    is_reset = symbol[8] && (symbol[7:0] == 8'h1C);
  endfunction

  logic [DESKEW_DEPTH-1:0][71:0] delay_line;
  logic [3:0]                    marker_first_in;
  logic [3:0]                    marker_in;
  logic                          collecting;
  logic [TIMER_WIDTH-1:0]        timer;
  logic [3:0]                    seen;
  logic [3:0]                    arriving;
  logic                          load;
  logic                          abandon;
  logic                          collecting_next;
  logic [3:0][TAP_WIDTH-1:0]     tap;
  logic [3:0]                    odd;
  logic [3:0][TAP_WIDTH-1:0]     tap_next;
  logic [3:0]                    odd_next;
  logic [3:0][TAP_WIDTH-1:0]     read_tap;
  logic [3:0]                    read_odd;
  logic                          moved;
  logic                          have_alignment;
  logic [3:0][DELAY_WIDTH-1:0]   delay_next;
  logic [3:0][DELAY_WIDTH-1:0]   delay_read;
  logic                          skew_kept;
  logic                          aligned;
  logic                          reading;
  logic                          confirmed;
  logic [3:0][8:0]               held;
  logic [3:0][17:0]              current;
  logic [3:0][17:0]              word;
  logic [3:0]                    marker_first_out;
  logic [3:0]                    marker_second_out;
  logic [3:0]                    reset_first_out;
  logic [3:0]                    reset_second_out;
  logic                          mismatch;
  logic                          all_marked;
  logic                          fail;
  logic                          good;

  // Delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_line <= '0;
    end else begin
      delay_line <= {delay_line[DESKEW_DEPTH-2:0], lanes_in};
    end
  end

  // Marker arrivals
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      marker_first_in[l] = is_marker(lanes_in[18*l +: 9]);
      marker_in[l] = marker_first_in[l] || is_marker(lanes_in[18*l+9 +: 9]);
    end
  end

  // Acquisition window, opened by the first lane's marker
  assign arriving = marker_in & ~seen & {4{!aligned}};
  assign load = (collecting || (|arriving)) && (&(seen | arriving));
  assign abandon = collecting && !load && (timer == TIMER_WIDTH'(WINDOW));
  assign collecting_next = !aligned && !load && !abandon && (collecting || (|arriving));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      timer <= '0;
      seen <= '0;
    end else begin
      collecting <= collecting_next;
      timer <= collecting ? timer + 1'b1 : TIMER_WIDTH'(1);
      seen <= collecting_next ? (seen | arriving) : 4'b0000;
    end
  end

  // Taps. A tap starts at the marker's arrival and counts the cycles until
  // the last lane's marker arrives, so that it points at the marker's word
  // the whole time. A lane whose marker is in slot 0 reads one word later.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      tap_next[l] = tap[l];
      odd_next[l] = odd[l];
      if (arriving[l]) begin
        tap_next[l] = TAP_WIDTH'(marker_first_in[l]);
        odd_next[l] = !marker_first_in[l];
      end else if (!aligned) begin
        tap_next[l] = tap[l] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap <= '0;
      odd <= '0;
    end else begin
      tap <= tap_next;
      odd <= odd_next;
    end
  end

  // Skew compare. A lane's delay in symbols is twice its tap plus its odd
  // bit, less a constant. A marker in slot 0 gives every lane one symbol more
  // than a marker in slot 1, so the same skew can come as delays one apart.
  // The width holds any difference of two differences without wrapping.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      delay_next[l] = {1'b0, tap_next[l], 1'b0} + DELAY_WIDTH'(odd_next[l]);
      delay_read[l] = {1'b0, read_tap[l], 1'b0} + DELAY_WIDTH'(read_odd[l]);
    end
    skew_kept = 1'b1;
    for (int l = 1; l < 4; l++) begin
      if ((delay_next[l] - delay_next[0]) != (delay_read[l] - delay_read[0])) begin
        skew_kept = 1'b0;
      end
    end
  end

  // Read taps. A new alignment is loaded only where the skew changed, and
  // always as the first after reset, which counts as moved.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tap <= '0;
      read_odd <= '0;
      moved <= 1'b0;
      have_alignment <= 1'b0;
    end else if (load) begin
      have_alignment <= 1'b1;
      moved <= !(have_alignment && skew_kept);
      if (!(have_alignment && skew_kept)) begin
        read_tap <= tap_next;
        read_odd <= odd_next;
      end
    end
  end

  // Tap read and half-word shift
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      current[l] = delay_line[read_tap[l]][18*l +: 18];
      word[l] = read_odd[l] ? {current[l][8:0], held[l]} : current[l];
    end
  end

  // The alignment is checked on the output register to keep the marker
  // compare off the tap read. The word that shows a mismatch still leaves
  // with aligned_valid set, like the words before it since the slip.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      marker_first_out[l] = is_marker(lanes_out[18*l +: 9]);
      marker_second_out[l] = is_marker(lanes_out[18*l+9 +: 9]);
      reset_first_out[l] = is_reset(lanes_out[18*l +: 9]);
      reset_second_out[l] = is_reset(lanes_out[18*l+9 +: 9]);
    end
  end

  // An SR on some lanes is a mismatch even where the others show BS
  assign mismatch = ((|marker_first_out) && !(&marker_first_out)) || ((|marker_second_out) && !(&marker_second_out)) ||
                    ((|reset_first_out) && !(&reset_first_out)) || ((|reset_second_out) && !(&reset_second_out));
  assign all_marked = (&marker_first_out) || (&marker_second_out);
  assign fail = aligned_valid && mismatch;
  assign good = aligned_valid && all_marked && !mismatch;

  // Lock after the line that set the taps and one more line agree
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      reading <= 1'b0;
      confirmed <= 1'b0;
      deskew_lock <= 1'b0;
      aligned_valid <= 1'b0;
      alignment_moved <= 1'b0;
    end else begin
      aligned <= load || (aligned && !fail);
      reading <= aligned && !fail;
      confirmed <= aligned && !fail && (confirmed || good);
      deskew_lock <= aligned && !fail && (deskew_lock || (confirmed && good));
      aligned_valid <= reading && !fail;
      alignment_moved <= reading && !aligned_valid && !fail && moved;
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      lanes_out <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        held[l] <= current[l][17:9];
        lanes_out[18*l +: 18] <= word[l];
      end
    end
  end

  // A tap beyond the delay line would read a word that is not there
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      assert (int'(read_tap[l]) < DESKEW_DEPTH);
    end
  end

endmodule

`default_nettype wire
