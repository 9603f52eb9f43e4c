module rcc_hdr_extract
  import rcc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         clearing,

  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [255:0] rx_data,

  output logic         head_valid,
  output hdr_t         head,
  output logic [7:0]   head_qp_next,
  input  logic         head_pop,

  output logic         count_untracked,
  output logic         count_drop_sop,
  output logic         count_drop_clear
);

  // port register
  logic         word_valid;
  logic         word_sop;
  logic         word_eop;
  // bytes 4 to 7, 12 and 24 of a word hold no extracted field
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] word_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_sop <= rx_sop;
    word_eop <= rx_eop;
    word_data <= rx_data;
  end

  // packet state
  logic following;
  logic word_two;
  logic lnh3;
  logic pending_reth;
  logic sop_previous;

  // field positions: bth and aeth in word 0 under lnh 2 and in word 1 under lnh 3,
  // the reth dma length in word 1 under lnh 2 and in word 2 under lnh 3
  logic [1:0]  lnh;
  logic [7:0]  word_opcode;
  logic [23:0] word_dest_qp;
  logic [23:0] word_psn;
  logic [7:0]  word_syndrome;
  logic [23:0] word_msn;
  logic [31:0] word_dma_length;

  assign lnh = word_data[241:240];
  assign word_opcode = word_sop ? word_data[191:184] : word_data[127:120];
  assign word_dest_qp = word_sop ? word_data[151:128] : word_data[87:64];
  assign word_psn = word_sop ? word_data[119:96] : word_data[55:32];
  assign word_syndrome = word_sop ? word_data[95:88] : word_data[31:24];
  assign word_msn = word_sop ? word_data[87:64] : word_data[23:0];
  assign word_dma_length = lnh3 ? word_data[191:160] : word_data[255:224];

  // opcode classes, decoded on bits [4:0] alone because a header with bits [7:5] set is never queued
  logic [4:0] op_low;
  logic       op_rc;
  logic       op_reth;
  logic       op_atomic;
  logic       op_aeth;
  logic       op_undefined;
  logic       op_long;

  assign op_low = word_opcode[4:0];
  assign op_rc = (word_opcode[7:5] == 3'b000);
  assign op_reth = (op_low == OP_WRITE_FIRST[4:0]) || (op_low == OP_WRITE_ONLY[4:0]) || (op_low == OP_WRITE_ONLY_IMM[4:0]) || (op_low == OP_READ_REQ[4:0]);
  assign op_atomic = (op_low == OP_CMP_SWAP[4:0]) || (op_low == OP_FETCH_ADD[4:0]);
  assign op_aeth = (op_low == OP_READ_RSP_FIRST[4:0]) || (op_low == OP_READ_RSP_LAST[4:0]) || (op_low == OP_READ_RSP_ONLY[4:0]) || (op_low == OP_ACK[4:0]) || (op_low == OP_ATOMIC_ACK[4:0]);
  assign op_undefined = (op_low == 5'h15) || (op_low[4:3] == 2'b11);
  assign op_long = op_reth | op_atomic;

  // word classification
  logic accept_sop;
  logic drop_sop;
  logic next_word;
  logic bth_here;
  logic long_done;
  logic untracked;
  logic cut_short;
  logic record_ready;

  assign accept_sop = word_valid & word_sop & !sop_previous;
  assign drop_sop = word_valid & word_sop & sop_previous;
  assign next_word = word_valid & !word_sop & following;
  assign bth_here = accept_sop ? (lnh == 2'd2) : (next_word & !word_two & lnh3);
  assign long_done = next_word & (word_two | !lnh3);
  assign untracked = (accept_sop & !lnh[1]) | (bth_here & !op_rc);

  // the dropped sop ends the open packet, so a header still incomplete is cut short there
  assign cut_short = (bth_here & op_rc & op_long & word_eop) | (accept_sop & (lnh == 2'd3) & word_eop) | (drop_sop & following);
  assign record_ready = (bth_here & op_rc & !op_long) | long_done | cut_short;

  always_ff @(posedge clk) begin
    if (reset) begin
      following <= 1'b0;
      sop_previous <= 1'b0;
    end else begin
      sop_previous <= accept_sop;
      if (accept_sop || next_word || drop_sop) begin
        following <= !word_eop & ((accept_sop & (lnh == 2'd3)) | (bth_here & op_rc & op_long));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_sop) begin
      lnh3 <= (lnh == 2'd3);
      word_two <= 1'b0;
    end else if (next_word) begin
      word_two <= 1'b1;
    end
    if (bth_here) begin
      pending_reth <= op_reth;
    end
  end

  // bth fields, kept for headers that end in a later word
  logic        bth_qp_present;
  logic [7:0]  bth_opcode;
  logic [23:0] bth_dest_qp;
  logic [23:0] bth_psn;
  logic        kept_qp_present;
  logic [7:0]  kept_opcode;
  logic [23:0] kept_dest_qp;
  logic [23:0] kept_psn;

  always_comb begin
    if (bth_here) begin
      bth_qp_present = 1'b1;
      bth_opcode = word_opcode;
      bth_dest_qp = word_dest_qp;
      bth_psn = word_psn;
    end else if (accept_sop) begin
      bth_qp_present = 1'b0;
      bth_opcode = 8'd0;
      bth_dest_qp = 24'd0;
      bth_psn = 24'd0;
    end else begin
      bth_qp_present = kept_qp_present;
      bth_opcode = kept_opcode;
      bth_dest_qp = kept_dest_qp;
      bth_psn = kept_psn;
    end
  end

  always_ff @(posedge clk) begin
    kept_qp_present <= bth_qp_present;
    kept_opcode <= bth_opcode;
    kept_dest_qp <= bth_dest_qp;
    kept_psn <= bth_psn;
  end

  // record
  hdr_t record;
  logic aeth_here;

  assign aeth_here = bth_here & op_aeth;

  always_comb begin
    record.malformed = cut_short | (bth_here & op_undefined);
    record.qp_present = bth_qp_present;
    record.opcode = bth_opcode;
    record.dest_qp = bth_dest_qp;
    record.psn = bth_psn;
    record.has_aeth = aeth_here;
    record.syndrome = aeth_here ? word_syndrome : 8'd0;
    record.msn = aeth_here ? word_msn : 24'd0;
    record.dma_length = (long_done & pending_reth) ? word_dma_length : 32'd0;
  end

  // record queue
  logic spare_valid;
  hdr_t spare;
  hdr_t head_next;
  logic queue_full;
  logic push;

  assign queue_full = head_valid & spare_valid & !head_pop;
  assign push = record_ready & !clearing & !queue_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_pop) begin
      head_valid <= spare_valid | push;
      spare_valid <= spare_valid & push;
    end else begin
      head_valid <= head_valid | push;
      spare_valid <= spare_valid | (head_valid & push);
    end
  end

  always_comb begin
    head_next = head;
    if (head_pop && spare_valid) begin
      head_next = spare;
    end else if (head_pop || !head_valid) begin
      head_next = record;
    end
  end

  always_ff @(posedge clk) begin
    head <= head_next;
    if (head_pop || !spare_valid) begin
      spare <= record;
    end
  end

  assign head_qp_next = head_next.dest_qp[7:0];

  // counts, registered
  always_ff @(posedge clk) begin
    if (reset) begin
      count_untracked <= 1'b0;
      count_drop_sop <= 1'b0;
      count_drop_clear <= 1'b0;
    end else begin
      count_untracked <= untracked;
      count_drop_sop <= drop_sop | (record_ready & !clearing & queue_full);
      count_drop_clear <= record_ready & clearing;
    end
  end

endmodule
