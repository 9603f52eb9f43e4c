module rcc_evt_merge #(
  parameter int SOURCES = 5
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [SOURCES-1:0]        source_valid,
  output logic [SOURCES-1:0]        source_ready,
  input  logic [SOURCES-1:0][127:0] source_data,

  output logic                      host_evt_valid,
  input  logic                      host_evt_ready,
  output logic [127:0]              host_evt_data
);

  localparam int INDEX_BITS = $clog2(SOURCES);

  logic [SOURCES-1:0]        head_valid;
  logic [SOURCES-1:0][127:0] head_data;
  logic [SOURCES-1:0]        head_pop;
  logic [SOURCES-1:0]        skid_ready;
  logic                      out_valid;

  // each registered ready or valid output is taken low by the reset too, since it still holds its last
  // value in the first reset cycle
  assign source_ready = skid_ready & {SOURCES{rst_n}};
  assign host_evt_valid = out_valid & rst_n;

  // receive skid buffers
  for (genvar source = 0; source < SOURCES; source++) begin : gen_skid
    logic         spare_valid;
    logic [127:0] spare_data;
    logic         push;
    logic         head_valid_next;
    logic         spare_valid_next;

    assign push = source_valid[source] & source_ready[source];

    always_comb begin
      head_valid_next = head_valid[source];
      spare_valid_next = spare_valid;
      if (head_pop[source]) begin
        head_valid_next = spare_valid | push;
        spare_valid_next = spare_valid & push;
      end else if (push) begin
        head_valid_next = 1'b1;
        spare_valid_next = head_valid[source];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[source] <= 1'b0;
        spare_valid <= 1'b0;
        skid_ready[source] <= 1'b0;
      end else begin
        head_valid[source] <= head_valid_next;
        spare_valid <= spare_valid_next;
        skid_ready[source] <= !(head_valid_next & spare_valid_next);
      end
    end

    // only the kind field is reset, so that a kind bit that a source holds constant (bit 125 of the
    // decoder's records) is a register in the netlist as in the RTL rather than a constant of synthesis
    always_ff @(posedge clk) begin
      if (head_pop[source]) begin
        if (spare_valid) begin
          head_data[source] <= spare_data;
        end else begin
          head_data[source] <= source_data[source];
        end
      end else if (push && !head_valid[source]) begin
        head_data[source] <= source_data[source];
      end
      if (push && (head_pop[source] ? spare_valid : head_valid[source])) begin
        spare_data <= source_data[source];
      end
      if (!rst_n) begin
        head_data[source][127:124] <= 4'd0;
        spare_data[127:124] <= 4'd0;
      end
    end
  end

  // round-robin grant
  logic [INDEX_BITS-1:0] last_grant;
  logic [INDEX_BITS-1:0] grant;
  logic                  grant_found;
  logic                  advance;

  always_comb begin
    grant = last_grant;
    grant_found = 1'b0;
    for (int offset = SOURCES; offset >= 1; offset--) begin
      int candidate;
      candidate = int'(last_grant) + offset;
      if (candidate >= SOURCES) begin
        candidate = candidate - SOURCES;
      end
      if (head_valid[candidate]) begin
        grant = INDEX_BITS'(candidate);
        grant_found = 1'b1;
      end
    end
  end

  // host_evt_ready drives the output stage directly, as the port budget allows
  assign advance = !host_evt_valid | host_evt_ready;

  always_comb begin
    head_pop = '0;
    if (advance && grant_found) begin
      head_pop[grant] = 1'b1;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      last_grant <= INDEX_BITS'(SOURCES - 1);
    end else if (advance) begin
      out_valid <= grant_found;
      if (grant_found) begin
        last_grant <= grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && grant_found) begin
      host_evt_data <= head_data[grant];
    end
  end

endmodule
