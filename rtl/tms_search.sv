// ============================================================================
// tms_search.sv : search window and one SAD lane per candidate
// ============================================================================

// latency 3 cycles, cur_valid to cost_valid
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
  logic [1:0]                  valid_q;
  logic [1:0]                  first_q;
  logic [1:0]                  last_q;
  logic [2:0][TAG_WIDTH-1:0]   tag_q;
  logic [3:0][9:0]             cur_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q    <= '0;
      cost_valid <= 1'b0;
    end else begin
      valid_q    <= {valid_q[0], cur_valid};
      cost_valid <= valid_q[1] & last_q[1];
    end
  end

  always_ff @(posedge clk) begin
    first_q <= {first_q[0], block_first};
    last_q  <= {last_q[0], block_last};
    tag_q   <= {tag_q[1:0], tag_in};
    cur_q   <= cur_column;
  end

  assign tag_out = tag_q[2];

  // SAD lanes, v = dy + 1 and h = dx + SEARCH_X
  for (genvar v = 0; v < 3; v++) begin : g_dy
    for (genvar h = 0; h < COLUMNS; h++) begin : g_dx
      logic [3:0][10:0] difference;
      logic [3:0][9:0]  magnitude;
      logic [3:0]       negative;
      logic [9:0]       first_half;
      logic [9:0]       first_sum;
      logic [9:0]       first_carry;
      logic [10:0]      second_in;
      logic [10:0]      second_half;
      logic [10:0]      second_sum;
      logic [10:0]      second_carry;

      // A negative difference is kept as its one's complement, and the
      // missing +1 of each row enters a free carry slot further on.
      for (genvar j = 0; j < 4; j++) begin : g_row
        assign difference[j] = {1'b0, cur_q[j]} - {1'b0, window[h][j+v]};
        assign magnitude[j]  = difference[j][9:0] ^ {10{difference[j][10]}};
        assign negative[j]   = difference[j][10];
      end

      // column sum in carry-save form
      assign first_half   = magnitude[0] ^ magnitude[1];
      assign first_sum    = first_half ^ magnitude[2];
      assign first_carry  = (first_half & magnitude[2]) | (~first_half & magnitude[0]);
      assign second_in    = {first_carry, negative[0]};
      assign second_half  = {1'b0, first_sum} ^ second_in;
      assign second_sum   = second_half ^ {1'b0, magnitude[3]};
      assign second_carry = (second_half & {1'b0, magnitude[3]}) | (~second_half & second_in);

      logic [10:0] column_sum;
      logic [11:0] column_carry;
      logic [1:0]  column_negative;

      always_ff @(posedge clk) begin
        column_sum      <= second_sum;
        column_carry    <= {second_carry, negative[1]};
        column_negative <= negative[3:2];
      end

      // block accumulation, restarted on the first column
      logic [14:0] sum;
      logic [14:0] base;
      logic [14:0] third_half;
      logic [14:0] third_sum;
      logic [14:0] third_carry;
      logic [15:0] total;

      assign base        = first_q[1] ? 15'd0 : sum;
      assign third_half  = base ^ 15'(column_sum);
      assign third_sum   = third_half ^ 15'(column_carry);
      assign third_carry = (third_half & 15'(column_carry)) | (~third_half & base);
      assign total       = {third_sum, 1'b1} + {third_carry[13:0], column_negative[0], column_negative[1]};

      always_ff @(posedge clk) begin
        sum <= total[15:1];
      end

      assign cost[v*COLUMNS + h] = sum;
    end
  end

endmodule
