`timescale 1ns/1ps

module rcc_top_tb;
  import rcc_top_feed_pkg::*;

  real    period_ns = 1.176;
  string  test = "workload";
  longint cycle = 0;
  int     errors = 0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_n_next = 1'b0;
  logic         host_cfg_valid = 1'b0;
  logic         host_cfg_last = 1'b0;
  logic [63:0]  host_cfg_data = '0;
  logic         host_cfg_ready;
  logic         host_evt_valid;
  logic         host_evt_ready = 1'b1;
  logic [127:0] host_evt_data;
  logic [15:0]  scan_out;

  rcc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .host_cfg_valid (host_cfg_valid),
    .host_cfg_ready (host_cfg_ready),
    .host_cfg_last  (host_cfg_last),
    .host_cfg_data  (host_cfg_data),
    .host_evt_valid (host_evt_valid),
    .host_evt_ready (host_evt_ready),
    .host_evt_data  (host_evt_data),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void check_fail(string text);
    errors++;
    if (errors <= 30)
      $display("check failed at cycle %0d: %s", cycle, text);
  endfunction

  // watchdog
  always @(posedge clk)
    if (cycle > 200000) begin
      $display("watchdog expired");
      $display("BENCH FAIL");
      $finish;
    end

  // configuration driver
  logic [64:0] cfg_fifo [$];
  bit          cfg_taken = 0;

  always @(posedge clk)
    if (host_cfg_valid && host_cfg_ready)
      cfg_taken = 1;

  always @(negedge clk) begin
    logic [64:0] word;
    rst_n = rst_n_next;
    if (cfg_taken)
      host_cfg_valid = 1'b0;
    cfg_taken = 0;
    if (!host_cfg_valid && rst_n && cfg_fifo.size() != 0) begin
      word = cfg_fifo.pop_front();
      host_cfg_valid = 1'b1;
      host_cfg_last = word[64];
      host_cfg_data = word[63:0];
    end
  end

  // records
  typedef struct {
    logic [3:0]  kind;
    logic [1:0]  tile;
    logic [1:0]  source;
    logic [15:0] addr;
    logic [63:0] data;
  } response_t;

  response_t   responses [$];
  logic [127:0] violations [$];

  always @(posedge clk)
    if (host_evt_valid && host_evt_ready) begin
      response_t r;
      r.kind = host_evt_data[127:124];
      r.tile = host_evt_data[123:122];
      r.source = host_evt_data[121:120];
      r.addr = host_evt_data[119:104];
      r.data = host_evt_data[63:0];
      if (r.kind == 4'd1)
        violations.push_back(host_evt_data);
      else if (r.kind == 4'd2 || r.kind == 4'd3)
        responses.push_back(r);
      else
        check_fail($sformatf("record of kind %0d", r.kind));
    end

  task automatic cfg_write(input int target, input logic [15:0] addr, input logic [63:0] data);
    cfg_fifo.push_back({1'b0, 4'd1, 3'(target), 41'd0, addr});
    cfg_fifo.push_back({1'b1, data});
  endtask

  task automatic cfg_read(input int target, input logic [15:0] addr, output response_t r);
    longint start = cycle;
    logic [1:0] source = target < 4 ? 2'd0 : (target == 4 ? 2'd1 : 2'd2);
    cfg_fifo.push_back({1'b1, 4'd2, 3'(target), 41'd0, addr});
    forever begin
      @(negedge clk);
      foreach (responses[i])
        if (responses[i].source == source && responses[i].addr == addr &&
            (target >= 4 || responses[i].tile == 2'(target))) begin
          r = responses[i];
          responses.delete(i);
          return;
        end
      if (cycle - start > 3000) begin
        check_fail($sformatf("no answer to read of target %0d address %h", target, addr));
        r.kind = 4'd0;
        return;
      end
    end
  endtask

  task automatic expect_read(input int target, input logic [15:0] addr, input logic [63:0] value);
    response_t r;
    cfg_read(target, addr, r);
    if (r.kind != 4'd2 || r.data != value)
      check_fail($sformatf("read of target %0d address %h gave kind %0d data %h, expected %h",
                           target, addr, r.kind, r.data, value));
  endtask

  // packet feed
  bit [3:0]     traffic_tiles = '0;
  longint       headers_fed [8];
  longint       first_sop [8];
  longint       last_sop [8];
  logic [23:0]  psn [8];

  function automatic logic [255:0] request_word(int tile, int direction, logic [23:0] number);
    logic [255:0] word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    word[255-8*1 -: 8] = 8'h02;
    word[255-8*8 -: 8] = 8'h04;
    word[255-8*12 -: 8] = 8'h00;
    word[255-8*13 -: 24] = {16'h3C00 + 16'(tile * 257 + direction * 4096), 8'(2 * tile + 1)};
    word[255-8*17 -: 24] = number;
    return word;
  endfunction

  always @(negedge clk) begin
    for (int ch = 0; ch < 8; ch++) begin
      feed_valid[ch] = 1'b0;
      feed_sop[ch] = 1'b0;
      feed_eop[ch] = 1'b0;
      if (traffic_tiles[ch / 2]) begin
        feed_valid[ch] = 1'b1;
        if (cycle[0]) begin
          feed_eop[ch] = 1'b1;
          feed_data[ch] = {8{$urandom}};
        end else begin
          feed_sop[ch] = 1'b1;
          feed_data[ch] = request_word(ch / 2, ch % 2, psn[ch]);
          psn[ch] = psn[ch] + 24'd1;
          if (headers_fed[ch] == 0)
            first_sop[ch] = cycle;
          last_sop[ch] = cycle;
          headers_fed[ch]++;
        end
      end
    end
  end

  // tile setup: one tracked context per direction
  task automatic configure_tile(int tile);
    response_t r;
    cfg_write(tile, 16'h0001, {32'd0, 16'h3C00 + 16'(tile * 257 + 4096), 16'h3C00 + 16'(tile * 257)});
    cfg_write(tile, 16'h0100 + 16'(2 * tile + 1), 64'h100 | 64'(2 * tile + 1));
    cfg_write(tile, 16'h0200 + 16'(2 * tile + 1), 64'h100 | 64'(2 * tile + 3));
    do cfg_read(tile, 16'h0003, r); while (r.kind == 4'd2 && r.data[0]);
    for (int direction = 0; direction < 2; direction++) begin
      int context_index = (2 * tile + 1 + 2 * direction) ^ 1;
      cfg_write(tile, 16'h9000 | 16'(context_index), 64'd0);
      cfg_write(tile, 16'hA000 | 16'(context_index), 64'd0);
      cfg_write(tile, 16'h8000 | 16'(context_index),
                (64'd1 << 63) | (64'd7 << 55) | (64'(psn[2 * tile + direction]) << 24) | 64'(psn[2 * tile + direction]));
    end
  endtask

  task automatic bring_up();
    rst_n_next = 1'b0;
    repeat (10) @(negedge clk);
    rst_n_next = 1'b1;
    cfg_write(4, 16'h0002, 64'd1);
    for (int tile = 0; tile < 4; tile++)
      configure_tile(tile);
    expect_read(4, 16'h0005, 64'd0);
  endtask

  task automatic check_headers(input bit report_rate);
    real lowest = 1.0e9;
    response_t r;
    for (int ch = 0; ch < 8; ch++) begin
      cfg_read(ch / 2, 16'h001A + 16'(ch % 2), r);
      if (r.data != 64'(headers_fed[ch]))
        check_fail($sformatf("channel %0d hdr_checked %0d, %0d fed", ch, r.data, headers_fed[ch]));
      if (headers_fed[ch] != 0) begin
        real rate = real'(r.data) * 1000.0 / (real'(last_sop[ch] - first_sop[ch] + 2) * period_ns);
        if (rate < lowest)
          lowest = rate;
      end
    end
    if (report_rate)
      $display("FIGURE header_rate_mps %0.1f", lowest);
  endtask

  task automatic run_traffic(input bit [3:0] tiles, input int cycles);
    traffic_tiles = tiles;
    repeat (cycles) @(negedge clk);
    traffic_tiles = '0;
    repeat (60) @(negedge clk);
  endtask

  initial begin
    response_t r;
    void'($value$plusargs("test=%s", test));
    for (int ch = 0; ch < 8; ch++) begin
      psn[ch] = 24'hFFFF00 + 24'(ch * 16);
      headers_fed[ch] = 0;
    end
    bring_up();

    case (test)
      "workload": begin
        run_traffic(4'hF, 2000);
        check_headers(1);
      end

      "bad_packet": begin
        cfg_fifo.push_back({1'b0, 4'd2, 3'd4, 41'd0, 16'h0002});
        cfg_fifo.push_back({1'b1, 64'd0});
        cfg_fifo.push_back({1'b1, 4'd1, 3'd4, 41'd0, 16'h0002});
        cfg_fifo.push_back({1'b0, 4'd1, 3'd4, 41'd0, 16'h0002});
        cfg_fifo.push_back({1'b0, 64'd55});
        cfg_fifo.push_back({1'b1, 64'd77});
        cfg_fifo.push_back({1'b1, 4'd0, 3'd4, 41'd0, 16'h0002});
        expect_read(4, 16'h0002, 64'd1);
        expect_read(4, 16'h0004, 64'd4);
        cfg_read(1, 16'h0004, r);
        if (r.kind != 4'd3)
          check_fail("tile read of an unused address gave no error record");
      end

      "top_reset": begin
        traffic_tiles = 4'hF;
        repeat (200) @(negedge clk);
        rst_n_next = 1'b0;
        repeat (4) @(negedge clk);
        traffic_tiles = '0;
        repeat (12) @(negedge clk);
        if (host_cfg_ready || host_evt_valid)
          check_fail("port active in reset");
        cfg_fifo.push_back({1'b1, 4'd2, 3'd4, 41'd0, 16'h0002});
        rst_n_next = 1'b1;
        expect_read(4, 16'h0002, 64'd3482);
      end

      default:
        check_fail({"unknown test ", test});
    endcase

    repeat (100) @(negedge clk);
    if (violations.size() != 0)
      check_fail($sformatf("%0d unexpected violation records", violations.size()));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
