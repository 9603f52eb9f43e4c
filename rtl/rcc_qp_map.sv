module rcc_qp_map #(
  parameter  int QPS = 256,
  localparam int INDEX_BITS = $clog2(QPS)
) (
  input  logic                clk,
  input  logic                reset,

  input  logic                write_enable,
  input  logic [7:0]          write_address,
  input  logic [INDEX_BITS:0] write_data,

  input  logic [7:0]          read_address_next,
  output logic [INDEX_BITS:0] read_data
);

  logic [255:0]                 valid;
  logic [255:0][INDEX_BITS-1:0] index;

  // one enable per row, so that synthesis puts each row's index bits behind a clock gate
  // the index bits have no reset, because a reset would override the enable and keep a hold mux on every bit
  always_ff @(posedge clk) begin
    for (int row = 0; row < 256; row++) begin
      if (write_enable && (write_address == 8'(row))) begin
        index[row] <= write_data[INDEX_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 256; row++) begin
      if (reset) begin
        valid[row] <= 1'b0;
      end
      else if (write_enable && (write_address == 8'(row))) begin
        valid[row] <= write_data[INDEX_BITS];
      end
    end
  end

  // read address, decoded a cycle ahead
  // the address comes from its sources' next state and is held one-hot in two halves, so the
  // 256-way select starts at a register and each register drives 16 rows rather than half the map
  logic [15:0] group_select;
  logic [15:0] row_select;

  always_ff @(posedge clk) begin
    for (int line = 0; line < 16; line++) begin
      group_select[line] <= (read_address_next[7:4] == 4'(line));
      row_select[line] <= (read_address_next[3:0] == 4'(line));
    end
  end

  // select within each group of 16 rows, then across groups
  // an invalid entry reads as zero, so the index bits left over from before a reset are never seen
  logic [15:0]                 group_valid;
  logic [15:0][INDEX_BITS-1:0] group_index;
  logic                        read_valid;
  logic [INDEX_BITS-1:0]       read_index;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_valid[group] = 1'b0;
      group_index[group] = '0;
      for (int row = 0; row < 16; row++) begin
        if (row_select[row] && valid[16 * group + row]) begin
          group_valid[group] = 1'b1;
          group_index[group] = group_index[group] | index[16 * group + row];
        end
      end
    end
  end

  always_comb begin
    read_valid = 1'b0;
    read_index = '0;
    for (int group = 0; group < 16; group++) begin
      if (group_select[group] && group_valid[group]) begin
        read_valid = 1'b1;
        read_index = read_index | group_index[group];
      end
    end
  end

  assign read_data = {read_valid, read_index};

endmodule
