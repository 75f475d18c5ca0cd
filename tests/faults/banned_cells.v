// Deliberate test netlist: a drive-1 buffer in a clock tree and a four-input NAND, both banned.
module portlandite (clk, axil_clk, rst_n, a, b, c, d, y, q);
  input clk;
  input axil_clk;
  input rst_n;
  input a;
  input b;
  input c;
  input d;
  output y;
  output q;
  wire clk_leaf;
  wire clk_root;
  wire gated;
  wire \u_core.nand_out ;

  sg13g2_buf_4 clkbuf_root (.A(clk), .X(clk_root));
  sg13g2_buf_1 clkbuf_leaf (.A(clk_root), .X(clk_leaf));
  sg13g2_slgcp_1 \u_core.u_cg.u_cell  (.CLK(axil_clk), .GATE(a), .SCE(b), .GCLK(gated));
  sg13g2_nand4_1 \u_core.nand  (.A(a), .B(b), .C(c), .D(d), .Y(\u_core.nand_out ));
  sg13g2_dfrbpq_1 \u_core.data_q  (.CLK(clk_leaf), .D(\u_core.nand_out ), .RESET_B(rst_n), .Q(y));
  sg13g2_dfrbpq_1 \u_core.gated_q  (.CLK(gated), .D(a), .RESET_B(rst_n), .Q(q));
endmodule
