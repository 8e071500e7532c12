// Slice with one SRAM behind two long wires

module wcc_slice (clk, tst_scan_mode, tst_scan_en, tst_mbist_mode, d_in, q_out);
  input clk;
  input tst_scan_mode;
  input tst_scan_en;
  input tst_mbist_mode;
  input d_in;
  output q_out;

  wire clk_leaf;
  wire addr_far;
  wire read_far;
  wire [6:0] addr_high;
  wire [126:0] read_rest;

  BUFx4_ASAP7_75t_R clk_root (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R addr_reg (.CLK(clk_leaf), .D(d_in), .QN(addr_far));
  fakeram_256x128 u_sram (.clk(clk_leaf), .ce_in(), .we_in(), .addr_in({addr_high, addr_far}), .wd_in(),
    .rd_out({read_rest, read_far}));
  DFFHQNx1_ASAP7_75t_R read_reg (.CLK(clk_leaf), .D(read_far), .QN(q_out));
endmodule
