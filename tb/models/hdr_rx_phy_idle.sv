// the channel model with an empty feed, for four-state runs: outputs start unknown and are registered
// low from the first edge, and channel data is never loaded, so it stays unknown
module hdr_rx_phy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_rvalid,
  output logic [31:0]  reg_rdata,
  output logic         ch0_valid, ch1_valid, ch2_valid, ch3_valid, ch4_valid, ch5_valid, ch6_valid, ch7_valid,
  output logic         ch0_sop, ch1_sop, ch2_sop, ch3_sop, ch4_sop, ch5_sop, ch6_sop, ch7_sop,
  output logic         ch0_eop, ch1_eop, ch2_eop, ch3_eop, ch4_eop, ch5_eop, ch6_eop, ch7_eop,
  output logic [255:0] ch0_data, ch1_data, ch2_data, ch3_data, ch4_data, ch5_data, ch6_data, ch7_data
);

  always @(posedge clk) begin
    reg_rvalid <= 1'b0;
    reg_rdata <= '0;
    {ch0_valid, ch1_valid, ch2_valid, ch3_valid, ch4_valid, ch5_valid, ch6_valid, ch7_valid} <= '0;
    {ch0_sop, ch1_sop, ch2_sop, ch3_sop, ch4_sop, ch5_sop, ch6_sop, ch7_sop} <= '0;
    {ch0_eop, ch1_eop, ch2_eop, ch3_eop, ch4_eop, ch5_eop, ch6_eop, ch7_eop} <= '0;
  end

endmodule
