module rcc_qp_map #(
  parameter  int QPS = 256,
  localparam int INDEX_BITS = $clog2(QPS)
) (
  input  logic                clk,
  input  logic                reset,

  input  logic                write_enable,
  input  logic [7:0]          write_address,
  input  logic [INDEX_BITS:0] write_data,

  input  logic [7:0]          read_address,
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

  // an invalid entry reads as zero, so the index bits left over from before a reset are never seen
  assign read_data = valid[read_address] ? {1'b1, index[read_address]} : '0;

endmodule
