module rcc_cfg_decode #(
  parameter int QP_COUNT = 256
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         host_cfg_valid,
  output logic         host_cfg_ready,
  input  logic         host_cfg_last,
  input  logic [63:0]  host_cfg_data,

  output logic [3:0]   tile_cfg_valid,
  input  logic [3:0]   tile_cfg_ready,
  output logic         tile_cfg_write,
  output logic [15:0]  tile_cfg_addr,
  output logic [63:0]  tile_cfg_wdata,
  input  logic [3:0]   tile_cfg_clearing,
  input  logic [3:0]   tile_evt_valid,
  input  logic [3:0]   tile_evt_ready,
  input  logic [3:0][3:0] tile_evt_kind,

  output logic         phy_reg_valid,
  output logic         phy_reg_write,
  output logic [7:0]   phy_reg_addr,
  output logic [31:0]  phy_reg_wdata,
  input  logic         phy_reg_rvalid,
  input  logic [31:0]  phy_reg_rdata,

  input  logic [31:0]  timestamp,
  output logic [3:0]   tile_reset,
  output logic [15:0]  tick_div,

  output logic         record_valid,
  input  logic         record_ready,
  output logic [127:0] record_data
);

  localparam logic [3:0]  OP_WRITE = 4'd1;
  localparam logic [3:0]  OP_READ = 4'd2;
  localparam logic [2:0]  TARGET_TOP = 3'd4;
  localparam logic [2:0]  TARGET_PHY = 3'd5;
  localparam logic [3:0]  KIND_READ_DATA = 4'd2;
  localparam logic [3:0]  KIND_ERROR = 4'd3;
  localparam logic [1:0]  SOURCE_TILE = 2'd0;
  localparam logic [1:0]  SOURCE_TOP = 2'd1;
  localparam logic [1:0]  SOURCE_PHY = 2'd2;
  localparam logic [15:0] TICK_DIV_RESET = 16'd3482;
  localparam logic [9:0]  QP_FIELD = 10'(QP_COUNT);
  localparam logic [31:0] TOP_ID = {6'd0, QP_FIELD, 12'd0, 4'd4};

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_DATA,
    PARSE_SKIP
  } parse_state_t;

  // input skid buffer
  logic        head_valid;
  logic [64:0] head_entry;
  logic        spare_valid;
  logic [64:0] spare_entry;
  logic        skid_ready;
  logic        skid_push;
  logic        skid_pop;
  logic        head_valid_next;
  logic        spare_valid_next;

  // each registered ready or valid output is taken low by the reset too, since it still holds its last
  // value in the first reset cycle
  assign host_cfg_ready = skid_ready & rst_n;
  assign skid_push = host_cfg_valid & host_cfg_ready;

  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    if (skid_pop) begin
      head_valid_next = spare_valid | skid_push;
      spare_valid_next = spare_valid & skid_push;
    end else if (skid_push) begin
      head_valid_next = 1'b1;
      spare_valid_next = head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
    if (skid_pop) begin
      if (spare_valid) begin
        head_entry <= spare_entry;
      end else begin
        head_entry <= {host_cfg_last, host_cfg_data};
      end
    end else if (skid_push && !head_valid) begin
      head_entry <= {host_cfg_last, host_cfg_data};
    end
    if (skid_push && (skid_pop ? spare_valid : head_valid)) begin
      spare_entry <= {host_cfg_last, host_cfg_data};
    end
  end

  // packet parser
  parse_state_t parse_state;
  parse_state_t parse_state_next;
  logic         word_last;
  logic [3:0]   word_op;
  logic [2:0]   word_target;
  logic [15:0]  word_address;
  logic         target_known;
  logic [2:0]   header_target;
  logic [15:0]  header_address;
  logic         access_formed;
  logic         access_write;
  logic [2:0]   access_target;
  logic [15:0]  access_address;
  logic [63:0]  access_data;
  logic         bad_packet;
  logic         command_free;

  assign word_last = head_entry[64];
  assign word_op = head_entry[63:60];
  assign word_target = head_entry[59:57];
  assign word_address = head_entry[15:0];
  assign target_known = (word_target <= TARGET_PHY);

  always_comb begin
    parse_state_next = parse_state;
    access_formed = 1'b0;
    access_write = 1'b0;
    access_target = word_target;
    access_address = word_address;
    access_data = 64'd0;
    bad_packet = 1'b0;
    case (parse_state)
      PARSE_HEADER: begin
        if (word_op == OP_READ && word_last && target_known) begin
          access_formed = 1'b1;
        end else if (word_op == OP_WRITE && !word_last && target_known) begin
          parse_state_next = PARSE_DATA;
        end else begin
          bad_packet = 1'b1;
          parse_state_next = word_last ? PARSE_HEADER : PARSE_SKIP;
        end
      end
      PARSE_DATA: begin
        access_write = 1'b1;
        access_target = header_target;
        access_address = header_address;
        access_data = head_entry[63:0];
        if (word_last) begin
          access_formed = 1'b1;
          parse_state_next = PARSE_HEADER;
        end else begin
          bad_packet = 1'b1;
          parse_state_next = PARSE_SKIP;
        end
      end
      default: begin
        if (word_last) begin
          parse_state_next = PARSE_HEADER;
        end
      end
    endcase
  end

  // a word that forms an access or ends a packet as bad waits for the command ahead of it, so that a bad
  // packet is counted only after every earlier packet has been performed
  assign skid_pop = head_valid & (!(access_formed | bad_packet) | command_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_state <= PARSE_HEADER;
    end else if (skid_pop) begin
      parse_state <= parse_state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop && parse_state == PARSE_HEADER) begin
      header_target <= word_target;
      header_address <= word_address;
    end
  end

  // command register
  logic        command_valid;
  logic        command_write;
  logic [2:0]  command_target;
  logic [15:0] command_address;
  logic [63:0] command_data;
  logic        command_done;

  assign command_free = !command_valid | command_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else if (skid_pop && access_formed) begin
      command_valid <= 1'b1;
    end else if (command_done) begin
      command_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop && access_formed) begin
      command_write <= access_write;
      command_target <= access_target;
      command_address <= access_address;
      command_data <= access_data;
    end
  end

  // phy answer register
  logic        phy_answer_valid;
  logic [31:0] phy_answer_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_answer_valid <= 1'b0;
    end else begin
      phy_answer_valid <= phy_reg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (phy_reg_rvalid) begin
      phy_answer_data <= phy_reg_rdata;
    end
  end

  // command execution
  logic        tile_target;
  logic [1:0]  tile_index;
  logic        tile_blocked;
  logic        tile_accepted;
  logic        top_address_known;
  logic        phy_address_known;
  logic        record_free;
  logic        phy_waiting;
  logic [4:0]  phy_timer;
  logic [31:0] bad_packet_count;
  logic [31:0] discarded_count;
  logic [31:0] error_count;
  logic [31:0] top_read_data;
  logic [3:0]  soft_reset;
  logic [3:0]  tile_request;
  logic        phy_request;
  logic        record_stored;

  logic        present_tile;
  logic        withdraw_tile;
  logic        top_write;
  logic        phy_issue;
  logic        phy_wait_start;
  logic        phy_wait_end;
  logic        discard_write;
  logic        record_load;
  logic [3:0]  record_kind;
  logic [1:0]  record_source;
  logic [63:0] record_value;

  assign tile_target = !command_target[2];
  assign tile_index = command_target[1:0];

  // a context access to a clearing tile is completed here, other accesses wait for cfg_ready
  assign tile_blocked = soft_reset[tile_index] | (command_address[15] & tile_cfg_clearing[tile_index]);
  assign tile_accepted = tile_cfg_valid[tile_index] & tile_cfg_ready[tile_index];
  assign top_address_known = (command_address <= 16'h0006);
  assign phy_address_known = (command_address[15:8] == 8'h00);
  assign record_free = !record_valid | record_ready;

  always_comb begin
    case (command_address[2:0])
      3'd0: top_read_data = TOP_ID;
      3'd1: top_read_data = {28'd0, soft_reset};
      3'd2: top_read_data = {16'd0, tick_div};
      3'd3: top_read_data = timestamp;
      3'd4: top_read_data = bad_packet_count;
      3'd5: top_read_data = discarded_count;
      3'd6: top_read_data = error_count;
      default: top_read_data = 32'd0;
    endcase
  end

  always_comb begin
    command_done = 1'b0;
    present_tile = 1'b0;
    withdraw_tile = 1'b0;
    top_write = 1'b0;
    phy_issue = 1'b0;
    phy_wait_start = 1'b0;
    phy_wait_end = 1'b0;
    discard_write = 1'b0;
    record_load = 1'b0;
    record_kind = KIND_ERROR;
    record_source = SOURCE_TILE;
    record_value = 64'd0;
    if (command_valid) begin
      if (tile_target) begin
        if (tile_accepted) begin
          command_done = 1'b1;
        end else if (tile_blocked) begin
          withdraw_tile = 1'b1;
          if (command_write) begin
            discard_write = 1'b1;
            command_done = 1'b1;
          end else if (record_free) begin
            record_load = 1'b1;
            command_done = 1'b1;
          end
        end else if (tile_cfg_valid == 4'b0000) begin
          present_tile = 1'b1;
        end
      end else if (command_target == TARGET_TOP) begin
        record_source = SOURCE_TOP;
        if (command_write) begin
          top_write = top_address_known;
          command_done = 1'b1;
        end else if (record_free) begin
          record_load = 1'b1;
          command_done = 1'b1;
          if (top_address_known) begin
            record_kind = KIND_READ_DATA;
            record_value = {32'd0, top_read_data};
          end
        end
      end else begin
        record_source = SOURCE_PHY;
        if (!phy_address_known) begin
          if (command_write) begin
            command_done = 1'b1;
          end else if (record_free) begin
            record_load = 1'b1;
            command_done = 1'b1;
          end
        end else if (command_write) begin
          phy_issue = 1'b1;
          command_done = 1'b1;
        end else if (!phy_waiting) begin
          if (record_free) begin
            phy_issue = 1'b1;
            phy_wait_start = 1'b1;
          end
        end else if (phy_answer_valid) begin
          // the holding register was reserved when the read was issued
          phy_wait_end = 1'b1;
          record_load = 1'b1;
          record_kind = KIND_READ_DATA;
          record_value = {32'd0, phy_answer_data};
          command_done = 1'b1;
        end else if (phy_timer == 5'd31) begin
          phy_wait_end = 1'b1;
          record_load = 1'b1;
          command_done = 1'b1;
        end
      end
    end
  end

  // tile request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_request <= 4'b0000;
    end else if (tile_accepted || withdraw_tile) begin
      tile_request <= 4'b0000;
    end else if (present_tile) begin
      tile_request <= 4'b0001 << tile_index;
    end
  end

  assign tile_cfg_valid = tile_request & {4{rst_n}};

  always_ff @(posedge clk) begin
    if (present_tile) begin
      tile_cfg_write <= command_write;
      tile_cfg_addr <= command_address;
      tile_cfg_wdata <= command_data;
    end
  end

  // phy request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_request <= 1'b0;
    end else begin
      phy_request <= phy_issue;
    end
  end

  assign phy_reg_valid = phy_request & rst_n;

  always_ff @(posedge clk) begin
    if (phy_issue) begin
      phy_reg_write <= command_write;
      phy_reg_addr <= command_address[7:0];
      phy_reg_wdata <= command_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_waiting <= 1'b0;
      phy_timer <= 5'd0;
    end else if (phy_wait_start) begin
      phy_waiting <= 1'b1;
      phy_timer <= 5'd0;
    end else if (phy_wait_end) begin
      phy_waiting <= 1'b0;
    end else if (phy_waiting) begin
      phy_timer <= phy_timer + 5'd1;
    end
  end

  // top registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_reset <= 4'b0000;
      tick_div <= TICK_DIV_RESET;
    end else if (top_write) begin
      if (command_address[2:0] == 3'd1) begin
        soft_reset <= command_data[3:0];
      end
      if (command_address[2:0] == 3'd2) begin
        tick_div <= command_data[15:0];
      end
    end
  end

  // tile resets
  // a reset waits for the answer to every read the tile has accepted, and at most three are open
  // (two in the tile's cfg_ skid buffer, one holding its response buffer)
  logic [3:0][1:0] reads_open;
  logic [3:0]      read_accepted;
  logic [3:0]      answer_taken;

  for (genvar tile = 0; tile < 4; tile++) begin : gen_reads
    assign read_accepted[tile] = tile_cfg_valid[tile] & tile_cfg_ready[tile] & !tile_cfg_write;
    assign answer_taken[tile] = tile_evt_valid[tile] & tile_evt_ready[tile] &
                                (tile_evt_kind[tile] == KIND_READ_DATA || tile_evt_kind[tile] == KIND_ERROR);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reads_open[tile] <= 2'd0;
      end else begin
        reads_open[tile] <= reads_open[tile] + 2'(read_accepted[tile]) - 2'(answer_taken[tile]);
      end
    end

    assign tile_reset[tile] = soft_reset[tile] & (reads_open[tile] == 2'd0);
  end

  // top counters
  logic bad_packet_event;
  logic error_event;
  logic clear_bad_packet;
  logic clear_discarded;
  logic clear_errors;

  assign bad_packet_event = skid_pop & bad_packet;
  assign error_event = record_load & (record_kind == KIND_ERROR);
  assign clear_bad_packet = top_write & (command_address[2:0] == 3'd4);
  assign clear_discarded = top_write & (command_address[2:0] == 3'd5);
  assign clear_errors = top_write & (command_address[2:0] == 3'd6);

  // an event in the cycle of the clearing write is counted after the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_packet_count <= 32'd0;
    end else if (clear_bad_packet) begin
      bad_packet_count <= {31'd0, bad_packet_event};
    end else if (bad_packet_event && bad_packet_count != 32'hffff_ffff) begin
      bad_packet_count <= bad_packet_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarded_count <= 32'd0;
    end else if (clear_discarded) begin
      discarded_count <= 32'd0;
    end else if (discard_write && discarded_count != 32'hffff_ffff) begin
      discarded_count <= discarded_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= 32'd0;
    end else if (clear_errors) begin
      error_count <= 32'd0;
    end else if (error_event && error_count != 32'hffff_ffff) begin
      error_count <= error_count + 32'd1;
    end
  end

  // holding register
  logic [1:0] record_tile;

  assign record_tile = tile_target ? tile_index : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_stored <= 1'b0;
    end else if (record_load) begin
      record_stored <= 1'b1;
    end else if (record_ready) begin
      record_stored <= 1'b0;
    end
  end

  assign record_valid = record_stored & rst_n;

  // the kind field is reset as in the merger, because its bit 125 is 1 in every record made here
  always_ff @(posedge clk) begin
    if (record_load) begin
      record_data <= {record_kind, record_tile, record_source, command_address, 40'd0, record_value};
    end
    if (!rst_n) begin
      record_data[127:124] <= 4'd0;
    end
  end

endmodule
