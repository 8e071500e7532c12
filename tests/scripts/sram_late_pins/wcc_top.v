// Top with one SRAM slice for the flat checks

module wcc_top (clk, a, y);
  input clk;
  input a;
  output y;

  wire to_slice;
  wire from_slice;

  DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clk), .D(a), .QN(to_slice));
  wcc_slice \g_slice[0].u_slice  (.clk(clk), .tst_scan_mode(), .tst_scan_en(), .tst_mbist_mode(), .d_in(to_slice),
    .q_out(from_slice));
  DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clk), .D(from_slice), .QN(y));
endmodule
