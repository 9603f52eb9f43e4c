module rcc_spine_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         in_valid,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic         out_sop,
  output logic         out_eop,
  output logic [255:0] out_data
);

  logic data_clk;

  // framing flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_sop <= in_sop;
      out_eop <= in_eop;
    end
  end

  // data held between words
  rcc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
