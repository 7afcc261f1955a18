// ============================================================================
// flat_units_bad.v : flat netlist with a buffer that drives no net
// ============================================================================

module tms(clk, scan_in, scan_out);
  input clk;
  input scan_in;
  output scan_out;
  wire _0_;
  wire \u_reset.sync[0] ;
  DFFHQNx1_ASAP7_75t_R \u_reset.sync[0]$_DFF_P_  (
    .CLK(clk),
    .D(scan_in),
    .QN(\u_reset.sync[0] )
  );
  INVx1_ASAP7_75t_R _1_ (
    .A(\u_reset.sync[0] ),
    .Y(_0_)
  );
  BUFx2_ASAP7_75t_R _2_ (
    .A(_0_),
    .Y()
  );
  BUFx2_ASAP7_75t_R _3_ (
    .A(_0_),
    .Y(scan_out)
  );
endmodule
