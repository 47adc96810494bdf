// Slot ALU

module hvx_alu
  import hvx_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 valid,     // R2 holds a vector
  input  logic                 slot_en,

  input  logic [31:0]          opa,
  input  logic [31:0]          opb,
  input  alu_ctrl_t            ctrl,
  input  logic [OP_BITS-1:0]   op,
  input  logic                 pred,
  input  logic [DEST_BITS-1:0] dest,
  input  logic [MASK_BITS-1:0] mask,

  output logic [31:0]          x_q,
  output logic [31:0]          y_q,
  output logic                 cout_q,
  output logic                 ovf_q,
  output logic                 sign_q,
  output logic                 eq_q,
  output res_ctrl_t            rctl_q,
  output logic                 wr_q,      // acting write, but for the slot enable
  output logic                 cmp_q,     // acting compare, but for the slot enable
  output logic [DEST_BITS-1:0] dest_q,
  output logic [MASK_BITS-1:0] mask_q
);

  logic        load;
  logic        gclk;
  logic [31:0] bx;
  logic [31:0] sum;
  logic        cout;
  logic        unused_sum_lsb;
  logic        ovf;
  logic        eq;
  logic [31:0] logic_res;
  logic [4:0]  sh;
  logic [31:0] sh_in;
  logic [31:0] rot;
  logic [31:0] sh_keep;
  logic        sh_fill;
  logic [31:0] sh_out;
  logic [31:0] shift_res;
  logic [31:0] x_d;
  logic [31:0] y_d;
  res_ctrl_t   rctl_d;
  logic        is_wr;
  logic        is_cmp;

  // Bit reversal
  function automatic logic [31:0] bitrev(input logic [31:0] v);
    logic [31:0] r;
    for (int i = 0; i < 32; i++) begin
      r[i] = v[31-i];
    end
    return r;
  endfunction

  // Invert B per byte
  // Each byte takes its own copy of the control, to share out the fan-out.
  always_comb begin
    for (int j = 0; j < OPND_BYTES; j++) begin
      bx[31-8*j -: 8] = opb[31-8*j -: 8] ^ {8{ctrl.inv[j]}};
    end
  end

  // Adder
  // The carry in rides in an extra bit below the operands, so the sum has two rows.
  assign {cout, sum, unused_sum_lsb} = {1'b0, opa, 1'b1} + {1'b0, bx, ctrl.inv[OPND_BYTES-1]};

  // Overflow and equality
  assign ovf = (opa[31] == bx[31]) & (sum[31] != opa[31]);
  assign eq = opa == opb;

  // Logic table
  // Besides AND, OR, XOR and ANDN, the table moves A for min and max and B for MOV.
  assign logic_res = ({32{ctrl.tt3}} & opa & opb)
                   | ({32{ctrl.tt2}} & opa & ~opb)
                   | ({32{ctrl.tt1}} & ~opa & opb);

  // Shifter
  // One left rotator by B[4:0] serves every shift. A right shift reverses the bits
  // before and after it, and a shift clears the bits that wrap around, or fills
  // them with A[31] for SAR.
  assign sh = opb[4:0];
  assign sh_in = ctrl.right ? bitrev(opa) : opa;
  assign sh_fill = ctrl.sar & opa[31];

  // Rotate left
  always_comb begin
    rot = sh_in;
    for (int k = 0; k < 5; k++) begin
      if (sh[k]) begin
        rot = (rot << (1 << k)) | (rot >> (32 - (1 << k)));
      end
    end
  end

  // Mask the wrapped bits
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      sh_keep[i] = ctrl.rot | (5'(i) >= sh);
    end
  end

  // Fill and reverse back
  assign sh_out = (rot & sh_keep) | ({32{sh_fill}} & ~sh_keep);
  assign shift_res = ctrl.right ? bitrev(sh_out) : sh_out;

  // Results X and Y
  // Y is B for min and max and the saturation value otherwise. R3 to R4 may pick
  // it in place of X.
  assign x_d = ({32{ctrl.arith}} & sum) | logic_res | ({32{ctrl.shift}} & shift_res);
  assign y_d = ({32{ctrl.y_b}} & opb)
             | {32{ctrl.y_satu}}
             | ({32{ctrl.y_sats}} & {opa[31], {31{~opa[31]}}});

  // Decode the result controls
  // NOP and the reserved operations neither write nor compare.
  always_comb begin
    rctl_d = '0;
    is_wr = 1'b0;
    is_cmp = 1'b0;
    case (op)
      OP_ADD, OP_SUB, OP_AND, OP_OR, OP_XOR, OP_ANDN, OP_SHL, OP_SHR, OP_SAR, OP_ROL, OP_MOV: begin
        is_wr = 1'b1;
      end
      OP_ADDSU, OP_MINU: begin
        is_wr = 1'b1;
        rctl_d.y_on_carry = 1'b1;
      end
      OP_SUBSU, OP_MAXU: begin
        is_wr = 1'b1;
        rctl_d.y_on_borrow = 1'b1;
      end
      OP_ADDSS, OP_SUBSS: begin
        is_wr = 1'b1;
        rctl_d.y_on_ovf = 1'b1;
      end
      OP_MINS: begin
        is_wr = 1'b1;
        rctl_d.y_on_ge_s = 1'b1;
      end
      OP_MAXS: begin
        is_wr = 1'b1;
        rctl_d.y_on_lt_s = 1'b1;
      end
      OP_EQ: begin
        is_cmp = 1'b1;
        rctl_d.use_eq = 1'b1;
      end
      OP_NE: begin
        is_cmp = 1'b1;
        rctl_d.use_eq = 1'b1;
        rctl_d.invert = 1'b1;
      end
      OP_LTU: begin
        is_cmp = 1'b1;
        rctl_d.use_ltu = 1'b1;
      end
      OP_LEU: begin
        is_cmp = 1'b1;
        rctl_d.use_ltu = 1'b1;
        rctl_d.use_eq = 1'b1;
      end
      OP_LTS: begin
        is_cmp = 1'b1;
        rctl_d.use_lts = 1'b1;
      end
      OP_LES: begin
        is_cmp = 1'b1;
        rctl_d.use_lts = 1'b1;
        rctl_d.use_eq = 1'b1;
      end
      default: begin
        is_wr = 1'b0;
      end
    endcase
  end

  // R3 slot registers
  assign load = valid & slot_en;

  hvx_clock_gate u_cg (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  always_ff @(posedge gclk) begin
    x_q <= x_d;
    y_q <= y_d;
    cout_q <= cout;
    ovf_q <= ovf;
    sign_q <= sum[31];
    eq_q <= eq;
    rctl_q <= rctl_d;
    wr_q <= pred & is_wr;
    cmp_q <= pred & is_cmp;
    dest_q <= dest;
    mask_q <= mask;
  end

endmodule
