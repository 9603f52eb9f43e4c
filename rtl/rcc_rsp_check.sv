module rcc_rsp_check
  import rcc_pkg::*;
(
  input  ctx_t        context_in,
  input  logic [7:0]  opcode,
  input  logic [23:0] psn,
  input  logic [23:0] psn_count,
  input  logic [31:0] timestamp,
  output ctx_t        context_out,
  output logic        event_valid,
  output logic [3:0]  event_class,
  output logic        duplicate
);

  logic is_first;
  logic is_middle;
  logic is_last;
  logic needs_in_msg;
  logic completes;
  logic is_new;
  logic is_gap;
  logic accepted;
  logic order_bad;
  logic idle;
  logic retry_start;
  logic retry_ahead;
  logic retry_bad;

  // opcode order
  assign is_first = (opcode == OP_SEND_FIRST) || (opcode == OP_WRITE_FIRST);
  assign is_middle = (opcode == OP_SEND_MIDDLE) || (opcode == OP_WRITE_MIDDLE);
  assign is_last = (opcode == OP_SEND_LAST) || (opcode == OP_SEND_LAST_IMM) || (opcode == OP_WRITE_LAST) || (opcode == OP_WRITE_LAST_IMM) || (opcode == OP_SEND_LAST_INV);
  assign needs_in_msg = is_middle || is_last;
  assign completes = !is_first && !is_middle;
  assign order_bad = (needs_in_msg != context_in.in_msg);

  // psn against npsn
  assign is_new = (psn == context_in.npsn);
  assign is_gap = psn_ahead(psn, context_in.npsn);
  assign accepted = is_new || is_gap;
  assign idle = (context_in.una == context_in.npsn);

  // duplicates while a retransmission is awaited
  assign retry_start = context_in.rtx_pend && (psn == context_in.rtx_psn);
  assign retry_ahead = context_in.rtx_pend && psn_ahead(psn, context_in.rtx_psn);
  // a requester that was already going back when the NAK passed may resume beyond the NAKed psn
  assign retry_bad = retry_ahead && !context_in.nak_goback;

  assign duplicate = !accepted;

  always_comb begin
    event_valid = 1'b0;
    event_class = EV_REQ_GAP;
    if (is_gap) begin
      event_valid = 1'b1;
    end
    else if (is_new) begin
      if (order_bad) begin
        event_valid = 1'b1;
        event_class = EV_OPSEQ;
      end
    end
    else if (retry_bad) begin
      event_valid = 1'b1;
      event_class = EV_RTX_BAD;
    end
  end

  always_comb begin
    context_out = context_in;
    context_out.goback = !accepted;
    if (accepted) begin
      context_out.npsn = psn + psn_count;
      context_out.in_msg = is_first || is_middle;
      if (completes) begin
        context_out.msn = context_in.msn + 24'd1;
      end
      if (idle) begin
        context_out.sent_tick = timestamp;
        context_out.tmo_flagged = 1'b0;
      end
      if ((opcode == OP_READ_REQ) && !context_in.rd_pend) begin
        context_out.rd_pend = 1'b1;
        context_out.rd_psn = psn;
      end
    end
    else begin
      context_out.sent_tick = timestamp;
      context_out.tmo_flagged = 1'b0;
      if (retry_start || retry_ahead) begin
        context_out.rtx_pend = 1'b0;
      end
    end
  end

endmodule
