// ============================================================================
// tms_row_decode.sv : one-hot slot of each row of a reference stream
// ============================================================================

module tms_row_decode #(
  parameter int ROWS  = 6,
  parameter int ABOVE = 4
) (
  input  logic [11:0]          line,
  input  logic [11:0]          last_line,
  input  logic [2:0]           base,
  output logic [ROWS-1:0][7:0] select,
  output logic [7:0]           uses
);

  // Rows beyond the frame
  // Row r reads line - ABOVE + r from slot first + r, clamped to the rows
  // top to bottom that lie in the frame. Lines below ABOVE clamp at the top;
  // a line whose last row passes the last line clamps at the bottom by as
  // many rows as it passes it. Only the three low bits of the line enter the
  // slot and row arithmetic, and one comparison of the line with the last
  // line tells whether the bottom clamps. tests/cases/ring_decode_reference.sv
  // holds the signed row arithmetic that this form replaced, and make
  // decode-equiv proves the two equal over all inputs.
  localparam int BELOW = ROWS - 1 - ABOVE;

  logic [2:0] first;
  logic [2:0] top;
  logic [2:0] bottom;
  logic [2:0] over;
  logic       past;

  assign first = base + line[2:0] - 3'(ABOVE);
  assign top = (line < 12'(ABOVE)) ? 3'(ABOVE) - line[2:0] : 3'd0;
  assign past = {1'b0, line} + 13'(BELOW) > {1'b0, last_line};
  assign over = line[2:0] + 3'(BELOW) - last_line[2:0];
  assign bottom = past ? 3'(ROWS - 1) - over : 3'(ROWS - 1);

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
