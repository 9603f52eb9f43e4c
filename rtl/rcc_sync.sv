module rcc_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;

  // plain flops without reset, so the synchronizer maps to scan flops like the rest
  always_ff @(posedge clk) begin
    first_stage <= async_in;
    sync_out <= first_stage;
  end

endmodule
