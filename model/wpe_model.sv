// Marquetry-WPE reference model

package wpe_model;
  import wpe_pkg::*;

  // planned slot count, because the bench never overrides the parameter
  localparam int COALESCE_SLOTS = 6;

  // RC RDMA WRITE opcodes
  localparam bit [7:0] OP_FIRST          = 8'h06;
  localparam bit [7:0] OP_MIDDLE         = 8'h07;
  localparam bit [7:0] OP_LAST           = 8'h08;
  localparam bit [7:0] OP_LAST_IMMEDIATE = 8'h09;
  localparam bit [7:0] OP_ONLY           = 8'h0A;
  localparam bit [7:0] OP_ONLY_IMMEDIATE = 8'h0B;

  localparam bit [15:0] ROCE_PORT = 16'd4791;
  localparam bit [23:0] PSN_HALF  = 24'h800000;

  // cycles after a failure is resolved before the next packet is judged alone
  localparam int SETTLE_CYCLES = 48;

  typedef enum int {
    OUTCOME_COMMIT,
    OUTCOME_MALFORMED,
    OUTCOME_MTU,
    OUTCOME_DISABLED,
    OUTCOME_SEQUENCE,
    OUTCOME_DUPLICATE,
    OUTCOME_KEY,
    OUTCOME_ICRC,
    OUTCOME_FAULT,
    OUTCOME_ROLLBACK,
    OUTCOME_UNDEFINED
  } outcome_e;

  typedef enum int {
    MALFORM_NONE,
    MALFORM_VERSION,
    MALFORM_IHL,
    MALFORM_PROTOCOL,
    MALFORM_FRAGMENT,
    MALFORM_PORT,
    MALFORM_OPCODE,
    MALFORM_NEXT_HEADER,
    MALFORM_LENGTH,
    MALFORM_SHORT_STREAM
  } malform_e;

  typedef struct {
    bit [23:0] expected_psn;
    bit [30:0] remaining;
    bit [7:0]  key_index;
    bit [56:0] next_va;
    bit        enabled;
    bit        open;
    bit        gap_reported;
  } context_t;

  typedef struct {
    bit [23:0] tag;
    bit        valid;
    bit        write;
    bit [56:0] base;
    bit [31:0] length;
  } key_entry_t;

  typedef struct {
    bit [7:0]  qp;
    bit [23:0] psn;
  } seq_event_t;

  // a QP whose oldest packet failed while younger ones may already be past D
  typedef struct {
    bit          active;
    bit          resolved;
    bit          icrc;
    int unsigned packet;
    bit [52:0]   page;
    longint      start_cycle;
    longint      end_cycle;
    context_t    speculative;
  } window_t;

  function automatic string outcome_name(outcome_e outcome);
    case (outcome)
      OUTCOME_COMMIT:    return "commit";
      OUTCOME_MALFORMED: return "malformed";
      OUTCOME_MTU:       return "mtu";
      OUTCOME_DISABLED:  return "disabled";
      OUTCOME_SEQUENCE:  return "sequence";
      OUTCOME_DUPLICATE: return "duplicate";
      OUTCOME_KEY:       return "key";
      OUTCOME_ICRC:      return "icrc";
      OUTCOME_FAULT:     return "fault";
      OUTCOME_ROLLBACK:  return "rollback";
      default:           return "undefined";
    endcase
  endfunction

  function automatic string counter_name(int index);
    case (index)
      CNT_RX_PACKETS:     return "RX_PACKETS";
      CNT_DROP_MALFORMED: return "DROP_MALFORMED";
      CNT_DROP_MTU:       return "DROP_MTU";
      CNT_DROP_DUPLICATE: return "DROP_DUPLICATE";
      CNT_DROP_SEQUENCE:  return "DROP_SEQUENCE";
      CNT_DROP_KEY:       return "DROP_KEY";
      CNT_ICRC_FAIL:      return "ICRC_FAIL";
      CNT_XLAT_MISS:      return "XLAT_MISS";
      CNT_XLAT_FAULT:     return "XLAT_FAULT";
      CNT_XLAT_STALE:     return "XLAT_STALE";
      CNT_DROP_DISABLED:  return "DROP_DISABLED";
      CNT_COMMITTED:      return "COMMITTED";
      CNT_SEQ_EVENTS:     return "SEQ_EVENTS";
      CNT_EVENTS_LOST:    return "EVENTS_LOST";
      CNT_HOST_DISCARD:   return "HOST_DISCARD";
      CNT_ROLLBACKS:      return "ROLLBACKS";
      default:            return "unknown";
    endcase
  endfunction

  // IPv6 has no IHL and no fragment fields in its fixed header
  function automatic bit malform_applies(malform_e malform, bit ipv6);
    return !(ipv6 && (malform == MALFORM_IHL || malform == MALFORM_FRAGMENT));
  endfunction

  // opcode classes
  function automatic bit has_reth(bit [7:0] opcode);
    return opcode == OP_FIRST || opcode == OP_ONLY || opcode == OP_ONLY_IMMEDIATE;
  endfunction

  function automatic bit has_immediate(bit [7:0] opcode);
    return opcode == OP_LAST_IMMEDIATE || opcode == OP_ONLY_IMMEDIATE;
  endfunction

  function automatic bit ends_message(bit [7:0] opcode);
    return opcode == OP_LAST || opcode == OP_LAST_IMMEDIATE || opcode == OP_ONLY || opcode == OP_ONLY_IMMEDIATE;
  endfunction

  // CRC-32 of IEEE 802.3, reflected, one byte at a time
  function automatic bit [31:0] crc32_byte(bit [31:0] crc, byte unsigned data);
    bit [31:0] value;
    value = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++) begin
      if (value[0])
        value = (value >> 1) ^ 32'hEDB88320;
      else
        value = value >> 1;
    end
    return value;
  endfunction

  function automatic bit [7:0] reverse8(bit [7:0] value);
    bit [7:0] result;
    for (int i = 0; i < 8; i++)
      result[i] = value[7 - i];
    return result;
  endfunction

  function automatic bit [31:0] reverse32(bit [31:0] value);
    bit [31:0] result;
    for (int i = 0; i < 32; i++)
      result[i] = value[31 - i];
    return result;
  endfunction

  // Second form of the same CRC, unreflected with the normal polynomial, to check the first.
  function automatic bit [31:0] crc32_unreflected(const ref byte unsigned data[$]);
    bit [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (data[n]) begin
      crc = crc ^ {reverse8(data[n]), 24'h0};
      for (int i = 0; i < 8; i++) begin
        if (crc[31])
          crc = (crc << 1) ^ 32'h04C11DB7;
        else
          crc = crc << 1;
      end
    end
    return ~reverse32(crc);
  endfunction

  // packet on the stream, from the first IP byte to the last ICRC byte
  class wpe_packet;
    int unsigned id;
    int unsigned message;
    bit [7:0]    qp;
    bit          ipv6;
    bit [7:0]    opcode;
    bit [23:0]   psn;
    bit [63:0]   va;
    bit [31:0]   rkey;
    bit [31:0]   dma_length;
    bit [31:0]   immediate;
    byte unsigned payload[$];

    // faults to plant
    bit          bad_icrc;
    int          stream_extra;
    malform_e    malform;
    int          idle_before;

    // variant fields, which the ICRC masks
    bit [7:0]    traffic_class;
    bit [19:0]   flow_label;
    bit [7:0]    ttl;
    bit [15:0]   udp_checksum;
    bit [7:0]    resv8a;
    bit [15:0]   ip_id;
    bit [15:0]   udp_source;

    // built
    byte unsigned bytes[$];
    int          header_length;
    int          pad;
    int          ip_length;
    bit [31:0]   icrc;

    // judged by the model and the scoreboard
    outcome_e    outcome;
    bit [7:0]    key_index;
    bit [56:0]   start_va;
    bit [39:0]   frames[2];
    int unsigned order;
    longint      start_cycle;
    realtime     tlast_time;
    bit          ended;
    bit          excused;
    int          bytes_left;

    function new();
      traffic_class = 8'($urandom);
      flow_label = 20'($urandom);
      ttl = 8'($urandom);
      udp_checksum = 16'($urandom);
      resv8a = 8'($urandom);
      ip_id = 16'($urandom);
      udp_source = 16'hC000 | 16'($urandom_range(0, 16383));
      malform = MALFORM_NONE;
    endfunction

    // fill the payload with bytes that no other packet shares
    function void fill(int length);
      bit [31:0] state;
      payload.delete();
      state = id * 32'h9E3779B1 + 32'h7F4A7C15;
      for (int n = 0; n < length; n++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        payload.push_back(state[7:0] ^ id[15:8]);
      end
    endfunction

    function void push16(bit [15:0] value);
      bytes.push_back(value[15:8]);
      bytes.push_back(value[7:0]);
    endfunction

    function void push32(bit [31:0] value);
      push16(value[31:16]);
      push16(value[15:0]);
    endfunction

    function void build();
      int ip_header;
      int udp_offset;
      int bth_offset;
      bit [31:0] crc;
      bit [31:0] sum;
      bit [7:0] bth_opcode;
      byte unsigned masked[$];

      ip_header = ipv6 ? 40 : 20;
      header_length = ip_header + 8 + 12;
      if (has_reth(opcode))
        header_length += 16;
      if (has_immediate(opcode))
        header_length += 4;
      pad = (4 - payload.size() % 4) % 4;
      ip_length = header_length + payload.size() + pad + 4;
      bytes.delete();

      // IP header
      if (ipv6) begin
        bytes.push_back((malform == MALFORM_VERSION ? 8'h70 : 8'h60) | traffic_class[7:4]);
        bytes.push_back({traffic_class[3:0], flow_label[19:16]});
        push16(flow_label[15:0]);
        push16(16'(ip_length - 40));
        bytes.push_back(malform == MALFORM_NEXT_HEADER || malform == MALFORM_PROTOCOL ? 8'd6 : 8'd17);
        bytes.push_back(ttl);
        for (int n = 0; n < 16; n++)
          bytes.push_back(8'hFD);
        for (int n = 0; n < 16; n++)
          bytes.push_back(8'hFE ^ 8'(n));
      end else begin
        if (malform == MALFORM_VERSION)
          bytes.push_back(8'h55);
        else if (malform == MALFORM_IHL)
          bytes.push_back(8'h46);
        else
          bytes.push_back(8'h45);
        bytes.push_back(traffic_class);
        push16(16'(ip_length));
        push16(ip_id);
        push16(malform == MALFORM_FRAGMENT ? 16'h2000 : 16'h4000);
        bytes.push_back(ttl);
        bytes.push_back(malform == MALFORM_PROTOCOL || malform == MALFORM_NEXT_HEADER ? 8'd6 : 8'd17);
        push16(16'h0000);
        push32(32'h0A00_0001);
        push32(32'h0A00_0002);

        // compute the header checksum
        sum = 0;
        for (int n = 0; n < 20; n += 2)
          sum += {bytes[n], bytes[n + 1]};
        sum = sum[15:0] + sum[31:16];
        sum = sum[15:0] + sum[31:16];
        bytes[10] = ~sum[15:8];
        bytes[11] = ~sum[7:0];
      end

      // UDP header
      udp_offset = ip_header;
      push16(udp_source);
      push16(malform == MALFORM_PORT ? ROCE_PORT + 16'd1 : ROCE_PORT);
      push16(16'(ip_length - ip_header));
      push16(udp_checksum);

      // BTH
      bth_offset = udp_offset + 8;
      bth_opcode = malform == MALFORM_OPCODE ? 8'h04 : opcode;
      bytes.push_back(bth_opcode);
      bytes.push_back({2'b01, 2'(pad), 4'h0});
      push16(16'hFFFF);
      bytes.push_back(resv8a);
      bytes.push_back(8'h00);
      push16({8'h00, qp});
      bytes.push_back(8'h00);
      bytes.push_back(psn[23:16]);
      push16(psn[15:0]);

      // RETH and immediate data
      if (has_reth(opcode)) begin
        push32(va[63:32]);
        push32(va[31:0]);
        push32(rkey);
        push32(dma_length);
      end
      if (has_immediate(opcode))
        push32(immediate);

      // payload and pad
      foreach (payload[n])
        bytes.push_back(payload[n]);
      for (int n = 0; n < pad; n++)
        bytes.push_back(8'h00);

      // compute the ICRC with the variant fields set to ones
      masked = bytes;
      if (ipv6) begin
        masked[0] = masked[0] | 8'h0F;
        masked[1] = 8'hFF;
        masked[2] = 8'hFF;
        masked[3] = 8'hFF;
        masked[7] = 8'hFF;
      end else begin
        masked[1] = 8'hFF;
        masked[8] = 8'hFF;
        masked[10] = 8'hFF;
        masked[11] = 8'hFF;
      end
      masked[udp_offset + 6] = 8'hFF;
      masked[udp_offset + 7] = 8'hFF;
      masked[bth_offset + 4] = 8'hFF;
      crc = 32'hFFFFFFFF;
      for (int n = 0; n < 8; n++)
        crc = crc32_byte(crc, 8'hFF);
      foreach (masked[n])
        crc = crc32_byte(crc, masked[n]);
      icrc = ~crc;
      if (bad_icrc)
        icrc = icrc ^ 32'h0000_0100;
      bytes.push_back(icrc[7:0]);
      bytes.push_back(icrc[15:8]);
      bytes.push_back(icrc[23:16]);
      bytes.push_back(icrc[31:24]);

      // plant length faults
      if (malform == MALFORM_LENGTH) begin
        ip_length = header_length + 2;
        if (ipv6) begin
          bytes[4] = 8'(16'(ip_length - 40) >> 8);
          bytes[5] = 8'(ip_length - 40);
        end else begin
          bytes[2] = 8'(16'(ip_length) >> 8);
          bytes[3] = 8'(ip_length);
        end
        while (bytes.size() > ip_length)
          void'(bytes.pop_back());
      end
      if (malform == MALFORM_SHORT_STREAM) begin
        while (bytes.size() > header_length - 5)
          void'(bytes.pop_back());
      end
      if (stream_extra > 0) begin
        for (int n = 0; n < stream_extra; n++)
          bytes.push_back(8'($urandom));
      end
      if (stream_extra < 0) begin
        for (int n = 0; n < -stream_extra; n++)
          void'(bytes.pop_back());
      end
    endfunction

    // the ICRC recomputed from the stream bytes by the second CRC form
    function bit icrc_checks();
      byte unsigned masked[$];
      int ip_header;
      bit [31:0] value;
      ip_header = ipv6 ? 40 : 20;
      masked = {8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF};
      for (int n = 0; n < ip_length - 4; n++)
        masked.push_back(bytes[n]);
      if (ipv6) begin
        masked[8] = masked[8] | 8'h0F;
        masked[9] = 8'hFF;
        masked[10] = 8'hFF;
        masked[11] = 8'hFF;
        masked[15] = 8'hFF;
      end else begin
        masked[9] = 8'hFF;
        masked[16] = 8'hFF;
        masked[18] = 8'hFF;
        masked[19] = 8'hFF;
      end
      masked[8 + ip_header + 6] = 8'hFF;
      masked[8 + ip_header + 7] = 8'hFF;
      masked[8 + ip_header + 12] = 8'hFF;
      value = crc32_unreflected(masked);
      return {bytes[ip_length - 1], bytes[ip_length - 2], bytes[ip_length - 3], bytes[ip_length - 4]} == value;
    endfunction

    function string describe();
      string text;
      text = $sformatf("packet %0d (QP %0d, PSN %0h, opcode %02h, %0d bytes", id, qp, psn, opcode, payload.size());
      if (ipv6)
        text = {text, ", IPv6"};
      if (bad_icrc)
        text = {text, ", bad ICRC"};
      return {text, ")"};
    endfunction
  endclass

  // expected behaviour of the block, in the order headers enter it
  class wpe_reference;
    context_t    contexts[256];
    key_entry_t  keys[256];
    bit [39:0]   frames[bit [52:0]];
    int unsigned mtu;
    window_t     windows[256];
    bit          context_unsure[256];
    int unsigned committed[256];
    seq_event_t  events[$];
    longint      count_min[CORE_COUNTERS];
    longint      count_max[CORE_COUNTERS];
    string       reason;

    function new();
      reset_core();
    endfunction

    // state after the initialization sweep of a core reset
    function void reset_core();
      context_t empty_context;
      key_entry_t empty_key;
      window_t empty_window;
      empty_context = '{default: 0};
      empty_key = '{default: 0};
      empty_window = '{default: 0};
      foreach (contexts[q]) begin
        contexts[q] = empty_context;
        keys[q] = empty_key;
        windows[q] = empty_window;
        context_unsure[q] = 0;
      end
      mtu = 1024;
      events.delete();
      foreach (count_min[n]) begin
        count_min[n] = 0;
        count_max[n] = 0;
      end
    endfunction

    function void count(int index, int low = 1, int high = 1);
      count_min[index] += low;
      count_max[index] += high;
    endfunction

    function void set_mtu(int unsigned value);
      mtu = value > MTU_MAX ? MTU_MAX : value;
    endfunction

    // translations as the address translation unit knows them
    function bit [52:0] page_key(bit [7:0] key_index, bit [56:0] va);
      return {key_index, va[56:12]};
    endfunction

    function void map_page(bit [7:0] key_index, bit [56:0] va, bit [39:0] frame);
      frames[page_key(key_index, va)] = frame;
    endfunction

    function void fault_page(bit [7:0] key_index, bit [56:0] va);
      frames.delete(page_key(key_index, va));
    endfunction

    function bit page_faults(bit [52:0] page);
      return !frames.exists(page);
    endfunction

    // context fields in the layout of the indirect table
    function bit [127:0] context_word(context_t value);
      bit [127:0] word;
      word = 0;
      word[23:0] = value.expected_psn;
      word[54:24] = value.remaining;
      word[62:55] = value.key_index;
      word[120:64] = value.next_va;
      word[121] = value.enabled;
      word[122] = value.open;
      word[123] = value.gap_reported;
      return word;
    endfunction

    // bits of a context read-back that the model can vouch for
    function bit [127:0] context_mask(bit [7:0] qp);
      bit [127:0] mask;
      mask = 0;
      mask[123:64] = '1;
      mask[62:0] = '1;
      if (context_unsure[qp]) begin
        mask[54:24] = 0;
        mask[62:55] = 0;
        mask[120:64] = 0;
        mask[122] = 0;
      end
      return mask;
    endfunction

    function bit [127:0] key_word(key_entry_t value);
      bit [127:0] word;
      word = 0;
      word[23:0] = value.tag;
      word[24] = value.valid;
      word[25] = value.write;
      word[88:32] = value.base;
      word[127:96] = value.length;
      return word;
    endfunction

    // sequence and key checks of one header against one context
    function outcome_e judge(context_t state, wpe_packet packet, output context_t next);
      bit [23:0] distance;
      bit [7:0] key_index;
      bit [56:0] va;
      bit [30:0] remaining;
      bit tag_checked;
      key_entry_t key;
      bit [63:0] low;
      bit [63:0] high;
      int length;

      next = state;
      length = packet.payload.size();
      // Judge the PSN first, so that a stale Middle or Last with no open message is a duplicate.
      distance = packet.psn - state.expected_psn;
      if (distance != 0 && distance < PSN_HALF)
        return OUTCOME_SEQUENCE;
      if (distance != 0)
        return OUTCOME_DUPLICATE;
      if (!has_reth(packet.opcode) && !state.open)
        return OUTCOME_SEQUENCE;

      // take VA, length and key from RETH or from the open message
      if (has_reth(packet.opcode)) begin
        if (packet.va[63:57] != 0)
          return OUTCOME_KEY;
        if (packet.dma_length[31])
          return OUTCOME_KEY;
        key_index = packet.rkey[7:0];
        va = packet.va[56:0];
        remaining = packet.dma_length[30:0];
        tag_checked = 1;
      end else begin
        key_index = state.key_index;
        va = state.next_va;
        remaining = state.remaining;
        tag_checked = 0;
      end
      packet.key_index = key_index;
      packet.start_va = va;

      // check the key
      key = keys[key_index];
      if (length > remaining)
        return OUTCOME_KEY;
      if (!key.valid || !key.write)
        return OUTCOME_KEY;
      if (tag_checked && key.tag != packet.rkey[31:8])
        return OUTCOME_KEY;
      low = {7'h0, key.base};
      high = low + {32'h0, key.length};
      if ({7'h0, va} < low || {7'h0, va} + 64'(length) > high)
        return OUTCOME_KEY;

      next.expected_psn = packet.psn + 24'd1;
      next.gap_reported = 0;
      next.key_index = key_index;
      next.next_va = va + 57'(length);
      next.remaining = remaining - 31'(length);
      next.open = !ends_message(packet.opcode);
      return OUTCOME_COMMIT;
    endfunction

    // pages that the payload touches, at most two
    function int pages(wpe_packet packet, output bit [52:0] list[2]);
      bit [56:0] last;
      list[0] = page_key(packet.key_index, packet.start_va);
      list[1] = list[0];
      if (packet.payload.size() == 0)
        return 0;
      last = packet.start_va + 57'(packet.payload.size() - 1);
      list[1] = page_key(packet.key_index, last);
      return list[1] == list[0] ? 1 : 2;
    endfunction

    function bit planted_fault(wpe_packet packet);
      return packet.bad_icrc || packet.stream_extra != 0;
    endfunction

    function outcome_e undefined(wpe_packet packet, string why);
      reason = $sformatf("%s has no defined outcome: %s", packet.describe(), why);
      return OUTCOME_UNDEFINED;
    endfunction

    function void report_gap(bit [7:0] qp);
      if (!contexts[qp].gap_reported) begin
        events.push_back('{qp: qp, psn: contexts[qp].expected_psn});
        count(CNT_SEQ_EVENTS);
        contexts[qp].gap_reported = 1;
      end
    endfunction

    function bit window_open(bit [7:0] qp, longint cycle);
      return windows[qp].active && !(windows[qp].resolved && cycle > windows[qp].end_cycle);
    endfunction

    function void close_window(bit [7:0] qp, longint cycle);
      if (!window_open(qp, cycle))
        windows[qp].active = 0;
    endfunction

    // A younger packet that follows a failed one in PSN order is dropped whether it meets
    // the rollback at D or arrives after it, but only the second case counts DROP_SEQUENCE.
    function outcome_e judge_in_window(wpe_packet packet);
      window_t window;
      context_t next;
      bit [23:0] speculative;
      bit [23:0] restored;
      bit [52:0] list[2];
      int count_pages;
      window = windows[packet.qp];
      speculative = packet.psn - window.speculative.expected_psn;
      restored = packet.psn - contexts[packet.qp].expected_psn;
      if (planted_fault(packet))
        return undefined(packet, "planted fault behind a failed packet");
      if (speculative >= PSN_HALF && restored >= PSN_HALF) begin
        count(CNT_DROP_DUPLICATE);
        return OUTCOME_DUPLICATE;
      end
      if (speculative != 0)
        return undefined(packet, "neither the next PSN nor a duplicate behind a failed packet");
      if (judge(window.speculative, packet, next) != OUTCOME_COMMIT)
        return undefined(packet, "would not be accepted behind a failed packet");
      count_pages = pages(packet, list);
      for (int n = 0; n < count_pages; n++)
        if (page_faults(list[n]) && (window.icrc || list[n] != window.page))
          return undefined(packet, "faulting page behind a failed packet");
      windows[packet.qp].speculative = next;
      count(CNT_DROP_SEQUENCE, 0, 1);
      report_gap(packet.qp);
      return OUTCOME_ROLLBACK;
    endfunction

    // judge one packet at the cycle its first beat is accepted
    function outcome_e predict(wpe_packet packet, longint cycle);
      context_t state;
      context_t next;
      outcome_e outcome;
      bit [52:0] list[2];
      int count_pages;
      int faulting;
      bit [52:0] faulting_page;
      bit [7:0] qp;

      qp = packet.qp;

      // drop at H, before the header reaches D and RX_PACKETS counts it
      if (packet.malform != MALFORM_NONE || packet.bytes.size() < packet.header_length) begin
        count(CNT_DROP_MALFORMED);
        return OUTCOME_MALFORMED;
      end
      if (packet.payload.size() > mtu) begin
        count(CNT_DROP_MTU);
        return OUTCOME_MTU;
      end
      count(CNT_RX_PACKETS);

      close_window(qp, cycle);
      state = contexts[qp];
      if (!state.enabled) begin
        if (planted_fault(packet))
          return undefined(packet, "planted fault on a disabled QP");
        count(CNT_DROP_DISABLED);
        return OUTCOME_DISABLED;
      end
      if (windows[qp].active)
        return judge_in_window(packet);

      outcome = judge(state, packet, next);
      if (outcome != OUTCOME_COMMIT && planted_fault(packet))
        return undefined(packet, "planted fault on a packet dropped before its ICRC");
      case (outcome)
        OUTCOME_SEQUENCE: begin
          count(CNT_DROP_SEQUENCE);
          report_gap(qp);
          return outcome;
        end
        OUTCOME_DUPLICATE: begin
          count(CNT_DROP_DUPLICATE);
          return outcome;
        end
        OUTCOME_KEY: begin
          count(CNT_DROP_KEY);
          return outcome;
        end
        default: ;
      endcase

      // translate each page
      count_pages = pages(packet, list);
      faulting = 0;
      for (int n = 0; n < count_pages; n++) begin
        if (page_faults(list[n])) begin
          faulting++;
          faulting_page = list[n];
        end else begin
          packet.frames[n] = frames[list[n]];
        end
      end
      if (count_pages == 1)
        packet.frames[1] = packet.frames[0];
      if (faulting > 0 && planted_fault(packet))
        return undefined(packet, "planted fault on a packet that also faults");
      if (faulting > 1)
        return undefined(packet, "both pages fault");

      // failures roll the QP back to this packet
      if (planted_fault(packet) || faulting > 0) begin
        windows[qp] = '{active: 1, resolved: 0, icrc: faulting == 0, packet: packet.id, page: faulting_page,
                        start_cycle: cycle, end_cycle: 0, speculative: next};
        contexts[qp].gap_reported = 0;
        if (has_reth(packet.opcode))
          context_unsure[qp] = 1;
        count(CNT_ROLLBACKS);
        if (faulting == 0) begin
          count(CNT_ICRC_FAIL);
          return OUTCOME_ICRC;
        end
        return OUTCOME_FAULT;
      end

      contexts[qp] = next;
      if (has_reth(packet.opcode))
        context_unsure[qp] = 0;
      packet.order = committed[qp];
      committed[qp]++;
      count(CNT_COMMITTED);
      return OUTCOME_COMMIT;
    endfunction

    // the ICRC result of a failed packet comes a few cycles after its last beat
    function void packet_ended(wpe_packet packet, longint cycle);
      bit [7:0] qp;
      qp = packet.qp;
      if (windows[qp].active && windows[qp].icrc && windows[qp].packet == packet.id) begin
        windows[qp].resolved = 1;
        windows[qp].end_cycle = cycle + SETTLE_CYCLES;
      end
    endfunction

    // a fault answer resolves the packets that were looked up before it
    function void page_answered(bit [52:0] page, longint cycle);
      foreach (windows[q]) begin
        if (windows[q].active && !windows[q].icrc && !windows[q].resolved && windows[q].page == page
            && cycle > windows[q].start_cycle + 16) begin
          windows[q].resolved = 1;
          windows[q].end_cycle = cycle + SETTLE_CYCLES;
        end
      end
    endfunction

    function bit settled(longint cycle);
      foreach (windows[q])
        if (window_open(8'(q), cycle))
          return 0;
      return 1;
    endfunction

    // check the CRC and the packet builder against the second CRC form
    function bit self_test(output string failure);
      byte unsigned text[$];
      bit [31:0] crc;
      wpe_packet packet;

      text = {"1", "2", "3", "4", "5", "6", "7", "8", "9"};
      crc = 32'hFFFFFFFF;
      foreach (text[n])
        crc = crc32_byte(crc, text[n]);
      if (~crc != 32'hCBF43926) begin
        failure = $sformatf("CRC-32 of the check string is %08h, not cbf43926", ~crc);
        return 0;
      end
      if (crc32_unreflected(text) != 32'hCBF43926) begin
        failure = "unreflected CRC-32 of the check string is wrong";
        return 0;
      end
      for (int n = 0; n < 24; n++) begin
        packet = new();
        packet.id = 1000000 + n;
        packet.ipv6 = n[0];
        packet.opcode = 8'h06 + 8'(n % 6);
        packet.psn = 24'($urandom);
        packet.va = {7'h0, 57'($urandom)};
        packet.rkey = $urandom;
        packet.dma_length = 32'(n * 97);
        packet.fill(n * 91 % 300);
        packet.build();
        if (!packet.icrc_checks()) begin
          failure = $sformatf("ICRC of built %s does not check", packet.describe());
          return 0;
        end
        packet.bad_icrc = 1;
        packet.build();
        if (packet.icrc_checks()) begin
          failure = "a corrupted ICRC checks";
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

endpackage
