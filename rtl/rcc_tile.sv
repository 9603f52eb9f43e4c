module rcc_tile
  import rcc_pkg::*;
#(
  parameter  int QPS = 256,
  localparam int INDEX_BITS = $clog2(QPS)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   tile_id,

  input  logic         rx0_valid,
  input  logic         rx0_sop,
  input  logic         rx0_eop,
  input  logic [255:0] rx0_data,
  input  logic         rx1_valid,
  input  logic         rx1_sop,
  input  logic         rx1_eop,
  input  logic [255:0] rx1_data,

  input  logic [31:0]  timestamp,

  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [63:0]  cfg_wdata,
  output logic         cfg_clearing,

  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [127:0] evt_data,

  input  logic         scan_en,
  // chains are stitched at scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // port registers
  logic                  rst_q;
  logic                  reset;
  logic [31:0]           timestamp_q;
  logic [1:0]            tile_id_q;

  // header extraction and maps
  logic                  head_valid0;
  logic                  head_valid1;
  hdr_t                  head0;
  hdr_t                  head1;
  logic                  head_pop0;
  logic                  head_pop1;
  logic                  count_untracked0;
  logic                  count_untracked1;
  logic                  count_drop_sop0;
  logic                  count_drop_sop1;
  logic                  count_drop_clear0;
  logic                  count_drop_clear1;
  logic [7:0]            head_qp_next0;
  logic [7:0]            head_qp_next1;
  logic [7:0]            map_read_next0;
  logic [7:0]            map_read_next1;
  logic [INDEX_BITS:0]   map_rdata0;
  logic [INDEX_BITS:0]   map_rdata1;

  // configuration
  logic                  clearing;
  logic                  clear_write;
  logic [6:0]            clear_row;
  logic [15:0]           qpn_base0;
  logic [15:0]           qpn_base1;
  logic [2:0]            pmtu_code;
  logic [1:0]            tmo_shift;
  logic                  map_write0;
  logic                  map_write1;
  logic [7:0]            map_address;
  logic [7:0]            map_address_next;
  logic [INDEX_BITS:0]   map_wdata;
  logic [4:0]            counter_select;
  logic                  counter_clear;
  logic [31:0]           counter_value;
  logic                  ctx_request;
  logic                  ctx_write;
  logic [1:0]            ctx_lane;
  logic [INDEX_BITS-1:0] ctx_index;
  logic [63:0]           ctx_wdata;
  logic                  ctx_grant;
  logic                  ctx_rdata_valid;
  logic [63:0]           ctx_rdata;
  logic                  response_valid;
  logic                  response_error;
  logic [15:0]           response_address;
  logic [63:0]           response_data;
  logic                  response_sent;

  // slots and pipeline
  logic                  scan_grant;
  logic                  slot_valid;
  logic                  slot_dir;
  logic                  slot_dir_next;
  logic [1:0]            slot_kind;
  hdr_t                  slot_hdr;
  logic [INDEX_BITS:0]   slot_map;
  logic                  record_valid;
  logic [127:0]          record;
  logic                  count_checked0;
  logic                  count_checked1;
  logic                  count_untracked_pipe;
  logic                  count_dup_req;
  logic                  count_dup_rsp;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    timestamp_q <= timestamp;
    tile_id_q <= tile_id;
  end

  assign reset = !rst_q;
  assign scan_out = 4'd0;

  // receive directions
  rcc_hdr_extract u_extract0 (
    .clk              (clk),
    .reset            (reset),
    .clearing         (clearing),
    .rx_valid         (rx0_valid),
    .rx_sop           (rx0_sop),
    .rx_eop           (rx0_eop),
    .rx_data          (rx0_data),
    .head_valid       (head_valid0),
    .head             (head0),
    .head_qp_next     (head_qp_next0),
    .head_pop         (head_pop0),
    .count_untracked  (count_untracked0),
    .count_drop_sop   (count_drop_sop0),
    .count_drop_clear (count_drop_clear0)
  );

  rcc_hdr_extract u_extract1 (
    .clk              (clk),
    .reset            (reset),
    .clearing         (clearing),
    .rx_valid         (rx1_valid),
    .rx_sop           (rx1_sop),
    .rx_eop           (rx1_eop),
    .rx_data          (rx1_data),
    .head_valid       (head_valid1),
    .head             (head1),
    .head_qp_next     (head_qp_next1),
    .head_pop         (head_pop1),
    .count_untracked  (count_untracked1),
    .count_drop_sop   (count_drop_sop1),
    .count_drop_clear (count_drop_clear1)
  );

  // next cycle's read address of each map: the lookup in its own direction's slot, the configuration read in the other
  assign map_read_next0 = slot_dir_next ? map_address_next : head_qp_next0;
  assign map_read_next1 = slot_dir_next ? head_qp_next1 : map_address_next;

  rcc_qp_map #(
    .QPS (QPS)
  ) u_map0 (
    .clk               (clk),
    .reset             (reset),
    .write_enable      (map_write0),
    .write_address     (map_address),
    .write_data        (map_wdata),
    .read_address_next (map_read_next0),
    .read_data         (map_rdata0)
  );

  rcc_qp_map #(
    .QPS (QPS)
  ) u_map1 (
    .clk               (clk),
    .reset             (reset),
    .write_enable      (map_write1),
    .write_address     (map_address),
    .write_data        (map_wdata),
    .read_address_next (map_read_next1),
    .read_data         (map_rdata1)
  );

  // slots
  rcc_slot_sched u_sched (
    .clk           (clk),
    .reset         (reset),
    .clearing      (clearing),
    .head_valid0   (head_valid0),
    .head_valid1   (head_valid1),
    .head_pop0     (head_pop0),
    .head_pop1     (head_pop1),
    .cfg_request   (ctx_request),
    .cfg_grant     (ctx_grant),
    .scan_grant    (scan_grant),
    .slot_valid    (slot_valid),
    .slot_dir      (slot_dir),
    .slot_dir_next (slot_dir_next),
    .slot_kind     (slot_kind)
  );

  assign slot_hdr = slot_dir ? head1 : head0;
  assign slot_map = slot_dir ? map_rdata1 : map_rdata0;

  // context pipeline
  rcc_ctx_pipe #(
    .QPS (QPS)
  ) u_pipe (
    .clk             (clk),
    .reset           (reset),
    .clear_write     (clear_write),
    .clear_row       (clear_row),
    .slot_valid      (slot_valid),
    .slot_dir        (slot_dir),
    .slot_kind       (slot_kind),
    .slot_hdr        (slot_hdr),
    .slot_map        (slot_map),
    .qpn_base0       (qpn_base0),
    .qpn_base1       (qpn_base1),
    .pmtu_code       (pmtu_code),
    .tmo_shift       (tmo_shift),
    .scan_grant      (scan_grant),
    .cfg_write       (ctx_write),
    .cfg_lane        (ctx_lane),
    .cfg_index       (ctx_index),
    .cfg_wdata       (ctx_wdata),
    .timestamp       (timestamp_q),
    .record_valid    (record_valid),
    .record          (record),
    .count_checked0  (count_checked0),
    .count_checked1  (count_checked1),
    .count_untracked (count_untracked_pipe),
    .count_dup_req   (count_dup_req),
    .count_dup_rsp   (count_dup_rsp),
    .cfg_rdata_valid (ctx_rdata_valid),
    .cfg_rdata       (ctx_rdata)
  );

  // events and counters
  rcc_event u_event (
    .clk                  (clk),
    .reset                (reset),
    .tile_id              (tile_id_q),
    .record_valid         (record_valid),
    .record               (record),
    .count_checked0       (count_checked0),
    .count_checked1       (count_checked1),
    .count_untracked_pipe (count_untracked_pipe),
    .count_untracked0     (count_untracked0),
    .count_untracked1     (count_untracked1),
    .count_dup_req        (count_dup_req),
    .count_dup_rsp        (count_dup_rsp),
    .count_drop_sop0      (count_drop_sop0),
    .count_drop_sop1      (count_drop_sop1),
    .count_drop_clear0    (count_drop_clear0),
    .count_drop_clear1    (count_drop_clear1),
    .counter_select       (counter_select),
    .counter_value        (counter_value),
    .counter_clear        (counter_clear),
    .response_valid       (response_valid),
    .response_error       (response_error),
    .response_address     (response_address),
    .response_data        (response_data),
    .response_sent        (response_sent),
    .evt_ready            (evt_ready),
    .evt_valid            (evt_valid),
    .evt_data             (evt_data)
  );

  // configuration
  rcc_tile_cfg #(
    .QPS (QPS)
  ) u_cfg (
    .clk              (clk),
    .reset            (reset),
    .tile_id          (tile_id_q),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ready        (cfg_ready),
    .cfg_clearing     (cfg_clearing),
    .clearing         (clearing),
    .clear_write      (clear_write),
    .clear_row        (clear_row),
    .qpn_base0        (qpn_base0),
    .qpn_base1        (qpn_base1),
    .pmtu_code        (pmtu_code),
    .tmo_shift        (tmo_shift),
    .slot_dir         (slot_dir),
    .map_write0       (map_write0),
    .map_write1       (map_write1),
    .map_address      (map_address),
    .map_address_next (map_address_next),
    .map_wdata        (map_wdata),
    .map_rdata0       (map_rdata0),
    .map_rdata1       (map_rdata1),
    .counter_select   (counter_select),
    .counter_clear    (counter_clear),
    .counter_value    (counter_value),
    .ctx_request      (ctx_request),
    .ctx_write        (ctx_write),
    .ctx_lane         (ctx_lane),
    .ctx_index        (ctx_index),
    .ctx_wdata        (ctx_wdata),
    .ctx_grant        (ctx_grant),
    .ctx_rdata_valid  (ctx_rdata_valid),
    .ctx_rdata        (ctx_rdata),
    .response_valid   (response_valid),
    .response_error   (response_error),
    .response_address (response_address),
    .response_data    (response_data),
    .response_sent    (response_sent)
  );

endmodule
