// Four-state reset testbench

`timescale 1ns/1ps

module reset_sim_tb;

  // Hold the specification's minimum reset of 8 cycles plus the 4 flops from the pin to the slice logic
  localparam int RESET_CYCLES = 12;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int OUTPUTS = 10;
  localparam logic [29:0] FULL_BLOCK = 30'h0012_3450;
  localparam logic [29:0] PARTIAL_BLOCK = 30'h0012_3457;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         wr0_valid = 1'b0;
  logic [39:5]  wr0_addr = '0;
  logic [255:0] wr0_data = '0;
  logic [31:0]  wr0_strb = '0;
  logic         wr1_valid = 1'b0;
  logic [39:5]  wr1_addr = '0;
  logic [255:0] wr1_data = '0;
  logic [31:0]  wr1_strb = '0;
  logic         sn_req_valid = 1'b0;
  logic [39:10] sn_req_addr = '0;
  wire          wr0_ready;
  wire          wr1_ready;
  wire          eg_valid;
  wire          eg_hdr;
  wire          sn_req_ready;
  wire          sn_rsp_valid;
  wire          sn_rsp_hit;
  wire          tst_mbist_done;
  wire          tst_mbist_pass;
  wire          tst_mbist_so;

  string        names [OUTPUTS] = '{"wr0_ready", "wr1_ready", "sn_req_ready", "eg_valid", "eg_hdr", "sn_rsp_valid",
                                    "sn_rsp_hit", "tst_mbist_done", "tst_mbist_pass", "tst_mbist_so"};
  logic [OUTPUTS-1:0] controls;
  int           unknown [OUTPUTS];
  int           first_unknown [OUTPUTS];
  int           cycle = 0;
  int           checked = 0;
  int           headers = 0;
  int           responses = 0;
  int           written0 = 0;
  int           written1 = 0;
  int           failed = 0;
  string        failed_names = "";
  int           registers_listed = 0;
  string        verdict = "";

`ifdef REGISTER_LIST
  // A list of registers at the end of reset, from scripts/reset_registers.py
  `include "register_list.vh"
`endif

  always #0.5 clk = ~clk;

  wcc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .wr0_valid(wr0_valid),
    .wr0_ready(wr0_ready),
    .wr0_addr(wr0_addr),
    .wr0_data(wr0_data),
    .wr0_strb(wr0_strb),
    .wr1_valid(wr1_valid),
    .wr1_ready(wr1_ready),
    .wr1_addr(wr1_addr),
    .wr1_data(wr1_data),
    .wr1_strb(wr1_strb),
    .eg_valid(eg_valid),
    .eg_ready(1'b1),
    .eg_data(),
    .eg_strb(),
    .eg_hdr(eg_hdr),
    .sn_req_valid(sn_req_valid),
    .sn_req_ready(sn_req_ready),
    .sn_req_addr(sn_req_addr),
    .sn_rsp_valid(sn_rsp_valid),
    .sn_rsp_hit(sn_rsp_hit),
    .tst_scan_mode(1'b0),
    .tst_scan_en(1'b0),
    .tst_scan_in('0),
    .tst_scan_out(),
    .tst_mbist_mode(1'b0),
    .tst_mbist_start(1'b0),
    .tst_mbist_done(tst_mbist_done),
    .tst_mbist_pass(tst_mbist_pass),
    .tst_mbist_shift(1'b0),
    .tst_mbist_so(tst_mbist_so)
  );

  assign controls = {tst_mbist_so, tst_mbist_pass, tst_mbist_done, sn_rsp_hit, sn_rsp_valid, eg_hdr, eg_valid,
                     sn_req_ready, wr1_ready, wr0_ready};

  // Check every control output in every cycle after reset
  always @(negedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown[i] == 0) first_unknown[i] = cycle;
          unknown[i]++;
        end
      end
      checked++;
      if (checked % 100 == 0) begin
        $display("reset_sim: %0d cycles checked", checked);
        $fflush;
      end
    end
    cycle++;
  end

  // Count what the traffic brings out
  always @(posedge clk) begin
    if (rst_n && eg_valid === 1'b1 && eg_hdr === 1'b1) headers++;
    if (rst_n && sn_rsp_valid === 1'b1) responses++;
  end

  // Write one block of full granules on port 0
  task automatic write_full_block();
    for (int g = 0; g < 32; g++) begin
      @(negedge clk);
      wr0_valid = 1'b1;
      wr0_addr = {FULL_BLOCK, 5'(g)};
      wr0_data = {8{32'(g) ^ 32'h5a5a_0000}};
      wr0_strb = '1;
      do @(posedge clk); while (wr0_ready !== 1'b1);
      written0++;
    end
    @(negedge clk);
    wr0_valid = 1'b0;
  endtask

  // Write four partial granules on port 1, then snoop their block
  task automatic write_partial_and_snoop();
    for (int g = 0; g < 4; g++) begin
      @(negedge clk);
      wr1_valid = 1'b1;
      wr1_addr = {PARTIAL_BLOCK, 5'(4 * g)};
      wr1_data = {8{32'(g) ^ 32'h0f0f_0000}};
      wr1_strb = 32'h0000_ffff;
      do @(posedge clk); while (wr1_ready !== 1'b1);
      written1++;
    end
    @(negedge clk);
    wr1_valid = 1'b0;
    sn_req_valid = 1'b1;
    sn_req_addr = PARTIAL_BLOCK;
    do @(posedge clk); while (sn_req_ready !== 1'b1);
    @(negedge clk);
    sn_req_valid = 1'b0;
  endtask

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      first_unknown[i] = -1;
    end

    // Reset, then idle inputs
    $display("reset_sim: rst_n low for %0d cycles", RESET_CYCLES);
    $fflush;
    repeat (RESET_CYCLES) @(negedge clk);
`ifdef REGISTER_LIST
    begin
      string file;
      int fd;
      if (!$value$plusargs("registers=%s", file)) $fatal(1, "reset_sim: no +registers= file");
      fd = $fopen(file, "w");
      list_registers(fd, registers_listed);
      $fclose(fd);
      $display("reset_sim: %0d of %0d registers %s", registers_listed, LIST_FROM, LIST_NOTE);
      if (LIST_STOPS) $finish;
    end
`endif
    rst_n = 1'b1;
    $display("reset_sim: idle for %0d cycles", IDLE_CYCLES);
    $fflush;
    repeat (IDLE_CYCLES) @(negedge clk);

    // Send a little traffic, stopping at the end of the window in any case
    $display("reset_sim: traffic for %0d cycles", TRAFFIC_CYCLES);
    $fflush;
    fork
      begin
        fork
          write_full_block();
          write_partial_and_snoop();
        join
        wait (0);
      end
      repeat (TRAFFIC_CYCLES) @(negedge clk);
    join_any
    disable fork;
    $display("reset_sim: %0d + %0d granules accepted, %0d headers and %0d snoop responses seen",
             written0, written1, headers, responses);

    // Report every output that was unknown
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] != 0) begin
        failed++;
        failed_names = {failed_names, " ", names[i]};
        $display("reset_sim: %s unknown in %0d of %0d cycles, first at cycle %0d after reset", names[i], unknown[i],
                 checked, first_unknown[i] - RESET_CYCLES);
      end
    end
    if (failed != 0)
      verdict = $sformatf("%0d of %0d control outputs unknown after reset:%s", failed, OUTPUTS, failed_names);
    if (verdict == "") $display("RESET_SIM PASS %0d control outputs known in %0d cycles", OUTPUTS, checked);
    if (verdict != "") $display("RESET_SIM FAIL %s", verdict);
    $finish;
  end

endmodule
