// ==========================================================================
// pd_slvt_bad.v : netlist with too many SLVT cells for check_slvt
// ==========================================================================

module fcvt (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;

  NAND2xp33_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1),
    .Y(n2));
  BUFx2_ASAP7_75t_L u_buf (.A(n2),
    .Y(n3));
  SDFHx1_ASAP7_75t_L \u_unit.flop$_DFF_P_  (.CLK(clk),
    .D(n3),
    .SE(a),
    .SI(b),
    .QN(y));
endmodule
