`timescale 1ns/1ps

module rcc_tile_tb;
  import rcc_ref_pkg::*;

  real period_ns = 1.176;
  string test_name = "workload";

  logic clk = 0;
  logic rst_n = 0;
  logic [1:0] tile_id = 2'd1;
  logic rx_valid [2];
  logic rx_sop [2];
  logic rx_eop [2];
  logic [255:0] rx_data [2];
  logic [31:0] timestamp = 0;
  logic cfg_valid = 0;
  logic cfg_ready;
  logic cfg_write = 0;
  logic [15:0] cfg_addr = 0;
  logic [63:0] cfg_wdata = 0;
  logic evt_valid;
  logic evt_ready = 1;
  logic [127:0] evt_data;
  logic cfg_clearing;
  logic [3:0] scan_out;

  rcc_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_id(tile_id),
    .rx0_valid(rx_valid[0]),
    .rx0_sop(rx_sop[0]),
    .rx0_eop(rx_eop[0]),
    .rx0_data(rx_data[0]),
    .rx1_valid(rx_valid[1]),
    .rx1_sop(rx_sop[1]),
    .rx1_eop(rx_eop[1]),
    .rx1_data(rx_data[1]),
    .timestamp(timestamp),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_clearing(cfg_clearing),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .scan_en(1'b0),
    .scan_in(4'h0),
    .scan_out(scan_out)
  );

  tile_model model = new();

  longint unsigned cycle = 0;
  int unsigned tick_div = 1;
  int unsigned tick_phase = 0;
  int errors = 0;
  int max_latency = 0;
  int min_latency = 1000;
  bit latency_valid = 0;
  bit allow_drop = 0;
  bit exact_timeouts = 0;
  int word_gap_pct = 0;
  longint unsigned last_arrival [2];
  int last_words [2];
  int dropped_records = 0;
  int lost_flags = 0;
  record_t timeout_records[$];
  bit in_reset = 0;
  bit ignore_records = 1;

  typedef struct {
    bit [15:0] addr;
    bit [63:0] data;
    bit [63:0] mask;
    bit bad;
    bit window;
    bit exact;
    int id;
    longint unsigned taken;
  } read_t;
  int read_id = 0;

  // lanes of contexts 0 to 15 after each header, by the port cycle of its last header word
  typedef struct {
    longint unsigned arrival;
    bit [63:0] lane [3];
  } snapshot_t;
  snapshot_t history [16][$];
  bit keep_history = 0;

  function automatic void note_history(longint unsigned arrival);
    for (int c = 0; c < 16; c++) begin
      snapshot_t n;
      n.arrival = arrival;
      for (int l = 0; l < 3; l++) n.lane[l] = lane_value(model.ctx[c], l);
      if (history[c].size() == 0 || history[c][$].lane != n.lane) history[c].push_back(n);
    end
  endfunction

  // sent_tick is taken at the R stage, a few ticks after the model's port cycle
  function automatic bit lane_equal(int lane, bit [63:0] seen, bit [63:0] model_lane);
    if (lane != 2) return seen == model_lane;
    return seen[31:0] == model_lane[31:0] && 32'(seen[63:32] - model_lane[63:32]) <= 12;
  endfunction

  // a read returns the lane after every slot before its own. Headers whose last word came 6 cycles before
  // the read was taken are surely in, and those up to 7 cycles before its answer may be. In exact mode only
  // direction 0 carries headers and no record waits, so the read's slot is 3 cycles before its answer and
  // a header's slot 3 or 4 cycles after its last word, on the other phase.
  function automatic bit window_match(read_t q, bit [63:0] seen, longint unsigned answered);
    int c;
    int lane;
    int base;
    longint unsigned slot;
    c = q.addr[7:0];
    lane = q.addr[13:12];
    base = 0;
    if (q.exact) begin
      slot = answered - 3;
      foreach (history[c][i])
        if (history[c][i].arrival + (((history[c][i].arrival + slot) % 2 == 0) ? 3 : 4) < slot) base = i;
      return lane_equal(lane, seen, history[c][base].lane[lane]);
    end
    foreach (history[c][i]) if (history[c][i].arrival + 6 <= q.taken) base = i;
    for (int i = base; i < history[c].size(); i++) begin
      if (i > base && history[c][i].arrival + 7 > answered) break;
      if (lane_equal(lane, seen, history[c][i].lane[lane])) return 1;
    end
    return 0;
  endfunction
  read_t reads[$];
  bit [63:0] last_read;
  int reads_answered = 0;
  longint unsigned last_taken;
  bit log_transfers = 0;
  int transfers[$];

  typedef struct {
    bit dir;
    int unsigned index;
    longint unsigned at;
  } seen_t;
  seen_t seen [$];
  bit log_seen = 0;

  // clock and time base
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the test asks for a load or a jump of the time stamp, which only this block drives
  int loads_requested = 0;
  int loads_done = 0;
  bit [31:0] load_value = 32'h1000;
  int jumps_requested = 0;
  int jumps_done = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // every input of the tile changes at the falling edge, away from the edge that samples it
  always @(negedge clk) begin
    if (loads_requested != loads_done) begin
      loads_done <= loads_requested;
      tick_phase <= 0;
      timestamp <= load_value;
    end else if (jumps_requested != jumps_done) begin
      jumps_done <= jumps_requested;
      timestamp <= timestamp + 32'h8000_0000;
    end else if (tick_phase + 1 >= (tick_div == 0 ? 1 : tick_div)) begin
      tick_phase <= 0;
      timestamp <= timestamp + 1;
    end else begin
      tick_phase <= tick_phase + 1;
    end
  end

  // with ticks longer than a scanner round, every due context is flagged in the tick it falls due
  bit [31:0] scanned = 0;

  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (exact_timeouts && timestamp != scanned) model.scan_all(timestamp);
    scanned = timestamp;
  end

  initial begin
    #(period_ns * 200000.0);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  task automatic fail(string reason);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, reason);
  endtask

  // record monitor
  function automatic bit record_matches(record_t r, logic [127:0] d, bit check_stamp);
    if (d[127:124] != 4'd1 || d[123:122] != tile_id || d[120] != r.dir || d[119:116] != r.cls[3:0]) return 0;
    if (d[115:107] != 9'(r.index) || d[106:83] != r.psn || d[82:59] != r.npsn) return 0;
    if (d[58:51] != r.opcode || d[50:43] != r.syndrome || d[42:32] != 0) return 0;
    if (check_stamp && (32'(d[31:0] - r.stamp) > 12)) return 0;
    return 1;
  endfunction

  always @(posedge clk) begin
    if (in_reset && !ignore_records && evt_valid) fail("evt_valid during reset");
    if (in_reset && !ignore_records && cfg_ready) fail("cfg_ready during reset");
    if (in_reset && !ignore_records && cfg_clearing !== 1'b1) fail("cfg_clearing low during reset");
    if (evt_valid && evt_ready && !ignore_records && !in_reset) begin
      if (log_transfers) transfers.push_back(int'(evt_data[127:124]));
      if (evt_data[127:124] == 4'd1) begin
        bit dir;
        dir = evt_data[120];
        if (evt_data[121]) lost_flags++;
        if (evt_data[121] && !allow_drop) fail("lost flag without a drop");
        if (evt_data[119:116] == 4'(TIMEOUT)) begin
          record_t t;
          t.dir = evt_data[120];
          t.index = evt_data[115:107];
          t.psn = evt_data[106:83];
          t.npsn = evt_data[82:59];
          t.opcode = evt_data[58:51];
          t.syndrome = evt_data[50:43];
          t.stamp = evt_data[31:0];
          t.arrival = cycle;
          if (t.dir != 0 || t.opcode != 0 || t.syndrome != 0 || evt_data[42:32] != 0)
            fail($sformatf("timeout record fields %h", evt_data));
          timeout_records.push_back(t);
        end else begin
          bit matched;
          matched = 0;
          while (!matched && model.expected[dir].size() > 0) begin
            record_t r;
            r = model.expected[dir][0];
            if (record_matches(r, evt_data, 1)) begin
              int latency;
              matched = 1;
              if (log_seen) seen.push_back('{dir, r.index, cycle});
              void'(model.expected[dir].pop_front());
              latency = int'(cycle - r.arrival);
              if (latency_valid) begin
                if (latency > max_latency) max_latency = latency;
                if (latency < min_latency) min_latency = latency;
                if (latency > 10) fail($sformatf("latency %0d cycles, class %0d", latency, r.cls));
              end
              if (!allow_drop) foreach (model.expected[!dir][i])
                if (model.expected[!dir][i].arrival + 2 < r.arrival)
                  fail("record of the other direction overtaken");
            end else if (allow_drop) begin
              void'(model.expected[dir].pop_front());
              dropped_records++;
            end else begin
              break;
            end
          end
          if (!matched)
            fail($sformatf("unexpected record %h, %0d expected in direction %0d%s", evt_data, model.expected[dir].size(), dir,
                           model.expected[dir].size() == 0 ? "" :
                           $sformatf(", first class %0d context %0d psn %h npsn %h", model.expected[dir][0].cls,
                                     model.expected[dir][0].index, model.expected[dir][0].psn, model.expected[dir][0].npsn)));
        end
      end else if (evt_data[127:124] == 4'd2 || evt_data[127:124] == 4'd3) begin
        read_t q;
        if (reads.size() == 0) begin
          fail($sformatf("read data with no read outstanding %h", evt_data));
        end else begin
          q = reads.pop_front();
          reads_answered++;
          last_read = evt_data[63:0];
          if (evt_data[127:124] != (q.bad ? 4'd3 : 4'd2) || evt_data[123:122] != tile_id || evt_data[121:120] != 0 ||
              evt_data[119:104] != q.addr || evt_data[103:64] != 0 ||
              (q.window ? !window_match(q, evt_data[63:0], cycle) : ((evt_data[63:0] ^ q.data) & q.mask) != 0))
            fail($sformatf("read %h answered %h, expected %h", q.addr, evt_data, q.data));
        end
      end else begin
        fail($sformatf("record of unknown kind %h", evt_data));
      end
    end
  end

  // configuration; an access waiting when the tile enters reset is withdrawn
  task automatic cfg_access(bit write, bit [15:0] addr, bit [63:0] data, output bit taken);
    cfg_valid <= 1;
    cfg_write <= write;
    cfg_addr <= addr;
    cfg_wdata <= data;
    do @(posedge clk); while (!cfg_ready && !in_reset);
    taken = cfg_ready && !in_reset;
    last_taken = cycle;
    @(negedge clk);
    cfg_valid <= 0;

    // the tile must ignore the port while cfg_valid is low, although it takes the map address from it early
    cfg_write <= 1'($urandom);
    cfg_addr <= 16'($urandom);
    cfg_wdata <= {$urandom, $urandom};
  endtask

  task automatic write_reg(bit [15:0] addr, bit [63:0] data);
    bit taken;
    cfg_access(1, addr, data, taken);
    if (taken) model.write_register(addr, data);
  endtask

  task automatic read_reg(bit [15:0] addr, bit [63:0] mask = '1);
    read_t q;
    bit taken;
    q.addr = addr;
    q.data = model.read_register(addr, tile_id, q.bad);
    q.mask = mask;
    reads.push_back(q);
    cfg_access(0, addr, 0, taken);
  endtask

  // context read under traffic, judged against the lane history
  task automatic read_window(bit [15:0] addr, bit exact = 0);
    read_t q;
    bit taken;
    q.addr = addr;
    q.mask = '1;
    q.bad = 0;
    q.window = 1;
    q.exact = exact;
    q.id = ++read_id;
    reads.push_back(q);
    cfg_access(0, addr, 0, taken);
    foreach (reads[i]) if (reads[i].id == q.id) reads[i].taken = last_taken;
  endtask

  task automatic read_expect(bit [15:0] addr, bit [63:0] data);
    read_t q;
    bit taken;
    q.addr = addr;
    q.data = data;
    q.mask = '1;
    q.bad = 0;
    reads.push_back(q);
    cfg_access(0, addr, 0, taken);
  endtask

  task automatic wait_reads();
    int n;
    n = 0;
    while (reads.size() > 0 && n < 400) begin
      @(negedge clk);
      n++;
    end
    if (reads.size() > 0) fail("register read not answered");
  endtask

  task automatic idle(int n);
    repeat (n) @(negedge clk);
  endtask

  // packets
  // drives one packet from the current cycle; returns when its last word is on the port
  task automatic send(header_t h, int payload_words = 0, bit tracked_model = 1);
    logic [255:0] words [4];
    int total;
    int last;
    packet_words(h, words);
    if (cut_short(h)) begin
      total = h.words;
      last = total - 1;
    end else begin
      h.words = 0;
      total = header_words(h) + payload_words;
      last = header_words(h) - 1;
    end
    last_words[h.dir] = total;
    for (int w = 0; w < total; w++) begin
      rx_valid[h.dir] <= 1;
      rx_sop[h.dir] <= w == 0;
      rx_eop[h.dir] <= w == total - 1;
      rx_data[h.dir] <= words[w > 3 ? 3 : w];
      if (w == last && tracked_model) begin
        model.header(h, cycle, timestamp);
        last_arrival[h.dir] = cycle;
        if (keep_history) note_history(cycle);
      end
      @(negedge clk);
      rx_valid[h.dir] <= 0;
      rx_sop[h.dir] <= 0;
      rx_eop[h.dir] <= 0;

      // idle cycles inside a packet carry noise that must be ignored
      if (w < total - 1 && $urandom % 100 < word_gap_pct) begin
        rx_sop[h.dir] <= 1'($urandom);
        rx_eop[h.dir] <= 1'($urandom);
        rx_data[h.dir] <= {8{$urandom}};
        @(negedge clk);
        rx_sop[h.dir] <= 0;
        rx_eop[h.dir] <= 0;
      end
    end
  endtask

  // connections: pair k has contexts 2k (end a, sends on direction 0) and 2k+1 (end b)
  connections conn = new(model);
  bit [15:0] base0 = 16'h0012;
  bit [15:0] base1 = 16'h3400;

  task automatic setup_pair(int k, bit [7:0] low_a, bit [7:0] low_b, bit [4:0] tmo = 0, bit [2:0] rnr = 7);
    conn.pair(k, {base1, low_a}, {base0, low_b});
    write_reg(16'h0100 | low_b, {55'h0, 1'b1, 8'(2 * k + 1)});
    write_reg(16'h0200 | low_a, {55'h0, 1'b1, 8'(2 * k)});
    for (int c = 2 * k; c < 2 * k + 2; c++) begin
      write_reg(16'h9000 | c, 64'h0);
      write_reg(16'hA000 | c, 64'h0);
      write_reg(16'h8000 | c, {1'b1, tmo, rnr, 3'd0, 4'd0, conn.next_psn[c], conn.next_psn[c]});
    end
  endtask

  // directed packets, each followed by a gap that keeps the slot order plain
  task automatic send_request(int c, bit [7:0] opcode, bit [23:0] psn, bit [31:0] dma_length = 0);
    header_t h;
    h = conn.packet_for(c, 1, opcode, psn);
    h.dma_length = dma_length;
    send(h);
    idle(6);
  endtask

  task automatic send_response(int c, bit [7:0] opcode, bit [23:0] psn, bit [7:0] syndrome = 8'h1F, int msn_ahead = 0);
    header_t h;
    h = conn.packet_for(c, 0, opcode, psn);
    h.syndrome = syndrome;
    h.msn = model.ctx[c].msn + 24'(msn_ahead);
    send(h);
    idle(6);
  endtask

  task automatic configure_basic();
    write_reg(16'h0001, {32'h0, base1, base0});
  endtask

  task automatic reset_tile();
    rst_n <= 0;
    model.reset();
    idle(2);
    in_reset = 1;
    ignore_records = 0;
    idle(4);
    rst_n <= 1;
    @(negedge clk);
    in_reset = 0;
    while (cfg_clearing !== 1'b0) @(negedge clk);
  endtask

  // per direction stream of packets, one SOP every two cycles, direction 1 one cycle late
  task automatic traffic(bit dir, int packets, int violation_pct, int untracked_pct, int pairs, int gap = 0, int first_pair = 0);
    if (dir) @(negedge clk);
    for (int n = 0; n < packets; n++) begin
      header_t h;
      int c;
      bit request;
      int v;
      int p;
      int payload;
      bit clear;
      clear = 0;
      for (int attempt = 0; attempt < 4 && !clear; attempt++) begin
        p = first_pair + $urandom % pairs;
        request = $urandom % 2;
        c = 2 * p + (request ? dir : !dir);
        clear = conn.clear_to_send(c, request, cycle);
      end
      v = ($urandom % 100 < violation_pct) ? 1 + $urandom % 6 : 0;
      if (v >= 4 && request) v = v - 3;
      if (v >= 1 && v <= 3 && !request) v = v + 3;
      if (!clear || $urandom % 100 < untracked_pct) begin
        clear = 0;
        h = conn.packet_for(c, request, request ? 8'h04 : 8'h11, 24'($urandom));
        case ($urandom % 3)
          0: h.lnh = 0;
          1: h.opcode = 8'h64;
          default: h.dest_qp[23:8] = 16'h7777;
        endcase
      end else begin
        h = conn.next_packet(c, request, v, cycle);
      end
      payload = $urandom % 2;
      send(h, payload);
      if (clear) conn.arrived(c, request, last_arrival[dir]);
      if (last_words[dir] == 1) idle(1);
      if (gap > 0) idle(gap);
    end
  endtask

  // counters against the model, then cleared by a write and read back
  longint unsigned final_counter [NUM_COUNTERS];

  task automatic check_counters();
    idle(20);
    for (int i = 0; i < NUM_COUNTERS; i++) read_reg(16'h0010 + i);
    wait_reads();
    final_counter = model.counter;
    for (int i = 0; i < NUM_COUNTERS; i++) write_reg(16'h0010 + i, 64'h0);
    for (int i = 0; i < NUM_COUNTERS; i++) read_reg(16'h0010 + i);
    wait_reads();
  endtask

  task automatic finish_checks();
    idle(40);
    check_counters();
    foreach (model.expected[d]) if (model.expected[d].size() != 0)
      fail($sformatf("%0d records of direction %0d never seen", model.expected[d].size(), d));
    if (model.timeouts.size() != timeout_records.size())
      fail($sformatf("%0d timeouts seen, %0d expected", timeout_records.size(), model.timeouts.size()));
    begin
      bit used [$];
      foreach (timeout_records[j]) used.push_back(0);
      foreach (model.timeouts[i]) begin
        bit found;
        found = 0;
        foreach (timeout_records[j])
          if (!found && !used[j] && timeout_records[j].index == model.timeouts[i].index &&
              timeout_records[j].npsn == model.timeouts[i].npsn && timeout_records[j].psn == model.timeouts[i].psn &&
              (!exact_timeouts || timeout_records[j].stamp == model.timeouts[i].stamp)) begin
            found = 1;
            used[j] = 1;
          end
        if (!found) fail($sformatf("timeout of context %0d at tick %h not seen", model.timeouts[i].index, model.timeouts[i].stamp));
      end
    end
  endtask

  task automatic no_events();
    for (int i = 0; i < 10; i++)
      if (final_counter[i] != 0) fail($sformatf("%0d events of class %0d on legal traffic", final_counter[i], i + 1));
  endtask

  task automatic start();
    for (int d = 0; d < 2; d++) begin
      rx_valid[d] = 0;
      rx_sop[d] = 0;
      rx_eop[d] = 0;
      rx_data[d] = 0;
    end
    loads_requested++;
    reset_tile();
    configure_basic();
  endtask

  // tests
  task automatic run_workload();
    longint unsigned begin_cycle;
    longint unsigned end_cycle;
    bit [63:0] checked [2];
    real rate;
    start();
    for (int k = 0; k < 24; k++) setup_pair(52 + k, 8'(k * 7 + 3), 8'(k * 5 + 1));
    latency_valid = 1;
    fork
      traffic(0, 1000, 4, 10, 24, 0, 52);
      traffic(1, 1000, 4, 10, 24, 0, 52);
    join
    idle(30);

    // measured window, tracked only
    write_reg(16'h001A, 0);
    write_reg(16'h001B, 0);
    idle(4);
    begin_cycle = cycle;
    fork
      traffic(0, 2000, 2, 0, 24, 0, 52);
      traffic(1, 2000, 2, 0, 24, 0, 52);
    join
    end_cycle = cycle;
    idle(30);
    read_reg(16'h001A);
    wait_reads();
    checked[0] = last_read;
    read_reg(16'h001B);
    wait_reads();
    checked[1] = last_read;
    rate = real'(checked[0] < checked[1] ? checked[0] : checked[1]) * 1000.0 / (real'(end_cycle - begin_cycle) * period_ns);
    $display("FIGURE header_rate_mps %0.1f", rate);
    finish_checks();
  endtask

  task automatic run_reset_mid_traffic();
    header_t h;
    start();
    for (int k = 0; k < 8; k++) setup_pair(k, 8'(k + 1), 8'(k + 9));
    latency_valid = 1;
    conn.rich = 1;
    fork
      traffic(0, 200, 10, 5, 8);
      traffic(1, 200, 10, 5, 8);
      begin
        // configuration load on unused entries, cut off by the reset
        int n;
        n = 0;
        while (!in_reset) begin
          write_reg(16'h01F0 | 16'(n % 8), {55'h0, 1'b1, 8'(n)});
          read_reg(16'h01F0 | 16'(n % 8));
          write_reg(16'hA0F0 | 16'(n % 8), {32'(n), 24'(n * 3), 8'h0});
          read_reg(16'hA0F0 | 16'(n % 8));
          read_reg(16'h0001);
          n++;
        end
      end
      begin
        idle(150);
        rst_n <= 0;
        idle(2);
        in_reset = 1;
        reads.delete();
      end
    join
    model.reset();
    reads.delete();
    latency_valid = 0;
    idle(5);

    // a packet whose SOP comes in reset is ignored to its end
    h = conn.packet_for(0, 1, 8'h0C, 24'h0);
    h.lnh = 3;
    h.dir = 1;
    fork
      send(h, 1, 0);
      begin
        @(negedge clk);
        rst_n <= 1;
        @(negedge clk);
        in_reset = 0;
      end
    join
    idle(2);
    if (cfg_clearing !== 1'b1) fail("cfg_clearing low right after reset");
    while (cfg_clearing !== 1'b0) @(negedge clk);

    // every register back at its reset value
    read_reg(16'h0000);
    read_reg(16'h0001);
    read_reg(16'h0002);
    read_reg(16'h0003);
    for (int i = 0; i < NUM_COUNTERS; i++) read_reg(16'h0010 + i);
    for (int i = 0; i < 8; i++) begin
      read_reg(16'h0100 | 16'(i + 9));
      read_reg(16'h0200 | 16'(i + 1));
      read_reg(16'h01F0 | 16'(i));
      read_reg(16'h8000 | 16'(2 * i));
      read_reg(16'h9000 | 16'(2 * i + 1));
      read_reg(16'hA0F0 | 16'(i));
    end
    wait_reads();

    // every map entry from reset, then all ones, valid with index 0, and a pattern written upwards and then
    // downwards, so that a row that takes another row's write ends wrong in one of the two; then every entry
    // valid with its own row as index and with its complement, so that a read that also takes another row's
    // index shows extra bits in one of the two
    for (int e = 0; e < 512; e++) read_reg(16'h0100 + 16'(e));
    for (int round = 0; round < 6; round++) begin
      for (int n = 0; n < 512; n++) begin
        int e;
        bit [63:0] entry;
        e = round == 3 ? 511 - n : n;
        case (round)
          0: entry = 64'h1FF;
          1: entry = 64'h100;
          4: entry = 64'h100 | 64'(8'(e));
          5: entry = 64'h1FF ^ 64'(8'(e));
          default: entry = 64'((e * 37 + 101) & 'h1FF);
        endcase
        write_reg(16'h0100 + 16'(e), entry);
      end
      for (int e = 0; e < 512; e++) read_reg(16'h0100 + 16'(e));
    end
    wait_reads();

    configure_basic();
    for (int k = 0; k < 4; k++) setup_pair(k, 8'(k + 40), 8'(k + 50));
    latency_valid = 1;
    fork
      traffic(0, 200, 10, 5, 4);
      traffic(1, 200, 10, 5, 4);
    join
    finish_checks();
  endtask

  task automatic run_first_cycle_after_reset();
    longint unsigned released;
    int answered;
    int during_clear;
    int clear_cycles;
    bit [63:0] lane;
    start();

    // outstanding requests with a timeout code, all cleared by the reset
    for (int k = 0; k < 4; k++) setup_pair(k, 8'(k + 1), 8'(k + 9), 5'd5);
    for (int c = 0; c < 8; c += 2) begin
      send_request(c, 8'h04, conn.next_psn[c]);
      conn.next_psn[c]++;
    end
    idle(20);
    finish_checks();

    rst_n <= 0;
    idle(2);
    in_reset = 1;
    model.reset();
    idle(6);

    // map write, register read, context write and read, and headers from the first cycle after reset
    rst_n <= 1;
    released = cycle;
    answered = reads_answered;
    @(negedge clk);
    in_reset = 0;
    during_clear = 0;
    lane = {1'b0, 5'd1, 3'd7, 3'd0, 4'd0, 24'h000123, 24'h000100};
    fork
      begin
        write_reg(16'h0105, {55'h0, 1'b1, 8'h33});
        read_expect(16'h0003, 64'h1);
        write_reg(16'h8003, lane);
        read_reg(16'h8003);
        write_reg(16'h9003, 64'hABCD_EF01_2345_0000);
        write_reg(16'h0206, {55'h0, 1'b1, 8'h44});
      end

      // the port register and 128 rows, and no context access answered before the end
      begin
        while (cfg_clearing !== 1'b0 && cycle < released + 300) @(negedge clk);
        if (cycle - released != 129) fail($sformatf("cfg_clearing fell %0d cycles after rst_n, 129 expected", cycle - released));
        if (reads_answered != answered + 1) fail($sformatf("%0d reads answered during the clear, 1 expected", reads_answered - answered));
      end
      begin
        send(make_header(0, 8'h04, {base0, 8'h05}, 24'h0), 0, 0);
        during_clear++;
        idle(1);
        send(make_header(1, 8'h11, 24'h0, 24'h0), 0, 0);
        during_clear++;
        idle(20);
        repeat (8) begin
          send(make_header(1, 8'h11, 24'h0, 24'h0), 0, 0);
          during_clear++;
          idle(3);
        end
      end
    join
    clear_cycles = 0;
    while (cfg_clearing === 1'b1 && clear_cycles < 300) begin
      @(negedge clk);
      clear_cycles++;
    end
    if (clear_cycles >= 300) fail("clear never ends");
    model.counter[CNT_DROP_CLEAR] = during_clear;
    read_reg(16'h0003);
    read_reg(16'h0105);
    read_reg(16'h0206);
    read_reg(16'h8003);
    read_reg(16'h9003);
    read_reg(16'hA003);
    for (int c = 0; c < 8; c++) read_reg(16'h8000 | 16'(c));
    wait_reads();

    // the tile checks normally afterwards
    configure_basic();
    for (int k = 0; k < 4; k++) setup_pair(k, 8'(k + 40), 8'(k + 50));
    latency_valid = 1;
    fork
      traffic(0, 100, 10, 5, 4);
      traffic(1, 100, 10, 5, 4);
    join
    finish_checks();

    // every lane of every context written and an ACK inside every window as the last header, then a second
    // reset. Every lane must read 0 after the clear, so a context held in the pipeline at the reset must not
    // be written back when the clear ends.
    for (int c = 0; c < QPS; c++) begin
      write_reg(16'hA000 | 16'(c), {32'hFFFF_0000 | 32'(c), 24'(c), 8'hA5});
      write_reg(16'h9000 | 16'(c), {24'(c), 24'h000100, 16'hC000});
      write_reg(16'h8000 | 16'(c), {1'b0, 5'd1, 3'd7, 3'd0, 4'd0, 24'h400100, 24'h000100});
    end
    send(make_header(1, 8'h11, {16'h7777, 8'h00}, 24'h000200));
    idle(20);
    reset_tile();
    for (int c = 0; c < QPS; c++)
      for (int lane = 0; lane < 3; lane++) read_reg(16'h8000 | 16'(lane << 12) | 16'(c));
    wait_reads();
    finish_checks();
  endtask

  // port levels at each clock edge, by the cycle they close
  typedef struct {
    bit cfg_ready;
    bit cfg_clearing;
    bit evt_valid;
    bit evt_ready;
  } port_sample_t;
  port_sample_t port_samples [longint unsigned];
  bit sample_ports = 0;

  always @(posedge clk)
    if (sample_ports) port_samples[cycle] = '{cfg_ready, cfg_clearing, evt_valid, evt_ready};

  task automatic pulse_reset(int length);
    rst_n <= 0;
    repeat (length) @(negedge clk);
    rst_n <= 1;
  endtask

  // rst_n low in cycles X to X + length - 1 puts the tile in reset in cycles X + 1 to X + length
  task automatic check_reset_cycles(string what, longint unsigned fall, int length);
    for (int n = 1; n <= length; n++) begin
      port_sample_t s;
      if (!port_samples.exists(fall + n)) begin
        fail($sformatf("%s: no port sample for reset cycle %0d of %0d", what, n, length));
        continue;
      end
      s = port_samples[fall + n];
      if (s.cfg_ready) fail($sformatf("%s: cfg_ready high in reset cycle %0d of %0d", what, n, length));
      if (!s.cfg_clearing) fail($sformatf("%s: cfg_clearing low in reset cycle %0d of %0d", what, n, length));
      if (s.evt_valid) fail($sformatf("%s: evt_valid high in reset cycle %0d of %0d", what, n, length));
      if (s.evt_valid && s.evt_ready) fail($sformatf("%s: record transferred in reset cycle %0d of %0d", what, n, length));
    end
  endtask

  task automatic wait_clear_end(string what);
    int n;
    n = 0;
    while (cfg_clearing !== 1'b0 && n < 300) begin
      @(negedge clk);
      n++;
    end
    if (n >= 300) fail($sformatf("%s: clear never ends", what));
  endtask

  task automatic run_reset_port_cycle();
    int lengths [3] = '{1, 2, 4};
    longint unsigned fall;
    longint unsigned taken;
    bit accepted;
    string what;
    start();
    sample_ports = 1;

    // a map write presented from the first reset cycle and held until taken
    foreach (lengths[i]) begin
      what = $sformatf("write behind a %0d-cycle reset", lengths[i]);
      idle(4);
      fall = cycle;
      model.reset();
      fork
        pulse_reset(lengths[i]);
        begin
          @(negedge clk);
          cfg_valid <= 1;
          cfg_write <= 1;
          cfg_addr <= 16'h0107;
          cfg_wdata <= 64'h142;
          do @(posedge clk); while (!cfg_ready && cycle < fall + 40);
          accepted = cfg_ready;
          taken = cycle;
          @(negedge clk);
          cfg_valid <= 0;
        end
      join
      idle(2);
      if (!port_samples[fall].cfg_ready || port_samples[fall].cfg_clearing)
        fail($sformatf("%s: tile not idle when rst_n fell", what));
      check_reset_cycles(what, fall, lengths[i]);
      if (!accepted) begin
        fail($sformatf("%s: write of 0107 never taken", what));
      end else if (taken <= fall + longint'(lengths[i])) begin
        fail($sformatf("%s: write of 0107 taken in cycle X + %0d, inside the reset", what, taken - fall));
      end else begin
        model.write_register(16'h0107, 64'h142);
      end
      wait_clear_end(what);
      read_expect(16'h0107, 64'h142);
      wait_reads();
    end

    // read answers held by evt_ready low when rst_n falls, with evt_ready raised in the first reset cycle
    foreach (lengths[i]) begin
      what = $sformatf("answers held over a %0d-cycle reset", lengths[i]);
      evt_ready <= 0;
      read_reg(16'h0001);
      read_reg(16'h0107);
      idle(30);
      fall = cycle;
      ignore_records = 1;
      model.reset();
      fork
        pulse_reset(lengths[i]);
        begin
          @(negedge clk);
          evt_ready <= 1;
        end
      join
      idle(2);
      if (!port_samples[fall].evt_valid || port_samples[fall].evt_ready)
        fail($sformatf("%s: no record waiting when rst_n fell", what));
      if (!port_samples[fall + 1].evt_ready) fail($sformatf("%s: evt_ready low in reset cycle 1", what));
      check_reset_cycles(what, fall, lengths[i]);

      // answers in flight are lost, so any later one is reported as unasked
      reads.delete();
      ignore_records = 0;
      wait_clear_end(what);
      read_reg(16'h0001);
      read_reg(16'h0107);
      configure_basic();
      read_reg(16'h0001);
      wait_reads();
    end
    sample_ports = 0;
    finish_checks();
  endtask

  task automatic run_connections();
    start();
    setup_pair(0, 8'h12, 8'h37);
    setup_pair(1, 8'hA5, 8'h04);
    setup_pair(2, 8'h37, 8'h12);
    latency_valid = 1;
    word_gap_pct = 25;
    conn.rich = 1;
    fork
      traffic(0, 400, 8, 0, 3);
      traffic(1, 400, 8, 0, 3);
    join
    finish_checks();
  endtask

  // cases of tests/cases: requests, responses and lane reads on context c, PSNs counted from its next PSN
  string class_names [10] = '{"REQ_GAP", "OPSEQ", "RTX_BAD", "ACK_UNSENT", "ACK_READ", "MSN_BAD", "RNR_RETRY",
                              "NAK_FATAL", "TIMEOUT", "MALFORMED"};

  function automatic void split(string line, ref string words [$]);
    string word;
    word = "";
    words.delete();
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == 8'h20 || line[i] == 8'h09 || line[i] == 8'h0A || line[i] == 8'h0D) begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
    if (word.len() > 0) words.push_back(word);
  endfunction

  task automatic run_case(string name, int c);
    int file;
    string line;
    string words [$];
    bit [23:0] p;
    bit [63:0] lane;
    bit [7:0] syndrome;
    int msn_ahead;
    longint unsigned counted [10];
    int expected [10];
    p = conn.next_psn[c];
    foreach (counted[i]) counted[i] = model.counter[i];
    foreach (expected[i]) expected[i] = 0;
    file = $fopen({"tests/cases/", name, ".trace"}, "r");
    if (file == 0) begin
      fail({"no case file for ", name});
      return;
    end
    while ($fgets(line, file) > 0) begin
      split(line, words);
      if (words.size() == 0 || words[0][0] == 8'h23) continue;
      case (words[0])
        "expect":
          for (int i = 1; i + 1 < words.size(); i += 2) begin
            bit known;
            known = 0;
            foreach (class_names[k]) if (class_names[k] == words[i]) begin
              expected[k] = words[i + 1].atoi();
              known = 1;
            end
            if (!known) fail({name, ": unknown class ", words[i]});
          end
        "rnr_limit": begin
          lane = lane_value(model.ctx[c], 0);
          lane[57:55] = 3'(words[1].atoi());
          write_reg(16'h8000 | 16'(c), lane);
        end
        "request":
          send_request(c, 8'(words[1].atohex()), p + 24'(words[2].atoi()), words.size() > 3 ? 32'(words[3].atoi()) : 32'd0);
        "response": begin
          syndrome = words.size() > 3 ? 8'(words[3].atohex()) : 8'h1F;
          msn_ahead = words.size() > 4 ? words[4].substr(4, words[4].len() - 1).atoi() : 0;
          send_response(c, 8'(words[1].atohex()), p + 24'(words[2].atoi()), syndrome, msn_ahead);
        end
        "read": begin
          read_reg(16'h8000 | 16'(words[1].atoi() << 12) | 16'(c));
          wait_reads();
        end
        default:
          fail({name, ": unknown step ", words[0]});
      endcase
    end
    $fclose(file);
    wait_reads();
    conn.resync(c);
    for (int i = 0; i < 10; i++)
      if (model.counter[i] - counted[i] != longint'(expected[i]))
        fail($sformatf("%s: %0d events of class %s, %0d expected", name, model.counter[i] - counted[i], class_names[i], expected[i]));
  endtask

  task automatic run_cases(string names [$], int contexts [$]);
    foreach (names[i]) run_case(names[i], contexts[i]);
  endtask

  task automatic run_bidirectional();
    start();
    setup_pair(0, 8'h21, 8'h43);
    setup_pair(1, 8'h22, 8'h44, 5'd0, 3'd2);
    setup_pair(2, 8'h23, 8'h45);
    setup_pair(3, 8'h24, 8'h46);
    setup_pair(4, 8'h25, 8'h47);
    latency_valid = 1;
    fork
      traffic(0, 600, 0, 0, 1);
      traffic(1, 600, 0, 0, 1);
    join
    idle(10);
    run_cases('{"rnr_nak_duplicated", "rnr_nak_duplicated", "read_executed_twice", "read_executed_twice",
                "goback_overtaken_by_nak", "goback_overtaken_by_nak", "una_past_rtx_psn", "una_past_rtx_psn"},
              '{2, 3, 4, 5, 6, 7, 8, 9});
    finish_checks();
    no_events();
  endtask

  task automatic run_checks();
    header_t h;
    int c;
    bit [23:0] p;
    bit [15:0] bad_addresses [9] = '{16'h0004, 16'h0022, 16'h00FF, 16'h0300, 16'h8100, 16'h9100, 16'hB000, 16'hC005, 16'hFFFF};
    bit [23:0] wide_una [8] = '{24'h000100, 24'h000100, 24'hF3C1FF, 24'h5A5B00, 24'h000100, 24'hFFFF00, 24'h000100, 24'h000000};
    bit [23:0] wide_npsn [8] = '{24'h800100, 24'h800100, 24'h73C1FF, 24'hDA5B00, 24'h0000FF, 24'hFFFEFF, 24'h0000FF, 24'h800000};
    bit [7:0] wide_opcode [8] = '{8'h11, 8'h0D, 8'h11, 8'h0E, 8'h11, 8'h0D, 8'h11, 8'h10};
    bit [23:0] wide_move [8] = '{24'h7FFFFE, 24'h7FFFFF, 24'h7FFEFF, 24'h7FFF00, 24'hFFFFFD, 24'hFFFFFE, 24'h7FFFFF, 24'h7FFFFE};
    start();
    setup_pair(0, 8'h11, 8'h22);
    setup_pair(1, 8'h33, 8'h44);
    setup_pair(2, 8'h55, 8'h66);
    setup_pair(3, 8'h77, 8'h88, 5'd29);
    setup_pair(4, 8'h99, 8'hAA);
    setup_pair(5, 8'hBB, 8'hCC);
    setup_pair(6, 8'hDD, 8'hD0);
    setup_pair(7, 8'hD1, 8'hD2);
    latency_valid = 1;
    word_gap_pct = 30;

    run_cases('{"retries_and_syndromes", "link_copy_after_nak", "lost_rnr_nak", "goback_rules", "rtx_pend_kept",
                "wide_window_nak"}, '{0, 2, 8, 10, 12, 14});

    // PMTU codes 7 and 0 act as 5 and 1, TMO_SHIFT 3 as 2
    c = 4;
    p = conn.next_psn[c];
    write_reg(16'h0002, {54'h0, 2'd3, 5'h0, 3'd7});
    idle(4);
    send_request(c, 8'h0C, p, 32'd9000);
    write_reg(16'h0002, {54'h0, 2'd3, 5'h0, 3'd0});
    idle(4);
    send_request(c, 8'h0C, p + 3, 32'd600);
    send_request(c, 8'h0C, p + 6, 32'd0);
    send_request(c, 8'h04, p + 7);
    read_reg(16'h0002);
    read_reg(16'h8000 | 16'(c), 64'hFFFF_FFFF_FFFF_FFFF);
    send_response(c, 8'h0F, p + 2);
    send_response(c, 8'h11, p + 7);
    conn.resync(c);

    // timeout at code 29, due only with the shift taken as 2
    c = 6;
    send_request(c, 8'h04, conn.next_psn[c]);
    conn.next_psn[c]++;
    jumps_requested++;
    idle(400);
    model.scan_all(timestamp - 10);
    send_response(c, 8'h11, conn.next_psn[c] - 1);
    write_reg(16'h0002, {54'h0, 2'd2, 5'h0, 3'd3});
    idle(4);
    conn.resync(c);

    // MALFORMED headers, decided before the map
    send(conn.packet_for(4, 1, 8'h15, 24'h123456));
    idle(4);
    send(make_header(0, 8'h1A, {16'h7777, 8'h66}, 24'h000042));
    idle(4);
    send(make_header(1, 8'h18, {base1, 8'hEE}, 24'h000043));
    idle(4);
    h = conn.packet_for(4, 1, 8'h04, 24'h000044);
    h.lnh = 3;
    h.words = 1;
    send(h);
    idle(4);
    h = conn.packet_for(4, 1, 8'h0C, 24'h000045);
    h.words = 1;
    send(h);
    idle(4);
    h = conn.packet_for(5, 0, 8'h11, 24'h000046);
    h.lnh = 3;
    h.words = 1;
    send(h);
    idle(4);
    h = conn.packet_for(4, 1, 8'h13, 24'h000047);
    h.lnh = 3;
    h.words = 2;
    send(h);
    idle(4);

    // untracked headers
    write_reg(16'h01F0, {55'h0, 1'b1, 8'd201});
    idle(4);
    h = conn.packet_for(2, 1, 8'h04, conn.next_psn[2]);
    h.lnh = 0;
    send(h);
    idle(2);
    h.lnh = 1;
    send(h, 2);
    idle(2);
    h = conn.packet_for(2, 1, 8'h64, conn.next_psn[2]);
    send(h);
    idle(2);
    h = conn.packet_for(2, 0, 8'h11, conn.next_psn[2] - 1);
    h.dest_qp[23:8] = 16'h5555;
    send(h);
    idle(2);
    send(make_header(1, 8'h11, {base1, 8'hEE}, 24'h0));
    idle(2);
    send(make_header(0, 8'h04, {base0, 8'hF0}, 24'h0));
    idle(2);
    h = conn.packet_for(2, 1, 8'h04, conn.next_psn[2]);
    h.lnh = 3;
    send(h);
    conn.next_psn[2]++;
    conn.msn_sent[2]++;
    idle(6);

    // SOP rule: an SOP in the cycle after an accepted SOP is dropped with its words
    c = 2;
    repeat (6) begin
      h = conn.packet_for(c, 1, 8'h04, conn.next_psn[c]);
      conn.next_psn[c]++;
      send(h);
      h = conn.packet_for(c, 1, 8'h04, conn.next_psn[c] + 7);
      send(h, $urandom % 3, 0);
      model.count(CNT_DROP_SOP);
      idle(3);
      h = conn.packet_for(c, 0, 8'h11, conn.next_psn[c] - 1);
      h.msn = model.ctx[c].msn;
      send(h);
      idle(4);
    end

    // reserved lane bits are stored as written
    write_reg(16'h9000 | 16'(9), 64'h0000_0000_0000_ABCD);
    write_reg(16'hA000 | 16'(9), 64'h0000_0000_0000_005A);
    read_reg(16'h9000 | 16'(9));
    read_reg(16'hA000 | 16'(9));

    // responses that move una by nearly 2^23 PSNs or by 2^24 - 2. Only a move ahead of una restarts the
    // timer, so otherwise tmo_flagged stays set and sent_tick keeps its value.
    for (int k = 8; k < 12; k++) setup_pair(k, 8'(k + 88), 8'(k + 120));
    for (int i = 0; i < 8; i++) begin
      c = 16 + i;
      write_reg(16'hA000 | 16'(c), {32'hDEAD_0000, 32'h0});
      write_reg(16'h8000 | 16'(c), {1'b1, 5'd0, 3'd7, 3'd0, 3'd0, 1'b1, wide_npsn[i], wide_una[i]});
      idle(4);
      send_response(c, wide_opcode[i], wide_una[i] + wide_move[i], 8'h00);
      read_reg(16'h8000 | 16'(c));
      read_reg(16'hA000 | 16'(c), model.ctx[c].sent_tick == 32'hDEAD_0000 ? '1 : 64'hFFFF_FFFF);
      conn.resync(c);
    end

    // bad addresses: reads answer with an error, writes are ignored
    write_reg(16'h0000, 64'hFFFF);
    write_reg(16'h0003, 64'h1);
    write_reg(16'h0005, 64'h1234);
    write_reg(16'h0300, 64'h1FF);
    write_reg(16'hB000, 64'h1);
    write_reg(16'h8100, 64'h1);
    foreach (bad_addresses[i]) read_reg(bad_addresses[i]);
    read_reg(16'h0000);
    read_reg(16'h0002);
    read_reg(16'h8000);
    read_reg(16'h80FF);
    wait_reads();

    // counter write clears
    write_reg(16'h001D, 0);
    finish_checks();
    for (int i = 0; i < 10; i++)
      if (final_counter[i] == 0) fail($sformatf("class %0d never raised", i + 1));
    if (model.timeouts.size() != 1) fail("the timeout case gave no timeout");
  endtask

  task automatic run_backpressure();
    start();
    for (int k = 0; k < 4; k++) setup_pair(k, 8'(k + 1), 8'(k + 100));
    allow_drop = 1;
    evt_ready <= 0;
    fork
      traffic(0, 40, 100, 0, 4);
      traffic(1, 40, 100, 0, 4);
      begin
        idle(20);
        read_reg(16'h0001);
      end
    join
    idle(20);
    evt_ready <= 1;
    wait_reads();
    idle(40);
    traffic(0, 4, 100, 0, 4);
    idle(40);
    if (dropped_records == 0) fail("no record was dropped");
    if (lost_flags != 1) fail($sformatf("%0d records carry the lost flag", lost_flags));
    dropped_records += model.expected[1].size();
    model.expected[1].delete();
    model.counter[CNT_LOST] = dropped_records;
    finish_checks();
  endtask

  task automatic run_ready_toggle();
    start();
    for (int k = 0; k < 6; k++) setup_pair(62 + k, 8'(k + 1), 8'(k + 100));
    word_gap_pct = 20;
    conn.rich = 1;
    fork
      fork
        traffic(0, 400, 30, 5, 6, 0, 62);
        traffic(1, 400, 30, 5, 6, 0, 62);
      join
      forever begin
        @(negedge clk);
        evt_ready <= !evt_ready;
      end
    join_any
    disable fork;
    evt_ready <= 1;
    finish_checks();
  endtask

  // three-word headers followed at once by one-word packets fill the queue wait of two, on direction e
  task automatic long_headers(int e);
    header_t h;
    conn.resync(e);
    conn.resync(2 + e);
    repeat (15) begin
      h = conn.packet_for(e, 1, 8'h0C, conn.next_psn[e]);
      h.lnh = 3;
      h.dma_length = 32'd3000;
      conn.next_psn[e] += 3;
      send(h);
      h = conn.packet_for(e, 1, ($urandom % 2) ? 8'h04 : 8'h01, conn.next_psn[e] + (($urandom % 3 == 0) ? 2 : 0));
      conn.next_psn[e] = h.psn + 1;
      send(h);
      idle(1);
      h = conn.packet_for(e, 1, 8'h13, conn.next_psn[e]);
      h.lnh = 3;
      conn.next_psn[e]++;
      send(h);
      h = conn.packet_for(2 + e, 1, 8'h04, conn.next_psn[2 + e]);
      conn.next_psn[2 + e]++;
      send(h);
      idle(6);
      h = conn.packet_for(e, 0, ($urandom % 2) ? 8'h10 : 8'h11, conn.next_psn[e] - 1);
      idle(1);
      send(h);
      idle(9);
    end
    conn.resync(e);
  endtask

  task automatic run_read_during_burst();
    start();
    for (int k = 0; k < 6; k++) setup_pair(k, 8'(k + 1), 8'(k + 100));
    latency_valid = 1;
    conn.rich = 1;
    fork
      traffic(0, 400, 12, 0, 6);
      traffic(1, 400, 12, 0, 6);
      repeat (40) begin
        read_reg(16'h0001);
        idle(5);
      end
    join
    wait_reads();
    keep_history = 1;
    note_history(0);
    fork
      traffic(0, 100, 40, 0, 6);
      traffic(1, 100, 40, 0, 6);
      repeat (30) begin
        read_window(16'h8000 | 16'(($urandom % 3) << 12) | 16'($urandom % 12));
        idle(5);
      end
    join
    wait_reads();

    // reads in the idle slots of direction 1, each right behind a header slot on the same context
    conn.resync(0);
    history[0].delete();
    note_history(cycle);
    fork
      for (int n = 0; n < 120; n++) begin
        send(conn.packet_for(0, 1, conn.in_message[0] ? 8'h02 : 8'h04, conn.next_psn[0]));
        conn.next_psn[0]++;
        conn.msn_sent[0]++;
        conn.in_message[0] = 0;
        idle(n == 60 ? 2 : 1);
      end
      begin
        idle(8);
        repeat (30) begin
          read_window(16'h8000 | 16'(($urandom % 3) << 12), 1);
          idle($urandom % 4);
        end
      end
    join
    wait_reads();
    keep_history = 0;
    if (reads_answered != 100) fail($sformatf("%0d reads answered, 100 expected", reads_answered));
    idle(20);
    for (int e = 0; e < 2; e++) long_headers(e);
    finish_checks();
  endtask

  task automatic run_back_to_back_reads();
    bit [63:0] lane;
    longint unsigned taken [4];
    longint unsigned released;
    int order [$];
    start();
    for (int k = 0; k < 4; k++) setup_pair(k, 8'(k + 1), 8'(k + 100));
    evt_ready <= 0;

    // six violations, fewer than the FIFO holds
    for (int c = 0; c < 6; c++) begin
      send_request(c, 8'h04, conn.next_psn[c] + 4);
      conn.next_psn[c] += 5;
    end
    idle(10);

    // two context reads accepted in consecutive cycles while the records hold the output; the second
    // waits at the head for the response buffer with a write behind it, and the next access is refused
    lane = {1'b0, 5'd0, 3'd7, 3'd0, 4'd0, 24'h000777, 24'h000777};
    fork
      begin
        read_reg(16'h8000 | 16'(3));
        taken[0] = last_taken;
        read_reg(16'h9000 | 16'(9));
        taken[1] = last_taken;
        write_reg(16'h9000 | 16'(9), lane);
        taken[2] = last_taken;
        write_reg(16'h02F1, {55'h0, 1'b1, 8'h09});
        taken[3] = last_taken;
      end
      begin
        idle(60);
        released = cycle;
        log_transfers = 1;
        evt_ready <= 1;
      end
    join
    if (taken[1] != taken[0] + 1) fail($sformatf("reads taken in cycles %0d and %0d, not back to back", taken[0], taken[1]));
    if (taken[2] >= released) fail("no room behind a read that waits for the response buffer");
    if (taken[3] <= released) fail("an access was taken past a full skid buffer");
    wait_reads();
    idle(20);

    // the first answer has waited 16 cycles, so it follows the record in the output stage, and the second
    // waits for the five records behind
    order = '{1, 2, 1, 1, 1, 1, 1, 2};
    if (transfers != order) fail($sformatf("transfers after the release %p, expected %p", transfers, order));
    log_transfers = 0;
    read_reg(16'h9000 | 16'(9));
    read_reg(16'h02F1);
    wait_reads();
    if (reads_answered != 4) fail($sformatf("%0d reads answered, 4 expected", reads_answered));
    finish_checks();
  endtask

  // in the clear a context write waits at the head of the skid buffer with a map read behind it and a
  // register read held at the port, whose address names another map entry; once for each map, so that
  // one of the two map reads comes to the head in a cycle where its map's read port is free
  task automatic run_map_read_behind_wait();
    bit [63:0] lane;
    start();
    lane = {1'b0, 5'd2, 3'd5, 3'd0, 4'd0, 24'h000456, 24'h000400};
    for (int m = 0; m < 2; m++) begin
      rst_n <= 0;
      idle(2);
      in_reset = 1;
      model.reset();
      idle(6);
      rst_n <= 1;
      @(negedge clk);
      in_reset = 0;
      write_reg(16'h0100 << m | 16'h005C, {55'h0, 1'b1, 8'h3A});
      write_reg(16'h8000 | 16'(m + 6), lane);
      if (cfg_clearing !== 1'b1) fail("clear over before the context write was taken");
      read_reg(16'h0100 << m | 16'h005C);
      read_reg(16'h0002);
      wait_reads();
      read_reg(16'h8000 | 16'(m + 6));
      read_reg(16'h0100 << m | 16'h0002);
      wait_reads();
    end
    finish_checks();
    run_map_races();
    map_access_stress();
  endtask

  // map writes against lookups of the same entry. A write taken at the port in cycle T is performed at the
  // head of the skid buffer in T + 1 and holds from T + 2. A header whose last word is at the port in cycle
  // P reaches the queue head in P + 2, has its I stage in the next cycle of its direction that the queue
  // leaves free, and its record is on evt_ 5 cycles after the I stage.
  bit slot_parity [2];

  function automatic longint unsigned slot_after(bit dir, longint unsigned ready);
    return ready % 2 == slot_parity[dir] ? ready : ready + 1;
  endfunction

  typedef struct {
    header_t h;
    int at;
  } race_head_t;

  typedef struct {
    bit write;
    bit [15:0] addr;
    bit [63:0] data;
    int at;
  } cfg_op_t;

  // headers and configuration accesses, each started at its cycle from now; every header is checked for
  // the entry it finds and for the cycle of its record, every access for the cycle it is taken
  task automatic race_trial(string what, race_head_t heads [$], cfg_op_t ops [$]);
    longint unsigned start;
    longint unsigned last [$];
    longint unsigned slot [$];
    longint unsigned ready [2];
    longint unsigned want [2][$];
    longint unsigned got [2][$];
    longint unsigned finish;
    bit [8:0] prior [2][256];
    bit [31:0] stamp;
    start = cycle;
    stamp = timestamp;
    prior = model.map;
    ready[0] = 0;
    ready[1] = 0;
    finish = start;

    // the entry each header finds, from the writes performed before its I stage
    foreach (heads[i]) begin
      header_t h;
      int size;
      h = heads[i].h;
      last.push_back(start + longint'(heads[i].at) + header_words(h) - 1);
      slot.push_back(slot_after(h.dir, last[i] + 2 > ready[h.dir] ? last[i] + 2 : ready[h.dir]));
      ready[h.dir] = slot[i] + 1;
      model.map = prior;
      foreach (ops[j])
        if (ops[j].write && start + longint'(ops[j].at) + 2 <= slot[i]) model.write_register(ops[j].addr, ops[j].data);
      size = model.expected[h.dir].size();
      model.header(h, last[i], stamp + 32'(last[i] - start));
      if (model.expected[h.dir].size() != size) want[h.dir].push_back(slot[i] + 5 - start);
      if (slot[i] + 8 > finish) finish = slot[i] + 8;
    end
    model.map = prior;
    foreach (ops[j]) if (start + longint'(ops[j].at) + 6 > finish) finish = start + longint'(ops[j].at) + 6;

    seen.delete();
    fork
      foreach (heads[i]) begin
        while (cycle < start + longint'(heads[i].at)) @(negedge clk);
        send(heads[i].h, 0, 0);
      end
      foreach (ops[j]) begin
        bit taken;
        bit bad;
        while (cycle < start + longint'(ops[j].at)) @(negedge clk);
        if (ops[j].write) begin
          cfg_access(1, ops[j].addr, ops[j].data, taken);
          model.write_register(ops[j].addr, ops[j].data);
        end else begin
          read_expect(ops[j].addr, model.read_register(ops[j].addr, tile_id, bad));
        end
        if (last_taken != start + longint'(ops[j].at))
          fail($sformatf("%s: access %h taken in cycle %0d, planned for %0d", what, ops[j].addr, last_taken - start, ops[j].at));
      end
    join
    while (cycle < finish) @(negedge clk);
    wait_reads();

    foreach (seen[i]) got[seen[i].dir].push_back(seen[i].at - start);
    for (int d = 0; d < 2; d++) begin
      if (got[d] != want[d])
        fail($sformatf("%s: records of direction %0d in cycles %p, expected in %p", what, d, got[d], want[d]));
      if (model.expected[d].size() != 0) begin
        fail($sformatf("%s: %0d records of direction %0d not seen", what, model.expected[d].size(), d));
        model.expected[d].delete();
      end
    end
  endtask

  function automatic header_t race_ack(bit dir, bit [7:0] entry);
    return make_header(dir, 8'h11, {dir ? base1 : base0, entry}, 24'h000500);
  endfunction

  function automatic cfg_op_t map_write_op(bit map, bit [7:0] entry, bit [8:0] value, int at);
    return '{1, (map ? 16'h0200 : 16'h0100) | 16'(entry), 64'(value), at};
  endfunction

  function automatic cfg_op_t map_read_op(bit map, bit [7:0] entry, int at);
    return '{0, (map ? 16'h0200 : 16'h0100) | 16'(entry), 64'h0, at};
  endfunction

  task automatic set_entry(bit map, bit [7:0] entry, bit [8:0] value);
    write_reg((map ? 16'h0200 : 16'h0100) | 16'(entry), 64'(value));
    idle(4);
  endtask

  // waits until the cycle offset from now falls on the given parity
  task automatic align(int offset, bit parity);
    while ((cycle + longint'(offset)) % 2 != longint'(parity)) @(negedge clk);
  endtask

  // rows 0, 255 and one inside, with indexes 0 and 255 and in both banks; ACKs outside the window give
  // ACK_UNSENT with the index found and change no context, requests ahead of npsn give REQ_GAP on index ^ 1
  task automatic run_map_races();
    bit [7:0] rows [3] = '{8'h00, 8'hFF, 8'h5C};
    bit [7:0] index_a [3] = '{8'h00, 8'hFF, 8'h37};
    bit [7:0] index_b [3] = '{8'hFF, 8'h00, 8'hA6};
    bit [7:0] neighbour [3] = '{8'h01, 8'h10, 8'hFF};
    bit [8:0] old_entry [3];
    bit [8:0] new_entry [3];
    bit [23:0] request_psn;
    race_head_t heads [$];
    cfg_op_t ops [$];
    start();
    latency_valid = 1;
    log_seen = 1;
    foreach (index_a[i])
      foreach (index_a[j]) begin
        write_reg(16'h8000 | 16'(index_a[i] ^ 8'(j == 2)), {1'b1, 5'd0, 3'd7, 3'd0, 4'd0, 24'h000100, 24'h000100});
        write_reg(16'h8000 | 16'(index_b[i] ^ 8'(j == 2)), {1'b1, 5'd0, 3'd7, 3'd0, 4'd0, 24'h000100, 24'h000100});
      end

    // the cycle parity of each direction's lookups, from the latency of a lone header
    for (int d = 0; d < 2; d++) begin
      longint unsigned arrival;
      set_entry(d, 8'h00, {1'b1, 8'h37});
      seen.delete();
      arrival = cycle;
      send(race_ack(d, 8'h00));
      idle(14);
      if (seen.size() != 1 || !(seen[0].at - arrival inside {7, 8})) begin
        fail($sformatf("lone header of direction %0d: %0d records, latency %0d", d, seen.size(),
                       seen.size() == 0 ? 0 : seen[0].at - arrival));
        slot_parity[d] = d;
      end else begin
        slot_parity[d] = 1'((seen[0].at - 5) % 2);
      end
    end
    if (slot_parity[0] == slot_parity[1]) fail("lookups of both directions on one cycle parity");

    // one header, with a queue wait of 0 or 1, against a write of its entry from 6 cycles before its I
    // stage to 2 after: valid to valid, invalid to valid and valid to invalid with index bits set
    for (int m = 0; m < 2; m++)
      foreach (rows[i])
        for (int change = 0; change < 3; change++)
          for (int wait_cycles = 0; wait_cycles < 2; wait_cycles++)
            for (int at = 0; at < 9; at++) begin
              old_entry = '{{1'b1, index_a[i]}, {1'b0, index_a[i]}, {1'b1, index_b[i]}};
              new_entry = '{{1'b1, index_b[i]}, {1'b1, index_a[i]}, {1'b0, ~index_a[i]}};
              set_entry(m, rows[i], old_entry[change]);
              align(6, slot_parity[m] ^ 1'(wait_cycles));
              heads = '{'{race_ack(m, rows[i]), 4}};
              ops = '{map_write_op(m, rows[i], new_entry[change], at)};
              race_trial($sformatf("map %0d row %h from %h to %h, wait %0d, write taken %0d cycles before the I stage", m,
                                   rows[i], old_entry[change], new_entry[change], wait_cycles, 6 + wait_cycles - at), heads, ops);
            end

    // a three-word header followed at once by a one-word packet: the second waits 2 cycles, and its address
    // comes from the queue's spare entry. The first is on the same row or on another, and the write falls
    // before, between and after the two lookups.
    request_psn = 24'h000200;
    for (int m = 0; m < 2; m++)
      foreach (rows[i])
        for (int same = 0; same < 2; same++)
          for (int at = 0; at < 11; at++) begin
            header_t h;
            set_entry(m, rows[i], {1'b1, index_a[i]});
            if (!same) set_entry(m, rows[i] ^ 8'h81, {1'b1, index_b[i]});
            align(6, !slot_parity[m]);
            h = make_header(m, 8'h0A, {m ? base1 : base0, same ? rows[i] : rows[i] ^ 8'h81}, request_psn);
            h.lnh = 3;
            h.dma_length = 32'd64;
            request_psn += 24'd16;
            heads = '{'{h, 2}, '{race_ack(m, rows[i]), 5}};
            ops = '{map_write_op(m, rows[i], {1'b1, index_b[i]}, at)};
            race_trial($sformatf("map %0d row %h behind row %h, queue wait 1 then 2, write taken in cycle %0d of 11", m, rows[i],
                                 h.dest_qp[7:0], at), heads, ops);
          end

    // both directions on the same row in consecutive slots, each map written in turn
    foreach (rows[i])
      for (int first_dir = 0; first_dir < 2; first_dir++)
        for (int at = 0; at < 9; at++) begin
          set_entry(0, rows[i], {1'b1, index_a[i]});
          set_entry(1, rows[i], {1'b1, index_a[i]});
          align(6, slot_parity[first_dir]);
          heads = '{'{race_ack(first_dir, rows[i]), 4}, '{race_ack(!first_dir, rows[i]), 5}};
          ops = '{map_write_op(first_dir, rows[i], {1'b1, index_b[i]}, at),
                  map_write_op(!first_dir, rows[i], {1'b1, index_b[i]}, at + 1)};
          race_trial($sformatf("row %h in consecutive slots from direction %0d, writes taken in cycles %0d and %0d of 9",
                               rows[i], first_dir, at, at + 1), heads, ops);
        end

    // a configuration read of the other map's row in the lookup cycle, behind a write of that row, and a
    // read of the looked-up row right behind
    for (int m = 0; m < 2; m++)
      foreach (rows[i]) begin
        set_entry(m, rows[i], {1'b1, index_a[i]});
        set_entry(!m, rows[i], {1'b1, index_a[i]});
        align(6, slot_parity[m]);
        heads = '{'{race_ack(m, rows[i]), 4}};
        ops = '{map_write_op(!m, rows[i], {1'b1, index_b[i]}, 4), map_read_op(!m, rows[i], 5), map_read_op(m, rows[i], 6)};
        race_trial($sformatf("map %0d row %h looked up while the other map's row is written and read", m, rows[i]), heads, ops);
      end

    // writes of rows that share the group or the row select with the looked-up row, and of the other map's
    // row, performed in the lookup cycle and the one before
    for (int m = 0; m < 2; m++)
      foreach (rows[i])
        foreach (neighbour[n])
          for (int early = 0; early < 2; early++) begin
            set_entry(m, rows[i], {1'b1, index_a[i]});
            align(6, slot_parity[m]);
            heads = '{'{race_ack(m, rows[i]), 4}};
            ops = '{map_write_op(n == 2 ? !m : m, rows[i] ^ (n == 2 ? 8'h00 : neighbour[n]), {1'b1, index_b[i]}, 5 - early)};
            race_trial($sformatf("map %0d row %h looked up while %s is written, %0d cycles before", m, rows[i],
                                 n == 2 ? "the other map's row" : $sformatf("row %h", rows[i] ^ neighbour[n]), early), heads, ops);
          end

    for (int e = 0; e < 512; e++) read_reg(16'h0100 + 16'(e));
    wait_reads();
    log_seen = 0;
    finish_checks();
  endtask

  // map accesses at random on a few rows of both maps during traffic, so that accesses to one row come
  // back to back in both phases and behind lookups, mixed with context accesses that wait at the head for
  // an idle slot with a map access behind them. Configuration accesses are performed in order and the
  // contexts 200 to 207 carry no traffic, so every read is exact.
  task automatic map_access_stress();
    bit [7:0] rows [8] = '{8'h00, 8'h01, 8'h10, 8'h11, 8'h5C, 8'hEF, 8'hFE, 8'hFF};
    for (int k = 0; k < 6; k++) setup_pair(k, 8'(8'h20 + k), 8'(8'h30 + k));
    conn.rich = 1;
    fork
      traffic(0, 400, 10, 5, 6);
      traffic(1, 400, 10, 5, 6);
      repeat (500) begin
        bit [15:0] address;
        address = (($urandom % 2) ? 16'h0200 : 16'h0100) | 16'(rows[$urandom % 8]);
        case ($urandom % 7)
          0, 1: write_reg(address, {$urandom, $urandom});
          2: read_reg(($urandom % 2) ? 16'h0100 | 16'(8'h30 + $urandom % 6) : 16'h0200 | 16'(8'h20 + $urandom % 6));
          3: write_reg(16'h8000 | 16'(($urandom % 3) << 12) | 16'(200 + $urandom % 8), {1'b0, 31'($urandom), $urandom});
          4: read_reg(16'h8000 | 16'(($urandom % 3) << 12) | 16'(200 + $urandom % 8));
          default: read_reg(address);
        endcase
        if ($urandom % 2) idle($urandom % 3);
      end
    join
    wait_reads();
    conn.rich = 0;
    finish_checks();
  endtask

  task automatic wait_ticks(int n);
    bit [31:0] from;
    from = timestamp;
    while (32'(timestamp - from) < n) @(negedge clk);
  endtask

  // an outstanding context written directly, with its timeout code and sent_tick
  task automatic due_context(int c, bit [4:0] code, bit [31:0] sent);
    write_reg(16'hA000 | 16'(c), {sent, 32'h0});
    write_reg(16'h9000 | 16'(c), 64'h0);
    write_reg(16'h8000 | 16'(c), {1'b1, code, 3'd7, 3'd0, 4'd0, 24'h000101, 24'h000100});
  endtask

  task automatic run_timeout_wrap();
    header_t h;
    bit [31:0] now;
    int first;
    int second;
    int distance;

    // a tick is longer than a scanner round, so a timeout is flagged in exactly the tick it falls due
    tick_div = 300;
    load_value = 32'hFFFF_FFF0;
    start();
    exact_timeouts = 1;
    write_reg(16'h0002, {54'h0, 2'd1, 5'h0, 3'd3});
    setup_pair(0, 8'h01, 8'h02, 5'd3);
    setup_pair(1, 8'h03, 8'h04, 5'd5);
    setup_pair(2, 8'h05, 8'h06, 5'd0);
    setup_pair(3, 8'h07, 8'h08, 5'd30);
    setup_pair(4, 8'h09, 8'h0A, 5'd31);
    setup_pair(5, 8'h0B, 8'h0C, 5'd30);

    // requests sent just below 2^32, so 16 and 64 ticks later lie beyond the wrap
    while (tick_phase > 200) @(negedge clk);
    for (int c = 0; c < 10; c += 2) begin
      h = conn.packet_for(c, 1, 8'h04, conn.next_psn[c]);
      conn.next_psn[c]++;
      send(h);
      idle(1);
    end
    if (timestamp[31:4] != 28'hFFFF_FFF) fail($sformatf("requests sent at tick %h", timestamp));
    wait_ticks(20);

    // a go-back copy restarts the timer of code 3
    while (tick_phase > 200) @(negedge clk);
    send(conn.packet_for(0, 1, 8'h04, conn.next_psn[0] - 1));
    wait_ticks(70);

    // after a jump of 2^31 the code 30 request is due at once, and a context set 2^31 - 4 ticks back falls due 4 ticks on
    jumps_requested++;
    wait_ticks(2);
    while (tick_phase > 200) @(negedge clk);
    now = timestamp;
    due_context(10, 5'd30, now + 32'd4 - 32'h8000_0000);
    wait_ticks(8);
    jumps_requested++;
    wait_ticks(3);
    finish_checks();
    if (model.timeouts.size() != 5) fail($sformatf("%0d timeouts in the wrap case, 5 expected", model.timeouts.size()));

    // every threshold exponent from 2 to 31: a context set 2^e - 4 ticks back falls due 4 ticks on, and
    // exponent 32 never
    timeout_records.delete();
    model.timeouts.delete();
    while (tick_phase > 100) @(negedge clk);
    now = timestamp;
    for (int code = 1; code < 32; code++)
      due_context(30 + code, 5'(code), now + 32'd4 - (code < 31 ? 32'd1 << (code + 1) : 32'h8000_0000));
    wait_ticks(8);
    finish_checks();
    if (model.timeouts.size() != 30) fail($sformatf("%0d timeouts in the threshold sweep, 30 expected", model.timeouts.size()));

    // the scanner waits behind configuration slots: with two contexts due in one tick, every context access
    // between their visits moves the second record back by exactly one cycle
    timeout_records.delete();
    model.timeouts.delete();
    while (tick_phase > 200) @(negedge clk);
    now = timestamp;
    due_context(20, 5'd1, now - 32'd3);
    due_context(148, 5'd1, now - 32'd3);
    while (timestamp == now) @(negedge clk);
    if (timeout_records.size() != 0) fail("timeout before the tick it falls due");
    while (timeout_records.size() == 0 && timestamp - now < 3) @(negedge clk);
    for (int c = 200; c < 224; c++) write_reg(16'hA000 | 16'(c), {32'(c), 32'h0});
    while (timeout_records.size() < 2 && timestamp - now < 4) @(negedge clk);
    if (timeout_records.size() != 2) begin
      fail($sformatf("%0d timeouts in the slot case, 2 expected", timeout_records.size()));
    end else begin
      distance = int'(timeout_records[1].index) - int'(timeout_records[0].index);
      if (distance < 0) distance += 256;
      if (timeout_records[1].arrival - timeout_records[0].arrival != longint'(distance + 24))
        fail($sformatf("scanner records %0d cycles apart for contexts %0d and %0d, expected %0d",
                       timeout_records[1].arrival - timeout_records[0].arrival, timeout_records[0].index,
                       timeout_records[1].index, distance + 24));
    end
    finish_checks();
  endtask

  initial begin
    for (int d = 0; d < 2; d++) begin
      rx_valid[d] = 0;
      rx_sop[d] = 0;
      rx_eop[d] = 0;
      rx_data[d] = 0;
    end
    @(negedge clk);
    case (test_name)
      "workload": run_workload();
      "connections_unrelated_qpn": run_connections();
      "bidirectional": run_bidirectional();
      "checks": run_checks();
      "timeout_wrap": run_timeout_wrap();
      "reset_mid_traffic": run_reset_mid_traffic();
      "first_cycle_after_reset": begin
        run_first_cycle_after_reset();
        run_reset_port_cycle();
      end
      "evt_backpressure": run_backpressure();
      "ready_toggle": run_ready_toggle();
      "read_during_burst": run_read_during_burst();
      "back_to_back_reads": run_back_to_back_reads();
      "map_read_behind_wait": run_map_read_behind_wait();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (latency_valid && min_latency <= max_latency) begin
      $display("latency %0d to %0d cycles", min_latency, max_latency);
      $display("FIGURE header_latency_cycles %0d", max_latency);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
