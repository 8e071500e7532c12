// Write-combining cache slice

module wcc_slice
  import wcc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // write bus from the spine
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic         wr_cmd,
  input  logic [34:0]  wr_addr,
  input  logic [255:0] wr_data,
  input  logic [31:0]  wr_strb,
  input  logic [4:0]   wr_id,
  output logic         wr_done_valid,
  output logic [4:0]   wr_done_id,

  // egress to the collector
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [255:0] eg_data,
  output logic [31:0]  eg_strb,
  output logic         eg_hdr,
  output logic         eg_urgent,
  output logic [4:0]   eg_entry,
  input  logic         egd_valid,
  input  logic [4:0]   egd_entry,

  // snoop
  input  logic         sn_valid,
  input  logic [29:0]  sn_addr,
  output logic         sn_rsp_valid,
  output logic         sn_rsp_hit,

  // test
  input  logic         tst_scan_mode,
  input  logic         tst_scan_en,
  input  logic [15:0]  tst_scan_in,
  output logic [15:0]  tst_scan_out,
  input  logic         tst_mbist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [8:0]   bist_fail
);

  logic         rst_q;

  // input slots
  logic         pop;
  logic         head_valid;
  logic         head_matched;
  logic         head_cmd;
  logic [29:0]  head_block;
  logic [4:0]   head_granule;
  logic         head_full;
  logic [255:0] head_data;
  logic [31:0]  head_strb;
  logic [4:0]   head_id;
  logic [29:0]  next_block;

  // stage T
  logic         read_blocked;
  logic         issue;
  logic [4:0]   issue_entry;
  logic         t_read;
  logic [7:0]   t_row;

  // pipeline
  logic         advance;
  logic         update_valid;
  logic [4:0]   update_entry;
  logic [4:0]   update_granule;
  logic         update_full;
  logic         lookup_valid;
  logic         lookup_full;
  logic         merge_valid;
  logic         merge_partial;
  logic [1:0]   merge_pair;
  logic [7:0]   merge_row;
  logic         write_valid;
  logic [255:0] write_data;
  logic [127:0] write_mask;
  logic [31:0]  busy_entries;

  // entries
  logic [31:0]  full_entries;
  logic         release_valid;
  logic [4:0]   release_entry;
  logic         select_valid;
  logic [31:0]  select_entry;
  logic [31:0]  urgent_entries;
  logic [31:0]  waiting_entries;

  // egress
  logic         start_valid;
  logic [31:0]  start_entry;
  logic [31:0]  read_entry;
  logic [31:0]  select_granule_valid;
  logic [31:0]  select_granule_full;
  logic [29:0]  entry_block;
  logic [1:0]   entry_reason;
  logic         egress_request;
  logic [1:0]   egress_pair;
  logic [7:0]   egress_row;
  logic         egress_mask;
  logic         egress_grant;

  // banks
  logic         bank_valid [9];
  logic         bank_write [9];
  logic [7:0]   bank_addr [9];
  logic [127:0] bank_wdata [9];
  logic [127:0] bank_rdata [9];
  logic [8:0]   bist_mismatch;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_pattern;
  logic         bist_expect;

  // Register the reset next to its pin
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  wcc_slice_skid u_skid (
    .clk(clk),
    .rst_n(rst_q),
    .tst_scan_en(tst_scan_en),
    .tst_mbist_mode(tst_mbist_mode),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_cmd(wr_cmd),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_strb(wr_strb),
    .wr_id(wr_id),
    .pop(pop),
    .head_valid(head_valid),
    .head_matched(head_matched),
    .head_cmd(head_cmd),
    .head_block(head_block),
    .head_granule(head_granule),
    .head_full(head_full),
    .head_data(head_data),
    .head_strb(head_strb),
    .head_id(head_id),
    .next_block(next_block)
  );

  // Hold a partial write in T while an egress read or the write in M
  // takes one of its banks. An egress beat waiting in its pair's capture
  // register does not hold it, because the egress reads that beat again.
  assign read_blocked = (egress_request & ((egress_pair == head_granule[1:0]) | egress_mask))
                      | (merge_valid & ((merge_pair == head_granule[1:0]) | merge_partial));

  wcc_slice_tag u_tag (
    .clk(clk),
    .rst_n(rst_q),
    .tst_scan_en(tst_scan_en),
    .head_valid(head_valid),
    .head_matched(head_matched),
    .head_cmd(head_cmd),
    .head_block(head_block),
    .head_full(head_full),
    .head_command(head_data[7:0]),
    .head_id(head_id),
    .next_block(next_block),
    .pop(pop),
    .advance(advance),
    .read_blocked(read_blocked),
    .issue(issue),
    .issue_entry(issue_entry),
    .wr_done_valid(wr_done_valid),
    .wr_done_id(wr_done_id),
    .full_entries(full_entries),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .select_valid(select_valid),
    .select_entry(select_entry),
    .urgent_entries(urgent_entries),
    .waiting_entries(waiting_entries),
    .start_valid(start_valid),
    .start_entry(start_entry),
    .header_entry(read_entry),
    .header_block(entry_block),
    .header_reason(entry_reason),
    .egd_valid(egd_valid),
    .egd_entry(egd_entry),
    .sn_valid(sn_valid),
    .sn_addr(sn_addr),
    .sn_rsp_valid(sn_rsp_valid),
    .sn_rsp_hit(sn_rsp_hit)
  );

  wcc_slice_granule u_granule (
    .clk(clk),
    .rst_n(rst_q),
    .tst_scan_en(tst_scan_en),
    .update_valid(update_valid),
    .update_entry(update_entry),
    .update_granule(update_granule),
    .update_full(update_full),
    .lookup_valid(lookup_valid),
    .lookup_full(lookup_full),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .full_entries(full_entries),
    .select_entry(select_entry),
    .select_granule_valid(select_granule_valid),
    .select_granule_full(select_granule_full)
  );

  wcc_slice_pipe u_pipe (
    .clk(clk),
    .rst_n(rst_q),
    .tst_scan_en(tst_scan_en),
    .issue(issue),
    .issue_entry(issue_entry),
    .issue_granule(head_granule),
    .issue_partial(~head_full),
    .issue_data(head_data),
    .issue_strb(head_strb),
    .egress_request(egress_request),
    .egress_pair(egress_pair),
    .egress_mask(egress_mask),
    .egress_grant(egress_grant),
    .advance(advance),
    .update_valid(update_valid),
    .update_entry(update_entry),
    .update_granule(update_granule),
    .update_full(update_full),
    .lookup_valid(lookup_valid),
    .lookup_full(lookup_full),
    .merge_valid(merge_valid),
    .merge_partial(merge_partial),
    .merge_pair(merge_pair),
    .merge_row(merge_row),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_mask(write_mask),
    .bank_rdata(bank_rdata),
    .busy_entries(busy_entries)
  );

  wcc_slice_egress u_egress (
    .clk(clk),
    .rst_n(rst_q),
    .tst_scan_en(tst_scan_en),
    .tst_mbist_mode(tst_mbist_mode),
    .select_valid(select_valid),
    .select_entry(select_entry),
    .urgent_entries(urgent_entries),
    .waiting_entries(waiting_entries),
    .busy_entries(busy_entries),
    .start_valid(start_valid),
    .start_entry(start_entry),
    .select_granule_valid(select_granule_valid),
    .select_granule_full(select_granule_full),
    .read_entry(read_entry),
    .entry_block(entry_block),
    .entry_reason(entry_reason),
    .request(egress_request),
    .request_pair(egress_pair),
    .request_row(egress_row),
    .request_mask(egress_mask),
    .grant(egress_grant),
    .bank_rdata(bank_rdata),
    .pipe_read(t_read),
    .pipe_read_pair(head_granule[1:0]),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_strb(eg_strb),
    .eg_hdr(eg_hdr),
    .eg_urgent(eg_urgent),
    .eg_entry(eg_entry)
  );

  // Drive each bank port: egress read, then the write in M, then the
  // read of stage T. The stall rules keep any two of them apart.
  assign t_read = issue & ~head_full;
  assign t_row = {issue_entry, head_granule[4:2]};

  for (genvar b = 0; b < 8; b++) begin : g_data_port
    logic egress_hit;
    logic merge_hit;
    logic read_hit;

    assign egress_hit = egress_grant & (egress_pair == 2'(b / 2));
    assign merge_hit = write_valid & (merge_pair == 2'(b / 2));
    assign read_hit = t_read & (head_granule[1:0] == 2'(b / 2));
    assign bank_valid[b] = egress_hit | merge_hit | read_hit;
    assign bank_write[b] = ~egress_hit & merge_hit;
    assign bank_addr[b] = egress_hit ? egress_row : (merge_hit ? merge_row : t_row);
    assign bank_wdata[b] = write_data[128 * (b % 2) +: 128];
  end

  assign bank_valid[MASK_BANK] = (egress_grant & egress_mask) | (write_valid & merge_partial) | t_read;
  assign bank_write[MASK_BANK] = ~(egress_grant & egress_mask) & write_valid & merge_partial;
  assign bank_addr[MASK_BANK] = (egress_grant & egress_mask) ? egress_row : ((write_valid & merge_partial) ? merge_row : t_row);
  assign bank_wdata[MASK_BANK] = write_mask;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    wcc_sram_bank u_bank (
      .clk(clk),
      .tst_scan_mode(tst_scan_mode),
      .tst_scan_en(tst_scan_en),
      .tst_mbist_mode(tst_mbist_mode),
      .req_valid(bank_valid[b]),
      .req_write(bank_write[b]),
      .req_addr(bank_addr[b]),
      .wr_data(bank_wdata[b]),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_pattern(bist_pattern),
      .bist_expect(bist_expect),
      .bist_mismatch(bist_mismatch[b]),
      .rd_data(bank_rdata[b])
    );
  end

  wcc_slice_bist u_bist (
    .clk(clk),
    .rst_n(rst_q),
    .tst_mbist_mode(tst_mbist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_expect(bist_expect),
    .bist_mismatch(bist_mismatch)
  );

  // Chains are stitched after synthesis
  assign tst_scan_out = 16'd0;

  // Arm the checks after reset
  logic checks_armed;

  wcc_check_arm u_check_arm (
    .clk(clk),
    .rst_n(rst_q),
    .armed(checks_armed)
  );

  // Hazard checks: one requester per bank port
  always_ff @(posedge clk) begin
    if (rst_q & checks_armed) begin
      assert (!(egress_grant && write_valid && ((egress_pair == merge_pair) || (egress_mask && merge_partial))));
      assert (!(t_read && write_valid && ((head_granule[1:0] == merge_pair) || merge_partial)));
      assert (!(t_read && egress_grant && ((head_granule[1:0] == egress_pair) || egress_mask)));
    end
  end

endmodule
