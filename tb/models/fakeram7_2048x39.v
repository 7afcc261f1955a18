// ============================================================================
// fakeram7_2048x39.v : single-port 2048x39 RAM simulation model
// ============================================================================
module fakeram7_2048x39 (
  output reg [38:0] rd_out,
  input      [10:0] addr_in,
  input             we_in,
  input      [38:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [38:0] mem [0:2047];
  integer    j;

  // An unknown address or write enable corrupts the whole array, as the kit's model does
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (j = 0; j < 2048; j = j + 1)
          mem[j] <= 39'bx;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 39'bx;
    end
  end

endmodule
