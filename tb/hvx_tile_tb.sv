// Bolson-HVX tile testbench

`timescale 1ns/1ps

module hvx_tile_tb;
  import hvx_pkg::*;
  import hvx_ref_pkg::*;

  localparam real RING_PERIOD_NS = 5.0;
  localparam int LATENCY = 7;
  localparam int MUST = 0;
  localparam int MAYBE = 1;
  localparam int NEVER = 2;
  localparam int MAX_ERRORS = 10;
  localparam int MAX_CASES = 8192;
  localparam string CASE_FILES [2] = '{"tests/cases/tile_cases_a.hex", "tests/cases/tile_cases_b.hex"};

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
  logic [TILE_CHAINS-1:0] scan_in = '0;
  logic [TILE_CHAINS-1:0] scan_out;
  logic hv_in_valid = 1'b0;
  vector_t hv_in_data = '0;
  logic hv_out_valid;
  vector_t hv_out_data;
  actions_t act_in = '0;
  logic [15:0] flag_out;
  logic ring_in_valid = 1'b0;
  logic [1:0] ring_in_op = '0;
  logic [HOP_BITS-1:0] ring_in_hop = '0;
  logic ring_in_rsp = 1'b0;
  logic [CFG_ADDR_BITS-1:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [1:0] ring_out_op;
  logic [HOP_BITS-1:0] ring_out_hop;
  logic ring_out_rsp;
  logic [CFG_ADDR_BITS-1:0] ring_out_addr;
  logic [31:0] ring_out_data;

  hvx_tile dut (.*);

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

  // Stimulus and bookkeeping
  typedef struct packed {
    logic valid;
    vector_t data;
    actions_t actions;
    logic given;
    vector_t expected;
  } stim_t;

  typedef struct packed {
    logic valid;
    logic [1:0] op;
    logic [HOP_BITS-1:0] hop;
    logic rsp;
    logic [CFG_ADDR_BITS-1:0] addr;
    logic [31:0] data;
  } frame_t;

  stim_t stim_q [$];
  frame_t frame_q [$];
  words_t cfg_model;
  string test_name = "random";
  int seed = 1;
  int errors = 0;
  int vectors_sent = 0;
  int vectors_in = 0;
  int vectors_out = 0;
  int frames_out = 0;
  int first_out_cycle = -1;
  int last_out_cycle = -1;
  // Power window of the virus workload: the first vector out and the last vector in
  realtime first_out_ns = 0.0;
  realtime last_in_ns = 0.0;

  // Input records by cycle
  bit rec_valid [32];
  vector_t rec_out [32];
  bit frame_rec_valid [16];

  // Clear the valid records, because gate-level runs fill unset variables with random values
  initial begin
    for (int i = 0; i < 32; i++) rec_valid[i] = 1'b0;
    for (int i = 0; i < 16; i++) frame_rec_valid[i] = 1'b0;
  end

  bit frame_rec_data [16];
  frame_t frame_rec [16];

  // Reset requests and edges
  int core_reset_request = 0;
  int ring_reset_request = 0;
  int core_fall = 0;
  int core_rise = 10;
  int ring_fall = 0;
  int ring_rise = 5;
  bit judging = 1'b0;
  bit ring_judging = 1'b0;
  logic [15:0] flag_expected = '0;

  task automatic report_mismatch(string domain, int at, string field, string expected, string actual);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL %s %0d field %s expected %s actual %s", domain, at, field, expected, actual);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL stopping after %0d mismatches", errors);
      $finish;
    end
  endtask

  task automatic compare_vector(int at, string field, vector_t expected, vector_t actual);
    for (int i = 0; i < BYTES; i++)
      if (actual[8*i +: 8] !== expected[8*i +: 8]) begin
        report_mismatch("clk cycle", at, $sformatf("%s byte %0d", field, i), $sformatf("%h", expected[8*i +: 8]),
                        $sformatf("%h", actual[8*i +: 8]));
        $display("  expected %h", expected);
        $display("  actual   %h", actual);
        return;
      end
  endtask

  // Fate across core resets
  // The tile takes up to 2 cycles to enter or leave reset, so those edges may go either way.
  function automatic int vector_fate(int at, int due);
    if (due > core_fall && due <= core_fall + 3) return MAYBE;
    if (due > core_fall + 3 && at < core_rise) return NEVER;
    if (at >= core_rise && at < core_rise + 2) return MAYBE;
    return MUST;
  endfunction

  function automatic int frame_fate(int at, int due);
    if (due > ring_fall && due <= ring_fall + 3) return MAYBE;
    if (due > ring_fall + 3 && at < ring_rise) return NEVER;
    if (at >= ring_rise && at < ring_rise + 2) return MAYBE;
    return MUST;
  endfunction

  // clk domain
  always @(negedge clk) begin
    int index;
    int fate;
    stim_t stim;

    if (core_reset_request > 0) begin
      rst_n = 1'b0;
      core_fall = cycle;
      core_rise = cycle + core_reset_request;
      core_reset_request = 0;
    end
    if (cycle == core_rise) rst_n = 1'b1;
    if (cycle == 4) judging = 1'b1;

    // Output check
    index = (cycle - LATENCY) & 31;
    fate = rec_valid[index] ? vector_fate(cycle - LATENCY, cycle) : NEVER;
    if (judging) begin
      if (hv_out_valid === 1'b1 && fate != NEVER) begin
        compare_vector(cycle, "hv_out_data", rec_out[index], hv_out_data);
        flag_expected = predicates_of(rec_out[index]);
        vectors_out++;
        if (first_out_cycle < 0) begin
          first_out_cycle = cycle;
          first_out_ns = $realtime;
        end
        last_out_cycle = cycle;
      end else if (hv_out_valid !== 1'b0 || fate == MUST)
        report_mismatch("clk cycle", cycle, "hv_out_valid", $sformatf("%0d", fate == MUST), $sformatf("%b", hv_out_valid));
      if (cycle == core_fall + 4) flag_expected = '0;
      if (!(cycle > core_fall && cycle < core_fall + 4) && flag_out !== flag_expected)
        report_mismatch("clk cycle", cycle, "flag_out", $sformatf("%h", flag_expected), $sformatf("%h", flag_out));
    end

    // Drive
    // Set the idle value first, because Verilator 5.046 loses pops written as if-else around pop_front.
    stim = '{valid: 1'b0, data: random_vector(), actions: random_actions(), given: 1'b0, expected: '0};
    if (stim_q.size() > 0) stim = stim_q.pop_front();
    hv_in_valid = stim.valid;
    hv_in_data = stim.data;
    act_in = stim.actions;
    index = cycle & 31;
    rec_valid[index] = stim.valid;
    if (stim.valid) begin
      last_in_ns = $realtime;
      rec_out[index] = stim.given ? stim.expected : tile_step(stim.data, stim.actions, cfg_model);
      vectors_in++;
    end
  end

  // Ring stop reference
  function automatic frame_t stop_step(frame_t frame, ref words_t words, output bit data_known);
    frame_t result = frame;
    data_known = 1'b1;
    if (!frame.valid || frame.rsp) return result;
    if (frame.hop != 0) begin
      result.hop = frame.hop - 1;
      return result;
    end
    result.rsp = 1'b1;
    if (frame.op == RING_OP_READ) result.data = words[frame.addr];
    else if (frame.op == RING_OP_WRITE) words[frame.addr] = frame.data;
    else data_known = 1'b0;
    return result;
  endfunction

  // ring_clk domain
  always @(negedge ring_clk) begin
    int index;
    int fate;
    frame_t frame;
    frame_t expected;
    bit data_known;

    if (ring_reset_request > 0) begin
      ring_rst_n = 1'b0;
      ring_fall = ring_cycle;
      ring_rise = ring_cycle + ring_reset_request;
      ring_reset_request = 0;
    end
    if (ring_cycle == ring_rise) ring_rst_n = 1'b1;
    if (ring_cycle == 4) ring_judging = 1'b1;

    // Output check
    index = (ring_cycle - 1) & 15;
    fate = frame_rec_valid[index] ? frame_fate(ring_cycle - 1, ring_cycle) : NEVER;
    expected = frame_rec[index];
    if (ring_judging) begin
      if (ring_out_valid === 1'b1 && fate != NEVER) begin
        if (ring_out_op !== expected.op)
          report_mismatch("ring_clk cycle", ring_cycle, "ring_out_op", $sformatf("%0d", expected.op), $sformatf("%0d", ring_out_op));
        if (ring_out_hop !== expected.hop)
          report_mismatch("ring_clk cycle", ring_cycle, "ring_out_hop", $sformatf("%0d", expected.hop), $sformatf("%0d", ring_out_hop));
        if (ring_out_rsp !== expected.rsp)
          report_mismatch("ring_clk cycle", ring_cycle, "ring_out_rsp", $sformatf("%0d", expected.rsp), $sformatf("%0d", ring_out_rsp));
        if (ring_out_addr !== expected.addr)
          report_mismatch("ring_clk cycle", ring_cycle, "ring_out_addr", $sformatf("%0d", expected.addr), $sformatf("%0d", ring_out_addr));
        if (frame_rec_data[index] && ring_out_data !== expected.data)
          report_mismatch("ring_clk cycle", ring_cycle, "ring_out_data", $sformatf("%h", expected.data), $sformatf("%h", ring_out_data));
        frames_out++;
      end else if (ring_out_valid !== 1'b0 || fate == MUST)
        report_mismatch("ring_clk cycle", ring_cycle, "ring_out_valid", $sformatf("%0d", fate == MUST), $sformatf("%b", ring_out_valid));
    end

    // Drive
    frame = frame_t'({12'(random32()), random32()});
    frame.valid = 1'b0;
    if (frame_q.size() > 0) frame = frame_q.pop_front();
    // A write that meets a reset edge may or may not land, so it goes out as a read.
    if (frame.valid && frame.op == RING_OP_WRITE && frame_fate(ring_cycle, ring_cycle + 1) != MUST)
      frame.op = RING_OP_READ;
    {ring_in_valid, ring_in_op, ring_in_hop, ring_in_rsp, ring_in_addr, ring_in_data} = frame;
    index = ring_cycle & 15;
    frame_rec_valid[index] = frame.valid;
    frame_rec[index] = stop_step(frame, cfg_model, data_known);
    frame_rec_data[index] = data_known;
  end

  // Waits and frames
  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic drain_vectors();
    while (stim_q.size() > 0) @(posedge clk);
    clk_cycles(LATENCY + 3);
  endtask

  task automatic drain_frames();
    while (frame_q.size() > 0) @(posedge ring_clk);
    ring_cycles(3);
  endtask

  function automatic frame_t make_frame(logic [1:0] op, int hop, logic rsp, int addr, logic [31:0] data);
    return '{valid: 1'b1, op: op, hop: HOP_BITS'(hop), rsp: rsp, addr: CFG_ADDR_BITS'(addr), data: data};
  endfunction

  // Configure and read back
  task automatic configure(words_t words);
    drain_vectors();
    @(posedge ring_clk);
    for (int addr = 0; addr < CFG_WORDS; addr++)
      frame_q.push_back(make_frame(RING_OP_WRITE, 0, 1'b0, addr, words[addr]));
    for (int addr = 0; addr < CFG_WORDS; addr++)
      frame_q.push_back(make_frame(RING_OP_READ, 0, 1'b0, addr, random32()));
    drain_frames();
    clk_cycles(4);
  endtask

  task automatic write_word(int addr, logic [31:0] value);
    drain_vectors();
    @(posedge ring_clk);
    frame_q.push_back(make_frame(RING_OP_WRITE, 0, 1'b0, addr, value));
    frame_q.push_back(make_frame(RING_OP_READ, 0, 1'b0, addr, random32()));
    drain_frames();
    clk_cycles(4);
  endtask

  task automatic send(vector_t data, actions_t actions);
    stim_q.push_back('{valid: 1'b1, data: data, actions: actions, given: 1'b0, expected: '0});
    vectors_sent++;
  endtask

  task automatic send_expecting(vector_t data, actions_t actions, vector_t expected);
    stim_q.push_back('{valid: 1'b1, data: data, actions: actions, given: 1'b1, expected: expected});
    vectors_sent++;
  endtask

  task automatic send_gap();
    stim_q.push_back('{valid: 1'b0, data: random_vector(), actions: random_actions(), given: 1'b0, expected: '0});
  endtask

  // Limit queued stimulus
  task automatic throttle();
    while (stim_q.size() > 64) @(posedge clk);
  endtask

  // Edge operand values
  function automatic logic [31:0] edge_value(int index);
    case (index)
      0: return 32'h0000_0000;
      1: return 32'h0000_0001;
      2: return 32'h7FFF_FFFF;
      3: return 32'h8000_0000;
      4: return 32'hFFFF_FFFF;
      5: return 32'h8000_0001;
      6: return 32'h7FFF_FFFE;
      7: return 32'h0000_001F;
      8: return 32'h0000_0020;
      9: return 32'h0000_0021;
      10: return 32'hFFFF_FFE0;
      11: return 32'h1234_5678;
      12: return 32'hFEDC_BA98;
      13: return 32'h0000_0010;
      14: return 32'hC000_0000;
      default: return 32'h4000_0001;
    endcase
  endfunction

  function automatic words_t random_words(bit all_enabled);
    words_t words;
    for (int addr = 0; addr < CFG_WORDS; addr++)
      words[addr] = (below(4) == 0) ? edge_value(below(16)) : random32();
    if (all_enabled) words[0][SLOTS-1:0] = '1;
    return words;
  endfunction

  function automatic logic [6:0] random_select();
    case (below(10))
      0: return 7'(64 + below(8));
      1: return 7'(72 + below(56));
      2: begin
        case (below(4))
          0: return 7'd0;
          1: return 7'd71;
          2: return 7'd72;
          default: return 7'd127;
        endcase
      end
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

  function automatic logic [5:0] random_opcode();
    if (below(8) == 0) return 6'(random32());
    return {1'(random32()), 5'(1 + below(25))};
  endfunction

  function automatic action_t random_action();
    return make_action(random_opcode(), random_select(), random_select(), random_select(), random_select(),
                       random_select(), random_select(), random_select(), random_select(),
                       random_dest(), 4'(random32()), (below(3) == 0) ? 6'h20 : 6'(random32()));
  endfunction

  function automatic actions_t random_slots();
    actions_t actions;
    for (int s = 0; s < SLOTS; s++) actions[ACT_BITS*s +: ACT_BITS] = random_action();
    return actions;
  endfunction

  // Vectors with edge bytes
  function automatic vector_t biased_vector();
    vector_t vector = random_vector();
    for (int i = 0; i < BYTES; i++)
      case (below(8))
        0: vector[8*i +: 8] = 8'h00;
        1: vector[8*i +: 8] = 8'hFF;
        2: vector[8*i +: 8] = 8'h80;
        3: vector[8*i +: 8] = 8'h7F;
        default: ;
      endcase
    return vector;
  endfunction

  // Opcodes over edge operands
  task automatic test_opcodes();
    words_t words;
    int checked = 0;
    for (int addr = 1; addr < CFG_WORDS; addr++) words[addr] = edge_value(addr <= 15 ? addr : addr - 16);
    words[0] = 32'hC3A5_5A30 | 32'((1 << SLOTS) - 1);
    configure(words);
    $display("[%0t] tile: configuration written and read back", $realtime);

    for (int op = 0; op < 64; op++) begin
      for (int group = 0; group < 256 / SLOTS; group++) begin
        vector_t data = biased_vector();
        actions_t actions;
        for (int s = 0; s < SLOTS; s++) begin
          int pair = group * SLOTS + s;
          int a_index = pair / 16;
          int b_index = pair % 16;
          logic [31:0] a_value = edge_value(a_index);
          logic [31:0] b_value = edge_value(b_index);
          logic [4:0] word_index;
          data[8*(4*s) +: 32] = {a_value[7:0], a_value[15:8], a_value[23:16], a_value[31:24]};
          data[8*(20+4*s) +: 32] = {b_value[7:0], b_value[15:8], b_value[23:16], b_value[31:24]};
          // Immediates from both copies
          word_index = (b_index == 0) ? 5'd0 : 5'(b_index + ((group % 2 == 1 && b_index >= 1) ? 16 : 0));
          if (b_index == 15) word_index = (group % 2 == 1) ? 5'd31 : 5'd15;
          actions[ACT_BITS*s +: ACT_BITS] = make_action(6'(op),
              7'(4*s), 7'(4*s+1), 7'(4*s+2), 7'(4*s+3),
              (op >= 32) ? 7'(word_index) : 7'(20+4*s), 7'(21+4*s), 7'(22+4*s), 7'(23+4*s),
              7'(40+4*s), 4'hF, 6'h20 | 6'(random32() & 31));
        end
        send(data, actions);
        checked++;
      end
      throttle();
    end
    $display("[%0t] tile: %0d opcode vectors queued", $realtime, checked);

    // Selects, offsets and masks
    for (int trial = 0; trial < 1024; trial++) begin
      actions_t actions;
      for (int s = 0; s < SLOTS; s++) begin
        logic [6:0] dest;
        logic [6:0] select [8];
        for (int j = 0; j < 8; j++)
          case (below(6))
            0: select[j] = 7'd71;
            1: select[j] = 7'd72;
            2: select[j] = 7'd127;
            3: select[j] = 7'd70;
            4: select[j] = 7'(below(128));
            default: select[j] = 7'(below(72));
          endcase
        case (below(4))
          0: dest = 7'(68 + below(4));
          1: dest = 7'(72 + below(56));
          2: dest = 7'(64 + below(8));
          default: dest = 7'(below(72));
        endcase
        actions[ACT_BITS*s +: ACT_BITS] = make_action(
            (below(2) == 0) ? 6'd19 : {1'(random32()), 5'(1 + below(19))},
            select[0], select[1], select[2], select[3], select[4], select[5], select[6], select[7],
            dest, 4'((trial + s) % 16), 6'h20);
      end
      send(biased_vector(), actions);
      throttle();
    end
    drain_vectors();
    $display("[%0t] tile: select, offset and mask vectors done", $realtime);
  endtask

  // Collisions, predicates and enables
  task automatic test_merge();
    words_t words = random_words(1'b1);
    configure(words);

    // Collisions near the context word
    for (int trial = 0; trial < 3000; trial++) begin
      actions_t actions;
      for (int s = 0; s < SLOTS; s++) begin
        logic [5:0] opcode;
        logic [6:0] dest;
        case (below(4))
          0: opcode = {1'(random32()), 5'(20 + below(6))};
          1: opcode = 6'd19;
          default: opcode = random_opcode();
        endcase
        case (below(5))
          0: dest = 7'(66 + below(2));
          1: dest = 7'(63 + below(6));
          2: dest = 7'(below(16) + 16 * below(8));
          3: dest = 7'(68);
          default: dest = 7'(60 + below(12));
        endcase
        actions[ACT_BITS*s +: ACT_BITS] = make_action(opcode, random_select(), random_select(),
            random_select(), random_select(), random_select(), random_select(), random_select(),
            random_select(), dest, 4'(random32() | ((below(2) == 0) ? 4'hF : 4'h0)),
            (below(2) == 0) ? 6'h20 : 6'(random32()));
      end
      send(biased_vector(), actions);
      throttle();
    end
    $display("[%0t] tile: collision vectors queued", $realtime);

    // Compare against byte write
    for (int bit_index = 0; bit_index < 16; bit_index++)
      for (int order = 0; order < 2; order++)
        for (int trial = 0; trial < 4; trial++) begin
          actions_t actions = random_slots();
          int low = below(SLOTS - 1);
          int high = low + 1 + below(SLOTS - 1 - low);
          int byte_index = CTX_BYTE_PRED_LO - bit_index / 8;
          action_t compare = make_action({1'(random32()), 5'(20 + below(6))}, random_select(), random_select(),
              random_select(), random_select(), random_select(), random_select(), random_select(), random_select(),
              7'(bit_index + 16 * below(8)), 4'(random32()), 6'h20);
          action_t write = make_action(6'd19, random_select(), random_select(), random_select(), random_select(),
              random_select(), random_select(), random_select(), random_select(),
              7'(byte_index - (trial % 4)), 4'(1 << (trial % 4)), 6'h20);
          actions[ACT_BITS*low +: ACT_BITS] = (order == 0) ? compare : write;
          actions[ACT_BITS*high +: ACT_BITS] = (order == 0) ? write : compare;
          send(biased_vector(), actions);
          throttle();
        end
    $display("[%0t] tile: predicate bit collisions queued", $realtime);

    // Every predicate select
    for (int pred = 0; pred < 64; pred++)
      for (int trial = 0; trial < 8; trial++) begin
        actions_t actions;
        for (int s = 0; s < SLOTS; s++)
          actions[ACT_BITS*s +: ACT_BITS] = make_action(6'd19, 7'd0, 7'd1, 7'd2, 7'd3,
              random_select(), random_select(), random_select(), random_select(),
              7'(8 * s), 4'hF, 6'((pred + 17 * s) % 64));
        send(random_vector(), actions);
        throttle();
      end
    drain_vectors();
    $display("[%0t] tile: predicate select sweep done", $realtime);

    // Every enable pattern
    for (int pattern = 0; pattern < (1 << SLOTS); pattern++) begin
      write_word(0, (random32() & ~32'((1 << SLOTS) - 1)) | 32'(pattern));
      for (int trial = 0; trial < 150; trial++) begin
        send(biased_vector(), random_slots());
        throttle();
      end
      drain_vectors();
    end
    $display("[%0t] tile: enable patterns done", $realtime);
  endtask

  // Random traffic
  task automatic test_random();
    for (int round = 0; round < 8; round++) begin
      configure(random_words(below(3) != 0));
      for (int trial = 0; trial < 4000; trial++) begin
        if (seed % 2 == 0 && below(5) == 0) send_gap();
        send(biased_vector(), random_slots());
        if (below(16) == 0 && frame_q.size() < 4)
          frame_q.push_back(make_frame(RING_OP_READ, 0, 1'b0, below(CFG_WORDS), random32()));
        throttle();
      end
      drain_vectors();
      $display("[%0t] tile: random round %0d done, %0d vectors out", $realtime, round, vectors_out);
    end
  endtask

  // Ring frames and resets
  task automatic test_ring();
    configure(random_words(1'b1));
    for (int trial = 0; trial < 3000; trial++) begin
      frame_t frame;
      frame.valid = (below(8) != 0);
      frame.op = 2'(random32());
      frame.hop = (below(2) == 0) ? '0 : HOP_BITS'(random32());
      frame.rsp = (below(4) == 0);
      frame.addr = CFG_ADDR_BITS'(random32());
      frame.data = random32();
      frame_q.push_back(frame);
      if (frame_q.size() > 16) @(posedge ring_clk);
    end
    drain_frames();
    $display("[%0t] tile: %0d frames checked", $realtime, frames_out);

    // Read and use the words
    for (int addr = 0; addr < CFG_WORDS; addr++)
      frame_q.push_back(make_frame(RING_OP_READ, 0, 1'b0, addr, random32()));
    drain_frames();
    write_word(0, cfg_model[0] | 32'((1 << SLOTS) - 1));
    for (int trial = 0; trial < 600; trial++) begin
      frame_t frame = make_frame(2'(random32()), below(2) == 0 ? 0 : below(8), 1'(below(3) == 0),
                                 below(CFG_WORDS), random32());
      // No writes under traffic
      if (frame.op == RING_OP_WRITE && frame.hop == 0 && !frame.rsp) frame.op = RING_OP_READ;
      send(biased_vector(), random_slots());
      if (trial % 4 == 0) frame_q.push_back(frame);
      throttle();
    end
    drain_vectors();
    drain_frames();

    // Ring resets keep the words
    for (int round = 0; round < 4; round++) begin
      for (int trial = 0; trial < 40; trial++)
        frame_q.push_back(make_frame(RING_OP_READ, below(2) == 0 ? 0 : below(8), 1'(below(3) == 0),
                                     below(CFG_WORDS), random32()));
      ring_cycles(5 + below(20));
      ring_reset_request = 3 + below(6);
      drain_frames();
      ring_cycles(8);
      for (int addr = 0; addr < CFG_WORDS; addr++)
        frame_q.push_back(make_frame(RING_OP_READ, 0, 1'b0, addr, random32()));
      drain_frames();
    end
    $display("[%0t] tile: ring resets done, %0d frames checked", $realtime, frames_out);
  endtask

  // Core resets under traffic, with ring resets in some rounds
  task automatic reset_rounds(string label, int rounds, int shortest, int span, int ring_every, int ring_round,
                              int ring_shortest, int ring_span);
    for (int round = 0; round < rounds; round++) begin
      int length = shortest + below(span);
      for (int trial = 0; trial < 150; trial++) send(biased_vector(), random_slots());
      clk_cycles(20 + below(60));
      if (round % ring_every == ring_round) begin
        ring_reset_request = ring_shortest + below(ring_span);
        for (int trial = 0; trial < 30; trial++)
          frame_q.push_back(make_frame(RING_OP_READ, below(8), 1'(below(4) == 0), below(CFG_WORDS), random32()));
      end
      // Traffic runs on through the reset, so a vector is presented in the first cycle after it.
      core_reset_request = length;
      for (int trial = 0; trial < 40; trial++) send(biased_vector(), random_slots());
      drain_vectors();
      drain_frames();
      $display("[%0t] tile: %s round %0d (%0d cycles) done, %0d vectors out", $realtime, label, round, length,
               vectors_out);
    end
  endtask

  // Resets in mid-traffic
  task automatic test_reset();
    configure(random_words(1'b1));
    reset_rounds("reset", 12, 4, 12, 3, 2, 3, 6);

    // Ring reset alone
    ring_reset_request = 5;
    ring_cycles(10);
    for (int addr = 0; addr < CFG_WORDS; addr++)
      frame_q.push_back(make_frame(RING_OP_READ, 0, 1'b0, addr, random32()));
    drain_frames();
    for (int trial = 0; trial < 300; trial++) begin
      send(biased_vector(), random_slots());
      throttle();
    end
    drain_vectors();
  endtask

  // Resets in test mode
  // The reset stages are bypassed, so the tile enters and leaves reset sooner, inside the same windows.
  task automatic test_test_mode_reset();
    configure(random_words(1'b1));
    for (int trial = 0; trial < 200; trial++) send(biased_vector(), random_slots());

    // Enter test mode under traffic
    clk_cycles(50);
    @(negedge clk);
    test_mode = 1'b1;
    $display("[%0t] tile: test mode on, %0d vectors out", $realtime, vectors_out);

    reset_rounds("test mode reset", 8, 2, 14, 2, 1, 2, 7);

    // Read back the words after the ring resets
    for (int addr = 0; addr < CFG_WORDS; addr++)
      frame_q.push_back(make_frame(RING_OP_READ, 0, 1'b0, addr, random32()));
    drain_frames();

    // Leave test mode and run on
    @(negedge clk);
    test_mode = 1'b0;
    for (int trial = 0; trial < 300; trial++) begin
      send(biased_vector(), random_slots());
      throttle();
    end
    drain_vectors();
    $display("[%0t] tile: test mode off, %0d vectors out", $realtime, vectors_out);
  endtask

  // Reference model cases
  vector_t case_mem [1 + CFG_WORDS + 4 * MAX_CASES];

  task automatic run_case_file(string path);
    int handle;
    int count;
    int model_mismatches = 0;
    words_t words;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
      return;
    end
    $fclose(handle);
    // Fill with ones, which no count or flag line can hold, to find a short file
    for (int i = 0; i < $size(case_mem); i++) case_mem[i] = '1;
    $readmemh(path, case_mem);
    count = (case_mem[0] === '1) ? 0 : int'(case_mem[0]);
    if (count <= 0 || count > MAX_CASES || case_mem[CFG_WORDS + 4 * count] === '1) begin
      $display("BENCH FAIL %s does not hold the %0d records it announces (1 to %0d allowed)", path, count, MAX_CASES);
      $finish;
      return;
    end
    for (int addr = 0; addr < CFG_WORDS; addr++) words[addr] = case_mem[1 + addr][31:0];
    configure(words);
    $display("[%0t] tile: %0d cases read from %s", $realtime, count, path);

    // Check the file itself
    for (int n = 0; n < count; n++) begin
      int base = 1 + CFG_WORDS + 4 * n;
      vector_t own = tile_step(case_mem[base], case_mem[base + 1][SLOTS*ACT_BITS-1:0], cfg_model);
      if (predicates_of(case_mem[base + 2]) !== case_mem[base + 3][15:0])
        report_mismatch("case", n, "flag_out of the case against its hv_out_data",
                        $sformatf("%h", predicates_of(case_mem[base + 2])), $sformatf("%h", case_mem[base + 3][15:0]));
      if (own !== case_mem[base + 2]) begin
        model_mismatches++;
        report_mismatch("case", n, "bench model hv_out_data", $sformatf("%h", case_mem[base + 2]), $sformatf("%h", own));
      end
    end
    if (model_mismatches > 0)
      $display("BENCH FAIL bench model disagrees with %s on %0d of %0d cases", path, model_mismatches, count);

    // Replay the file
    for (int n = 0; n < count; n++) begin
      int base = 1 + CFG_WORDS + 4 * n;
      send_expecting(case_mem[base], case_mem[base + 1][SLOTS*ACT_BITS-1:0], case_mem[base + 2]);
      throttle();
    end
    drain_vectors();
    $display("[%0t] tile: %s done, %0d vectors out", $realtime, path, vectors_out);
  endtask

  task automatic test_cases();
    string path;
    if ($value$plusargs("cases=%s", path)) run_case_file(path);
    else foreach (CASE_FILES[i]) run_case_file(CASE_FILES[i]);
  endtask

  // Power virus
  task automatic test_workload();
    words_t words = random_words(1'b1);
    vector_t data = random_vector();
    int count = 4000;
    configure(words);
    first_out_cycle = -1;
    vectors_out = 0;
    for (int n = 0; n < count; n++) begin
      actions_t actions;
      for (int s = 0; s < SLOTS; s++)
        actions[ACT_BITS*s +: ACT_BITS] = make_action({1'(random32()), 5'(1 + below(25))},
            7'(below(72)), 7'(below(72)), 7'(below(72)), 7'(below(72)),
            7'(below(72)), 7'(below(72)), 7'(below(72)), 7'(below(72)),
            7'(below(72)), 4'hF, 6'h20 | 6'(random32() & 31));
      data = ~data;
      send(data, actions);
      throttle();
      if (n % 1000 == 999) $display("[%0t] tile: workload %0d vectors sent", $realtime, n + 1);
    end
    drain_vectors();
    if (vectors_out != count)
      report_mismatch("clk cycle", cycle, "vectors out", $sformatf("%0d", count), $sformatf("%0d", vectors_out));
    $display("FIGURE vectors_per_cycle %0.4f", real'(vectors_out) / real'(last_out_cycle - first_out_cycle + 1));
    // Every stage holds a virus vector from the first one out to the last one in.
    $display("FIGURE virus_from_ns %0.3f", first_out_ns);
    $display("FIGURE virus_to_ns %0.3f", last_in_ns);
  endtask

`ifdef HVX_WHITE_BOX
  // Clock gates
  // Every gate takes scan_en as its test enable (Bolson-HVX specification, Scan and clock gating).
  // Delay registers load only with a vector in the stage before, and slot registers only while
  // their slot is also enabled (Tile pipeline). An extra load shows at no port, so these checks
  // read the gates' pins. Sign-off keeps its bench to the ports and runs it on flattened netlists,
  // so the checks are built only with HVX_WHITE_BOX defined.
  localparam int OTHER_GATES = CFG_WORDS + 3;

  logic [5:1] delay_enable;
  logic [5:1] delay_test_enable;
  logic [SLOTS-1:0][5:1] slot_enable;
  logic [SLOTS-1:0][5:1] slot_test_enable;
  logic [OTHER_GATES-1:0] other_test_enable;

  for (genvar k = 1; k <= 5; k++) begin : g_delay_gate
    assign delay_enable[k] = dut.u_hdr.g_cg[k].u_cg.u_icg.ENA;
    assign delay_test_enable[k] = dut.u_hdr.g_cg[k].u_cg.u_icg.SE;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_gate
    assign slot_enable[s] = {dut.u_wctl.g_slot[s].u_cg.u_icg.ENA, dut.g_slot[s].u_res.u_cg.u_icg.ENA,
                             dut.g_slot[s].u_alu.u_cg.u_icg.ENA, dut.g_slot[s].u_xbar.u_cg.u_icg.ENA,
                             dut.g_slot[s].u_dec.u_cg.u_icg.ENA};
    assign slot_test_enable[s] = {dut.u_wctl.g_slot[s].u_cg.u_icg.SE, dut.g_slot[s].u_res.u_cg.u_icg.SE,
                                  dut.g_slot[s].u_alu.u_cg.u_icg.SE, dut.g_slot[s].u_xbar.u_cg.u_icg.SE,
                                  dut.g_slot[s].u_dec.u_cg.u_icg.SE};
  end

  for (genvar w = 0; w < CFG_WORDS; w++) begin : g_word_gate
    assign other_test_enable[w] = dut.u_cfg.g_word[w].u_cg.u_icg.SE;
  end

  assign other_test_enable[CFG_WORDS +: 3] = {dut.u_stop.u_cg.u_icg.SE, dut.u_merge.u_cg.u_icg.SE,
                                              dut.u_wctl.u_cg.u_icg.SE};

  always @(negedge clk) begin
    if (judging) begin
      for (int k = 1; k <= 5; k++) begin
        if (delay_enable[k] === 1'b1 && dut.valid[k-1] !== 1'b1)
          report_mismatch("clk cycle", cycle, $sformatf("R%0d delay gate enable with R%0d empty", k, k - 1), "0", "1");
        if (delay_test_enable[k] !== scan_en)
          report_mismatch("clk cycle", cycle, $sformatf("R%0d delay gate test enable", k), $sformatf("%b", scan_en),
                          $sformatf("%b", delay_test_enable[k]));
        for (int s = 0; s < SLOTS; s++) begin
          if (slot_enable[s][k] === 1'b1 && (dut.valid[k-1] !== 1'b1 || dut.slot_en[s] !== 1'b1))
            report_mismatch("clk cycle", cycle, $sformatf("slot %0d R%0d gate enable (R%0d valid %b, slot enable %b)", s, k,
                            k - 1, dut.valid[k-1], dut.slot_en[s]), "0", "1");
          if (slot_test_enable[s][k] !== scan_en)
            report_mismatch("clk cycle", cycle, $sformatf("slot %0d R%0d gate test enable", s, k), $sformatf("%b", scan_en),
                            $sformatf("%b", slot_test_enable[s][k]));
        end
      end
      for (int n = 0; n < OTHER_GATES; n++)
        if (other_test_enable[n] !== scan_en)
          report_mismatch("clk cycle", cycle, $sformatf("test enable of gate %0d of the words, stop and merge", n),
                          $sformatf("%b", scan_en), $sformatf("%b", other_test_enable[n]));
    end
  end
`endif

  // Watchdog
  initial begin
    #400us;
    $display("BENCH FAIL watchdog at cycle %0d in test %s", cycle, test_name);
    $finish;
  end

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = rng ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int addr = 0; addr < CFG_WORDS; addr++) cfg_model[addr] = 'x;
    $display("[%0t] tile: test %s seed %0d, clk %0.3f ns, ring_clk %0.1f ns", $realtime, test_name, seed,
             period_ns, RING_PERIOD_NS);

    // Both resets are low from time 0.
    clk_cycles(12);
    ring_cycles(8);

    case (test_name)
      "opcodes": test_opcodes();
      "merge": test_merge();
      "random": test_random();
      "ring": test_ring();
      "reset": test_reset();
      "test_mode_reset": test_test_mode_reset();
      "cases": test_cases();
      "workload": test_workload();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase

    drain_vectors();
    drain_frames();
    $display("[%0t] tile: %0d vectors in, %0d out, %0d frames out, %0d mismatches", $realtime, vectors_in,
             vectors_out, frames_out, errors);
    if (vectors_in != vectors_sent)
      report_mismatch("clk cycle", cycle, "vectors driven", $sformatf("%0d", vectors_sent), $sformatf("%0d", vectors_in));
    if (errors == 0 && vectors_out > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches, %0d vectors out", errors, vectors_out);
    $finish;
  end

endmodule
