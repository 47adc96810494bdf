// Operand crossbar

module hvx_xbar
  import hvx_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 valid,     // R1 holds a vector
  input  logic                                 slot_en,
  input  logic [HV_BITS-1:0]                   hdr,       // R1 header copy

  input  logic [OPND_BYTES-1:0][XB_GROUPS-1:0] a_hi,
  input  logic [OPND_BYTES-1:0][XB_LO-1:0]     a_lo,
  input  logic [OPND_BYTES-1:0][XB_GROUPS-1:0] b_hi,
  input  logic [OPND_BYTES-1:0][XB_LO-1:0]     b_lo,
  input  logic [31:0]                          imm,
  input  logic [OP_BITS-1:0]                   op,
  input  logic                                 pred,
  input  logic [DEST_BITS-1:0]                 dest,
  input  logic [MASK_BITS-1:0]                 mask,

  output logic [31:0]                          opa_q,
  output logic [31:0]                          opb_q,
  output alu_ctrl_t                            ctrl_q,
  output logic [OP_BITS-1:0]                   op_q,
  output logic                                 pred_q,
  output logic [DEST_BITS-1:0]                 dest_q,
  output logic [MASK_BITS-1:0]                 mask_q
);

  logic        load;
  logic        gclk;
  logic [31:0] opa_d;
  logic [31:0] opb_d;
  alu_ctrl_t   ctrl_d;

  // Pick one byte of 72
  // The select is a balanced AND-OR tree, with lo picking a byte in each group of 8
  // and hi picking the group. No group gives 0.
  function automatic logic [7:0] pick(input logic [HV_BITS-1:0]  v,
                                      input logic [XB_GROUPS-1:0] hi,
                                      input logic [XB_LO-1:0]     lo);
    logic [7:0] acc;
    logic [7:0] grp;
    acc = '0;
    for (int h = 0; h < XB_GROUPS; h++) begin
      grp = '0;
      for (int l = 0; l < XB_LO; l++) begin
        grp = grp | ({8{lo[l]}} & v[(XB_LO*h + l)*8 +: 8]);
      end
      acc = acc | ({8{hi[h]}} & grp);
    end
    return acc;
  endfunction

  // Select the operands
  // Byte 0 is the most significant. B is ORed with the immediate, because one of
  // the two is always 0.
  always_comb begin
    for (int j = 0; j < OPND_BYTES; j++) begin
      opa_d[31-8*j -: 8] = pick(hdr, a_hi[j], a_lo[j]);
      opb_d[31-8*j -: 8] = pick(hdr, b_hi[j], b_lo[j]) | imm[31-8*j -: 8];
    end
  end

  // Decode the ALU controls
  always_comb begin
    ctrl_d = '0;
    case (op)
      OP_ADD: begin
        ctrl_d.arith = 1'b1;
      end
      OP_SUB: begin
        ctrl_d.arith = 1'b1;
        ctrl_d.inv = '1;
      end
      OP_ADDSU: begin
        ctrl_d.arith = 1'b1;
        ctrl_d.y_satu = 1'b1;
      end
      OP_SUBSU: begin
        ctrl_d.arith = 1'b1;
        ctrl_d.inv = '1;
      end
      OP_ADDSS: begin
        ctrl_d.arith = 1'b1;
        ctrl_d.y_sats = 1'b1;
      end
      OP_SUBSS: begin
        ctrl_d.arith = 1'b1;
        ctrl_d.inv = '1;
        ctrl_d.y_sats = 1'b1;
      end
      OP_AND: begin
        ctrl_d.tt3 = 1'b1;
      end
      OP_OR: begin
        ctrl_d.tt3 = 1'b1;
        ctrl_d.tt2 = 1'b1;
        ctrl_d.tt1 = 1'b1;
      end
      OP_XOR: begin
        ctrl_d.tt2 = 1'b1;
        ctrl_d.tt1 = 1'b1;
      end
      OP_ANDN: begin
        ctrl_d.tt2 = 1'b1;
      end
      OP_SHL: begin
        ctrl_d.shift = 1'b1;
      end
      OP_SHR: begin
        ctrl_d.shift = 1'b1;
        ctrl_d.right = 1'b1;
      end
      OP_SAR: begin
        ctrl_d.shift = 1'b1;
        ctrl_d.right = 1'b1;
        ctrl_d.sar = 1'b1;
      end
      OP_ROL: begin
        ctrl_d.shift = 1'b1;
        ctrl_d.rot = 1'b1;
      end
      OP_MINU, OP_MAXU, OP_MINS, OP_MAXS: begin
        ctrl_d.inv = '1;
        ctrl_d.tt3 = 1'b1;
        ctrl_d.tt2 = 1'b1;
        ctrl_d.y_b = 1'b1;
      end
      OP_MOV: begin
        ctrl_d.tt3 = 1'b1;
        ctrl_d.tt1 = 1'b1;
      end
      OP_LTU, OP_LEU, OP_LTS, OP_LES: begin
        ctrl_d.inv = '1;
      end
      default: begin
        ctrl_d = '0;
      end
    endcase
  end

  // R2 slot registers
  assign load = valid & slot_en;

  hvx_clock_gate u_cg (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  always_ff @(posedge gclk) begin
    opa_q <= opa_d;
    opb_q <= opb_d;
    ctrl_q <= ctrl_d;
    op_q <= op;
    pred_q <= pred;
    dest_q <= dest;
    mask_q <= mask;
  end

endmodule
