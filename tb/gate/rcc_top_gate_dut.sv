module gate_dut (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  output logic [1:0]  watched
);

  logic [127:0] host_evt_data;

  // idle host ports
  rcc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .host_cfg_valid(1'b0),
    .host_cfg_ready(watched[0]),
    .host_cfg_last(1'b0),
    .host_cfg_data(64'd0),
    .host_evt_valid(watched[1]),
    .host_evt_ready(1'b1),
    .host_evt_data(host_evt_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
