package rcc_pkg;

  // context, lane 0 in [191:128]
  typedef struct packed {
    logic        en;
    logic [4:0]  tmo_code;
    logic [2:0]  rnr_limit;
    logic [2:0]  rnr_count;
    logic        rtx_pend;
    logic        in_msg;
    logic        rd_pend;
    logic        tmo_flagged;
    logic [23:0] npsn;
    logic [23:0] una;
    logic [23:0] msn;
    logic [23:0] rtx_psn;
    logic        goback;
    logic        nak_goback;
    logic [13:0] reserved1;
    logic [31:0] sent_tick;
    logic [23:0] rd_psn;
    logic [7:0]  reserved2;
  } ctx_t;

  // opcodes
  localparam logic [7:0] OP_SEND_FIRST = 8'h00;
  localparam logic [7:0] OP_SEND_MIDDLE = 8'h01;
  localparam logic [7:0] OP_SEND_LAST = 8'h02;
  localparam logic [7:0] OP_SEND_LAST_IMM = 8'h03;
  localparam logic [7:0] OP_SEND_ONLY = 8'h04;
  localparam logic [7:0] OP_SEND_ONLY_IMM = 8'h05;
  localparam logic [7:0] OP_WRITE_FIRST = 8'h06;
  localparam logic [7:0] OP_WRITE_MIDDLE = 8'h07;
  localparam logic [7:0] OP_WRITE_LAST = 8'h08;
  localparam logic [7:0] OP_WRITE_LAST_IMM = 8'h09;
  localparam logic [7:0] OP_WRITE_ONLY = 8'h0A;
  localparam logic [7:0] OP_WRITE_ONLY_IMM = 8'h0B;
  localparam logic [7:0] OP_READ_REQ = 8'h0C;
  localparam logic [7:0] OP_READ_RSP_FIRST = 8'h0D;
  localparam logic [7:0] OP_READ_RSP_MIDDLE = 8'h0E;
  localparam logic [7:0] OP_READ_RSP_LAST = 8'h0F;
  localparam logic [7:0] OP_READ_RSP_ONLY = 8'h10;
  localparam logic [7:0] OP_ACK = 8'h11;
  localparam logic [7:0] OP_ATOMIC_ACK = 8'h12;
  localparam logic [7:0] OP_CMP_SWAP = 8'h13;
  localparam logic [7:0] OP_FETCH_ADD = 8'h14;
  localparam logic [7:0] OP_SEND_LAST_INV = 8'h16;
  localparam logic [7:0] OP_SEND_ONLY_INV = 8'h17;

  // event classes
  localparam logic [3:0] EV_REQ_GAP = 4'd1;
  localparam logic [3:0] EV_OPSEQ = 4'd2;
  localparam logic [3:0] EV_RTX_BAD = 4'd3;
  localparam logic [3:0] EV_ACK_UNSENT = 4'd4;
  localparam logic [3:0] EV_ACK_READ = 4'd5;
  localparam logic [3:0] EV_MSN_BAD = 4'd6;
  localparam logic [3:0] EV_RNR_RETRY = 4'd7;
  localparam logic [3:0] EV_NAK_FATAL = 4'd8;
  localparam logic [3:0] EV_TIMEOUT = 4'd9;
  localparam logic [3:0] EV_MALFORMED = 4'd10;

  // slot kinds
  localparam logic [1:0] SLOT_HEADER = 2'd0;
  localparam logic [1:0] SLOT_CONFIG = 2'd1;
  localparam logic [1:0] SLOT_SCAN = 2'd2;

  // record kinds
  localparam logic [3:0] KIND_VIOLATION = 4'd1;
  localparam logic [3:0] KIND_RDATA = 4'd2;
  localparam logic [3:0] KIND_ERROR = 4'd3;

  // header record from the extractor
  typedef struct packed {
    logic        malformed;
    logic        qp_present;
    logic [7:0]  opcode;
    logic [23:0] dest_qp;
    logic [23:0] psn;
    logic        has_aeth;
    logic [7:0]  syndrome;
    logic [23:0] msn;
    logic [31:0] dma_length;
  } hdr_t;

  // a ahead of b, mod 2^24
  function automatic logic psn_ahead(input logic [23:0] a, input logic [23:0] b);
    // the equality runs beside the subtraction rather than after it
    return (a != b) && (24'(a - b) < 24'h800000);
  endfunction

  function automatic logic is_request(input logic [7:0] opcode);
    return (opcode <= 8'h0C) || (opcode == 8'h13) || (opcode == 8'h14) || (opcode == 8'h16) || (opcode == 8'h17);
  endfunction

  function automatic logic is_response(input logic [7:0] opcode);
    return (opcode >= 8'h0D) && (opcode <= 8'h12);
  endfunction

endpackage
