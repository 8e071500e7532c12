// Slice tag unit and stage T

module wcc_slice_tag
  import wcc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tst_scan_en,

  // beat in stage T
  input  logic         head_valid,
  input  logic         head_matched,
  input  logic         head_cmd,
  input  logic [29:0]  head_block,
  input  logic         head_full,
  input  logic [7:0]   head_command,
  input  logic [4:0]   head_id,
  input  logic [29:0]  next_block,
  output logic         pop,

  // hand-over to stage R
  input  logic         advance,
  input  logic         read_blocked,
  output logic         issue,
  output logic [4:0]   issue_entry,
  output logic         wr_done_valid,
  output logic [4:0]   wr_done_id,

  // granule state
  input  logic [31:0]  full_entries,
  output logic         release_valid,
  output logic [4:0]   release_entry,

  // egress engine
  output logic         select_valid,
  output logic [31:0]  select_entry,
  output logic [31:0]  urgent_entries,
  output logic [31:0]  waiting_entries,
  input  logic         start_valid,
  input  logic [31:0]  start_entry,
  input  logic [31:0]  header_entry,
  output logic [29:0]  header_block,
  output logic [1:0]   header_reason,

  // header accepted at the egress port
  input  logic         egd_valid,
  input  logic [4:0]   egd_entry,

  // snoop
  input  logic         sn_valid,
  input  logic [29:0]  sn_addr,
  output logic         sn_rsp_valid,
  output logic         sn_rsp_hit
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] QUEUED = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  function automatic int pair_index(input int i, input int j);
    pair_index = i * (63 - i) / 2 + j - i - 1;
  endfunction

  function automatic logic [31:0] lower_or(input logic [31:0] value);
    logic [31:0] spread;
    spread = value << 1;
    for (int step = 1; step < 32; step = step * 2) begin
      spread = spread | (spread << step);
    end
    lower_or = spread;
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] onehot);
    logic [4:0] index;
    index = 5'd0;
    for (int e = 0; e < 32; e++) begin
      if (onehot[e]) begin
        index = index | 5'(e);
      end
    end
    encode = index;
  endfunction

  // entry table
  logic [29:0]  tag_q [32];
  logic [1:0]   state_q [32];
  logic [1:0]   reason_q [32];
  logic [31:0]  urgent_q;
  logic [3:0]   idle_age_q [32];
  logic [495:0] age_q;
  logic [31:0]  tag_clk;

  // stage T
  logic [31:0]  match_q;
  // The entry allocated last cycle, one-hot, so that stage T's match correction and the oldest-entry pick read it
  // without a decoder: slice run 14's worst setup paths (-69.2 ps at SS in sign-off run 07) started at the encoded
  // entry register and spent about 230 ps in its decoder and the decoder's fan-out before the match correction.
  logic [31:0]  alloc_last_onehot_q;
  logic         same_block_last_q;
  logic         evicted_q;
  logic         all_open_q;
  logic [31:0]  select_q;
  logic         select_valid_q;
  logic         wr_done_valid_q;
  logic [4:0]   wr_done_id_q;

  // configuration and idle timer
  logic         enable_q;
  logic [3:0]   idle_limit_q;
  logic [5:0]   tick_count_q;

  // port registers
  logic         egd_valid_q;
  logic [4:0]   egd_entry_q;
  logic         sn_valid_q;
  logic [29:0]  sn_addr_q;
  logic         sn_match_valid_q;
  logic [31:0]  sn_match_q;
  logic         sn_rsp_valid_q;
  logic         sn_rsp_hit_q;

  logic [31:0]  free_entries;
  logic [31:0]  open_entries;
  logic [31:0]  queued_entries;
  logic [31:0]  alloc_last_onehot;
  logic [31:0]  next_match;
  logic [31:0]  snoop_match;
  logic [31:0]  effective_match;
  logic [31:0]  hit_entries;
  logic         hit_any;
  logic [31:0]  free_pick;
  logic         free_any;
  logic         all_open;
  logic         t_valid;
  logic         is_write;
  logic         go;
  logic         command_done;
  logic         flush;
  logic [31:0]  alloc_onehot;
  logic [31:0]  write_onehot;
  logic         evict_now;
  logic [31:0]  evict_onehot;
  logic [31:0]  snoop_onehot;
  logic [31:0]  release_onehot;
  logic         tick;
  logic [31:0]  idle_expired;
  logic [31:0]  queued_set;
  logic [31:0]  urgent_set;
  logic [31:0]  pick_set;
  logic [31:0]  oldest;
  logic [29:0]  header_block_or [33];
  logic [1:0]   header_reason_or [33];

  // Decode entry states
  for (genvar e = 0; e < 32; e++) begin : g_state
    assign free_entries[e] = state_q[e] == FREE;
    assign open_entries[e] = state_q[e] == OPEN;
    assign queued_entries[e] = state_q[e] == QUEUED;
    assign release_onehot[e] = egd_valid_q & (egd_entry_q == 5'(e));
    assign idle_expired[e] = (idle_limit_q != 4'd0) & (idle_age_q[e] >= idle_limit_q);
  end

  // Search the tags for the next beat and for the snoop
  wcc_slice_cam u_write_cam (
    .key(next_block),
    .tags(tag_q),
    .match(next_match)
  );

  wcc_slice_cam u_snoop_cam (
    .key(sn_addr_q),
    .tags(tag_q),
    .match(snoop_match)
  );

  // Correct the registered match for the entry allocated last cycle
  assign alloc_last_onehot = alloc_last_onehot_q;
  assign effective_match = (match_q & ~alloc_last_onehot) | (alloc_last_onehot & {32{same_block_last_q}});

  // Decide hit, allocation and hand-over in stage T
  assign t_valid = head_valid & head_matched;
  assign is_write = t_valid & ~head_cmd;
  assign hit_entries = effective_match & open_entries;
  assign hit_any = |hit_entries;
  assign free_pick = free_entries & ~lower_or(free_entries);
  assign free_any = |free_entries;
  assign go = is_write & advance & (hit_any | free_any) & ~(~head_full & read_blocked);
  assign issue = go;
  assign issue_entry = hit_any ? encode(hit_entries) : encode(free_pick);
  assign alloc_onehot = (go & ~hit_any) ? free_pick : 32'd0;
  assign write_onehot = go ? (hit_any ? hit_entries : free_pick) : 32'd0;
  assign command_done = t_valid & head_cmd;
  assign flush = command_done & head_command[CMD_FLUSH];
  assign pop = go | command_done;

  // Queue the oldest entry once for a write that finds every entry open
  assign all_open = &open_entries;
  assign evict_now = is_write & ~hit_any & ~free_any & all_open & all_open_q & ~evicted_q;
  assign evict_onehot = evict_now ? (select_q & open_entries) : 32'd0;

  // Mark snooped entries one cycle after the compare
  assign snoop_onehot = sn_match_valid_q ? (sn_match_q & ~free_entries) : 32'd0;

  assign tick = tick_count_q == 6'd63;

  // Pick the oldest queued entry, urgent ones first. The entry allocated
  // last cycle is left out because its age bits are written one cycle late.
  assign queued_set = queued_entries & ~alloc_last_onehot;
  assign urgent_set = queued_set & urgent_q;
  assign pick_set = all_open ? (open_entries & ~alloc_last_onehot) : (|urgent_set ? urgent_set : queued_set);

  wcc_slice_oldest u_oldest (
    .age(age_q),
    .candidates(pick_set),
    .oldest(oldest)
  );

  // Register stage T state
  always_ff @(posedge clk) begin
    if (t_valid & ~pop) begin
      match_q <= effective_match;
    end else begin
      match_q <= next_match;
    end
    same_block_last_q <= next_block == head_block;
    wr_done_id_q <= head_id;
    select_q <= oldest;
    egd_entry_q <= egd_entry;
    sn_addr_q <= sn_addr;
    sn_match_q <= snoop_match & ~free_entries;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_last_onehot_q <= 32'd0;
      evicted_q <= 1'b0;
      all_open_q <= 1'b0;
      select_valid_q <= 1'b0;
      wr_done_valid_q <= 1'b0;
      enable_q <= 1'b1;
      idle_limit_q <= 4'd0;
      tick_count_q <= 6'd0;
      egd_valid_q <= 1'b0;
      sn_valid_q <= 1'b0;
      sn_match_valid_q <= 1'b0;
      sn_rsp_valid_q <= 1'b0;
      sn_rsp_hit_q <= 1'b0;
    end else begin
      alloc_last_onehot_q <= alloc_onehot;
      all_open_q <= all_open;
      select_valid_q <= ~all_open & |queued_set;
      wr_done_valid_q <= go;
      tick_count_q <= tick_count_q + 6'd1;
      egd_valid_q <= egd_valid;
      sn_valid_q <= sn_valid;
      sn_match_valid_q <= sn_valid_q;
      sn_rsp_valid_q <= sn_match_valid_q;
      sn_rsp_hit_q <= sn_match_valid_q & |sn_match_q;
      if (pop) begin
        evicted_q <= 1'b0;
      end else if (evict_now) begin
        evicted_q <= 1'b1;
      end
      if (command_done & head_command[CMD_ENABLE_WRITTEN]) begin
        enable_q <= head_command[CMD_ENABLE];
      end
      if (command_done & head_command[CMD_IDLE_WRITTEN]) begin
        idle_limit_q <= head_command[CMD_IDLE_LSB +: IDLE_LIMIT_BITS];
      end
    end
  end

  // Update each entry
  for (genvar e = 0; e < 32; e++) begin : g_entry
    wcc_clock_gate u_tag_gate (
      .clk(clk),
      .enable(alloc_onehot[e]),
      .test_enable(tst_scan_en),
      .gated_clk(tag_clk[e])
    );

    logic [29:0] tag_reg_q;

    always_ff @(posedge tag_clk[e]) begin
      tag_reg_q <= head_block;
    end

    assign tag_q[e] = tag_reg_q;

    logic [1:0] state_next;
    logic [1:0] reason_next;

    always_comb begin
      state_next = state_q[e];
      reason_next = reason_q[e];
      case (state_q[e])
        FREE: begin
          if (alloc_onehot[e]) begin
            state_next = enable_q ? OPEN : QUEUED;
            reason_next = REASON_EVICTED;
          end
        end
        OPEN: begin
          if (snoop_onehot[e]) begin
            state_next = QUEUED;
            reason_next = REASON_SNOOPED;
          end else if (flush) begin
            state_next = QUEUED;
            reason_next = REASON_FLUSHED;
          end else if (full_entries[e]) begin
            state_next = QUEUED;
            reason_next = REASON_FILLED;
          end else if (evict_onehot[e] | idle_expired[e] | (write_onehot[e] & ~enable_q)) begin
            state_next = QUEUED;
            reason_next = REASON_EVICTED;
          end
        end
        QUEUED: begin
          if (start_valid & start_entry[e]) begin
            state_next = DRAINING;
          end
          // A write that passed T before the entry was queued may complete the block. The full flag arrives
          // three cycles after that write, and the block cannot start before its write has left M.
          if (full_entries[e]) begin
            reason_next = REASON_FILLED;
          end
        end
        default: begin
          if (release_onehot[e]) begin
            state_next = FREE;
          end
        end
      endcase
    end

    always_ff @(posedge clk) begin
      state_q[e] <= rst_n ? state_next : FREE;
      reason_q[e] <= rst_n ? reason_next : REASON_FILLED;
      if (!rst_n) begin
        urgent_q[e] <= 1'b0;
      end else begin
        if (release_onehot[e]) begin
          urgent_q[e] <= 1'b0;
        end else if (snoop_onehot[e]) begin
          urgent_q[e] <= 1'b1;
        end
      end
    end

    // Count idle ticks since the last write
    always_ff @(posedge clk) begin
      if (write_onehot[e]) begin
        idle_age_q[e] <= 4'd0;
      end else if (tick & open_entries[e] & (idle_age_q[e] != 4'd15)) begin
        idle_age_q[e] <= idle_age_q[e] + 4'd1;
      end
    end

    // Make a new entry younger than every other one
    for (genvar j = e + 1; j < 32; j++) begin : g_age
      always_ff @(posedge clk) begin
        if (alloc_last_onehot_q[j]) begin
          age_q[pair_index(e, j)] <= 1'b1;
        end else if (alloc_last_onehot_q[e]) begin
          age_q[pair_index(e, j)] <= 1'b0;
        end
      end
    end

    // Read the header fields of one entry
    assign header_block_or[e + 1] = header_block_or[e] | (header_entry[e] ? tag_q[e] : 30'd0);
    assign header_reason_or[e + 1] = header_reason_or[e] | (header_entry[e] ? reason_q[e] : 2'd0);
  end

  assign header_block_or[0] = 30'd0;
  assign header_reason_or[0] = 2'd0;
  assign header_block = header_block_or[32];
  assign header_reason = header_reason_or[32];

  assign select_valid = select_valid_q & |(select_q & queued_entries);
  assign select_entry = select_q;
  assign urgent_entries = urgent_q;
  assign waiting_entries = queued_entries;
  assign release_valid = egd_valid_q;
  assign release_entry = egd_entry_q;
  assign wr_done_valid = wr_done_valid_q;
  assign wr_done_id = wr_done_id_q;
  assign sn_rsp_valid = sn_rsp_valid_q;
  assign sn_rsp_hit = sn_rsp_hit_q;

  // Arm the checks after reset
  logic checks_armed;

  wcc_check_arm u_check_arm (
    .clk(clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  // Hazard checks
  always_ff @(posedge clk) begin
    if (rst_n & checks_armed) begin
      assert ((hit_entries & (hit_entries - 32'd1)) == 32'd0);
      assert (!(egd_valid_q && state_q[egd_entry_q] != DRAINING));
      assert (!(start_valid && !(|(start_entry & queued_entries))));
    end
  end

endmodule
