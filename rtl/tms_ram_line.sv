// ============================================================================
// tms_ram_line.sv : line RAM wrapper
// ============================================================================

module tms_ram_line (
  input  logic        clock,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [29:0] write_data,
  output logic [29:0] read_data
);

  // The read word is valid only in the cycle after its read, and the stream
  // that issued the read takes it into its row buffer in that cycle.
  logic [38:0] macro_read;

  fakeram7_2048x39 u_macro (
    .clk     (clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({9'd0, write_data}),
    .rd_out  (macro_read)
  );

  assign read_data = macro_read[29:0];

endmodule
