// =====================================================================
// slvt_bad_slice.v: slice netlist over the SLVT limit
// =====================================================================

module ha_slice(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  INVx2_ASAP7_75t_SL u_inv0 ( .A(a), .Y(n1) );
  INVx2_ASAP7_75t_SL u_inv1 ( .A(n1), .Y(n2) );
  BUFx2_ASAP7_75t_R u_buf0 ( .A(n2), .Y(y) );
  TAPCELL_ASAP7_75t_R u_tap0 ( );
  TAPCELL_ASAP7_75t_R u_tap1 ( );
endmodule
