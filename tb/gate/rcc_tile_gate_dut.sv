module gate_dut (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  output logic [2:0]  watched
);

  logic [127:0] evt_data;

  // idle tile, every other input held
  rcc_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_id(2'd0),
    .rx0_valid(1'b0),
    .rx0_sop(1'b0),
    .rx0_eop(1'b0),
    .rx0_data(256'd0),
    .rx1_valid(1'b0),
    .rx1_sop(1'b0),
    .rx1_eop(1'b0),
    .rx1_data(256'd0),
    .timestamp(32'd0),
    .cfg_valid(1'b0),
    .cfg_ready(watched[0]),
    .cfg_write(1'b0),
    .cfg_addr(16'd0),
    .cfg_wdata(64'd0),
    .cfg_clearing(watched[2]),
    .evt_valid(watched[1]),
    .evt_ready(1'b1),
    .evt_data(evt_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
