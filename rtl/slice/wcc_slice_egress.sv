// Slice egress engine

module wcc_slice_egress
  import wcc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tst_scan_en,
  input  logic         tst_mbist_mode,

  // choice of the next block
  input  logic         select_valid,
  input  logic [31:0]  select_entry,
  input  logic [31:0]  urgent_entries,
  input  logic [31:0]  waiting_entries,
  input  logic [31:0]  busy_entries,
  output logic         start_valid,
  output logic [31:0]  start_entry,

  // granule state of the entry about to start
  input  logic [31:0]  select_granule_valid,
  input  logic [31:0]  select_granule_full,

  // header fields of the block being read
  output logic [31:0]  read_entry,
  input  logic [29:0]  entry_block,
  input  logic [1:0]   entry_reason,

  // bank reads
  output logic         request,
  output logic [1:0]   request_pair,
  output logic [7:0]   request_row,
  output logic         request_mask,
  input  logic         grant,
  input  logic [127:0] bank_rdata [9],

  // partial write read taking a capture register that may hold a beat
  input  logic         pipe_read,
  input  logic [1:0]   pipe_read_pair,

  // egress pins
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [255:0] eg_data,
  output logic [31:0]  eg_strb,
  output logic         eg_hdr,
  output logic         eg_urgent,
  output logic [4:0]   eg_entry
);

  localparam logic [1:0] KIND_EMPTY = 2'd0;
  localparam logic [1:0] KIND_FULL = 2'd1;
  localparam logic [1:0] KIND_MASK = 2'd2;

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

  // block being read, its granule state turned so that bit 0 is the next granule
  logic         active_q;
  logic [31:0]  entry_onehot_q;
  logic [4:0]   entry_q;
  logic [4:0]   granule_q;
  logic [31:0]  row_valid_q;
  logic [31:0]  row_full_q;
  logic         row_clk;

  // beats read but not yet sent, oldest at head
  logic [1:0]   item_pair_q [4];
  logic [2:0]   item_row_q [4];
  logic [1:0]   item_kind_q [4];
  logic         item_last_q [4];
  logic [4:0]   item_entry_q [4];
  logic [3:0]   item_live_q;
  logic [3:0]   item_ready_q;
  logic [3:0]   item_lost_q;
  logic [3:0]   item_again_q;
  logic [1:0]   item_head_q;
  logic [1:0]   item_tail_q;
  logic [2:0]   item_count_q;

  // reads in flight, by the queue slot that they fill
  logic [2:0]   arrive_shift_q;
  logic [1:0]   arrive_slot_q [3];
  logic [2:0]   mask_shift_q;
  logic [1:0]   mask_pair_q [3];
  logic [31:0]  lane_q [4];
  logic [3:0]   lane_clk;

  // header of the block whose last beat was read
  logic [127:0] header_q;
  logic         header_pending_q;
  logic         header_clk;

  // output register, loaded only through its clock gate
  logic         out_valid_q;
  logic [255:0] out_data_q;
  logic [31:0]  out_strb_q;
  logic         out_hdr_q;
  logic [4:0]   out_entry_q;
  logic         out_clk;

  // block whose last beats or header have not yet reached the output register
  logic [31:0]  previous_onehot_q;
  logic         previous_live_q;
  logic         urgent_ahead;
  logic         previous_urgent;
  logic         urgent_if_kept;
  logic         urgent_if_sent;
  logic         urgent_waiting_q;

  logic         out_free;
  logic [3:0]   arriving;
  logic [3:0]   in_flight;
  logic [3:0]   lose;
  logic [3:0]   pair_owned;
  logic         head_arriving;
  logic         head_mask_arriving;
  logic         normal_request;
  logic         replay_request;
  logic         replay;
  logic         item_waiting;
  logic         beat_waiting;
  logic         send_item;
  logic [3:0]   live_pushed;
  logic [3:0]   live_sent;
  logic [3:0]   live_kept;
  logic [1:0]   head_sent;
  logic [2:0]   count_sent;
  logic [2:0]   count_kept;
  logic         pending_sent;
  logic         push;
  logic         last;
  logic         finishing;
  logic         can_start;
  logic         starting;
  logic         granule_valid;
  logic         granule_full;
  logic [1:0]   kind;
  logic [1:0]   head_pair;
  logic [255:0] head_data;
  logic [31:0]  head_strb;
  logic [255:0] out_next_data;
  logic [31:0]  out_next_strb;
  logic [31:0]  block_valid;
  logic [31:0]  block_full;
  logic [127:0] header;

  // Find the next beat from registered state: the header, else the oldest
  // item if its read data has arrived and is still in the capture register
  for (genvar i = 0; i < 4; i++) begin : g_slot
    assign arriving[i] = arrive_shift_q[2] & (arrive_slot_q[2] == 2'(i));
    assign in_flight[i] = |(arrive_shift_q & {arrive_slot_q[2] == 2'(i), arrive_slot_q[1] == 2'(i), arrive_slot_q[0] == 2'(i)});
    assign pair_owned[i] = |(item_live_q & {item_pair_q[3] == 2'(i), item_pair_q[2] == 2'(i), item_pair_q[1] == 2'(i), item_pair_q[0] == 2'(i)});
    assign lose[i] = pipe_read & item_live_q[i] & ~item_again_q[i] & (item_pair_q[i] == pipe_read_pair);
  end

  assign head_arriving = arriving[item_head_q];
  assign head_mask_arriving = head_arriving & mask_shift_q[2];
  assign item_waiting = ~header_pending_q & item_live_q[item_head_q] & ~item_lost_q[item_head_q]
                      & (item_ready_q[item_head_q] | head_arriving);
  assign beat_waiting = header_pending_q | item_waiting;

  // Load the output register when it is empty or its beat is taken.
  // eg_ready arrives late from the collector, so it reaches only the load
  // muxes of the output register and the last mux of the queue's head,
  // count and live flags, never a clock gate's enable: a gate is clocked
  // ahead of its registers and would leave the input too little of the
  // slice's share of the cycle.
  assign out_free = ~out_valid_q | eg_ready;
  assign send_item = out_free & item_waiting;

  // Read one granule a cycle while fewer than four beats wait. Four
  // consecutive granules sit in four bank pairs, so the read data stays
  // in the bank capture registers until it is sent.
  assign normal_request = active_q & (item_count_q < 3'd4);
  assign granule_valid = row_valid_q[0];
  assign granule_full = row_full_q[0];
  assign last = granule_q == 5'd31;

  // Read the head beat again once a partial write's read has taken its
  // capture register. Wait for an empty output register and no header, so
  // that the beat leaves as it arrives and no later read can take it again.
  assign replay_request = item_live_q[item_head_q] & item_lost_q[item_head_q] & ~in_flight[item_head_q]
                        & ~out_valid_q & ~header_pending_q;

  assign request = replay_request | normal_request;
  assign request_pair = replay_request ? item_pair_q[item_head_q] : granule_q[1:0];
  assign request_row = replay_request ? {item_entry_q[item_head_q], item_row_q[item_head_q]} : {entry_q, granule_q[4:2]};
  assign request_mask = ~replay_request & granule_valid & ~granule_full;
  assign replay = replay_request & grant;
  assign push = normal_request & ~replay_request & grant;
  assign finishing = push & last;

  always_comb begin
    if (!granule_valid) begin
      kind = KIND_EMPTY;
    end else if (!granule_full) begin
      kind = KIND_MASK;
    end else begin
      kind = KIND_FULL;
    end
  end

  // Start the next block as soon as the last granule is read
  assign can_start = select_valid & ~|(select_entry & busy_entries);
  assign starting = (~active_q | finishing) & can_start;
  assign start_valid = starting;
  assign start_entry = select_entry;
  assign read_entry = entry_onehot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (starting) begin
      active_q <= 1'b1;
    end else if (finishing) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      entry_onehot_q <= select_entry;
      entry_q <= encode(select_entry);
      granule_q <= 5'd0;
    end else if (push) begin
      granule_q <= granule_q + 5'd1;
    end
  end

  // Take the granule state when the block starts, and turn it by one
  // granule with each read. The entry takes no more writes by then.
  wcc_clock_gate u_row_gate (
    .clk(clk),
    .enable(starting | push),
    .test_enable(tst_scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (starting) begin
      row_valid_q <= select_granule_valid;
      row_full_q <= select_granule_full;
    end else begin
      row_valid_q <= {row_valid_q[0], row_valid_q[31:1]};
      row_full_q <= {row_full_q[0], row_full_q[31:1]};
    end
  end

  // Form the header while the last granule is read, when the row is one turn short of its first order
  assign block_valid = {row_valid_q[0], row_valid_q[31:1]};
  assign block_full = {row_full_q[0], row_full_q[31:1]};
  assign header = {block_valid & ~block_full, block_valid, 31'd0, &block_full, entry_reason, entry_block};

  wcc_clock_gate u_header_gate (
    .clk(clk),
    .enable(finishing),
    .test_enable(tst_scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_q <= header;
  end

  // Queue the beats in read order
  always_ff @(posedge clk) begin
    if (push) begin
      item_pair_q[item_tail_q] <= granule_q[1:0];
      item_row_q[item_tail_q] <= granule_q[4:2];
      item_kind_q[item_tail_q] <= kind;
      item_last_q[item_tail_q] <= last;
      item_entry_q[item_tail_q] <= entry_q;
    end
  end

  // Count the queue both ways, for a beat sent and for a beat kept
  assign live_pushed = push ? (4'd1 << item_tail_q) : 4'd0;
  assign live_kept = item_live_q | live_pushed;
  assign live_sent = (item_live_q & ~(item_waiting ? (4'd1 << item_head_q) : 4'd0)) | live_pushed;
  assign head_sent = item_head_q + 2'(item_waiting);
  assign count_kept = item_count_q + 3'(push);
  assign count_sent = item_count_q - 3'(item_waiting) + 3'(push);
  assign pending_sent = item_waiting & item_last_q[item_head_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_live_q <= 4'd0;
      item_head_q <= 2'd0;
      item_count_q <= 3'd0;
      header_pending_q <= 1'b0;
    end else if (out_free) begin
      item_live_q <= live_sent;
      item_head_q <= head_sent;
      item_count_q <= count_sent;
      header_pending_q <= pending_sent;
    end else begin
      item_live_q <= live_kept;
      item_count_q <= count_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_tail_q <= 2'd0;
      arrive_shift_q <= 3'd0;
      mask_shift_q <= 3'd0;
    end else begin
      item_tail_q <= item_tail_q + 2'(push);
      arrive_shift_q <= {arrive_shift_q[1:0], push | replay};
      mask_shift_q <= {mask_shift_q[1:0], push & request_mask};
    end
  end

  // Track each slot's read data: arrived, lost to a partial write's read,
  // or read again. A slot starts clean when a beat is pushed into it.
  always_ff @(posedge clk) begin
    arrive_slot_q[0] <= replay ? item_head_q : item_tail_q;
    arrive_slot_q[1] <= arrive_slot_q[0];
    arrive_slot_q[2] <= arrive_slot_q[1];
  end

  for (genvar i = 0; i < 4; i++) begin : g_track
    logic pushed;
    logic replayed;
    logic ready_q;
    logic lost_q;
    logic again_q;

    assign pushed = push & (item_tail_q == 2'(i));
    assign replayed = replay & (item_head_q == 2'(i));

    always_ff @(posedge clk) begin
      if (pushed) begin
        ready_q <= 1'b0;
        lost_q <= 1'b0;
        again_q <= 1'b0;
      end else if (lose[i]) begin
        ready_q <= 1'b0;
        lost_q <= 1'b1;
      end else if (replayed) begin
        ready_q <= 1'b0;
        lost_q <= 1'b0;
        again_q <= 1'b1;
      end else if (arriving[i]) begin
        ready_q <= 1'b1;
      end
    end

    assign item_ready_q[i] = ready_q;
    assign item_lost_q[i] = lost_q;
    assign item_again_q[i] = again_q;
  end

  // Catch the byte mask of a partial granule when its read arrives
  always_ff @(posedge clk) begin
    mask_pair_q[0] <= granule_q[1:0];
    mask_pair_q[1] <= mask_pair_q[0];
    mask_pair_q[2] <= mask_pair_q[1];
  end

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic [31:0] lane_reg_q;

    wcc_clock_gate u_lane_gate (
      .clk(clk),
      .enable(mask_shift_q[2] & (mask_pair_q[2] == 2'(i))),
      .test_enable(tst_scan_en),
      .gated_clk(lane_clk[i])
    );

    always_ff @(posedge lane_clk[i]) begin
      lane_reg_q <= bank_rdata[8][32 * i +: 32];
    end

    assign lane_q[i] = lane_reg_q;
  end

  // Build the beat at the head of the queue
  assign head_pair = item_pair_q[item_head_q];

  always_comb begin
    case (head_pair)
      2'd0: head_data = {bank_rdata[1], bank_rdata[0]};
      2'd1: head_data = {bank_rdata[3], bank_rdata[2]};
      2'd2: head_data = {bank_rdata[5], bank_rdata[4]};
      default: head_data = {bank_rdata[7], bank_rdata[6]};
    endcase
    case (item_kind_q[item_head_q])
      KIND_FULL: head_strb = '1;
      KIND_MASK: head_strb = head_mask_arriving ? bank_rdata[8][32 * head_pair +: 32] : lane_q[head_pair];
      default: head_strb = 32'd0;
    endcase
  end

  // Load the output register
  // The gate opens whenever a beat waits, from internal state alone, and
  // eg_ready then picks between the new beat and the held one.
  wcc_clock_gate u_out_gate (
    .clk(clk),
    .enable(beat_waiting),
    .test_enable(tst_scan_en),
    .gated_clk(out_clk)
  );

  // Choose the beat by registered state alone; a header keeps the entry and
  // priority of its last data beat. The next beat is a wire of its own, which
  // synthesis keeps (flow/wcc_slice/keep_bank_registers.tcl), so that eg_ready
  // reaches only the last mux in front of each output register: in slice run
  // 14, synthesis had merged it into the bank data select, and the path from
  // eg_ready ran 120 um south to that select and back (-64.3 ps at SS).
  assign out_next_data = header_pending_q ? {128'd0, header_q} : head_data;
  assign out_next_strb = header_pending_q ? HDR_STRB : head_strb;

  always_ff @(posedge out_clk) begin
    if (out_free) begin
      out_hdr_q <= header_pending_q;
      out_data_q <= out_next_data;
      out_strb_q <= out_next_strb;
      if (!header_pending_q) begin
        out_entry_q <= item_entry_q[item_head_q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= (~out_free | beat_waiting) & ~tst_mbist_mode;
    end
  end

  assign eg_valid = out_valid_q;
  assign eg_data = out_data_q;
  assign eg_strb = out_strb_q;
  assign eg_hdr = out_hdr_q;
  assign eg_urgent = urgent_waiting_q;
  assign eg_entry = out_entry_q;

  // Keep the block that finished reading until its header is loaded
  // Beats of at most two blocks wait in the slice, because the queue holds four beats of a block of 32.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_live_q <= 1'b0;
    end else begin
      previous_live_q <= finishing | (previous_live_q & ~(out_free & header_pending_q));
    end
    if (finishing) begin
      previous_onehot_q <= entry_onehot_q;
    end
  end

  // Flag a block with snoop priority at or behind the beat on the pins
  // A header counts with the block after it, so the flag is low with the last header of the last such block on
  // the pins, and the collector can leave this slice at that header. The flag is formed for both outcomes of
  // eg_ready, as wires that synthesis keeps, so that the late eg_ready meets only the last mux.
  assign urgent_ahead = |(urgent_entries & (waiting_entries | ({32{active_q}} & entry_onehot_q)));
  assign previous_urgent = previous_live_q & |(urgent_entries & previous_onehot_q);
  assign urgent_if_kept = urgent_ahead | previous_urgent;
  assign urgent_if_sent = urgent_ahead | (previous_urgent & ~header_pending_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      urgent_waiting_q <= 1'b0;
    end else begin
      urgent_waiting_q <= out_free ? urgent_if_sent : urgent_if_kept;
    end
  end

  // Arm the checks after reset
  logic checks_armed;

  wcc_check_arm u_check_arm (
    .clk(clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  // Hazard checks: an egress read never lands on a capture register whose
  // beat waits, and a beat read again leaves as it arrives
  always_ff @(posedge clk) begin
    if (rst_n & checks_armed) begin
      assert (!(push && item_count_q > 3'd3));
      assert (!(push && pair_owned[request_pair]));
      assert (!(send_item && !item_live_q[item_head_q]));
      assert (!(head_arriving && item_again_q[item_head_q] && !item_lost_q[item_head_q] && !send_item));
    end
  end

endmodule
