// ============================================================================
// tms_reset.sv : synchronous reset distribution in three stages
// ============================================================================

module tms_reset #(
  parameter int COPIES = 4
) (
  input  logic              clock,
  input  logic              reset_n,
  output logic              port_reset,
  output logic [COPIES-1:0] core_reset
);

  // Port register
  logic reset_port_n;

  always_ff @(posedge clock) begin
    reset_port_n <= reset_n;
  end

  // Stage 1 for the port handshake registers
  (* keep *) logic stage1;

  always_ff @(posedge clock) begin
    stage1 <= ~reset_port_n;
  end

  assign port_reset = stage1;

  // Stage 2, replicated for fanout
  (* keep *) logic [COPIES-1:0] stage2;

  always_ff @(posedge clock) begin
    stage2 <= {COPIES{stage1}};
  end

  assign core_reset = stage2;

endmodule
