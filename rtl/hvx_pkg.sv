// Bolson-HVX shared definitions

package hvx_pkg;

  // Sizing
  localparam int SLOTS = 4;

  // Header vector
  localparam int BYTES = 72;
  localparam int HV_BITS = BYTES * 8;
  localparam int HEADER_BYTES = 64;

  // Context word byte offsets
  localparam int CTX_BYTE_FLAGS = 68;
  localparam int CTX_BYTE_PRED_HI = 66;
  localparam int CTX_BYTE_PRED_LO = 67;
  localparam int FLAG_BIT_DROP = 0;
  localparam int FLAG_BIT_MIRROR = 1;
  localparam int FLAG_BIT_PARITY = 2;

  // Merge-protected flag bits
  localparam logic [7:0] FLAGS_PROTECTED = 8'hFC;  // context bits 31:26

  // Action word
  localparam int ACT_BITS = 80;
  localparam int SEL_BITS = 7;
  localparam int ACT_OPCODE = 0;
  localparam int ACT_A_SEL = 6;
  localparam int ACT_B_SEL = 34;
  localparam int ACT_DEST = 62;
  localparam int ACT_MASK = 69;
  localparam int ACT_PRED = 73;
  localparam int ACT_RESERVED = 79;

  // Immediate form of operand B
  localparam int OP_IMM_BIT = 5;

  typedef enum logic [4:0] {
    OP_NOP  = 5'd0,
    OP_ADD  = 5'd1,
    OP_SUB  = 5'd2,
    OP_ADDSU = 5'd3,
    OP_SUBSU = 5'd4,
    OP_ADDSS = 5'd5,
    OP_SUBSS = 5'd6,
    OP_AND  = 5'd7,
    OP_OR   = 5'd8,
    OP_XOR  = 5'd9,
    OP_ANDN = 5'd10,
    OP_SHL  = 5'd11,
    OP_SHR  = 5'd12,
    OP_SAR  = 5'd13,
    OP_ROL  = 5'd14,
    OP_MINU = 5'd15,
    OP_MAXU = 5'd16,
    OP_MINS = 5'd17,
    OP_MAXS = 5'd18,
    OP_MOV  = 5'd19,
    OP_EQ   = 5'd20,
    OP_NE   = 5'd21,
    OP_LTU  = 5'd22,
    OP_LEU  = 5'd23,
    OP_LTS  = 5'd24,
    OP_LES  = 5'd25
  } base_op_t;

  // Predicate select
  localparam int PRED_ALWAYS_BIT = 5;
  localparam int PRED_INVERT_BIT = 4;

  // Register ring
  localparam int CFG_WORDS = 32;
  localparam int CFG_ADDR_BITS = 5;
  localparam int TILES = 8;
  localparam int HOP_BITS = 3;

  localparam logic [1:0] RING_OP_READ = 2'd0;
  localparam logic [1:0] RING_OP_WRITE = 2'd1;

  // Host request ops
  localparam logic [1:0] HOST_OP_READ = 2'd0;
  localparam logic [1:0] HOST_OP_WRITE = 2'd1;
  localparam logic [1:0] HOST_OP_RELEASE = 2'd2;
  localparam logic [1:0] HOST_OP_STATUS = 2'd3;

  // Drain control
  localparam int HOLD_WAIT = 72;
  localparam int BLOCK_LATENCY = 60;

  // Scan
  localparam int TILE_CLK_CHAINS = 8;
  localparam int TILE_RING_CHAINS = 2;
  localparam int TILE_CHAINS = TILE_CLK_CHAINS + TILE_RING_CHAINS;
  localparam int TOP_CLK_CHAINS = 2;
  localparam int TOP_RING_CHAINS = 1;
  localparam int SCAN_CHAINS = TILE_CHAINS + TOP_CLK_CHAINS + TOP_RING_CHAINS;

  // Tile internals
  localparam int OPND_BYTES = 4;                   // bytes of an operand or a result
  localparam int OP_BITS = 5;                      // operation, opcode bits 4:0
  localparam int PRED_SEL_BITS = 6;
  localparam int DEST_BITS = 7;
  localparam int MASK_BITS = 4;
  localparam int PRED_BITS = 16;                   // p[15:0]
  localparam int XB_LO_BITS = 3;                   // select bits 2:0, the byte in a group of 8
  localparam int XB_LO = 8;
  localparam int XB_GROUPS = BYTES / XB_LO;        // select bits 6:3, where groups 9 to 15 read zero
  localparam int LANE_BYTES = BYTES - 2;           // merge byte lanes, less the predicate bytes

  // Slot ALU controls
  typedef struct packed {
    logic [OPND_BYTES-1:0] inv;  // B inverted with carry in, one copy per operand byte for fan-out
    logic arith;     // adder sum into X
    logic tt3;       // logic table entry for A = 1, B = 1
    logic tt2;       // logic table entry for A = 1, B = 0
    logic tt1;       // logic table entry for A = 0, B = 1
    logic shift;     // shifter into X
    logic right;     // shift or rotate to the right
    logic sar;       // fill with bit 31
    logic rot;       // rotate, no fill
    logic y_b;       // Y = B (min and max)
    logic y_satu;    // Y = 0xFFFFFFFF (ADDSU)
    logic y_sats;    // Y = 0x7FFFFFFF or 0x80000000 from A[31] (ADDSS, SUBSS)
  } alu_ctrl_t;

  // Result select and compare controls
  typedef struct packed {
    logic y_on_carry;    // Y on carry out of A + B or A - B (ADDSU, MINU)
    logic y_on_borrow;   // Y without carry out of A - B (SUBSU, MAXU)
    logic y_on_ovf;      // Y on signed overflow (ADDSS, SUBSS)
    logic y_on_ge_s;     // Y when A >= B signed (MINS)
    logic y_on_lt_s;     // Y when A < B signed (MAXS)
    logic use_eq;        // compare outcome terms, A = B
    logic use_ltu;       // A < B unsigned
    logic use_lts;       // A < B signed
    logic invert;        // NE
  } res_ctrl_t;

endpackage
