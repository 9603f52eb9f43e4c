package rcc_ref_pkg;

  localparam int QPS = 256;

  // event classes
  localparam int REQ_GAP = 1;
  localparam int OPSEQ = 2;
  localparam int RTX_BAD = 3;
  localparam int ACK_UNSENT = 4;
  localparam int ACK_READ = 5;
  localparam int MSN_BAD = 6;
  localparam int RNR_RETRY = 7;
  localparam int NAK_FATAL = 8;
  localparam int TIMEOUT = 9;
  localparam int MALFORMED = 10;

  // counter numbers, as register address minus 0x10
  localparam int CNT_HDR0 = 10;
  localparam int CNT_HDR1 = 11;
  localparam int CNT_UNTRACKED = 12;
  localparam int CNT_DUP_REQ = 13;
  localparam int CNT_DUP_RSP = 14;
  localparam int CNT_DROP_SOP = 15;
  localparam int CNT_DROP_CLEAR = 16;
  localparam int CNT_LOST = 17;
  localparam int NUM_COUNTERS = 18;

  typedef struct {
    bit en;
    bit [4:0] tmo_code;
    bit [2:0] rnr_limit;
    bit [2:0] rnr_count;
    bit rtx_pend;
    bit in_msg;
    bit rd_pend;
    bit tmo_flagged;
    bit [23:0] npsn;
    bit [23:0] una;
    bit [23:0] msn;
    bit [23:0] rtx_psn;
    bit goback;
    bit nak_goback;
    bit [13:0] reserved1;
    bit [31:0] sent_tick;
    bit [23:0] rd_psn;
    bit [7:0] reserved2;
  } context_t;

  typedef struct {
    bit dir;
    int unsigned cls;
    int unsigned index;
    bit [23:0] psn;
    bit [23:0] npsn;
    bit [7:0] opcode;
    bit [7:0] syndrome;
    longint unsigned arrival;
    bit [31:0] stamp;
  } record_t;

  // header fields as sent; words is the packet length in words, 0 for a packet that is not cut short
  typedef struct {
    bit dir;
    bit [1:0] lnh;
    bit [7:0] opcode;
    bit [23:0] dest_qp;
    bit [23:0] psn;
    bit [7:0] syndrome;
    bit [23:0] msn;
    bit [31:0] dma_length;
    int unsigned words;
  } header_t;

  function automatic bit [23:0] psn_add(bit [23:0] a, int unsigned b);
    return a + b[23:0];
  endfunction

  function automatic bit ahead(bit [23:0] a, bit [23:0] b);
    bit [23:0] d;
    d = a - b;
    return d != 0 && d < 24'h800000;
  endfunction

  function automatic bit is_request(bit [7:0] op);
    return op <= 8'h0C || op == 8'h13 || op == 8'h14 || op == 8'h16 || op == 8'h17;
  endfunction

  function automatic bit is_response(bit [7:0] op);
    return op >= 8'h0D && op <= 8'h12;
  endfunction

  function automatic bit has_aeth(bit [7:0] op);
    return op == 8'h0D || op == 8'h0F || op == 8'h10 || op == 8'h11 || op == 8'h12;
  endfunction

  function automatic bit has_reth(bit [7:0] op);
    return op == 8'h06 || op == 8'h0A || op == 8'h0B || op == 8'h0C;
  endfunction

  function automatic bit undefined_opcode(bit [7:0] op);
    return op == 8'h15 || (op >= 8'h18 && op <= 8'h1F);
  endfunction

  // byte offset of the BTH
  function automatic int unsigned bth_offset(header_t h);
    return h.lnh == 3 ? 48 : 8;
  endfunction

  // header length in bytes, LRH to the last extension header
  function automatic int unsigned header_bytes(header_t h);
    int unsigned length;
    if (h.lnh < 2) return 8;
    length = bth_offset(h) + 12;
    if (has_reth(h.opcode)) length += 16;
    else if (h.opcode == 8'h13 || h.opcode == 8'h14) length += 28;
    else if (has_aeth(h.opcode)) length += 4;
    return length;
  endfunction

  function automatic int unsigned header_words(header_t h);
    return (header_bytes(h) + 31) / 32;
  endfunction

  function automatic bit cut_short(header_t h);
    return h.words != 0 && h.words < header_words(h);
  endfunction

  // the BTH, and the AETH behind it, lie in one word, so both are present or both absent
  function automatic bit bth_present(header_t h);
    return !cut_short(h) || h.words > bth_offset(h) / 32;
  endfunction

  function automatic bit [63:0] lane_value(context_t c, int lane);
    case (lane)
      0: return {c.en, c.tmo_code, c.rnr_limit, c.rnr_count, c.rtx_pend, c.in_msg, c.rd_pend, c.tmo_flagged, c.npsn, c.una};
      1: return {c.msn, c.rtx_psn, c.goback, c.nak_goback, c.reserved1};
      default: return {c.sent_tick, c.rd_psn, c.reserved2};
    endcase
  endfunction

  class tile_model;
    context_t ctx[QPS];
    bit [8:0] map[2][256];
    bit [15:0] qpn_base[2];
    bit [2:0] pmtu_code;
    bit [1:0] tmo_shift;
    longint unsigned counter[NUM_COUNTERS];
    record_t expected[2][$];
    record_t timeouts[$];

    function new();
      reset();
    endfunction

    function void reset();
      context_t zero;
      zero = '{default: '0};
      foreach (ctx[i]) ctx[i] = zero;
      foreach (map[d, e]) map[d][e] = '0;
      qpn_base[0] = 0;
      qpn_base[1] = 0;
      pmtu_code = 3;
      tmo_shift = 2;
      foreach (counter[i]) counter[i] = 0;
      expected[0].delete();
      expected[1].delete();
      timeouts.delete();
    endfunction

    function void count(int n);
      if (counter[n] != 64'hFFFF_FFFF) counter[n]++;
    endfunction

    // PARAM values as the checks use them
    function int unsigned pmtu_bytes();
      int unsigned code;
      code = pmtu_code == 0 ? 1 : (pmtu_code > 5 ? 5 : pmtu_code);
      return 128 << code;
    endfunction

    function int unsigned shift_used();
      return tmo_shift == 3 ? 2 : tmo_shift;
    endfunction

    function void write_lane(int index, int lane, bit [63:0] value);
      case (lane)
        0: {ctx[index].en, ctx[index].tmo_code, ctx[index].rnr_limit, ctx[index].rnr_count, ctx[index].rtx_pend,
            ctx[index].in_msg, ctx[index].rd_pend, ctx[index].tmo_flagged, ctx[index].npsn, ctx[index].una} = value;
        1: {ctx[index].msn, ctx[index].rtx_psn, ctx[index].goback, ctx[index].nak_goback, ctx[index].reserved1} = value;
        2: {ctx[index].sent_tick, ctx[index].rd_psn, ctx[index].reserved2} = value;
      endcase
    endfunction

    // register write, as the tile applies it
    function void write_register(bit [15:0] addr, bit [63:0] value);
      if (addr == 16'h0001) begin
        qpn_base[0] = value[15:0];
        qpn_base[1] = value[31:16];
      end else if (addr == 16'h0002) begin
        pmtu_code = value[2:0];
        tmo_shift = value[9:8];
      end else if (addr >= 16'h0010 && addr <= 16'h0021) begin
        counter[addr - 16'h0010] = 0;
      end else if (addr >= 16'h0100 && addr <= 16'h02FF) begin
        map[addr[9]][addr[7:0]] = value[8:0];
      end else if (addr[15] && addr[14:12] <= 2 && addr[11:0] < QPS) begin
        write_lane(addr[11:0], addr[14:12], value);
      end
    endfunction

    // read data, or 1 in bad when the tile answers with an error record
    function bit [63:0] read_register(bit [15:0] addr, bit [1:0] tile_id, output bit bad);
      bad = 0;
      if (addr == 16'h0000) return {38'h0, 10'(QPS), 14'h0, tile_id};
      if (addr == 16'h0001) return {32'h0, qpn_base[1], qpn_base[0]};
      if (addr == 16'h0002) return {54'h0, tmo_shift, 5'h0, pmtu_code};
      if (addr == 16'h0003) return 64'h0;
      if (addr >= 16'h0010 && addr <= 16'h0021) return {32'h0, counter[addr - 16'h0010][31:0]};
      if (addr >= 16'h0100 && addr <= 16'h02FF) return map[addr[9]][addr[7:0]][8] ? {55'h0, map[addr[9]][addr[7:0]]} : 64'h0;
      if (addr[15] && addr[14:12] <= 2 && addr[11:0] < QPS) return lane_value(ctx[addr[11:0]], addr[14:12]);
      bad = 1;
      return 64'h0;
    endfunction

    function void event_record(bit dir, int cls, int index, header_t h, longint unsigned arrival, bit [31:0] stamp);
      record_t r;
      r.dir = dir;
      r.cls = cls;
      r.index = index;
      r.psn = h.psn;
      r.npsn = ctx[index].npsn;
      r.opcode = h.opcode;
      r.syndrome = has_aeth(h.opcode) ? h.syndrome : 8'h0;
      r.arrival = arrival;
      r.stamp = stamp;
      count(cls - 1);
      expected[dir].push_back(r);
    endfunction

    // header-level MALFORMED: fields the header lacks are 0, and so is npsn
    function void malformed_record(header_t h, bit base_match, longint unsigned arrival, bit [31:0] stamp);
      record_t r;
      bit present;
      present = bth_present(h);
      r.dir = h.dir;
      r.cls = MALFORMED;
      r.index = present && base_match && map[h.dir][h.dest_qp[7:0]][8] ? map[h.dir][h.dest_qp[7:0]][7:0] : 0;
      r.psn = present ? h.psn : 24'h0;
      r.npsn = 0;
      r.opcode = present ? h.opcode : 8'h0;
      r.syndrome = present && has_aeth(h.opcode) ? h.syndrome : 8'h0;
      r.arrival = arrival;
      r.stamp = stamp;
      count(MALFORMED - 1);
      expected[h.dir].push_back(r);
    endfunction

    function int unsigned psn_count(header_t h);
      int unsigned pmtu;
      longint unsigned n;
      if (h.opcode != 8'h0C) return 1;
      pmtu = pmtu_bytes();
      n = (longint'(h.dma_length) + pmtu - 1) / pmtu;
      return n == 0 ? 1 : int'(n);
    endfunction

    // one header at the C stage; arrival is the port cycle of its last header word
    function void header(header_t h, longint unsigned arrival, bit [31:0] stamp);
      bit [7:0] low;
      bit base_match;
      int index;
      low = h.dest_qp[7:0];
      base_match = h.dest_qp[23:8] == qpn_base[h.dir];
      if (h.lnh < 2 || (bth_present(h) && h.opcode[7:5] != 3'b000)) begin
        count(CNT_UNTRACKED);
        return;
      end
      if (cut_short(h) || undefined_opcode(h.opcode)) begin
        malformed_record(h, base_match, arrival, stamp);
        return;
      end
      if (!base_match || !map[h.dir][low][8]) begin
        count(CNT_UNTRACKED);
        return;
      end
      index = map[h.dir][low][7:0];
      if (is_request(h.opcode)) index = index ^ 1;
      if (!ctx[index].en) begin
        count(CNT_UNTRACKED);
        return;
      end
      count(h.dir ? CNT_HDR1 : CNT_HDR0);
      if (is_request(h.opcode)) request(h, index, arrival, stamp);
      else response(h, index, arrival, stamp);
    endfunction

    function void request(header_t h, int index, longint unsigned arrival, bit [31:0] stamp);
      bit [7:0] op;
      bit first;
      bit middle_last;
      bit completes;
      op = h.opcode;
      first = op == 8'h00 || op == 8'h06;
      middle_last = (op >= 8'h01 && op <= 8'h03) || (op >= 8'h07 && op <= 8'h09) || op == 8'h16;
      completes = op == 8'h02 || op == 8'h03 || op == 8'h04 || op == 8'h05 || op == 8'h08 || op == 8'h09 ||
                  op == 8'h0A || op == 8'h0B || op == 8'h0C || op == 8'h13 || op == 8'h14 || op == 8'h16 || op == 8'h17;
      if (h.psn == ctx[index].npsn || ahead(h.psn, ctx[index].npsn)) begin
        if (h.psn != ctx[index].npsn) event_record(h.dir, REQ_GAP, index, h, arrival, stamp);
        else if (middle_last != ctx[index].in_msg) event_record(h.dir, OPSEQ, index, h, arrival, stamp);
        if (ctx[index].una == ctx[index].npsn) begin
          ctx[index].sent_tick = stamp;
          ctx[index].tmo_flagged = 0;
        end
        if (op == 8'h0C && !ctx[index].rd_pend) begin
          ctx[index].rd_pend = 1;
          ctx[index].rd_psn = h.psn;
        end
        ctx[index].npsn = psn_add(h.psn, psn_count(h));
        ctx[index].goback = 0;
        ctx[index].in_msg = first || (op == 8'h01 || op == 8'h07);
        if (completes) ctx[index].msn = ctx[index].msn + 1;
        return;
      end

      // duplicate; a copy older than the NAKed PSN leaves the retransmission pending, and a go-back
      // already under way when the NAK passed may resume beyond the NAKed PSN
      count(CNT_DUP_REQ);
      if (ctx[index].rtx_pend) begin
        if (h.psn == ctx[index].rtx_psn) begin
          ctx[index].rtx_pend = 0;
        end else if (ahead(h.psn, ctx[index].rtx_psn)) begin
          if (!ctx[index].nak_goback) event_record(h.dir, RTX_BAD, index, h, arrival, stamp);
          ctx[index].rtx_pend = 0;
        end
      end
      ctx[index].goback = 1;
      ctx[index].tmo_flagged = 0;
      ctx[index].sent_tick = stamp;
    endfunction

    function void response(header_t h, int index, longint unsigned arrival, bit [31:0] stamp);
      bit [23:0] una;
      bit [23:0] new_una;
      bit [23:0] distance;
      bit [23:0] window;
      bit [2:0] kind;
      bit retry_nak;
      una = ctx[index].una;
      new_una = una;
      distance = h.psn - una;
      window = ctx[index].npsn - una;
      kind = h.syndrome[7:5];
      retry_nak = h.opcode == 8'h11 && (h.syndrome == 8'h60 || kind == 3'b001);

      // duplicates, then a response outside the window
      if (distance >= window && (ahead(una, h.psn) || h.psn == una - 24'd1)) begin
        count(CNT_DUP_RSP);
        return;
      end
      if (retry_nak && h.psn == una && ctx[index].rtx_pend && h.psn == ctx[index].rtx_psn) begin
        count(CNT_DUP_RSP);
        return;
      end
      if (distance >= window) begin
        event_record(h.dir, ACK_UNSENT, index, h, arrival, stamp);
        return;
      end

      if (h.opcode == 8'h11) begin
        if (kind == 3'b000) begin
          if (ctx[index].rd_pend && !ahead(ctx[index].rd_psn, h.psn)) begin
            event_record(h.dir, ACK_READ, index, h, arrival, stamp);
            return;
          end
          if (ahead(h.msn, ctx[index].msn)) event_record(h.dir, MSN_BAD, index, h, arrival, stamp);
          new_una = h.psn + 24'd1;
          ctx[index].rnr_count = 0;
        end else if (h.syndrome == 8'h60) begin
          new_una = h.psn;
          ctx[index].rtx_pend = 1;
          ctx[index].rtx_psn = h.psn;
          ctx[index].nak_goback = ctx[index].goback;
          ctx[index].rnr_count = 0;
        end else if (kind == 3'b001) begin
          new_una = h.psn;
          ctx[index].rtx_pend = 1;
          ctx[index].rtx_psn = h.psn;
          ctx[index].nak_goback = ctx[index].goback;
          if (ctx[index].rnr_limit != 7 && ctx[index].rnr_count == ctx[index].rnr_limit)
            event_record(h.dir, RNR_RETRY, index, h, arrival, stamp);
          else
            ctx[index].rnr_count = ctx[index].rnr_count + 1;
        end else if (kind == 3'b011) begin
          event_record(h.dir, NAK_FATAL, index, h, arrival, stamp);
          new_una = h.psn;
        end else begin
          event_record(h.dir, MALFORMED, index, h, arrival, stamp);
          return;
        end
      end else if (h.opcode == 8'h0D || h.opcode == 8'h0E) begin
        new_una = h.psn;
      end else begin
        new_una = h.psn + 24'd1;
      end
      ctx[index].una = new_una;
      if (ctx[index].rd_pend && ahead(new_una, ctx[index].rd_psn)) ctx[index].rd_pend = 0;
      if (ctx[index].rtx_pend && ahead(new_una, ctx[index].rtx_psn)) ctx[index].rtx_pend = 0;
      if (ahead(new_una, una) && new_una != ctx[index].npsn) begin
        ctx[index].sent_tick = stamp;
        ctx[index].tmo_flagged = 0;
      end
    endfunction

    // contexts whose timeout is due at this timestamp; flags them as the scanner would
    function void scan_all(bit [31:0] stamp);
      int unsigned shift;
      for (int i = 0; i < QPS; i++) begin
        shift = ctx[i].tmo_code + shift_used();
        if (ctx[i].en && ctx[i].una != ctx[i].npsn && ctx[i].tmo_code != 0 && !ctx[i].tmo_flagged && shift < 32 &&
            32'(stamp - ctx[i].sent_tick) >= (32'd1 << shift)) begin
          record_t r;
          r.dir = 0;
          r.cls = TIMEOUT;
          r.index = i;
          r.psn = ctx[i].una;
          r.npsn = ctx[i].npsn;
          r.opcode = 0;
          r.syndrome = 0;
          r.arrival = 0;
          r.stamp = stamp;
          ctx[i].tmo_flagged = 1;
          count(TIMEOUT - 1);
          timeouts.push_back(r);
        end
      end
    endfunction
  endclass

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

  function automatic void put_byte(ref logic [255:0] words [4], input int b, input bit [7:0] v);
    words[b / 32][255 - 8 * (b % 32) -: 8] = v;
  endfunction

  // the first four words of a packet, random where the header has no field
  function automatic void packet_words(header_t h, ref logic [255:0] words [4]);
    int base;
    int length;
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
  endfunction

  // request streams of the connections of one tile, as a traffic source sees them. Pair k has contexts 2k
  // (end a, requests on direction 0) and 2k+1 (end b). A response covers only requests whose last header
  // word came 3 or more cycles before its own, and packets of one context on opposite directions keep
  // 3 cycles apart, so that slot order is arrival order.
  typedef struct {
    longint unsigned at;
    bit [23:0] psn;
    bit [23:0] msn;
  } sent_t;

  class connections;
    localparam longint unsigned SENDING = 1000000;
    tile_model model;
    bit [23:0] qpn_a [QPS / 2];
    bit [23:0] qpn_b [QPS / 2];
    bit [23:0] next_psn [QPS];
    bit [23:0] acked [QPS];
    bit [23:0] msn_sent [QPS];
    bit in_message [QPS];
    sent_t unsettled [QPS][$];
    bit [23:0] settled_psn [QPS];
    bit [23:0] settled_msn [QPS];
    longint unsigned last_response [QPS];
    // READs, read responses, GRH headers and MALFORMED headers besides SEND and ACK
    bit rich = 0;

    function new(tile_model m);
      model = m;
    endfunction

    function void pair(int k, bit [23:0] dest_a, bit [23:0] dest_b);
      qpn_a[k] = dest_a;
      qpn_b[k] = dest_b;
      for (int e = 0; e < 2; e++) begin
        int c;
        bit [23:0] start;
        c = 2 * k + e;
        start = 24'($urandom) | 24'hFFFF00 & {24{e[0]}};
        next_psn[c] = start;
        acked[c] = start;
        msn_sent[c] = 0;
        in_message[c] = 0;
        unsettled[c].delete();
        last_response[c] = 0;
      end
    endfunction

    // destination of a packet of context c: requests go to the peer, responses to the owner
    function header_t packet_for(int c, bit request, bit [7:0] opcode, bit [23:0] psn);
      int k;
      bit dir;
      k = c / 2;
      dir = c[0] ^ !request;
      return make_header(dir, opcode, dir ? qpn_a[k] : qpn_b[k], psn);
    endfunction

    // stream state taken over from the model after directed packets
    function void resync(int c);
      next_psn[c] = model.ctx[c].npsn;
      acked[c] = model.ctx[c].una;
      msn_sent[c] = model.ctx[c].msn;
      in_message[c] = model.ctx[c].in_msg;
      unsettled[c].delete();
    endfunction

    function void settle(int c, longint unsigned now);
      while (unsettled[c].size() > 0 && unsettled[c][0].at + 3 <= now) begin
        settled_psn[c] = unsettled[c][0].psn;
        settled_msn[c] = unsettled[c][0].msn;
        void'(unsettled[c].pop_front());
      end
      if (unsettled[c].size() == 0) begin
        settled_psn[c] = next_psn[c];
        settled_msn[c] = msn_sent[c];
      end
    endfunction

    // the port cycle of the last header word, once the packet of next_packet has been sent
    function void arrived(int c, bit request, longint unsigned at);
      if (request) unsettled[c][$].at = at;
      else last_response[c] = at;
    endfunction

    function bit clear_to_send(int c, bit request, longint unsigned now);
      settle(c, now);
      if (request) return last_response[c] + 3 <= now;
      return unsettled[c].size() == 0;
    endfunction

    // the next packet of context c; violation 1 to 3 for requests (gap, order, duplicate) and 4 to 6 for
    // responses (unsent, reserved syndrome, MSN ahead)
    function header_t next_packet(int c, bit request, int violation, longint unsigned now);
      header_t h;
      bit [7:0] op;
      if (request) begin
        int psns;
        psns = 1;
        if (violation == 1) next_psn[c] += 3;
        if (in_message[c]) op = ($urandom % 2) ? 8'h01 : 8'h02;
        else op = ($urandom % 2) ? 8'h04 : 8'h00;
        if (violation == 2) op = in_message[c] ? 8'h04 : 8'h01;
        if (rich && !in_message[c] && violation == 0) begin
          case ($urandom % 8)
            0, 1: op = 8'h0C;
            2: op = ($urandom % 2) ? 8'h13 : 8'h14;
            default: ;
          endcase
        end
        h = packet_for(c, 1, op, violation == 3 ? next_psn[c] - 1 : next_psn[c]);
        if (op == 8'h0C) begin
          h.dma_length = $urandom % 3000;
          psns = model.psn_count(h);
        end
        if (violation != 3) begin
          next_psn[c] += 24'(psns);
          in_message[c] = op == 8'h00 || op == 8'h01;
          if (op == 8'h02 || op == 8'h04 || op == 8'h0C || op == 8'h13 || op == 8'h14) msn_sent[c]++;
        end
        settle(c, now);
        unsettled[c].push_back('{now + SENDING, next_psn[c], msn_sent[c]});
      end else begin
        bit [23:0] outstanding;
        settle(c, now);
        last_response[c] = now + SENDING;
        outstanding = settled_psn[c] - acked[c];
        if (outstanding >= 24'h800000) outstanding = 0;
        h = packet_for(c, 0, 8'h11, 0);
        h.syndrome = {3'b000, 5'($urandom)};
        if (violation == 4) h.psn = next_psn[c] + 5;
        else if (violation == 5) begin
          bit [2:0] reserved [5] = '{3'b010, 3'b100, 3'b101, 3'b110, 3'b111};
          h.syndrome = {reserved[$urandom % 5], 5'($urandom)};
          h.psn = acked[c];
        end else if (outstanding == 0) h.psn = acked[c] - 1;
        else begin
          // besides ACKs: READ response Only and First, and NAKs at una (sequence error, RNR, fatal)
          case (rich ? $urandom % 12 : 11)
            0: begin
              h.opcode = 8'h10;
              h.psn = acked[c] + 24'($urandom % outstanding);
              acked[c] = h.psn + 1;
            end
            1: begin
              h.opcode = 8'h0D;
              h.psn = acked[c] + 24'($urandom % outstanding);
              acked[c] = h.psn;
            end
            2: begin
              h.syndrome = 8'h60;
              h.psn = acked[c];
            end
            3: begin
              h.syndrome = {3'b001, 5'($urandom)};
              h.psn = acked[c];
            end
            4: begin
              h.syndrome = {3'b011, 5'(1 + $urandom % 31)};
              h.psn = acked[c];
            end
            default: begin
              h.psn = acked[c] + 24'($urandom % outstanding);
              acked[c] = h.psn + 1;
            end
          endcase
        end
        h.msn = settled_msn[c];
        if (violation == 6) h.msn = msn_sent[c] + 2;
      end

      // GRH and MALFORMED headers: cut short at one word, or an undefined opcode
      if (rich && $urandom % 5 == 0) h.lnh = 3;
      if (rich && $urandom % 40 == 0) begin
        if ($urandom % 2) h.opcode = ($urandom % 2) ? 8'h15 : 8'h18 + 8'($urandom % 8);
        else if (header_words(h) > 1) h.words = 1;
      end
      return h;
    endfunction
  endclass

endpackage
