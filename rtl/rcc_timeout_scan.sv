module rcc_timeout_scan
  import rcc_pkg::*;
#(
  parameter  int QPS = 256,
  localparam int INDEX_BITS = $clog2(QPS)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_grant,
  output logic [INDEX_BITS-1:0] index,
  // only the timeout fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  ctx_t                  context_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]           timestamp,
  input  logic [1:0]            tmo_shift,
  output logic                  expired
);

  logic [5:0]  exponent;
  logic [31:0] elapsed;
  logic        threshold_reached;

  always_ff @(posedge clk) begin
    if (reset) begin
      index <= '0;
    end
    else if (scan_grant) begin
      index <= index + INDEX_BITS'(1);
    end
  end

  // elapsed ticks against 2^exponent; an exponent of 32 or more finds no bit and never expires
  assign exponent = {1'b0, context_in.tmo_code} + {4'd0, tmo_shift};
  assign elapsed = timestamp - context_in.sent_tick;

  always_comb begin
    threshold_reached = 1'b0;
    for (int position = 0; position < 32; position++) begin
      if ((6'(position) >= exponent) && elapsed[position]) begin
        threshold_reached = 1'b1;
      end
    end
  end

  assign expired = context_in.en && !context_in.tmo_flagged && (context_in.tmo_code != 5'd0) && (context_in.una != context_in.npsn) && threshold_reached;

endmodule
