// ============================================================================
// tms_ram_vector.sv : vector RAM wrapper with held read data
// ============================================================================

module tms_ram_vector (
  input  logic        clock,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [21:0] write_data,
  output logic [21:0] read_data
);

  logic [31:0] macro_read;

  fakeram7_256x32 u_macro (
    .clk     (clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({10'd0, write_data}),
    .rd_out  (macro_read)
  );

  // Read capture
  logic read_pending;

  always_ff @(posedge clock) begin
    read_pending <= enable & ~write;
  end

  always_ff @(posedge clock) begin
    if (read_pending) begin
      read_data <= macro_read[21:0];
    end
  end

endmodule
