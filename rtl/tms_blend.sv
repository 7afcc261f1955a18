// ============================================================================
// tms_blend.sv : weighted blend of current and compensated luma
// ============================================================================

// latency 3 cycles, valid to valid_out
module tms_blend #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 valid,
  input  logic                 pass,
  input  logic [8:0]           weight,
  input  logic [9:0]           cur,
  input  logic [9:0]           comp,
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic                 valid_out,
  output logic [9:0]           pixel,
  output logic [TAG_WIDTH-1:0] tag_out
);

  // difference
  logic signed [10:0] difference;
  logic [8:0]         weight_q;
  logic [1:0]         pass_q;
  logic [1:0][9:0]    cur_q;
  logic [1:0][9:0]    comp_q;

  always_ff @(posedge clk) begin
    difference <= $signed({1'b0, cur}) - $signed({1'b0, comp});
    weight_q   <= weight;
    pass_q     <= {pass_q[0], pass};
    cur_q      <= {cur_q[0], cur};
    comp_q     <= {comp_q[0], comp};
  end

  // products, weight split in two to keep each stage short
  logic signed [15:0] product_low;
  logic signed [14:0] product_high;

  always_ff @(posedge clk) begin
    product_low  <= 16'(difference * $signed({1'b0, weight_q[4:0]}));
    product_high <= 15'(difference * $signed({1'b0, weight_q[8:5]}));
  end

  // comp + ((weight*difference + 128) >>> 8), clamped to 0..1023
  logic signed [20:0] total;
  logic               below;
  logic               above;

  assign total = $signed({3'b0, comp_q[1], 8'h80}) + 21'(product_low) + 21'(product_high) * 32;
  assign below = total[20];
  assign above = |total[19:18];

  always_ff @(posedge clk) begin
    if (pass_q[1])
      pixel <= cur_q[1];
    else
      pixel <= (total[17:8] | {10{above}}) & {10{!below}};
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
