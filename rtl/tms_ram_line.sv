// ============================================================================
// tms_ram_line.sv : line RAM wrapper with held read data
// ============================================================================

module tms_ram_line (
  input  logic        clock,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [29:0] write_data,
  output logic [29:0] read_data
);

  // Input registers
  // Every macro input comes from a register beside the macro, because the
  // requests are decoded up to 190 um away along the RAM wall.
  logic        macro_enable;
  logic        macro_write;
  logic [10:0] macro_address;
  logic [29:0] macro_write_data;

  always_ff @(posedge clock) begin
    macro_enable <= enable;
    macro_write <= write;
    macro_address <= address;
    macro_write_data <= write_data;
  end

  logic [38:0] macro_read;

  fakeram7_2048x39 u_macro (
    .clk     (clock),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   ({9'd0, macro_write_data}),
    .rd_out  (macro_read)
  );

  // Read capture
  // The macro output is valid only until its next edge, so the word is taken
  // into a local register in the cycle after the read and held there.
  logic read_pending;

  always_ff @(posedge clock) begin
    read_pending <= macro_enable & ~macro_write;
  end

  always_ff @(posedge clock) begin
    if (read_pending) begin
      read_data <= macro_read[29:0];
    end
  end

endmodule
