// ============================================================================
// netlist.v : netlist with one SLVT inverter
// ============================================================================
module tms (a, y);
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_R u_first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(y));
endmodule
