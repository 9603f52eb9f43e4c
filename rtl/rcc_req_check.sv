module rcc_req_check
  import rcc_pkg::*;
(
  input  ctx_t        context_in,
  input  logic [7:0]  opcode,
  input  logic [23:0] psn,
  input  logic [7:0]  syndrome,
  input  logic [23:0] msn,
  input  logic [31:0] timestamp,
  output ctx_t        context_out,
  output logic        event_valid,
  output logic [3:0]  event_class,
  output logic        duplicate
);

  logic        is_aeth;
  logic        is_ack;
  logic        is_sequence_nak;
  logic        is_rnr_nak;
  logic        is_fatal_nak;
  logic        is_bad_syndrome;
  logic        is_retry_nak;
  logic        completes;
  logic [23:0] psn_next;
  logic [23:0] una_new;

  logic        window_wraps;
  logic        from_una;
  logic        below_npsn;
  logic        in_window;
  logic        behind_una;
  logic        repeated_nak;
  logic        read_covered;
  logic        msn_ahead;
  logic        rnr_exhausted;
  logic        read_done;
  logic        retry_done;
  logic        una_advanced;

  logic        stale;
  logic        unsent;
  logic        refused;
  logic        applied;

  // opcode and syndrome
  assign is_aeth = (opcode == OP_ACK);
  assign is_ack = is_aeth && (syndrome[7:5] == 3'b000);
  assign is_sequence_nak = is_aeth && (syndrome == 8'h60);
  assign is_rnr_nak = is_aeth && (syndrome[7:5] == 3'b001);
  assign is_fatal_nak = is_aeth && (syndrome[7:5] == 3'b011) && (syndrome[4:0] != 5'd0);
  assign is_bad_syndrome = is_aeth && !is_ack && !is_rnr_nak && (syndrome[7:5] != 3'b011);
  assign is_retry_nak = is_sequence_nak || is_rnr_nak;
  assign completes = is_ack || (opcode == OP_READ_RSP_LAST) || (opcode == OP_READ_RSP_ONLY) || (opcode == OP_ATOMIC_ACK);

  // una after the response
  assign psn_next = psn + 24'd1;
  assign una_new = completes ? psn_next : psn;

  // psn inside [una, npsn), as three compares side by side instead of two differences in series
  assign window_wraps = (context_in.una > context_in.npsn);
  assign from_una = (psn >= context_in.una);
  assign below_npsn = (psn < context_in.npsn);
  assign in_window = window_wraps ? (from_una || below_npsn) : (from_una && below_npsn);

  assign behind_una = psn_ahead(context_in.una, psn);
  assign repeated_nak = is_retry_nak && context_in.rtx_pend && (psn == context_in.una) && (psn == context_in.rtx_psn);
  assign read_covered = context_in.rd_pend && !psn_ahead(context_in.rd_psn, psn);
  assign msn_ahead = psn_ahead(msn, context_in.msn);
  assign rnr_exhausted = (context_in.rnr_limit != 3'd7) && (context_in.rnr_count == context_in.rnr_limit);
  // both candidates for the new una are compared and the opcode picks a result, which keeps the
  // opcode decode out of the incrementer's carry and the incrementer out of the context compares
  assign read_done = completes ? psn_ahead(psn_next, context_in.rd_psn) : psn_ahead(psn, context_in.rd_psn);
  assign retry_done = completes ? psn_ahead(psn_next, context_in.rtx_psn) : psn_ahead(psn, context_in.rtx_psn);
  assign una_advanced = completes ? psn_ahead(psn_next, context_in.una) && (psn_next != context_in.npsn) : psn_ahead(psn, context_in.una) && (psn != context_in.npsn);

  // outcome
  assign stale = !in_window && behind_una;
  assign unsent = !in_window && !behind_una && !repeated_nak;
  assign refused = is_bad_syndrome || (is_ack && read_covered);
  assign applied = in_window && !repeated_nak && !refused;
  assign duplicate = stale || repeated_nak;

  always_comb begin
    event_valid = 1'b0;
    event_class = EV_ACK_UNSENT;
    if (unsent) begin
      event_valid = 1'b1;
    end
    else if (in_window && !repeated_nak) begin
      if (is_bad_syndrome) begin
        event_valid = 1'b1;
        event_class = EV_MALFORMED;
      end
      else if (is_ack && read_covered) begin
        event_valid = 1'b1;
        event_class = EV_ACK_READ;
      end
      else if (is_ack && msn_ahead) begin
        event_valid = 1'b1;
        event_class = EV_MSN_BAD;
      end
      else if (is_rnr_nak && rnr_exhausted) begin
        event_valid = 1'b1;
        event_class = EV_RNR_RETRY;
      end
      else if (is_fatal_nak) begin
        event_valid = 1'b1;
        event_class = EV_NAK_FATAL;
      end
    end
  end

  // context update
  always_comb begin
    context_out = context_in;
    if (applied) begin
      context_out.una = una_new;
      if (is_ack || is_sequence_nak) begin
        context_out.rnr_count = 3'd0;
      end
      if (is_rnr_nak && !rnr_exhausted) begin
        context_out.rnr_count = context_in.rnr_count + 3'd1;
      end
      if (is_retry_nak) begin
        context_out.rtx_pend = 1'b1;
        context_out.rtx_psn = psn;
        context_out.nak_goback = context_in.goback;
      end
      else if (retry_done) begin
        context_out.rtx_pend = 1'b0;
      end
      if (read_done) begin
        context_out.rd_pend = 1'b0;
      end
      if (una_advanced) begin
        context_out.sent_tick = timestamp;
        context_out.tmo_flagged = 1'b0;
      end
    end
  end

endmodule
