// ============================================================================
// tms_winner.sv : lowest-cost candidate with fixed tie order
// ============================================================================

// latency 3 cycles, cost_valid to vector_valid
module tms_winner #(
  parameter int SEARCH_X  = 6,
  parameter int TAG_WIDTH = 1
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              cost_valid,
  input  logic [(2*SEARCH_X+1)*3-1:0][14:0] cost,
  input  logic [TAG_WIDTH-1:0]              tag_in,
  output logic                              vector_valid,
  output logic signed [$clog2(SEARCH_X+1):0] dx,
  output logic signed [1:0]                 dy,
  output logic [14:0]                       vector_cost,
  output logic [TAG_WIDTH-1:0]              tag_out
);

  localparam int COLUMNS  = 2*SEARCH_X + 1;
  localparam int NCAND    = 3*COLUMNS;
  localparam int DX_WIDTH = $clog2(SEARCH_X+1) + 1;
  localparam int WIDTH    = 15 + DX_WIDTH + 2;
  localparam int STAGES   = (NCAND > 16) ? 3 : 2;

  function automatic int level_count(int level);
    return (NCAND + (1 << (2*level)) - 1) >> (2*level);
  endfunction

  // sort key (|dx|+|dy|, dy, dx), candidate n = (dy+1)*COLUMNS + dx+SEARCH_X
  function automatic int sort_key(int n);
    int dx_value;
    int dy_value;
    dx_value = n % COLUMNS - SEARCH_X;
    dy_value = n / COLUMNS - 1;
    if (dx_value < 0)
      dx_value = -dx_value;
    if (dy_value < 0)
      dy_value = -dy_value;
    return (dx_value + dy_value) * NCAND + n;
  endfunction

  function automatic int rank_of(int n);
    int count;
    count = 0;
    for (int m = 0; m < NCAND; m++)
      if (sort_key(m) < sort_key(n))
        count++;
    return count;
  endfunction

  // Leaves are placed in rank order, so every group entry holds lower ranks
  // than the entries after it.
  logic [NCAND-1:0][WIDTH-1:0] leaf;

  for (genvar n = 0; n < NCAND; n++) begin : g_leaf
    localparam logic [DX_WIDTH-1:0] LEAF_DX = DX_WIDTH'(n % COLUMNS - SEARCH_X);
    localparam logic [1:0]          LEAF_DY = 2'(n / COLUMNS - 1);
    assign leaf[rank_of(n)] = {cost[n], LEAF_DX, LEAF_DY};
  end

  // Compare tree of four-entry groups, one register per level. Every pair
  // of a group is compared at once, so a level costs one compare and an
  // AND-OR select. Within a group a lower index holds lower ranks, so an
  // entry wins against a lower index only on a strictly lower cost.
  for (genvar l = 1; l <= STAGES; l++) begin : g_level
    for (genvar i = 0; i < level_count(l); i++) begin : g_node
      localparam int ENTRIES = (level_count(l-1) - 4*i < 4) ? level_count(l-1) - 4*i : 4;

      logic [ENTRIES-1:0][WIDTH-1:0] entry;
      logic [ENTRIES-1:0][ENTRIES-1:0] below;
      logic [ENTRIES-1:0]            wins;
      logic [WIDTH-1:0]              best;
      logic [WIDTH-1:0]              result;

      for (genvar a = 0; a < ENTRIES; a++) begin : g_entry
        if (l == 1) begin : g_leaf
          assign entry[a] = leaf[4*i + a];
        end else begin : g_result
          assign entry[a] = g_level[l-1].g_node[4*i + a].result;
        end
      end

      for (genvar a = 0; a < ENTRIES; a++) begin : g_pair
        for (genvar b = 0; b < ENTRIES; b++) begin : g_against
          if (b < a) begin : g_compare
            assign below[a][b] = entry[a][WIDTH-1 -: 15] < entry[b][WIDTH-1 -: 15];
          end else begin : g_none
            assign below[a][b] = 1'b0;
          end
        end
      end

      always_comb begin
        for (int a = 0; a < ENTRIES; a++) begin
          wins[a] = 1'b1;
          for (int b = 0; b < ENTRIES; b++) begin
            if (b < a)
              wins[a] = wins[a] & below[a][b];
            if (b > a)
              wins[a] = wins[a] & ~below[b][a];
          end
        end
        best = '0;
        for (int a = 0; a < ENTRIES; a++)
          best = best | (entry[a] & {WIDTH{wins[a]}});
      end

      always_ff @(posedge clk) begin
        result <= best;
      end
    end
  end

  assign {vector_cost, dx, dy} = g_level[STAGES].g_node[0].result;

  // valid and tag
  logic [STAGES-1:0]                valid_q;
  logic [STAGES-1:0][TAG_WIDTH-1:0] tag_q;

  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= '0;
    else
      valid_q <= {valid_q[STAGES-2:0], cost_valid};
  end

  always_ff @(posedge clk) begin
    tag_q <= {tag_q[STAGES-2:0], tag_in};
  end

  assign vector_valid = valid_q[STAGES-1];
  assign tag_out      = tag_q[STAGES-1];

endmodule
