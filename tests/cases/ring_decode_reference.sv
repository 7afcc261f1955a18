// ============================================================================
// ring_decode_reference.sv : reference for make decode-equiv
// ============================================================================
// The row selects of the reference ring as the RTL of run r14 computed them,
// in signed row arithmetic, wrapped with rtl/tms_row_decode.sv for the
// search (6 rows from line y-4) and the compensation (5 rows from line o-2).

module decode_reference #(
  parameter int ROWS  = 6,
  parameter int ABOVE = 4
) (
  input  logic [11:0]          line,
  input  logic [11:0]          last_line,
  input  logic [2:0]           base,
  output logic [ROWS-1:0][7:0] select,
  output logic [7:0]           uses
);
  logic signed [13:0] row0;
  logic signed [13:0] row_last;
  logic signed [13:0] limit;
  logic [2:0] first;
  logic [2:0] top;
  logic [2:0] bottom;

  assign row0 = $signed({2'b00, line}) - 14'(ABOVE);
  assign row_last = $signed({2'b00, line}) + 14'(ROWS - 1 - ABOVE);
  assign limit = $signed({2'b00, last_line});
  assign first = base + row0[2:0];
  assign top = (row0 < 0) ? 3'(-row0) : 3'd0;
  assign bottom = (row_last > limit) ? 3'(ROWS - 1) - 3'(row_last - limit) : 3'(ROWS - 1);

  always_comb begin
    uses = '0;
    for (int row = 0; row < ROWS; row++) begin
      logic [2:0] row_index;
      if (3'(row) < top) begin
        row_index = top;
      end else if (3'(row) > bottom) begin
        row_index = bottom;
      end else begin
        row_index = 3'(row);
      end
      select[row] = 8'(1) << (first + row_index);
      uses = uses | select[row];
    end
  end
endmodule

module equiv_search_reference (input logic [11:0] line, input logic [11:0] last_line, input logic [2:0] base,
                               output logic [5:0][7:0] select, output logic [7:0] uses);
  decode_reference #(.ROWS(6), .ABOVE(4)) u_decode (.*);
endmodule

module equiv_search_design (input logic [11:0] line, input logic [11:0] last_line, input logic [2:0] base,
                            output logic [5:0][7:0] select, output logic [7:0] uses);
  tms_row_decode #(.ROWS(6), .ABOVE(4)) u_decode (.*);
endmodule

module equiv_compensate_reference (input logic [11:0] line, input logic [11:0] last_line, input logic [2:0] base,
                                   output logic [4:0][7:0] select, output logic [7:0] uses);
  decode_reference #(.ROWS(5), .ABOVE(2)) u_decode (.*);
endmodule

module equiv_compensate_design (input logic [11:0] line, input logic [11:0] last_line, input logic [2:0] base,
                                output logic [4:0][7:0] select, output logic [7:0] uses);
  tms_row_decode #(.ROWS(5), .ABOVE(2)) u_decode (.*);
endmodule
