module rcc_tile_cfg #(
  parameter int QPS = 256
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [1:0]             tile_id,

  input  logic                   cfg_valid,
  input  logic                   cfg_write,
  input  logic [15:0]            cfg_addr,
  input  logic [63:0]            cfg_wdata,
  output logic                   cfg_ready,

  output logic                   cfg_clearing,
  output logic                   clearing,
  output logic                   clear_write,
  output logic [6:0]             clear_row,

  output logic [15:0]            qpn_base0,
  output logic [15:0]            qpn_base1,
  output logic [2:0]             pmtu_code,
  output logic [1:0]             tmo_shift,

  input  logic                   slot_dir,
  output logic                   map_write0,
  output logic                   map_write1,
  output logic [7:0]             map_address,
  output logic [7:0]             map_address_next,
  output logic [$clog2(QPS):0]   map_wdata,
  input  logic [$clog2(QPS):0]   map_rdata0,
  input  logic [$clog2(QPS):0]   map_rdata1,

  output logic [4:0]             counter_select,
  output logic                   counter_clear,
  input  logic [31:0]            counter_value,

  output logic                   ctx_request,
  output logic                   ctx_write,
  output logic [1:0]             ctx_lane,
  output logic [$clog2(QPS)-1:0] ctx_index,
  output logic [63:0]            ctx_wdata,
  input  logic                   ctx_grant,
  input  logic                   ctx_rdata_valid,
  input  logic [63:0]            ctx_rdata,

  output logic                   response_valid,
  output logic                   response_error,
  output logic [15:0]            response_address,
  output logic [63:0]            response_data,
  input  logic                   response_sent
);

  localparam int INDEX_BITS = $clog2(QPS);
  localparam logic [9:0]  QP_FIELD = 10'(QPS);
  localparam logic [2:0]  PMTU_RESET = 3'd3;
  localparam logic [1:0]  SHIFT_RESET = 2'd2;

  // input skid buffer
  logic        head_valid;
  logic [80:0] head_entry;
  logic        spare_valid;
  logic [80:0] spare_entry;
  logic        skid_ready;
  logic        skid_push;
  logic        skid_pop;
  logic        head_valid_next;
  logic        spare_valid_next;
  logic [80:0] head_entry_next;
  logic [80:0] spare_entry_next;

  // the registered ready is taken low by the reset too, since it still holds its last value in the first reset cycle
  assign cfg_ready = skid_ready & !reset;
  assign skid_push = cfg_valid & cfg_ready;

  // the entries take the port through the same next-state logic as the valid bits, so that a simulator
  // updating the inputs at the clock edge cannot pair one access's valid with the next access's data
  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    head_entry_next = head_entry;
    spare_entry_next = spare_entry;
    if (skid_pop) begin
      head_valid_next = spare_valid | skid_push;
      spare_valid_next = spare_valid & skid_push;
      head_entry_next = spare_valid ? spare_entry : {cfg_write, cfg_addr, cfg_wdata};
      if (spare_valid) begin
        spare_entry_next = {cfg_write, cfg_addr, cfg_wdata};
      end
    end else if (skid_push) begin
      head_valid_next = 1'b1;
      spare_valid_next = head_valid;
      if (head_valid) begin
        spare_entry_next = {cfg_write, cfg_addr, cfg_wdata};
      end else begin
        head_entry_next = {cfg_write, cfg_addr, cfg_wdata};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      skid_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      skid_ready <= !(head_valid_next & spare_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    head_entry <= head_entry_next;
    spare_entry <= spare_entry_next;
  end

  // address decode
  logic        head_write;
  logic [15:0] head_address;
  logic [63:0] head_data;
  logic        is_id;
  logic        is_base;
  logic        is_param;
  logic        is_status;
  logic        is_counter;
  logic        is_map0;
  logic        is_map1;
  logic        is_context;
  logic        is_known;

  assign head_write = head_entry[80];
  assign head_address = head_entry[79:64];
  assign head_data = head_entry[63:0];

  assign is_id = (head_address == 16'h0000);
  assign is_base = (head_address == 16'h0001);
  assign is_param = (head_address == 16'h0002);
  assign is_status = (head_address == 16'h0003);
  assign is_counter = (head_address >= 16'h0010) && (head_address <= 16'h0021);
  assign is_map0 = (head_address[15:8] == 8'h01);
  assign is_map1 = (head_address[15:8] == 8'h02);
  assign is_context = head_address[15] && (head_address[14:12] <= 3'd2) && (head_address[11:0] < 12'(QPS));
  assign is_known = is_id | is_base | is_param | is_status | is_counter | is_map0 | is_map1 | is_context;

  // access execution
  logic response_busy;
  logic map_free;
  logic perform_write;
  logic register_read;

  assign ctx_request = head_valid & is_context & !clearing & (head_write | !response_busy);
  assign perform_write = head_valid & head_write & !is_context;
  // a map's one read port belongs to the lookup in its own direction's slot
  assign map_free = !(is_map0 & !slot_dir) & !(is_map1 & slot_dir);
  assign register_read = head_valid & !head_write & !is_context & !response_busy & map_free;
  assign skid_pop = (ctx_request & ctx_grant) | perform_write | register_read;

  assign ctx_write = head_write;
  assign ctx_lane = head_address[13:12];
  assign ctx_index = head_address[INDEX_BITS-1:0];
  assign ctx_wdata = head_data;

  assign map_write0 = perform_write & is_map0;
  assign map_write1 = perform_write & is_map1;
  assign map_address = head_address[7:0];
  assign map_wdata = head_data[INDEX_BITS:0];

  // the next head entry's map address, for the map read a cycle ahead
  // it takes the port whenever the head may be empty next, without cfg_valid, because no map access
  // uses the address of an empty head and cfg_valid arrives late
  always_comb begin
    map_address_next = head_address[7:0];
    if (skid_pop && spare_valid) begin
      map_address_next = spare_entry[71:64];
    end else if (skid_pop || !head_valid) begin
      map_address_next = cfg_addr[7:0];
    end
  end

  assign counter_select = {head_address[5], head_address[3:0]};
  assign counter_clear = perform_write & is_counter;

  // the buffer in the event unit is reserved from taking a read until its response is sent
  always_ff @(posedge clk) begin
    if (reset) begin
      response_busy <= 1'b0;
    end else if (skid_pop && !head_write) begin
      response_busy <= 1'b1;
    end else if (response_sent) begin
      response_busy <= 1'b0;
    end
  end

  // registers
  logic [2:0] pmtu_stored;
  logic [1:0] shift_stored;

  always_ff @(posedge clk) begin
    if (reset) begin
      qpn_base0 <= 16'd0;
      qpn_base1 <= 16'd0;
      pmtu_stored <= PMTU_RESET;
      shift_stored <= SHIFT_RESET;
    end else if (perform_write) begin
      if (is_base) begin
        qpn_base0 <= head_data[15:0];
        qpn_base1 <= head_data[31:16];
      end
      if (is_param) begin
        pmtu_stored <= head_data[2:0];
        shift_stored <= head_data[9:8];
      end
    end
  end

  // effective values
  always_comb begin
    if (pmtu_stored == 3'd0) begin
      pmtu_code = 3'd1;
    end else if (pmtu_stored > 3'd5) begin
      pmtu_code = 3'd5;
    end else begin
      pmtu_code = pmtu_stored;
    end
    tmo_shift = (shift_stored == 2'd3) ? 2'd2 : shift_stored;
  end

  // clear sequencer, one row of every bank per cycle after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (&clear_row) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_write = clearing & !reset;
  // high in the first reset cycle as well, before the reset has set the sequencer
  assign cfg_clearing = clearing | reset;

  // responses
  logic [15:0] read_address;
  logic [63:0] register_value;

  always_ff @(posedge clk) begin
    if (!response_busy) begin
      read_address <= head_address;
    end
  end

  always_comb begin
    register_value = 64'd0;
    if (is_id) begin
      register_value[25:16] = QP_FIELD;
      register_value[1:0] = tile_id;
    end
    if (is_base) begin
      register_value[31:0] = {qpn_base1, qpn_base0};
    end
    if (is_param) begin
      register_value[9:8] = shift_stored;
      register_value[2:0] = pmtu_stored;
    end
    if (is_status) begin
      register_value[0] = clearing;
    end
    if (is_counter) begin
      register_value[31:0] = counter_value;
    end
    if (is_map0) begin
      register_value[INDEX_BITS:0] = map_rdata0;
    end
    if (is_map1) begin
      register_value[INDEX_BITS:0] = map_rdata1;
    end
  end

  assign response_valid = register_read | ctx_rdata_valid;
  assign response_error = !ctx_rdata_valid & !is_known;
  assign response_address = ctx_rdata_valid ? read_address : head_address;
  assign response_data = ctx_rdata_valid ? ctx_rdata : register_value;

endmodule
