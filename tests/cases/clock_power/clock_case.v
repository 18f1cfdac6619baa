module clock_case (clk, aux_clk, test_mode, scan_en, rst_n, en, d, q);
  input clk;
  input aux_clk;
  input test_mode;
  input scan_en;
  input rst_n;
  input en;
  input d;
  output q;

  wire clk_root;
  wire gclk;
  wire gclk_copy;
  wire aux_late;
  wire ring;
  wire ring_root;
  wire q1;
  wire q2;

  sg13g2_buf_4 root (.A(clk), .X(clk_root));
  sg13g2_slgcp_1 u_gate (.CLK(clk_root), .GATE(en), .SCE(scan_en), .GCLK(gclk));
  sg13g2_slgcp_1 u_gate_copy1 (.CLK(clk_root), .GATE(en), .SCE(scan_en), .GCLK(gclk_copy));
  sg13g2_sdfrbpq_1 flop0 (.CLK(gclk), .D(d), .RESET_B(rst_n), .SCD(q2), .SCE(scan_en), .Q(q));
  sg13g2_sdfrbpq_1 flop1 (.CLK(gclk_copy), .D(d), .RESET_B(rst_n), .SCD(q), .SCE(scan_en), .Q(q1));
  RM_IHPSG13_1P_64x64_c2_bm_bist sram (.A_CLK(clk_root), .A_BIST_CLK(clk_root));
  sg13g2_dlygate4sd2_1 delay (.A(aux_clk), .X(aux_late));
  sg13g2_mux2_1 ring_mux (.A0(aux_late), .A1(clk_root), .S(test_mode), .X(ring));
  sg13g2_inv_2 ring_inv (.A(ring), .Y(ring_root));
  sg13g2_sdfrbpq_1 flop2 (.CLK(ring_root), .D(q1), .RESET_B(rst_n), .SCD(q1), .SCE(scan_en), .Q(q2));
endmodule
