// ============================================================================
// tms_sobel.sv : saturated Sobel magnitude of a 3x3 window
// ============================================================================

// latency 3 cycles, valid to valid_out
module tms_sobel #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 valid,
  input  logic [8:0][9:0]      window,
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic                 valid_out,
  output logic [9:0]           magnitude,
  output logic [TAG_WIDTH-1:0] tag_out
);

  // Both gradients share the corner differences:
  // gx = diagonal + anti + 2*horizontal, gy = diagonal - anti + 2*vertical.
  logic signed [10:0] diagonal;
  logic signed [10:0] anti;
  logic signed [10:0] horizontal;
  logic signed [10:0] vertical;

  always_ff @(posedge clk) begin
    diagonal   <= $signed({1'b0, window[8]}) - $signed({1'b0, window[0]});
    anti       <= $signed({1'b0, window[2]}) - $signed({1'b0, window[6]});
    horizontal <= $signed({1'b0, window[5]}) - $signed({1'b0, window[3]});
    vertical   <= $signed({1'b0, window[7]}) - $signed({1'b0, window[1]});
  end

  // gradients
  logic signed [12:0] gx;
  logic signed [12:0] gy;

  always_ff @(posedge clk) begin
    gx <= 13'(diagonal) + 13'(anti) + 13'(horizontal) * 2;
    gy <= 13'(diagonal) - 13'(anti) + 13'(vertical) * 2;
  end

  // absolute sum and saturation
  logic [12:0] total;

  assign total = 13'(gx[11:0] ^ {12{gx[12]}}) + 13'(gy[11:0] ^ {12{gy[12]}}) + 13'(gx[12]) + 13'(gy[12]);

  always_ff @(posedge clk) begin
    magnitude <= total[9:0] | {10{|total[12:10]}};
  end

  // valid and tag
  logic [2:0]                valid_q;
  logic [2:0][TAG_WIDTH-1:0] tag_q;

  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= '0;
    else
      valid_q <= {valid_q[1:0], valid};
  end

  always_ff @(posedge clk) begin
    tag_q <= {tag_q[1:0], tag_in};
  end

  assign valid_out = valid_q[2];
  assign tag_out   = tag_q[2];

endmodule
