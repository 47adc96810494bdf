// Bolson-HVX top testbench

`timescale 1ns/1ps

module bolson_hvx_tb;
  import hvx_pkg::*;
  import hvx_ref_pkg::*;

  localparam real RING_PERIOD_NS = 5.0;
  localparam int LATENCY = 60;
  localparam int HISTORY = 128;
  localparam int MUST = 0;
  localparam int MAYBE = 1;
  localparam int NEVER = 2;
  localparam int MAX_ERRORS = 10;

  localparam int HOLD_ANY = 0;
  localparam int HOLD_LOW = 1;
  localparam int HOLD_HIGH = 2;
  localparam int HOLD_RISING = 3;
  localparam int HOLD_FALLING = 4;

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_WORKLOAD = 2;
  localparam int TRAFFIC_QUEUE = 3;
  localparam int TRAFFIC_SINGLE = 4;

  localparam logic [31:0] STATUS_SLOTS = 32'(SLOTS) << 8;

  // Clocks
  real period_ns = 0.68;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  int cycle = 0;
  int ring_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.68;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Unrelated ring clock
  initial begin
    #1.1;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Device under test
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic hv_in_valid = 1'b0;
  vector_t hv_in_data = '0;
  logic [BYTES-1:0] hv_in_parity = '0;
  logic hv_in_hold;
  logic hv_out_valid;
  vector_t hv_out_data;
  logic [BYTES-1:0] hv_out_parity;
  actions_t act [TILES];
  logic [15:0] flag [TILES];
  logic ring_req_valid = 1'b0;
  logic ring_req_ready;
  logic [1:0] ring_req_op = '0;
  logic [2:0] ring_req_tile = '0;
  logic [CFG_ADDR_BITS-1:0] ring_req_addr = '0;
  logic [31:0] ring_req_wdata = '0;
  logic ring_rsp_valid;
  logic ring_rsp_error;
  logic [31:0] ring_rsp_rdata;

  initial for (int k = 0; k < TILES; k++) act[k] = '0;

  bolson_hvx dut (
    .clk, .ring_clk, .rst_n, .ring_rst_n, .scan_en, .test_mode, .scan_in, .scan_out,
    .hv_in_valid, .hv_in_data, .hv_in_parity, .hv_in_hold,
    .hv_out_valid, .hv_out_data, .hv_out_parity,
    .act_t0(act[0]), .act_t1(act[1]), .act_t2(act[2]), .act_t3(act[3]),
    .act_t4(act[4]), .act_t5(act[5]), .act_t6(act[6]), .act_t7(act[7]),
    .flag_t0(flag[0]), .flag_t1(flag[1]), .flag_t2(flag[2]), .flag_t3(flag[3]),
    .flag_t4(flag[4]), .flag_t5(flag[5]), .flag_t6(flag[6]), .flag_t7(flag[7]),
    .ring_req_valid, .ring_req_ready, .ring_req_op, .ring_req_tile, .ring_req_addr, .ring_req_wdata,
    .ring_rsp_valid, .ring_rsp_error, .ring_rsp_rdata
  );

  // Xorshift, repeatable on every simulator
  longint unsigned rng = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[63:32];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic vector_t random_vector();
    vector_t vector;
    for (int i = 0; i < HV_BITS / 32; i++) vector[32*i +: 32] = random32();
    return vector;
  endfunction

  function automatic actions_t random_actions();
    actions_t actions = '0;
    repeat ((SLOTS * ACT_BITS + 31) / 32) actions = (actions << 32) | actions_t'(random32());
    return actions;
  endfunction

  // Run state
  string test_name = "traffic";
  int seed = 1;
  int errors = 0;
  int vectors_sent = 0;
  int vectors_out = 0;
  int vectors_discarded = 0;
  int first_out_cycle = -1;
  int last_out_cycle = -1;
  // Power window of the virus workload: the first vector out and the last vector in
  realtime first_out_ns = 0.0;
  realtime last_in_ns = 0.0;
  int requests_done = 0;

  task automatic report_mismatch(string domain, int at, string field, string expected, string actual);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL %s %0d field %s expected %s actual %s", domain, at, field, expected, actual);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL stopping after %0d mismatches", errors);
      $finish;
    end
  endtask

  // Configuration model
  // Only host responses update it.
  localparam int WORD_UNWRITTEN = 0;
  localparam int WORD_KNOWN = 1;
  localparam int WORD_EITHER = 2;

  words_t cfg_model [TILES];
  int cfg_state [TILES][CFG_WORDS];
  logic [31:0] cfg_other [TILES][CFG_WORDS];
  int imm_pool [$];

  function automatic bit in_pool(int addr);
    foreach (imm_pool[i]) if (imm_pool[i] == addr) return 1'b1;
    return 1'b0;
  endfunction

  // Vector history by input cycle
  bit rec_valid [HISTORY];
  int rec_cycle [HISTORY];
  bit rec_discard [HISTORY];
  bit rec_maybe [HISTORY];
  bit rec_seen [HISTORY];
  vector_t rec_out [HISTORY];
  logic [BYTES-1:0] rec_parity [HISTORY];
  logic [15:0] rec_flags [HISTORY][TILES];
  actions_t rec_act [HISTORY][TILES];

  // Reset requests and edges
  int core_reset_request = 0;
  int ring_reset_request = 0;
  int core_fall = 0;
  int core_rise = 20;
  int ring_fall = 0;
  int ring_rise = 10;
  int ring_fall_clk = 0;

  // Drain request, host view
  int drain_request = 1;  // 1 asserted, 0 dropped, -1 changing

  // Rules for hv_in_hold
  int hold_rule = HOLD_ANY;
  int hold_deadline = 0;
  int hold_pending_rule = HOLD_HIGH;
  int hold_pending_at = 6;
  int hold_high_since = -1;

  function automatic void set_hold_rule(int rule, int deadline);
    hold_rule = rule;
    hold_deadline = deadline;
  endfunction

  function automatic void schedule_hold_rule(int rule, int at);
    hold_pending_rule = rule;
    hold_pending_at = at;
  endfunction

  // Upstream
  int traffic_mode = TRAFFIC_OFF;
  int traffic_rate = 100;
  int traffic_lag = 0;
  int parity_error_rate = 0;
  int single_at = -1;
  bit single_sent = 1'b0;
  bit single_maybe = 1'b0;
  bit violate = 1'b0;
  bit upstream_hold_seen = 1'b0;
  int upstream_hold_at = 0;
  bit upstream_after_reset = 1'b1;
  int first_vector_after_reset = -1;
  int first_low_after_reset = -1;
  int vectors_since_release = 0;
  vector_t workload_data = '0;
  bit imm_only = 1'b0;
  int imm_only_word = 1;

  typedef struct packed {
    vector_t data;
    logic [BYTES-1:0] parity;
    actions_t [TILES-1:0] actions;
  } stim_t;
  stim_t stim_q [$];

  // Outputs as last seen
  vector_t last_out_data = '0;
  logic [BYTES-1:0] last_out_parity = '0;
  logic [15:0] flag_expected [TILES];
  initial for (int k = 0; k < TILES; k++) flag_expected[k] = '0;

  // Clear the history, because gate-level runs fill unset variables with random values
  initial for (int i = 0; i < HISTORY; i++) begin
    rec_valid[i] = 1'b0;
    rec_cycle[i] = -1;
    rec_discard[i] = 1'b0;
    rec_maybe[i] = 1'b0;
    rec_seen[i] = 1'b0;
  end

  // Action words
  function automatic logic [6:0] random_select();
    case (below(10))
      0: return 7'(64 + below(8));
      1: return 7'(72 + below(56));
      2: return (below(2) == 0) ? 7'd71 : 7'd127;
      default: return 7'(below(72));
    endcase
  endfunction

  function automatic logic [6:0] random_dest();
    case (below(10))
      0, 1, 2: return 7'(60 + below(12));
      3: return 7'(72 + below(56));
      default: return 7'(below(72));
    endcase
  endfunction

  function automatic action_t random_action();
    logic [5:0] opcode;
    logic [6:0] b0 = random_select();
    if (below(8) == 0) opcode = 6'(random32());
    else opcode = {1'(random32()), 5'(1 + below(25))};
    if (imm_only) begin
      opcode[OP_IMM_BIT] = 1'b1;
      b0 = 7'(imm_only_word);
    end else if (opcode[OP_IMM_BIT])
      b0 = 7'(imm_pool[below(imm_pool.size())]);
    return make_action(opcode, random_select(), random_select(), random_select(), random_select(),
                       b0, random_select(), random_select(), random_select(),
                       random_dest(), 4'(random32()), (below(3) == 0) ? 6'h20 : 6'(random32()));
  endfunction

  function automatic actions_t random_slots();
    actions_t actions;
    for (int s = 0; s < SLOTS; s++) actions[ACT_BITS*s +: ACT_BITS] = random_action();
    return actions;
  endfunction

  function automatic actions_t workload_slots();
    actions_t actions;
    for (int s = 0; s < SLOTS; s++) begin
      logic [5:0] opcode = {1'(below(4) == 0), 5'(1 + below(25))};
      logic [6:0] b0 = opcode[OP_IMM_BIT] ? 7'(imm_pool[below(imm_pool.size())]) : 7'(below(72));
      actions[ACT_BITS*s +: ACT_BITS] = make_action(opcode,
          7'(below(72)), 7'(below(72)), 7'(below(72)), 7'(below(72)),
          b0, 7'(below(72)), 7'(below(72)), 7'(below(72)),
          7'(below(72)), 4'hF, 6'h20 | 6'(random32() & 31));
    end
    return actions;
  endfunction

  function automatic vector_t biased_vector();
    vector_t vector = random_vector();
    for (int i = 0; i < BYTES; i++)
      case (below(10))
        0: vector[8*i +: 8] = 8'h00;
        1: vector[8*i +: 8] = 8'hFF;
        2: vector[8*i +: 8] = 8'h80;
        3: vector[8*i +: 8] = 8'h7F;
        default: ;
      endcase
    return vector;
  endfunction

  function automatic logic [BYTES-1:0] parity_errors();
    logic [BYTES-1:0] flips = '0;
    if (below(100) < parity_error_rate) begin
      flips[below(BYTES)] = 1'b1;
      if (below(4) == 0) flips[below(BYTES)] = 1'b1;
    end
    return flips;
  endfunction

  // Fate across core resets
  function automatic int vector_fate(int index, int due);
    int at = rec_cycle[index];
    if (rec_discard[index]) return NEVER;
    if (rec_maybe[index]) return MAYBE;
    if (due >= core_fall && due < core_fall + 6) return MAYBE;
    if (due >= core_fall + 6 && at < core_rise) return NEVER;
    return MUST;
  endfunction

  function automatic bit history_has(int at);
    int index = at & (HISTORY - 1);
    return at >= 0 && rec_valid[index] && rec_cycle[index] == at;
  endfunction

  // Count vectors still inside
  function automatic int vectors_inside(int limit);
    int count = 0;
    for (int at = cycle - LATENCY; at < limit && at <= cycle; at++)
      if (history_has(at) && vector_fate(at & (HISTORY - 1), at + LATENCY) == MUST) count++;
    return count;
  endfunction

  // Count vectors inside at any cycle from first to the current one
  // A vector that may have been discarded counts once it has been delivered.
  function automatic int vectors_inside_since(int first);
    int count = 0;
    for (int at = first - LATENCY + 1; at <= cycle; at++)
      if (history_has(at)) begin
        int index = at & (HISTORY - 1);
        int fate = vector_fate(index, at + LATENCY);
        if (fate == MUST || (fate == MAYBE && rec_seen[index])) count++;
      end
    return count;
  endfunction

  // clk domain
  always @(negedge clk) begin
    int index;
    int at;
    int fate;
    bit allowed;
    bit send;
    stim_t stim;
    vector_t vector;

    // Core reset
    if (core_reset_request > 0) begin
      rst_n = 1'b0;
      core_fall = cycle;
      core_rise = cycle + core_reset_request;
      core_reset_request = 0;
      upstream_after_reset = 1'b1;
      first_vector_after_reset = -1;
      first_low_after_reset = -1;
      set_hold_rule(HOLD_ANY, 0);
      schedule_hold_rule(HOLD_HIGH, core_fall + 6);
    end
    if (cycle == core_rise) begin
      rst_n = 1'b1;
      if (drain_request == 1) schedule_hold_rule(HOLD_HIGH, cycle);
      else if (drain_request == 0) begin
        set_hold_rule(HOLD_FALLING, cycle + 30);
        hold_pending_at = -1;
      end else begin
        set_hold_rule(HOLD_ANY, 0);
        hold_pending_at = -1;
      end
    end
    if (hold_pending_at >= 0 && cycle >= hold_pending_at) begin
      set_hold_rule(hold_pending_rule, 0);
      hold_pending_at = -1;
    end

    // Hold
    if (cycle >= 6 && $isunknown(hv_in_hold)) report_mismatch("clk cycle", cycle, "hv_in_hold known", "0 or 1", "x");
    if (hv_in_hold === 1'b1) begin
      if (hold_high_since < 0) hold_high_since = cycle;
    end else hold_high_since = -1;
    case (hold_rule)
      HOLD_LOW: if (hv_in_hold !== 1'b0)
        report_mismatch("clk cycle", cycle, "hv_in_hold", "0", $sformatf("%b", hv_in_hold));
      HOLD_HIGH: if (hv_in_hold !== 1'b1)
        report_mismatch("clk cycle", cycle, "hv_in_hold", "1", $sformatf("%b", hv_in_hold));
      HOLD_RISING: begin
        if (hv_in_hold === 1'b1) set_hold_rule(HOLD_HIGH, 0);
        else if (cycle >= hold_deadline)
          report_mismatch("clk cycle", cycle, "hv_in_hold (rise by deadline)", "1", $sformatf("%b", hv_in_hold));
      end
      HOLD_FALLING: begin
        if (hv_in_hold === 1'b0) set_hold_rule(HOLD_LOW, 0);
        else if (cycle >= hold_deadline) begin
          report_mismatch("clk cycle", cycle, "hv_in_hold (fall by deadline)", "0", $sformatf("%b", hv_in_hold));
          set_hold_rule(HOLD_ANY, 0);
        end
      end
      default: ;
    endcase

    // Outputs
    if (cycle >= 6) begin
      index = (cycle - LATENCY) & (HISTORY - 1);
      fate = history_has(cycle - LATENCY) ? vector_fate(index, cycle) : NEVER;
      if (hv_out_valid === 1'b1 && fate != NEVER) begin
        for (int i = 0; i < BYTES; i++)
          if (hv_out_data[8*i +: 8] !== rec_out[index][8*i +: 8]) begin
            report_mismatch("clk cycle", cycle, $sformatf("hv_out_data byte %0d (vector of cycle %0d)", i, cycle - LATENCY),
                            $sformatf("%h", rec_out[index][8*i +: 8]), $sformatf("%h", hv_out_data[8*i +: 8]));
            break;
          end
        if (hv_out_parity !== rec_parity[index])
          report_mismatch("clk cycle", cycle, "hv_out_parity", $sformatf("%h", rec_parity[index]), $sformatf("%h", hv_out_parity));
        rec_seen[index] = 1'b1;
        vectors_out++;
        if (first_out_cycle < 0) begin
          first_out_cycle = cycle;
          first_out_ns = $realtime;
        end
        last_out_cycle = cycle;
      end else if (hv_out_valid !== 1'b0 || fate == MUST) begin
        report_mismatch("clk cycle", cycle, $sformatf("hv_out_valid (vector of cycle %0d)", cycle - LATENCY),
                        $sformatf("%0d", fate == MUST), $sformatf("%b", hv_out_valid));
      end else if (cycle < core_fall || cycle >= core_fall + 6) begin
        // The reset may catch the output registers mid-load, so the held value is taken afresh after it.
        if (hv_out_data !== last_out_data)
          report_mismatch("clk cycle", cycle, "hv_out_data held", $sformatf("%h", last_out_data), $sformatf("%h", hv_out_data));
        if (hv_out_parity !== last_out_parity)
          report_mismatch("clk cycle", cycle, "hv_out_parity held", $sformatf("%h", last_out_parity), $sformatf("%h", hv_out_parity));
      end
    end
    last_out_data = hv_out_data;
    last_out_parity = hv_out_parity;

    // Flags of each tile
    if (cycle == core_fall + 16) for (int k = 0; k < TILES; k++) flag_expected[k] = '0;
    if (cycle >= core_fall + 16 || cycle < core_fall) begin
      for (int k = 0; k < TILES; k++) begin
        at = cycle - 9 - 7 * k;
        if (history_has(at) && vector_fate(at & (HISTORY - 1), cycle) == MUST)
          flag_expected[k] = rec_flags[at & (HISTORY - 1)][k];
        // A vector that may have been discarded shows either its own flags or none.
        else if (history_has(at) && rec_maybe[at & (HISTORY - 1)] && flag[k] === rec_flags[at & (HISTORY - 1)][k])
          flag_expected[k] = flag[k];
        if (flag[k] !== flag_expected[k])
          report_mismatch("clk cycle", cycle, $sformatf("flag_t%0d", k), $sformatf("%h", flag_expected[k]), $sformatf("%h", flag[k]));
      end
    end

    // Upstream stops on the hold
    if (hv_in_hold === 1'b1 && !upstream_hold_seen) begin
      upstream_hold_seen = 1'b1;
      upstream_hold_at = cycle;
    end
    if (hv_in_hold === 1'b0) begin
      upstream_hold_seen = 1'b0;
      if (upstream_after_reset && cycle >= core_rise) begin
        upstream_after_reset = 1'b0;
        first_low_after_reset = cycle;
      end
    end
    allowed = (hv_in_hold === 1'b0) || (upstream_hold_seen && cycle - upstream_hold_at <= traffic_lag);
    // After a reset the upstream waits for the hold to read 0.
    if (upstream_after_reset && cycle >= core_rise) allowed = 1'b0;
    case (traffic_mode)
      TRAFFIC_RANDOM, TRAFFIC_WORKLOAD: send = (below(100) < traffic_rate) && (allowed || violate);
      TRAFFIC_QUEUE: send = (stim_q.size() > 0) && (allowed || violate);
      TRAFFIC_SINGLE: send = !single_sent && upstream_hold_seen && (cycle - upstream_hold_at == single_at);
      default: send = 1'b0;
    endcase
    // First vector after a reset
    if (first_low_after_reset == cycle && traffic_mode == TRAFFIC_RANDOM) begin
      send = 1'b1;
      first_vector_after_reset = cycle;
    end

    index = cycle & (HISTORY - 1);
    // Set the default first, because Verilator 5.046 loses pops written as if-else around pop_front.
    stim = '0;
    if (send && traffic_mode == TRAFFIC_QUEUE) stim = stim_q.pop_front();
    rec_valid[index] = send;
    rec_cycle[index] = cycle;
    rec_discard[index] = send && !allowed;
    rec_maybe[index] = send && traffic_mode == TRAFFIC_SINGLE && single_maybe;
    rec_seen[index] = 1'b0;
    if (send) begin
      case (traffic_mode)
        TRAFFIC_WORKLOAD: begin
          workload_data = ~workload_data;
          stim.data = workload_data;
          stim.parity = parity_of(workload_data);
          for (int k = 0; k < TILES; k++) stim.actions[k] = workload_slots();
        end
        TRAFFIC_QUEUE: ;
        default: begin
          stim.data = biased_vector();
          stim.parity = parity_of(stim.data) ^ parity_errors();
          for (int k = 0; k < TILES; k++) stim.actions[k] = random_slots();
        end
      endcase
      if (traffic_mode == TRAFFIC_SINGLE) single_sent = 1'b1;
      vector = ingress(stim.data, stim.parity);
      for (int k = 0; k < TILES; k++) begin
        vector = tile_step(vector, stim.actions[k], cfg_model[k]);
        rec_flags[index][k] = predicates_of(vector);
        rec_act[index][k] = stim.actions[k];
      end
      rec_out[index] = egress(vector);
      rec_parity[index] = parity_of(rec_out[index]);
      hv_in_valid = 1'b1;
      hv_in_data = stim.data;
      last_in_ns = $realtime;
      hv_in_parity = stim.parity;
      vectors_sent++;
      vectors_since_release++;
      if (rec_discard[index]) vectors_discarded++;
    end else begin
      hv_in_valid = 1'b0;
      hv_in_data = random_vector();
      hv_in_parity = BYTES'({random32(), random32(), random32()});
    end

    // Action words, junk off schedule
    for (int k = 0; k < TILES; k++) begin
      at = cycle - 2 - 7 * k;
      if (history_has(at)) act[k] = rec_act[at & (HISTORY - 1)][k];
      else act[k] = random_actions();
    end
  end

  // Host side of the ring
  int rsp_count = 0;
  int abort_count = 0;
  bit outstanding = 1'b0;
  bit background_done = 1'b1;
  logic [1:0] req_op;
  int req_tile;
  int req_addr;
  logic [31:0] req_wdata;
  int req_ring_cycle;
  int req_clk_cycle;
  int release_clk_cycle = 0;
  bit release_drained = 1'b0;
  logic [31:0] rsp_data;
  real ring_negedge_time = -1.0;

  // Transfers are seen on the rising edge, before the master updates ready.
  always @(posedge ring_clk) begin
    if (ring_cycle >= 6 && ring_req_valid === 1'b1 && ring_req_ready === 1'b1) begin
      if (outstanding)
        report_mismatch("ring_clk cycle", ring_cycle, "ring_req_ready with a request outstanding", "0", "1");
      outstanding = 1'b1;
      req_op = ring_req_op;
      req_tile = int'(ring_req_tile);
      req_addr = int'(ring_req_addr);
      req_wdata = ring_req_wdata;
      req_ring_cycle = ring_cycle;
      req_clk_cycle = cycle;
      if (req_op == HOST_OP_WRITE) begin
        drain_request = 1;
        if (hold_rule == HOLD_LOW) set_hold_rule(HOLD_RISING, cycle + 40);
      end else if (req_op == HOST_OP_RELEASE) begin
        release_clk_cycle = cycle;
        release_drained = (drain_request != 0);
        if (drain_request == 1) drain_request = -1;
        // The hold falls before the release is answered.
        if (hold_rule == HOLD_HIGH) set_hold_rule(HOLD_ANY, 0);
      end
    end
  end

  task automatic check_response();
    string name;
    int occupied;
    case (req_op)
      HOST_OP_READ: name = "read";
      HOST_OP_WRITE: name = "write";
      HOST_OP_RELEASE: name = "release";
      default: name = "status";
    endcase
    if (ring_rsp_error !== 1'b0)
      report_mismatch("ring_clk cycle", ring_cycle, {"ring_rsp_error on ", name}, "0", $sformatf("%b", ring_rsp_error));
    case (req_op)
      HOST_OP_READ: begin
        if (cfg_state[req_tile][req_addr] == WORD_KNOWN) begin
          if (ring_rsp_rdata !== cfg_model[req_tile][req_addr])
            report_mismatch("ring_clk cycle", ring_cycle, $sformatf("read data tile %0d word %0d", req_tile, req_addr),
                            $sformatf("%h", cfg_model[req_tile][req_addr]), $sformatf("%h", ring_rsp_rdata));
        end else if (cfg_state[req_tile][req_addr] == WORD_UNWRITTEN) begin
          // Words have no reset, so an unwritten word reads as whatever it holds
          cfg_model[req_tile][req_addr] = ring_rsp_rdata;
          cfg_state[req_tile][req_addr] = WORD_KNOWN;
        end else begin
          // A write cut off by a ring reset may or may not have landed
          if (ring_rsp_rdata !== cfg_model[req_tile][req_addr] && ring_rsp_rdata !== cfg_other[req_tile][req_addr])
            report_mismatch("ring_clk cycle", ring_cycle, $sformatf("read data tile %0d word %0d (old or new)", req_tile, req_addr),
                            $sformatf("%h or %h", cfg_model[req_tile][req_addr], cfg_other[req_tile][req_addr]),
                            $sformatf("%h", ring_rsp_rdata));
          cfg_model[req_tile][req_addr] = ring_rsp_rdata;
          cfg_state[req_tile][req_addr] = WORD_KNOWN;
        end
      end
      HOST_OP_WRITE: begin
        if (ring_rsp_rdata !== req_wdata)
          report_mismatch("ring_clk cycle", ring_cycle, "write response data", $sformatf("%h", req_wdata), $sformatf("%h", ring_rsp_rdata));
        // The frame passed eight stops after the master saw the acknowledge, so the pipe was empty from then on.
        occupied = vectors_inside_since(cycle + 1 - int'($floor(TILES * RING_PERIOD_NS / period_ns)));
        if (occupied != 0)
          report_mismatch("ring_clk cycle", ring_cycle, "vectors inside the block while a write frame was out", "0",
                          $sformatf("%0d", occupied));
        if (cycle - core_rise > 200 && (hold_high_since < 0 || cycle - hold_high_since < HOLD_WAIT))
          report_mismatch("ring_clk cycle", ring_cycle, "cycles of hold before a write completed", $sformatf(">= %0d", HOLD_WAIT),
                          $sformatf("%0d", hold_high_since < 0 ? 0 : cycle - hold_high_since));
        cfg_model[req_tile][req_addr] = req_wdata;
        cfg_state[req_tile][req_addr] = WORD_KNOWN;
      end
      HOST_OP_RELEASE: begin
        if (ring_rsp_rdata !== 32'h0)
          report_mismatch("ring_clk cycle", ring_cycle, "release response data", "00000000", $sformatf("%h", ring_rsp_rdata));
        occupied = release_drained ? vectors_inside(release_clk_cycle) : 0;
        if (occupied != 0)
          report_mismatch("ring_clk cycle", ring_cycle, "vectors accepted before a release still inside at its response", "0",
                          $sformatf("%0d", occupied));
        vectors_since_release = 0;
        // The acknowledge falls with the hold, and the response waits for the acknowledge.
        // A ring reset that has fallen since raises the drain request again.
        if (ring_fall < req_ring_cycle) begin
          drain_request = 0;
          if (cycle >= core_rise + 30) set_hold_rule(HOLD_LOW, 0);
          else if (cycle >= core_rise) set_hold_rule(HOLD_FALLING, core_rise + 30);
        end
      end
      default: ;
    endcase
  endtask

  // ring_clk domain
  always @(negedge ring_clk) begin
    ring_negedge_time = $realtime;
    if (ring_reset_request > 0) begin
      ring_rst_n = 1'b0;
      ring_fall = ring_cycle;
      ring_rise = ring_cycle + ring_reset_request;
      ring_fall_clk = cycle;
      ring_reset_request = 0;
      drain_request = 1;
      // The raw ring reset joins the drain request, so the hold follows within a few cycles.
      if (hold_rule != HOLD_HIGH) begin
        set_hold_rule(HOLD_ANY, 0);
        schedule_hold_rule(HOLD_HIGH, cycle + 8);
      end
    end
    if (ring_cycle == ring_rise) ring_rst_n = 1'b1;

    if (ring_cycle >= 6) begin
      if ($isunknown(ring_req_ready)) report_mismatch("ring_clk cycle", ring_cycle, "ring_req_ready known", "0 or 1", "x");
      if (ring_cycle >= ring_fall + 6 && ring_cycle <= ring_rise && ring_req_ready !== 1'b0)
        report_mismatch("ring_clk cycle", ring_cycle, "ring_req_ready in ring reset", "0", $sformatf("%b", ring_req_ready));
      if (ring_cycle == ring_fall + 6 && outstanding) begin
        // No answer comes for a request cut off by the reset.
        outstanding = 1'b0;
        abort_count++;
        if (req_op == HOST_OP_WRITE) begin
          cfg_other[req_tile][req_addr] = req_wdata;
          cfg_state[req_tile][req_addr] = WORD_EITHER;
        end
      end
      if (ring_rsp_valid === 1'b1) begin
        if (!outstanding)
          report_mismatch("ring_clk cycle", ring_cycle, "ring_rsp_valid with no request outstanding", "0", "1");
        else begin
          check_response();
          rsp_data = ring_rsp_rdata;
          outstanding = 1'b0;
          requests_done++;
          rsp_count++;
        end
      end else if (ring_rsp_valid !== 1'b0)
        report_mismatch("ring_clk cycle", ring_cycle, "ring_rsp_valid", "0", $sformatf("%b", ring_rsp_valid));
      if (outstanding && ring_cycle > req_ring_cycle && ring_rsp_valid !== 1'b1 && ring_req_ready !== 1'b0)
        report_mismatch("ring_clk cycle", ring_cycle, "ring_req_ready with a request outstanding", "0", $sformatf("%b", ring_req_ready));
      if (outstanding && ring_cycle - req_ring_cycle > 1000)
        report_mismatch("ring_clk cycle", ring_cycle, "response within 1000 ring cycles", "1", "0");
    end
  end

  // One host request
  task automatic host_request(logic [1:0] op, int tile, int addr, logic [31:0] wdata,
                              output logic [31:0] rdata, output bit answered);
    int answers = rsp_count;
    int aborts = abort_count;
    int waited = 0;
    if ($realtime != ring_negedge_time) @(negedge ring_clk);
    // The host holds off while it drives ring_rst_n low, since ready may lag the pin
    while (ring_req_ready !== 1'b1 || ring_rst_n !== 1'b1 || ring_reset_request > 0) begin
      @(negedge ring_clk);
      waited++;
      if (waited == 2000) report_mismatch("ring_clk cycle", ring_cycle, "ring_req_ready within 2000 cycles", "1", "0");
    end
    ring_req_valid = 1'b1;
    ring_req_op = op;
    ring_req_tile = 3'(tile);
    ring_req_addr = CFG_ADDR_BITS'(addr);
    ring_req_wdata = wdata;
    @(negedge ring_clk);
    ring_req_valid = 1'b0;
    ring_req_op = 2'(random32());
    ring_req_tile = 3'(random32());
    ring_req_addr = CFG_ADDR_BITS'(random32());
    ring_req_wdata = random32();
    wait (rsp_count != answers || abort_count != aborts);
    answered = (rsp_count != answers);
    rdata = rsp_data;
  endtask

  // Request open to a reset
  task automatic host_try(logic [1:0] op, int tile, int addr, logic [31:0] wdata);
    logic [31:0] rdata;
    bit answered;
    host_request(op, tile, addr, wdata, rdata, answered);
  endtask

  task automatic host_write(int tile, int addr, logic [31:0] value);
    logic [31:0] rdata;
    bit answered;
    host_request(HOST_OP_WRITE, tile, addr, value, rdata, answered);
    if (!answered) report_mismatch("ring_clk cycle", ring_cycle, "write answered", "1", "0");
  endtask

  task automatic host_read(int tile, int addr, output logic [31:0] value);
    bit answered;
    host_request(HOST_OP_READ, tile, addr, random32(), value, answered);
    if (!answered) report_mismatch("ring_clk cycle", ring_cycle, "read answered", "1", "0");
  endtask

  task automatic host_release();
    logic [31:0] rdata;
    bit answered;
    host_request(HOST_OP_RELEASE, below(8), below(32), random32(), rdata, answered);
    if (!answered) report_mismatch("ring_clk cycle", ring_cycle, "release answered", "1", "0");
  endtask

  // Check the status word
  // Bit 0 is the drain request, bit 1 the acknowledge, bit 2 the violation and
  // bits 11:8 hold SLOTS.
  task automatic host_status(logic [2:0] expected, logic [2:0] mask);
    logic [31:0] rdata;
    bit answered;
    logic [31:0] want = STATUS_SLOTS | 32'(expected);
    logic [31:0] care = 32'hFFFF_FFF8 | 32'(mask);
    host_request(HOST_OP_STATUS, below(8), below(32), random32(), rdata, answered);
    if (!answered) report_mismatch("ring_clk cycle", ring_cycle, "status answered", "1", "0");
    else if ((rdata & care) !== (want & care))
      report_mismatch("ring_clk cycle", ring_cycle, $sformatf("status (mask %h)", care), $sformatf("%h", want), $sformatf("%h", rdata));
  endtask

  // Waits
  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_outstanding();
    while (!outstanding) @(posedge ring_clk);
  endtask

  task automatic wait_hold(logic level);
    int waited = 0;
    while (hv_in_hold !== level) begin
      @(posedge clk);
      waited++;
      if (waited == 5000) begin
        report_mismatch("clk cycle", cycle, "hv_in_hold within 5000 cycles", $sformatf("%b", level), $sformatf("%b", hv_in_hold));
        return;
      end
    end
  endtask

  task automatic drain_pipe();
    clk_cycles(LATENCY + 4);
  endtask

  function automatic logic [31:0] edge_value();
    case (below(8))
      0: return 32'h0000_0000;
      1: return 32'hFFFF_FFFF;
      2: return 32'h7FFF_FFFF;
      3: return 32'h8000_0000;
      4: return 32'h0000_001F;
      default: return random32();
    endcase
  endfunction

  // Write the configuration
  task automatic configure(bit all_words, bit all_enabled);
    for (int k = 0; k < TILES; k++)
      for (int addr = 0; addr < CFG_WORDS; addr++)
        if (all_words || addr == 0 || in_pool(addr)) begin
          logic [31:0] value = (below(3) == 0) ? edge_value() : random32();
          if (addr == 0) begin
            value = random32();
            if (all_enabled || below(4) != 0) value[SLOTS-1:0] = '1;
          end
          host_write(k, addr, value);
        end
  endtask

  // Power up and release
  // Both resets are low from time 0.
  task automatic power_up(bit all_words, bit all_enabled);
    logic [31:0] value;
    ring_cycles(12);
    host_status(3'b001, 3'b101);
    configure(all_words, all_enabled);
    for (int k = 0; k < TILES; k++) host_read(k, imm_pool[below(imm_pool.size())], value);
    host_status(3'b011, 3'b111);
    host_release();
    $display("[%0t] top: configured and released after %0d requests", $realtime, requests_done);
  endtask

  task automatic traffic_for(int count);
    clk_cycles(count);
  endtask

  task automatic write_during_traffic(int tile, int addr, logic [31:0] value);
    traffic_lag = (below(4) == 0) ? 66 : below(5);
    host_write(tile, addr, value);
  endtask

  // Random traffic
  task automatic test_traffic();
    logic [31:0] value;
    power_up(seed % 2 == 1, 1'b0);
    traffic_rate = (seed % 2 == 1) ? 100 : 70;
    parity_error_rate = 5;
    traffic_mode = TRAFFIC_RANDOM;
    for (int round = 0; round < 4; round++) begin
      for (int n = 0; n < 4; n++) begin
        traffic_for(150 + below(150));
        host_read(below(8), imm_pool[below(imm_pool.size())], value);
      end
      write_during_traffic(below(8), imm_pool[below(imm_pool.size())], random32());
      write_during_traffic(below(8), 0, random32() | 32'((1 << SLOTS) - 1));
      host_status(3'b011, 3'b111);
      host_release();
      $display("[%0t] top: traffic round %0d, %0d vectors out", $realtime, round, vectors_out);
    end
    traffic_for(300);
  endtask

  // Parity errors and byte 68
  task automatic test_parity();
    power_up(1'b0, 1'b1);
    for (int n = 0; n < 600; n++) begin
      stim_t stim;
      stim.data = biased_vector();
      stim.parity = parity_of(stim.data);
      case (n % 4)
        0: stim.parity[n % BYTES] = ~stim.parity[n % BYTES];
        1: stim.parity = ~stim.parity;
        2: stim.data[8*CTX_BYTE_FLAGS + FLAG_BIT_PARITY] = 1'b1;
        default: stim.data[8*CTX_BYTE_FLAGS +: 8] = 8'h00;
      endcase
      if (n % 4 == 2) stim.parity = parity_of(stim.data);
      for (int k = 0; k < TILES; k++) begin
        for (int s = 0; s < SLOTS; s++) begin
          int offset = below(4);
          // Clear drop and parity, or set mirror
          logic [5:0] opcode = (below(2) == 0) ? 6'd19 : 6'h20 | 6'(1 + below(19));
          stim.actions[k][ACT_BITS*s +: ACT_BITS] = make_action(opcode,
              random_select(), random_select(), random_select(), random_select(),
              opcode[OP_IMM_BIT] ? 7'(imm_pool[below(imm_pool.size())]) : random_select(),
              random_select(), random_select(), random_select(),
              7'(CTX_BYTE_FLAGS - offset), 4'(1 << offset) | 4'(random32()),
              (below(4) == 0) ? 6'(random32()) : 6'h20);
        end
      end
      stim_q.push_back(stim);
    end
    traffic_mode = TRAFFIC_QUEUE;
    while (stim_q.size() > 0) @(posedge clk);
    drain_pipe();
    $display("[%0t] top: %0d parity vectors out", $realtime, vectors_out);
    if (vectors_out != 600) report_mismatch("clk cycle", cycle, "parity vectors out", "600", $sformatf("%0d", vectors_out));
    traffic_mode = TRAFFIC_RANDOM;
    parity_error_rate = 30;
    traffic_for(1500);
  endtask

  // Ring reads and writes
  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] distinct [TILES];
    power_up(1'b1, 1'b0);
    for (int k = 0; k < TILES; k++)
      for (int addr = 0; addr < CFG_WORDS; addr++) host_read(k, addr, value);
    $display("[%0t] top: all 256 words read back", $realtime);

    // Distinct word per tile
    foreach (imm_pool[i]) begin
      int addr = imm_pool[i];
      for (int k = 0; k < TILES; k++) begin
        distinct[k] = {4'(k), 4'(addr), 24'(random32())};
        if (addr == 0) distinct[k][SLOTS-1:0] = '1;
        host_write(k, addr, distinct[k]);
      end
      for (int k = 0; k < TILES; k++) begin
        host_read(k, addr, value);
        if (value !== distinct[k])
          report_mismatch("ring_clk cycle", ring_cycle, $sformatf("tile %0d word %0d", k, addr), $sformatf("%h", distinct[k]),
                          $sformatf("%h", value));
      end
    end
    host_release();
    host_status(3'b000, 3'b111);
    // A release with no drain request is answered at once.
    host_release();

    traffic_mode = TRAFFIC_RANDOM;
    parity_error_rate = 3;
    for (int n = 0; n < 40; n++) begin
      host_read(below(8), below(32), value);
      if (n % 10 == 0) host_status(3'b000, 3'b111);
    end
    $display("[%0t] top: reads in flight done, %0d vectors out", $realtime, vectors_out);
    for (int n = 0; n < 3; n++) begin
      write_during_traffic(below(8), imm_pool[below(imm_pool.size())], random32());
      host_read(below(8), below(32), value);
      host_release();
      traffic_for(200);
    end
  endtask

  // Release, then write at once
  task automatic test_release_write();
    power_up(1'b0, 1'b1);
    imm_only = 1'b1;
    imm_only_word = imm_pool[1];
    traffic_mode = TRAFFIC_RANDOM;
    traffic_lag = 2;
    traffic_for(200);
    for (int round = 0; round < 6; round++) begin
      int resumed;
      host_write(below(8), imm_only_word, random32());
      host_release();
      host_write(below(8), imm_only_word, random32());
      resumed = vectors_since_release;
      host_release();
      traffic_for(100 + below(100));
      $display("[%0t] top: release then write, %0d vectors between, %0d vectors out", $realtime, resumed, vectors_out);
      if (resumed == 0) report_mismatch("clk cycle", cycle, "vectors accepted between release and write", "> 0", "0");
    end
    imm_only = 1'b0;
    traffic_for(200);
  endtask

  // Early release after ring reset
  task automatic test_early_release();
    power_up(1'b0, 1'b1);
    traffic_mode = TRAFFIC_RANDOM;
    for (int round = 0; round < 3; round++) begin
      int occupied;
      imm_only = 1'b1;
      imm_only_word = imm_pool[round % imm_pool.size()];
      traffic_lag = 50 + below(17);
      traffic_for(100);
      ring_reset_request = 8;
      ring_cycles(9);
      background_done = 1'b0;
      fork
        begin
          host_release();
          background_done = 1'b1;
        end
      join_none
      wait_outstanding();
      occupied = vectors_inside(cycle);
      $display("[%0t] top: release sent with %0d vectors inside", $realtime, occupied);
      if (occupied == 0) report_mismatch("clk cycle", cycle, "vectors inside when the release was sent", "> 0", "0");
      wait (background_done);
      host_write(below(8), imm_only_word, random32());
      host_status(3'b011, 3'b111);
      host_release();
      traffic_lag = below(5);
      traffic_for(300);
      $display("[%0t] top: early release round %0d done, %0d vectors out", $realtime, round, vectors_out);
    end
    imm_only = 1'b0;
  endtask

  // Vectors at the hold edge
  task automatic test_hold_edge();
    power_up(1'b0, 1'b1);
    imm_only = 1'b1;
    foreach (imm_pool[i]) begin
      int last = (i % 2 == 0) ? 66 : 4;
      int out_before;
      imm_only_word = imm_pool[i];
      traffic_mode = TRAFFIC_OFF;
      drain_pipe();
      out_before = vectors_out;
      single_at = last;
      single_sent = 1'b0;
      traffic_lag = last;
      traffic_mode = TRAFFIC_SINGLE;
      host_write(below(8), imm_only_word, random32());
      host_status(3'b011, 3'b111);
      if (!single_sent) report_mismatch("clk cycle", cycle, $sformatf("vector sent %0d cycles after hold", last), "1", "0");
      if (vectors_out != out_before + 1)
        report_mismatch("clk cycle", cycle, "vectors out before the write completed", $sformatf("%0d", out_before + 1),
                        $sformatf("%0d", vectors_out));
      $display("[%0t] top: vector %0d cycles after hold delivered", $realtime, last);

      // Traffic up to the limit
      host_release();
      traffic_lag = 66;
      traffic_mode = TRAFFIC_RANDOM;
      traffic_for(150);
      host_write(below(8), imm_only_word, random32());
      host_status(3'b011, 3'b111);

      // Violation while drained
      traffic_mode = TRAFFIC_RANDOM;
      violate = 1'b1;
      traffic_rate = 5;
      clk_cycles(100);
      violate = 1'b0;
      traffic_rate = 100;
      traffic_mode = TRAFFIC_OFF;
      ring_cycles(4);
      host_status(3'b111, 3'b111);
      host_release();
      host_status(3'b100, 3'b111);
      traffic_mode = TRAFFIC_RANDOM;
      traffic_for(200);

      // Core reset clears the flag
      traffic_mode = TRAFFIC_OFF;
      core_reset_request = 20;
      clk_cycles(80);
      host_status(3'b000, 3'b111);
      traffic_mode = TRAFFIC_RANDOM;
      traffic_for(100);
      $display("[%0t] top: drained vector discarded, %0d discarded so far", $realtime, vectors_discarded);
    end
    imm_only = 1'b0;
  endtask

  // Vectors at the acknowledge edge
  // One offset lands in the cycle in which drain control would acknowledge, and that vector must hold the acknowledge off.
  task automatic test_ack_edge();
    int delivered = 0;
    int discarded = 0;
    power_up(1'b0, 1'b1);
    imm_only = 1'b1;
    for (int offset = 66; offset <= 80; offset++) begin
      int out_before;
      bit seen;

      // Present one vector, then write
      imm_only_word = imm_pool[1 + offset % (imm_pool.size() - 1)];
      traffic_mode = TRAFFIC_OFF;
      drain_pipe();
      out_before = vectors_out;
      single_at = offset;
      single_sent = 1'b0;
      single_maybe = (offset > 66);
      traffic_lag = offset;
      traffic_mode = TRAFFIC_SINGLE;
      host_write(below(8), imm_only_word, random32());
      drain_pipe();
      if (!single_sent) report_mismatch("clk cycle", cycle, $sformatf("vector sent %0d cycles after hold", offset), "1", "0");

      // Check that a vector that did not leave was discarded as drained
      seen = (vectors_out != out_before);
      host_status({!seen, 2'b11}, 3'b111);
      host_release();
      $display("[%0t] top: vector %0d cycles after hold %s", $realtime, offset, seen ? "delivered" : "discarded");
      if (seen) delivered++;
      else begin
        discarded++;
        traffic_mode = TRAFFIC_OFF;
        core_reset_request = 20;
        clk_cycles(80);
        host_status(3'b000, 3'b111);
      end
    end
    single_maybe = 1'b0;
    imm_only = 1'b0;
    if (delivered == 0 || discarded == 0)
      report_mismatch("clk cycle", cycle, "offsets delivered and discarded", "both > 0", $sformatf("%0d and %0d", delivered, discarded));
    traffic_mode = TRAFFIC_RANDOM;
    traffic_for(200);
  endtask

  // Core reset in every phase
  task automatic test_core_reset();
    power_up(1'b0, 1'b1);
    traffic_mode = TRAFFIC_RANDOM;
    for (int round = 0; round < 2; round++) begin
      int length = 16 + below(24);

      // Running, mid-traffic
      traffic_lag = below(5);
      traffic_for(200);
      core_reset_request = length;
      clk_cycles(length + 60);
      traffic_for(100);
      host_status(3'b000, 3'b111);
      $display("[%0t] top: core reset in RUN (%0d cycles), first vector at cycle %0d", $realtime, length,
               first_vector_after_reset);

      // In HOLD, write waiting
      background_done = 1'b0;
      fork
        begin
          host_write(below(8), imm_pool[below(imm_pool.size())], random32());
          background_done = 1'b1;
        end
      join_none
      wait_hold(1'b1);
      clk_cycles(10 + below(40));
      core_reset_request = length;
      wait (background_done);
      host_status(3'b011, 3'b111);
      host_release();
      traffic_for(200);
      $display("[%0t] top: core reset in HOLD done", $realtime);

      // In DRAINED, after the write
      host_write(below(8), imm_pool[below(imm_pool.size())], random32());
      core_reset_request = length;
      clk_cycles(length + 60);
      host_status(3'b011, 3'b111);
      host_release();
      traffic_for(200);
      $display("[%0t] top: core reset in DRAINED done", $realtime);

      // During a release
      host_write(below(8), imm_pool[below(imm_pool.size())], random32());
      background_done = 1'b0;
      fork
        begin
          host_release();
          background_done = 1'b1;
        end
      join_none
      wait_outstanding();
      core_reset_request = length;
      wait (background_done);
      clk_cycles(length + 60);
      host_status(3'b000, 3'b111);
      traffic_for(200);
      $display("[%0t] top: core reset during release done", $realtime);

      // With a write frame out
      host_write(below(8), imm_pool[below(imm_pool.size())], random32());
      background_done = 1'b0;
      fork
        begin
          host_write(TILES - 1, imm_pool[below(imm_pool.size())], random32());
          background_done = 1'b1;
        end
      join_none
      wait_outstanding();
      ring_cycles(2);
      core_reset_request = 16;
      violate = 1'b1;
      wait (background_done);
      clk_cycles(200);
      host_status(3'b111, 3'b111);
      violate = 1'b0;
      host_release();
      traffic_for(300);
      $display("[%0t] top: core reset with a write frame on the ring done, %0d vectors out", $realtime, vectors_out);
      host_status(3'b100, 3'b111);
    end
  endtask

  // Ring reset in every phase
  task automatic test_ring_reset();
    logic [31:0] value;
    logic [31:0] old;
    int tile;
    int addr;
    power_up(1'b0, 1'b1);
    traffic_mode = TRAFFIC_RANDOM;
    for (int round = 0; round < 2; round++) begin
      int length = 8 + below(8);

      // In RUN with a read
      traffic_lag = below(5);
      traffic_for(200);
      background_done = 1'b0;
      fork
        begin
          host_try(HOST_OP_READ, below(8), below(32), random32());
          background_done = 1'b1;
        end
      join_none
      wait_outstanding();
      ring_cycles(2);
      ring_reset_request = length;
      wait (background_done);
      host_status(3'b001, 3'b101);
      host_release();
      traffic_for(200);
      $display("[%0t] top: ring reset in RUN (%0d cycles) done, %0d vectors out", $realtime, length, vectors_out);

      // In HOLD, write not sent
      tile = below(8);
      addr = imm_pool[below(imm_pool.size())];
      old = cfg_model[tile][addr];
      background_done = 1'b0;
      fork
        begin
          host_try(HOST_OP_WRITE, tile, addr, ~old);
          background_done = 1'b1;
        end
      join_none
      wait_hold(1'b1);
      clk_cycles(15);
      ring_reset_request = length;
      wait (background_done);
      host_read(tile, addr, value);
      if (value !== old)
        report_mismatch("ring_clk cycle", ring_cycle, "word after a write cut off in HOLD", $sformatf("%h", old), $sformatf("%h", value));
      host_release();
      traffic_for(200);
      $display("[%0t] top: ring reset in HOLD done", $realtime);

      // In DRAINED, write frame out
      host_write(below(8), imm_pool[below(imm_pool.size())], random32());
      background_done = 1'b0;
      fork
        begin
          host_try(HOST_OP_WRITE, TILES - 1 - below(3), imm_pool[below(imm_pool.size())], random32());
          background_done = 1'b1;
        end
      join_none
      wait_outstanding();
      ring_cycles(1 + below(6));
      ring_reset_request = length;
      wait (background_done);
      foreach (imm_pool[i])
        for (int k = 0; k < TILES; k++)
          if (cfg_state[k][imm_pool[i]] != WORD_KNOWN) host_read(k, imm_pool[i], value);
      host_status(3'b011, 3'b111);
      host_release();
      traffic_for(200);
      $display("[%0t] top: ring reset in DRAINED done", $realtime);

      // During a release
      host_write(below(8), imm_pool[below(imm_pool.size())], random32());
      background_done = 1'b0;
      fork
        begin
          host_try(HOST_OP_RELEASE, below(8), below(32), random32());
          background_done = 1'b1;
        end
      join_none
      wait_outstanding();
      ring_cycles(1);
      ring_reset_request = length;
      wait (background_done);
      host_release();
      traffic_for(200);
      $display("[%0t] top: ring reset during release done, %0d vectors out", $realtime, vectors_out);
    end
  endtask

  // Both resets at minimum length
  task automatic test_both_reset();
    logic [31:0] value;
    power_up(1'b0, 1'b1);
    traffic_mode = TRAFFIC_RANDOM;
    for (int round = 0; round < 4; round++) begin
      int op = below(4);
      traffic_lag = below(5);
      traffic_for(100 + below(200));
      if (round % 2 == 1) begin
        host_write(below(8), imm_pool[below(imm_pool.size())], random32());
        if (below(2) == 0) host_release();
      end
      background_done = 1'b0;
      fork
        begin
          host_try(2'(op), below(8), (op == 1) ? imm_pool[below(imm_pool.size())] : below(32), random32());
          background_done = 1'b1;
        end
      join_none
      wait_outstanding();
      ring_cycles(below(4));
      clk_cycles(below(8));
      core_reset_request = 16;
      ring_reset_request = 8;
      violate = 1'b1;
      wait (background_done);
      host_status(3'b001, 3'b001);
      foreach (imm_pool[i])
        for (int k = 0; k < TILES; k++)
          if (cfg_state[k][imm_pool[i]] != WORD_KNOWN) host_read(k, imm_pool[i], value);
      host_write(below(8), imm_pool[below(imm_pool.size())], random32());
      host_status(3'b111, 3'b111);
      violate = 1'b0;
      host_release();
      traffic_for(300);
      host_status(3'b100, 3'b111);
      $display("[%0t] top: both resets round %0d done, %0d vectors out, %0d discarded", $realtime, round, vectors_out,
               vectors_discarded);
    end

    // Both resets in test mode
    traffic_for(100);
    test_mode = 1'b1;
    clk_cycles(4);
    core_reset_request = 24;
    ring_reset_request = 8;
    @(posedge clk);
    while (cycle < core_fall + 6) @(negedge clk);
    while (cycle < core_rise) begin
      if (hv_out_valid !== 1'b0 || hv_in_hold !== 1'b1)
        report_mismatch("clk cycle", cycle, "hv_out_valid and hv_in_hold in a test mode reset", "0 1",
                        $sformatf("%b %b", hv_out_valid, hv_in_hold));
      @(negedge clk);
    end
    wait (ring_rst_n === 1'b1 && rst_n === 1'b1);

    // Leave test mode once the synchronizers have filled
    ring_cycles(8);
    test_mode = 1'b0;
    host_status(3'b011, 3'b111);
    host_write(below(8), imm_pool[below(imm_pool.size())], random32());
    host_release();
    traffic_for(300);
    host_status(3'b000, 3'b111);
    $display("[%0t] top: both resets in test mode done, %0d vectors out", $realtime, vectors_out);
  endtask

  // Power virus
  task automatic test_workload();
    int count = 4000;
    int sent;
    power_up(1'b0, 1'b1);
    workload_data = random_vector();
    sent = vectors_sent;
    vectors_out = 0;
    first_out_cycle = -1;
    traffic_mode = TRAFFIC_WORKLOAD;
    for (int n = 0; n < count / 1000; n++) begin
      clk_cycles(1000);
      $display("[%0t] top: workload, %0d vectors out", $realtime, vectors_out);
    end
    traffic_mode = TRAFFIC_OFF;
    drain_pipe();
    $display("FIGURE vectors_per_cycle %0.4f", real'(vectors_out) / real'(last_out_cycle - first_out_cycle + 1));
    // Every stage holds a virus vector from the first one out to the last one in.
    $display("FIGURE virus_from_ns %0.3f", first_out_ns);
    $display("FIGURE virus_to_ns %0.3f", last_in_ns);
    if (vectors_out != vectors_sent - sent || vectors_out < count - 10)
      report_mismatch("clk cycle", cycle, "workload vectors out", $sformatf("%0d", vectors_sent - sent), $sformatf("%0d", vectors_out));
  endtask

`ifdef HVX_WHITE_BOX
  // Clock gates
  // Every gate takes scan_en as its test enable (Bolson-HVX specification, Scan and clock gating).
  // In each tile, delay registers load only with a vector in the stage before, and slot registers
  // only while their slot is also enabled (Tile pipeline). An extra load shows at no port, so these
  // checks read the gates' pins. Sign-off keeps its bench to the ports and runs it on flattened
  // netlists, so the checks are built only with HVX_WHITE_BOX defined.
  localparam int EDGE_GROUPS = BYTES / 8;
  localparam int OTHER_GATES = CFG_WORDS + 3;

  logic [TILES-1:0][6:0] tile_valid;
  logic [TILES-1:0][SLOTS-1:0] tile_slot_en;
  logic [TILES-1:0][5:1] delay_enable;
  logic [TILES-1:0][5:1] delay_test_enable;
  logic [TILES-1:0][SLOTS-1:0][5:1] slot_enable;
  logic [TILES-1:0][SLOTS-1:0][5:1] slot_test_enable;
  logic [TILES-1:0][OTHER_GATES-1:0] other_test_enable;
  logic [3:0][EDGE_GROUPS-1:0] edge_test_enable;

  // Read the gates of one tile
`define HVX_TILE_GATES(k, tile) \
  assign tile_valid[k] = tile.valid; \
  assign tile_slot_en[k] = tile.slot_en; \
  for (genvar n = 1; n <= 5; n++) begin : g_delay_gate_``k \
    assign delay_enable[k][n] = tile.u_hdr.g_cg[n].u_cg.u_icg.ENA; \
    assign delay_test_enable[k][n] = tile.u_hdr.g_cg[n].u_cg.u_icg.SE; \
  end \
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_gate_``k \
    assign slot_enable[k][s] = {tile.u_wctl.g_slot[s].u_cg.u_icg.ENA, tile.g_slot[s].u_res.u_cg.u_icg.ENA, \
                                tile.g_slot[s].u_alu.u_cg.u_icg.ENA, tile.g_slot[s].u_xbar.u_cg.u_icg.ENA, \
                                tile.g_slot[s].u_dec.u_cg.u_icg.ENA}; \
    assign slot_test_enable[k][s] = {tile.u_wctl.g_slot[s].u_cg.u_icg.SE, tile.g_slot[s].u_res.u_cg.u_icg.SE, \
                                     tile.g_slot[s].u_alu.u_cg.u_icg.SE, tile.g_slot[s].u_xbar.u_cg.u_icg.SE, \
                                     tile.g_slot[s].u_dec.u_cg.u_icg.SE}; \
  end \
  for (genvar w = 0; w < CFG_WORDS; w++) begin : g_word_gate_``k \
    assign other_test_enable[k][w] = tile.u_cfg.g_word[w].u_cg.u_icg.SE; \
  end \
  assign other_test_enable[k][CFG_WORDS +: 3] = {tile.u_stop.u_cg.u_icg.SE, tile.u_merge.u_cg.u_icg.SE, \
                                                 tile.u_wctl.u_cg.u_icg.SE};

  `HVX_TILE_GATES(0, dut.u_tile0)
  `HVX_TILE_GATES(1, dut.u_tile1)
  `HVX_TILE_GATES(2, dut.u_tile2)
  `HVX_TILE_GATES(3, dut.u_tile3)
  `HVX_TILE_GATES(4, dut.u_tile4)
  `HVX_TILE_GATES(5, dut.u_tile5)
  `HVX_TILE_GATES(6, dut.u_tile6)
  `HVX_TILE_GATES(7, dut.u_tile7)
`undef HVX_TILE_GATES

  for (genvar g = 0; g < EDGE_GROUPS; g++) begin : g_edge_gate
    assign edge_test_enable[0][g] = dut.u_ingress.g_group[g].u_in_gate.u_icg.SE;
    assign edge_test_enable[1][g] = dut.u_ingress.g_group[g].u_out_gate.u_icg.SE;
    assign edge_test_enable[2][g] = dut.u_egress.g_group[g].u_staged_gate.u_icg.SE;
    assign edge_test_enable[3][g] = dut.u_egress.g_group[g].u_out_gate.u_icg.SE;
  end

  always @(negedge clk) begin
    if (cycle >= 6) begin
      for (int k = 0; k < TILES; k++) begin
        for (int n = 1; n <= 5; n++) begin
          if (delay_enable[k][n] === 1'b1 && tile_valid[k][n-1] !== 1'b1)
            report_mismatch("clk cycle", cycle, $sformatf("tile %0d R%0d delay gate enable with R%0d empty", k, n, n - 1),
                            "0", "1");
          if (delay_test_enable[k][n] !== scan_en)
            report_mismatch("clk cycle", cycle, $sformatf("tile %0d R%0d delay gate test enable", k, n),
                            $sformatf("%b", scan_en), $sformatf("%b", delay_test_enable[k][n]));
          for (int s = 0; s < SLOTS; s++) begin
            if (slot_enable[k][s][n] === 1'b1 && (tile_valid[k][n-1] !== 1'b1 || tile_slot_en[k][s] !== 1'b1))
              report_mismatch("clk cycle", cycle, $sformatf("tile %0d slot %0d R%0d gate enable (R%0d valid %b, slot enable %b)",
                              k, s, n, n - 1, tile_valid[k][n-1], tile_slot_en[k][s]), "0", "1");
            if (slot_test_enable[k][s][n] !== scan_en)
              report_mismatch("clk cycle", cycle, $sformatf("tile %0d slot %0d R%0d gate test enable", k, s, n),
                              $sformatf("%b", scan_en), $sformatf("%b", slot_test_enable[k][s][n]));
          end
        end
        for (int n = 0; n < OTHER_GATES; n++)
          if (other_test_enable[k][n] !== scan_en)
            report_mismatch("clk cycle", cycle, $sformatf("tile %0d test enable of gate %0d of the words, stop and merge", k, n),
                            $sformatf("%b", scan_en), $sformatf("%b", other_test_enable[k][n]));
      end
      for (int e = 0; e < 4; e++)
        for (int g = 0; g < EDGE_GROUPS; g++)
          if (edge_test_enable[e][g] !== scan_en)
            report_mismatch("clk cycle", cycle, $sformatf("test enable of %s gate of group %0d", (e < 2) ? "ingress" : "egress", g),
                            $sformatf("%b", scan_en), $sformatf("%b", edge_test_enable[e][g]));
    end
  end
`endif

  // Watchdog
  initial begin
    #150us;
    $display("BENCH FAIL watchdog at cycle %0d in test %s", cycle, test_name);
    $finish;
  end

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = rng ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int k = 0; k < TILES; k++)
      for (int addr = 0; addr < CFG_WORDS; addr++) begin
        cfg_model[k][addr] = 'x;
        cfg_state[k][addr] = WORD_UNWRITTEN;
        cfg_other[k][addr] = 'x;
      end
    imm_pool = '{0, 1, 17, 30, 31};
    $display("[%0t] top: test %s seed %0d, clk %0.3f ns, ring_clk %0.1f ns", $realtime, test_name, seed, period_ns,
             RING_PERIOD_NS);

    case (test_name)
      "traffic": test_traffic();
      "parity": test_parity();
      "ring": test_ring();
      "release_write": test_release_write();
      "early_release": test_early_release();
      "hold_edge": test_hold_edge();
      "ack_edge": test_ack_edge();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_reset": test_both_reset();
      "workload": test_workload();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase

    traffic_mode = TRAFFIC_OFF;
    drain_pipe();
    $display("[%0t] top: %0d vectors sent, %0d out, %0d discarded, %0d requests, %0d mismatches", $realtime,
             vectors_sent, vectors_out, vectors_discarded, requests_done, errors);
    if (errors == 0 && vectors_out > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches, %0d vectors out", errors, vectors_out);
    $finish;
  end

endmodule
