// Basswood-WCC top-level testbench

module wcc_tb #(
  parameter int NUM_SLICES = 6
);
  import wcc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_SCAN = SLICE_CHAINS * NUM_SLICES + TOP_CHAINS;

  // Interface timing
  localparam int SNOOP_LATENCY = 7;
  localparam int SNOOP_LATENCY_LIMIT = 8;
  localparam int QUIET_EDGE = 3;
  localparam int SLICE_RESET_EDGES = 4;
  localparam int RESET_CYCLES = 8;

  // Test limits
  localparam int MBIST_BITS = 9 * NUM_SLICES;
  localparam int MBIST_LIMIT = 30000;
  localparam int MARCH_CYCLES = 10 * 256;
  localparam int BLOCK_BEATS = 33;
  localparam int IDLE_SLACK = 60;

  // Liveness limit only. Blocks with snoop priority take turns among themselves, so a hit block can wait for every
  // entry of the cache when all have been snooped. The snoop_order run bounds the other blocks that overtake one.
  localparam int HIT_LEAVE_LIMIT = 32 * NUM_SLICES * BLOCK_BEATS + 1000;
  localparam int MAX_ERRORS = 10;
  localparam int COMBINE_WAIT = 300;

  // Review finding 7: the widest raster that combines depends on the slice count
  localparam int RASTER_WIDTH = NUM_SLICES == 8 ? 3840 : NUM_SLICES == 7 ? 3584 : 3072;
  localparam int TILES_PER_ROW = RASTER_WIDTH / 16;

  localparam logic [31:0] ALL_BYTES = '1;
  localparam logic [3:0] ALL_REASONS = 4'b1111;

  // Every loop carries unroll_disable. Unrolled, the scoreboard's nested byte loops make the generated C++ too
  // large to compile in reasonable time.

  // Write transfer as accepted at a port
  typedef struct {
    int unsigned  seq;
    bit           port;
    logic [34:0]  gaddr;
    logic [255:0] data;
    logic [31:0]  strb;
    longint       cycle;
  } write_t;

  // Write waiting in a port driver
  typedef struct {
    logic [34:0]  gaddr;
    logic [255:0] data;
    logic [31:0]  strb;
    int           gap;
  } request_t;

  // Snoop waiting in the snoop driver
  typedef struct {
    logic [29:0] block;
    bit          exact;
    int          tag;
    int          gap;
  } snoop_request_t;

  // Snoop accepted and not yet answered
  typedef struct {
    logic [29:0] block;
    longint      cycle;
    int unsigned prior [2];
    bit          exact;
    int          tag;
  } snoop_t;

  typedef struct {
    bit     hit;
    int     latency;
    longint cycle;
  } snoop_result_t;

  // Block delivered at the egress port
  typedef struct {
    logic [29:0] block;
    logic [1:0]  reason;
    bit          complete;
    logic [31:0] valid;
    logic [31:0] partial;
    longint      first_cycle;
    longint      header_cycle;
    int          taken [2];
    bit          snoop_priority;
  } copy_t;

  // Block that a snoop hit and that has to leave
  typedef struct {
    logic [29:0] block;
    int unsigned prior [2];
    longint      cycle;
    int          ready_cycles;
    int          tag;
    int          from;
  } watch_t;

  // Other blocks that left between a hit and the hit block, and those of them without snoop priority
  typedef struct {
    int ahead;
    int plain;
  } overtaken_t;

  // Expected memory contents of one granule; either marks bytes that both ports wrote
  typedef struct {
    logic [255:0] data;
    logic [255:0] other;
    logic [31:0]  mask;
    logic [31:0]  either;
    logic [31:0]  owner;
  } expect_t;

  // Downstream memory contents of one granule
  typedef struct {
    logic [255:0] data;
    logic [31:0]  mask;
  } memory_t;

  // Writes of one block that have not left yet
  class block_state;
    write_t      pending [2][$];
    int unsigned accepted [2];
    int unsigned consumed [2];
    longint      last_write;
    longint      last_header;
    longint      last_snoop;
    int          copies;

    function new();
      accepted[0] = 0;
      accepted[1] = 0;
      consumed[0] = 0;
      consumed[1] = 0;
      last_write = -1;
      last_header = -1000000;
      last_snoop = -1000000;
      copies = 0;
    endfunction
  endclass

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 1.0;

  // Dut ports
  logic               wr_valid [2];
  logic               wr_ready [2];
  logic [39:5]        wr_addr [2];
  logic [255:0]       wr_data [2];
  logic [31:0]        wr_strb [2];
  logic               eg_valid;
  logic               eg_ready;
  logic [255:0]       eg_data;
  logic [31:0]        eg_strb;
  logic               eg_hdr;
  logic               sn_req_valid;
  logic               sn_req_ready;
  logic [39:10]       sn_req_addr;
  logic               sn_rsp_valid;
  logic               sn_rsp_hit;
  logic               tst_scan_mode;
  logic               tst_scan_en;
  logic [NUM_SCAN-1:0] tst_scan_in;
  logic [NUM_SCAN-1:0] tst_scan_out;
  logic               tst_mbist_mode;
  logic               tst_mbist_start;
  logic               tst_mbist_done;
  logic               tst_mbist_pass;
  logic               tst_mbist_shift;
  logic               tst_mbist_so;

  // A synthesized top has no parameters, so the slice count is passed down only in a build that asks for it
`ifdef PASS_NUM_SLICES
  wcc_top #(.NUM_SLICES(NUM_SLICES)) dut (
`else
  wcc_top dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .wr0_valid(wr_valid[0]),
    .wr0_ready(wr_ready[0]),
    .wr0_addr(wr_addr[0]),
    .wr0_data(wr_data[0]),
    .wr0_strb(wr_strb[0]),
    .wr1_valid(wr_valid[1]),
    .wr1_ready(wr_ready[1]),
    .wr1_addr(wr_addr[1]),
    .wr1_data(wr_data[1]),
    .wr1_strb(wr_strb[1]),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_strb(eg_strb),
    .eg_hdr(eg_hdr),
    .sn_req_valid(sn_req_valid),
    .sn_req_ready(sn_req_ready),
    .sn_req_addr(sn_req_addr),
    .sn_rsp_valid(sn_rsp_valid),
    .sn_rsp_hit(sn_rsp_hit),
    .tst_scan_mode(tst_scan_mode),
    .tst_scan_en(tst_scan_en),
    .tst_scan_in(tst_scan_in),
    .tst_scan_out(tst_scan_out),
    .tst_mbist_mode(tst_mbist_mode),
    .tst_mbist_start(tst_mbist_start),
    .tst_mbist_done(tst_mbist_done),
    .tst_mbist_pass(tst_mbist_pass),
    .tst_mbist_shift(tst_mbist_shift),
    .tst_mbist_so(tst_mbist_so)
  );

  // Run state
  string  test_name = "workload";
  int     seed = 1;
  longint cycle = 0;
  int     errors = 0;
  bit     finished = 1'b0;
  bit     test_go = 1'b0;
  int unsigned random_state = 32'h1234_5678;

  // Reset tracking
  int     reset_low = 0;
  longint reset_edge = 0;
  longint release_edge = -1;
  bit     armed = 1'b0;
  int     ready_rise [3];
  int     ready_delay = -1;
  int     resets_seen = 0;

  // MBIST observation
  bit     mbist_start_before = 1'b0;
  longint mbist_start_edge = -1;
  longint mbist_fall_edge = -1;
  longint mbist_done_edge = -1;
  bit     mbist_bits [$];

  // Drivers
  request_t       write_queue [2][$];
  int             gap_left [2];
  bit             gap_loaded [2];
  int             valid_percent [2];
  snoop_request_t snoop_queue [$];
  int             snoop_gap_left = 0;
  bit             snoop_gap_loaded = 1'b0;
  int             snoop_percent = 100;
  int             eg_ready_percent = 100;
  bit             eg_force_low = 1'b0;
  int             eg_hold_after = 0;
  int unsigned    pattern_tag = 1;
  int             snoop_tag = 1;
  bit             withdraw_writes = 1'b0;

  // Scoreboard
  block_state    blocks [logic [29:0]];
  expect_t       expected [logic [34:0]];
  memory_t       memory [logic [34:0]];
  snoop_t        snoops [$];
  snoop_result_t results [int];
  copy_t         copies [$];
  watch_t        watches [$];
  overtaken_t    overtaken [int];
  logic [255:0]  beat_data [32];
  logic [31:0]   beat_strb [32];
  int            beat_count = 0;
  longint        beat_first = 0;
  longint        eg_last_valid = 0;
  bit            eg_waiting = 1'b0;
  logic [255:0]  eg_held_data;
  logic [31:0]   eg_held_strb;
  logic          eg_held_hdr;
  int unsigned   write_seq = 0;
  int            pending_total = 0;
  bit            allow_overlap = 1'b0;
  logic [3:0]    allowed_reasons = ALL_REASONS;

  // Configuration as written on port 0
  bit         cfg_enable = 1'b1;
  logic [3:0] cfg_idle = 4'd0;
  int         flush_count = 0;

  // Writes accepted per port since the last clear
  int     accept_count [2];
  longint accept_first [2];
  longint accept_last [2];

  // Counters for the summary
  int writes_total = 0;
  int reason_count [4];
  int snoop_hits = 0;
  int snoop_misses = 0;
  int most_plain_ahead = 0;

  // ---------------------------------------------------------------------------------------------
  // Reporting

  task automatic note(string text);
    $display("[%0d] %s", cycle, text);
  endtask

  task automatic finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors in %s)", errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic fail(string text);
    if (finished) begin
      return;
    end
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      finish_bench();
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Random numbers, data and addresses

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return limit <= 1 ? 0 : int'(next_random() % limit);
  endfunction

  function automatic bit chance(int percent);
    if (percent >= 100) begin
      return 1'b1;
    end
    if (percent <= 0) begin
      return 1'b0;
    end
    return below(100) < percent;
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x ^= x >> 16;
    x *= 32'h7feb_352d;
    x ^= x >> 15;
    x *= 32'h846c_a68b;
    x ^= x >> 16;
    return x;
  endfunction

  function automatic logic [255:0] pattern(int unsigned tag);
    logic [255:0] data;
    /* verilator unroll_disable */
    for (int word = 0; word < 8; word++) begin
      data[32*word +: 32] = mix32(tag * 8 + word + 32'h9e37_79b9);
    end
    return data;
  endfunction

  function automatic logic [255:0] byte_bits(logic [31:0] mask);
    logic [255:0] bits;
    /* verilator unroll_disable */
    for (int i = 0; i < 32; i++) begin
      bits[8*i +: 8] = {8{mask[i]}};
    end
    return bits;
  endfunction

  // Byte strobe that is neither empty nor full
  function automatic logic [31:0] partial_strb();
    logic [31:0] strb;
    int first;
    int length;
    if (chance(50)) begin
      first = below(32);
      length = 1 + below(8);
      strb = '0;
      /* verilator unroll_disable */
      for (int i = first; i < first + length && i < 32; i++) begin
        strb[i] = 1'b1;
      end
    end else begin
      strb = next_random() & next_random();
    end
    if (strb == '0) begin
      strb = 32'h1 << below(32);
    end
    if (strb == ALL_BYTES) begin
      strb[below(32)] = 1'b0;
    end
    return strb;
  endfunction

  // Slice hash of a block address
  function automatic int slice_of(logic [29:0] block);
    logic [2:0] folded;
    if (NUM_SLICES == 8) begin
      folded = '0;
      /* verilator unroll_disable */
      for (int i = 0; i < 10; i++) begin
        folded ^= block[3*i +: 3];
      end
      return int'(folded);
    end
    return int'(block % NUM_SLICES);
  endfunction

  // Blocks of one slice, counted upwards from a start address
  function automatic void blocks_of_slice(int slice, logic [29:0] start, int count, ref logic [29:0] list [$]);
    logic [29:0] block;
    block = start;
    list.delete();
    while (list.size() < count) begin
      if (slice_of(block) == slice) begin
        list.push_back(block);
      end
      block++;
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Scoreboard: writes

  function automatic block_state state_of(logic [29:0] block);
    if (!blocks.exists(block)) begin
      blocks[block] = new();
    end
    return blocks[block];
  endfunction

  task automatic take_config(logic [4:0] granule, logic [255:0] data, logic [31:0] strb);
    int index;
    /* verilator unroll_disable */
    for (int dword = 0; dword < 8; dword++) begin
      if (strb[4*dword +: 4] == 4'hf) begin
        index = int'(granule) * 8 + dword;
        if (index == REG_CTRL) begin
          cfg_enable = data[32*dword];
          if (data[32*dword + 1]) begin
            flush_count++;
          end
        end else if (index == REG_IDLE_LIMIT) begin
          cfg_idle = data[32*dword +: 4];
        end
      end
    end
  endtask

  task automatic record_expected(write_t write, block_state state);
    expect_t entry;
    bit clash;
    if (expected.exists(write.gaddr)) begin
      entry = expected[write.gaddr];
    end else begin
      entry = '{default: '0};
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 32; i++) begin
      if (write.strb[i]) begin
        clash = 1'b0;
        if (entry.mask[i] && entry.owner[i] != write.port) begin
          /* verilator unroll_disable */
          for (int j = 0; j < state.pending[!write.port].size(); j++) begin
            if (state.pending[!write.port][j].gaddr == write.gaddr && state.pending[!write.port][j].strb[i]) begin
              clash = 1'b1;
            end
          end
        end
        if (clash && !allow_overlap) begin
          fail($sformatf("bench: both ports wrote byte %0d of granule %h while both writes were in the cache", i, write.gaddr));
        end
        entry.either[i] = clash;
        if (clash) begin
          entry.other[8*i +: 8] = entry.data[8*i +: 8];
        end
        entry.data[8*i +: 8] = write.data[8*i +: 8];
        entry.mask[i] = 1'b1;
        entry.owner[i] = write.port;
      end
    end
    expected[write.gaddr] = entry;
  endtask

  task automatic take_write(int port);
    write_t write;
    block_state state;
    if (port == 0 && wr_addr[0][39:10] == CONFIG_BLOCK) begin
      take_config(wr_addr[0][9:5], wr_data[0], wr_strb[0]);
      return;
    end
    write.seq = write_seq++;
    write.port = port[0];
    write.gaddr = wr_addr[port];
    write.data = wr_data[port];
    write.strb = wr_strb[port];
    write.cycle = cycle;
    state = state_of(wr_addr[port][39:10]);
    record_expected(write, state);
    state.pending[port].push_back(write);
    state.accepted[port]++;
    state.last_write = cycle;
    pending_total++;
    writes_total++;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Scoreboard: egress blocks

  // Bytes that the first k writes of one port leave in each granule
  function automatic void prefix_image(block_state state, int port, int count, ref logic [31:0] covered [32],
                                       ref logic [255:0] value [32]);
    logic [4:0] g;
    logic [255:0] bits;
    /* verilator unroll_disable */
    for (int i = 0; i < 32; i++) begin
      covered[i] = '0;
      value[i] = '0;
    end
    /* verilator unroll_disable */
    for (int k = 0; k < count; k++) begin
      g = state.pending[port][k].gaddr[4:0];
      bits = byte_bits(state.pending[port][k].strb);
      value[g] = (value[g] & ~bits) | (state.pending[port][k].data & bits);
      covered[g] |= state.pending[port][k].strb;
    end
  endfunction

  // Whether the first k0 writes of port 0 and k1 of port 1 give exactly the beats seen
  function automatic bit prefixes_match(block_state state, int k0, int k1);
    logic [31:0] cover0 [32];
    logic [31:0] cover1 [32];
    logic [255:0] value0 [32];
    logic [255:0] value1 [32];
    logic [31:0] both;
    prefix_image(state, 0, k0, cover0, value0);
    prefix_image(state, 1, k1, cover1, value1);
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      if (beat_strb[g] != (cover0[g] | cover1[g])) begin
        return 1'b0;
      end
      both = cover0[g] & cover1[g];
      if (((beat_data[g] ^ value0[g]) & byte_bits(cover0[g] & ~both)) != '0) begin
        return 1'b0;
      end
      if (((beat_data[g] ^ value1[g]) & byte_bits(cover1[g] & ~both)) != '0) begin
        return 1'b0;
      end
      /* verilator unroll_disable */
      for (int i = 0; i < 32; i++) begin
        if (both[i] && beat_data[g][8*i +: 8] != value0[g][8*i +: 8] && beat_data[g][8*i +: 8] != value1[g][8*i +: 8]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // Prefix lengths of a port that agree with the beats on the bytes that only this port wrote, longest first
  function automatic void port_candidates(block_state state, int port, ref int found [$]);
    logic [31:0] touched [2][32];
    logic [31:0] covered [32];
    logic [255:0] value [32];
    logic [31:0] own;
    logic [4:0] g;
    logic [255:0] bits;
    bit agree;
    found.delete();
    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 32; i++) begin
        touched[p][i] = '0;
      end
      /* verilator unroll_disable */
      for (int k = 0; k < state.pending[p].size(); k++) begin
        touched[p][state.pending[p][k].gaddr[4:0]] |= state.pending[p][k].strb;
      end
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 32; i++) begin
      covered[i] = '0;
      value[i] = '0;
    end
    /* verilator unroll_disable */
    for (int k = 0; k <= state.pending[port].size(); k++) begin
      if (k > 0) begin
        g = state.pending[port][k-1].gaddr[4:0];
        bits = byte_bits(state.pending[port][k-1].strb);
        value[g] = (value[g] & ~bits) | (state.pending[port][k-1].data & bits);
        covered[g] |= state.pending[port][k-1].strb;
      end
      agree = 1'b1;
      /* verilator unroll_disable */
      for (int i = 0; i < 32 && agree; i++) begin
        own = touched[port][i] & ~touched[!port][i];
        if ((beat_strb[i] & own) != (covered[i] & own)) begin
          agree = 1'b0;
        end else if (((beat_data[i] ^ value[i]) & byte_bits(covered[i] & own)) != '0) begin
          agree = 1'b0;
        end
      end
      if (agree) begin
        found.push_front(k);
      end
    end
  endfunction

  // First difference between the beats and all pending writes, for the report
  function automatic string first_difference(block_state state);
    logic [31:0] cover0 [32];
    logic [31:0] cover1 [32];
    logic [255:0] value0 [32];
    logic [255:0] value1 [32];
    logic [31:0] covered;
    logic [255:0] value;
    prefix_image(state, 0, state.pending[0].size(), cover0, value0);
    prefix_image(state, 1, state.pending[1].size(), cover1, value1);
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      covered = cover0[g] | cover1[g];
      value = (value0[g] & byte_bits(cover0[g])) | (value1[g] & byte_bits(cover1[g] & ~cover0[g]));
      if (beat_strb[g] & ~covered) begin
        return $sformatf("granule %0d has strb %h but the bytes %h were never written to it", g, beat_strb[g],
                         beat_strb[g] & ~covered);
      end
      /* verilator unroll_disable */
      for (int i = 0; i < 32; i++) begin
        if (beat_strb[g][i] && beat_data[g][8*i +: 8] != value[8*i +: 8]) begin
          return $sformatf("granule %0d byte %0d is %h, the last write gave %h", g, i, beat_data[g][8*i +: 8],
                           value[8*i +: 8]);
        end
      end
      if (beat_strb[g] != covered) begin
        return $sformatf("granule %0d has strb %h, all pending writes give %h (a write missing from this copy is only an error if no later copy brings it)",
                         g, beat_strb[g], covered);
      end
    end
    return "no single cut of the pending writes of each port gives these beats";
  endfunction

  task automatic take_block(logic [255:0] header);
    logic [29:0] block;
    logic [1:0] reason;
    bit complete;
    logic [31:0] valid;
    logic [31:0] partial;
    block_state state;
    int take [2];
    int found0 [$];
    int found1 [$];
    bit matched;
    bit full_write;
    copy_t copy;
    memory_t image;
    logic [255:0] bits;
    string name;

    block = header[HDR_BLOCK_LSB +: 30];
    reason = header[HDR_REASON_LSB +: 2];
    complete = header[HDR_COMPLETE];
    valid = header[HDR_VALID_LSB +: 32];
    partial = header[HDR_PARTIAL_LSB +: 32];
    name = $sformatf("egress block %h (header at cycle %0d)", block, cycle);

    // Header beat format
    if (header[255:128] != '0) begin
      fail($sformatf("%s: header beat data[255:128] is %h, not zero", name, header[255:128]));
    end
    if (header[63:33] != '0) begin
      fail($sformatf("%s: header bits 63:33 are %h, not zero", name, header[63:33]));
    end

    // Bitmaps against the strobes of the data beats
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      if (valid[g] != (beat_strb[g] != '0)) begin
        fail($sformatf("%s: valid bit of granule %0d is %0d but its beat has strb %h", name, g, valid[g], beat_strb[g]));
      end
      if (beat_strb[g] == '0 && partial[g]) begin
        fail($sformatf("%s: granule %0d is marked partial with no byte", name, g));
      end
      if (beat_strb[g] != '0 && beat_strb[g] != ALL_BYTES && !partial[g]) begin
        fail($sformatf("%s: granule %0d has strb %h but is marked full", name, g, beat_strb[g]));
      end
    end
    if (complete != (valid == ALL_BYTES && partial == '0)) begin
      fail($sformatf("%s: complete bit %0d with valid %h and partial %h", name, complete, valid, partial));
    end

    // Reason
    if (reason == REASON_FILLED && !complete) begin
      fail($sformatf("%s: reason filled but the block is not complete", name));
    end
    if (!allowed_reasons[reason]) begin
      fail($sformatf("%s: reason %0d is not expected here (allowed %b: bit 0 filled, 1 evicted, 2 snooped, 3 flushed)",
                     name, reason, allowed_reasons));
    end
    if (reason == REASON_FLUSHED && flush_count == 0) begin
      fail($sformatf("%s: reason flushed but no flush has been written", name));
    end

    if (!blocks.exists(block)) begin
      fail($sformatf("%s: no write to this block was accepted", name));
      return;
    end
    state = blocks[block];
    if (reason == REASON_SNOOPED && state.last_snoop < 0) begin
      fail($sformatf("%s: reason snooped but the block was never snooped", name));
    end

    // Writes that this copy holds: a leading run of each port's pending writes
    matched = 1'b0;
    port_candidates(state, 0, found0);
    port_candidates(state, 1, found1);
    /* verilator unroll_disable */
    for (int i = 0; i < found0.size() && !matched; i++) begin
      /* verilator unroll_disable */
      for (int j = 0; j < found1.size() && !matched; j++) begin
        if (found0[i] + found1[j] > 0 && prefixes_match(state, found0[i], found1[j])) begin
          take[0] = found0[i];
          take[1] = found1[j];
          matched = 1'b1;
        end
      end
    end
    if (!matched) begin
      fail($sformatf("%s: beats do not match the writes accepted for it: %s (pending: %0d on port 0, %0d on port 1)",
                     name, first_difference(state), state.pending[0].size(), state.pending[1].size()));
      return;
    end

    // A granule is full once a full write reached it, even if partial writes follow; partial writes alone leave it partial
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      if (beat_strb[g] != '0) begin
        full_write = 1'b0;
        /* verilator unroll_disable */
        for (int p = 0; p < 2; p++) begin
          /* verilator unroll_disable */
          for (int k = 0; k < take[p]; k++) begin
            if (state.pending[p][k].gaddr[4:0] == g && state.pending[p][k].strb == ALL_BYTES) begin
              full_write = 1'b1;
            end
          end
        end
        if (partial[g] == full_write) begin
          fail($sformatf("%s: granule %0d is marked %s, but %s", name, g, partial[g] ? "partial" : "full",
                         full_write ? "a full write reached it" : "only partial writes reached it"));
        end
      end
    end

    // Consume the writes and update the memory image
    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < take[p]; k++) begin
        void'(state.pending[p].pop_front());
      end
      state.consumed[p] += take[p];
      pending_total -= take[p];
    end
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      if (beat_strb[g] != '0) begin
        if (memory.exists({block, 5'(g)})) begin
          image = memory[{block, 5'(g)}];
        end else begin
          image = '{default: '0};
        end
        bits = byte_bits(beat_strb[g]);
        image.data = (image.data & ~bits) | (beat_data[g] & bits);
        image.mask |= beat_strb[g];
        memory[{block, 5'(g)}] = image;
      end
    end

    state.last_header = cycle;
    state.copies++;
    reason_count[reason]++;
    copy.block = block;
    copy.reason = reason;
    copy.complete = complete;
    copy.valid = valid;
    copy.partial = partial;
    copy.first_cycle = beat_first;
    copy.header_cycle = cycle;
    copy.taken[0] = take[0];
    copy.taken[1] = take[1];
    copy.snoop_priority = reason == REASON_SNOOPED;
    /* verilator unroll_disable */
    for (int i = 0; i < watches.size(); i++) begin
      if (watches[i].block == block) begin
        copy.snoop_priority = 1'b1;
      end
    end
    copies.push_back(copy);

    // Snooped blocks that have now left
    /* verilator unroll_disable */
    for (int i = watches.size() - 1; i >= 0; i--) begin
      if (watches[i].block == block && state.consumed[0] >= watches[i].prior[0] && state.consumed[1] >= watches[i].prior[1]) begin
        count_overtaken(watches[i]);
        watches.delete(i);
      end
    end
  endtask

  // Count the other blocks whose headers left after the hit and before the hit block's own, which is the last copy
  function automatic void count_overtaken(watch_t watch);
    overtaken_t count;
    count.ahead = 0;
    count.plain = 0;
    /* verilator unroll_disable */
    for (int i = watch.from; i < copies.size() - 1; i++) begin
      if (copies[i].block != watch.block) begin
        count.ahead++;
        if (!copies[i].snoop_priority) begin
          count.plain++;
        end
      end
    end
    overtaken[watch.tag] = count;
    if (count.plain > most_plain_ahead) begin
      most_plain_ahead = count.plain;
    end
  endfunction

  task automatic take_egress();
    // Valid and payload hold while the receiver is not ready
    if (eg_waiting && reset_low == 0) begin
      if (!eg_valid) begin
        fail("eg_valid fell before the beat was accepted");
      end else if (eg_data != eg_held_data || eg_strb != eg_held_strb || eg_hdr != eg_held_hdr) begin
        fail("egress beat changed while eg_valid was high and eg_ready low");
      end
    end
    eg_waiting = eg_valid && !eg_ready && reset_low == 0;
    eg_held_data = eg_data;
    eg_held_strb = eg_strb;
    eg_held_hdr = eg_hdr;
    if (eg_valid) begin
      eg_last_valid = cycle;
    end

    if (eg_valid && eg_ready) begin
      if (!eg_hdr) begin
        if (beat_count >= 32) begin
          fail($sformatf("egress: data beat %0d of one block without a header", beat_count + 1));
        end else begin
          if (beat_count == 0) begin
            beat_first = cycle;
          end
          beat_data[beat_count] = eg_data;
          beat_strb[beat_count] = eg_strb;
        end
        beat_count++;
        if (eg_hold_after != 0 && beat_count == eg_hold_after) begin
          eg_force_low = 1'b1;
          eg_hold_after = 0;
        end
      end else begin
        if (eg_strb != HDR_STRB) begin
          fail($sformatf("egress: header beat strb is %h, not %h", eg_strb, HDR_STRB));
        end
        if (beat_count != 32) begin
          fail($sformatf("egress: header of block %h after %0d data beats, not 32", eg_data[29:0], beat_count));
        end else begin
          take_block(eg_data);
        end
        beat_count = 0;
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Scoreboard: snoops

  task automatic take_snoop();
    snoop_t snoop;
    block_state state;
    snoop.block = sn_req_addr;
    snoop.cycle = cycle;
    snoop.exact = snoop_queue.size() != 0 ? snoop_queue[0].exact : 1'b0;
    snoop.tag = snoop_queue.size() != 0 ? snoop_queue[0].tag : 0;
    state = state_of(sn_req_addr);
    snoop.prior[0] = state.accepted[0];
    snoop.prior[1] = state.accepted[1];
    state.last_snoop = cycle;
    snoops.push_back(snoop);
  endtask

  task automatic take_response();
    snoop_t snoop;
    block_state state;
    snoop_result_t result;
    watch_t watch;
    int latency;
    if (snoops.size() == 0) begin
      fail("snoop response with no request waiting for one");
      return;
    end
    snoop = snoops.pop_front();
    latency = int'(cycle - snoop.cycle - 1);
    state = state_of(snoop.block);
    if (snoop.exact && latency != SNOOP_LATENCY) begin
      fail($sformatf("snoop of block %h accepted at cycle %0d answered after %0d cycles, expected %0d and at most %0d (no write to the block in flight)",
                     snoop.block, snoop.cycle, latency, SNOOP_LATENCY, SNOOP_LATENCY_LIMIT));
    end
    if (!sn_rsp_hit) begin
      snoop_misses++;
      /* verilator unroll_disable */
      for (int p = 0; p < 2; p++) begin
        if (state.consumed[p] < snoop.prior[p]) begin
          fail($sformatf("snoop of block %h accepted at cycle %0d answered miss, but the write to granule %0d accepted on port %0d at cycle %0d has not left the egress port",
                         snoop.block, snoop.cycle, state.pending[p][0].gaddr[4:0], p, state.pending[p][0].cycle));
        end
      end
    end else begin
      snoop_hits++;
      if (state.pending[0].size() + state.pending[1].size() == 0 && state.last_header < snoop.cycle - 24) begin
        fail($sformatf("snoop of block %h accepted at cycle %0d hit, but nothing of the block is in the cache or leaving",
                       snoop.block, snoop.cycle));
      end
      if (state.consumed[0] < snoop.prior[0] || state.consumed[1] < snoop.prior[1]) begin
        watch.block = snoop.block;
        watch.prior[0] = snoop.prior[0];
        watch.prior[1] = snoop.prior[1];
        watch.cycle = cycle;
        watch.ready_cycles = 0;
        watch.tag = snoop.tag;
        watch.from = copies.size();
        watches.push_back(watch);
      end
    end
    result.hit = sn_rsp_hit;
    result.latency = latency;
    result.cycle = cycle;
    results[snoop.tag] = result;
  endtask

  task automatic age_watches();
    /* verilator unroll_disable */
    for (int i = watches.size() - 1; i >= 0; i--) begin
      if (eg_ready) begin
        watches[i].ready_cycles++;
      end
      if (watches[i].ready_cycles > HIT_LEAVE_LIMIT) begin
        fail($sformatf("block %h hit by a snoop at cycle %0d has not left after %0d cycles of eg_ready",
                       watches[i].block, watches[i].cycle, HIT_LEAVE_LIMIT));
        watches.delete(i);
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Reset and quiet outputs

  // Drop what the reset discards: pending writes, a block cut short, snoops in flight
  task automatic reset_model();
    memory_t image;
    foreach (blocks[block]) begin
      /* verilator unroll_disable */
      for (int p = 0; p < 2; p++) begin
        /* verilator unroll_disable */
        for (int k = 0; k < blocks[block].pending[p].size(); k++) begin
          write_t write;
          write = blocks[block].pending[p][k];
          if (expected.exists(write.gaddr)) begin
            /* verilator unroll_disable */
            for (int i = 0; i < 32; i++) begin
              if (write.strb[i]) begin
                image = memory.exists(write.gaddr) ? memory[write.gaddr] : '{default: '0};
                if (image.mask[i]) begin
                  expected[write.gaddr].data[8*i +: 8] = image.data[8*i +: 8];
                end else begin
                  expected[write.gaddr].mask[i] = 1'b0;
                end
                expected[write.gaddr].either[i] = 1'b0;
              end
            end
          end
        end
      end
    end
    blocks.delete();
    pending_total = 0;
    snoops.delete();
    watches.delete();
    beat_count = 0;
    eg_waiting = 1'b0;
    cfg_enable = 1'b1;
    cfg_idle = 4'd0;
    flush_count = 0;
  endtask

  task automatic watch_outputs();
    int delay;
    if (reset_low > QUIET_EDGE) begin
      if (wr_ready[0] || wr_ready[1] || sn_req_ready || eg_valid || sn_rsp_valid || tst_mbist_done) begin
        fail($sformatf("reset held %0d cycles: wr0_ready %0d wr1_ready %0d sn_req_ready %0d eg_valid %0d sn_rsp_valid %0d tst_mbist_done %0d, all must be low",
                       reset_low, wr_ready[0], wr_ready[1], sn_req_ready, eg_valid, sn_rsp_valid, tst_mbist_done));
      end
    end

    if (tst_mbist_mode && reset_low == 0) begin
      if (wr_ready[0] || wr_ready[1] || sn_req_ready || eg_valid || sn_rsp_valid) begin
        fail("MBIST mode: a functional ready, eg_valid or sn_rsp_valid is high");
      end
    end

    // Readies after the release: low while any slice is in reset, then together
    if (rst_n && release_edge >= 0 && !tst_mbist_mode) begin
      delay = int'(cycle - release_edge);
      if (delay < SLICE_RESET_EDGES && (wr_ready[0] || wr_ready[1] || sn_req_ready)) begin
        fail($sformatf("a ready is high %0d cycles after the release of reset, while the slices are still in reset", delay));
      end
      if (ready_rise[0] < 0 && wr_ready[0]) begin
        ready_rise[0] = delay;
      end
      if (ready_rise[1] < 0 && wr_ready[1]) begin
        ready_rise[1] = delay;
      end
      if (ready_rise[2] < 0 && sn_req_ready) begin
        ready_rise[2] = delay;
      end
      if (ready_rise[0] >= 0 && ready_rise[1] >= 0 && ready_rise[2] >= 0) begin
        if (ready_rise[0] != ready_rise[1] || ready_rise[0] != ready_rise[2]) begin
          fail($sformatf("readies rose at different cycles after reset: wr0 %0d, wr1 %0d, sn_req %0d",
                         ready_rise[0], ready_rise[1], ready_rise[2]));
        end else if (ready_delay >= 0 && ready_rise[0] != ready_delay) begin
          fail($sformatf("readies rose %0d cycles after this reset, %0d after an earlier one", ready_rise[0], ready_delay));
        end
        ready_delay = ready_rise[0];
        note($sformatf("reset: readies high when sampled %0d cycles after the release", ready_delay));
        release_edge = -1;
      end else if (delay > 64) begin
        fail("readies did not rise within 64 cycles of the release of reset");
        release_edge = -1;
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Drivers

  task automatic drive_writes();
    bit show;
    // The agent shares the reset, so a test may withdraw every write that it offers once the reset has taken the
    // ports (after edge 2 of the specification's section Reset)
    if (withdraw_writes) begin
      withdraw_writes = 1'b0;
      if (reset_low <= QUIET_EDGE) begin
        fail("bench: writes withdrawn while the ports can still accept them");
      end
      /* verilator unroll_disable */
      for (int p = 0; p < 2; p++) begin
        write_queue[p].delete();
        gap_loaded[p] = 1'b0;
        wr_valid[p] <= 1'b0;
      end
      return;
    end
    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++) begin
      if (wr_valid[p] && wr_ready[p]) begin
        void'(write_queue[p].pop_front());
        gap_loaded[p] = 1'b0;
      end
      if (!(wr_valid[p] && !wr_ready[p])) begin
        show = 1'b0;
        if (write_queue[p].size() != 0) begin
          if (!gap_loaded[p]) begin
            gap_left[p] = write_queue[p][0].gap;
            gap_loaded[p] = 1'b1;
          end
          if (gap_left[p] > 0) begin
            gap_left[p]--;
          end else begin
            show = chance(valid_percent[p]);
          end
        end
        wr_valid[p] <= show;
        if (show) begin
          wr_addr[p] <= write_queue[p][0].gaddr;
          wr_data[p] <= write_queue[p][0].data;
          wr_strb[p] <= write_queue[p][0].strb;
        end
      end
    end
  endtask

  task automatic drive_snoops();
    bit show;
    if (sn_req_valid && sn_req_ready) begin
      void'(snoop_queue.pop_front());
      snoop_gap_loaded = 1'b0;
    end
    if (!(sn_req_valid && !sn_req_ready)) begin
      show = 1'b0;
      if (snoop_queue.size() != 0) begin
        if (!snoop_gap_loaded) begin
          snoop_gap_left = snoop_queue[0].gap;
          snoop_gap_loaded = 1'b1;
        end
        if (snoop_gap_left > 0) begin
          snoop_gap_left--;
        end else begin
          show = chance(snoop_percent);
        end
      end
      sn_req_valid <= show;
      if (show) begin
        sn_req_addr <= snoop_queue[0].block;
      end
    end
  endtask

  task automatic drive_egress();
    eg_ready <= eg_force_low ? 1'b0 : chance(eg_ready_percent);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Clock, monitors and drivers, in that order at every edge

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    int low_before;
    cycle++;
    low_before = reset_low;
    reset_low = rst_n ? 0 : reset_low + 1;
    if (rst_n && low_before > 0) begin
      release_edge = cycle;
      ready_rise[0] = -1;
      ready_rise[1] = -1;
      ready_rise[2] = -1;
      if (low_before < RESET_CYCLES) begin
        fail($sformatf("bench: reset held %0d cycles, below the minimum of %0d", low_before, RESET_CYCLES));
      end
    end
    if (!finished && armed) begin
      watch_outputs();
      if (reset_low <= QUIET_EDGE) begin
        /* verilator unroll_disable */
        for (int p = 0; p < 2; p++) begin
          if (wr_valid[p] && wr_ready[p]) begin
            take_write(p);
            if (accept_count[p] == 0) begin
              accept_first[p] = cycle;
            end
            accept_count[p]++;
            accept_last[p] = cycle;
          end
        end
        take_egress();
        if (sn_req_valid && sn_req_ready) begin
          take_snoop();
        end
        if (sn_rsp_valid) begin
          take_response();
        end
        age_watches();
      end
    end
    if (armed) begin
      if (tst_mbist_start && !mbist_start_before) begin
        mbist_start_edge = cycle;
        mbist_fall_edge = -1;
        mbist_done_edge = -1;
      end
      if (!tst_mbist_done && mbist_fall_edge < 0 && mbist_start_edge >= 0) begin
        mbist_fall_edge = cycle;
      end
      if (tst_mbist_done && mbist_done_edge < 0 && mbist_fall_edge >= 0) begin
        mbist_done_edge = cycle;
      end
      if (tst_mbist_shift) begin
        mbist_bits.push_back(tst_mbist_so);
      end
    end
    mbist_start_before = tst_mbist_start;
    if (reset_low == QUIET_EDGE + 1) begin
      reset_model();
      armed = 1'b1;
      resets_seen++;
    end
    drive_writes();
    drive_snoops();
    drive_egress();
  end

  // ---------------------------------------------------------------------------------------------
  // Test steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic put(int port, logic [29:0] block, int granule, logic [31:0] strb, int gap = 0);
    request_t request;
    request.gaddr = {block, 5'(granule)};
    request.data = pattern(pattern_tag++);
    request.strb = strb;
    request.gap = gap;
    write_queue[port].push_back(request);
  endtask

  task automatic put_data(int port, logic [29:0] block, int granule, logic [255:0] data, logic [31:0] strb);
    request_t request;
    request.gaddr = {block, 5'(granule)};
    request.data = data;
    request.strb = strb;
    request.gap = 0;
    write_queue[port].push_back(request);
  endtask

  task automatic put_block(int port, logic [29:0] block);
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      put(port, block, g, ALL_BYTES);
    end
  endtask

  task automatic config_write(bit set_ctrl, logic [31:0] ctrl, bit set_idle, logic [31:0] idle, int gap = 0);
    request_t request;
    request.gaddr = {CONFIG_BLOCK, 5'd0};
    request.data = pattern(pattern_tag++);
    request.strb = '0;
    request.gap = gap;
    if (set_ctrl) begin
      request.data[32*REG_CTRL +: 32] = ctrl;
      request.strb[4*REG_CTRL +: 4] = 4'hf;
    end
    if (set_idle) begin
      request.data[32*REG_IDLE_LIMIT +: 32] = idle;
      request.strb[4*REG_IDLE_LIMIT +: 4] = 4'hf;
    end
    write_queue[0].push_back(request);
  endtask

  task automatic flush(int gap = 0);
    config_write(1'b1, 32'h3, 1'b0, 0, gap);
  endtask

  task automatic set_enable(bit enable);
    config_write(1'b1, {31'b0, enable}, 1'b0, 0);
  endtask

  task automatic set_idle_limit(int limit);
    config_write(1'b0, 0, 1'b1, limit);
  endtask

  // Wait until the drivers have handed over everything
  task automatic wait_sent(int limit = 40000);
    int waited;
    waited = 0;
    while (write_queue[0].size() != 0 || write_queue[1].size() != 0 || snoop_queue.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("writes or snoops not accepted within %0d cycles (%0d, %0d and %0d waiting)", limit,
                       write_queue[0].size(), write_queue[1].size(), snoop_queue.size()));
        return;
      end
      if (waited % 5000 == 0) begin
        note($sformatf("waiting for ports: %0d, %0d writes and %0d snoops to go", write_queue[0].size(),
                       write_queue[1].size(), snoop_queue.size()));
      end
    end
  endtask

  // Wait until the egress port has been idle for a while
  task automatic wait_quiet(int idle = 100, int limit = 40000);
    int waited;
    waited = 0;
    while (cycle - eg_last_valid < idle || beat_count != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("egress did not go quiet within %0d cycles", limit));
        return;
      end
    end
    if (rst_n && !tst_mbist_mode && write_queue[0].size() == 0 && write_queue[1].size() == 0 &&
        !(wr_ready[0] && wr_ready[1])) begin
      fail($sformatf("wr0_ready %0d and wr1_ready %0d with the egress quiet and no write waiting", wr_ready[0],
                     wr_ready[1]));
    end
  endtask

  function automatic int count_copies(logic [29:0] block, int from);
    int count;
    count = 0;
    /* verilator unroll_disable */
    for (int i = from; i < copies.size(); i++) begin
      if (copies[i].block == block) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int find_copy(logic [29:0] block, int from, int nth = 0);
    int seen;
    seen = 0;
    /* verilator unroll_disable */
    for (int i = from; i < copies.size(); i++) begin
      if (copies[i].block == block) begin
        if (seen == nth) begin
          return i;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  // Wait for a copy of a block delivered from log position from on; -1 after the limit
  task automatic wait_copy(logic [29:0] block, int from, int limit, output int index);
    int waited;
    waited = 0;
    index = find_copy(block, from);
    while (index < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
      index = find_copy(block, from);
    end
    if (index < 0) begin
      fail($sformatf("block %h did not leave within %0d cycles", block, limit));
    end
  endtask

  task automatic snoop(logic [29:0] block, bit exact, output int tag, input int gap = 0);
    snoop_request_t request;
    request.block = block;
    request.exact = exact;
    request.tag = snoop_tag++;
    request.gap = gap;
    tag = request.tag;
    snoop_queue.push_back(request);
  endtask

  task automatic snoop_result(int tag, output snoop_result_t result, input int limit = 2000);
    int waited;
    waited = 0;
    while (!results.exists(tag) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!results.exists(tag)) begin
      fail($sformatf("no answer to snoop %0d within %0d cycles", tag, limit));
      result = '{default: 0};
      return;
    end
    result = results[tag];
  endtask

  // One snoop with nothing in flight to its block: exact latency and a known answer
  task automatic expect_snoop(logic [29:0] block, bit hit, string what);
    int tag;
    snoop_result_t result;
    snoop(block, 1'b1, tag);
    snoop_result(tag, result);
    if (results.exists(tag)) begin
      if (result.hit != hit) begin
        fail($sformatf("snoop of %s (block %h) answered %s, expected %s", what, block, result.hit ? "hit" : "miss",
                       hit ? "hit" : "miss"));
      end else begin
        note($sformatf("snoop of %s: %s after %0d cycles", what, hit ? "hit" : "miss", result.latency));
      end
    end
  endtask

  // Exactly one copy of a block since log position from, with the given reason and valid bitmap
  task automatic expect_left(logic [29:0] block, int from, logic [1:0] reason, logic [31:0] valid, string what);
    int index;
    index = find_copy(block, from);
    if (count_copies(block, from) != 1 || index < 0) begin
      fail($sformatf("%s (block %h, slice %0d) left %0d times, expected once", what, block, slice_of(block),
                     count_copies(block, from)));
    end else if (copies[index].reason != reason || copies[index].valid != valid) begin
      fail($sformatf("%s (block %h, slice %0d) left with reason %0d and valid %h, expected reason %0d and valid %h",
                     what, block, slice_of(block), copies[index].reason, copies[index].valid, reason, valid));
    end
  endtask

  // Wait until count more blocks have left after log position from
  task automatic wait_blocks(int from, int count, int limit);
    int waited;
    waited = 0;
    while (copies.size() < from + count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (copies.size() < from + count) begin
      fail($sformatf("only %0d of %0d blocks left within %0d cycles", copies.size() - from, count, limit));
    end
  endtask

  function automatic void clear_accepts();
    accept_count[0] = 0;
    accept_count[1] = 0;
  endfunction

  function automatic bit has_reason(int reason);
    return allowed_reasons[reason];
  endfunction

  // Flush twice, drain and compare the memory image. The second flush takes port-1 writes that passed the first.
  task automatic finish_run();
    int waited;
    int compared;
    int wrong;
    memory_t image;
    note("final: wait for hit blocks, flush, drain and compare the memory image");
    wait_sent();
    waited = 0;
    while (watches.size() != 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    eg_force_low = 1'b0;
    eg_ready_percent = 100;
    valid_percent[0] = 100;
    valid_percent[1] = 100;
    allowed_reasons[REASON_FLUSHED] = 1'b1;
    if (!cfg_enable) begin
      allowed_reasons[REASON_EVICTED] = 1'b1;
    end
    flush();
    wait_sent();
    wait_cycles(40);
    wait_quiet(100);
    flush();
    wait_sent();
    wait_cycles(40);
    wait_quiet(100);

    // Every accepted write has left
    if (pending_total != 0) begin
      foreach (blocks[block]) begin
        /* verilator unroll_disable */
        for (int p = 0; p < 2; p++) begin
          if (blocks[block].pending[p].size() != 0) begin
            fail($sformatf("block %h: %0d writes of port %0d never left, the first to granule %0d accepted at cycle %0d",
                           block, blocks[block].pending[p].size(), p, blocks[block].pending[p][0].gaddr[4:0],
                           blocks[block].pending[p][0].cycle));
          end
        end
      end
    end
    if (snoops.size() != 0) begin
      fail($sformatf("%0d snoops never answered, the first accepted at cycle %0d", snoops.size(), snoops[0].cycle));
    end

    // Memory holds the last write of every byte
    compared = 0;
    wrong = 0;
    foreach (expected[address]) begin
      image = memory.exists(address) ? memory[address] : '{default: '0};
      /* verilator unroll_disable */
      for (int i = 0; i < 32; i++) begin
        if (expected[address].mask[i]) begin
          compared++;
          if (!image.mask[i]) begin
            wrong++;
            if (wrong <= 4) begin
              fail($sformatf("memory: byte %0d of granule %h never reached the egress port", i, address));
            end
          end else if (image.data[8*i +: 8] != expected[address].data[8*i +: 8] &&
                       !(expected[address].either[i] && image.data[8*i +: 8] == expected[address].other[8*i +: 8])) begin
            wrong++;
            if (wrong <= 4) begin
              fail($sformatf("memory: byte %0d of granule %h is %h, the last write was %h", i, address,
                             image.data[8*i +: 8], expected[address].data[8*i +: 8]));
            end
          end
        end
      end
    end
    if (wrong > 4) begin
      fail($sformatf("memory: %0d bytes wrong in all", wrong));
    end
    note($sformatf("summary: %0d writes, %0d blocks out (filled %0d, evicted %0d, snooped %0d, flushed %0d), %0d snoops (%0d hits), %0d bytes compared",
                   writes_total, copies.size(), reason_count[0], reason_count[1], reason_count[2], reason_count[3],
                   snoop_hits + snoop_misses, snoop_hits, compared));
    if (overtaken.size() != 0) begin
      note($sformatf("summary: at most %0d block(s) without snoop priority left ahead of a hit block", most_plain_ahead));
    end
  endtask

  // Reset pulse of exactly the given number of sampled edges, started after the current edge
  task automatic pulse_reset(int length = RESET_CYCLES);
    rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic wait_ready(int limit = 200);
    int waited;
    waited = 0;
    while (!(wr_ready[0] && wr_ready[1] && sn_req_ready) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("ports not ready after reset");
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Sustained workload: full blocks in block order, both ports at full rate, egress always ready

  task automatic test_workload();
    localparam int BLOCKS = 336;
    localparam int WARM_UP = 8;
    localparam int MEASURED = 320;
    localparam int STREAM_BLOCKS = 4 * NUM_SLICES;
    logic [29:0] base;
    longint first;
    longint last;
    real rate;
    int waited;
    base = 30'h0010_0000;
    allowed_reasons = 4'b0001;
    note($sformatf("workload: %0d full blocks in block order on both ports", BLOCKS));
    /* verilator unroll_disable */
    for (int i = 0; i < BLOCKS; i++) begin
      put_block(i % 2, base + 30'(i));
    end
    waited = 0;
    while (copies.size() < BLOCKS && waited < 40000) begin
      @(posedge clk);
      waited++;
      if (waited % 2000 == 0) begin
        note($sformatf("workload: %0d blocks out", copies.size()));
      end
    end
    if (copies.size() < BLOCKS) begin
      fail($sformatf("workload: only %0d of %0d blocks left", copies.size(), BLOCKS));
    end else begin
      first = copies[WARM_UP].first_cycle;
      last = copies[WARM_UP + MEASURED - 1].header_cycle;
      rate = real'(MEASURED * 32) * 1000.0 / real'(last - first + 1);
      note($sformatf("workload: %0d blocks from cycle %0d to %0d", MEASURED, first, last));
      $display("FIGURE granules_per_kcycle %.1f", rate);
    end
    /* verilator unroll_disable */
    for (int i = 0; i < BLOCKS; i++) begin
      if (count_copies(base + 30'(i), 0) != 1) begin
        fail($sformatf("workload: block %h left %0d times", base + 30'(i), count_copies(base + 30'(i), 0)));
      end
    end

    // A port streaming alone has the write bus every cycle, so its ready stays high. The blocks are left half
    // full, so that no slice drains while the stream passes.
    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++) begin
      note($sformatf("workload: port %0d streams %0d writes alone", p, STREAM_BLOCKS * 16));
      wait_quiet(50);
      clear_accepts();
      /* verilator unroll_disable */
      for (int i = 0; i < STREAM_BLOCKS; i++) begin
        /* verilator unroll_disable */
        for (int g = 0; g < 16; g++) begin
          put(p, base + 30'h1000 + 30'(p * STREAM_BLOCKS + i), g + 16 * p, ALL_BYTES);
        end
      end
      wait_sent();
      if (accept_count[p] != STREAM_BLOCKS * 16 || accept_last[p] - accept_first[p] + 1 != STREAM_BLOCKS * 16) begin
        fail($sformatf("workload: port %0d alone took %0d cycles for %0d writes, expected one a cycle", p,
                       accept_last[p] - accept_first[p] + 1, accept_count[p]));
      end else begin
        note($sformatf("workload: port %0d took one write a cycle for %0d cycles", p, accept_count[p]));
      end
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Raster: one 4K tile row line by line, then two lines of the next row while the first drains

  task automatic test_raster();
    logic [29:0] base;
    int half;
    int index;
    int mark;
    longint start;
    base = 30'h0020_0000;
    half = TILES_PER_ROW / 2;
    allowed_reasons = 4'b0001;
    note($sformatf("raster: %0d pixels wide, 16 lines of tile row 0", RASTER_WIDTH));
    start = cycle;
    /* verilator unroll_disable */
    for (int y = 0; y < 16; y++) begin
      /* verilator unroll_disable */
      for (int x = 0; x < TILES_PER_ROW; x++) begin
        put(x < half ? 0 : 1, base + 30'(x), 2 * y, ALL_BYTES);
        put(x < half ? 0 : 1, base + 30'(x), 2 * y + 1, ALL_BYTES);
      end
    end

    // Review finding 1: misses of the next row wait for entries instead of evicting
    note("raster: two lines of tile row 1 follow");
    /* verilator unroll_disable */
    for (int y = 0; y < 2; y++) begin
      /* verilator unroll_disable */
      for (int x = 0; x < half; x++) begin
        put(x < half / 2 ? 0 : 1, base + 30'(TILES_PER_ROW + x), 2 * y, ALL_BYTES);
        put(x < half / 2 ? 0 : 1, base + 30'(TILES_PER_ROW + x), 2 * y + 1, ALL_BYTES);
      end
    end
    wait_sent(60000);
    while (copies.size() < TILES_PER_ROW && cycle - start < 60000) begin
      @(posedge clk);
    end
    note($sformatf("raster: %0d blocks of row 0 out, %0d granules per kcycle", copies.size(),
                   real'(copies.size() * 32) * 1000.0 / real'(cycle - start)));
    wait_cycles(200);

    // Review finding 7: every block of the row combined into one complete block
    /* verilator unroll_disable */
    for (int x = 0; x < TILES_PER_ROW; x++) begin
      index = find_copy(base + 30'(x), 0);
      if (count_copies(base + 30'(x), 0) != 1 || index < 0 || !copies[index].complete) begin
        fail($sformatf("raster: block %0d of row 0 left %0d times, not once complete", x, count_copies(base + 30'(x), 0)));
      end
    end
    /* verilator unroll_disable */
    for (int x = 0; x < half; x++) begin
      if (count_copies(base + 30'(TILES_PER_ROW + x), 0) != 0) begin
        fail($sformatf("raster: block %0d of row 1 left before the flush", x));
      end
    end

    note("raster: flush the open blocks of row 1");
    mark = copies.size();
    allowed_reasons = 4'b1000;
    flush();
    wait_sent();
    wait_cycles(40);
    wait_quiet(100);
    /* verilator unroll_disable */
    for (int x = 0; x < half; x++) begin
      index = find_copy(base + 30'(TILES_PER_ROW + x), mark);
      if (count_copies(base + 30'(TILES_PER_ROW + x), mark) != 1 || index < 0 || copies[index].valid != 32'hf) begin
        fail($sformatf("raster: block %0d of row 1 did not leave once with its four granules", x));
      end
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Partial writes and merges

  task automatic test_partial();
    localparam int START_ROUNDS = 6;
    logic [29:0] base;
    logic [29:0] list [$];
    logic [29:0] block;
    logic [29:0] fills [$];
    int mark;
    int index;
    int g;
    int tag;
    base = 30'h0030_0000;
    allowed_reasons = 4'b1001;
    blocks_of_slice(2, base, 40, list);

    // Review finding 2: partial writes to one granule at spacings of 0, 1 and 2 cycles
    note("partial: back-to-back partial writes to one granule");
    /* verilator unroll_disable */
    for (int gap = 0; gap < 3; gap++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 8; i++) begin
        put(0, list[gap], 5, partial_strb(), gap);
      end
    end

    // Review finding 2: granules of one mask row
    note("partial: partial writes to one mask row");
    /* verilator unroll_disable */
    for (int gap = 0; gap < 3; gap++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 12; i++) begin
        put(0, list[3 + gap], 4 + (i % 4), partial_strb(), gap);
      end
    end

    // Review finding 2: the write two ahead
    note("partial: the write two ahead and one bank");
    /* verilator unroll_disable */
    for (int i = 0; i < 12; i++) begin
      put(0, list[6], i % 2, partial_strb(), 1);
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 12; i++) begin
      put(0, list[7], (i % 3) * 4 + 1, partial_strb(), i % 3);
    end

    // Full write after a partial one and the reverse
    note("partial: full writes after partial writes to one granule");
    put(0, list[8], 3, partial_strb());
    put(0, list[8], 3, ALL_BYTES);
    put(0, list[8], 9, partial_strb());
    put(0, list[8], 9, partial_strb());
    put(0, list[8], 9, ALL_BYTES);
    put(0, list[8], 12, ALL_BYTES);
    put(0, list[8], 12, partial_strb());
    put(0, list[8], 20, partial_strb());
    put(0, list[8], 21, partial_strb());
    put(0, list[8], 20, ALL_BYTES, 1);
    put(0, list[8], 21, ALL_BYTES, 2);
    flush();
    wait_sent();
    wait_cycles(40);
    wait_quiet(100);
    /* verilator unroll_disable */
    for (int i = 0; i < 9; i++) begin
      if (count_copies(list[i], 0) != 1) begin
        fail($sformatf("partial: block %h left %0d times, expected once at the flush", list[i], count_copies(list[i], 0)));
      end
    end

    // Review finding 13: merges stall while the slice drains, with a full write to another pair
    note("partial: merges while the same slice drains under back pressure");
    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      eg_ready_percent = 50;
      block = list[10 + round];
      /* verilator unroll_disable */
      for (int i = 0; i < 4; i++) begin
        put_block(1, list[20 + 4 * round + i]);
      end
      wait_cycles(40);
      /* verilator unroll_disable */
      for (int i = 0; i < 40; i++) begin
        case (below(5))
          0, 1: put(0, block, 5, partial_strb(), below(3));
          2: put(0, block, 4 + below(4), partial_strb(), below(2));
          3: put(0, block, 6 + 4 * below(4), ALL_BYTES, below(2));
          default: put(0, block, 5, ALL_BYTES, below(3));
        endcase
      end
      wait_sent();
    end
    eg_ready_percent = 100;
    flush();
    wait_sent();
    wait_cycles(40);
    wait_quiet(100);

    // Random merge traffic in one slice while full blocks of that slice fill and drain
    note("partial: random merges in one slice");
    allowed_reasons = 4'b1001;
    eg_ready_percent = 70;
    blocks_of_slice(2, base + 30'h1000, 16, fills);
    /* verilator unroll_disable */
    for (int i = 0; i < 300; i++) begin
      block = list[32 + below(2)];
      g = below(8) + 8 * below(2);
      if (chance(75)) begin
        put(0, block, g, partial_strb(), below(4) == 0 ? below(4) : 0);
      end else begin
        put(0, block, g, ALL_BYTES, below(3));
      end
      if (i % 20 == 0) begin
        put_block(1, fills[i / 20]);
      end
      if (i % 100 == 99) begin
        wait_sent();
      end
    end
    wait_sent();
    eg_ready_percent = 100;
    flush();
    wait_sent();
    wait_cycles(40);
    wait_quiet(100);

    // Both ports write one granule in one cycle: either value may stay
    note("partial: both ports write one granule in the same cycle");
    allow_overlap = 1'b1;
    put(0, list[36], 0, ALL_BYTES);
    put(1, list[36], 0, ALL_BYTES);
    put(0, list[36], 1, partial_strb());
    put(1, list[36], 1, ALL_BYTES);
    wait_sent();
    flush();
    wait_sent();
    wait_cycles(40);
    wait_quiet(100);
    allow_overlap = 1'b0;

    // Hazard 4 in every slice: a snoop starts a block while partial writes to bank pair 0 stream into another
    // block of the slice, with the output empty. A partial write's read can then take the capture register of
    // the first beat while its read is on the way, and the beat is read again. The snoop comes one cycle later
    // in each round, to move the block start against the merges.
    note("partial: a block starts to drain among merges in pair 0, in every slice");
    allowed_reasons = 4'b1101;
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      blocks_of_slice(s, base + 30'h2000, 2 * START_ROUNDS, fills);
      /* verilator unroll_disable */
      for (int round = 0; round < START_ROUNDS; round++) begin
        mark = copies.size();
        /* verilator unroll_disable */
        for (int g = 0; g < 8; g++) begin
          put(1, fills[2 * round], g, ALL_BYTES);
        end
        wait_sent();
        wait_cycles(20);
        /* verilator unroll_disable */
        for (int i = 0; i < 30; i++) begin
          put(0, fills[2 * round + 1], 4 * (i % 3), partial_strb());
        end
        snoop(fills[2 * round], 1'b0, tag, 12 + round);
        wait_sent();
        wait_copy(fills[2 * round], mark, 300, index);
        expect_left(fills[2 * round], mark, REASON_SNOOPED, 32'hff, "partial: a snooped block among merges");
      end
    end
    flush();
    wait_sent();
    wait_cycles(40);
    wait_quiet(100);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Snoops

  // Write one granule to 32 blocks of every slice and snoop each block once. A flush follows, which finds no open
  // entry. Then let the egress run and expect each block to leave once with the given reason.
  task automatic snoop_every(logic [29:0] start, logic [1:0] reason);
    logic [29:0] list [$];
    logic [29:0] every [32 * NUM_SLICES];
    int tags [32 * NUM_SLICES];
    snoop_result_t result;
    int mark;
    int hits;
    mark = copies.size();
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      blocks_of_slice(s, start, 32, list);
      /* verilator unroll_disable */
      for (int i = 0; i < 32; i++) begin
        every[32 * s + i] = list[i];
      end
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 32; i++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < NUM_SLICES; s++) begin
        put(0, every[32 * s + i], i, partial_strb());
      end
    end
    wait_sent();
    wait_cycles(40);
    /* verilator unroll_disable */
    for (int j = 0; j < 32 * NUM_SLICES; j++) begin
      snoop(every[j], 1'b1, tags[j]);
    end
    snoop_result(tags[32 * NUM_SLICES - 1], result, 4000);
    hits = 0;
    /* verilator unroll_disable */
    for (int j = 0; j < 32 * NUM_SLICES; j++) begin
      if (results.exists(tags[j]) && results[tags[j]].hit) begin
        hits++;
      end
    end
    if (hits != 32 * NUM_SLICES) begin
      fail($sformatf("snoop: %0d of %0d snoops of blocks held in the cache hit", hits, 32 * NUM_SLICES));
    end
    flush();
    wait_sent();
    wait_cycles(40);
    eg_force_low = 1'b0;
    wait_blocks(mark, 32 * NUM_SLICES, 32 * NUM_SLICES * BLOCK_BEATS + 500);
    /* verilator unroll_disable */
    for (int j = 0; j < 32 * NUM_SLICES; j++) begin
      expect_left(every[j], mark, reason, 32'h1 << (j % 32), "snoop: one of 32 snooped blocks of a slice");
    end
  endtask

  // Open 32 blocks in every slice behind a held egress, snoop one group of them and then queue the others, either
  // evicted by a second write each while combining is off or filled by their other 31 granules. Each block has
  // its own 7-bit code with three ones and is snooped in the rounds of its ones, so for any two blocks of a slice
  // there is a round in which one is queued while the other waits as snooped. Every header must keep the reason of
  // its own block.
  task automatic snoop_then_queue(logic [29:0] start, bit fill);
    localparam int ROUNDS = 7;
    logic [6:0] code [32];
    logic [29:0] list [$];
    logic [29:0] every [32 * NUM_SLICES];
    int tags [32 * NUM_SLICES];
    snoop_result_t result;
    int count;
    int mark;
    int last;
    int hits;
    int snooped;
    int g;

    // Take the first 32 codes with three ones
    count = 0;
    /* verilator unroll_disable */
    for (int value = 0; value < 128 && count < 32; value++) begin
      if ($countones(7'(value)) == 3) begin
        code[count] = 7'(value);
        count++;
      end
    end

    /* verilator unroll_disable */
    for (int round = 0; round < ROUNDS; round++) begin
      note($sformatf("snoop: round %0d of %0d, snoops then %s among 32 open blocks of every slice", round + 1,
                     ROUNDS, fill ? "fills" : "evictions"));
      allowed_reasons = fill ? 4'b0101 : 4'b0110;
      eg_force_low = 1'b1;
      mark = copies.size();

      // Open one block in every entry
      /* verilator unroll_disable */
      for (int s = 0; s < NUM_SLICES; s++) begin
        blocks_of_slice(s, start + 30'(round * 'h400), 32, list);
        /* verilator unroll_disable */
        for (int i = 0; i < 32; i++) begin
          every[32 * s + i] = list[i];
        end
      end
      /* verilator unroll_disable */
      for (int i = 0; i < 32; i++) begin
        /* verilator unroll_disable */
        for (int s = 0; s < NUM_SLICES; s++) begin
          put(0, every[32 * s + i], i, fill ? ALL_BYTES : partial_strb());
        end
      end
      wait_sent();
      wait_cycles(40);

      // Snoop this round's group
      last = 0;
      snooped = 0;
      /* verilator unroll_disable */
      for (int j = 0; j < 32 * NUM_SLICES; j++) begin
        if (code[j % 32][round]) begin
          snoop(every[j], 1'b1, tags[j]);
          last = j;
          snooped++;
        end
      end
      snoop_result(tags[last], result, 4000);
      hits = 0;
      /* verilator unroll_disable */
      for (int j = 0; j < 32 * NUM_SLICES; j++) begin
        if (code[j % 32][round] && results.exists(tags[j]) && results[tags[j]].hit) begin
          hits++;
        end
      end
      if (hits != snooped) begin
        fail($sformatf("snoop: %0d of %0d snoops of open blocks hit", hits, snooped));
      end
      wait_cycles(10);

      // Fill the rest, or evict them with combining off
      if (!fill) begin
        set_enable(1'b0);
      end
      /* verilator unroll_disable */
      for (int j = 0; j < 32 * NUM_SLICES; j++) begin
        if (!code[j % 32][round]) begin
          /* verilator unroll_disable */
          for (int k = 1; k < (fill ? 32 : 2); k++) begin
            put(fill ? j % 2 : 0, every[j], (j + k) % 32, ALL_BYTES);
          end
        end
      end
      if (!fill) begin
        set_enable(1'b1);
      end
      wait_sent();
      wait_cycles(40);

      // Drain and check every reason
      eg_force_low = 1'b0;
      wait_blocks(mark, 32 * NUM_SLICES, 32 * NUM_SLICES * BLOCK_BEATS + 500);
      /* verilator unroll_disable */
      for (int j = 0; j < 32 * NUM_SLICES; j++) begin
        g = j % 32;
        if (code[g][round]) begin
          expect_left(every[j], mark, REASON_SNOOPED, 32'h1 << g,
                      $sformatf("snoop: round %0d, block %0d of a slice, snooped while open", round, g));
        end else if (fill) begin
          expect_left(every[j], mark, REASON_FILLED, ALL_BYTES,
                      $sformatf("snoop: round %0d, block %0d of a slice, filled after the snoops", round, g));
        end else begin
          expect_left(every[j], mark, REASON_EVICTED, (32'h1 << g) | (32'h1 << ((g + 1) % 32)),
                      $sformatf("snoop: round %0d, block %0d of a slice, evicted after the snoops", round, g));
        end
      end
    end
  endtask

  task automatic test_snoop();
    logic [29:0] base;
    logic [29:0] list [$];
    logic [29:0] other [$];
    logic [29:0] stall [$];
    logic [29:0] block;
    logic [29:0] live [4];
    logic [29:0] filled [NUM_SLICES];
    logic [29:0] idle [NUM_SLICES];
    logic [29:0] opened [NUM_SLICES];
    logic [29:0] flushed [NUM_SLICES];
    int tags [4];
    snoop_result_t result;
    int mark;
    int index;
    int first;
    int second;
    int position;
    int waited;
    int tag;
    base = 30'h0040_0000;
    allowed_reasons = 4'b0101;

    note("snoop: a block never written");
    expect_snoop(base + 30'h3000, 1'b0, "a block never written");

    // Live open block: hit, leaves as snooped, then misses
    note("snoop: an open block");
    block = base + 30'h1;
    put(0, block, 3, partial_strb());
    put(0, block, 9, ALL_BYTES);
    wait_sent();
    wait_cycles(40);
    mark = copies.size();
    expect_snoop(block, 1'b1, "an open block");
    wait_copy(block, mark, 300, index);
    if (index >= 0 && (copies[index].reason != REASON_SNOOPED || copies[index].valid != 32'h0000_0208)) begin
      fail($sformatf("snoop: open block left with reason %0d and valid %h, expected snooped and 00000208",
                     copies[index].reason, copies[index].valid));
    end
    wait_cycles(30);
    expect_snoop(block, 1'b0, "a block that has left");

    // Requests in consecutive cycles keep the latency and the order
    note("snoop: four requests in consecutive cycles");
    put(0, base + 30'h2, 0, partial_strb());
    put(1, base + 30'h3, 31, ALL_BYTES);
    wait_sent();
    wait_cycles(40);
    snoop(base + 30'h3001, 1'b1, tags[0]);
    snoop(base + 30'h2, 1'b1, tags[1]);
    snoop(base + 30'h3002, 1'b1, tags[2]);
    snoop(base + 30'h3, 1'b1, tags[3]);
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      snoop_result(tags[i], result);
      if (result.hit != (i % 2 == 1)) begin
        fail($sformatf("snoop: request %0d of four answered %0d", i, result.hit));
      end
    end
    wait_quiet(100);

    // Queued behind others: snoop priority in the slice
    note("snoop: a queued block behind five others of its slice");
    blocks_of_slice(1, base + 30'h100, 6, list);
    eg_force_low = 1'b1;
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) begin
      put_block(1, list[i]);
    end
    wait_sent();
    wait_cycles(60);
    mark = copies.size();
    expect_snoop(list[4], 1'b1, "a queued block");
    eg_force_low = 1'b0;
    waited = 0;
    while (count_copies(list[5], mark) == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    wait_quiet(50);
    position = 0;
    index = -1;
    /* verilator unroll_disable */
    for (int i = mark; i < copies.size(); i++) begin
      if (copies[i].block == list[4]) begin
        index = position;
      end
      if (slice_of(copies[i].block) == 1) begin
        position++;
      end
    end
    if (index < 0 || index > 2) begin
      fail($sformatf("snoop: the queued block left in place %0d of its slice, expected one of the first three", index));
    end else if (copies[find_copy(list[4], mark)].reason != REASON_FILLED) begin
      fail("snoop: a queued filled block changed its reason");
    end

    // Review finding 5: a draining block, then one whose header waits at the port
    note("snoop: a block draining under back pressure");
    block = base + 30'h200;
    mark = copies.size();
    eg_hold_after = 12;
    put_block(1, block);
    wait_sent();
    waited = 0;
    while (!eg_force_low && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(10);
    expect_snoop(block, 1'b1, "a draining block");
    note("snoop: a block whose header waits at the egress port");
    eg_hold_after = 32;
    eg_force_low = 1'b0;
    waited = 0;
    while (!eg_force_low && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
    expect_snoop(block, 1'b1, "a block whose header waits at the egress port");
    eg_force_low = 1'b0;
    wait_copy(block, mark, 200, index);
    if (index >= 0 && copies[index].reason != REASON_FILLED) begin
      fail("snoop: a draining block changed its reason");
    end
    wait_cycles(30);
    expect_snoop(block, 1'b0, "a block that has left");
    if (count_copies(block, mark) != 1) begin
      fail($sformatf("snoop: the draining block left %0d times, expected once", count_copies(block, mark)));
    end

    // Review findings 3 and 8: an old queued copy and a new open copy leave oldest first
    note("snoop: an old queued copy and a new open copy of one block");
    blocks_of_slice(2, base + 30'h300, 6, list);
    block = list[5];
    eg_force_low = 1'b1;
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) begin
      put_block(1, list[i]);
    end
    wait_sent();
    wait_cycles(40);
    put(1, block, 3, partial_strb());
    put(1, block, 7, ALL_BYTES);
    wait_sent();
    wait_cycles(40);
    mark = copies.size();
    expect_snoop(block, 1'b1, "two copies of one block");
    eg_force_low = 1'b0;
    waited = 0;
    while (count_copies(list[4], mark) == 0 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    wait_quiet(50);
    first = find_copy(block, mark, 0);
    second = find_copy(block, mark, 1);
    if (count_copies(block, mark) != 2 || first < 0 || second < 0) begin
      fail($sformatf("snoop: the block with two entries left %0d times, expected twice", count_copies(block, mark)));
    end else begin
      if (!copies[first].complete || copies[first].reason != REASON_FILLED) begin
        fail("snoop: the older copy did not leave first, complete and filled");
      end
      if (copies[second].reason != REASON_SNOOPED || copies[second].valid != 32'h0000_0088) begin
        fail($sformatf("snoop: the newer copy left with reason %0d and valid %h, expected snooped and 00000088",
                       copies[second].reason, copies[second].valid));
      end
      if (first - mark > 2 || second != first + 1) begin
        fail($sformatf("snoop: the two copies left in places %0d and %0d of their slice, expected together among the first four",
                       first - mark, second - mark));
      end
    end

    // Review finding 14: latency while both ports stream writes to other blocks
    note("snoop: latency while writes to other blocks stream in");
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      live[i] = base + 30'h400 + 30'(i * 3);
      put(i % 2, live[i], 2 * i + (i % 2), partial_strb());
    end
    wait_sent();
    wait_cycles(40);
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++) begin
      put_block(i % 2, base + 30'h500 + 30'(i));
    end
    wait_cycles(20);
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      if (i % 2 == 0) begin
        expect_snoop(live[i / 2], 1'b1, "an open block during writes to other blocks");
      end else begin
        expect_snoop(base + 30'h3100 + 30'(i), 1'b0, "an unused block during writes to other blocks");
      end
      wait_cycles(15);
    end
    wait_sent();
    wait_quiet(100);
    flush();
    wait_sent();
    wait_cycles(40);
    allowed_reasons[REASON_FLUSHED] = 1'b1;
    wait_quiet(100);

    // Reasons in every slice: a snoop leaves the reason of a queued or draining block as it is, a snoop of an
    // open block queues it as snooped, and a flush takes only open entries
    note("snoop: reasons of filled, idle, snooped and flushed blocks in every slice");
    allowed_reasons = ALL_REASONS;
    eg_force_low = 1'b1;
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      blocks_of_slice(s, base + 30'h800, 4, list);
      filled[s] = list[0];
      idle[s] = list[1];
      opened[s] = list[2];
      flushed[s] = list[3];
      put_block(1, filled[s]);
    end
    wait_sent();
    wait_cycles(40);
    mark = copies.size();
    set_idle_limit(1);
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      put(0, idle[s], 4, partial_strb());
    end
    wait_sent();
    wait_cycles(3 * IDLE_TICK_CYCLES);
    set_idle_limit(0);
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      put(0, opened[s], 6, partial_strb());
      put(0, flushed[s], 8, ALL_BYTES);
    end
    wait_sent();
    wait_cycles(40);
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      expect_snoop(filled[s], 1'b1, $sformatf("a filled block of slice %0d, queued or draining", s));
      expect_snoop(idle[s], 1'b1, $sformatf("an idle-evicted queued block of slice %0d", s));
      expect_snoop(opened[s], 1'b1, $sformatf("an open block of slice %0d", s));
    end
    flush();
    wait_sent();
    wait_cycles(40);
    eg_force_low = 1'b0;
    wait_quiet(100);
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      expect_left(filled[s], mark, REASON_FILLED, ALL_BYTES, "snoop: a snooped filled block");
      expect_left(idle[s], mark, REASON_EVICTED, 32'h1 << 4, "snoop: a snooped idle-evicted block");
      expect_left(opened[s], mark, REASON_SNOOPED, 32'h1 << 6, "snoop: a snooped open block");
      expect_left(flushed[s], mark, REASON_FLUSHED, 32'h1 << 8, "snoop: a flushed open block");
    end

    // Every entry of every slice: 32 blocks queued as evicted (combining off) keep their reason when snooped
    note("snoop: 32 queued blocks in every slice, each snooped");
    set_enable(1'b0);
    wait_sent();
    wait_cycles(40);
    allowed_reasons = 4'b0010;
    eg_force_low = 1'b1;
    snoop_every(base + 30'h4000, REASON_EVICTED);
    set_enable(1'b1);
    wait_sent();
    wait_cycles(40);

    // Every entry of every slice: 32 open blocks each leave as snooped
    note("snoop: 32 open blocks in every slice, each snooped");
    allowed_reasons = 4'b0100;
    eg_force_low = 1'b1;
    snoop_every(base + 30'h5000, REASON_SNOOPED);

    // Every entry of every slice: snooped blocks keep their reason while other entries are evicted
    snoop_then_queue(base + 30'h1_0000, 1'b0);
    allowed_reasons = 4'b1101;

    // Review finding 4: a snoop of a block with a write waiting for an entry waits, others do not
    note("snoop: writes stalled behind a slice with no free entry");
    blocks_of_slice(3, base + 30'h600, 33, stall);
    blocks_of_slice(4, base + 30'h700, 1, other);
    put(0, other[0], 11, partial_strb());
    wait_sent();
    wait_cycles(40);
    eg_force_low = 1'b1;
    /* verilator unroll_disable */
    for (int i = 0; i < 33; i++) begin
      put_block(1, stall[i]);
    end
    waited = 0;
    while (write_queue[1].size() > 31 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(60);
    note($sformatf("snoop: %0d writes of port 1 still waiting at the port", write_queue[1].size()));
    expect_snoop(other[0], 1'b1, "an open block while writes to other blocks wait");
    expect_snoop(base + 30'h3200, 1'b0, "an unused block while writes to other blocks wait");
    snoop(stall[32], 1'b0, tag);
    wait_cycles(100);
    if (results.exists(tag)) begin
      fail("snoop: a block whose write waits ahead of stage T was answered before the write passed it");
    end
    eg_force_low = 1'b0;
    snoop_result(tag, result, 5000);
    if (results.exists(tag) && !result.hit) begin
      fail("snoop: a block written before the snoop answered miss");
    end

    // A write and a snoop of one new block accepted at the same edge: the snoop waits for the write and hits. Each
    // such snoop waits in the snoop queue, so ten of them pass every queue entry twice.
    note("snoop: ten new blocks, each written at the edge that accepts its snoop");
    wait_quiet(100);
    /* verilator unroll_disable */
    for (int i = 0; i < 10; i++) begin
      block = base + 30'h3400 + 30'(i);
      clear_accepts();
      put(i % 2, block, i, partial_strb());
      snoop(block, 1'b0, tag);
      snoop_result(tag, result);
      if (accept_count[i % 2] != 1 || accept_first[i % 2] != result.cycle - result.latency - 1) begin
        fail($sformatf("snoop: bench: write %0d was not accepted at the edge of its snoop", i));
      end
      if (results.exists(tag) && !result.hit) begin
        fail($sformatf("snoop: block %h written at the edge of its snoop answered miss", block));
      end
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Snoop order at the egress port

  // Queue three full blocks in every other slice behind a held egress, then snoop one open block of this slice.
  // Only the blocks that other slices had started before the hit may leave ahead of it. Which slice fills first
  // changes the state of the collector at the hit, so both orders are run.
  task automatic hit_behind_queued(int slice, bit downwards, logic [29:0] start);
    logic [29:0] list [$];
    logic [29:0] block;
    snoop_result_t result;
    string order;
    int total;
    int mark;
    int tag;
    int s;
    total = 3 * (NUM_SLICES - 1);
    order = downwards ? "highest" : "lowest";
    note($sformatf("snoop order: an open block of slice %0d behind %0d queued blocks, %s slice filled first", slice,
                   total, order));
    allowed_reasons = 4'b0101;
    eg_force_low = 1'b1;
    mark = copies.size();

    // Queue the full blocks on both ports, one slice after another
    /* verilator unroll_disable */
    for (int k = 0; k < NUM_SLICES; k++) begin
      s = downwards ? NUM_SLICES - 1 - k : k;
      if (s != slice) begin
        blocks_of_slice(s, start, 3, list);
        /* verilator unroll_disable */
        for (int i = 0; i < 3; i++) begin
          put_block((s + i) % 2, list[i]);
        end
      end
    end

    // Open one block with a partial granule
    blocks_of_slice(slice, start, 1, list);
    block = list[0];
    put(0, block, 7, partial_strb());
    wait_sent();
    wait_cycles(60);

    // Snoop it and let the egress go
    snoop(block, 1'b1, tag);
    snoop_result(tag, result);
    if (results.exists(tag) && !result.hit) begin
      fail($sformatf("snoop order: the open block %h of slice %0d answered miss", block, slice));
    end
    wait_cycles(60);
    eg_force_low = 1'b0;
    wait_blocks(mark, total + 1, (total + 1) * BLOCK_BEATS + 500);
    wait_quiet(50);
    expect_left(block, mark, REASON_SNOOPED, 32'h1 << 7, "snoop order: the hit block");

    // Check how many blocks overtook it
    if (!overtaken.exists(tag)) begin
      fail($sformatf("snoop order: no record of the hit block %h of slice %0d leaving", block, slice));
    end else if (overtaken[tag].ahead > NUM_SLICES - 1) begin
      fail($sformatf("snoop order: the hit block %h of slice %0d left after %0d of the %0d queued blocks (%s slice filled first), at most %0d expected (one started in each other slice)",
                     block, slice, overtaken[tag].ahead, total, order, NUM_SLICES - 1));
    end else begin
      note($sformatf("snoop order: the hit block of slice %0d left after %0d of %0d queued blocks", slice,
                     overtaken[tag].ahead, total));
    end
  endtask

  // In every slice, queue a full block, open two blocks and queue two more full blocks behind a held egress, then
  // snoop every open block. Only the first full block of each slice may leave ahead of the hit blocks.
  task automatic hits_in_every_slice(logic [29:0] start);
    logic [29:0] list [$];
    logic [29:0] chosen [NUM_SLICES][5];
    int tags [2 * NUM_SLICES];
    snoop_result_t result;
    int mark;
    int hits;
    int worst;
    int worst_index;
    note($sformatf("snoop order: %0d open blocks snooped among %0d queued full blocks", 2 * NUM_SLICES, 3 * NUM_SLICES));
    allowed_reasons = 4'b0101;
    eg_force_low = 1'b1;
    mark = copies.size();
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      blocks_of_slice(s, start, 5, list);
      /* verilator unroll_disable */
      for (int i = 0; i < 5; i++) begin
        chosen[s][i] = list[i];
      end
    end

    // Queue one full block in every slice
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      put_block(s % 2, chosen[s][0]);
    end
    wait_sent();
    wait_cycles(20);

    // Open two blocks in every slice, then queue two more full blocks
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      put(0, chosen[s][1], 2, partial_strb());
      put(0, chosen[s][1], 9, ALL_BYTES);
      put(1, chosen[s][2], 30, partial_strb());
    end
    wait_sent();
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      put_block(s % 2, chosen[s][3]);
      put_block((s + 1) % 2, chosen[s][4]);
    end
    wait_sent();
    wait_cycles(60);

    // Snoop every open block
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      snoop(chosen[s][1], 1'b1, tags[2 * s]);
      snoop(chosen[s][2], 1'b1, tags[2 * s + 1]);
    end
    snoop_result(tags[2 * NUM_SLICES - 1], result);
    hits = 0;
    /* verilator unroll_disable */
    for (int j = 0; j < 2 * NUM_SLICES; j++) begin
      if (results.exists(tags[j]) && results[tags[j]].hit) begin
        hits++;
      end
    end
    if (hits != 2 * NUM_SLICES) begin
      fail($sformatf("snoop order: %0d of %0d snoops of open blocks hit", hits, 2 * NUM_SLICES));
    end

    // Let the egress go
    wait_cycles(60);
    eg_force_low = 1'b0;
    wait_blocks(mark, 5 * NUM_SLICES, 5 * NUM_SLICES * BLOCK_BEATS + 500);
    wait_quiet(50);
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      expect_left(chosen[s][1], mark, REASON_SNOOPED, 32'h0000_0204, "snoop order: a hit block with two granules");
      expect_left(chosen[s][2], mark, REASON_SNOOPED, 32'h4000_0000, "snoop order: a hit block with one granule");
    end

    // Check the hit block that the most unsnooped blocks overtook
    worst = -1;
    worst_index = 0;
    /* verilator unroll_disable */
    for (int j = 0; j < 2 * NUM_SLICES; j++) begin
      if (!overtaken.exists(tags[j])) begin
        fail($sformatf("snoop order: no record of hit block %0d leaving", j));
      end else if (overtaken[tags[j]].plain > worst) begin
        worst = overtaken[tags[j]].plain;
        worst_index = j;
      end
    end
    if (worst > NUM_SLICES) begin
      fail($sformatf("snoop order: %0d of the %0d unsnooped blocks left ahead of hit block %h of slice %0d, at most %0d expected (one started in each slice)",
                     worst, 3 * NUM_SLICES, chosen[worst_index / 2][1 + worst_index % 2], worst_index / 2,
                     NUM_SLICES));
    end else if (worst >= 0) begin
      note($sformatf("snoop order: at most %0d of %0d unsnooped blocks left ahead of a hit block", worst, 3 * NUM_SLICES));
    end
  endtask

  task automatic test_snoop_order();
    logic [29:0] base;
    base = 30'h00a0_0000;
    /* verilator unroll_disable */
    for (int downwards = 0; downwards < 2; downwards++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < NUM_SLICES; s++) begin
        hit_behind_queued(s, downwards[0], base + 30'((downwards * NUM_SLICES + s) * 256));
      end
    end
    hits_in_every_slice(base + 30'h1000);

    // Every entry of every slice: snooped blocks keep their reason while other entries fill
    snoop_then_queue(base + 30'h2_0000, 1'b1);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Evictions

  // An idle block leaves no earlier than its window allows, and no later than the window's end plus the blocks
  // that can be ahead of it at the port
  task automatic check_idle_time(logic [29:0] block, int from, int limit, int ahead);
    int index;
    longint written;
    longint left;
    index = find_copy(block, from);
    if (index < 0) begin
      return;
    end
    written = blocks[block].last_write;
    left = copies[index].header_cycle - written;
    if (left < (limit - 1) * IDLE_TICK_CYCLES + 1 + BLOCK_BEATS - 1 ||
        left > limit * IDLE_TICK_CYCLES + IDLE_SLACK + ahead * BLOCK_BEATS) begin
      fail($sformatf("evict: idle block %h of slice %0d left %0d cycles after its write with a limit of %0d, expected %0d to %0d",
                     block, slice_of(block), left, limit, (limit - 1) * IDLE_TICK_CYCLES + BLOCK_BEATS,
                     limit * IDLE_TICK_CYCLES + IDLE_SLACK + ahead * BLOCK_BEATS));
    end
  endtask

  // Fill every entry of a slice with an open block, then send misses one after another on port 0. Each miss
  // evicts the oldest open block, and its entry is reused for the miss, so the age order soon differs from the
  // entry order. The evicted blocks must leave in the order in which they were written.
  task automatic evict_in_age_order(int slice, logic [29:0] start);
    localparam int MISSES = 24;
    logic [29:0] list [$];
    int mark;
    int index;
    allowed_reasons = 4'b0000;
    blocks_of_slice(slice, start, NUM_ENTRIES + MISSES, list);
    /* verilator unroll_disable */
    for (int i = 0; i < NUM_ENTRIES; i++) begin
      put(0, list[i], i, partial_strb());
    end
    wait_sent();
    wait_cycles(40);

    // Miss after miss, each waiting for the entry that its eviction frees
    allowed_reasons = 4'b0010;
    mark = copies.size();
    /* verilator unroll_disable */
    for (int i = 0; i < MISSES; i++) begin
      put(0, list[NUM_ENTRIES + i], 0, partial_strb());
    end
    wait_sent();
    wait_blocks(mark, MISSES, MISSES * (BLOCK_BEATS + 40) + 300);
    wait_cycles(100);
    if (copies.size() != mark + MISSES) begin
      fail($sformatf("evict: %0d misses in slice %0d evicted %0d blocks", MISSES, slice, copies.size() - mark));
    end
    /* verilator unroll_disable */
    for (int i = 0; i < MISSES && mark + i < copies.size(); i++) begin
      if (copies[mark + i].block != list[i] || copies[mark + i].reason != REASON_EVICTED) begin
        index = -1;
        /* verilator unroll_disable */
        for (int j = 0; j < list.size(); j++) begin
          if (list[j] == copies[mark + i].block) begin
            index = j;
          end
        end
        fail($sformatf("evict: miss %0d in slice %0d evicted the block written %0d-th (reason %0d), expected the oldest open one, written %0d-th",
                       i, slice, index, copies[mark + i].reason, i));
      end
    end

    // Flush the open blocks that are left
    allowed_reasons = 4'b1000;
    mark = copies.size();
    flush();
    wait_sent();
    wait_cycles(40);
    wait_quiet(100);
    /* verilator unroll_disable */
    for (int i = MISSES; i < NUM_ENTRIES + MISSES; i++) begin
      expect_left(list[i], mark, REASON_FLUSHED, i < NUM_ENTRIES ? 32'h1 << i : 32'h1,
                  "evict: an open block left after the misses");
    end
  endtask

  task automatic test_evict();
    localparam int ALL_ENTRIES_LIMIT = 5;
    // A round is 32 * NUM_SLICES writes on a bus that carries one a cycle, so the limit rises with the slice count
    localparam int REFRESH_LIMIT = (NUM_SLICES + 1) / 2 + 2;
    localparam int REFRESH_CYCLES = (REFRESH_LIMIT - 1) * IDLE_TICK_CYCLES - IDLE_TICK_CYCLES / 2;
    localparam int REFRESH_ROUNDS = 10;
    logic [29:0] base;
    logic [29:0] list [$];
    logic [29:0] one [NUM_SLICES];
    logic [29:0] every [32 * NUM_SLICES];
    int mark;
    int index;
    longint written;
    longint changed;
    longint started;
    base = 30'h0050_0000;
    blocks_of_slice(5, base, 40, list);

    // 32 open entries, then a miss evicts the oldest
    note("evict: fill all 32 entries of one slice with open blocks");
    allowed_reasons = 4'b0000;
    /* verilator unroll_disable */
    for (int i = 0; i < 32; i++) begin
      put(0, list[i], 0, 32'h0000_00ff);
    end
    wait_sent();
    wait_cycles(100);
    if (copies.size() != 0) begin
      fail("evict: a block left before the slice was full");
    end
    note("evict: a miss with all entries open");
    allowed_reasons = 4'b0010;
    mark = copies.size();
    put(0, list[32], 0, 32'h0000_00ff);
    wait_copy(list[0], mark, 300, index);
    if (index >= 0 && (copies[index].reason != REASON_EVICTED || copies[index].valid != 32'h1)) begin
      fail("evict: the oldest block did not leave as evicted with its granule");
    end
    put(0, list[33], 0, 32'h0000_00ff);
    wait_copy(list[1], mark, 300, index);
    put(0, list[5], 1, ALL_BYTES);
    wait_cycles(150);
    if (copies.size() != mark + 2) begin
      fail($sformatf("evict: %0d blocks left, expected exactly the two oldest", copies.size() - mark));
    end

    // Review finding 1: with an entry draining and no free one, a miss waits
    note("evict: a miss while one entry drains waits instead of evicting");
    allowed_reasons = 4'b0001;
    mark = copies.size();
    eg_force_low = 1'b1;
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      put(0, list[2], g, ALL_BYTES);
    end
    wait_sent();
    wait_cycles(40);
    put(0, list[34], 0, 32'h0000_00ff);
    wait_cycles(150);
    eg_force_low = 1'b0;
    wait_cycles(300);
    if (copies.size() != mark + 1 || find_copy(list[2], mark) != mark) begin
      fail($sformatf("evict: %0d blocks left, expected only the filled one", copies.size() - mark));
    end
    allowed_reasons = 4'b1001;
    flush();
    wait_sent();
    wait_cycles(40);
    wait_quiet(100);

    // Oldest first over reused entries, in every slice
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      note($sformatf("evict: misses evict the oldest open block of slice %0d while its entries are reused", s));
      evict_in_age_order(s, base + 30'h3000 + 30'(s * 256));
    end

    // Idle eviction: limit 2 ticks of 64 cycles
    note("evict: idle limit of two ticks");
    set_idle_limit(2);
    wait_sent();
    wait_cycles(20);
    allowed_reasons = 4'b0010;
    mark = copies.size();
    put(0, list[10], 7, partial_strb());
    wait_sent();
    written = cycle;
    /* verilator unroll_disable */
    for (int i = 0; i < 8 && find_copy(list[10], mark) < 0; i++) begin
      put(1, list[11], i, ALL_BYTES);
      wait_cycles(40);
    end
    index = find_copy(list[10], mark);
    if (index < 0) begin
      fail("evict: idle block did not leave");
    end else begin
      if (copies[index].header_cycle < written + (2 - 1) * IDLE_TICK_CYCLES + 32 ||
          copies[index].header_cycle > written + 2 * IDLE_TICK_CYCLES + 33 + 60) begin
        fail($sformatf("evict: idle block left %0d cycles after its write, expected between %0d and %0d",
                       copies[index].header_cycle - written, IDLE_TICK_CYCLES + 32, 2 * IDLE_TICK_CYCLES + 93));
      end
      if (copies[index].reason != REASON_EVICTED) begin
        fail("evict: idle block did not leave as evicted");
      end
    end
    if (count_copies(list[11], mark) != 0) begin
      fail("evict: a block written every 40 cycles left as idle");
    end
    put(1, list[11], 9, ALL_BYTES);

    // Limit 0 turns idle eviction off
    note("evict: idle limit 0");
    set_idle_limit(0);
    wait_sent();
    wait_cycles(20);
    allowed_reasons = 4'b0000;
    mark = copies.size();
    put(0, list[12], 3, partial_strb());
    wait_cycles(1100);
    if (copies.size() != mark) begin
      fail("evict: a block left with idle eviction off");
    end

    note("evict: flush");
    allowed_reasons = 4'b1000;
    flush();
    wait_sent();
    wait_cycles(40);
    wait_quiet(100);
    if (count_copies(list[11], mark) != 1 || count_copies(list[12], mark) != 1) begin
      fail("evict: the flush did not take every open block once");
    end

    // Idle eviction window in every slice: between 64 * (limit - 1) + 1 and 64 * limit cycles after the last
    // write, plus the way to stage T and to the port, and the blocks that leave ahead
    note("evict: idle limit of two ticks in every slice");
    set_idle_limit(2);
    wait_sent();
    wait_cycles(20);
    allowed_reasons = 4'b0010;
    mark = copies.size();
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      blocks_of_slice(s, base + 30'h100, 1, list);
      one[s] = list[0];
      put(0, one[s], 3 + s, partial_strb());
    end
    wait_sent();
    wait_blocks(mark, NUM_SLICES, 2 * IDLE_TICK_CYCLES + IDLE_SLACK + NUM_SLICES * BLOCK_BEATS);
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      expect_left(one[s], mark, REASON_EVICTED, 32'h1 << (3 + s), "evict: an idle block");
      check_idle_time(one[s], mark, 2, NUM_SLICES);
    end

    // Lowering the limit below the age of open entries evicts them at the next tick
    note("evict: a lower limit takes older open entries at the next tick");
    set_idle_limit(0);
    wait_sent();
    wait_cycles(20);
    allowed_reasons = 4'b0000;
    mark = copies.size();
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      blocks_of_slice(s, base + 30'h200, 1, list);
      one[s] = list[0];
      put(0, one[s], 10 + s, partial_strb());
    end
    wait_sent();
    wait_cycles(5 * IDLE_TICK_CYCLES);
    allowed_reasons = 4'b0010;
    set_idle_limit(3);
    wait_sent();
    changed = cycle;
    wait_blocks(mark, NUM_SLICES, IDLE_TICK_CYCLES + IDLE_SLACK + NUM_SLICES * BLOCK_BEATS);
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      expect_left(one[s], mark, REASON_EVICTED, 32'h1 << (10 + s), "evict: an open block older than the new limit");
      index = find_copy(one[s], mark);
      if (index >= 0 && copies[index].header_cycle > changed + IDLE_TICK_CYCLES + IDLE_SLACK + NUM_SLICES * BLOCK_BEATS) begin
        fail($sformatf("evict: block %h older than the new limit left %0d cycles after the limit was written",
                       one[s], copies[index].header_cycle - changed));
      end
    end

    // Every entry of every slice ages: 32 open blocks in each slice, all evicted as idle
    note($sformatf("evict: idle limit of %0d ticks on all 32 entries of every slice", ALL_ENTRIES_LIMIT));
    set_idle_limit(ALL_ENTRIES_LIMIT);
    wait_sent();
    wait_cycles(20);
    mark = copies.size();
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      blocks_of_slice(s, base + 30'h1000, 32, list);
      /* verilator unroll_disable */
      for (int i = 0; i < 32; i++) begin
        every[32 * s + i] = list[i];
      end
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 32; i++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < NUM_SLICES; s++) begin
        put(0, every[32 * s + i], i, partial_strb());
      end
    end
    wait_sent();
    wait_blocks(mark, 32 * NUM_SLICES, ALL_ENTRIES_LIMIT * IDLE_TICK_CYCLES + IDLE_SLACK + 32 * NUM_SLICES * BLOCK_BEATS);
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 32; i++) begin
        expect_left(every[32 * s + i], mark, REASON_EVICTED, 32'h1 << i, "evict: one of 32 idle blocks of a slice");
        check_idle_time(every[32 * s + i], mark, ALL_ENTRIES_LIMIT, 32 * NUM_SLICES);
      end
    end

    // Rewrite every entry half a tick before the earliest idle eviction, 64 * (REFRESH_LIMIT - 1) + 1 cycles after
    // its last write. Every second gap then holds REFRESH_LIMIT - 1 ticks, and an entry aged one tick early leaves.
    note($sformatf("evict: all 32 entries of every slice rewritten every %0d cycles with a limit of %0d ticks",
                   REFRESH_CYCLES, REFRESH_LIMIT));
    set_idle_limit(REFRESH_LIMIT);
    wait_sent();
    wait_cycles(20);
    allowed_reasons = 4'b0000;
    mark = copies.size();
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      blocks_of_slice(s, base + 30'h2000, 32, list);
      /* verilator unroll_disable */
      for (int i = 0; i < 32; i++) begin
        every[32 * s + i] = list[i];
      end
    end
    /* verilator unroll_disable */
    for (int round = 0; round < REFRESH_ROUNDS; round++) begin
      started = cycle;
      /* verilator unroll_disable */
      for (int i = 0; i < 32 * NUM_SLICES; i++) begin
        put(i % 2, every[i], round, ALL_BYTES);
      end
      wait_sent();
      if (cycle - started > REFRESH_CYCLES) begin
        fail($sformatf("evict: round %0d of rewrites took %0d cycles, longer than %0d", round, cycle - started,
                       REFRESH_CYCLES));
      end
      while (cycle - started < REFRESH_CYCLES) begin
        @(posedge clk);
      end
    end
    wait_cycles(20);
    if (copies.size() != mark) begin
      fail($sformatf("evict: %0d blocks rewritten within their idle time left", copies.size() - mark));
    end

    // Flush the rewritten blocks
    allowed_reasons = 4'b1000;
    flush();
    wait_sent();
    wait_blocks(mark, 32 * NUM_SLICES, 32 * NUM_SLICES * BLOCK_BEATS + IDLE_SLACK);
    /* verilator unroll_disable */
    for (int i = 0; i < 32 * NUM_SLICES; i++) begin
      expect_left(every[i], mark, REASON_FLUSHED, (32'h1 << REFRESH_ROUNDS) - 1, "evict: a rewritten block");
    end
    set_idle_limit(0);
    wait_sent();
    finish_run();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Configuration

  task automatic test_config();
    logic [29:0] base;
    logic [29:0] list [$];
    logic [29:0] block;
    logic [255:0] data;
    request_t request;
    string wrong;
    string detail;
    int mark;
    int index;
    int count;
    longint written;
    base = 30'h0060_0000;

    // Combining off: every write leaves on its own
    note("config: combining off");
    set_enable(1'b0);
    wait_sent();
    wait_cycles(40);
    allowed_reasons = 4'b0010;
    mark = copies.size();
    block = base + 30'h1;
    put(0, block, 0, partial_strb());
    put(0, block, 1, ALL_BYTES);
    put(0, block, 2, partial_strb());
    put(0, block, 1, ALL_BYTES);
    put(1, base + 30'h2, 1, ALL_BYTES);
    put(1, base + 30'h2, 3, partial_strb());
    wait_sent();
    wait_cycles(40);
    wait_quiet(100);
    if (count_copies(block, mark) != 4 || count_copies(base + 30'h2, mark) != 2) begin
      fail($sformatf("config: with combining off, %0d and %0d blocks left, expected 4 and 2", count_copies(block, mark),
                     count_copies(base + 30'h2, mark)));
    end
    /* verilator unroll_disable */
    for (int i = mark; i < copies.size(); i++) begin
      if ($countones(copies[i].valid) != 1) begin
        fail("config: with combining off a block left with more than one granule");
      end
    end

    // Combining on again
    note("config: combining on");
    set_enable(1'b1);
    wait_sent();
    wait_cycles(40);
    allowed_reasons = 4'b0000;
    mark = copies.size();
    /* verilator unroll_disable */
    for (int g = 0; g < 4; g++) begin
      put(0, base + 30'h3, g, partial_strb());
      wait_cycles(30);
    end
    wait_cycles(200);
    if (copies.size() != mark) begin
      fail("config: a block left with combining on and no limit");
    end
    allowed_reasons = 4'b1000;
    flush();
    wait_sent();
    wait_cycles(40);
    wait_quiet(100);
    if (count_copies(base + 30'h3, mark) != 1) begin
      fail("config: four writes to one block did not combine");
    end

    // Idle limit of one tick
    note("config: idle limit of one tick");
    set_idle_limit(1);
    wait_sent();
    wait_cycles(20);
    allowed_reasons = 4'b0010;
    mark = copies.size();
    put(1, base + 30'h4, 9, partial_strb());
    wait_sent();
    written = cycle;
    wait_copy(base + 30'h4, mark, 400, index);
    if (index >= 0 && copies[index].header_cycle > written + IDLE_TICK_CYCLES + 33 + 60) begin
      fail($sformatf("config: idle block left %0d cycles after its write with a limit of one tick",
                     copies[index].header_cycle - written));
    end
    set_idle_limit(0);
    wait_sent();
    wait_cycles(20);

    // A flush is ordered behind every earlier write of port 0
    note("config: flush right behind port-0 writes to 16 blocks");
    allowed_reasons = 4'b1000;
    mark = copies.size();
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++) begin
      put(0, base + 30'h10 + 30'(i), i, partial_strb());
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      put(1, base + 30'h40 + 30'(i), 31 - i, ALL_BYTES);
    end
    flush();
    wait_sent();
    wait_cycles(40);
    wait_quiet(100);
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++) begin
      if (count_copies(base + 30'h10 + 30'(i), mark) != 1) begin
        fail($sformatf("config: block %0d written on port 0 before the flush was not flushed", i));
      end
    end
    flush();
    wait_sent();
    wait_cycles(40);
    wait_quiet(100);

    // Dwords with a strobe bit clear and other register indices are ignored
    note("config: partial dwords and other indices are ignored");
    request.gaddr = {CONFIG_BLOCK, 5'd0};
    request.data = '0;
    request.data[63:32] = 32'h1;
    request.strb = 32'hffff_ffe7;
    request.gap = 0;
    write_queue[0].push_back(request);
    request.gaddr = {CONFIG_BLOCK, 5'd1};
    request.data = '0;
    request.strb = ALL_BYTES;
    write_queue[0].push_back(request);
    request.gaddr = {CONFIG_BLOCK, 5'd0};
    request.data = '0;
    request.data[31:0] = 32'h1;
    request.data[63:32] = 32'h1;
    request.strb = 32'h0000_007f;
    write_queue[0].push_back(request);
    wait_sent();
    wait_cycles(40);
    allowed_reasons = 4'b0000;
    mark = copies.size();
    put(0, base + 30'h5, 0, partial_strb());
    put(0, base + 30'h5, 1, partial_strb());
    wait_cycles(300);
    if (copies.size() != mark) begin
      fail("config: an ignored dword changed the configuration");
    end

    // Port 1 writes to the configuration block are data
    note("config: port-1 writes to the configuration block are data");
    data = pattern(pattern_tag++);
    data[31:0] = 32'h2;
    data[63:32] = 32'h1;
    put_data(1, CONFIG_BLOCK, 0, data, ALL_BYTES);
    put(1, CONFIG_BLOCK, 1, partial_strb());
    wait_sent();
    wait_cycles(40);
    put(0, base + 30'h5, 2, partial_strb());
    wait_cycles(300);
    if (copies.size() != mark) begin
      fail("config: a port-1 write to the configuration block acted as configuration");
    end
    allowed_reasons = 4'b1000;
    flush();
    wait_sent();
    wait_cycles(40);
    wait_quiet(100);
    index = find_copy(CONFIG_BLOCK, mark);
    if (count_copies(CONFIG_BLOCK, mark) != 1 || index < 0 || copies[index].valid != 32'h3) begin
      fail("config: the port-1 data in the configuration block did not leave once with its two granules");
    end
    if (count_copies(base + 30'h5, mark) != 1) begin
      fail("config: three writes to one block did not combine");
    end

    // A port-0 write that fills a block is stored before a flush that follows it, so the block leaves as filled.
    // The two are one to four cycles apart, so that both are in the slice pipeline together.
    note("config: a flush one to four cycles after the port-0 write that fills a block, in every slice");
    allowed_reasons = 4'b1001;
    /* verilator unroll_disable */
    for (int spacing = 1; spacing <= 4; spacing++) begin
      wrong = "";
      detail = "";
      /* verilator unroll_disable */
      for (int s = 0; s < NUM_SLICES; s++) begin
        blocks_of_slice(s, base + 30'h100 + 30'(16 * spacing), 1, list);
        block = list[0];
        mark = copies.size();

        // Write granules 0 to 30 and let them pass
        /* verilator unroll_disable */
        for (int g = 0; g < 31; g++) begin
          put(0, block, g, ALL_BYTES);
        end
        wait_sent();
        wait_cycles(10);

        // Write granule 31 and the flush at the given spacing
        clear_accepts();
        put(0, block, 31, ALL_BYTES);
        flush(spacing - 1);
        wait_sent();
        if (accept_count[0] != 2 || accept_last[0] - accept_first[0] != spacing) begin
          fail($sformatf("config: bench: the flush was accepted %0d cycles after granule 31, not %0d",
                         accept_last[0] - accept_first[0], spacing));
        end
        wait_copy(block, mark, 300, index);
        wait_quiet(50);

        // Check the header of the filled block
        if (index >= 0) begin
          if (count_copies(block, mark) != 1 || copies[index].reason != REASON_FILLED || !copies[index].complete ||
              copies[index].valid != ALL_BYTES || copies[index].partial != '0) begin
            if (wrong == "") begin
              detail = $sformatf("block %h left %0d time(s), first with reason %0d, complete %0d, valid %h, partial %h",
                                 block, count_copies(block, mark), copies[index].reason, copies[index].complete,
                                 copies[index].valid, copies[index].partial);
            end
            wrong = $sformatf("%s %0d", wrong, s);
          end
        end
      end
      if (wrong != "") begin
        fail($sformatf("config: flush accepted %0d cycle(s) after the write that fills a block: in slices%s the block did not leave once as filled and complete (%s)",
                       spacing, wrong, detail));
      end else begin
        note($sformatf("config: flush accepted %0d cycle(s) after the filling write, the block left filled in every slice",
                       spacing));
      end
    end

    // Fill every entry of a slice with a complete block behind a held egress, then turn combining off and write one
    // granule to 32 more blocks of the slice. Those writes wait for entries and take each one as soon as its filled
    // block has left, and they must still leave as evicted. One slice at a time keeps a write waiting at its stage
    // T whenever an entry is freed.
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      note($sformatf("config: combining off into entries that filled blocks have just freed, slice %0d", s));
      allowed_reasons = 4'b0011;
      eg_force_low = 1'b1;
      mark = copies.size();
      blocks_of_slice(s, base + 30'h2000 + 30'(s * 'h200), 64, list);
      /* verilator unroll_disable */
      for (int i = 0; i < 32; i++) begin
        put_block(i % 2, list[i]);
      end
      wait_sent();
      wait_cycles(40);
      set_enable(1'b0);
      /* verilator unroll_disable */
      for (int i = 32; i < 64; i++) begin
        put(0, list[i], i - 32, ALL_BYTES);
      end
      wait_cycles(100);
      eg_force_low = 1'b0;
      wait_sent();
      wait_blocks(mark, 64, 64 * BLOCK_BEATS + 500);
      set_enable(1'b1);
      wait_sent();
      wait_cycles(40);
      /* verilator unroll_disable */
      for (int i = 0; i < 32; i++) begin
        expect_left(list[i], mark, REASON_FILLED, ALL_BYTES, "config: a filled block ahead of the reuse");
        expect_left(list[32 + i], mark, REASON_EVICTED, 32'h1 << i,
                    "config: a block written with combining off into a freed entry");
      end
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Seeded random traffic; ports own alternate granules so that no byte is written by both

  task automatic random_mix(int operations, bit with_config, bit toggle);
    logic [29:0] base;
    logic [29:0] block;
    int g;
    int tag;
    int off_left;
    logic [29:0] recent [8];
    base = 30'h0070_0000 + 30'(below(64) * 1024);
    off_left = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      recent[i] = base;
    end
    /* verilator unroll_disable */
    for (int n = 0; n < operations; n++) begin
      while (write_queue[0].size() > 24 || write_queue[1].size() > 24) begin
        @(posedge clk);
      end
      block = base + 30'(below(256));
      g = below(32);
      recent[n % 8] = block;
      case (below(100)) inside
        [0:29]: put(g % 2, block, g, ALL_BYTES, chance(20) ? below(3) : 0);
        [30:49]: put(g % 2, block, g, partial_strb(), chance(20) ? below(3) : 0);
        [50:57]: begin
          /* verilator unroll_disable */
          for (int i = 0; i < 32; i++) begin
            put(i % 2, block, i, ALL_BYTES);
          end
        end
        [58:69]: begin
          if (snoop_queue.size() < 4) begin
            snoop(chance(15) ? base + 30'h1000 + 30'(below(64)) : recent[below(8)], 1'b0, tag, below(4));
          end
        end
        [70:73]: begin
          if (with_config) begin
            set_idle_limit(below(3) == 0 ? 0 : 3 + below(6));
          end
        end
        [74:75]: begin
          if (with_config) begin
            flush();
          end
        end
        [76:76]: begin
          if (with_config && off_left == 0) begin
            set_enable(1'b0);
            off_left = 2 + below(4);
          end
        end
        [77:89]: wait_cycles(below(30));
        default: begin
          if (toggle) begin
            eg_ready_percent = 40 + below(61);
            valid_percent[0] = 30 + below(71);
            valid_percent[1] = 30 + below(71);
            snoop_percent = 30 + below(71);
          end else begin
            case (below(4))
              0: eg_ready_percent = 100;
              1: eg_ready_percent = 80;
              default: eg_ready_percent = 50;
            endcase
          end
        end
      endcase
      if (off_left > 0) begin
        off_left--;
        if (off_left == 0) begin
          set_enable(1'b1);
        end
      end
      if (n % 200 == 199) begin
        note($sformatf("random: %0d operations, %0d writes, %0d blocks out", n + 1, writes_total, copies.size()));
      end
    end
    if (off_left > 0) begin
      set_enable(1'b1);
    end
  endtask

  task automatic test_random();
    note($sformatf("random: seed %0d", seed));
    allowed_reasons = ALL_REASONS;
    random_mix(700, 1'b1, 1'b0);
    finish_run();
  endtask

  // Blocks of other slices that can leave while a slice waits with a block queued. The inputs of every stage of
  // the collector take turns, and a stage is one input of the next, so a slice gets one turn in the product of
  // the input counts from its own stage to the port. A stage may already hold a block when the wait starts.
  function automatic int turn_period(int slice);
    int period;
    int inputs;
    period = 1;
    /* verilator unroll_disable */
    for (int h = slice / 2; h < (NUM_SLICES + 1) / 2; h++) begin
      inputs = (h > 0 ? 1 : 0) + (NUM_SLICES - 2 * h < 2 ? NUM_SLICES - 2 * h : 2);
      period *= inputs;
    end
    return period;
  endfunction

  // Input of collector stage h that a slice's blocks use: 0 for the previous stage, then the stage's own slices
  function automatic int stage_input(int stage, int slice);
    if (stage > 0 && slice < 2 * stage) begin
      return 0;
    end
    return slice - 2 * stage + (stage > 0 ? 1 : 0);
  endfunction

  // The inputs of a stage take turns: while one input has a block waiting, no other input sends two blocks
  // through the stage. Blocks of the copies from position from on are checked at every stage, with each block
  // assumed to wait at its stage from the start.
  task automatic check_turns(int from, int count, string what);
    int stream [$];
    int last_seen [3];
    int last_block [3];
    int previous;
    int input_index;
    /* verilator unroll_disable */
    for (int h = 0; h < (NUM_SLICES + 1) / 2; h++) begin
      stream.delete();
      /* verilator unroll_disable */
      for (int j = from; j < from + count && j < copies.size(); j++) begin
        if (slice_of(copies[j].block) < 2 * h + 2) begin
          stream.push_back(stage_input(h, slice_of(copies[j].block)));
        end
      end
      /* verilator unroll_disable */
      for (int i = 0; i < 3; i++) begin
        last_seen[i] = -1;
        last_block[i] = -1;
      end
      /* verilator unroll_disable */
      for (int k = 0; k < stream.size(); k++) begin
        last_block[stream[k]] = k;
      end
      /* verilator unroll_disable */
      for (int k = 0; k < stream.size(); k++) begin
        input_index = stream[k];
        previous = last_seen[input_index];
        if (previous >= 0) begin
          /* verilator unroll_disable */
          for (int other = 0; other < 3; other++) begin
            if (other != input_index && last_seen[other] < previous && last_block[other] > k) begin
              fail($sformatf("%s: stage %0d passed two blocks of its input %0d (blocks %0d and %0d at the stage) while input %0d had a block waiting",
                             what, h, input_index, previous, k, other));
            end
          end
        end
        last_seen[input_index] = k;
      end
    end
  endtask

  // Queue blocks behind a held egress, count[s] in slice s, then let them all drain with eg_ready high
  task automatic drain_in_turns(logic [29:0] start, int count [NUM_SLICES]);
    logic [29:0] list [$];
    int remaining [NUM_SLICES];
    int waiting [NUM_SLICES];
    int total;
    int mark;
    int slice;
    longint span;
    string order;
    allowed_reasons = 4'b0001;
    eg_force_low = 1'b1;
    total = 0;
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      blocks_of_slice(s, start, count[s], list);
      /* verilator unroll_disable */
      for (int i = 0; i < count[s]; i++) begin
        put_block((s + i) % 2, list[i]);
      end
      remaining[s] = count[s];
      waiting[s] = 0;
      total += count[s];
    end
    wait_sent();
    wait_cycles(60);
    mark = copies.size();
    eg_force_low = 1'b0;
    wait_blocks(mark, total, total * BLOCK_BEATS + 200);
    if (copies.size() < mark + total) begin
      return;
    end

    // Switching blocks costs no cycle, so the port sends every beat back to back
    span = copies[mark + total - 1].header_cycle - copies[mark].first_cycle + 1;
    if (span != total * BLOCK_BEATS) begin
      fail($sformatf("backpressure: %0d queued blocks took %0d cycles at the port with eg_ready high, expected %0d",
                     total, span, total * BLOCK_BEATS));
    end

    // No slice with a block queued waits longer than its turn
    order = "";
    /* verilator unroll_disable */
    for (int j = mark; j < mark + total; j++) begin
      slice = slice_of(copies[j].block);
      order = $sformatf("%s%0d", order, slice);
      /* verilator unroll_disable */
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (s != slice && remaining[s] > 0) begin
          waiting[s]++;
          if (waiting[s] == turn_period(s) + 1) begin
            fail($sformatf("backpressure: slice %0d waits with a block queued while %0d blocks of other slices leave, at most %0d expected",
                           s, waiting[s], turn_period(s)));
          end
        end
      end
      waiting[slice] = 0;
      remaining[slice]--;
    end
    note($sformatf("backpressure: slices in order of leaving %s, %0d cycles", order, span));
    check_turns(mark, total, "backpressure");
  endtask

  // Fill the in-flight table as far as the write buffers allow. Every entry is queued behind a held egress, and
  // writes to new blocks then stall in stage T and fill the slice inputs, the spine hops and the port buffers. One
  // block of slice 0 is let out, and the writes waiting for slice 0 pass stage T while the ports refill. The first
  // stalled write holds the lowest slot, so a write handed a slot that is still in use would drop it from the
  // in-flight table, and a snoop of its block would miss.
  task automatic fill_slots(logic [29:0] start);
    logic [29:0] list [$];
    logic [29:0] held;
    logic [29:0] stream;
    int route [$];
    int mark;
    int waited;
    int tag;
    snoop_result_t result;
    string answer;

    note("backpressure: writes stalled in stage T and a burst into slice 0 fill the in-flight slots");
    allowed_reasons = 4'b1101;
    eg_force_low = 1'b1;

    // Queue every entry of slice 0 first, so that its block holds every egress stage
    blocks_of_slice(0, start, NUM_ENTRIES, list);
    /* verilator unroll_disable */
    for (int i = 0; i < NUM_ENTRIES; i++) begin
      put(0, list[i], 0, ALL_BYTES);
    end
    flush();
    wait_sent();
    wait_cycles(100);

    // Queue every entry of the other slices
    /* verilator unroll_disable */
    for (int s = 1; s < NUM_SLICES; s++) begin
      blocks_of_slice(s, start, NUM_ENTRIES, list);
      /* verilator unroll_disable */
      for (int i = 0; i < NUM_ENTRIES; i++) begin
        put(0, list[i], 0, ALL_BYTES);
      end
    end
    flush();
    wait_sent();
    wait_cycles(100);

    // Order the stalled writes so that each slice input and each spine hop after the first fills exactly.
    // One write too many would wait in the first hop and hold slice 0 as well.
    /* verilator unroll_disable */
    for (int h = (NUM_SLICES - 1) / 2; h >= 1; h--) begin
      /* verilator unroll_disable */
      for (int s = 2 * h + 1; s >= 2 * h; s--) begin
        if (s < NUM_SLICES) begin
          repeat (3) route.push_back(s);
        end
      end
      repeat (2) route.push_back(NUM_SLICES - 1);
    end
    repeat (3) route.push_back(1);

    // Stall them on port 0 alone, the first one while every slot is free
    /* verilator unroll_disable */
    for (int i = 0; i < route.size(); i++) begin
      blocks_of_slice(route[i], start + 30'h1000 + 30'(64 * i), 1, list);
      if (i == 0) begin
        held = list[0];
      end
      put(0, list[0], i % 32, ALL_BYTES);
    end
    wait_sent();
    wait_cycles(20);

    // Stall a stream to one block of slice 0 behind them. Granule 31 is never written, so the block stays open.
    blocks_of_slice(0, start + 30'h2000, 1, list);
    stream = list[0];
    repeat (4) begin
      /* verilator unroll_disable */
      for (int g = 0; g < 31; g++) begin
        put(g % 2, stream, g, ALL_BYTES);
      end
    end
    wait_cycles(60);

    // Let exactly one block out, which must be the one of slice 0
    mark = copies.size();
    eg_force_low = 1'b0;
    waited = 0;
    while (copies.size() == mark && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    eg_force_low = 1'b1;
    if (copies.size() == mark) begin
      fail("backpressure: no block left after the egress was released");
    end else if (slice_of(copies[mark].block) != 0) begin
      fail($sformatf("backpressure: block %h of slice %0d left first, but a block of slice 0 held every egress stage",
                     copies[mark].block, slice_of(copies[mark].block)));
    end
    wait_sent();
    wait_cycles(20);

    // Snoop the first stalled write, which cannot have passed stage T while its slice has every entry queued
    snoop(held, 1'b0, tag);
    wait_cycles(40);
    eg_force_low = 1'b0;
    snoop_result(tag, result, 10000);
    if (results.exists(tag)) begin
      answer = result.hit ? "hit" : "miss";
      note($sformatf("backpressure: snoop of the stalled block %h answered %s after %0d cycles", held, answer,
                     result.latency));
    end

    // Drain before the next step
    flush();
    wait_sent();
    wait_cycles(40);
    wait_quiet(100);
  endtask

  task automatic test_backpressure();
    int count [NUM_SLICES];

    // Every slice has blocks queued until the end
    note("backpressure: four blocks queued in every slice leave in turns and without a gap");
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      count[s] = 4;
    end
    drain_in_turns(30'h0071_0000, count);

    // The slices of the last stage outlast the others, which then leave that stage to them alone
    note("backpressure: the two slices of the last stage drain after the others have finished");
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      count[s] = s / 2 == (NUM_SLICES - 1) / 2 ? 7 : 1;
    end
    drain_in_turns(30'h0071_1000, count);

    fill_slots(30'h0072_0000);

    note("backpressure: eg_ready and every valid toggle at random");
    allowed_reasons = 4'b0111;
    eg_ready_percent = 50;
    valid_percent[0] = 50;
    valid_percent[1] = 50;
    snoop_percent = 50;
    random_mix(700, 1'b0, 1'b1);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Reset in mid-traffic

  // Review finding 15: hold reset the minimum time; accesses queued during it meet the first cycle of ready
  task automatic reset_now(string what, logic [29:0] fresh);
    int tag;
    note($sformatf("reset: %0d cycles %s", RESET_CYCLES, what));
    rst_n <= 1'b0;
    wait_cycles(QUIET_EDGE + 1);
    eg_force_low = 1'b0;
    eg_hold_after = 0;
    eg_ready_percent = 100;
    put(0, fresh, 0, ALL_BYTES);
    put(1, fresh + 30'h1, 1, ALL_BYTES);
    snoop(fresh + 30'h2, 1'b1, tag);
    wait_cycles(RESET_CYCLES - QUIET_EDGE - 1);
    rst_n <= 1'b1;
  endtask

  // The writes of the first cycle with ready high were handled: their blocks hit and leave
  task automatic check_first_writes(logic [29:0] fresh);
    int index;
    int mark;
    wait_ready();
    wait_sent();
    wait_cycles(30);
    mark = copies.size();
    expect_snoop(fresh, 1'b1, "the block written in the first cycle after reset on port 0");
    expect_snoop(fresh + 30'h1, 1'b1, "the block written in the first cycle after reset on port 1");
    wait_copy(fresh, mark, 500, index);
    wait_copy(fresh + 30'h1, mark, 500, index);
    expect_left(fresh, mark, REASON_SNOOPED, 32'h1, "reset: a block written on port 0 in the first cycle after reset");
    expect_left(fresh + 30'h1, mark, REASON_SNOOPED, 32'h2, "reset: a block written on port 1 in the first cycle after reset");
    check_combining(fresh + 30'h8);
  endtask

  // After reset every slice combines (enable 1) and holds open blocks (idle limit 0) until a flush
  task automatic check_combining(logic [29:0] start);
    logic [29:0] list [$];
    logic [29:0] pick [NUM_SLICES];
    logic [3:0] saved;
    int mark;
    saved = allowed_reasons;
    wait_quiet(50);
    note("reset: two writes to one block in every slice combine and stay until a flush");
    allowed_reasons = 4'b0000;
    mark = copies.size();
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      blocks_of_slice(s, start, 1, list);
      pick[s] = list[0];
      put(s % 2, pick[s], 1, partial_strb());
      put(s % 2, pick[s], 2, ALL_BYTES);
    end
    wait_sent();
    wait_cycles(COMBINE_WAIT);
    if (copies.size() != mark) begin
      fail($sformatf("reset: %0d blocks left within %0d cycles with combining on and idle eviction off", copies.size() - mark,
                     COMBINE_WAIT));
    end
    allowed_reasons = 4'b1000;
    flush();
    wait_sent();
    wait_cycles(40);
    wait_quiet(100);
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      expect_left(pick[s], mark, REASON_FLUSHED, 32'h6, "reset: a block written twice after reset");
    end
    allowed_reasons = saved;
  endtask

  // Reset with the egress held, without new traffic in it
  task automatic reset_held(string what);
    note($sformatf("reset: %0d cycles %s", RESET_CYCLES, what));
    rst_n <= 1'b0;
    wait_cycles(QUIET_EDGE + 1);
    eg_force_low = 1'b0;
    eg_hold_after = 0;
    wait_cycles(RESET_CYCLES - QUIET_EDGE - 1);
    rst_n <= 1'b1;
  endtask

  // Writes on both ports every cycle into a reset, then none; snoop the blocks of the last writes accepted
  task automatic stream_into_reset(logic [29:0] start);
    localparam int STREAM_WRITES = 24;
    localparam int SNOOPED = 4;
    int waited;
    int taken [2];
    longint edge0;
    wait_quiet(50);
    wait_ready();
    valid_percent[0] = 100;
    valid_percent[1] = 100;
    /* verilator unroll_disable */
    for (int i = 0; i < STREAM_WRITES; i++) begin
      put(0, start + 30'(2 * i), 0, ALL_BYTES);
      put(1, start + 30'(2 * i + 1), 0, ALL_BYTES);
    end
    waited = 0;
    while ((write_queue[0].size() > STREAM_WRITES / 2 || write_queue[1].size() > STREAM_WRITES / 2) &&
           waited < 200) begin
      @(posedge clk);
      waited++;
    end
    rst_n <= 1'b0;
    wait_cycles(QUIET_EDGE + 1);
    // reset_low counts the edges that sampled rst_n low, the first of them edge 0
    edge0 = cycle - longint'(reset_low) + 1;
    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++) begin
      taken[p] = STREAM_WRITES - write_queue[p].size();
      note($sformatf("reset: port %0d accepted %0d of %0d writes, the last at edge %0d of the reset", p, taken[p],
                     STREAM_WRITES, int'(accept_last[p] - edge0)));
      // The ports take writes up to edge 2, and with both writing they take turns; a port that stopped earlier
      // would leave nothing in flight for the reset to drop
      if (accept_last[p] < edge0 + 1) begin
        fail($sformatf("reset: port %0d accepted no write at edge 1 or 2 of the reset", p));
      end
    end
    withdraw_writes = 1'b1;
    wait_cycles(RESET_CYCLES - QUIET_EDGE - 1);
    rst_n <= 1'b1;
    wait_ready();
    /* verilator unroll_disable */
    for (int k = 0; k < SNOOPED; k++) begin
      /* verilator unroll_disable */
      for (int p = 0; p < 2; p++) begin
        if (taken[p] - 1 - k >= 0) begin
          expect_snoop(start + 30'(2 * (taken[p] - 1 - k) + p), 1'b0,
                       $sformatf("the write on port %0d taken %0d before the last ahead of the reset", p, k));
        end
      end
    end
  endtask

  task automatic test_reset();
    localparam int HOLD_POINTS = 12;
    logic [29:0] base;
    logic [29:0] list [$];
    int tag;
    int waited;
    int mark;
    int index;
    base = 30'h0080_0000;
    allowed_reasons = 4'b0111;

    // Review finding 12: reset with a block cut short under egress back pressure
    note("reset: traffic with a block held mid-way at the egress port");
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) begin
      put_block(1, base + 30'(i));
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 10; i++) begin
      put(0, base + 30'h20, 5, partial_strb());
    end
    eg_hold_after = 17;
    waited = 0;
    while (!eg_force_low && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!eg_force_low) begin
      fail("reset: no block reached the egress port");
    end
    wait_cycles(5);
    reset_now("with beat 17 waiting at the egress port", base + 30'h100);
    check_first_writes(base + 30'h100);

    // Mid-merge: partial writes to one granule in flight
    note("reset: partial writes to one granule in flight");
    /* verilator unroll_disable */
    for (int i = 0; i < 24; i++) begin
      put(0, base + 30'h30, 6, partial_strb());
      put(1, base + 30'h30, 7 + 2 * (i % 4), ALL_BYTES);
    end
    waited = 0;
    while (write_queue[0].size() > 14 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    reset_now("with merges in flight", base + 30'h110);
    put(0, base + 30'h30, 6, 32'h0000_000f);
    check_first_writes(base + 30'h110);

    // Configuration returns to its reset values
    note("reset: configuration returns to enable 1, idle limit 0");
    set_enable(1'b0);
    set_idle_limit(1);
    put(0, base + 30'h40, 0, partial_strb());
    wait_sent();
    wait_cycles(40);
    reset_now("after combining off and an idle limit", base + 30'h120);
    check_first_writes(base + 30'h120);
    wait_quiet(50);
    allowed_reasons = 4'b0000;
    mark = copies.size();
    put(0, base + 30'h41, 0, partial_strb());
    put(1, base + 30'h41, 1, ALL_BYTES);
    wait_cycles(300);
    if (copies.size() != mark) begin
      fail("reset: a block left although combining is on and idle eviction off after reset");
    end

    // A snoop waiting behind a write when reset comes
    note("reset: a snoop in flight");
    allowed_reasons = 4'b0111;
    put(0, base + 30'h50, 0, ALL_BYTES);
    snoop(base + 30'h50, 1'b0, tag);
    wait_cycles(3);
    reset_now("with a snoop in flight", base + 30'h130);
    check_first_writes(base + 30'h130);

    // Writes at full rate on both ports until the reset takes them, and none after it. The reset drops every write
    // in flight (specification, section Reset), so a snoop of any of their blocks after it misses at the exact
    // latency of section Snoop. The in-flight table holds a snoop while it counts a write to the snoop's block, so
    // a count left from before the reset would hold it until a later write passed stage T, and with no writes after
    // the reset the bench's wait for the answer runs out.
    note("reset: writes on both ports at full rate until the reset takes the ports, then snoops of their blocks");
    stream_into_reset(base + 30'h4000);

    // Review finding 12: reset while a slice's block waits under back pressure around its last beat and header.
    // The hold point sweeps over the beats that the collector and the port can hold, so that in every slice the
    // header waits in the slice itself at one of them.
    allowed_reasons = 4'b0001;
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SLICES; s++) begin
      note($sformatf("reset: slice %0d, egress held %0d to 32 beats into a block", s, 32 - HOLD_POINTS + 1));
      blocks_of_slice(s, base + 30'h1000, 2 * HOLD_POINTS, list);
      /* verilator unroll_disable */
      for (int k = 0; k < HOLD_POINTS; k++) begin
        put_block(1, list[2 * k]);
        eg_hold_after = 32 - HOLD_POINTS + 1 + k;
        waited = 0;
        while (!eg_force_low && waited < 500) begin
          @(posedge clk);
          waited++;
        end
        if (!eg_force_low) begin
          fail($sformatf("reset: block %h of slice %0d did not reach the egress port", list[2 * k], s));
        end
        wait_cycles(12);
        reset_held($sformatf("with slice %0d held after %0d beats", s, 32 - HOLD_POINTS + 1 + k));
        wait_ready();

        // The first block after reset leaves whole
        mark = copies.size();
        put_block(0, list[2 * k + 1]);
        wait_copy(list[2 * k + 1], mark, 300, index);
        if (index >= 0 && (copies[index].reason != REASON_FILLED || !copies[index].complete || index != mark)) begin
          fail($sformatf("reset: the first block after reset in slice %0d is not the full block written", s));
        end
      end
    end
    check_combining(base + 30'h2000);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------------------------
  // MBIST

  // Wait for done after a start
  task automatic wait_march();
    int waited;
    waited = 0;
    while (mbist_done_edge < 0 && waited < MBIST_LIMIT + 100) begin
      @(posedge clk);
      waited++;
    end
    if (mbist_done_edge < 0) begin
      fail($sformatf("mbist: no done within %0d cycles", MBIST_LIMIT + 100));
    end
  endtask

  // Shift the result register out. The output shows bit 0, so bit i is seen one cycle after the i-th shift edge.
  task automatic shift_results();
    mbist_bits.delete();
    tst_mbist_shift <= 1'b1;
    while (mbist_bits.size() < MBIST_BITS + 1) begin
      @(posedge clk);
    end
    tst_mbist_shift <= 1'b0;
  endtask

  // Change the start pin at a falling edge, half a cycle away from the edge that samples it. Driven at the rising
  // edge from this process, a netlist in Verilator saw the new level one edge later than the monitor did.
  task automatic set_mbist_start(logic level);
    @(negedge clk);
    tst_mbist_start <= level;
  endtask

  task automatic test_mbist();
    localparam int START_HOLD = 64;
    localparam int DONE_FALL_EDGES = 2;
    longint cycles;
    int passes;

    // Review finding 12: the mode changes only under reset, here in its last cycle
    note("mbist: enter MBIST mode under reset");
    rst_n <= 1'b0;
    wait_cycles(QUIET_EDGE + 1);
    put(0, 30'h0090_0000, 0, ALL_BYTES);
    put(1, 30'h0090_0001, 0, ALL_BYTES);
    wait_cycles(RESET_CYCLES - QUIET_EDGE - 2);
    tst_mbist_mode <= 1'b1;
    wait_cycles(1);
    rst_n <= 1'b1;
    wait_cycles(40);
    if (tst_mbist_done) begin
      fail("mbist: done before start");
    end

    note("mbist: start");
    set_mbist_start(1'b1);
    wait_march();
    if (mbist_done_edge >= 0) begin
      cycles = mbist_done_edge - mbist_start_edge;
      $display("FIGURE mbist_cycles %0d", cycles);
      note($sformatf("mbist: done after %0d cycles, pass %0d", cycles, tst_mbist_pass));
      if (cycles < MARCH_CYCLES) begin
        fail($sformatf("mbist: done after %0d cycles, shorter than a 10N march over 256 words", cycles));
      end
      if (!tst_mbist_pass) begin
        fail("mbist: tst_mbist_pass is low");
      end
    end

    // Keep the start high: only a rise starts the march
    note("mbist: start held high after done");
    /* verilator unroll_disable */
    for (int i = 0; i < START_HOLD; i++) begin
      @(posedge clk);
      if (!tst_mbist_done || !tst_mbist_pass) begin
        fail($sformatf("mbist: done %0d and pass %0d %0d cycles into a start held high after the march",
                       tst_mbist_done, tst_mbist_pass, i));
        break;
      end
    end
    set_mbist_start(1'b0);
    wait_cycles(4);

    // Shift out one result bit per SRAM, slice 0 bank 0 first
    note("mbist: shift out the results");
    shift_results();
    passes = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < MBIST_BITS; i++) begin
      if (mbist_bits[i + 1]) begin
        passes++;
      end else begin
        fail($sformatf("mbist: result bit %0d (slice %0d bank %0d) is a fail", i, i / 9, i % 9));
      end
    end
    note($sformatf("mbist: %0d of %0d SRAMs pass", passes, MBIST_BITS));
    if (!tst_mbist_pass) begin
      fail("mbist: tst_mbist_pass fell");
    end

    // Start again: done falls at the second edge and the march runs once more
    note("mbist: second start");
    mbist_start_edge = -1;
    mbist_fall_edge = -1;
    mbist_done_edge = -1;
    set_mbist_start(1'b1);
    wait_march();
    if (mbist_done_edge >= 0) begin
      note($sformatf("mbist: done fell %0d edges after the start was first sampled, rose again after %0d cycles",
                     mbist_fall_edge - mbist_start_edge, mbist_done_edge - mbist_start_edge));
      if (mbist_fall_edge - mbist_start_edge != DONE_FALL_EDGES) begin
        fail($sformatf("mbist: done fell %0d edges after the second start was first sampled, expected %0d",
                       mbist_fall_edge - mbist_start_edge, DONE_FALL_EDGES));
      end
      if (mbist_done_edge - mbist_start_edge != cycles) begin
        fail($sformatf("mbist: second march done after %0d cycles, the first after %0d",
                       mbist_done_edge - mbist_start_edge, cycles));
      end
      if (!tst_mbist_pass) begin
        fail("mbist: tst_mbist_pass is low after the second march");
      end
    end
    set_mbist_start(1'b0);
    wait_cycles(4);
    shift_results();
    passes = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < MBIST_BITS; i++) begin
      if (mbist_bits[i + 1]) begin
        passes++;
      end
    end
    if (passes != MBIST_BITS) begin
      fail($sformatf("mbist: %0d of %0d SRAMs pass the second march", passes, MBIST_BITS));
    end

    // Functional use after MBIST needs a reset
    note("mbist: back to functional mode under reset");
    rst_n <= 1'b0;
    wait_cycles(QUIET_EDGE + 1);
    tst_mbist_mode <= 1'b0;
    wait_cycles(RESET_CYCLES - QUIET_EDGE - 1);
    rst_n <= 1'b1;
    wait_ready();
    allowed_reasons = 4'b0001;
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      put_block(i % 2, 30'h0090_0100 + 30'(i));
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++) begin
      put(0, 30'h0090_0200, i, partial_strb());
    end
    wait_sent();
    wait_quiet(50);
    allowed_reasons = 4'b1001;
    flush();
    wait_sent();
    wait_cycles(40);
    check_combining(30'h0090_0400);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run selection and watchdog

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = mix32(32'(seed) ^ 32'h5bd1_e995);
    if (random_state == 0) begin
      random_state = 1;
    end
    reason_count[0] = 0;
    reason_count[1] = 0;
    reason_count[2] = 0;
    reason_count[3] = 0;
    clear_accepts();
    ready_rise[0] = -1;
    ready_rise[1] = -1;
    ready_rise[2] = -1;
    valid_percent[0] = 100;
    valid_percent[1] = 100;
    gap_left[0] = 0;
    gap_left[1] = 0;
    gap_loaded[0] = 1'b0;
    gap_loaded[1] = 1'b0;
    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++) begin
      wr_valid[p] = 1'b0;
      wr_addr[p] = '0;
      wr_data[p] = '0;
      wr_strb[p] = '0;
    end
    eg_ready = 1'b1;
    sn_req_valid = 1'b0;
    sn_req_addr = '0;
    tst_scan_mode = 1'b0;
    tst_scan_en = 1'b0;
    tst_scan_in = '0;
    tst_mbist_mode = 1'b0;
    tst_mbist_start = 1'b0;
    tst_mbist_shift = 1'b0;
    rst_n = 1'b0;
    $display("bench: test %s, seed %0d, %0d slices, clock period %0.3f ns", test_name, seed, NUM_SLICES, period_ns);
`ifndef PASS_NUM_SLICES
    if (NUM_SLICES != 6) begin
      fail($sformatf("bench: built for %0d slices without PASS_NUM_SLICES defined, so the dut keeps six", NUM_SLICES));
      finish_bench();
    end
`endif

    // Initial reset
    repeat (RESET_CYCLES + 4) @(posedge clk);
    rst_n <= 1'b1;
    wait_ready();

    test_go = 1'b1;
  end

  // Each test runs in a process of its own, which keeps the generated C++ functions small
  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      finish_bench();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "raster") begin
      test_raster();
      finish_bench();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "partial") begin
      test_partial();
      finish_bench();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "snoop") begin
      test_snoop();
      finish_bench();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "snoop_order") begin
      test_snoop_order();
      finish_bench();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "evict") begin
      test_evict();
      finish_bench();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "config") begin
      test_config();
      finish_bench();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_bench();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "reset") begin
      test_reset();
      finish_bench();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "mbist") begin
      test_mbist();
      finish_bench();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "random") begin
      test_random();
      finish_bench();
    end
  end

  initial begin
    wait (test_go);
    if (!(test_name inside {"workload", "raster", "partial", "snoop", "snoop_order", "evict", "config", "backpressure",
                            "reset", "mbist", "random"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
  end

  initial begin
    int limit;
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    limit = name == "raster" ? 90000 : name inside {"snoop", "snoop_order"} ? 160000 : 60000;
    void'($value$plusargs("watchdog=%d", limit));
    repeat (limit) @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
    finish_bench();
  end

endmodule
