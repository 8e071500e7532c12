// Egress collector hop

module wcc_egress_hop #(
  parameter int WIDTH = 8,
  parameter int NUM_INPUTS = 3
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,

  // previous hop and the slices of this hop
  input  logic [NUM_INPUTS-1:0]               in_valid,
  output logic [NUM_INPUTS-1:0]               in_ready,
  input  logic [NUM_INPUTS-1:0]               in_urgent,
  input  logic [NUM_INPUTS-1:0]               in_hdr,
  input  logic [NUM_INPUTS-1:0][WIDTH-1:0]    in_payload,

  // towards the egress port
  output logic                                out_valid,
  input  logic                                out_ready,
  output logic                                out_urgent,
  output logic                                out_hdr,
  output logic [WIDTH-1:0]                    out_payload
);

  logic [NUM_INPUTS-1:0] select;
  logic [NUM_INPUTS-1:0] select_next;
  logic                  locked;
  logic                  chosen_valid;
  logic                  chosen_urgent;
  logic                  chosen_hdr;
  logic [WIDTH-1:0]      chosen_payload;
  logic                  stage_ready;
  logic                  take;
  logic                  give;
  logic [NUM_INPUTS-1:0] others;

  // beats held in the stage that belong to a block with snoop priority, by stage entry
  logic [1:0]            held_urgent_q;
  logic [1:0]            held_urgent_next;
  logic                  write_slot_q;
  logic                  read_slot_q;
  logic                  urgent_q;

  // Pick the next input after the current one
  function automatic logic [NUM_INPUTS-1:0] pick(input logic [NUM_INPUTS-1:0] pool, input logic [NUM_INPUTS-1:0] current);
    logic [NUM_INPUTS-1:0] winner;
    logic [$clog2(NUM_INPUTS+1)-1:0] start;
    int index;
    start = '0;
    for (int i = 0; i < NUM_INPUTS; i++) begin
      if (current[i]) begin
        start = ($clog2(NUM_INPUTS+1))'(i + 1);
      end
    end
    winner = '0;
    for (int k = NUM_INPUTS - 1; k >= 0; k--) begin
      index = (int'(start) + k) % NUM_INPUTS;
      if (pool[index]) begin
        winner = '0;
        winner[index] = 1'b1;
      end
    end
    return winner;
  endfunction

  // Mux the selected input
  always_comb begin
    chosen_valid = 1'b0;
    chosen_urgent = 1'b0;
    chosen_hdr = 1'b0;
    chosen_payload = '0;
    for (int i = 0; i < NUM_INPUTS; i++) begin
      chosen_valid = chosen_valid | (select[i] & in_valid[i]);
      chosen_urgent = chosen_urgent | (select[i] & in_urgent[i]);
      chosen_hdr = chosen_hdr | (select[i] & in_hdr[i]);
      chosen_payload = chosen_payload | ({WIDTH{select[i]}} & in_payload[i]);
    end
  end

  assign in_ready = {NUM_INPUTS{stage_ready}} & select;
  assign take = chosen_valid & stage_ready;
  assign give = out_valid & out_ready;
  assign others = in_valid & ~select;

  // Choose the input at each block boundary
  // An input's urgent flag means that a block with snoop priority waits at or behind its present beat, so flagged
  // inputs are served first, and the stage waits on a flagged input until its beats arrive. After a header the
  // stage stays on an input that is still flagged. Without flags the inputs take turns a block each.
  always_comb begin
    select_next = select;
    if (take & chosen_hdr) begin
      if (|(select & in_urgent)) begin
        select_next = select;
      end else if (|in_urgent) begin
        select_next = pick(in_urgent, select);
      end else if (|others) begin
        select_next = pick(others, select);
      end
    end else if (~locked & ~take) begin
      if (|in_urgent) begin
        if (~|(select & in_urgent)) begin
          select_next = pick(in_urgent, select);
        end
      end else if (~|(select & in_valid) & |in_valid) begin
        select_next = pick(in_valid, select);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
      locked <= 1'b0;
    end else begin
      select <= select_next;
      if (take) begin
        locked <= ~chosen_hdr;
      end
    end
  end

  // Track the stage's own beats with priority, alongside its two entries
  // A data beat taken while its input is flagged belongs to the flagged block or to one ahead of it. A header
  // never counts, so the flag falls as the last header of the last such block reaches the stage's output.
  for (genvar j = 0; j < 2; j++) begin : g_held
    always_comb begin
      held_urgent_next[j] = held_urgent_q[j];
      if (give & (read_slot_q == 1'(j))) begin
        held_urgent_next[j] = 1'b0;
      end
      if (take & (write_slot_q == 1'(j))) begin
        held_urgent_next[j] = chosen_urgent & ~chosen_hdr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_urgent_q <= '0;
      write_slot_q <= 1'b0;
      read_slot_q <= 1'b0;
      urgent_q <= 1'b0;
    end else begin
      held_urgent_q <= held_urgent_next;
      write_slot_q <= write_slot_q ^ take;
      read_slot_q <= read_slot_q ^ give;
      urgent_q <= |held_urgent_next | |in_urgent;
    end
  end

  assign out_urgent = urgent_q;

  wcc_skid_buffer #(
    .WIDTH(WIDTH + 1)
  ) u_stage (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .in_valid(chosen_valid),
    .in_ready(stage_ready),
    .in_data({chosen_hdr, chosen_payload}),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data({out_hdr, out_payload})
  );

endmodule
