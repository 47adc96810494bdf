// Bolson-HVX testbench reference model

package hvx_ref_pkg;
  import hvx_pkg::*;

  typedef logic [HV_BITS-1:0] vector_t;
  typedef logic [SLOTS*ACT_BITS-1:0] actions_t;
  typedef logic [ACT_BITS-1:0] action_t;
  typedef logic [31:0] words_t [CFG_WORDS];

  localparam int BYTE_FLAGS = CTX_BYTE_FLAGS;

  // Field access
  function automatic logic [7:0] byte_of(vector_t vector, int index);
    return vector[8*index +: 8];
  endfunction

  function automatic logic [15:0] predicates_of(vector_t vector);
    return {vector[8*CTX_BYTE_PRED_HI +: 8], vector[8*CTX_BYTE_PRED_LO +: 8]};
  endfunction

  function automatic logic [BYTES-1:0] parity_of(vector_t vector);
    logic [BYTES-1:0] parity;
    for (int i = 0; i < BYTES; i++) parity[i] = ^vector[8*i +: 8];
    return parity;
  endfunction

  function automatic logic [7:0] select_byte(vector_t vector, logic [6:0] select);
    if (select < BYTES) return vector[8*select +: 8];
    return 8'h00;
  endfunction

  // Action word
  function automatic action_t make_action(logic [5:0] opcode, logic [6:0] a0, a1, a2, a3,
                                          logic [6:0] b0, b1, b2, b3, logic [6:0] dest,
                                          logic [3:0] mask, logic [5:0] pred);
    action_t word = '0;
    word[5:0] = opcode;
    word[ACT_A_SEL +: 28] = {a3, a2, a1, a0};
    word[ACT_B_SEL +: 28] = {b3, b2, b1, b0};
    word[ACT_DEST +: 7] = dest;
    word[ACT_MASK +: 4] = mask;
    word[ACT_PRED +: 6] = pred;
    return word;
  endfunction

  // Signed saturation
  function automatic logic [31:0] saturate(logic [32:0] sum);
    if (sum[32] == sum[31]) return sum[31:0];
    return sum[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
  endfunction

  // Evaluate one operation
  // kind is 0 for no write, 1 for a byte write and 2 for a compare.
  function automatic void operate(logic [4:0] op, logic [31:0] a, logic [31:0] b,
                                  output int kind, output logic [31:0] result);
    logic [32:0] wide;
    logic [4:0] amount;
    amount = b[4:0];
    kind = 1;
    result = '0;
    case (op)
      5'd1:  result = a + b;
      5'd2:  result = a - b;
      5'd3: begin
        wide = {1'b0, a} + {1'b0, b};
        result = wide[32] ? 32'hFFFF_FFFF : wide[31:0];
      end
      5'd4:  result = (a < b) ? 32'h0 : a - b;
      5'd5:  result = saturate({a[31], a} + {b[31], b});
      5'd6:  result = saturate({a[31], a} - {b[31], b});
      5'd7:  result = a & b;
      5'd8:  result = a | b;
      5'd9:  result = a ^ b;
      5'd10: result = a & ~b;
      5'd11: result = a << amount;
      5'd12: result = a >> amount;
      5'd13: result = $unsigned($signed(a) >>> amount);
      5'd14: result = (amount == 0) ? a : ((a << amount) | (a >> (6'd32 - amount)));
      5'd15: result = (a < b) ? a : b;
      5'd16: result = (a > b) ? a : b;
      5'd17: result = ($signed(a) < $signed(b)) ? a : b;
      5'd18: result = ($signed(a) > $signed(b)) ? a : b;
      5'd19: result = b;
      5'd20: begin
        kind = 2;
        result = 32'(a == b);
      end
      5'd21: begin
        kind = 2;
        result = 32'(a != b);
      end
      5'd22: begin
        kind = 2;
        result = 32'(a < b);
      end
      5'd23: begin
        kind = 2;
        result = 32'(a <= b);
      end
      5'd24: begin
        kind = 2;
        result = 32'($signed(a) < $signed(b));
      end
      5'd25: begin
        kind = 2;
        result = 32'($signed(a) <= $signed(b));
      end
      default: kind = 0;
    endcase
  endfunction

  // Apply one tile
  function automatic vector_t tile_step(vector_t vector, actions_t actions, words_t words);
    vector_t result = vector;
    logic [15:0] pred_in = predicates_of(vector);
    for (int s = 0; s < SLOTS; s++) begin
      action_t word = actions[ACT_BITS*s +: ACT_BITS];
      logic [5:0] pred_sel = word[ACT_PRED +: 6];
      logic [6:0] dest = word[ACT_DEST +: 7];
      logic [3:0] mask = word[ACT_MASK +: 4];
      logic [4:0] immediate_word = word[ACT_B_SEL +: 5];
      logic [31:0] a, b, r;
      logic acts;
      int kind;

      // Slot enable and predicate
      if (pred_sel[PRED_ALWAYS_BIT]) acts = 1'b1;
      else acts = pred_in[pred_sel[3:0]] ^ pred_sel[PRED_INVERT_BIT];
      acts = acts & words[0][s];
      if (acts !== 1'b1) continue;

      // Operands
      for (int j = 0; j < 4; j++) begin
        a[31-8*j -: 8] = select_byte(vector, word[ACT_A_SEL + 7*j +: 7]);
        b[31-8*j -: 8] = select_byte(vector, word[ACT_B_SEL + 7*j +: 7]);
      end
      // Word 0 holds the enables, so an immediate from it reads as zero.
      if (word[OP_IMM_BIT]) b = (immediate_word == 0) ? 32'h0 : words[immediate_word];

      operate(word[4:0], a, b, kind, r);

      // Merge, later slots win
      if (kind == 1) begin
        for (int j = 0; j < 4; j++) begin
          int index = int'(dest) + j;
          if (mask[j] && index < BYTES) begin
            if (index == BYTE_FLAGS) result[8*index +: 2] = r[25-8*j -: 2];
            else result[8*index +: 8] = r[31-8*j -: 8];
          end
        end
      end else if (kind == 2) begin
        int bit_index = int'(dest) % 16;
        int index = CTX_BYTE_PRED_LO - bit_index / 8;
        result[8*index + bit_index % 8] = r[0];
      end
    end
    return result;
  endfunction

  // Ingress parity check
  function automatic vector_t ingress(vector_t vector, logic [BYTES-1:0] parity);
    if ((parity_of(vector) ^ parity) != '0) begin
      vector[8*BYTE_FLAGS + FLAG_BIT_DROP] = 1'b1;
      vector[8*BYTE_FLAGS + FLAG_BIT_PARITY] = 1'b1;
    end
    return vector;
  endfunction

  // Egress forced drop
  function automatic vector_t egress(vector_t vector);
    if (vector[8*BYTE_FLAGS + FLAG_BIT_PARITY]) vector[8*BYTE_FLAGS + FLAG_BIT_DROP] = 1'b1;
    return vector;
  endfunction

endpackage
