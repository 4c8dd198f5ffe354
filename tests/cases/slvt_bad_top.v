// =====================================================================
// slvt_bad_top.v: top netlist over the SLVT limit
// =====================================================================

module creuse_ha(clk, a, y);
  input clk;
  input a;
  output [3:0] y;
  wire n1;
  BUFx2_ASAP7_75t_SL u_buf0 ( .A(a), .Y(n1) );
  ha_slice u_slice0 ( .clk(clk), .a(n1), .y(y[0]) );
  ha_slice u_slice1 ( .clk(clk), .a(n1), .y(y[1]) );
  ha_slice u_slice2 ( .clk(clk), .a(n1), .y(y[2]) );
  ha_slice u_slice3 ( .clk(clk), .a(n1), .y(y[3]) );
endmodule
