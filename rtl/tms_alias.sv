// ============================================================================
// tms_alias.sv : alias weight curve and line recursion
// ============================================================================

// latency 8 cycles, valid to valid_out
module tms_alias #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 valid,
  input  logic                 line_first,
  input  logic [9:0]           cur,
  input  logic [9:0]           comp,
  input  logic [9:0]           gc,
  input  logic [9:0]           gm,
  input  logic [14:0]          cost,
  input  logic [2:0]           shift_t,
  input  logic [2:0]           shift_c,
  input  logic [2:0]           shift_g,
  input  logic [8:0][8:0]      node,
  input  logic [2:0]           gain,
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic                 valid_out,
  output logic [8:0]           weight,
  output logic [9:0]           cur_out,
  output logic [9:0]           comp_out,
  output logic [TAG_WIDTH-1:0] tag_out
);

  // temporal difference, gradient sum, block cost per pixel
  logic [10:0] forward;
  logic [10:0] backward;
  logic [9:0]  difference;
  logic [10:0] gradient;
  logic [9:0]  block_cost;

  assign forward  = {1'b0, cur} - {1'b0, comp};
  assign backward = {1'b0, comp} - {1'b0, cur};

  always_ff @(posedge clk) begin
    difference <= forward[10] ? backward[9:0] : forward[9:0];
    gradient   <= 11'(gc) + 11'(gm);
    block_cost <= cost[14:5] >> shift_c;
  end

  // first partial sum
  logic [10:0] partial;
  logic [10:0] gradient_term;

  always_ff @(posedge clk) begin
    partial       <= 11'(difference >> shift_t) + 11'(block_cost);
    gradient_term <= gradient >> shift_g;
  end

  // curve argument, saturated, as segment and fraction
  logic [11:0] argument;
  logic [2:0]  segment;
  logic [6:0]  fraction;

  assign argument = 12'(partial) + 12'(gradient_term);

  always_ff @(posedge clk) begin
    {segment, fraction} <= argument[9:0] | {10{|argument[11:10]}};
  end

  // segment nodes
  logic [8:0]         base;
  logic signed [9:0]  slope;
  logic [6:0]         fraction_q;

  always_ff @(posedge clk) begin
    base       <= node[segment];
    slope      <= $signed({1'b0, node[4'(segment) + 4'd1]}) - $signed({1'b0, node[segment]});
    fraction_q <= fraction;
  end

  // interpolation products, fraction split in two to keep each stage short
  logic [8:0]         base_q;
  logic signed [13:0] product_low;
  logic signed [12:0] product_high;

  always_ff @(posedge clk) begin
    base_q       <= base;
    product_low  <= 14'(slope * $signed({1'b0, fraction_q[3:0]}));
    product_high <= 13'(slope * $signed({1'b0, fraction_q[6:4]}));
  end

  // curve weight w = floor((base*128 + slope*fraction) / 128)
  logic signed [17:0] interpolated;
  logic [8:0]         curve_weight;

  assign interpolated = $signed({2'b0, base_q, 7'b0}) + 18'(product_low) + 18'(product_high) * 16;

  always_ff @(posedge clk) begin
    curve_weight <= interpolated[15:7];
  end

  // Weight recursion s = s + ((w*256 - s) >>> k), one cycle by definition.
  // Because w*256 has eight zero low bits and k <= 7, the term equals
  // (w << (8-k)) - (s >> k) - (any of the k low bits of s), which removes the
  // subtract from the loop.
  logic [16:0] state;
  logic [16:0] scaled_weight;
  logic [16:0] scaled_state;
  logic        remainder;
  logic [16:0] state_next;

  assign scaled_weight = {curve_weight, 8'b0} >> gain;
  assign scaled_state  = state >> gain;
  assign remainder     = |(state & ~(17'h1ffff << gain));
  assign state_next    = state + scaled_weight + ~scaled_state + 17'(!remainder);

  logic [5:0] first_q;

  always_ff @(posedge clk) begin
    first_q <= {first_q[4:0], line_first};
  end

  always_ff @(posedge clk) begin
    if (first_q[5])
      state <= {curve_weight, 8'b0};
    else
      state <= state_next;
  end

  // blend weight, rounded
  always_ff @(posedge clk) begin
    weight <= state[16:8] + 9'(state[7]);
  end

  // valid and sideband
  logic [7:0]                valid_q;
  logic [7:0][TAG_WIDTH-1:0] tag_q;
  logic [7:0][9:0]           cur_q;
  logic [7:0][9:0]           comp_q;

  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= '0;
    else
      valid_q <= {valid_q[6:0], valid};
  end

  always_ff @(posedge clk) begin
    tag_q  <= {tag_q[6:0], tag_in};
    cur_q  <= {cur_q[6:0], cur};
    comp_q <= {comp_q[6:0], comp};
  end

  assign valid_out = valid_q[7];
  assign tag_out   = tag_q[7];
  assign cur_out   = cur_q[7];
  assign comp_out  = comp_q[7];

endmodule
