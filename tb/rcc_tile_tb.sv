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
  } read_t;
  read_t reads[$];
  bit [63:0] last_read;
  int reads_answered = 0;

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
            fail($sformatf("unexpected record %h (expected %0d in direction %0d)", evt_data, model.expected[dir].size(), dir));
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
              evt_data[119:104] != q.addr || evt_data[103:64] != 0 || ((evt_data[63:0] ^ q.data) & q.mask) != 0)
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
    @(negedge clk);
    cfg_valid <= 0;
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
  function automatic void put_byte(ref logic [255:0] words [4], input int b, input bit [7:0] v);
    words[b / 32][255 - 8 * (b % 32) -: 8] = v;
  endfunction

  function automatic header_t make_header(bit dir, bit [7:0] opcode, bit [23:0] dest_qp, bit [23:0] psn);
    header_t h;
    h.dir = dir;
    h.lnh = 2;
    h.opcode = opcode;
    h.dest_qp = dest_qp;
    h.psn = psn;
    h.syndrome = 0;
    h.msn = 0;
    h.dma_length = 0;
    h.words = 0;
    return h;
  endfunction

  // drives one packet from the current cycle; returns when its last word is on the port
  task automatic send(header_t h, int payload_words = 0, bit tracked_model = 1);
    logic [255:0] words [4];
    int base;
    int length;
    int total;
    int last;
    for (int w = 0; w < 4; w++) words[w] = {8{$urandom}};
    put_byte(words, 0, 8'h10);
    put_byte(words, 1, {4'h0, 2'b00, h.lnh});
    base = bth_offset(h);
    put_byte(words, base, h.opcode);
    put_byte(words, base + 1, 8'h00);
    put_byte(words, base + 2, 8'hFF);
    put_byte(words, base + 3, 8'hFF);
    put_byte(words, base + 4, 8'h00);
    put_byte(words, base + 5, h.dest_qp[23:16]);
    put_byte(words, base + 6, h.dest_qp[15:8]);
    put_byte(words, base + 7, h.dest_qp[7:0]);
    put_byte(words, base + 8, 8'h00);
    put_byte(words, base + 9, h.psn[23:16]);
    put_byte(words, base + 10, h.psn[15:8]);
    put_byte(words, base + 11, h.psn[7:0]);
    length = base + 12;
    if (has_reth(h.opcode)) begin
      for (int i = 0; i < 4; i++) put_byte(words, length + 12 + i, h.dma_length[31 - 8 * i -: 8]);
    end else if (has_aeth(h.opcode)) begin
      put_byte(words, length, h.syndrome);
      put_byte(words, length + 1, h.msn[23:16]);
      put_byte(words, length + 2, h.msn[15:8]);
      put_byte(words, length + 3, h.msn[7:0]);
    end
    if (cut_short(h)) begin
      total = h.words;
      last = total - 1;
    end else begin
      h.words = 0;
      total = header_words(h) + payload_words;
      last = header_words(h) - 1;
    end
    for (int w = 0; w < total; w++) begin
      rx_valid[h.dir] <= 1;
      rx_sop[h.dir] <= w == 0;
      rx_eop[h.dir] <= w == total - 1;
      rx_data[h.dir] <= words[w > 3 ? 3 : w];
      if (w == last && tracked_model) model.header(h, cycle, timestamp);
      @(negedge clk);
      rx_valid[h.dir] <= 0;
      rx_sop[h.dir] <= 0;
      rx_eop[h.dir] <= 0;
    end
  endtask

  // connections: pair k has contexts 2k (end a, sends on direction 0) and 2k+1 (end b)
  bit [23:0] qpn_a [64];
  bit [23:0] qpn_b [64];
  bit [23:0] next_psn [256];
  bit [23:0] acked [256];
  bit [23:0] msn_sent [256];
  bit in_message [256];
  bit [15:0] base0 = 16'h0012;
  bit [15:0] base1 = 16'h3400;

  task automatic setup_pair(int k, bit [7:0] low_a, bit [7:0] low_b, bit [4:0] tmo = 0, bit [2:0] rnr = 7);
    bit [23:0] start;
    qpn_a[k] = {base1, low_a};
    qpn_b[k] = {base0, low_b};
    write_reg(16'h0100 | low_b, {55'h0, 1'b1, 8'(2 * k + 1)});
    write_reg(16'h0200 | low_a, {55'h0, 1'b1, 8'(2 * k)});
    for (int e = 0; e < 2; e++) begin
      int c;
      c = 2 * k + e;
      start = 24'($urandom) | 24'hFFFF00 & {24{e[0]}};
      next_psn[c] = start;
      acked[c] = start;
      msn_sent[c] = 0;
      in_message[c] = 0;
      write_reg(16'h9000 | c, 64'h0);
      write_reg(16'hA000 | c, 64'h0);
      write_reg(16'h8000 | c, {1'b1, tmo, rnr, 3'd0, 4'd0, start, start});
    end
  endtask

  // destination of a packet of context c: requests go to the peer, responses to the owner
  function automatic header_t packet_for(int c, bit request, bit [7:0] opcode, bit [23:0] psn);
    int k;
    bit dir;
    bit [23:0] dest;
    k = c / 2;
    dir = c[0] ^ !request;
    dest = dir ? qpn_a[k] : qpn_b[k];
    return make_header(dir, opcode, dest, psn);
  endfunction

  // directed packets, each followed by a gap that keeps the slot order plain
  task automatic send_request(int c, bit [7:0] opcode, bit [23:0] psn, bit [31:0] dma_length = 0);
    header_t h;
    h = packet_for(c, 1, opcode, psn);
    h.dma_length = dma_length;
    send(h);
    idle(6);
  endtask

  task automatic send_response(int c, bit [7:0] opcode, bit [23:0] psn, bit [7:0] syndrome = 8'h1F, int msn_ahead = 0);
    header_t h;
    h = packet_for(c, 0, opcode, psn);
    h.syndrome = syndrome;
    h.msn = model.ctx[c].msn + 24'(msn_ahead);
    send(h);
    idle(6);
  endtask

  // bench state of a context taken over from the model after directed packets
  function automatic void resync(int c);
    next_psn[c] = model.ctx[c].npsn;
    acked[c] = model.ctx[c].una;
    msn_sent[c] = model.ctx[c].msn;
    in_message[c] = model.ctx[c].in_msg;
  endfunction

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

  // random traffic on one stream, given its direction slot; returns the header
  function automatic header_t next_packet(int c, bit request, int violation);
    header_t h;
    bit [7:0] op;
    if (request) begin
      if (violation == 1) next_psn[c] += 3;
      if (in_message[c]) op = ($urandom % 2) ? 8'h01 : 8'h02;
      else op = ($urandom % 2) ? 8'h04 : 8'h00;
      if (violation == 2) op = in_message[c] ? 8'h04 : 8'h01;
      h = packet_for(c, 1, op, violation == 3 ? next_psn[c] - 1 : next_psn[c]);
      if (violation != 3) begin
        next_psn[c]++;
        in_message[c] = op == 8'h00 || op == 8'h01;
        if (op == 8'h02 || op == 8'h04) msn_sent[c]++;
      end
    end else begin
      bit [23:0] outstanding;
      outstanding = next_psn[c] - acked[c];
      h = packet_for(c, 0, 8'h11, 0);
      if (violation == 4) h.psn = next_psn[c] + 5;
      else if (violation == 5) begin
        h.syndrome = 8'h40;
        h.psn = acked[c];
      end else if (outstanding == 0) h.psn = acked[c] - 1;
      else begin
        h.psn = acked[c] + 24'($urandom % outstanding);
        acked[c] = h.psn + 1;
      end
      h.msn = msn_sent[c];
      if (violation == 6) h.msn = msn_sent[c] + 2;
    end
    return h;
  endfunction

  // per direction stream of packets, one SOP every two cycles, direction 1 one cycle late
  task automatic traffic(bit dir, int packets, int violation_pct, int untracked_pct, int pairs, int gap = 0);
    if (dir) @(negedge clk);
    for (int n = 0; n < packets; n++) begin
      header_t h;
      int c;
      bit request;
      int v;
      int p;
      int payload;
      p = $urandom % pairs;
      request = $urandom % 2;
      c = 2 * p + (request ? dir : !dir);
      v = ($urandom % 100 < violation_pct) ? 1 + $urandom % 6 : 0;
      if (v >= 4 && request) v = v - 3;
      if (v >= 1 && v <= 3 && !request) v = v + 3;
      if ($urandom % 100 < untracked_pct) begin
        h = packet_for(c, request, request ? 8'h04 : 8'h11, 24'($urandom));
        case ($urandom % 3)
          0: h.lnh = 0;
          1: h.opcode = 8'h64;
          default: h.dest_qp[23:8] = 16'h7777;
        endcase
      end else begin
        h = next_packet(c, request, v);
      end
      payload = $urandom % 2;
      send(h, payload);
      if (payload == 0) idle(1);
      if (gap > 0) idle(gap);
    end
  endtask

  // counters against the model
  task automatic check_counters();
    idle(20);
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
    foreach (model.timeouts[i]) begin
      bit found;
      found = 0;
      foreach (timeout_records[j])
        if (timeout_records[j].index == model.timeouts[i].index && timeout_records[j].npsn == model.timeouts[i].npsn &&
            timeout_records[j].psn == model.timeouts[i].psn)
          found = 1;
      if (!found) fail($sformatf("timeout of context %0d not seen", model.timeouts[i].index));
    end
  endtask

  task automatic no_events();
    for (int i = 0; i < 10; i++)
      if (model.counter[i] != 0) fail($sformatf("%0d events of class %0d on legal traffic", model.counter[i], i + 1));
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
    for (int k = 0; k < 24; k++) setup_pair(k, 8'(k * 7 + 3), 8'(k * 5 + 1));
    latency_valid = 1;
    fork
      traffic(0, 1000, 4, 10, 24);
      traffic(1, 1000, 4, 10, 24);
    join
    idle(30);

    // measured window, tracked only
    write_reg(16'h001A, 0);
    write_reg(16'h001B, 0);
    idle(4);
    begin_cycle = cycle;
    fork
      traffic(0, 2000, 2, 0, 24);
      traffic(1, 2000, 2, 0, 24);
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
    h = packet_for(0, 1, 8'h0C, 24'h0);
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
    int during_clear;
    int clear_cycles;
    bit [63:0] lane;
    start();

    // outstanding requests with a timeout code, all cleared by the reset
    for (int k = 0; k < 4; k++) setup_pair(k, 8'(k + 1), 8'(k + 9), 5'd5);
    for (int c = 0; c < 8; c += 2) begin
      send_request(c, 8'h04, next_psn[c]);
      next_psn[c]++;
    end
    idle(20);
    finish_checks();

    rst_n <= 0;
    idle(2);
    in_reset = 1;
    model.reset();
    idle(6);

    // map write, register read, context write and headers from the first cycle after reset
    rst_n <= 1;
    @(negedge clk);
    in_reset = 0;
    during_clear = 0;
    lane = {1'b0, 5'd1, 3'd7, 3'd0, 4'd0, 24'h000123, 24'h000100};
    fork
      begin
        write_reg(16'h0105, {55'h0, 1'b1, 8'h33});
        read_expect(16'h0003, 64'h1);
        write_reg(16'h8003, lane);
        write_reg(16'h9003, 64'hABCD_EF01_2345_0000);
        write_reg(16'h0206, {55'h0, 1'b1, 8'h44});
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
  endtask

  task automatic run_connections();
    start();
    setup_pair(0, 8'h12, 8'h37);
    setup_pair(1, 8'hA5, 8'h04);
    setup_pair(2, 8'h37, 8'h12);
    latency_valid = 1;
    fork
      traffic(0, 400, 8, 0, 3);
      traffic(1, 400, 8, 0, 3);
    join
    finish_checks();
  endtask

  // legal retransmission traces that a simple rule set flags
  task automatic rnr_nak_duplicated(int c);
    bit [23:0] p;
    p = next_psn[c];
    send_request(c, 8'h04, p);
    send_response(c, 8'h11, p, 8'h21);
    send_response(c, 8'h11, p, 8'h21);
    send_request(c, 8'h04, p);
    send_response(c, 8'h11, p, 8'h21);
    send_request(c, 8'h04, p);
    send_response(c, 8'h11, p, 8'h1F);
    resync(c);
  endtask

  task automatic read_executed_twice(int c);
    bit [23:0] p;
    p = next_psn[c];
    send_request(c, 8'h0C, p, 32'd2048);
    send_response(c, 8'h0D, p);
    send_request(c, 8'h0C, p, 32'd2048);
    send_response(c, 8'h0F, p + 1);
    send_response(c, 8'h0D, p);
    send_response(c, 8'h0F, p + 1);
    resync(c);
  endtask

  task automatic run_bidirectional();
    start();
    setup_pair(0, 8'h21, 8'h43);
    setup_pair(1, 8'h22, 8'h44, 5'd0, 3'd2);
    setup_pair(2, 8'h23, 8'h45);
    latency_valid = 1;
    fork
      traffic(0, 600, 0, 0, 1);
      traffic(1, 600, 0, 0, 1);
    join
    idle(10);
    rnr_nak_duplicated(2);
    rnr_nak_duplicated(3);
    read_executed_twice(4);
    read_executed_twice(5);
    finish_checks();
    no_events();
  endtask

  task automatic run_checks();
    header_t h;
    int c;
    bit [23:0] p;
    bit [15:0] bad_addresses [9] = '{16'h0004, 16'h0022, 16'h00FF, 16'h0300, 16'h8100, 16'h9100, 16'hB000, 16'hC005, 16'hFFFF};
    start();
    setup_pair(0, 8'h11, 8'h22, 5'd0, 3'd2);
    setup_pair(1, 8'h33, 8'h44);
    setup_pair(2, 8'h55, 8'h66);
    setup_pair(3, 8'h77, 8'h88, 5'd29);
    latency_valid = 1;

    // retries, repeated NAKs and the retransmission start
    c = 0;
    p = next_psn[c];
    for (int i = 0; i < 4; i++) send_request(c, 8'h04, p + 24'(i));
    send_response(c, 8'h11, p + 1, 8'h21);
    send_response(c, 8'h11, p + 1, 8'h21);
    send_request(c, 8'h04, p + 1);
    send_response(c, 8'h11, p + 1, 8'h21);
    send_request(c, 8'h04, p);
    send_request(c, 8'h04, p + 1);
    send_response(c, 8'h11, p + 1, 8'h21);
    send_request(c, 8'h04, p + 2);
    send_response(c, 8'h11, p + 2, 8'h60);
    send_response(c, 8'h11, p + 2, 8'h60);
    send_response(c, 8'h11, p + 3, 8'h63);
    send_response(c, 8'h11, p + 3);
    send_response(c, 8'h11, p + 3);
    send_response(c, 8'h11, p + 2);
    send_response(c, 8'h11, p + 9);

    // syndrome, MSN, sequence and read checks
    send_request(c, 8'h04, p + 4);
    send_response(c, 8'h11, p + 4, 8'h40);
    send_response(c, 8'h11, p + 4, 8'h1F, 2);
    send_request(c, 8'h01, p + 8);
    send_request(c, 8'h02, p + 9);
    send_request(c, 8'h01, p + 10);
    send_request(c, 8'h04, p + 11);
    send_request(c, 8'h0C, p + 12, 32'd100);
    send_response(c, 8'h11, p + 12);
    send_response(c, 8'h10, p + 12);
    resync(c);

    // a copy of a later READ passing the tap after the NAK cannot be told from a wrong retransmission
    c = 2;
    p = next_psn[c];
    send_request(c, 8'h0C, p, 32'd2048);
    send_request(c, 8'h0C, p + 2, 32'd2048);
    send_response(c, 8'h11, p, 8'h60);
    send_request(c, 8'h0C, p + 2, 32'd2048);
    send_request(c, 8'h0C, p, 32'd2048);
    send_request(c, 8'h0C, p + 2, 32'd2048);
    send_response(c, 8'h0D, p);
    send_response(c, 8'h0F, p + 1);
    send_response(c, 8'h0D, p + 2);
    send_response(c, 8'h0E, p + 3);
    send_response(c, 8'h0F, p + 3);
    resync(c);

    // PMTU codes 7 and 0 act as 5 and 1, TMO_SHIFT 3 as 2
    c = 4;
    p = next_psn[c];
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
    resync(c);

    // timeout at code 29, due only with the shift taken as 2
    c = 6;
    send_request(c, 8'h04, next_psn[c]);
    next_psn[c]++;
    jumps_requested++;
    idle(400);
    model.scan_all(timestamp - 10);
    send_response(c, 8'h11, next_psn[c] - 1);
    write_reg(16'h0002, {54'h0, 2'd2, 5'h0, 3'd3});
    idle(4);
    resync(c);

    // MALFORMED headers, decided before the map
    send(packet_for(4, 1, 8'h15, 24'h123456));
    idle(4);
    send(make_header(0, 8'h1A, {16'h7777, 8'h66}, 24'h000042));
    idle(4);
    send(make_header(1, 8'h18, {base1, 8'hEE}, 24'h000043));
    idle(4);
    h = packet_for(4, 1, 8'h04, 24'h000044);
    h.lnh = 3;
    h.words = 1;
    send(h);
    idle(4);
    h = packet_for(4, 1, 8'h0C, 24'h000045);
    h.words = 1;
    send(h);
    idle(4);
    h = packet_for(5, 0, 8'h11, 24'h000046);
    h.lnh = 3;
    h.words = 1;
    send(h);
    idle(4);
    h = packet_for(4, 1, 8'h13, 24'h000047);
    h.lnh = 3;
    h.words = 2;
    send(h);
    idle(4);

    // untracked headers
    write_reg(16'h01F0, {55'h0, 1'b1, 8'd201});
    idle(4);
    h = packet_for(2, 1, 8'h04, next_psn[2]);
    h.lnh = 0;
    send(h);
    idle(2);
    h.lnh = 1;
    send(h, 2);
    idle(2);
    h = packet_for(2, 1, 8'h64, next_psn[2]);
    send(h);
    idle(2);
    h = packet_for(2, 0, 8'h11, next_psn[2] - 1);
    h.dest_qp[23:8] = 16'h5555;
    send(h);
    idle(2);
    send(make_header(1, 8'h11, {base1, 8'hEE}, 24'h0));
    idle(2);
    send(make_header(0, 8'h04, {base0, 8'hF0}, 24'h0));
    idle(2);
    h = packet_for(2, 1, 8'h04, next_psn[2]);
    h.lnh = 3;
    send(h);
    next_psn[2]++;
    msn_sent[2]++;
    idle(6);

    // SOP rule: an SOP in the cycle after an accepted SOP is dropped with its words
    c = 2;
    repeat (6) begin
      h = packet_for(c, 1, 8'h04, next_psn[c]);
      next_psn[c]++;
      send(h);
      h = packet_for(c, 1, 8'h04, next_psn[c] + 7);
      send(h, $urandom % 3, 0);
      model.count(CNT_DROP_SOP);
      idle(3);
      h = packet_for(c, 0, 8'h11, next_psn[c] - 1);
      h.msn = model.ctx[c].msn;
      send(h);
      idle(4);
    end

    // reserved lane bits are stored as written
    write_reg(16'h9000 | 16'(9), 64'h0000_0000_0000_ABCD);
    write_reg(16'hA000 | 16'(9), 64'h0000_0000_0000_005A);
    read_reg(16'h9000 | 16'(9));
    read_reg(16'hA000 | 16'(9));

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
      if (model.counter[i] == 0) fail($sformatf("class %0d never raised", i + 1));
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
    for (int k = 0; k < 6; k++) setup_pair(k, 8'(k + 1), 8'(k + 100));
    fork
      fork
        traffic(0, 400, 30, 5, 6);
        traffic(1, 400, 30, 5, 6);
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

  // three-word headers followed at once by one-word packets fill the queue wait of two
  task automatic long_headers();
    header_t h;
    repeat (30) begin
      h = packet_for(0, 1, 8'h0C, next_psn[0]);
      h.lnh = 3;
      h.dma_length = 32'd3000;
      next_psn[0] += 3;
      msn_sent[0]++;
      send(h);
      h = packet_for(0, 1, ($urandom % 2) ? 8'h04 : 8'h01, next_psn[0] + (($urandom % 3 == 0) ? 2 : 0));
      next_psn[0] = h.psn + 1;
      in_message[0] = h.opcode == 8'h01;
      send(h);
      idle(1);
      h = packet_for(0, 1, 8'h13, next_psn[0]);
      h.lnh = 3;
      next_psn[0]++;
      send(h);
      h = packet_for(2, 1, 8'h04, next_psn[2]);
      next_psn[2]++;
      send(h);
      idle(6);
      h = packet_for(0, 0, ($urandom % 2) ? 8'h10 : 8'h11, next_psn[0] - 1);
      idle(1);
      send(h);
      idle(9);
      in_message[0] = 0;
    end
  endtask

  task automatic run_read_during_burst();
    start();
    for (int k = 0; k < 6; k++) setup_pair(k, 8'(k + 1), 8'(k + 100));
    latency_valid = 1;
    fork
      traffic(0, 400, 12, 0, 6);
      traffic(1, 400, 12, 0, 6);
      repeat (40) begin
        read_reg(16'h0001);
        idle(5);
      end
    join
    wait_reads();
    fork
      traffic(0, 100, 40, 0, 6);
      traffic(1, 100, 40, 0, 6);
      repeat (20) begin
        read_reg(16'h8000 | 16'($urandom % 12), 64'h0);
        idle(7);
      end
    join
    wait_reads();
    if (reads_answered < 60) fail("reads lost");
    idle(20);
    long_headers();
    finish_checks();
  endtask

  task automatic run_back_to_back_reads();
    bit [63:0] lane;
    longint unsigned third_taken;
    longint unsigned fourth_taken;
    longint unsigned released;
    start();
    for (int k = 0; k < 4; k++) setup_pair(k, 8'(k + 1), 8'(k + 100));
    evt_ready <= 0;

    // six violations, fewer than the FIFO holds
    for (int c = 0; c < 6; c++) begin
      send_request(c, 8'h04, next_psn[c] + 4);
      next_psn[c] += 5;
    end
    idle(10);

    // two context reads back to back; the second waits at the head with one write behind it
    lane = {1'b0, 5'd0, 3'd7, 3'd0, 4'd0, 24'h000777, 24'h000777};
    fork
      begin
        read_reg(16'h8000 | 16'(3));
        read_reg(16'h8000 | 16'(9));
        write_reg(16'h8000 | 16'(9), lane);
        third_taken = cycle;
        write_reg(16'h02F1, {55'h0, 1'b1, 8'h09});
        fourth_taken = cycle;
      end
      begin
        idle(60);
        released = cycle;
        evt_ready <= 1;
      end
    join
    if (third_taken >= released) fail("no room behind a read that waits for the response buffer");
    if (fourth_taken <= released) fail("an access was taken past a full skid buffer");
    read_reg(16'h8000 | 16'(9));
    read_reg(16'h02F1);
    wait_reads();
    if (reads_answered != 4) fail($sformatf("%0d reads answered, 4 expected", reads_answered));
    finish_checks();
  endtask

  task automatic run_timeout_wrap();
    header_t h;
    tick_div = 16;
    load_value = 32'hFFFF_FFC0;
    start();
    write_reg(16'h0002, {54'h0, 2'd1, 5'h0, 3'd3});
    setup_pair(0, 8'h01, 8'h02, 5'd3);
    setup_pair(1, 8'h03, 8'h04, 5'd5);
    setup_pair(2, 8'h05, 8'h06, 5'd0);
    setup_pair(3, 8'h07, 8'h08, 5'd29);
    setup_pair(4, 8'h09, 8'h0A, 5'd31);
    for (int c = 0; c < 10; c += 2) begin
      while (tick_phase > 2) @(negedge clk);
      h = packet_for(c, 1, 8'h04, next_psn[c]);
      next_psn[c]++;
      send(h);
      idle(1);
    end
    for (int round = 0; round < 6; round++) begin
      idle(700);
      model.scan_all(timestamp - 40);
      if (round == 2) begin
        while (tick_phase > 2) @(negedge clk);
        h = packet_for(0, 1, 8'h04, next_psn[0] - 1);
        send(h);
      end
      if (round == 3) jumps_requested++;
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
      "first_cycle_after_reset": run_first_cycle_after_reset();
      "evt_backpressure": run_backpressure();
      "ready_toggle": run_ready_toggle();
      "read_during_burst": run_read_during_burst();
      "back_to_back_reads": run_back_to_back_reads();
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
