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

  // 3:2 compressor over a whole row, carries shifted up one place
  function automatic logic [1:0][20:0] compress(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // difference
  logic signed [10:0] difference;
  logic [8:0]         weight_q;
  logic [1:0]         pass_q;
  logic [1:0][9:0]    cur_q;
  logic [9:0]         comp_q;

  always_ff @(posedge clk) begin
    difference <= $signed({1'b0, cur}) - $signed({1'b0, comp});
    weight_q   <= weight;
    pass_q     <= {pass_q[0], pass};
    cur_q      <= {cur_q[0], cur};
    comp_q     <= comp;
  end

  // partial products, one row per weight bit, and the rounded comp row
  // Rows are sign-extended to 21 bits and summed modulo 2^21, which holds the
  // whole range of the result.
  logic [9:0][20:0] row;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      row[i] = ({{10{difference[10]}}, difference} & {21{weight_q[i]}}) << i;
    end
    row[9] = {3'b0, comp_q, 8'h80};
  end

  // carry-save tree, ten rows to two
  logic [6:0][20:0] level1;
  logic [4:0][20:0] level2;
  logic [3:0][20:0] level3;
  logic [2:0][20:0] level4;

  assign level1[1:0] = compress(row[0], row[1], row[2]);
  assign level1[3:2] = compress(row[3], row[4], row[5]);
  assign level1[5:4] = compress(row[6], row[7], row[8]);
  assign level1[6]   = row[9];

  assign level2[1:0] = compress(level1[0], level1[1], level1[2]);
  assign level2[3:2] = compress(level1[3], level1[4], level1[5]);
  assign level2[4]   = level1[6];

  assign level3[1:0] = compress(level2[0], level2[1], level2[2]);
  assign level3[3:2] = level2[4:3];

  assign level4[1:0] = compress(level3[0], level3[1], level3[2]);
  assign level4[2]   = level3[3];

  // comp*256 + weight*difference + 128
  // The carry is resolved here below bit 10 and in stage 3 above it, which
  // keeps both stages near the depth of the compressor tree.
  logic [1:0][20:0] carry_save;
  logic [10:0]      low;
  logic [10:0]      upper_sum;
  logic [10:0]      upper_carry;
  logic             low_carry;
  logic [1:0]       low_bits;

  assign carry_save = compress(level4[0], level4[1], level4[2]);
  assign low        = {1'b0, carry_save[0][9:0]} + {1'b0, carry_save[1][9:0]};

  always_ff @(posedge clk) begin
    upper_sum   <= carry_save[0][20:10];
    upper_carry <= carry_save[1][20:10];
    low_carry   <= low[10];
    low_bits    <= low[9:8];
  end

  // (comp*256 + weight*difference + 128) >>> 8, clamped to 0..1023
  logic signed [20:0] total;
  logic               below;
  logic               above;

  assign total = {upper_sum + upper_carry + 11'(low_carry), low_bits, 8'h00};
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
