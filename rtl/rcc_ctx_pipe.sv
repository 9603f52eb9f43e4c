module rcc_ctx_pipe
  import rcc_pkg::*;
#(
  parameter  int QPS = 256,
  localparam int INDEX_BITS = $clog2(QPS)
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  clear_write,
  input  logic [6:0]            clear_row,

  input  logic                  slot_valid,
  input  logic                  slot_dir,
  input  logic [1:0]            slot_kind,
  // the map lookup has already used DestQP[7:0]
  /* verilator lint_off UNUSEDSIGNAL */
  input  hdr_t                  slot_hdr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [INDEX_BITS:0]   slot_map,

  input  logic [15:0]           qpn_base0,
  input  logic [15:0]           qpn_base1,
  input  logic [2:0]            pmtu_code,
  input  logic [1:0]            tmo_shift,
  input  logic                  scan_grant,

  input  logic                  cfg_write,
  input  logic [1:0]            cfg_lane,
  input  logic [INDEX_BITS-1:0] cfg_index,
  input  logic [63:0]           cfg_wdata,

  input  logic [31:0]           timestamp,

  output logic                  record_valid,
  output logic [127:0]          record,
  output logic                  count_checked0,
  output logic                  count_checked1,
  output logic                  count_untracked,
  output logic                  count_dup_req,
  output logic                  count_dup_rsp,
  output logic                  cfg_rdata_valid,
  output logic [63:0]           cfg_rdata
);

  localparam int BANKS = QPS / 128;
  localparam int BANK_BITS = (BANKS > 1) ? $clog2(BANKS) : 1;

  // context macros, bank B holds indexes 128B to 128B + 127
  logic [BANKS-1:0]      read_enable;
  logic [6:0]            read_address;
  ctx_t [BANKS-1:0]      read_context;
  logic [BANKS-1:0]      write_enable;
  logic [6:0]            write_address;
  ctx_t                  write_context;

  // I stage
  logic                  header_slot;
  logic                  config_slot;
  logic                  scan_slot;
  logic [15:0]           slot_base;
  logic                  slot_mapped;
  logic                  slot_request;
  logic                  slot_tracked;
  logic                  slot_reads;
  logic [INDEX_BITS-1:0] scan_index;
  logic [INDEX_BITS-1:0] slot_index;

  // R stage
  logic                  r_tracked;
  logic                  r_unmapped;
  logic                  r_malformed;
  logic                  r_config;
  logic                  r_scan;
  logic                  r_reads;
  logic                  r_dir;
  logic                  r_request;
  logic                  r_mapped;
  logic [INDEX_BITS-1:0] r_index;
  logic [7:0]            r_opcode;
  logic [23:0]           r_psn;
  logic [7:0]            r_syndrome;
  logic [23:0]           r_msn;
  logic [31:0]           r_dma_length;
  logic                  r_cfg_write;
  logic [1:0]            r_cfg_lane;
  logic [63:0]           r_cfg_wdata;
  logic [BANK_BITS-1:0]  r_bank;
  ctx_t                  bank_context;
  ctx_t                  r_context;
  logic                  take_w;
  logic                  take_w2;
  logic                  forward_next;
  logic [32:0]           length_rounded;
  logic [23:0]           r_psn_count;

  // C stage
  logic                  c_tracked;
  logic                  c_unmapped;
  logic                  c_malformed;
  logic                  c_config;
  logic                  c_scan;
  logic                  c_reads;
  logic                  c_forward;
  logic                  c_dir;
  logic                  c_request;
  logic                  c_mapped;
  logic [INDEX_BITS-1:0] c_index;
  logic [7:0]            c_opcode;
  logic [23:0]           c_psn;
  logic [7:0]            c_syndrome;
  logic [23:0]           c_msn;
  logic [23:0]           c_psn_count;
  logic                  c_cfg_write;
  logic [1:0]            c_cfg_lane;
  logic [63:0]           c_cfg_wdata;
  logic [31:0]           c_timestamp;
  ctx_t                  c_context;
  ctx_t                  context_in;
  ctx_t                  request_context;
  logic                  request_event;
  logic [3:0]            request_class;
  logic                  request_duplicate;
  ctx_t                  response_context;
  logic                  response_event;
  logic [3:0]            response_class;
  logic                  response_duplicate;
  logic                  expired;
  logic                  checked;
  logic                  check_request;
  logic                  check_response;
  logic                  response_refused;
  logic                  timeout;
  logic                  lane_write;
  logic                  lane_read;
  logic                  write_next;
  ctx_t                  context_next;
  logic                  event_next;
  logic [3:0]            class_next;
  logic [63:0]           lane_data;

  // W stage
  logic                  w_write;
  ctx_t                  w_context;
  logic [INDEX_BITS-1:0] w_index;
  logic                  w2_write;
  ctx_t                  w2_context;
  logic [INDEX_BITS-1:0] w2_index;
  logic                  w_dir;
  logic [3:0]            w_class;
  logic [INDEX_BITS-1:0] w_record_index;
  logic [23:0]           w_psn;
  logic [23:0]           w_npsn;
  logic [7:0]            w_opcode;
  logic [7:0]            w_syndrome;
  logic [31:0]           w_timestamp;

  // slot decode
  assign header_slot = slot_valid && (slot_kind == SLOT_HEADER);
  assign config_slot = slot_valid && (slot_kind == SLOT_CONFIG);
  assign scan_slot = slot_valid && (slot_kind == SLOT_SCAN);

  assign slot_base = slot_dir ? qpn_base1 : qpn_base0;
  assign slot_mapped = slot_hdr.qp_present && (slot_hdr.dest_qp[23:8] == slot_base) && slot_map[INDEX_BITS];
  assign slot_request = !slot_hdr.malformed && is_request(slot_hdr.opcode);
  assign slot_tracked = header_slot && !slot_hdr.malformed && slot_mapped;
  assign slot_reads = slot_tracked || config_slot || scan_slot;

  // a request is checked on its peer's context
  always_comb begin
    slot_index = scan_index;
    if (header_slot) begin
      slot_index = slot_map[INDEX_BITS-1:0] ^ INDEX_BITS'(slot_request);
    end
    else if (config_slot) begin
      slot_index = cfg_index;
    end
  end

  // macro read
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read
    assign read_enable[bank] = slot_reads && ((slot_index >> 7) == INDEX_BITS'(bank));
  end

  assign read_address = slot_index[6:0];

  // I to R
  always_ff @(posedge clk) begin
    if (reset) begin
      r_tracked <= 1'b0;
      r_unmapped <= 1'b0;
      r_malformed <= 1'b0;
      r_config <= 1'b0;
      r_scan <= 1'b0;
    end
    else begin
      r_tracked <= slot_tracked;
      r_unmapped <= header_slot && !slot_hdr.malformed && !slot_mapped;
      r_malformed <= header_slot && slot_hdr.malformed;
      r_config <= config_slot;
      r_scan <= scan_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      r_dir <= slot_dir;
      r_index <= slot_index;
    end
    if (header_slot) begin
      r_request <= slot_request;
      r_mapped <= slot_mapped;
      r_opcode <= slot_hdr.opcode;
      r_psn <= slot_hdr.psn;
      r_syndrome <= slot_hdr.has_aeth ? slot_hdr.syndrome : 8'd0;
      r_msn <= slot_hdr.msn;
      r_dma_length <= slot_hdr.dma_length;
    end
    if (config_slot) begin
      r_cfg_write <= cfg_write;
      r_cfg_lane <= cfg_lane;
      r_cfg_wdata <= cfg_wdata;
    end
  end

  assign r_reads = r_tracked || r_config || r_scan;

  // bank select, then forward from W, else from W2
  assign r_bank = BANK_BITS'(r_index >> 7);
  assign bank_context = read_context[r_bank];
  assign take_w = w_write && (w_index == r_index);
  assign take_w2 = w2_write && (w2_index == r_index);

  always_comb begin
    r_context = bank_context;
    if (take_w) begin
      r_context = w_context;
    end
    else if (take_w2) begin
      r_context = w2_context;
    end
  end

  // C forward select, registered so the loop sees a flop rather than a compare
  assign forward_next = c_reads && (c_index == r_index);

  // psns taken by a read request
  assign length_rounded = {1'b0, r_dma_length} + ((33'd128 << pmtu_code) - 33'd1);

  always_comb begin
    r_psn_count = 24'd1;
    if ((r_opcode == OP_READ_REQ) && (r_dma_length != 32'd0)) begin
      r_psn_count = 24'(length_rounded >> (4'd7 + 4'(pmtu_code)));
    end
  end

  // R to C
  always_ff @(posedge clk) begin
    if (reset) begin
      c_tracked <= 1'b0;
      c_unmapped <= 1'b0;
      c_malformed <= 1'b0;
      c_config <= 1'b0;
      c_scan <= 1'b0;
    end
    else begin
      c_tracked <= r_tracked;
      c_unmapped <= r_unmapped;
      c_malformed <= r_malformed;
      c_config <= r_config;
      c_scan <= r_scan;
    end
  end

  always_ff @(posedge clk) begin
    c_forward <= forward_next;
    c_dir <= r_dir;
    c_index <= r_index;
    if (r_tracked || r_scan || r_malformed) begin
      c_timestamp <= timestamp;
    end
    if (r_reads) begin
      c_context <= r_context;
    end
    if (r_tracked || r_unmapped || r_malformed) begin
      c_request <= r_request;
      c_mapped <= r_mapped;
      c_opcode <= r_opcode;
      c_psn <= r_psn;
      c_syndrome <= r_syndrome;
      c_msn <= r_msn;
      c_psn_count <= r_psn_count;
    end
    if (r_config) begin
      c_cfg_write <= r_cfg_write;
      c_cfg_lane <= r_cfg_lane;
      c_cfg_wdata <= r_cfg_wdata;
    end
  end

  assign c_reads = c_tracked || c_config || c_scan;

  // forward from W
  // an unchanged context in W equals the one the slot would otherwise use, so the select ignores w_write
  assign context_in = c_forward ? w_context : c_context;

  // checks
  rcc_req_check u_req_check (
    .context_in  (context_in),
    .opcode      (c_opcode),
    .psn         (c_psn),
    .syndrome    (c_syndrome),
    .msn         (c_msn),
    .timestamp   (c_timestamp),
    .context_out (response_context),
    .event_valid (response_event),
    .event_class (response_class),
    .duplicate   (response_duplicate)
  );

  rcc_rsp_check u_rsp_check (
    .context_in  (context_in),
    .opcode      (c_opcode),
    .psn         (c_psn),
    .psn_count   (c_psn_count),
    .timestamp   (c_timestamp),
    .context_out (request_context),
    .event_valid (request_event),
    .event_class (request_class),
    .duplicate   (request_duplicate)
  );

  rcc_timeout_scan #(
    .QPS (QPS)
  ) u_scan (
    .clk        (clk),
    .reset      (reset),
    .scan_grant (scan_grant),
    .index      (scan_index),
    .context_in (context_in),
    .timestamp  (c_timestamp),
    .tmo_shift  (tmo_shift),
    .expired    (expired)
  );

  assign checked = c_tracked && context_in.en;
  assign check_request = checked && c_request;
  assign check_response = checked && !c_request;
  assign timeout = c_scan && expired;
  assign lane_write = c_config && c_cfg_write;
  assign lane_read = c_config && !c_cfg_write;

  // responses that are refused leave the context alone
  assign response_refused = response_duplicate || (response_event && ((response_class == EV_ACK_UNSENT) || (response_class == EV_ACK_READ) || (response_class == EV_MALFORMED)));
  assign write_next = check_request || (check_response && !response_refused) || timeout || lane_write;

  // new context
  always_comb begin
    context_next = context_in;
    if (check_request) begin
      context_next = request_context;
    end
    if (check_response) begin
      context_next = response_context;
    end
    if (timeout) begin
      context_next.tmo_flagged = 1'b1;
    end
    if (lane_write) begin
      case (c_cfg_lane)
        2'd0: context_next[191:128] = c_cfg_wdata;
        2'd1: context_next[127:64] = c_cfg_wdata;
        default: context_next[63:0] = c_cfg_wdata;
      endcase
    end
  end

  // configuration read
  always_comb begin
    case (c_cfg_lane)
      2'd0: lane_data = context_in[191:128];
      2'd1: lane_data = context_in[127:64];
      default: lane_data = context_in[63:0];
    endcase
  end

  // record
  always_comb begin
    event_next = 1'b0;
    class_next = EV_MALFORMED;
    if (c_malformed) begin
      event_next = 1'b1;
    end
    else if (check_request) begin
      event_next = request_event;
      class_next = request_class;
    end
    else if (check_response) begin
      event_next = response_event;
      class_next = response_class;
    end
    else if (timeout) begin
      event_next = 1'b1;
      class_next = EV_TIMEOUT;
    end
  end

  // C to W
  always_ff @(posedge clk) begin
    if (reset) begin
      w_write <= 1'b0;
      w2_write <= 1'b0;
      record_valid <= 1'b0;
      count_checked0 <= 1'b0;
      count_checked1 <= 1'b0;
      count_untracked <= 1'b0;
      count_dup_req <= 1'b0;
      count_dup_rsp <= 1'b0;
      cfg_rdata_valid <= 1'b0;
    end
    else begin
      w_write <= write_next;
      w2_write <= w_write;
      record_valid <= event_next;
      count_checked0 <= checked && !c_dir;
      count_checked1 <= checked && c_dir;
      count_untracked <= c_unmapped || (c_tracked && !context_in.en);
      count_dup_req <= check_request && request_duplicate;
      count_dup_rsp <= check_response && response_duplicate;
      cfg_rdata_valid <= lane_read;
    end
  end

  always_ff @(posedge clk) begin
    if (c_reads) begin
      w_context <= context_next;
      w_index <= c_index;
    end
    if (w_write) begin
      w2_context <= w_context;
      w2_index <= w_index;
    end
    // record fields load on every slot that can give a record, to keep the check result off their enables
    if (c_tracked || c_malformed || c_scan) begin
      w_dir <= c_dir && !c_scan;
      w_class <= class_next;
      w_record_index <= (c_malformed && !c_mapped) ? '0 : c_index;
      w_psn <= c_scan ? context_in.una : c_psn;
      w_npsn <= c_malformed ? 24'd0 : context_in.npsn;
      w_opcode <= c_scan ? 8'd0 : c_opcode;
      w_syndrome <= c_scan ? 8'd0 : c_syndrome;
      w_timestamp <= c_timestamp;
    end
    if (lane_read) begin
      cfg_rdata <= lane_data;
    end
  end

  assign record = {KIND_VIOLATION, 2'd0, 1'b0, w_dir, w_class, 9'(w_record_index), w_psn, w_npsn, w_opcode, w_syndrome, 11'd0, w_timestamp};

  // macro write, zeros while the clear runs
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_write
    assign write_enable[bank] = clear_write || (w_write && ((w_index >> 7) == INDEX_BITS'(bank)));
  end

  assign write_address = clear_write ? clear_row : w_index[6:0];
  assign write_context = clear_write ? '0 : w_context;

  // lane L of bank B
  rcc_ctx_ram u_ram_b0_l0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_context[0][191:128]),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_context[191:128])
  );

  rcc_ctx_ram u_ram_b0_l1 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_context[0][127:64]),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_context[127:64])
  );

  rcc_ctx_ram u_ram_b0_l2 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_context[0][63:0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_context[63:0])
  );

  if (BANKS > 1) begin : g_bank1
    rcc_ctx_ram u_ram_b1_l0 (
      .clk           (clk),
      .read_enable   (read_enable[1]),
      .read_address  (read_address),
      .read_data     (read_context[1][191:128]),
      .write_enable  (write_enable[1]),
      .write_address (write_address),
      .write_data    (write_context[191:128])
    );

    rcc_ctx_ram u_ram_b1_l1 (
      .clk           (clk),
      .read_enable   (read_enable[1]),
      .read_address  (read_address),
      .read_data     (read_context[1][127:64]),
      .write_enable  (write_enable[1]),
      .write_address (write_address),
      .write_data    (write_context[127:64])
    );

    rcc_ctx_ram u_ram_b1_l2 (
      .clk           (clk),
      .read_enable   (read_enable[1]),
      .read_address  (read_address),
      .read_data     (read_context[1][63:0]),
      .write_enable  (write_enable[1]),
      .write_address (write_address),
      .write_data    (write_context[63:0])
    );
  end

  if (BANKS > 2) begin : g_bank2
    rcc_ctx_ram u_ram_b2_l0 (
      .clk           (clk),
      .read_enable   (read_enable[2]),
      .read_address  (read_address),
      .read_data     (read_context[2][191:128]),
      .write_enable  (write_enable[2]),
      .write_address (write_address),
      .write_data    (write_context[191:128])
    );

    rcc_ctx_ram u_ram_b2_l1 (
      .clk           (clk),
      .read_enable   (read_enable[2]),
      .read_address  (read_address),
      .read_data     (read_context[2][127:64]),
      .write_enable  (write_enable[2]),
      .write_address (write_address),
      .write_data    (write_context[127:64])
    );

    rcc_ctx_ram u_ram_b2_l2 (
      .clk           (clk),
      .read_enable   (read_enable[2]),
      .read_address  (read_address),
      .read_data     (read_context[2][63:0]),
      .write_enable  (write_enable[2]),
      .write_address (write_address),
      .write_data    (write_context[63:0])
    );
  end

  if (BANKS > 3) begin : g_bank3
    rcc_ctx_ram u_ram_b3_l0 (
      .clk           (clk),
      .read_enable   (read_enable[3]),
      .read_address  (read_address),
      .read_data     (read_context[3][191:128]),
      .write_enable  (write_enable[3]),
      .write_address (write_address),
      .write_data    (write_context[191:128])
    );

    rcc_ctx_ram u_ram_b3_l1 (
      .clk           (clk),
      .read_enable   (read_enable[3]),
      .read_address  (read_address),
      .read_data     (read_context[3][127:64]),
      .write_enable  (write_enable[3]),
      .write_address (write_address),
      .write_data    (write_context[127:64])
    );

    rcc_ctx_ram u_ram_b3_l2 (
      .clk           (clk),
      .read_enable   (read_enable[3]),
      .read_address  (read_address),
      .read_data     (read_context[3][63:0]),
      .write_enable  (write_enable[3]),
      .write_address (write_address),
      .write_data    (write_context[63:0])
    );
  end

endmodule
