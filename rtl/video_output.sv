`default_nettype none

module video_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] pair_a,
  input  logic [47:0] pair_b,
  input  logic        select_b,
  input  logic        show_fill,
  input  logic [23:0] fill_colour,
  input  logic        de,
  input  logic        hsync,
  input  logic        vsync,
  output logic [47:0] video_data,
  output logic        video_hsync,
  output logic        video_vsync,
  output logic        video_de
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      video_data <= '0;
    end else if (!de) begin
      video_data <= '0;
    end else if (show_fill) begin
      video_data <= {fill_colour, fill_colour};
    end else if (select_b) begin
      video_data <= pair_b;
    end else begin
      video_data <= pair_a;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      video_hsync <= 1'b0;
      video_vsync <= 1'b0;
      video_de <= 1'b0;
    end else begin
      video_hsync <= hsync;
      video_vsync <= vsync;
      video_de <= de;
    end
  end

endmodule

`default_nettype wire
