// Marquetry-WPE testbench scoreboard

package wpe_bench;
  import wpe_pkg::*;
  import wpe_model::*;

  // run settings, changed by the tests
  real    core_period_ns = 0.941;
  longint core_cycle;
  int     aw_ready_pct = 100;
  int     w_ready_pct = 100;
  bit     host_hold;
  int     bresp_errors_to_inject;
  int     atu_delay_min = 24;
  int     atu_delay_max = 80;
  int     atu_ready_pct = 100;
  bit     atu_hold;
  int     event_ready_pct = 100;
  bit     event_hold;
  bit     capture_on;
  bit     check_splits;
  bit     measure_latency;
  bit     verbose;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
  endfunction

  typedef struct {
    byte unsigned value;
    int unsigned  packet;
  } expect_t;

  // one AXI burst as the host memory saw it
  class wpe_burst;
    int unsigned id;
    bit [PA_BITS-1:0] address;
    int          beats;
    int          beats_done;
    realtime     valid_time;
    realtime     port_idle_since;
    bit          owed;
    bit          across_reset;
    longint      first_byte;
    longint      last_byte;
    int unsigned packets[$];
  endclass

  class wpe_scoreboard;
    wpe_reference model;
    wpe_packet    registry[int unsigned];
    int unsigned  next_id;
    int unsigned  next_message;
    int unsigned  in_flight[int unsigned];
    expect_t      expected[longint unsigned][$];

    // order of writes within each QP
    bit           written_any[256];
    int unsigned  written_order[256];
    int unsigned  window_writer[longint unsigned];

    // events, matched per QP against the model's list
    int           event_cursor[256];
    int unsigned  events_received;

    // address translation unit, since the last core reset
    int unsigned  atu_requests;
    int unsigned  atu_faults;
    int unsigned  atu_stale;

    // host port, since the last host reset
    int unsigned  host_bursts;
    int unsigned  host_beats;
    int unsigned  host_beats_owed;
    int unsigned  host_bresp_errors;
    bit           discard_possible;

    // latency from the last beat to AWVALID, per packet
    longint       latency[int unsigned];

    // outcome tallies for progress lines
    int unsigned  outcomes[outcome_e];

    // bursts that carried each packet's bytes, kept while a case asks
    bit           keep_bursts;
    wpe_burst     bursts_of[int unsigned][$];

    function new();
      model = new();
      next_id = 1;
      next_message = 1;
      foreach (event_cursor[q])
        event_cursor[q] = 0;
    endfunction

    function wpe_packet make_packet();
      wpe_packet packet;
      packet = new();
      packet.id = next_id;
      next_id++;
      registry[packet.id] = packet;
      return packet;
    endfunction

    function int unsigned make_message();
      next_message++;
      return next_message;
    endfunction

    // physical address of a payload byte
    function longint unsigned physical(wpe_packet packet, int n);
      bit [56:0] va;
      bit [39:0] frame;
      va = packet.start_va + 57'(n);
      frame = va[56:12] == packet.start_va[56:12] ? packet.frames[0] : packet.frames[1];
      return {12'h0, frame, va[11:0]};
    endfunction

    function int offset_of(wpe_packet packet, longint unsigned address);
      foreach (packet.payload[n])
        if (physical(packet, n) == address)
          return n;
      return -1;
    endfunction

    // judge a packet at its first beat and expect its bytes
    function void packet_started(wpe_packet packet, longint cycle);
      longint unsigned address;
      packet.start_cycle = cycle;
      packet.outcome = model.predict(packet, cycle);
      if (packet.outcome == OUTCOME_UNDEFINED)
        fail($sformatf("bench: %s", model.reason));
      if (verbose)
        $display("core cycle %0d: %s judged %s", cycle, packet.describe(), outcome_name(packet.outcome));
      if (outcomes.exists(packet.outcome))
        outcomes[packet.outcome]++;
      else
        outcomes[packet.outcome] = 1;
      if (packet.outcome != OUTCOME_COMMIT)
        return;
      packet.bytes_left = packet.payload.size();
      if (packet.bytes_left > 0)
        in_flight[packet.id] = 1;
      // A byte excused by a reset is stale once a younger packet is due at its address.
      foreach (packet.payload[n]) begin
        address = physical(packet, n);
        if (expected.exists(address))
          for (int k = expected[address].size() - 1; k >= 0; k--)
            if (registry[expected[address][k].packet].excused)
              expected[address].delete(k);
        expected[address].push_back('{value: packet.payload[n], packet: packet.id});
      end
    endfunction

    function void packet_ended(wpe_packet packet, longint cycle, realtime now);
      packet.ended = 1;
      packet.tlast_time = now;
      model.packet_ended(packet, cycle);
    endfunction

    // A reset may lose the writes of every packet not yet fully written.
    function void excuse_in_flight();
      foreach (in_flight[id])
        registry[id].excused = 1;
    endfunction

    function void core_reset();
      excuse_in_flight();
      discard_possible = 0;
      model.reset_core();
      foreach (event_cursor[q])
        event_cursor[q] = 0;
      events_received = 0;
      atu_requests = 0;
      atu_faults = 0;
      atu_stale = 0;
    endfunction

    function void host_reset();
      excuse_in_flight();
      discard_possible = 1;
      host_bursts = 0;
      host_beats = 0;
      host_beats_owed = 0;
      host_bresp_errors = 0;
    endfunction

    // check one byte written on the host port
    function void byte_written(longint unsigned address, byte unsigned value, wpe_burst burst);
      wpe_packet packet;
      expect_t head;
      int due;
      int match;
      if (!expected.exists(address)) begin
        fail($sformatf("host write of %02h at PA %h, where no committed byte is due", value, address));
        return;
      end

      // Prefer the first byte that no reset excused, since an excused byte may equal it by chance.
      due = 0;
      while (due < expected[address].size() && registry[expected[address][due].packet].excused)
        due++;
      match = -1;
      if (due < expected[address].size() && expected[address][due].value == value)
        match = due;
      for (int n = 0; n < due && match < 0; n++)
        if (expected[address][n].value == value)
          match = n;
      if (match < 0)
        match = due < expected[address].size() ? due : 0;
      for (int n = 0; n < match; n++)
        void'(expected[address].pop_front());
      head = expected[address][0];
      packet = registry[head.packet];
      if (head.value != value) begin
        fail($sformatf("host byte at PA %h is %02h, but %s expects %02h as its payload byte %0d", address, value,
                       packet.describe(), head.value, offset_of(packet, address)));
        return;
      end
      void'(expected[address].pop_front());
      if (expected[address].size() == 0)
        expected.delete(address);
      if (!packet.ended || packet.tlast_time > $realtime)
        fail($sformatf("%s is written before its last beat", packet.describe()));
      packet.bytes_left--;
      if (packet.bytes_left == 0)
        in_flight.delete(packet.id);
      if (burst.packets.size() == 0 || burst.packets[burst.packets.size() - 1] != packet.id) begin
        burst.packets.push_back(packet.id);
        if (keep_bursts)
          bursts_of[packet.id].push_back(burst);
      end
      if (burst.first_byte < 0)
        burst.first_byte = address;
      burst.last_byte = address;

      // check that a window of a message goes out as one write
      if (check_splits) begin
        longint unsigned window;
        window = {packet.message[20:0], address[51:9]};
        if (window_writer.exists(window) && window_writer[window] != burst.id)
          fail($sformatf("write split: window %h of the message of %s took bursts %0d and %0d",
                         address & ~longint'(511), packet.describe(), window_writer[window], burst.id));
        window_writer[window] = burst.id;
      end
    endfunction

    // check the order of a finished burst and take its latency
    function void burst_done(wpe_burst burst);
      wpe_packet first;
      wpe_packet last;
      bit [7:0] qp;
      longint unsigned end_address;
      bit closed_on_boundary;
      bit closed_on_end;
      longint cycles;
      if (verbose)
        $display("core cycle %0d: burst %0d at PA %h, %0d beats, packets %p", core_cycle, burst.id, burst.address,
                 burst.beats, burst.packets);

      // judge the order by the packets that no reset excused, whose bytes are known
      first = null;
      last = null;
      foreach (burst.packets[n]) begin
        wpe_packet packet;
        packet = registry[burst.packets[n]];
        if (packet.excused)
          continue;
        if (first == null) begin
          first = packet;
          last = packet;
          qp = packet.qp;
        end
        if (packet.qp != qp)
          fail($sformatf("burst at PA %h carries bytes of QP %0d and QP %0d", burst.address, qp, packet.qp));
        if (packet.order < first.order)
          first = packet;
        if (packet.order > last.order)
          last = packet;
      end
      if (first == null)
        return;
      if (written_any[qp] && first.order < written_order[qp])
        fail($sformatf("burst at PA %h carries %s after a younger packet of its QP was written",
                       burst.address, first.describe()));
      if (!written_any[qp] || last.order > written_order[qp])
        written_order[qp] = last.order;
      written_any[qp] = 1;

      // sample bursts released by the commit of their youngest packet onto an idle port
      if (!measure_latency || burst.across_reset || burst.port_idle_since > last.tlast_time)
        return;
      end_address = physical(last, last.payload.size() - 1);
      closed_on_boundary = burst.last_byte[8:0] == 9'h1FF;
      closed_on_end = ends_message(last.opcode) && burst.last_byte == end_address;
      if (!closed_on_boundary && !closed_on_end)
        return;
      cycles = longint'($ceil((burst.valid_time - last.tlast_time) / core_period_ns));
      if (!latency.exists(last.id) || cycles < latency[last.id])
        latency[last.id] = cycles;
    endfunction

    function longint latency_max();
      longint value;
      value = 0;
      foreach (latency[id])
        if (latency[id] > value)
          value = latency[id];
      return value;
    endfunction

    // match an event with the next one predicted for its QP; those skipped were lost
    function void event_received(bit [7:0] qp, bit [23:0] psn);
      int found;
      if (verbose)
        $display("core cycle %0d: sequence-error event for QP %0d at PSN %0h", core_cycle, qp, psn);
      found = -1;
      for (int n = event_cursor[qp]; n < model.events.size(); n++) begin
        if (model.events[n].qp == qp && model.events[n].psn == psn) begin
          found = n;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("sequence-error event for QP %0d at PSN %0h was not predicted", qp, psn));
        return;
      end
      event_cursor[qp] = found + 1;
      events_received++;
    endfunction

    function int unsigned events_predicted();
      return model.events.size();
    endfunction

    // committed bytes not yet written, excused ones aside
    function longint pending_bytes();
      longint total;
      total = 0;
      foreach (in_flight[id])
        if (!registry[id].excused)
          total += registry[id].bytes_left;
      return total;
    endfunction

    // take back a commit that the block was free to turn into a drop of a disabled QP
    function void retract(wpe_packet packet);
      longint unsigned address;
      foreach (packet.payload[n]) begin
        address = physical(packet, n);
        for (int k = expected[address].size() - 1; k >= 0; k--)
          if (expected[address][k].packet == packet.id)
            expected[address].delete(k);
        if (expected[address].size() == 0)
          expected.delete(address);
      end
      in_flight.delete(packet.id);
      packet.outcome = OUTCOME_DISABLED;
      model.count(CNT_COMMITTED, -1, -1);
      model.count(CNT_DROP_DISABLED);
    endfunction

    // committed bytes still missing, excused ones aside
    function longint missing_bytes(output string first);
      longint total;
      total = 0;
      first = "";
      foreach (expected[address]) begin
        foreach (expected[address][n]) begin
          if (!registry[expected[address][n].packet].excused) begin
            if (total == 0)
              first = $sformatf("PA %h of %s", address, registry[expected[address][n].packet].describe());
            total++;
          end
        end
      end
      return total;
    endfunction

    function string outcome_summary();
      string text;
      text = "";
      foreach (outcomes[outcome])
        text = {text, $sformatf(" %s %0d", outcome_name(outcome), outcomes[outcome])};
      return text;
    endfunction
  endclass

  wpe_scoreboard board = new();

  // sender state of one QP: its key, its VA ring and its next PSN
  class wpe_flow;
    bit [7:0]    qp;
    bit [7:0]    key_index;
    bit [23:0]   key_tag;
    bit [56:0]   base;
    int          size;
    bit [56:0]   cursor;
    bit [23:0]   psn;
    bit          ipv6;
    int          skew;

    function new(bit [7:0] qp, bit [7:0] key_index, bit [56:0] base, int size);
      this.qp = qp;
      this.key_index = key_index;
      this.key_tag = 24'h5A0000 | {16'h0, key_index};
      this.base = base;
      this.size = size;
      this.cursor = base;
      this.psn = 24'($urandom);
      this.skew = 1;
    endfunction

    function bit [31:0] rkey();
      return {key_tag, key_index};
    endfunction

    // a packet of this QP at the next PSN, not yet built
    function wpe_packet packet(bit [7:0] opcode, int length, bit [56:0] va, int total, int unsigned message);
      wpe_packet result;
      result = board.make_packet();
      result.qp = qp;
      result.ipv6 = ipv6;
      result.opcode = opcode;
      result.psn = psn;
      result.va = {7'h0, va};
      result.rkey = rkey();
      result.dma_length = 32'(total);
      result.immediate = $urandom;
      result.message = message;
      result.fill(length);
      psn++;
      return result;
    endfunction

    // the packets of one message, each at most mtu bytes, placed at the next free VA of the ring
    function void message(int total, int mtu, ref wpe_packet list[$], input int first_length = 0);
      int left;
      int length;
      int unsigned id;
      bit [56:0] va;
      bit [7:0] opcode;
      if (cursor + 57'(total) > base + 57'(size))
        cursor = base + 57'($urandom_range(0, 63));
      va = cursor;
      cursor = cursor + 57'(total) + 57'(skew > 0 ? $urandom_range(0, skew) : 0);
      id = board.make_message();
      left = total;
      while (1) begin
        length = left > mtu ? mtu : left;
        if (first_length > 0 && left == total && first_length < length)
          length = first_length;
        if (length == total)
          opcode = $urandom_range(0, 3) == 0 ? OP_ONLY_IMMEDIATE : OP_ONLY;
        else if (left == total)
          opcode = OP_FIRST;
        else if (length == left)
          opcode = $urandom_range(0, 3) == 0 ? OP_LAST_IMMEDIATE : OP_LAST;
        else
          opcode = OP_MIDDLE;
        list.push_back(packet(opcode, length, va, total, id));
        list[list.size() - 1].build();
        left -= length;
        if (left == 0)
          break;
      end
    endfunction
  endclass

  // the same header with a fresh payload, as a retransmission
  function automatic wpe_packet resend(wpe_packet original);
    wpe_packet copy;
    copy = board.make_packet();
    copy.qp = original.qp;
    copy.ipv6 = original.ipv6;
    copy.opcode = original.opcode;
    copy.psn = original.psn;
    copy.va = original.va;
    copy.rkey = original.rkey;
    copy.dma_length = original.dma_length;
    copy.immediate = original.immediate;
    copy.message = original.message;
    copy.fill(original.payload.size());
    copy.build();
    return copy;
  endfunction

endpackage
