// ============================================================================
// tms_compensate.sv : vector-driven 3x3 select from the reference window
// ============================================================================

// latency 3 cycles, valid to valid_out
module tms_compensate #(
  parameter int SEARCH_X  = 6,
  parameter int TAG_WIDTH = 1
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               ref_feed,
  input  logic                               ref_feed_first,
  input  logic [4:0][9:0]                    ref_column,
  input  logic                               cur_feed,
  input  logic                               cur_feed_first,
  input  logic [2:0][9:0]                    cur_column,
  input  logic                               valid,
  input  logic signed [$clog2(SEARCH_X+1):0] dx,
  input  logic signed [1:0]                  dy,
  input  logic [14:0]                        cost,
  input  logic [TAG_WIDTH-1:0]               tag_in,
  output logic                               valid_out,
  output logic [8:0][9:0]                    comp3x3,
  output logic [8:0][9:0]                    cur3x3,
  output logic [14:0]                        cost_out,
  output logic [TAG_WIDTH-1:0]               tag_out
);

  localparam int COLUMNS     = 2*SEARCH_X + 3;
  localparam int OFFSET_BITS = $clog2(2*SEARCH_X + 1);

  // Reference window, index 0 is column x-SEARCH_X-1. Column 0 is loaded
  // only into the upper SEARCH_X+2 window columns, because the SEARCH_X+1
  // feeds that follow it before the first column shift the lower ones out.
  logic [COLUMNS-1:0][4:0][9:0] window;

  always_ff @(posedge clk) begin
    if (ref_feed_first)
      window[COLUMNS-1:SEARCH_X+1] <= {(SEARCH_X+2){ref_column}};
    else if (ref_feed)
      window[COLUMNS-1:SEARCH_X+1] <= {ref_column, window[COLUMNS-1:SEARCH_X+2]};
  end

  always_ff @(posedge clk) begin
    if (ref_feed)
      window[SEARCH_X:0] <= window[SEARCH_X+1:1];
  end

  // Column offset dx+SEARCH_X is registered once per window row, shifter
  // level and group of three columns, and row offset dy+1 once per output
  // row, so that no copy drives more than about thirty mux selects.
  localparam int GROUP = 3;

  function automatic int level_span(int level);
    return (level == OFFSET_BITS) ? COLUMNS : (1 << level) + 2;
  endfunction

  logic [OFFSET_BITS-1:0]       offset;
  (* keep *) logic [2:0][1:0]   row_q;
  (* keep *) logic [2:0][1:0]   row_select_q;

  assign offset = OFFSET_BITS'(dx + SEARCH_X);

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++)
      row_q[j] <= 2'(dy + 1);
    row_select_q <= row_q;
  end

  // column group select, a logarithmic shifter per window row
  logic [4:0][2:0][9:0] group;

  for (genvar r = 0; r < 5; r++) begin : g_row
    for (genvar b = OFFSET_BITS; b >= 0; b--) begin : g_bit
      localparam int SPAN = level_span(b);
      logic [SPAN-1:0][9:0] pixel;

      if (b == OFFSET_BITS) begin : g_window
        for (genvar c = 0; c < SPAN; c++) begin : g_column
          assign pixel[c] = window[c][r];
        end
      end else begin : g_shift
        localparam int ABOVE  = level_span(b + 1);
        localparam int COPIES = (SPAN + GROUP - 1) / GROUP;
        (* keep *) logic [COPIES-1:0] offset_q;

        always_ff @(posedge clk) begin
          offset_q <= {COPIES{offset[b]}};
        end

        for (genvar c = 0; c < SPAN; c++) begin : g_column
          localparam int FAR = (c + (1 << b) < ABOVE) ? c + (1 << b) : ABOVE - 1;
          assign pixel[c] = offset_q[c/GROUP] ? g_bit[b+1].pixel[FAR] : g_bit[b+1].pixel[c];
        end
      end
    end

    always_ff @(posedge clk) begin
      group[r] <= g_bit[0].pixel;
    end
  end

  // row select
  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++)
      for (int i = 0; i < 3; i++)
        comp3x3[j*3 + i] <= group[j + int'(row_select_q[j])][i];
  end

  // current window, fed two cycles late to line up with the select, and
  // loaded like the reference window
  logic                            cur_feed_q;
  logic                            cur_first_q;
  (* keep *) logic [2:0]           cur_feed_late;
  (* keep *) logic [2:1]           cur_first_late;
  logic [1:0][2:0][9:0]            cur_column_q;
  logic [2:0][2:0][9:0]            cur_window;

  always_ff @(posedge clk) begin
    cur_feed_q     <= cur_feed;
    cur_first_q    <= cur_feed_first;
    cur_feed_late  <= {3{cur_feed_q}};
    cur_first_late <= {2{cur_first_q}};
    cur_column_q   <= {cur_column_q[0], cur_column};
  end

  always_ff @(posedge clk) begin
    if (cur_first_late[2] | cur_feed_late[2])
      cur_window[2] <= cur_column_q[1];
  end

  always_ff @(posedge clk) begin
    if (cur_first_late[1])
      cur_window[1] <= cur_column_q[1];
    else if (cur_feed_late[1])
      cur_window[1] <= cur_window[2];
  end

  always_ff @(posedge clk) begin
    if (cur_feed_late[0])
      cur_window[0] <= cur_window[1];
  end

  for (genvar j = 0; j < 3; j++) begin : g_cur_row
    for (genvar i = 0; i < 3; i++) begin : g_cur_column
      assign cur3x3[j*3 + i] = cur_window[i][j];
    end
  end

  // valid, cost and tag
  logic [2:0]                  valid_q;
  logic [2:0][14:0]            cost_q;
  logic [2:0][TAG_WIDTH-1:0]   tag_q;

  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= '0;
    else
      valid_q <= {valid_q[1:0], valid};
  end

  always_ff @(posedge clk) begin
    cost_q <= {cost_q[1:0], cost};
    tag_q  <= {tag_q[1:0], tag_in};
  end

  assign valid_out = valid_q[2];
  assign cost_out  = cost_q[2];
  assign tag_out   = tag_q[2];

endmodule
