// ============================================================================
// tms_search.sv : search window and one SAD lane per candidate
// ============================================================================

// latency 4 cycles, cur_valid to cost_valid
module tms_search #(
  parameter int SEARCH_X  = 6,
  parameter int TAG_WIDTH = 1
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              feed,
  input  logic                              feed_first,
  input  logic [5:0][9:0]                   ref_column,
  input  logic                              cur_valid,
  input  logic [3:0][9:0]                   cur_column,
  input  logic                              block_first,
  input  logic                              block_last,
  input  logic [TAG_WIDTH-1:0]              tag_in,
  output logic                              cost_valid,
  output logic [(2*SEARCH_X+1)*3-1:0][14:0] cost,
  output logic [TAG_WIDTH-1:0]              tag_out
);

  localparam int COLUMNS = 2*SEARCH_X + 1;
  localparam int NCAND   = 3*COLUMNS;

  // Reference window, index 0 is column x-SEARCH_X. Column 0 is loaded
  // only into the upper SEARCH_X+1 window columns, because the SEARCH_X feeds
  // that follow it before the first search column shift the lower ones out.
  logic [COLUMNS-1:0][5:0][9:0] window;

  always_ff @(posedge clk) begin
    if (feed_first)
      window[COLUMNS-1:SEARCH_X] <= {(SEARCH_X+1){ref_column}};
    else if (feed)
      window[COLUMNS-1:SEARCH_X] <= {ref_column, window[COLUMNS-1:SEARCH_X+1]};
  end

  always_ff @(posedge clk) begin
    if (feed)
      window[SEARCH_X-1:0] <= window[SEARCH_X:1];
  end

  // control and current column, aligned with the window
  logic [2:0]                  valid_q;
  logic                        first_q;
  logic [2:0]                  last_q;
  logic [3:0][TAG_WIDTH-1:0]   tag_q;
  logic [3:0][9:0]             cur_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q    <= '0;
      cost_valid <= 1'b0;
    end else begin
      valid_q    <= {valid_q[1:0], cur_valid};
      cost_valid <= valid_q[2] & last_q[2];
    end
  end

  always_ff @(posedge clk) begin
    first_q <= block_first;
    last_q  <= {last_q[1:0], block_last};
    tag_q   <= {tag_q[2:0], tag_in};
    cur_q   <= cur_column;
  end

  assign tag_out = tag_q[3];

  // Every lane keeps its own copy of the block restart, because one flag
  // would drive the accumulator clear of all lanes.
  (* keep *) logic [NCAND-1:0] lane_first_q;

  always_ff @(posedge clk) begin
    lane_first_q <= {NCAND{first_q}};
  end

  // SAD lanes, v = dy + 1 and h = dx + SEARCH_X
  for (genvar v = 0; v < 3; v++) begin : g_dy
    for (genvar h = 0; h < COLUMNS; h++) begin : g_dx
      localparam int LANE = v*COLUMNS + h;

      logic [3:0][10:0] difference;
      logic [3:0][9:0]  magnitude;
      logic [3:0]       negative;
      logic [9:0]       first_half;
      logic [9:0]       first_sum;
      logic [9:0]       first_carry;

      // A negative difference is kept as its one's complement, and the
      // missing +1 of each row enters a free carry slot further on.
      for (genvar j = 0; j < 4; j++) begin : g_row
        assign difference[j] = {1'b0, cur_q[j]} - {1'b0, window[h][j+v]};
        assign magnitude[j]  = difference[j][9:0] ^ {10{difference[j][10]}};
        assign negative[j]   = difference[j][10];
      end

      // first three rows in carry-save form
      assign first_half  = magnitude[0] ^ magnitude[1];
      assign first_sum   = first_half ^ magnitude[2];
      assign first_carry = (first_half & magnitude[2]) | (~first_half & magnitude[0]);

      logic [9:0]  column_sum;
      logic [10:0] column_carry;
      logic [9:0]  column_last;
      logic [2:0]  column_negative;

      always_ff @(posedge clk) begin
        column_sum      <= first_sum;
        column_carry    <= {first_carry, negative[0]};
        column_last     <= magnitude[3];
        column_negative <= negative[3:1];
      end

      // Block accumulation stays in carry-save form. The sum never exceeds
      // 32 x 1023, so every vector is kept modulo 2^15.
      logic [14:0] sum;
      logic [14:0] carry;
      logic [14:0] base_sum;
      logic [14:0] base_carry;
      logic [14:0] row_a;
      logic [14:0] row_b;
      logic [14:0] row_c;
      logic [14:0] row_sum;
      logic [14:0] row_major;
      logic [14:0] mix_sum;
      logic [14:0] mix_major;
      logic [14:0] next_sum;
      logic [14:0] next_major;
      logic [14:0] next_carry;

      assign base_sum   = lane_first_q[LANE] ? 15'd0 : sum;
      assign base_carry = lane_first_q[LANE] ? 15'd0 : carry;

      assign row_a     = 15'(column_sum);
      assign row_b     = 15'(column_carry);
      assign row_c     = 15'(column_last);
      assign row_sum   = row_a ^ row_b ^ row_c;
      assign row_major = (row_a & row_b) | (row_a & row_c) | (row_b & row_c);

      assign mix_sum   = row_sum ^ {row_major[13:0], column_negative[0]} ^ base_sum;
      assign mix_major = (row_sum & {row_major[13:0], column_negative[0]}) | ((row_sum ^ {row_major[13:0], column_negative[0]}) & base_sum);

      assign next_sum   = mix_sum ^ {mix_major[13:0], column_negative[1]} ^ base_carry;
      assign next_major = (mix_sum & {mix_major[13:0], column_negative[1]}) | ((mix_sum ^ {mix_major[13:0], column_negative[1]}) & base_carry);
      assign next_carry = {next_major[13:0], column_negative[2]};

      always_ff @(posedge clk) begin
        sum   <= next_sum;
        carry <= next_carry;
      end

      // carry-select resolve, low 7 and high 8 bits
      logic [7:0] low;
      logic [7:0] high_zero;
      logic [7:0] high_one;

      assign low       = {1'b0, sum[6:0]} + {1'b0, carry[6:0]};
      assign high_zero = sum[14:7] + carry[14:7];
      assign high_one  = sum[14:7] + carry[14:7] + 8'd1;

      always_ff @(posedge clk) begin
        cost[LANE] <= {low[7] ? high_one : high_zero, low[6:0]};
      end
    end
  end

endmodule
