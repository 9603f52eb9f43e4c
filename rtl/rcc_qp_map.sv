module rcc_qp_map #(
  parameter int QPS = 256
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  write_enable,
  input  logic [7:0]            write_address,
  input  logic [$clog2(QPS):0]  write_data,

  input  logic [7:0]            read_address,
  output logic [$clog2(QPS):0]  read_data,

  input  logic [7:0]            lookup_address,
  output logic [$clog2(QPS):0]  lookup_data
);

  logic [255:0][$clog2(QPS):0] entries;

  always_ff @(posedge clk) begin
    if (reset) begin
      entries <= '0;
    end else if (write_enable) begin
      entries[write_address] <= write_data;
    end
  end

  assign read_data = entries[read_address];
  assign lookup_data = entries[lookup_address];

endmodule
