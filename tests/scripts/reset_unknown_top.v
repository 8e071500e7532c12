// Top netlist whose snoop hit flop has no reset

// Every control output is tied low except sn_rsp_hit, which comes from a flop that toggles from its own
// output, so it stays unknown for as long as the simulation runs. reset_sim must fail on it. One register that the
// reset sets is known at the end of reset.
module wcc_top (clk, rst_n, wr0_valid, wr0_ready, wr0_addr, wr0_data, wr0_strb, wr1_valid, wr1_ready, wr1_addr,
    wr1_data, wr1_strb, eg_valid, eg_ready, eg_data, eg_strb, eg_hdr, sn_req_valid, sn_req_ready, sn_req_addr,
    sn_rsp_valid, sn_rsp_hit, tst_scan_mode, tst_scan_en, tst_scan_in, tst_scan_out, tst_mbist_mode,
    tst_mbist_start, tst_mbist_done, tst_mbist_pass, tst_mbist_shift, tst_mbist_so);
 input clk;
 input rst_n;
 input wr0_valid;
 output wr0_ready;
 input [39:5] wr0_addr;
 input [255:0] wr0_data;
 input [31:0] wr0_strb;
 input wr1_valid;
 output wr1_ready;
 input [39:5] wr1_addr;
 input [255:0] wr1_data;
 input [31:0] wr1_strb;
 output eg_valid;
 input eg_ready;
 output [255:0] eg_data;
 output [31:0] eg_strb;
 output eg_hdr;
 input sn_req_valid;
 output sn_req_ready;
 input [39:10] sn_req_addr;
 output sn_rsp_valid;
 output sn_rsp_hit;
 input tst_scan_mode;
 input tst_scan_en;
 input [111:0] tst_scan_in;
 output [111:0] tst_scan_out;
 input tst_mbist_mode;
 input tst_mbist_start;
 output tst_mbist_done;
 output tst_mbist_pass;
 input tst_mbist_shift;
 output tst_mbist_so;
 wire low;
 wire hit_n;
 wire armed_d;
 wire armed_n;

 TIELOx1_ASAP7_75t_L tie_low (.L(low));
 BUFx2_ASAP7_75t_L wr0_ready_buf (.A(low), .Y(wr0_ready));
 BUFx2_ASAP7_75t_L wr1_ready_buf (.A(low), .Y(wr1_ready));
 BUFx2_ASAP7_75t_L sn_req_ready_buf (.A(low), .Y(sn_req_ready));
 BUFx2_ASAP7_75t_L eg_valid_buf (.A(low), .Y(eg_valid));
 BUFx2_ASAP7_75t_L eg_hdr_buf (.A(low), .Y(eg_hdr));
 BUFx2_ASAP7_75t_L sn_rsp_valid_buf (.A(low), .Y(sn_rsp_valid));
 BUFx2_ASAP7_75t_L done_buf (.A(low), .Y(tst_mbist_done));
 BUFx2_ASAP7_75t_L pass_buf (.A(low), .Y(tst_mbist_pass));
 BUFx2_ASAP7_75t_L so_buf (.A(low), .Y(tst_mbist_so));
 DFFHQNx1_ASAP7_75t_SL hit_q (.CLK(clk), .D(sn_rsp_hit), .QN(hit_n));
 // A register that the reset sets, and that four-state simulation sets too
 AND2x2_ASAP7_75t_SL armed_and (.A(rst_n), .B(wr0_valid), .Y(armed_d));
 DFFHQNx1_ASAP7_75t_SL armed_q (.CLK(clk), .D(armed_d), .QN(armed_n));
 INVx1_ASAP7_75t_SL hit_inv (.A(hit_n), .Y(sn_rsp_hit));
endmodule
