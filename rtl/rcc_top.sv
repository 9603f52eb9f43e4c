module rcc_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         host_cfg_valid,
  output logic         host_cfg_ready,
  input  logic         host_cfg_last,
  input  logic [63:0]  host_cfg_data,

  output logic         host_evt_valid,
  input  logic         host_evt_ready,
  output logic [127:0] host_evt_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int QP_COUNT = 256;

  // chains are stitched at scan insertion
  assign scan_out = 16'd0;

  // time base and resets
  logic        core_rst_n;
  logic        spine_rst_n;
  logic        phy_rst_n;
  logic [3:0]  tile_rst_n;
  logic [31:0] timestamp;
  logic [3:0]  tile_reset;
  logic [15:0] tick_div;

  rcc_top_ctrl u_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .soft_reset  (tile_reset),
    .tick_div    (tick_div),
    .core_rst_n  (core_rst_n),
    .spine_rst_n (spine_rst_n),
    .phy_rst_n   (phy_rst_n),
    .tile_rst_n  (tile_rst_n),
    .timestamp   (timestamp)
  );

  // phy
  logic [7:0]         phy_valid;
  logic [7:0]         phy_sop;
  logic [7:0]         phy_eop;
  logic [7:0][255:0]  phy_data;
  logic               phy_reg_valid;
  logic               phy_reg_write;
  logic [7:0]         phy_reg_addr;
  logic [31:0]        phy_reg_wdata;
  logic               phy_reg_rvalid;
  logic [31:0]        phy_reg_rdata;

  hdr_rx_phy u_phy (
    .clk        (clk),
    .rst_n      (phy_rst_n),
    .reg_valid  (phy_reg_valid),
    .reg_write  (phy_reg_write),
    .reg_addr   (phy_reg_addr),
    .reg_wdata  (phy_reg_wdata),
    .reg_rvalid (phy_reg_rvalid),
    .reg_rdata  (phy_reg_rdata),
    .ch0_valid  (phy_valid[0]),
    .ch0_sop    (phy_sop[0]),
    .ch0_eop    (phy_eop[0]),
    .ch0_data   (phy_data[0]),
    .ch1_valid  (phy_valid[1]),
    .ch1_sop    (phy_sop[1]),
    .ch1_eop    (phy_eop[1]),
    .ch1_data   (phy_data[1]),
    .ch2_valid  (phy_valid[2]),
    .ch2_sop    (phy_sop[2]),
    .ch2_eop    (phy_eop[2]),
    .ch2_data   (phy_data[2]),
    .ch3_valid  (phy_valid[3]),
    .ch3_sop    (phy_sop[3]),
    .ch3_eop    (phy_eop[3]),
    .ch3_data   (phy_data[3]),
    .ch4_valid  (phy_valid[4]),
    .ch4_sop    (phy_sop[4]),
    .ch4_eop    (phy_eop[4]),
    .ch4_data   (phy_data[4]),
    .ch5_valid  (phy_valid[5]),
    .ch5_sop    (phy_sop[5]),
    .ch5_eop    (phy_eop[5]),
    .ch5_data   (phy_data[5]),
    .ch6_valid  (phy_valid[6]),
    .ch6_sop    (phy_sop[6]),
    .ch6_eop    (phy_eop[6]),
    .ch6_data   (phy_data[6]),
    .ch7_valid  (phy_valid[7]),
    .ch7_sop    (phy_sop[7]),
    .ch7_eop    (phy_eop[7]),
    .ch7_data   (phy_data[7])
  );

  // phy register band
  logic        decode_reg_valid;
  logic        decode_reg_write;
  logic [7:0]  decode_reg_addr;
  logic [31:0] decode_reg_wdata;
  logic        decode_reg_rvalid;
  logic [31:0] decode_reg_rdata;

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      phy_reg_valid <= 1'b0;
      decode_reg_rvalid <= 1'b0;
    end else begin
      phy_reg_valid <= decode_reg_valid;
      decode_reg_rvalid <= phy_reg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    phy_reg_write <= decode_reg_write;
    phy_reg_addr <= decode_reg_addr;
    phy_reg_wdata <= decode_reg_wdata;
    decode_reg_rdata <= phy_reg_rdata;
  end

  // spine stations
  logic [7:0]         link_valid;
  logic [7:0]         link_sop;
  logic [7:0]         link_eop;
  logic [7:0][255:0]  link_data;

  for (genvar channel = 0; channel < 8; channel++) begin : gen_bus
    logic         band_valid;
    logic         band_sop;
    logic         band_eop;
    logic [255:0] band_data;

    rcc_spine_stage u_s1 (
      .clk         (clk),
      .rst_n       (spine_rst_n),
      .test_enable (scan_en),
      .in_valid    (phy_valid[channel]),
      .in_sop      (phy_sop[channel]),
      .in_eop      (phy_eop[channel]),
      .in_data     (phy_data[channel]),
      .out_valid   (band_valid),
      .out_sop     (band_sop),
      .out_eop     (band_eop),
      .out_data    (band_data)
    );

    rcc_spine_stage u_s2 (
      .clk         (clk),
      .rst_n       (spine_rst_n),
      .test_enable (scan_en),
      .in_valid    (band_valid),
      .in_sop      (band_sop),
      .in_eop      (band_eop),
      .in_data     (band_data),
      .out_valid   (link_valid[channel]),
      .out_sop     (link_sop[channel]),
      .out_eop     (link_eop[channel]),
      .out_data    (link_data[channel])
    );
  end

  // configuration decoder
  logic [3:0]         tile_cfg_valid;
  logic [3:0]         tile_cfg_ready;
  logic               tile_cfg_write;
  logic [15:0]        tile_cfg_addr;
  logic [63:0]        tile_cfg_wdata;
  logic [3:0]         tile_cfg_clearing;
  logic [3:0]         tile_evt_valid;
  logic [3:0]         tile_evt_ready;
  logic [3:0][127:0]  tile_evt_data;
  logic [3:0][3:0]    tile_evt_kind;
  logic               decode_record_valid;
  logic               decode_record_ready;
  logic [127:0]       decode_record_data;

  for (genvar tile = 0; tile < 4; tile++) begin : gen_kind
    assign tile_evt_kind[tile] = tile_evt_data[tile][127:124];
  end

  rcc_cfg_decode #(
    .QP_COUNT (QP_COUNT)
  ) u_cfg_decode (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .host_cfg_valid    (host_cfg_valid),
    .host_cfg_ready    (host_cfg_ready),
    .host_cfg_last     (host_cfg_last),
    .host_cfg_data     (host_cfg_data),
    .tile_cfg_valid    (tile_cfg_valid),
    .tile_cfg_ready    (tile_cfg_ready),
    .tile_cfg_write    (tile_cfg_write),
    .tile_cfg_addr     (tile_cfg_addr),
    .tile_cfg_wdata    (tile_cfg_wdata),
    .tile_cfg_clearing (tile_cfg_clearing),
    .tile_evt_valid    (tile_evt_valid),
    .tile_evt_ready    (tile_evt_ready),
    .tile_evt_kind     (tile_evt_kind),
    .phy_reg_valid     (decode_reg_valid),
    .phy_reg_write     (decode_reg_write),
    .phy_reg_addr      (decode_reg_addr),
    .phy_reg_wdata     (decode_reg_wdata),
    .phy_reg_rvalid    (decode_reg_rvalid),
    .phy_reg_rdata     (decode_reg_rdata),
    .timestamp         (timestamp),
    .tile_reset        (tile_reset),
    .tick_div          (tick_div),
    .record_valid      (decode_record_valid),
    .record_ready      (decode_record_ready),
    .record_data       (decode_record_data)
  );

  // tiles
  // tile chains are stitched at scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][3:0]    tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  rcc_tile u_tile_nw (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .tile_id      (2'd0),
    .rx0_valid    (link_valid[0]),
    .rx0_sop      (link_sop[0]),
    .rx0_eop      (link_eop[0]),
    .rx0_data     (link_data[0]),
    .rx1_valid    (link_valid[1]),
    .rx1_sop      (link_sop[1]),
    .rx1_eop      (link_eop[1]),
    .rx1_data     (link_data[1]),
    .timestamp    (timestamp),
    .cfg_valid    (tile_cfg_valid[0]),
    .cfg_ready    (tile_cfg_ready[0]),
    .cfg_write    (tile_cfg_write),
    .cfg_addr     (tile_cfg_addr),
    .cfg_wdata    (tile_cfg_wdata),
    .cfg_clearing (tile_cfg_clearing[0]),
    .evt_valid    (tile_evt_valid[0]),
    .evt_ready    (tile_evt_ready[0]),
    .evt_data     (tile_evt_data[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (tile_scan_out[0])
  );

  rcc_tile u_tile_ne (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .tile_id      (2'd1),
    .rx0_valid    (link_valid[2]),
    .rx0_sop      (link_sop[2]),
    .rx0_eop      (link_eop[2]),
    .rx0_data     (link_data[2]),
    .rx1_valid    (link_valid[3]),
    .rx1_sop      (link_sop[3]),
    .rx1_eop      (link_eop[3]),
    .rx1_data     (link_data[3]),
    .timestamp    (timestamp),
    .cfg_valid    (tile_cfg_valid[1]),
    .cfg_ready    (tile_cfg_ready[1]),
    .cfg_write    (tile_cfg_write),
    .cfg_addr     (tile_cfg_addr),
    .cfg_wdata    (tile_cfg_wdata),
    .cfg_clearing (tile_cfg_clearing[1]),
    .evt_valid    (tile_evt_valid[1]),
    .evt_ready    (tile_evt_ready[1]),
    .evt_data     (tile_evt_data[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (tile_scan_out[1])
  );

  rcc_tile u_tile_sw (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .tile_id      (2'd2),
    .rx0_valid    (link_valid[4]),
    .rx0_sop      (link_sop[4]),
    .rx0_eop      (link_eop[4]),
    .rx0_data     (link_data[4]),
    .rx1_valid    (link_valid[5]),
    .rx1_sop      (link_sop[5]),
    .rx1_eop      (link_eop[5]),
    .rx1_data     (link_data[5]),
    .timestamp    (timestamp),
    .cfg_valid    (tile_cfg_valid[2]),
    .cfg_ready    (tile_cfg_ready[2]),
    .cfg_write    (tile_cfg_write),
    .cfg_addr     (tile_cfg_addr),
    .cfg_wdata    (tile_cfg_wdata),
    .cfg_clearing (tile_cfg_clearing[2]),
    .evt_valid    (tile_evt_valid[2]),
    .evt_ready    (tile_evt_ready[2]),
    .evt_data     (tile_evt_data[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (tile_scan_out[2])
  );

  rcc_tile u_tile_se (
    .clk          (clk),
    .rst_n        (tile_rst_n[3]),
    .tile_id      (2'd3),
    .rx0_valid    (link_valid[6]),
    .rx0_sop      (link_sop[6]),
    .rx0_eop      (link_eop[6]),
    .rx0_data     (link_data[6]),
    .rx1_valid    (link_valid[7]),
    .rx1_sop      (link_sop[7]),
    .rx1_eop      (link_eop[7]),
    .rx1_data     (link_data[7]),
    .timestamp    (timestamp),
    .cfg_valid    (tile_cfg_valid[3]),
    .cfg_ready    (tile_cfg_ready[3]),
    .cfg_write    (tile_cfg_write),
    .cfg_addr     (tile_cfg_addr),
    .cfg_wdata    (tile_cfg_wdata),
    .cfg_clearing (tile_cfg_clearing[3]),
    .evt_valid    (tile_evt_valid[3]),
    .evt_ready    (tile_evt_ready[3]),
    .evt_data     (tile_evt_data[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (tile_scan_out[3])
  );

  // event merger
  rcc_evt_merge #(
    .SOURCES (5)
  ) u_evt_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .source_valid   ({decode_record_valid, tile_evt_valid}),
    .source_ready   ({decode_record_ready, tile_evt_ready}),
    .source_data    ({decode_record_data, tile_evt_data}),
    .host_evt_valid (host_evt_valid),
    .host_evt_ready (host_evt_ready),
    .host_evt_data  (host_evt_data)
  );

endmodule
