module cell_list_bad (clk, rst_n, en, a, b, c, d, y, z);
  input clk;
  input rst_n;
  input en;
  input a;
  input b;
  input c;
  input d;
  output y;
  output z;
  wire clk_weak;
  wire clk_gated;
  wire wide;
  wire late;

  // WIDE GATE AND DELAY CELL
  sg13g2_nand4_1 u_wide (.Y(wide), .A(a), .B(b), .C(c), .D(d));
  sg13g2_dlygate4sd3_1 u_delay (.X(late), .A(wide));

  // MINIMUM-DRIVE BUFFER IN THE CLOCK TREE
  sg13g2_buf_1 u_clock_buffer (.X(clk_weak), .A(clk));
  sg13g2_slgcp_1 u_gate (.GCLK(clk_gated), .CLK(clk_weak), .GATE(en), .SCE(1'b0));
  sg13g2_dfrbpq_1 u_flop (.Q(y), .CLK(clk_gated), .D(late), .RESET_B(rst_n));

  // LATCH
  sg13g2_dlhq_1 u_latch (.Q(z), .D(a), .GATE(en));
endmodule
