module rcc_event
  import rcc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   tile_id,

  input  logic         record_valid,
  // kind, tile id and lost are set here, bits [42:32] are 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] record,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         count_checked0,
  input  logic         count_checked1,
  input  logic         count_untracked_pipe,
  input  logic         count_untracked0,
  input  logic         count_untracked1,
  input  logic         count_dup_req,
  input  logic         count_dup_rsp,
  input  logic         count_drop_sop0,
  input  logic         count_drop_sop1,
  input  logic         count_drop_clear0,
  input  logic         count_drop_clear1,

  input  logic [4:0]   counter_select,
  output logic [31:0]  counter_value,
  input  logic         counter_clear,

  input  logic         response_valid,
  input  logic         response_error,
  input  logic [15:0]  response_address,
  input  logic [63:0]  response_data,
  output logic         response_sent,

  input  logic         evt_ready,
  output logic         evt_valid,
  output logic [127:0] evt_data
);

  localparam int COUNTERS = 18;
  localparam int CLASSES = 10;
  localparam int CHECKED0 = 10;
  localparam int CHECKED1 = 11;
  localparam int UNTRACKED = 12;
  localparam int DUP_REQ = 13;
  localparam int DUP_RSP = 14;
  localparam int DROP_SOP = 15;
  localparam int DROP_CLEAR = 16;
  localparam int LOST = 17;
  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = 111;

  // record fifo
  logic [DEPTH-1:0][ENTRY_BITS-1:0] fifo_entry;
  logic [2:0]                       write_pointer;
  logic [2:0]                       read_pointer;
  logic [3:0]                       fifo_count;
  logic                             fifo_empty;
  logic                             fifo_full;
  logic                             fifo_write;
  logic                             fifo_read;
  logic                             record_drop;
  logic                             lost_pending;

  assign fifo_empty = (fifo_count == 4'd0);
  assign fifo_full = fifo_count[3];
  assign fifo_write = record_valid & !fifo_full;
  assign record_drop = record_valid & fifo_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fifo_count <= 4'd0;
      lost_pending <= 1'b0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (fifo_write && !fifo_read) begin
        fifo_count <= fifo_count + 4'd1;
      end else if (fifo_read && !fifo_write) begin
        fifo_count <= fifo_count - 4'd1;
      end
      if (record_drop) begin
        lost_pending <= 1'b1;
      end else if (fifo_write) begin
        lost_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      fifo_entry[write_pointer] <= {lost_pending, record[120:43], record[31:0]};
    end
  end

  // response buffer
  logic        response_held;
  logic        held_error;
  logic [15:0] held_address;
  logic [63:0] held_data;
  logic [4:0]  response_wait;
  logic        response_take;
  logic        response_bypass;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_held <= 1'b0;
      response_wait <= 5'd0;
    end else begin
      response_held <= (response_held & !response_take) | (response_valid & !response_bypass);
      if (response_valid) begin
        response_wait <= 5'd0;
      end else if (response_held && !response_wait[4]) begin
        response_wait <= response_wait + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      held_error <= response_error;
      held_address <= response_address;
      held_data <= response_data;
    end
  end

  // output stage, records ahead of a response until it has waited 16 cycles
  logic                  out_valid;
  logic                  response_first;
  logic                  record_first;
  logic                  advance;
  logic                  out_response;
  logic [ENTRY_BITS-1:0] fifo_head;
  logic                  answer_error;
  logic [15:0]           answer_address;
  logic [63:0]           answer_data;

  assign response_first = response_held & (fifo_empty | response_wait[4]);
  assign record_first = !fifo_empty & !response_first;
  assign fifo_head = fifo_entry[read_pointer];

  // a response arriving at an empty fifo skips the buffer
  assign answer_error = response_held ? held_error : response_error;
  assign answer_address = response_held ? held_address : response_address;
  assign answer_data = response_held ? held_data : response_data;

  // the registered valid is taken low by the reset too, since it still holds its last value in the first reset cycle
  assign evt_valid = out_valid & !reset;

  // evt_ready drives the output stage directly
  assign advance = !evt_valid | evt_ready;
  assign fifo_read = advance & record_first;
  assign response_take = advance & response_first;
  assign response_bypass = advance & response_valid & fifo_empty;
  assign response_sent = evt_valid & evt_ready & out_response;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_response <= 1'b0;
    end else if (advance) begin
      out_valid <= response_first | record_first | response_bypass;
      out_response <= response_first | response_bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (response_take || response_bypass) begin
      evt_data <= {answer_error ? KIND_ERROR : KIND_RDATA, tile_id, 2'd0, answer_address, 40'd0, answer_data};
    end else if (fifo_read) begin
      evt_data <= {KIND_VIOLATION, tile_id, fifo_head[110:32], 11'd0, fifo_head[31:0]};
    end
  end

  // counters
  logic [COUNTERS-1:0][1:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;

  always_comb begin
    for (int index = 0; index < CLASSES; index++) begin
      increment[index] = {1'b0, record_valid && (record[119:116] == 4'(index + 1))};
    end
    increment[CHECKED0] = {1'b0, count_checked0};
    increment[CHECKED1] = {1'b0, count_checked1};
    increment[UNTRACKED] = {1'b0, count_untracked_pipe} + {1'b0, count_untracked0} + {1'b0, count_untracked1};
    increment[DUP_REQ] = {1'b0, count_dup_req};
    increment[DUP_RSP] = {1'b0, count_dup_rsp};
    increment[DROP_SOP] = {1'b0, count_drop_sop0} + {1'b0, count_drop_sop1};
    increment[DROP_CLEAR] = {1'b0, count_drop_clear0} + {1'b0, count_drop_clear1};
    increment[LOST] = {1'b0, record_drop};
  end

  // saturating, and a write clears the counter even with an increment in the same cycle
  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
    logic [32:0] sum;

    assign sum = {1'b0, counter[index]} + {31'd0, increment[index]};

    always_ff @(posedge clk) begin
      if (reset) begin
        counter[index] <= 32'd0;
      end else if (counter_clear && (counter_select == 5'(index))) begin
        counter[index] <= 32'd0;
      end else if (sum[32]) begin
        counter[index] <= 32'hffff_ffff;
      end else begin
        counter[index] <= sum[31:0];
      end
    end
  end

  always_comb begin
    counter_value = 32'd0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (counter_select == 5'(index)) begin
        counter_value = counter[index];
      end
    end
  end

endmodule
