`timescale 1ns/1ps

module rcc_top_tb;
  import phy_feed_pkg::*;
  import rcc_ref_pkg::*;

  real period_ns = 1.176;
  string test = "workload";
  longint cycle = 0;
  int errors = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_n_next = 1'b0;
  logic host_cfg_valid = 1'b0;
  logic host_cfg_last = 1'b0;
  logic [63:0] host_cfg_data = '0;
  logic host_cfg_ready;
  logic host_evt_valid;
  logic host_evt_ready = 1'b1;
  logic [127:0] host_evt_data;
  logic [15:0] scan_out;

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

  localparam logic [31:0] TOP_ID = 32'h0100_0004;
  localparam int TOP = 4;
  localparam int PHY = 5;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void check_fail(string text);
    errors++;
    if (errors <= 40)
      $display("check failed at cycle %0d: %s", cycle, text);
  endfunction

  // watchdog
  always @(posedge clk)
    if (cycle > 120000) begin
      $display("watchdog expired");
      $display("BENCH FAIL");
      $finish;
    end

  // reset and configuration driver; a reset empties the host's queue
  logic [64:0] cfg_fifo [$];
  bit cfg_taken = 0;
  int resets = 0;

  always @(posedge clk)
    if (rst_n && host_cfg_valid && host_cfg_ready)
      cfg_taken = 1;

  always @(negedge clk) begin
    logic [64:0] word;
    if (rst_n && !rst_n_next) begin
      resets++;
      cfg_fifo.delete();
      host_cfg_valid = 1'b0;
    end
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

  // host_evt_ready: 0 high, 1 toggling, 2 random, 3 low
  int ready_mode = 0;

  always @(negedge clk)
    case (ready_mode)
      1: host_evt_ready = !host_evt_ready;
      2: host_evt_ready = $urandom % 2;
      3: host_evt_ready = 1'b0;
      default: host_evt_ready = 1'b1;
    endcase

  // records
  typedef struct {
    logic [3:0] kind;
    logic [1:0] tile;
    logic [1:0] source;
    logic [15:0] addr;
    logic [63:0] data;
  } response_t;

  response_t responses [$];
  logic [127:32] expected [8][$];
  logic [127:32] stale [8][$];

  // tiles whose channels carry streams of the reference model
  tile_model model [4];
  connections conn [4];
  bit checked [4];
  logic [127:0] timeouts_seen [4][$];

  function automatic void model_violation(int tile, logic [127:0] d);
    bit dir;
    record_t r;
    dir = d[120];
    if (d[119:116] == 4'(TIMEOUT)) begin
      timeouts_seen[tile].push_back(d);
      return;
    end
    if (model[tile].expected[dir].size() == 0) begin
      check_fail($sformatf("unexpected record %h, none expected from tile %0d", d, tile));
      return;
    end
    r = model[tile].expected[dir].pop_front();
    if (d[119:116] != r.cls[3:0] || d[115:107] != 9'(r.index) || d[106:83] != r.psn || d[82:59] != r.npsn ||
        d[58:51] != r.opcode || d[50:43] != r.syndrome || d[42:32] != 0)
      check_fail($sformatf("record %h of tile %0d, expected class %0d context %0d psn %h npsn %h", d, tile, r.cls, r.index,
                           r.psn, r.npsn));
  endfunction

  function automatic void violation(logic [127:0] d);
    int ch;
    ch = 2 * int'(d[123:122]) + int'(d[120]);
    if (d[121])
      check_fail($sformatf("record with the lost flag %h", d));
    if (checked[d[123:122]]) begin
      model_violation(int'(d[123:122]), d);
      return;
    end
    if (stale[ch].size() != 0 && d[127:32] == stale[ch][0]) begin
      void'(stale[ch].pop_front());
      return;
    end
    stale[ch].delete();
    if (expected[ch].size() != 0 && d[127:32] == expected[ch][0])
      void'(expected[ch].pop_front());
    else
      check_fail($sformatf("unexpected record %h, %0d expected on channel %0d", d, expected[ch].size(), ch));
  endfunction

  // outputs are judged only once a reset has acted, and not while rst_n is low
  bit watching = 0;

  always @(posedge clk) begin
    if (!rst_n)
      watching <= 1;
    if (watching && rst_n && host_evt_valid && host_evt_ready) begin
      response_t r;
      r.kind = host_evt_data[127:124];
      r.tile = host_evt_data[123:122];
      r.source = host_evt_data[121:120];
      r.addr = host_evt_data[119:104];
      r.data = host_evt_data[63:0];
      if (r.kind == 4'd1)
        violation(host_evt_data);
      else if (r.kind == 4'd2 || r.kind == 4'd3) begin
        if (host_evt_data[103:64] != 0 || (r.kind == 4'd3 && r.data != 0) || (r.source != 0 && r.tile != 0))
          check_fail($sformatf("response fields %h", host_evt_data));
        responses.push_back(r);
      end else
        check_fail($sformatf("record of kind %0d", r.kind));
    end
  end

  // host packets
  task automatic cfg_write(input int target, input logic [15:0] addr, input logic [63:0] data);
    cfg_fifo.push_back({1'b0, 4'd1, 3'(target), 41'd0, addr});
    cfg_fifo.push_back({1'b1, data});
  endtask

  // a read waits for its own answer; a reset abandons it with kind 0
  task automatic cfg_read(input int target, input logic [15:0] addr, output response_t r);
    cfg_fifo.push_back({1'b1, 4'd2, 3'(target), 41'd0, addr});
    await_answer(target, addr, r);
  endtask

  task automatic await_answer(input int target, input logic [15:0] addr, output response_t r);
    longint start;
    int epoch;
    logic [1:0] source;
    start = cycle;
    epoch = resets;
    source = target < 4 ? 2'd0 : (target == TOP ? 2'd1 : 2'd2);
    forever begin
      @(negedge clk);
      foreach (responses[i])
        if (responses[i].source == source && responses[i].addr == addr &&
            (target >= 4 || responses[i].tile == 2'(target))) begin
          r = responses[i];
          responses.delete(i);
          return;
        end
      if (resets != epoch) begin
        r.kind = 4'd0;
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
    int epoch;
    epoch = resets;
    cfg_read(target, addr, r);
    if (resets != epoch)
      return;
    if (r.kind != 4'd2 || r.data != value)
      check_fail($sformatf("read of target %0d address %h gave kind %0d data %h, expected %h",
                           target, addr, r.kind, r.data, value));
  endtask

  task automatic expect_error(input int target, input logic [15:0] addr);
    response_t r;
    cfg_read(target, addr, r);
    if (r.kind != 4'd3)
      check_fail($sformatf("read of target %0d address %h gave kind %0d, expected an error", target, addr, r.kind));
  endtask

  task automatic idle(input int n);
    repeat (n) @(negedge clk);
  endtask

  // wait until the host queue is empty and the last word taken
  task automatic cfg_drain();
    while (cfg_fifo.size() != 0 || host_cfg_valid) @(negedge clk);
  endtask

  // packet feed; mode 0 off, 1 two-word packets back to back, 2 one-word packets with idle gaps
  int feed_mode [8];
  int gap_pct [8];
  int feed_hold [8];
  int gaps_due [8];
  bit feed_open [8];
  logic [23:0] psn [8];
  longint headers_fed [8];
  longint gaps_fed [8];
  longint first_sop [8];
  longint last_sop [8];

  function automatic logic [15:0] qpn_base(int tile, int direction);
    return 16'h3C00 + 16'(tile * 257 + direction * 4096);
  endfunction

  function automatic int context_of(int ch);
    return 2 * (ch / 2) + 2 * (ch % 2);
  endfunction

  function automatic logic [255:0] request_word(int ch, logic [23:0] number);
    logic [255:0] word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    word[255-8*1 -: 8] = 8'h02;
    word[255-8*8 -: 8] = 8'h04;
    word[255-8*12 -: 8] = 8'h00;
    word[255-8*13 -: 24] = {qpn_base(ch / 2, ch % 2), 8'(ch / 2 * 2 + 1)};
    word[255-8*17 -: 24] = number;
    return word;
  endfunction

  always @(negedge clk) begin
    for (int ch = 0; ch < 8; ch++) begin
      if (checked[ch / 2]) continue;
      feed_valid[ch] = 1'b0;
      feed_sop[ch] = 1'b0;
      feed_eop[ch] = 1'b0;
      if (feed_hold[ch] > 0) begin
        feed_hold[ch]--;
        if (feed_open[ch]) begin
          feed_valid[ch] = 1'b1;
          feed_eop[ch] = 1'b1;
          feed_data[ch] = {8{$urandom}};
          feed_open[ch] = 0;
        end
      end else if (feed_mode[ch] != 0) begin
        logic [23:0] number;
        number = psn[ch];
        if (gaps_due[ch] > 0 || $urandom % 100 < gap_pct[ch]) begin
          if (gaps_due[ch] > 0) gaps_due[ch]--;
          number = psn[ch] + 24'd3;
          expected[ch].push_back({4'd1, 2'(ch / 2), 1'b0, 1'(ch % 2), 4'd1, 9'(context_of(ch)), number, psn[ch],
                                  8'h04, 8'h00, 11'd0});
          gaps_fed[ch]++;
        end
        psn[ch] = number + 24'd1;
        feed_valid[ch] = 1'b1;
        feed_sop[ch] = 1'b1;
        feed_eop[ch] = feed_mode[ch] == 2;
        feed_open[ch] = feed_mode[ch] == 1;
        feed_data[ch] = request_word(ch, number);
        feed_hold[ch] = feed_mode[ch] == 1 ? 1 : 1 + $urandom % 4;
        if (headers_fed[ch] == 0)
          first_sop[ch] = cycle;
        last_sop[ch] = cycle;
        headers_fed[ch]++;
      end
    end
  end

  task automatic feed_tile(int tile, int mode, int pct);
    for (int d = 0; d < 2; d++) begin
      feed_mode[2 * tile + d] = mode;
      gap_pct[2 * tile + d] = pct;
    end
  endtask

  // records of a tile that is reset may stop at any point
  function automatic void forget_tile(int tile);
    for (int d = 0; d < 2; d++) begin
      int ch;
      ch = 2 * tile + d;
      foreach (expected[ch][i]) stale[ch].push_back(expected[ch][i]);
      expected[ch].delete();
    end
  endfunction

  // tile setup: one tracked context per direction, written after the clear
  task automatic wait_clear(int tile);
    response_t r;
    int polls;
    polls = 0;
    do begin
      cfg_read(tile, 16'h0003, r);
      polls++;
    end while (r.kind == 4'd2 && r.data[0] && polls < 100);
    if (r.kind != 4'd2 || r.data[0])
      check_fail($sformatf("tile %0d still clearing", tile));
  endtask

  task automatic configure_tile(int tile);
    cfg_write(tile, 16'h0001, {32'd0, qpn_base(tile, 1), qpn_base(tile, 0)});
    cfg_write(tile, 16'h0100 + 16'(2 * tile + 1), 64'h100 | 64'(2 * tile + 1));
    cfg_write(tile, 16'h0200 + 16'(2 * tile + 1), 64'h100 | 64'(2 * tile + 3));
    wait_clear(tile);
    for (int d = 0; d < 2; d++) begin
      int ch;
      logic [63:0] lane;
      ch = 2 * tile + d;
      lane = (64'd1 << 63) | (64'd7 << 55) | (64'(psn[ch]) << 24) | 64'(psn[ch]);
      cfg_write(tile, 16'h9000 | 16'(context_of(ch)), 64'd0);
      cfg_write(tile, 16'hA000 | 16'(context_of(ch)), 64'd0);
      cfg_write(tile, 16'h8000 | 16'(context_of(ch)), lane);
      expect_read(tile, 16'h8000 | 16'(context_of(ch)), lane);
      headers_fed[ch] = 0;
      gaps_fed[ch] = 0;
    end
  endtask

  task automatic top_reset(int cycles);
    rst_n_next = 1'b0;
    idle(cycles);
    rst_n_next = 1'b1;
  endtask

  task automatic bring_up();
    top_reset(10);
    for (int tile = 0; tile < 4; tile++)
      configure_tile(tile);
    expect_read(TOP, 16'h0005, 64'd0);
  endtask

  // hdr_checked against the headers fed, and the rate of the slowest channel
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
    for (int tile = 0; tile < 4; tile++) begin
      expect_read(tile, 16'h0010, 64'(gaps_fed[2 * tile] + gaps_fed[2 * tile + 1]));
      expect_read(tile, 16'h001C, 64'd0);
      expect_read(tile, 16'h001D, 64'd0);
      expect_read(tile, 16'h001F, 64'd0);
      expect_read(tile, 16'h0021, 64'd0);
    end
    if (report_rate)
      $display("FIGURE header_rate_mps %0.1f", lowest);
  endtask

  task automatic stop_traffic();
    for (int tile = 0; tile < 4; tile++)
      feed_tile(tile, 0, 0);
    idle(80);
  endtask

  task automatic check_top_counters(int bad, int discarded, int errors_made);
    expect_read(TOP, 16'h0004, 64'(bad));
    expect_read(TOP, 16'h0005, 64'(discarded));
    expect_read(TOP, 16'h0006, 64'(errors_made));
  endtask

  // tests
  task automatic run_workload();
    bring_up();
    for (int tile = 0; tile < 4; tile++)
      feed_tile(tile, 1, 0);
    idle(3000);
    stop_traffic();
    check_headers(1);
  endtask

  task automatic run_single_word_gaps();
    bring_up();
    for (int tile = 0; tile < 4; tile++)
      feed_tile(tile, 2, 0);
    idle(2500);
    stop_traffic();
    check_headers(0);
  endtask

  task automatic run_bad_packets();
    response_t r;
    bring_up();
    cfg_write(TOP, 16'h0002, 64'd77);
    cfg_fifo.push_back({1'b0, 4'd2, 3'd4, 41'd0, 16'h0002});
    cfg_fifo.push_back({1'b1, 64'd0});
    cfg_fifo.push_back({1'b1, 4'd1, 3'd4, 41'd0, 16'h0002});
    cfg_fifo.push_back({1'b0, 4'd1, 3'd4, 41'd0, 16'h0002});
    cfg_fifo.push_back({1'b0, 64'd55});
    cfg_fifo.push_back({1'b1, 64'd66});
    cfg_fifo.push_back({1'b1, 4'd0, 3'd4, 41'd0, 16'h0002});
    cfg_fifo.push_back({1'b1, 4'd3, 3'd4, 41'd0, 16'h0002});
    cfg_fifo.push_back({1'b1, 4'd2, 3'd6, 41'd0, 16'h0002});
    cfg_fifo.push_back({1'b0, 4'd1, 3'd7, 41'd0, 16'h0002});
    cfg_fifo.push_back({1'b1, 64'd88});
    expect_read(TOP, 16'h0002, 64'd77);
    expect_read(TOP, 16'h0004, 64'd7);

    // bad top and PHY addresses, and a tile's own error answer
    cfg_write(TOP, 16'h0007, 64'd1);
    cfg_write(TOP, 16'h0000, 64'd0);
    cfg_write(PHY, 16'h0105, 64'd9);
    expect_error(TOP, 16'h0007);
    expect_error(TOP, 16'h0010);
    expect_error(TOP, 16'hFFFF);
    expect_error(PHY, 16'h0100);
    expect_error(PHY, 16'h8005);
    expect_read(TOP, 16'h0000, 64'(TOP_ID));
    expect_read(PHY, 16'h0005, 64'd0);
    cfg_read(1, 16'h0004, r);
    if (r.kind != 4'd3 || r.source != 2'd0 || r.tile != 2'd1)
      check_fail("tile read of an unused address gave no error record from the tile");
    expect_read(TOP, 16'h0006, 64'd5);
    cfg_read(TOP, 16'h0005, r);
    $display("DISCARDED after writes to unused top and PHY addresses: %0d", r.data);

    // counters clear on a write
    cfg_write(TOP, 16'h0004, 64'd0);
    cfg_write(TOP, 16'h0006, 64'd0);
    check_top_counters(0, int'(r.data), 0);
  endtask

  // a bad packet behind a read of BAD_PACKET that waits in the decoder for host_evt_ready
  task automatic run_bad_packet_behind_read();
    response_t r;
    bring_up();
    cfg_write(TOP, 16'h0004, 64'd0);
    cfg_drain();
    ready_mode = 3;
    idle(2);
    repeat (4)
      cfg_fifo.push_back({1'b1, 4'd2, 3'(TOP), 41'd0, 16'h0000});
    cfg_fifo.push_back({1'b1, 4'd2, 3'(TOP), 41'd0, 16'h0004});
    cfg_fifo.push_back({1'b0, 4'd2, 3'd0, 41'd0, 16'h0001});
    cfg_fifo.push_back({1'b1, 64'd0});
    idle(60);
    ready_mode = 0;
    for (int n = 0; n < 4; n++) begin
      await_answer(TOP, 16'h0000, r);
      if (r.kind != 4'd2 || r.data != 64'(TOP_ID))
        check_fail($sformatf("read %0d of ID gave kind %0d data %h", n, r.kind, r.data));
    end
    await_answer(TOP, 16'h0004, r);
    if (r.kind != 4'd2 || r.data != 64'd0)
      check_fail($sformatf("read of BAD_PACKET ahead of a bad packet gave kind %0d data %h, expected 0", r.kind, r.data));
    check_top_counters(1, 0, 0);
    no_stray_answers("bad packet behind a read");
  endtask

  task automatic run_reset_mid_traffic();
    response_t r;
    bring_up();
    for (int tile = 0; tile < 4; tile++)
      feed_tile(tile, 1, 5);
    cfg_write(TOP, 16'h0002, 64'd100);
    cfg_write(PHY, 16'h0021, 64'h1234);
    idle(300);

    // reset with reads and traffic in flight
    fork
      begin
        int epoch;
        epoch = resets;
        for (int n = 0; n < 40 && resets == epoch; n++)
          cfg_read(n % 2 ? 0 : TOP, n % 2 ? 16'h001A : 16'h0003, r);
      end
      begin
        idle(60);
        rst_n_next = 1'b0;
        idle(2);
        stop_traffic();
        for (int tile = 0; tile < 4; tile++)
          forget_tile(tile);
      end
    join
    for (int n = 0; n < 6; n++) begin
      if (host_cfg_ready || host_evt_valid)
        check_fail("host port active in reset");
      idle(1);
    end
    responses.delete();

    // accesses waiting from the first cycle after the reset ends
    cfg_write(0, 16'h0140, 64'h1AA);
    fork
      begin
        expect_read(TOP, 16'h0002, 64'd3482);
        expect_read(TOP, 16'h0001, 64'd0);
        expect_read(PHY, 16'h0021, 64'd0);
        expect_read(0, 16'h0140, 64'h1AA);
      end
      begin
        @(negedge clk);
        rst_n_next = 1'b1;
      end
    join
    for (int tile = 0; tile < 4; tile++)
      configure_tile(tile);
    check_top_counters(0, 0, 0);
    for (int tile = 0; tile < 4; tile++)
      feed_tile(tile, 1, 5);
    idle(600);
    stop_traffic();
    check_headers(0);
  endtask

  task automatic run_first_cycle_after_reset();
    logic [63:0] lane;
    bring_up();
    lane = 64'h1234_5600_0000_0000;

    // top reset: the decoder completes context accesses until it has seen the clear end
    rst_n_next = 1'b0;
    idle(8);
    cfg_write(0, 16'h9028, lane);
    cfg_write(0, 16'h0150, 64'h1AA);
    fork
      begin
        expect_read(TOP, 16'h0002, 64'd3482);
        expect_error(1, 16'h8004);
      end
      begin
        @(negedge clk);
        rst_n_next = 1'b1;
      end
    join
    wait_clear(0);
    wait_clear(1);
    expect_read(0, 16'h0150, 64'h1AA);
    expect_read(0, 16'h9028, 64'd0);
    check_top_counters(0, 1, 1);

    // soft reset of tile 1, then accesses right behind the release
    cfg_write(TOP, 16'h0001, 64'h2);
    idle(20);
    cfg_write(TOP, 16'h0001, 64'h0);
    cfg_write(1, 16'h9011, lane);
    cfg_write(1, 16'h0233, 64'h1BB);
    expect_error(1, 16'h8011);
    wait_clear(1);
    expect_read(1, 16'h0233, 64'h1BB);
    expect_read(1, 16'h9011, 64'd0);
    check_top_counters(0, 2, 2);

    // the shortest soft reset, set and cleared by packets back to back, with a context write right behind
    cfg_write(TOP, 16'h0001, 64'h8);
    cfg_write(TOP, 16'h0001, 64'h0);
    cfg_write(3, 16'h9012, lane);
    wait_clear(3);
    expect_read(3, 16'h9012, 64'd0);
    check_top_counters(0, 3, 2);

    // both tiles check normally afterwards
    for (int tile = 0; tile < 4; tile++)
      configure_tile(tile);
    for (int tile = 0; tile < 4; tile++)
      feed_tile(tile, 1, 5);
    idle(500);
    stop_traffic();
    check_headers(0);
  endtask

  // host port levels at each clock edge, by the cycle they close
  typedef struct {
    bit rst_n;
    bit cfg_ready;
    bit evt_valid;
    bit evt_ready;
  } host_sample_t;
  host_sample_t host_samples [longint];
  bit sampling = 0;

  always @(posedge clk)
    if (sampling) host_samples[cycle] = '{rst_n, host_cfg_ready, host_evt_valid, host_evt_ready};

  // rst_n low in cycles X to Y - 1 puts the top in reset in cycles X + 3 to Y + 2
  task automatic run_reset_port_cycle();
    int lengths [2] = '{4, 7};
    bring_up();
    sampling = 1;
    foreach (lengths[i]) begin
      string what;
      longint mark;
      longint fall;
      longint rise;
      what = $sformatf("%0d-cycle top reset", lengths[i]);

      // one top read answer held at host_evt_valid and one in the merger, with the decoder free again
      ready_mode = 3;
      idle(2);
      cfg_fifo.push_back({1'b1, 4'd2, 3'(TOP), 41'd0, 16'h0000});
      cfg_fifo.push_back({1'b1, 4'd2, 3'(TOP), 41'd0, 16'h0002});
      cfg_drain();
      idle(20);

      // both set at a rising edge, so that the falling-edge drivers take them in the next cycle without a race
      @(posedge clk);
      mark = cycle;
      rst_n_next = 1'b0;
      repeat (3) @(posedge clk);
      ready_mode = 0;
      repeat (lengths[i] - 3) @(posedge clk);
      rst_n_next = 1'b1;
      idle(lengths[i] + 10);

      fall = -1;
      rise = -1;
      for (longint c = mark; c < mark + 40; c++)
        if (host_samples.exists(c)) begin
          if (fall < 0 && !host_samples[c].rst_n) fall = c;
          if (fall >= 0 && rise < 0 && host_samples[c].rst_n) rise = c;
        end
      if (fall < 0 || rise < 0 || rise - fall != longint'(lengths[i])) begin
        check_fail($sformatf("%s: rst_n seen low from cycle %0d to %0d", what, fall, rise));
      end else begin
        if (!host_samples[fall + 2].evt_valid || host_samples[fall + 2].evt_ready)
          check_fail($sformatf("%s: no answer waiting at host_evt_valid in cycle X + 2", what));
        if (!host_samples[fall + 2].cfg_ready)
          check_fail($sformatf("%s: host_cfg_ready low in cycle X + 2", what));
        if (!host_samples[fall + 3].evt_ready)
          check_fail($sformatf("%s: host_evt_ready low in cycle X + 3", what));
        for (longint c = fall + 3; c <= rise + 2; c++) begin
          if (!host_samples.exists(c)) begin
            check_fail($sformatf("%s: no host port sample for cycle X + %0d", what, c - fall));
            continue;
          end
          if (host_samples[c].cfg_ready)
            check_fail($sformatf("%s: host_cfg_ready high in cycle X + %0d, in reset", what, c - fall));
          if (host_samples[c].evt_valid)
            check_fail($sformatf("%s: host_evt_valid high in cycle X + %0d, in reset", what, c - fall));
          if (host_samples[c].evt_valid && host_samples[c].evt_ready)
            check_fail($sformatf("%s: record transferred in cycle X + %0d, in reset", what, c - fall));
        end
      end

      // the held answers are lost, and the top and every tile work again
      no_stray_answers(what);
      expect_read(TOP, 16'h0000, 64'(TOP_ID));
      expect_read(TOP, 16'h0002, 64'd3482);
      for (int tile = 0; tile < 4; tile++)
        configure_tile(tile);
      no_stray_answers(what);
    end
    sampling = 0;
    for (int tile = 0; tile < 4; tile++)
      feed_tile(tile, 1, 5);
    idle(400);
    stop_traffic();
    check_headers(0);
    check_top_counters(0, 0, 0);
  endtask

  task automatic run_soft_reset();
    response_t r;
    longint released;
    bring_up();
    for (int tile = 0; tile < 4; tile++)
      feed_tile(tile, 1, 5);
    idle(400);

    // tile 2 into reset in mid-traffic
    cfg_write(TOP, 16'h0001, 64'h4);
    feed_tile(2, 0, 0);
    forget_tile(2);
    cfg_write(2, 16'h0150, 64'h1CC);
    expect_error(2, 16'h0000);
    expect_read(TOP, 16'h0001, 64'h4);
    expect_read(0, 16'h0001, {32'd0, qpn_base(0, 1), qpn_base(0, 0)});
    idle(200);

    // release; a context write taken 20 cycles later finds the tile clearing and is discarded by the
    // decoder, while a map write and a status read in the same window are performed by the tile
    cfg_write(TOP, 16'h0001, 64'h0);
    cfg_drain();
    released = cycle;
    idle(17);
    cfg_write(2, 16'h8004, 64'hFFFF_FFFF_FFFF_FFFF);
    cfg_drain();
    if (cycle - released != 20) check_fail($sformatf("context write taken %0d cycles after the release", cycle - released));
    cfg_write(2, 16'h0151, 64'h1DD);
    expect_read(2, 16'h0003, 64'h1);
    expect_read(TOP, 16'h0005, 64'd2);
    expect_error(2, 16'hA004);
    wait_clear(2);
    expect_read(2, 16'h0151, 64'h1DD);
    expect_read(2, 16'h0150, 64'h0);
    expect_read(2, 16'h8004, 64'h0);
    expect_read(2, 16'h001A, 64'h0);
    check_top_counters(0, 2, 2);

    // tile 2 back in service while the others run on
    configure_tile(2);
    feed_tile(2, 1, 5);
    idle(600);
    stop_traffic();
    check_headers(0);
  endtask

  // soft reset as the decoder applies it, followed from the host packets in order. SOFT_RESET reads back as
  // written and an access to a tile whose bit is set is completed by the decoder. A tile whose reads are
  // unanswered when its bit is set is reset once their answers have left it, and never if the bit is
  // cleared first. An answer held in the merger counts as unanswered here, so a cancel is judged only where
  // the test keeps the answer inside the tile.
  logic [3:0] soft_bits = '0;
  int reads_open [4] = '{0, 0, 0, 0};
  bit reset_held [4] = '{0, 0, 0, 0};
  bit reset_done [4] = '{0, 0, 0, 0};
  int discarded_model = 0;
  int errors_model = 0;

  task automatic soft_reset_write(logic [3:0] bits);
    cfg_write(TOP, 16'h0001, 64'(bits));
    for (int tile = 0; tile < 4; tile++) begin
      if (bits[tile] && !soft_bits[tile]) begin
        if (reads_open[tile] > 0) reset_held[tile] = 1;
        else reset_done[tile] = 1;
      end
      if (!bits[tile] && soft_bits[tile]) reset_held[tile] = 0;
    end
    soft_bits = bits;
  endtask

  task automatic tile_write(int tile, logic [15:0] addr, logic [63:0] data);
    cfg_write(tile, addr, data);
    if (soft_bits[tile]) discarded_model++;
  endtask

  // a read put in the host stream; error is set when the decoder must answer it itself
  task automatic tile_read(input int tile, input logic [15:0] addr, output bit error);
    cfg_fifo.push_back({1'b1, 4'd2, 3'(tile), 41'd0, addr});
    error = soft_bits[tile];
    if (error) errors_model++;
    else reads_open[tile]++;
  endtask

  task automatic tile_answer(int tile, logic [15:0] addr, logic [63:0] value, bit error);
    response_t r;
    await_answer(tile, addr, r);
    if (r.kind != 4'd0 && (r.kind != (error ? 4'd3 : 4'd2) || r.data != (error ? 64'd0 : value)))
      check_fail($sformatf("read of tile %0d address %h gave kind %0d data %h, expected %s", tile, addr, r.kind, r.data,
                           error ? "an error from the decoder" : $sformatf("the tile's %h", value)));
    if (error) return;
    reads_open[tile]--;
    if (reads_open[tile] == 0 && reset_held[tile]) begin
      reset_held[tile] = 0;
      reset_done[tile] = 1;
    end
  endtask

  // every answer was asked for once
  task automatic no_stray_answers(string where);
    idle(40);
    foreach (responses[i])
      check_fail($sformatf("%s: answer kind %0d from source %0d tile %0d address %h data %h asked for by no read", where,
                           responses[i].kind, responses[i].source, responses[i].tile, responses[i].addr, responses[i].data));
    responses.delete();
  endtask

  // a released tile must have been reset: clearing at first, then its map and counters at reset values
  task automatic expect_was_reset(int tile);
    if (!reset_done[tile]) check_fail($sformatf("tile %0d released, but the model never saw its reset asserted", tile));
    expect_read(tile, 16'h0003, 64'h1);
    wait_clear(tile);
    expect_read(tile, 16'h0100 + 16'(2 * tile + 1), 64'h0);
    expect_read(tile, 16'h001A, 64'h0);
    expect_read(tile, 16'h9064, 64'h0);
    reset_done[tile] = 0;
  endtask

  task automatic run_soft_reset_read();
    bit error;
    bit refused;
    logic [63:0] pattern;
    logic [63:0] base;
    longint asked;
    bring_up();
    for (int tile = 0; tile < 4; tile++)
      feed_tile(tile, 1, 5);
    idle(300);

    // a register read of tile 1 with the write that sets its bit right behind it in the host stream. The
    // answer leaves the tile before or after the write is decoded and must arrive exactly once either way.
    feed_tile(1, 1, 0);
    idle(100);
    base = {32'd0, qpn_base(1, 1), qpn_base(1, 0)};
    tile_read(1, 16'h0001, error);
    soft_reset_write(4'b0010);
    forget_tile(1);
    tile_answer(1, 16'h0001, base, error);
    feed_tile(1, 0, 0);
    tile_write(1, 16'h0150, 64'h1CC);
    tile_read(1, 16'h0000, refused);
    tile_answer(1, 16'h0000, 64'd0, refused);
    if (!refused) check_fail("read of tile 1 in soft reset not answered by the decoder");
    expect_read(TOP, 16'h0001, 64'h2);
    soft_reset_write(4'b0000);
    expect_was_reset(1);
    no_stray_answers("read of tile 1 behind its soft reset");
    configure_tile(1);

    // a context read of tile 1 held in the tile by headers in every slot when its bit is set; the reset
    // waits for the answer while the decoder completes new accesses to the tile itself
    pattern = 64'h5A5A_0001_C3C3_0000;
    cfg_write(1, 16'h9064, pattern);
    expect_read(1, 16'h9064, pattern);
    feed_tile(1, 1, 0);
    idle(60);
    tile_read(1, 16'h9064, error);
    soft_reset_write(4'b0010);
    forget_tile(1);
    idle(150);
    foreach (responses[i])
      if (responses[i].tile == 2'd1 && responses[i].addr == 16'h9064)
        check_fail("context read of tile 1 answered under a full header load, so the soft reset met no read in flight");
    tile_write(1, 16'h0151, 64'h1DD);
    tile_read(1, 16'h0001, refused);
    tile_answer(1, 16'h0001, 64'd0, refused);
    if (!refused) check_fail("read of tile 1 behind its soft reset passed to the tile");
    asked = cycle;
    expect_read(TOP, 16'h0001, 64'h2);
    if (cycle - asked > 40) check_fail($sformatf("SOFT_RESET read answered after %0d cycles while a reset is held", cycle - asked));
    check_top_counters(0, discarded_model, errors_model);
    if (!reset_held[1]) check_fail("model: the reset of tile 1 is not held");
    feed_tile(1, 0, 0);
    tile_answer(1, 16'h9064, pattern, error);
    tile_write(1, 16'h0152, 64'h1EE);
    tile_read(1, 16'h0152, refused);
    tile_answer(1, 16'h0152, 64'd0, refused);
    soft_reset_write(4'b0000);
    expect_was_reset(1);
    expect_read(1, 16'h0151, 64'h0);
    expect_read(1, 16'h0152, 64'h0);
    no_stray_answers("context read of tile 1 held by its header load");
    configure_tile(1);
    feed_tile(1, 1, 5);

    // tile 2: bit set and cleared again while a context read is held in the tile; the reset is cancelled,
    // and the tile keeps its counters, maps, registers and contexts and goes on checking
    pattern = 64'h0FF0_0002_A5A5_0000;
    feed_tile(2, 2, 5);
    cfg_write(2, 16'h9064, pattern);
    cfg_write(2, 16'h0140, 64'h1A4);
    expect_read(2, 16'h9064, pattern);
    feed_tile(2, 1, 0);
    idle(60);
    tile_read(2, 16'h9064, error);
    soft_reset_write(4'b0100);
    tile_write(2, 16'h0140, 64'h1FF);
    tile_read(2, 16'h0000, refused);
    soft_reset_write(4'b0000);
    tile_answer(2, 16'h0000, 64'd0, refused);
    if (!refused) check_fail("read of tile 2 between setting and clearing its bit passed to the tile");
    idle(100);
    foreach (responses[i])
      if (responses[i].tile == 2'd2 && responses[i].addr == 16'h9064)
        check_fail("context read of tile 2 answered under a full header load, so the cancel met no read in flight");
    if (reset_done[2] || reset_held[2]) check_fail("model: the reset of tile 2 was not cancelled");
    feed_tile(2, 2, 5);
    tile_answer(2, 16'h9064, pattern, error);
    expect_read(2, 16'h0003, 64'h0);
    expect_read(2, 16'h0001, {32'd0, qpn_base(2, 1), qpn_base(2, 0)});
    expect_read(2, 16'h0100 + 16'(5), 64'h100 | 64'(5));
    expect_read(2, 16'h0140, 64'h1A4);
    begin
      response_t r;
      cfg_read(2, 16'h9064, r);
      if (r.kind == 4'd3)
        check_fail("context read of tile 2 after a cancelled soft reset answered by the decoder, which still treats the tile as clearing");
      else if (r.kind != 4'd2 || r.data != pattern)
        check_fail($sformatf("context lane of tile 2 after a cancelled soft reset is %h, expected %h", r.data, pattern));
    end
    no_stray_answers("cancelled soft reset of tile 2");
    feed_tile(2, 1, 5);

    // tile 3: host_evt_ready low, so its records fill the merger's buffer and a register read's answer waits
    // in the tile; the reset stays held for as long as the answer waits
    for (int tile = 0; tile < 4; tile++)
      feed_tile(tile, 1, 0);
    idle(120);
    ready_mode = 3;
    idle(2);
    gaps_due[6] = 5;
    idle(40);
    base = {32'd0, qpn_base(3, 1), qpn_base(3, 0)};
    tile_read(3, 16'h0001, error);
    soft_reset_write(4'b1000);
    forget_tile(3);
    tile_write(3, 16'h0153, 64'h1BB);
    tile_read(3, 16'h0000, refused);
    idle(300);
    ready_mode = 0;
    tile_answer(3, 16'h0001, base, error);
    tile_answer(3, 16'h0000, 64'd0, refused);
    feed_tile(3, 0, 0);
    soft_reset_write(4'b0000);
    expect_was_reset(3);
    expect_read(3, 16'h0153, 64'h0);
    no_stray_answers("read of tile 3 waiting behind host_evt_ready");
    configure_tile(3);

    // all tiles checking again
    for (int tile = 0; tile < 4; tile++)
      feed_tile(tile, 1, 5);
    idle(400);
    stop_traffic();
    check_headers(0);
    check_top_counters(0, discarded_model, errors_model);
  endtask

  task automatic run_phy_reads();
    logic [31:0] phy_regs [256];
    response_t r;
    logic [31:0] last_time;
    foreach (phy_regs[i]) phy_regs[i] = '0;
    bring_up();
    for (int tile = 0; tile < 4; tile++)
      feed_tile(tile, 1, 4);
    ready_mode = 2;
    last_time = 0;
    for (int n = 0; n < 40; n++) begin
      logic [7:0] addr;
      addr = 8'($urandom);
      read_latency = 1 + $urandom % 8;
      if (n % 2 == 0) begin
        phy_regs[addr] = $urandom;
        cfg_write(PHY, 16'(addr), {32'hFFFF_FFFF, phy_regs[addr]});
      end
      expect_read(PHY, 16'(addr), 64'(phy_regs[addr]));
      expect_read(TOP, 16'h0000, 64'(TOP_ID));
      cfg_read(TOP, 16'h0003, r);
      if (r.kind != 4'd2 || r.data[31:0] < last_time)
        check_fail("TIME read failed or went back");
      last_time = r.data[31:0];
    end

    // one read never answered, one answered after the decoder gave up
    reads_unanswered = 1;
    expect_error(PHY, 16'h0044);
    read_latency = 40;
    expect_error(PHY, 16'h0045);
    idle(60);
    read_latency = 3;
    phy_regs[8'h46] = 32'hCAFE_0046;
    cfg_write(PHY, 16'h0046, 64'(phy_regs[8'h46]));
    expect_read(PHY, 16'h0046, 64'(phy_regs[8'h46]));
    stop_traffic();
    ready_mode = 0;
    idle(50);
    if (responses.size() != 0)
      check_fail($sformatf("%0d answers nobody asked for", responses.size()));
    check_top_counters(0, 0, 2);
    check_headers(0);
  endtask

  task automatic run_ready_toggle();
    response_t r;
    int longest;
    bring_up();
    for (int tile = 0; tile < 4; tile++)
      feed_tile(tile, 1, 4);
    ready_mode = 1;
    longest = 0;
    for (int n = 0; n < 80; n++) begin
      longint sent;
      sent = cycle;
      expect_read(TOP, 16'h0002, 64'd3482);
      if (int'(cycle - sent) > longest)
        longest = int'(cycle - sent);
    end
    stop_traffic();
    ready_mode = 0;
    $display("longest top read under load %0d cycles", longest);
    if (longest > 200)
      check_fail("decoder records starved at the merger");
    check_headers(0);
  endtask


  // model-checked traffic, driven straight onto the PHY feed of the tile's two channels
  longint unsigned arrival [8];
  int words_sent [8];

  task automatic model_write(int tile, logic [15:0] addr, logic [63:0] data);
    cfg_write(tile, addr, data);
    model[tile].write_register(addr, data);
  endtask

  task automatic feed_packet(int tile, header_t h, int payload, bit tracked = 1);
    logic [255:0] words [4];
    int ch;
    int total;
    int last;
    ch = 2 * tile + h.dir;
    packet_words(h, words);
    if (cut_short(h)) begin
      total = h.words;
      last = total - 1;
    end else begin
      h.words = 0;
      total = header_words(h) + payload;
      last = header_words(h) - 1;
    end
    words_sent[ch] = total;
    for (int w = 0; w < total; w++) begin
      feed_valid[ch] = 1'b1;
      feed_sop[ch] = w == 0;
      feed_eop[ch] = w == total - 1;
      feed_data[ch] = words[w > 3 ? 3 : w];
      if (w == last && tracked) begin
        model[tile].header(h, cycle, 32'(cycle));
        arrival[ch] = cycle;
      end
      @(negedge clk);
      feed_valid[ch] = 1'b0;
      feed_sop[ch] = 1'b0;
      feed_eop[ch] = 1'b0;
      if (w < total - 1 && $urandom % 5 == 0) @(negedge clk);
    end
  endtask

  // one direction of a tile, one SOP every two cycles at most; an SOP right behind a one-word packet is dropped
  task automatic model_traffic(int tile, bit dir, int packets, int violation_pct, int pairs);
    if (dir) @(negedge clk);
    for (int n = 0; n < packets; n++) begin
      header_t h;
      int c;
      int v;
      bit request;
      bit clear;
      int ch;
      ch = 2 * tile + dir;
      clear = 0;
      for (int attempt = 0; attempt < 4 && !clear; attempt++) begin
        request = $urandom % 2;
        c = 2 * int'($urandom % pairs) + (request ? dir : !dir);
        clear = conn[tile].clear_to_send(c, request, cycle);
      end
      v = ($urandom % 100 < violation_pct) ? 1 + $urandom % 6 : 0;
      if (v >= 4 && request) v = v - 3;
      if (v >= 1 && v <= 3 && !request) v = v + 3;
      if (!clear || $urandom % 100 < 3) begin
        clear = 0;
        h = conn[tile].packet_for(c, request, request ? 8'h04 : 8'h11, 24'($urandom));
        case ($urandom % 3)
          0: h.lnh = 0;
          1: h.opcode = 8'h64;
          default: h.dest_qp[23:8] = 16'h7777;
        endcase
      end else begin
        h = conn[tile].next_packet(c, request, v, cycle);
      end
      feed_packet(tile, h, $urandom % 2);
      if (clear) conn[tile].arrived(c, request, arrival[ch]);
      if (words_sent[ch] == 1) begin
        if ($urandom % 30 == 0) begin
          feed_packet(tile, conn[tile].packet_for(int'(dir), 1, 8'h04, 24'($urandom)), $urandom % 2, 0);
          model[tile].count(CNT_DROP_SOP);
        end
        @(negedge clk);
      end

      // four tiles share one output, so the record rate of each is kept below a quarter
      if ($urandom % 2) @(negedge clk);
    end
  endtask

  // bulk register reads of several tiles, answered in order per tile
  typedef struct {
    logic [15:0] addr;
    logic [63:0] value;
    logic [63:0] mask;
  } queued_t;
  queued_t queued [4][$];
  logic [31:0] sent_tick_seen [4][256];

  task automatic queue_read(int tile, logic [15:0] addr, logic [63:0] value, logic [63:0] mask = '1);
    queued_t q;
    q.addr = addr;
    q.value = value;
    q.mask = mask;
    queued[tile].push_back(q);
    cfg_fifo.push_back({1'b1, 4'd2, 3'(tile), 41'd0, addr});
  endtask

  task automatic collect_reads();
    longint start;
    start = cycle;
    while ((queued[0].size() + queued[1].size() + queued[2].size() + queued[3].size()) != 0 && cycle - start < 40000) begin
      @(negedge clk);
      while (responses.size() != 0) begin
        response_t r;
        r = responses.pop_front();
        if (r.source != 0 || queued[r.tile].size() == 0) begin
          check_fail($sformatf("answer from source %0d tile %0d address %h not asked for", r.source, r.tile, r.addr));
        end else begin
          queued_t q;
          q = queued[r.tile].pop_front();
          if (q.addr[15:12] == 4'hA) sent_tick_seen[r.tile][q.addr[7:0]] = r.data[63:32];
          if (r.kind != 4'd2 || r.addr != q.addr || ((r.data ^ q.value) & q.mask) != 0)
            check_fail($sformatf("tile %0d read %h gave kind %0d address %h data %h, expected %h", r.tile, q.addr, r.kind,
                                 r.addr, r.data, q.value));
        end
      end
    end
    for (int tile = 0; tile < 4; tile++)
      if (queued[tile].size() != 0) check_fail($sformatf("%0d reads of tile %0d not answered", queued[tile].size(), tile));
  endtask

  // sent_tick counts the top's ticks, which the model does not follow
  task automatic model_reads(int tile, logic [15:0] addr);
    bit bad;
    queue_read(tile, addr, model[tile].read_register(addr, 2'(tile), bad), addr[15:12] == 4'hA ? 64'hFFFF_FFFF : '1);
  endtask

  task automatic run_tile_checks();
    longint unsigned violations;
    response_t r;
    top_reset(10);
    for (int tile = 0; tile < 4; tile++) wait_clear(tile);
    for (int tile = 0; tile < 4; tile++) begin
      model[tile] = new();
      conn[tile] = new(model[tile]);
      conn[tile].rich = 1;
    end

    // every map entry of every tile from reset, then all ones, valid with index 0, and a pattern written
    // upwards and then downwards; then every entry valid with its own row as index and with its complement,
    // so that a read that also takes another row's index shows extra bits in one of the two
    for (int e = 0; e < 512; e++) for (int tile = 0; tile < 4; tile++) model_reads(tile, 16'h0100 + 16'(e));
    collect_reads();
    for (int round = 0; round < 6; round++) begin
      for (int n = 0; n < 512; n++)
        for (int tile = 0; tile < 4; tile++) begin
          int e;
          logic [63:0] entry;
          e = round == 3 ? 511 - n : n;
          case (round)
            0: entry = 64'h1FF;
            1: entry = 64'h100;
            4: entry = 64'h100 | 64'(8'(e));
            5: entry = 64'h1FF ^ 64'(8'(e));
            default: entry = 64'((e * 37 + tile * 11 + 101) & 'h1FF);
          endcase
          model_write(tile, 16'h0100 + 16'(e), entry);
        end
      for (int e = 0; e < 512; e++) for (int tile = 0; tile < 4; tile++) model_reads(tile, 16'h0100 + 16'(e));
      collect_reads();
    end

    // registers and counters from reset, then connections on pairs 0 to 5 of each tile
    cfg_write(TOP, 16'h0002, 64'd1);
    for (int tile = 0; tile < 4; tile++)
      for (int i = 0; i < NUM_COUNTERS; i++) model_reads(tile, 16'h0010 + 16'(i));
    collect_reads();
    for (int tile = 0; tile < 4; tile++) begin
      model_write(tile, 16'h0001, {32'd0, qpn_base(tile, 1), qpn_base(tile, 0)});
      model_write(tile, 16'h0002, 64'h0202);
      for (int i = 0; i < NUM_COUNTERS; i++) model_write(tile, 16'h0010 + 16'(i), 64'd0);
      for (int k = 0; k < 6; k++) begin
        logic [7:0] low_a;
        logic [7:0] low_b;
        low_a = 8'(k * 41 + tile);
        low_b = 8'(k * 23 + 7);
        conn[tile].pair(k, {qpn_base(tile, 1), low_a}, {qpn_base(tile, 0), low_b});
        model_write(tile, 16'h0100 | 16'(low_b), 64'h100 | 64'(2 * k + 1));
        model_write(tile, 16'h0200 | 16'(low_a), 64'h100 | 64'(2 * k));
        for (int c = 2 * k; c < 2 * k + 2; c++) begin
          model_write(tile, 16'h9000 | 16'(c), 64'd0);
          model_write(tile, 16'hA000 | 16'(c), 64'd0);
          model_write(tile, 16'h8000 | 16'(c), {1'b1, 5'd0, 3'(c % 8), 3'd0, 4'd0, conn[tile].next_psn[c], conn[tile].next_psn[c]});
        end
      end
      for (int addr = 0; addr < 4; addr++) model_reads(tile, 16'(addr));
    end
    collect_reads();
    for (int tile = 0; tile < 4; tile++) checked[tile] = 1;

    fork
      model_traffic(0, 0, 400, 6, 6);
      model_traffic(0, 1, 400, 6, 6);
      model_traffic(1, 0, 400, 6, 6);
      model_traffic(1, 1, 400, 6, 6);
      model_traffic(2, 0, 400, 6, 6);
      model_traffic(2, 1, 400, 6, 6);
      model_traffic(3, 0, 400, 6, 6);
      model_traffic(3, 1, 400, 6, 6);
    join
    idle(100);

    // timeouts: outstanding contexts get code 6 (256 ticks of one cycle) or 20, and only the first are flagged
    for (int tile = 0; tile < 4; tile++)
      for (int c = 0; c < 12; c++) begin
        logic [63:0] lane;
        lane = lane_value(model[tile].ctx[c], 0);
        lane[62:58] = (c % 3 == 0) ? 5'd20 : 5'd6;
        model_write(tile, 16'h8000 | 16'(c), lane);
      end
    cfg_drain();
    idle(800);
    for (int tile = 0; tile < 4; tile++) model[tile].scan_all(32'(cycle));
    idle(600);
    for (int tile = 0; tile < 4; tile++) begin
      foreach (model[tile].timeouts[i]) begin
        bit found;
        found = 0;
        foreach (timeouts_seen[tile][j])
          if (!found && timeouts_seen[tile][j][115:107] == 9'(model[tile].timeouts[i].index) &&
              timeouts_seen[tile][j][106:83] == model[tile].timeouts[i].psn && timeouts_seen[tile][j][82:59] == model[tile].timeouts[i].npsn) begin
            found = 1;
            timeouts_seen[tile].delete(j);
          end
        if (!found) check_fail($sformatf("timeout of tile %0d context %0d not seen", tile, model[tile].timeouts[i].index));
      end
      if (timeouts_seen[tile].size() != 0) check_fail($sformatf("%0d timeouts of tile %0d not expected", timeouts_seen[tile].size(), tile));
      for (int d = 0; d < 2; d++)
        if (model[tile].expected[d].size() != 0)
          check_fail($sformatf("%0d records of tile %0d direction %0d never seen", model[tile].expected[d].size(), tile, d));
      violations = 0;
      for (int i = 0; i < 10; i++) violations += model[tile].counter[i];
      $display("tile %0d: %0d headers checked, %0d violations of which %0d timeouts, %0d SOPs dropped", tile,
               model[tile].counter[CNT_HDR0] + model[tile].counter[CNT_HDR1], violations, model[tile].counter[TIMEOUT - 1],
               model[tile].counter[CNT_DROP_SOP]);
      for (int i = 0; i < NUM_COUNTERS; i++) model_reads(tile, 16'h0010 + 16'(i));
      for (int c = 0; c < 12; c++) for (int lane = 0; lane < 3; lane++) model_reads(tile, 16'h8000 | 16'(lane << 12) | 16'(c));
    end
    collect_reads();

    // the top's time stamp runs a fixed distance behind the bench's cycle count, so every sent_tick that
    // traffic has set lies that distance from the model's, give or take the queue and slot phase
    for (int tile = 0; tile < 4; tile++) begin
      int lowest;
      int highest;
      lowest = 1 << 30;
      highest = -(1 << 30);
      for (int c = 0; c < 12; c++)
        if (model[tile].ctx[c].sent_tick != 0) begin
          int distance;
          distance = int'(sent_tick_seen[tile][c] - model[tile].ctx[c].sent_tick);
          if (distance < lowest) lowest = distance;
          if (distance > highest) highest = distance;
        end
      $display("tile %0d: sent_tick %0d to %0d ticks from the model's", tile, lowest, highest);
      if (highest - lowest > 3)
        check_fail($sformatf("sent_tick of tile %0d lies %0d to %0d ticks from the model's", tile, lowest, highest));
    end

    // every threshold exponent from 2 to 31 in every tile, one falling due in each tick, with ticks longer
    // than a scanner round so that each timeout carries exactly sent_tick + 2^e; exponent 32 never. The
    // short codes go first, because their sent_tick must not lie ahead of the time stamp when written.
    cfg_write(TOP, 16'h0002, 64'd300);
    for (int tile = 0; tile < 4; tile++) model_write(tile, 16'h0002, 64'h0102);
    cfg_drain();
    idle(20);
    cfg_read(TOP, 16'h0003, r);
    for (int code = 1; code < 32; code++)
      for (int tile = 0; tile < 4; tile++) begin
        model_write(tile, 16'hA000 | 16'(20 + code), {32'(r.data) + 32'(2 + code) - (code < 31 ? 32'd1 << (code + 1) : 32'h8000_0000), 32'd0});
        model_write(tile, 16'h9000 | 16'(20 + code), 64'd0);
        model_write(tile, 16'h8000 | 16'(20 + code), {1'b1, 5'(code), 3'd7, 3'd0, 4'd0, 24'h000101, 24'h000100});
      end
    idle(13000);
    for (int tile = 0; tile < 4; tile++) begin
      for (int code = 1; code < 31; code++) begin
        int seen;
        seen = 0;
        foreach (timeouts_seen[tile][j])
          if (timeouts_seen[tile][j][115:107] == 9'(20 + code)) begin
            seen++;
            if (timeouts_seen[tile][j][31:0] != 32'(r.data) + 32'(2 + code))
              check_fail($sformatf("tile %0d flagged code %0d at tick %h, due at %h", tile, code, timeouts_seen[tile][j][31:0],
                                   32'(r.data) + 32'(2 + code)));
          end
        if (seen != 1) check_fail($sformatf("tile %0d flagged code %0d %0d times", tile, code, seen));
      end
      if (timeouts_seen[tile].size() != 30)
        check_fail($sformatf("%0d timeouts of tile %0d in the threshold sweep, 30 expected", timeouts_seen[tile].size(), tile));
    end
  endtask

  // responses that move una by nearly 2^23 PSNs or by 2^24 - 2 on every tile. Only a move ahead of una
  // restarts the timer, which shows in tmo_flagged and sent_tick.
  typedef struct {
    logic [23:0] una;
    logic [23:0] npsn;
    logic [7:0] opcode;
    logic [23:0] move;
  } wide_case_t;

  task automatic run_wide_windows();
    wide_case_t cases [8];
    logic [31:0] initial_tick;
    cases[0] = '{24'h000100, 24'h800100, 8'h11, 24'h7FFFFE};
    cases[1] = '{24'h000100, 24'h800100, 8'h0D, 24'h7FFFFF};
    cases[2] = '{24'hF3C1FF, 24'h73C1FF, 8'h11, 24'h7FFEFF};
    cases[3] = '{24'h5A5B00, 24'hDA5B00, 8'h0E, 24'h7FFF00};
    cases[4] = '{24'h000100, 24'h0000FF, 8'h11, 24'hFFFFFD};
    cases[5] = '{24'hFFFF00, 24'hFFFEFF, 8'h0D, 24'hFFFFFE};
    cases[6] = '{24'h000100, 24'h0000FF, 8'h11, 24'h7FFFFF};
    cases[7] = '{24'h000000, 24'h800000, 8'h10, 24'h7FFFFE};
    initial_tick = 32'hDEAD_0000;
    top_reset(10);
    for (int tile = 0; tile < 4; tile++) wait_clear(tile);
    for (int tile = 0; tile < 4; tile++) begin
      model[tile] = new();
      conn[tile] = new(model[tile]);
      checked[tile] = 1;
      model_write(tile, 16'h0001, {32'd0, qpn_base(tile, 1), qpn_base(tile, 0)});
      for (int k = 0; k < 4; k++) begin
        logic [7:0] low_a;
        logic [7:0] low_b;
        low_a = 8'(k * 16 + tile);
        low_b = 8'(k * 16 + 8);
        conn[tile].pair(k, {qpn_base(tile, 1), low_a}, {qpn_base(tile, 0), low_b});
        model_write(tile, 16'h0100 | 16'(low_b), 64'h100 | 64'(2 * k + 1));
        model_write(tile, 16'h0200 | 16'(low_a), 64'h100 | 64'(2 * k));
      end
      for (int c = 0; c < 8; c++) begin
        model_write(tile, 16'hA000 | 16'(c), {initial_tick, 32'd0});
        model_write(tile, 16'h9000 | 16'(c), 64'd0);
        model_write(tile, 16'h8000 | 16'(c), {1'b1, 5'd0, 3'd7, 3'd0, 3'd0, 1'b1, cases[c].npsn, cases[c].una});
      end
    end
    cfg_drain();
    idle(20);

    for (int tile = 0; tile < 4; tile++)
      for (int c = 0; c < 8; c++) begin
        feed_packet(tile, conn[tile].packet_for(c, 0, cases[c].opcode, cases[c].una + cases[c].move), 0);
        idle(3);
      end
    idle(40);

    for (int tile = 0; tile < 4; tile++) begin
      for (int c = 0; c < 8; c++)
        for (int lane = 0; lane < 3; lane++) model_reads(tile, 16'h8000 | 16'(lane << 12) | 16'(c));
      for (int i = 0; i < NUM_COUNTERS; i++) model_reads(tile, 16'h0010 + 16'(i));
    end
    collect_reads();
    for (int tile = 0; tile < 4; tile++) begin
      for (int c = 0; c < 8; c++)
        if ((sent_tick_seen[tile][c] == initial_tick) != (model[tile].ctx[c].sent_tick == initial_tick))
          check_fail($sformatf("tile %0d context %0d: sent_tick %h after a move of %h from una %h", tile, c,
                               sent_tick_seen[tile][c], cases[c].move, cases[c].una));
      for (int d = 0; d < 2; d++)
        if (model[tile].expected[d].size() != 0)
          check_fail($sformatf("%0d records of tile %0d direction %0d never seen", model[tile].expected[d].size(), tile, d));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    for (int ch = 0; ch < 8; ch++) begin
      psn[ch] = 24'hFFFF00 + 24'(ch * 16);
      headers_fed[ch] = 0;
      gaps_fed[ch] = 0;
      feed_mode[ch] = 0;
      gap_pct[ch] = 0;
      feed_hold[ch] = 0;
      gaps_due[ch] = 0;
      feed_open[ch] = 0;
      feed_data[ch] = '0;
    end

    case (test)
      "workload": run_workload();
      "single_word_gaps": run_single_word_gaps();
      "bad_packets": begin
        run_bad_packets();
        run_bad_packet_behind_read();
      end
      "reset_mid_traffic": run_reset_mid_traffic();
      "first_cycle_after_reset": run_first_cycle_after_reset();
      "soft_reset": run_soft_reset();
      "soft_reset_read": run_soft_reset_read();
      "phy_reads": run_phy_reads();
      "ready_toggle": run_ready_toggle();
      "tile_checks": run_tile_checks();
      "wide_windows": run_wide_windows();
      "reset_port_cycle": run_reset_port_cycle();
      default: check_fail({"unknown test ", test});
    endcase

    idle(100);
    for (int ch = 0; ch < 8; ch++)
      if (expected[ch].size() != 0)
        check_fail($sformatf("%0d records of channel %0d never seen", expected[ch].size(), ch));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
