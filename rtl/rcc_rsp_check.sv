module rcc_rsp_check
  import rcc_pkg::*;
(
  input  ctx_t        context_in,
  input  logic [7:0]  opcode,
  input  logic [23:0] psn,
  input  logic [31:0] dma_length,
  input  logic [2:0]  pmtu_code,
  input  logic [31:0] timestamp,
  output ctx_t        context_out,
  output logic        event_valid,
  output logic [3:0]  event_class,
  output logic        duplicate
);

  logic [23:0] read_psns;
  logic [31:0] length_rounded;
  logic [23:0] consumed;
  logic        is_first;
  logic        is_continue;
  logic        is_final;
  logic        needs_in_msg;
  logic        is_new;
  logic        is_gap;
  logic        order_bad;

  // psns taken by a read request
  always_comb begin
    length_rounded = dma_length + ((32'd128 << pmtu_code) - 32'd1);
    read_psns = 24'(length_rounded >> (3'd7 + pmtu_code));
    if (read_psns == 24'd0) begin
      read_psns = 24'd1;
    end
  end

  assign consumed = (opcode == OP_READ_REQ) ? read_psns : 24'd1;

  // opcode order
  assign is_first = (opcode == OP_SEND_FIRST) || (opcode == OP_WRITE_FIRST);
  assign is_continue = (opcode == OP_SEND_MIDDLE) || (opcode == OP_WRITE_MIDDLE);
  assign needs_in_msg = is_continue || (opcode == OP_SEND_LAST) || (opcode == OP_SEND_LAST_IMM) || (opcode == OP_WRITE_LAST) || (opcode == OP_WRITE_LAST_IMM) || (opcode == OP_SEND_LAST_INV);
  assign is_final = !is_first && !is_continue;
  assign order_bad = needs_in_msg ? !context_in.in_msg : context_in.in_msg;

  assign is_gap = psn_ahead(psn, context_in.npsn);
  assign is_new = (psn == context_in.npsn) || is_gap;

  always_comb begin
    context_out = context_in;
    event_valid = 1'b0;
    event_class = EV_REQ_GAP;
    duplicate = 1'b0;

    if (is_new) begin
      context_out.npsn = psn + consumed;
      context_out.in_msg = is_first || is_continue;
      if (is_final) begin
        context_out.msn = context_in.msn + 24'd1;
      end
      if (context_in.una == context_in.npsn) begin
        context_out.sent_tick = timestamp;
        context_out.tmo_flagged = 1'b0;
      end
      if ((opcode == OP_READ_REQ) && !context_in.rd_pend) begin
        context_out.rd_pend = 1'b1;
        context_out.rd_psn = psn;
      end
      if (is_gap) begin
        event_valid = 1'b1;
        event_class = EV_REQ_GAP;
      end
      else if (order_bad) begin
        event_valid = 1'b1;
        event_class = EV_OPSEQ;
      end
    end
    else begin
      duplicate = 1'b1;
      context_out.sent_tick = timestamp;
      context_out.tmo_flagged = 1'b0;
      if (context_in.rtx_pend) begin
        context_out.rtx_pend = 1'b0;
        if (psn != context_in.rtx_psn) begin
          event_valid = 1'b1;
          event_class = EV_RTX_BAD;
        end
      end
    end
  end

endmodule
