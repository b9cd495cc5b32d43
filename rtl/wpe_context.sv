// Queue pair context

module wpe_context
  import wpe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // context read at I
  input  logic                    ctx_rd_valid,
  input  logic [QP_BITS-1:0]      ctx_rd_qp,

  // header at H
  // hdr_beat marks a header beat before its checks, and hdr_valid a header
  // that passed them.
  input  logic                    hdr_beat,
  input  logic                    hdr_valid,
  input  logic [PKT_TAG_BITS-1:0] hdr_tag,
  input  logic [QP_BITS-1:0]      hdr_qp,
  input  logic [7:0]              hdr_opcode,
  input  logic [PSN_BITS-1:0]     hdr_psn,
  input  logic [PSN_BITS-1:0]     hdr_psn_ip4,
  input  logic [PSN_BITS-1:0]     hdr_psn_ip6,
  input  logic [PSN_BITS-1:0]     hdr_psn_held,
  input  logic [1:0]              hdr_psn_source,
  input  logic                    hdr_has_reth,
  input  logic [63:0]             hdr_va,
  input  logic [31:0]             hdr_rkey,
  input  logic [31:0]             hdr_dma_len,
  input  logic [LEN_BITS-1:0]     hdr_pay_len,
  input  logic [4:0]              hdr_pay_offset,

  // sequence-error events
  output logic                    evt_valid,
  input  logic                    evt_ready,
  output logic [QP_BITS-1:0]      evt_qp,
  output logic [PSN_BITS-1:0]     evt_psn,

  // indirect table access
  input  logic                    ind_req_valid,
  input  logic [1:0]              ind_req_table,
  input  logic [7:0]              ind_req_index,
  input  logic                    ind_req_write,
  input  logic [127:0]            ind_req_wdata,
  output logic                    ind_rsp_valid,
  output logic [127:0]            ind_rsp_rdata,

  // admission
  output logic                    init_busy,
  output logic                    bubble_req,

  // lookups issued at H
  output logic                    lookup_issue,
  output logic                    lookup_valid,
  output logic [KEY_BITS-1:0]     lookup_key,
  output logic [23:0]             lookup_key_tag,
  output logic                    lookup_check_tag,
  output logic [VA_BITS-1:0]      lookup_va,
  output logic [LEN_BITS-1:0]     lookup_len,
  output logic [7:0]              init_index,
  output logic [2:0]              admitted,

  // decision at K
  input  logic                    key_pass,
  output logic                    decide_valid,
  output logic                    decide_accept,
  output logic                    decide_key_drop,
  output logic [PKT_TAG_BITS-1:0] decide_tag,
  output logic [QP_BITS-1:0]      decide_qp,
  output logic [VA_BITS-1:0]      decide_va,
  output logic [LEN_BITS-1:0]     decide_len,
  output logic [4:0]              decide_offset,
  output logic                    decide_msg_end,
  output logic [PSN_BITS-1:0]     decide_psn,
  output logic [30:0]             decide_remaining,
  output logic [KEY_BITS-1:0]     decide_key,
  output logic                    decide_open,
  output logic                    decide_enabled,
  output logic                    apb_written,
  output logic [QP_BITS-1:0]      apb_written_qp,

  // rollback after an ICRC failure or a translation fault
  input  logic                    rollback_valid,
  input  logic [QP_BITS-1:0]      rollback_qp,
  input  logic [PSN_BITS-1:0]     rollback_psn,
  input  logic [VA_BITS-1:0]      rollback_va,
  input  logic [30:0]             rollback_remaining,
  input  logic [KEY_BITS-1:0]     rollback_key,
  input  logic                    rollback_open,
  input  logic                    rollback_enabled,
  input  logic                    rollback_quiet,
  input  logic                    rollback_younger,
  output logic                    rollback_fire,

  // counter increments
  output logic                    cnt_rx_packets,
  output logic                    cnt_drop_duplicate,
  output logic                    cnt_drop_sequence,
  output logic                    cnt_drop_disabled,
  output logic                    cnt_seq_events,
  output logic                    cnt_events_lost,
  output logic                    cnt_rollbacks
);

  localparam int BUFFER_DEPTH = 4;
  localparam int EVENT_DEPTH  = 4;

  // Context fields kept in the SRAMs
  typedef struct packed {
    logic                gap;
    logic                open;
    logic                enabled;
    logic [VA_BITS-1:0]  va;
    logic [KEY_BITS-1:0] key;
    logic [30:0]         remaining;
    logic [PSN_BITS-1:0] expected;
  } stored_t;

  // Split stored fields into the two SRAM words
  function automatic logic [63:0] low_word(stored_t s);
    return {1'b0, s.key, s.remaining, s.expected};
  endfunction

  function automatic logic [63:0] high_word(stored_t s);
    return {4'b0, s.gap, s.open, s.enabled, s.va};
  endfunction

  // Join the two SRAM words
  function automatic stored_t join_words(logic [63:0] low, logic [63:0] high);
    stored_t s;
    s.expected  = low[23:0];
    s.remaining = low[54:24];
    s.key       = low[62:55];
    s.va        = high[56:0];
    s.enabled   = high[57];
    s.open      = high[58];
    s.gap       = high[59];
    return s;
  endfunction

  // Initialization sweep
  logic       sweep_busy;
  logic [7:0] sweep_index;
  logic       sweep_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy  <= 1'b1;
      sweep_index <= 8'd0;
    end else if (sweep_busy) begin
      sweep_index <= sweep_index + 8'd1;
      sweep_busy  <= sweep_index != 8'd255;
    end
  end

  assign sweep_write = sweep_busy & ~rst;
  assign init_busy   = sweep_busy;
  assign init_index  = sweep_index;

  // Opcode classes at H
  logic h_starts;
  logic h_ends;

  assign h_starts = hdr_has_reth;
  assign h_ends   = hdr_opcode == 8'h08 || hdr_opcode == 8'h09 || hdr_opcode == 8'h0A || hdr_opcode == 8'h0B;

  // APB access state
  // The access reads its context at a free I slot, takes the next cycle with no
  // header at H, and then runs through D, K and W like a header.
  logic               apb_request;
  logic               apb_done;
  logic               apb_start;
  logic               apb_wait_h;
  logic               apb_h;
  logic               apb_d;
  logic               apb_k;
  logic               apb_w;
  logic               apb_write;
  logic [QP_BITS-1:0] apb_qp;
  stored_t            apb_data;

  // Pipeline registers shared by several steps
  logic [QP_BITS-1:0]  packet_qp;
  logic                d_real;
  logic [QP_BITS-1:0]  d_qp;
  logic                k_real;
  logic [QP_BITS-1:0]  k_qp;
  logic                k_writes;
  logic                k_accept_d;
  logic [PSN_BITS-1:0] k_psn;
  stored_t             k_state;
  stored_t             k_after;
  logic                w_real;
  logic [QP_BITS-1:0]  w_qp;
  logic                w_writes;
  logic                w_event;
  stored_t             w_final;

  // Write slot of this cycle
  // One context write a cycle: the header at W, the APB access at W, or a
  // rollback that either finds W empty or replaces a younger header's write.
  logic               slot_write;
  logic [QP_BITS-1:0] slot_qp;
  stored_t            slot_data;
  logic               w_header_write;
  logic               w_apb_write;
  logic               slot_free;
  logic               rollback_replace;
  logic               rollback_apply;
  logic               younger_in_flight;
  logic               rollback_event;
  stored_t            rollback_data;

  // Write buffer in front of the SRAMs
  logic [BUFFER_DEPTH-1:0]              buffer_valid;
  logic [BUFFER_DEPTH-1:0][QP_BITS-1:0] buffer_qp;
  stored_t [BUFFER_DEPTH-1:0]           buffer_data;
  logic                                 buffer_empty;

  assign buffer_empty = ~buffer_valid[0];

  assign w_header_write   = w_real & w_writes;
  assign w_apb_write      = apb_w & apb_write;
  assign slot_free        = ~w_header_write & ~w_apb_write;
  assign rollback_replace = w_header_write & (w_qp == rollback_qp) & ~w_event;
  assign rollback_fire    = rollback_valid & ~sweep_busy & (rollback_quiet | (slot_free & buffer_empty) | rollback_replace);
  assign rollback_apply   = rollback_fire & ~rollback_quiet;

  assign younger_in_flight = rollback_younger
                           | (hdr_valid & (packet_qp == rollback_qp))
                           | (d_real & (d_qp == rollback_qp))
                           | (k_real & (k_qp == rollback_qp));
  assign rollback_event    = rollback_apply & younger_in_flight;

  always_comb begin
    rollback_data.expected  = rollback_psn;
    rollback_data.remaining = rollback_remaining;
    rollback_data.key       = rollback_key;
    rollback_data.va        = rollback_va;
    rollback_data.open      = rollback_open;
    rollback_data.enabled   = rollback_enabled;
    rollback_data.gap       = younger_in_flight;
  end

  always_comb begin
    slot_write = 1'b0;
    slot_qp    = w_qp;
    slot_data  = w_final;
    if (rollback_apply) begin
      slot_write = 1'b1;
      slot_qp    = rollback_qp;
      slot_data  = rollback_data;
    end else if (w_apb_write) begin
      slot_write = 1'b1;
      slot_qp    = apb_qp;
      slot_data  = apb_data;
    end else if (w_header_write) begin
      slot_write = 1'b1;
    end
  end

  // SRAM port
  logic        sram_read;
  logic        sram_write;
  logic        buffer_pop;
  logic        buffer_push;
  logic [7:0]  sram_addr;
  logic [63:0] sram_low_wdata;
  logic [63:0] sram_high_wdata;
  logic [63:0] sram_low_rdata;
  logic [63:0] sram_high_rdata;

  assign sram_read   = ~sweep_write & (ctx_rd_valid | apb_start);
  assign buffer_pop  = ~sweep_write & ~sram_read & ~buffer_empty;
  assign buffer_push = slot_write & (sram_read | ~buffer_empty | rollback_apply);
  assign sram_write  = sweep_write | buffer_pop | (slot_write & ~buffer_push);

  // Put the packet read last in the address mux, because ctx_rd_valid
  // arrives late from the ingress. A rollback always passes through the
  // buffer, so a direct write only chooses between two registered sources.
  logic [7:0] other_addr;
  stored_t    direct_data;

  assign direct_data = w_apb_write ? apb_data : w_final;

  always_comb begin
    if (sweep_write) begin
      other_addr      = sweep_index;
      sram_low_wdata  = 64'd0;
      sram_high_wdata = 64'd0;
    end else if (apb_start) begin
      other_addr      = ind_req_index;
      sram_low_wdata  = low_word(direct_data);
      sram_high_wdata = high_word(direct_data);
    end else if (!buffer_empty) begin
      other_addr      = buffer_qp[0];
      sram_low_wdata  = low_word(buffer_data[0]);
      sram_high_wdata = high_word(buffer_data[0]);
    end else begin
      other_addr      = w_apb_write ? apb_qp : w_qp;
      sram_low_wdata  = low_word(direct_data);
      sram_high_wdata = high_word(direct_data);
    end
  end

  assign sram_addr = (ctx_rd_valid && !sweep_write) ? ctx_rd_qp : other_addr;

  wpe_sram_256x64 u_ctx_sram0 (
    .clk   (clk),
    .ce    (sram_read | sram_write),
    .we    (sram_write),
    .addr  (sram_addr),
    .wdata (sram_low_wdata),
    .rdata (sram_low_rdata)
  );

  wpe_sram_256x64 u_ctx_sram1 (
    .clk   (clk),
    .ce    (sram_read | sram_write),
    .we    (sram_write),
    .addr  (sram_addr),
    .wdata (sram_high_wdata),
    .rdata (sram_high_rdata)
  );

  // Update the write buffer
  logic [BUFFER_DEPTH-1:0]              buffer_valid_next;
  logic [BUFFER_DEPTH-1:0][QP_BITS-1:0] buffer_qp_next;
  stored_t [BUFFER_DEPTH-1:0]           buffer_data_next;

  always_comb begin
    logic placed;
    buffer_valid_next = buffer_valid;
    buffer_qp_next    = buffer_qp;
    buffer_data_next  = buffer_data;
    if (buffer_pop) begin
      for (int i = 0; i < BUFFER_DEPTH - 1; i++) begin
        buffer_valid_next[i] = buffer_valid[i + 1];
        buffer_qp_next[i]    = buffer_qp[i + 1];
        buffer_data_next[i]  = buffer_data[i + 1];
      end
      buffer_valid_next[BUFFER_DEPTH-1] = 1'b0;
    end
    placed = 1'b0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (buffer_push && !placed && !buffer_valid_next[i]) begin
        buffer_valid_next[i] = 1'b1;
        buffer_qp_next[i]    = slot_qp;
        buffer_data_next[i]  = slot_data;
        placed               = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= buffer_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    buffer_qp   <= buffer_qp_next;
    buffer_data <= buffer_data_next;
  end

  // Track the read issued last cycle
  logic read_pending;
  logic apb_read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending     <= 1'b0;
      apb_read_pending <= 1'b0;
    end else begin
      read_pending     <= sram_read & ctx_rd_valid;
      apb_read_pending <= sram_read & ~ctx_rd_valid;
    end
  end

  // Keep the QP of the latest packet read
  always_ff @(posedge clk) begin
    if (sram_read && ctx_rd_valid) begin
      packet_qp <= ctx_rd_qp;
    end
  end

  // Find a buffered write for the read issued this cycle
  // A read cycle never drains the buffer and only adds the slot write behind
  // it, so the newest match is the slot write or else the last matching
  // entry. An APB read starts only with an empty buffer. The SRAM data then
  // passes a single mux on its way to H. The slot data is chosen last,
  // because its gap flag waits for the header check at H.
  logic    override_next;
  stored_t override_data_next;
  logic    override_valid;
  stored_t override_data;
  logic    buffer_hit;
  stored_t buffer_pick;
  logic    slot_hit_read;
  logic    slot_hit_index;

  always_comb begin
    buffer_hit  = 1'b0;
    buffer_pick = buffer_data[0];
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (buffer_valid[i] && buffer_qp[i] == ctx_rd_qp) begin
        buffer_hit  = 1'b1;
        buffer_pick = buffer_data[i];
      end
    end
  end

  // Compare each slot source with the packet's QP on its own, so that the
  // rollback decision only selects among the results.
  assign slot_hit_read  = rollback_apply ? (rollback_qp == ctx_rd_qp)
                        : (w_apb_write ? (apb_qp == ctx_rd_qp) : (w_header_write & (w_qp == ctx_rd_qp)));
  assign slot_hit_index = slot_write & (slot_qp == ind_req_index);

  always_comb begin
    override_next = ctx_rd_valid ? (slot_hit_read | buffer_hit) : slot_hit_index;
    if (ctx_rd_valid && buffer_hit && !slot_hit_read) begin
      override_data_next = buffer_pick;
    end else begin
      override_data_next = slot_data;
    end
  end

  always_ff @(posedge clk) begin
    if (sram_read) begin
      override_valid <= override_next;
      override_data  <= override_data_next;
    end
  end

  // Apply buffered writes to the SRAM data
  stored_t fresh;

  assign fresh = override_valid ? override_data : join_words(sram_low_rdata, sram_high_rdata);

  // Match the write slot
  // Each source is compared on its own, so that the select does not wait for
  // the slot mux.
  logic packet_slot_hit;
  logic header_slot_hit;
  logic apb_slot_hit;

  assign packet_slot_hit = (rollback_apply & (rollback_qp == packet_qp))
                         | (w_apb_write & (apb_qp == packet_qp))
                         | (w_header_write & ~rollback_apply & (w_qp == packet_qp));
  assign header_slot_hit = (w_apb_write & (apb_qp == packet_qp))
                         | (w_header_write & (w_qp == packet_qp));
  assign apb_slot_hit    = (rollback_apply & (rollback_qp == apb_qp))
                         | (w_header_write & ~rollback_apply & (w_qp == apb_qp));

  // Keep the latest packet read current
  stored_t read_state;
  stored_t packet_base;
  stored_t packet_view;

  assign packet_base = read_pending ? fresh : read_state;
  assign packet_view = packet_slot_hit ? slot_data : packet_base;

  always_ff @(posedge clk) begin
    read_state <= packet_view;
  end

  // Keep the APB read current
  stored_t apb_state;
  stored_t apb_base;
  stored_t apb_view;

  assign apb_base = apb_read_pending ? fresh : apb_state;
  assign apb_view = apb_slot_hit ? slot_data : apb_base;

  always_ff @(posedge clk) begin
    apb_state <= apb_view;
  end

  // Forward the newest state to the header at H
  // A header of the same QP at K is not resolved yet: its key result joins at
  // K, so H marks the header to take that result at D, and d_state is not
  // read then. Only the lookups take the K header's state. They take it from
  // before that header when both carry the same PSN, since this header can
  // then only be accepted after a key failure there, and from after it
  // otherwise. A rollback of the QP in this cycle is left out of the
  // forwarding, because it drops the header anyway, which keeps the rollback
  // decision off the lookup path.
  logic                rollback_at_h;
  logic                source_apb;
  logic                source_k;
  logic                h_fresh;
  stored_t             h_held;
  stored_t             h_state;
  logic                h_defer;
  logic                k_after_source;

  assign source_apb    = (apb_d | apb_k) & apb_write & (apb_qp == packet_qp);
  assign source_k      = k_real & k_writes & (k_qp == packet_qp);
  assign rollback_at_h = rollback_apply & (rollback_qp == packet_qp);
  assign h_defer       = ~source_apb & source_k;

  // Choose among the registered sources first and take the SRAM word last,
  // since it arrives latest.
  assign h_fresh = read_pending & ~source_apb & ~header_slot_hit;

  always_comb begin
    if (source_apb) begin
      h_held = apb_data;
    end else if (header_slot_hit) begin
      h_held = w_apb_write ? apb_data : w_final;
    end else begin
      h_held = read_state;
    end
  end

  assign h_state = h_fresh ? fresh : h_held;

  // Take the K header's VA and key for the lookups
  // Each PSN source is compared with K's PSN on its own, and the packet's
  // format and beat select the result, so the compare starts at the registers.
  logic psn_differs;

  assign psn_differs    = hdr_psn_source[1] ? (hdr_psn_held != k_psn)
                        : (hdr_psn_source[0] ? (hdr_psn_ip6 != k_psn) : (hdr_psn_ip4 != k_psn));
  assign k_after_source = k_accept_d & psn_differs;

  // Issue the key and translation lookups
  // The PSN compare selects only between two registered values, and its
  // result comes last.
  assign lookup_issue     = hdr_beat;
  assign lookup_valid     = hdr_valid;
  // The PSN compare selects last, between two candidates built from the
  // other selects.
  logic [KEY_BITS-1:0] key_if_after;
  logic [KEY_BITS-1:0] key_if_state;
  logic [VA_BITS-1:0]  va_if_after;
  logic [VA_BITS-1:0]  va_if_state;

  assign key_if_after     = h_starts ? hdr_rkey[7:0] : (h_defer ? k_after.key : h_state.key);
  assign key_if_state     = h_starts ? hdr_rkey[7:0] : (h_defer ? k_state.key : h_state.key);
  assign va_if_after      = h_starts ? hdr_va[VA_BITS-1:0] : (h_defer ? k_after.va : h_state.va);
  assign va_if_state      = h_starts ? hdr_va[VA_BITS-1:0] : (h_defer ? k_state.va : h_state.va);
  assign lookup_key       = k_after_source ? key_if_after : key_if_state;
  assign lookup_key_tag   = hdr_rkey[31:8];
  assign lookup_check_tag = h_starts;
  assign lookup_va        = k_after_source ? va_if_after : va_if_state;
  assign lookup_len       = hdr_pay_len;

  // Register the header into D
  logic                    d_defer;
  logic                    d_rolled;
  logic [PKT_TAG_BITS-1:0] d_tag;
  logic                    d_starts;
  logic                    d_ends;
  logic [PSN_BITS-1:0]     d_psn;
  logic [KEY_BITS-1:0]     d_key;
  logic [VA_BITS-1:0]      d_va;
  logic                    d_va_bad;
  logic [31:0]             d_dma_len;
  logic                    d_dma_short;
  logic [LEN_BITS-1:0]     d_len;
  logic [4:0]              d_offset;
  stored_t                 d_state;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_real <= 1'b0;
    end else begin
      d_real <= hdr_valid;
    end
  end

  // Load on every header beat, since only a header at D is ever read
  always_ff @(posedge clk) begin
    if (hdr_beat) begin
      d_defer     <= h_defer;
      d_rolled    <= rollback_at_h;
      d_tag       <= hdr_tag;
      d_qp        <= hdr_qp;
      d_starts    <= h_starts;
      d_ends      <= h_ends;
      d_psn       <= hdr_psn;
      d_key       <= lookup_key;
      d_va        <= lookup_va;
      d_va_bad    <= h_starts & (hdr_va[63:VA_BITS] != '0);
      d_dma_len   <= hdr_dma_len;
      d_dma_short <= hdr_dma_len[30:0] < 31'(hdr_pay_len);
      d_len       <= hdr_pay_len;
      d_offset    <= hdr_pay_offset;
      d_state     <= h_state;
    end
  end

  // Take the state at D
  stored_t state;
  logic    state_enabled;

  assign state         = d_defer ? w_final : d_state;
  assign state_enabled = state.enabled;

  // Check the PSN and opcode order
  logic [PSN_BITS-1:0] distance;
  logic                rollback_at_d;
  logic                psn_equal;
  logic                psn_duplicate;
  logic                order_ok;
  logic                accept_d;
  logic                drop_sequence_d;
  logic                drop_duplicate_d;
  logic                drop_disabled_d;
  logic                event_d;

  // Compare against both candidates before the select, as for the length
  logic [PSN_BITS-1:0] distance_direct;
  logic [PSN_BITS-1:0] distance_forward;

  assign distance_direct  = d_psn - d_state.expected;
  assign distance_forward = d_psn - w_final.expected;
  assign distance         = d_defer ? distance_forward : distance_direct;
  assign rollback_at_d    = d_rolled | (rollback_apply & (rollback_qp == d_qp));
  assign psn_equal        = d_defer ? (d_psn == w_final.expected) : (d_psn == d_state.expected);
  assign psn_duplicate    = distance[PSN_BITS-1];
  assign order_ok         = d_starts | state.open;

  assign accept_d         = d_real & ~rollback_at_d & state_enabled & psn_equal & order_ok;
  assign drop_sequence_d  = d_real & ~rollback_at_d & state_enabled & ~psn_duplicate & ~(psn_equal & order_ok);
  assign drop_duplicate_d = d_real & ~rollback_at_d & state_enabled & psn_duplicate;
  assign drop_disabled_d  = d_real & ~rollback_at_d & ~state_enabled;
  assign event_d          = drop_sequence_d & ~state.gap;

  // Advance the state for an accepted header
  logic [30:0] remaining_before;
  logic [30:0] remaining_left;
  logic        violation_d;
  stored_t     after_d;

  // Subtract from each candidate before the select, to keep the select of
  // the forwarded state off the carry chain.
  logic [30:0] left_dma;
  logic [30:0] left_direct;
  logic [30:0] left_forward;

  assign left_dma         = d_dma_len[30:0] - 31'(d_len);
  assign left_direct      = d_state.remaining - 31'(d_len);
  assign left_forward     = w_final.remaining - 31'(d_len);
  assign remaining_before = d_starts ? d_dma_len[30:0] : state.remaining;
  assign remaining_left   = d_starts ? left_dma : (d_defer ? left_forward : left_direct);

  // Compare each candidate with the payload for the violation, since only
  // the sign of the difference is needed there. The DMA length is compared
  // at H.
  logic direct_short;
  logic forward_short;
  logic remaining_short;

  assign direct_short    = d_state.remaining < 31'(d_len);
  assign forward_short   = w_final.remaining < 31'(d_len);
  assign remaining_short = d_starts ? d_dma_short : (d_defer ? forward_short : direct_short);
  assign violation_d     = d_va_bad | (d_starts & d_dma_len[31]) | remaining_short;

  always_comb begin
    after_d.expected  = d_psn + 1'b1;
    after_d.remaining = remaining_left;
    after_d.key       = d_key;
    after_d.va        = d_va + VA_BITS'(d_len);
    after_d.open      = ~d_ends;
    after_d.enabled   = state.enabled;
    after_d.gap       = 1'b0;
  end

  // Register D into K
  logic                    k_violation;
  logic                    k_event;
  logic                    k_drop_sequence;
  logic                    k_drop_duplicate;
  logic                    k_drop_disabled;
  logic [PKT_TAG_BITS-1:0] k_tag;
  logic                    k_ends;
  logic [PSN_BITS-1:0]     k_expected;
  logic [KEY_BITS-1:0]     k_key;
  logic [VA_BITS-1:0]      k_va;
  logic [LEN_BITS-1:0]     k_len;
  logic [4:0]              k_offset;
  logic [30:0]             k_remaining;
  logic                    k_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      k_real <= 1'b0;
    end else begin
      k_real <= d_real;
    end
  end

  always_ff @(posedge clk) begin
    if (d_real) begin
      k_qp             <= d_qp;
      k_tag            <= d_tag;
      k_accept_d       <= accept_d;
      k_violation      <= violation_d;
      k_writes         <= accept_d | event_d;
      k_event          <= event_d;
      k_drop_sequence  <= drop_sequence_d | rollback_at_d;
      k_drop_duplicate <= drop_duplicate_d;
      k_drop_disabled  <= drop_disabled_d;
      k_ends           <= d_ends;
      k_psn            <= d_psn;
      k_expected       <= state.expected;
      k_key            <= d_key;
      k_va             <= d_va;
      k_len            <= d_len;
      k_offset         <= d_offset;
      k_remaining      <= remaining_before;
      k_open           <= state.open;
      k_after          <= after_d;
      k_state          <= state;
    end
  end

  // Join the key result at K
  logic    rollback_at_k;
  logic    accept_k;
  logic    key_drop_k;
  stored_t final_k;

  assign rollback_at_k = rollback_apply & (rollback_qp == k_qp);
  assign accept_k      = k_real & k_accept_d & ~rollback_at_k & key_pass & ~k_violation;
  assign key_drop_k    = k_real & k_accept_d & ~rollback_at_k & ~(key_pass & ~k_violation);

  always_comb begin
    final_k     = k_state;
    final_k.gap = k_state.gap | ~k_accept_d;
    if (k_accept_d && key_pass && !k_violation) begin
      final_k = k_after;
    end
  end

  assign decide_valid     = k_real;
  assign decide_accept    = accept_k;
  assign decide_key_drop  = key_drop_k;
  assign decide_tag       = k_tag;
  assign decide_qp        = k_qp;
  assign decide_va        = k_va;
  assign decide_len       = k_len;
  assign decide_offset    = k_offset;
  assign decide_msg_end   = k_ends;
  assign decide_psn       = k_psn;
  assign decide_remaining = k_remaining;
  assign decide_key       = k_key;
  assign decide_open      = k_open;
  assign decide_enabled   = k_state.enabled;

  // Register K into W
  logic                w_drop_sequence;
  logic                w_drop_duplicate;
  logic                w_drop_disabled;
  logic [PSN_BITS-1:0] w_event_psn;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_real <= 1'b0;
    end else begin
      w_real <= k_real;
    end
  end

  always_ff @(posedge clk) begin
    if (k_real) begin
      w_qp             <= k_qp;
      w_writes         <= k_writes & ~rollback_at_k;
      w_event          <= k_event & ~rollback_at_k;
      w_event_psn      <= k_expected;
      w_final          <= final_k;
      w_drop_sequence  <= k_drop_sequence | rollback_at_k;
      w_drop_duplicate <= k_drop_duplicate & ~rollback_at_k;
      w_drop_disabled  <= k_drop_disabled & ~rollback_at_k;
    end
  end

  // Start an APB context access
  // Wait for an empty write buffer, so that the access's own write at W finds
  // room behind at most the header writes already under way.
  assign apb_request = ind_req_valid & (ind_req_table == TABLE_CONTEXT) & ~apb_done & ~sweep_busy;
  assign apb_start   = apb_request & ~(apb_wait_h | apb_h | apb_d | apb_k | apb_w) & ~ctx_rd_valid & buffer_empty;
  assign apb_h       = apb_wait_h & ~hdr_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      apb_wait_h <= 1'b0;
      apb_d      <= 1'b0;
      apb_k      <= 1'b0;
      apb_w      <= 1'b0;
    end else begin
      apb_wait_h <= apb_start | (apb_wait_h & hdr_valid);
      apb_d      <= apb_h;
      apb_k      <= apb_d;
      apb_w      <= apb_k;
    end
  end

  // Read the access from the request bus
  // The register unit holds the request until the answer at W, so no copy is
  // kept here.
  assign apb_qp    = ind_req_index;
  assign apb_write = ind_req_write;

  always_comb begin
    apb_data.enabled   = ind_req_wdata[121];
    apb_data.expected  = ind_req_wdata[23:0];
    apb_data.remaining = ind_req_wdata[54:24];
    apb_data.key       = ind_req_wdata[62:55];
    apb_data.va        = ind_req_wdata[120:64];
    apb_data.open      = ind_req_wdata[122];
    apb_data.gap       = ind_req_wdata[123];
  end

  // Answer the APB access at W
  // A read returns the state left by every header whose H came before the
  // access's H, which have all written by its K. That state is apb_state at
  // W, so the answer is read from it.
  always_ff @(posedge clk) begin
    if (rst) begin
      apb_done      <= 1'b0;
      ind_rsp_valid <= 1'b0;
    end else begin
      apb_done      <= (apb_done | apb_k) & ind_req_valid;
      ind_rsp_valid <= apb_k;
    end
  end

  always_comb begin
    ind_rsp_rdata = '0;
    if (ind_rsp_valid && !apb_write) begin
      ind_rsp_rdata = {4'b0, apb_state.gap, apb_state.open, apb_state.enabled, apb_state.va,
                       1'b0, apb_state.key, apb_state.remaining, apb_state.expected};
    end
  end

  // Ask for a bubble while an access or a buffered write waits
  assign bubble_req = (apb_request & ~(apb_wait_h | apb_d | apb_k | apb_w)) | ~buffer_empty;

  // Queue sequence-error events
  logic                                 event_raise;
  logic [QP_BITS-1:0]                   event_raise_qp;
  logic [PSN_BITS-1:0]                  event_raise_psn;
  logic                                 event_pop;
  logic                                 event_push;
  logic [EVENT_DEPTH-1:0]               event_valid;
  logic [EVENT_DEPTH-1:0][QP_BITS-1:0]  event_qp;
  logic [EVENT_DEPTH-1:0][PSN_BITS-1:0] event_psn;

  // A rollback that writes the context never meets an event at W, so the
  // write alone selects the fields, ahead of the check for younger packets.
  assign event_raise     = (w_real & w_event) | rollback_event;
  assign event_raise_qp  = rollback_apply ? rollback_qp : w_qp;
  assign event_raise_psn = rollback_apply ? rollback_psn : w_event_psn;
  assign event_pop       = event_valid[0] & evt_ready;
  assign event_push      = event_raise & (~event_valid[EVENT_DEPTH-1] | event_pop);

  // Write the fields into the first free entry in every cycle
  // Only the valid bit waits for the push, which keeps the late push off the
  // field selects. A free entry holds nothing, so its fields may change.
  logic [EVENT_DEPTH-1:0]               event_kept;
  logic [EVENT_DEPTH-1:0][QP_BITS-1:0]  event_kept_qp;
  logic [EVENT_DEPTH-1:0][PSN_BITS-1:0] event_kept_psn;
  logic [EVENT_DEPTH-1:0]               event_slot;
  logic [EVENT_DEPTH-1:0]               event_valid_next;
  logic [EVENT_DEPTH-1:0][QP_BITS-1:0]  event_qp_next;
  logic [EVENT_DEPTH-1:0][PSN_BITS-1:0] event_psn_next;

  always_comb begin
    event_kept     = event_valid;
    event_kept_qp  = event_qp;
    event_kept_psn = event_psn;
    if (event_pop) begin
      for (int i = 0; i < EVENT_DEPTH - 1; i++) begin
        event_kept[i]     = event_valid[i + 1];
        event_kept_qp[i]  = event_qp[i + 1];
        event_kept_psn[i] = event_psn[i + 1];
      end
      event_kept[EVENT_DEPTH-1] = 1'b0;
    end
    event_slot = ~event_kept & {event_kept[EVENT_DEPTH-2:0], 1'b1};
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      event_valid_next[i] = event_kept[i] | (event_slot[i] & event_push);
      event_qp_next[i]    = event_slot[i] ? event_raise_qp : event_kept_qp[i];
      event_psn_next[i]   = event_slot[i] ? event_raise_psn : event_kept_psn[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= '0;
    end else begin
      event_valid <= event_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    event_qp  <= event_qp_next;
    event_psn <= event_psn_next;
  end

  assign evt_valid = event_valid[0];
  assign evt_qp    = event_qp[0];
  assign evt_psn   = event_psn[0];

  // Report APB context writes, which supersede rollbacks of older packets
  assign apb_written    = w_apb_write;
  assign apb_written_qp = apb_qp;

  // Count admitted packets that have not allocated yet
  // A packet counts from its beat 0 at I until its decision at K. A read
  // whose header never comes, because ingress dropped the packet, counts
  // until the next read.
  logic read_open;
  logic before_h;

  assign before_h = ctx_rd_valid | (read_open & ~hdr_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_open <= 1'b0;
    end else begin
      read_open <= before_h;
    end
  end

  // A header at H always follows its own read, so the packet read last
  // counts once, whether or not its header is at H.
  assign admitted = 3'(ctx_rd_valid | read_open) + 3'(d_real) + 3'(k_real);

  // Count outcomes at W
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_rx_packets     <= 1'b0;
      cnt_drop_duplicate <= 1'b0;
      cnt_drop_sequence  <= 1'b0;
      cnt_drop_disabled  <= 1'b0;
      cnt_seq_events     <= 1'b0;
      cnt_events_lost    <= 1'b0;
      cnt_rollbacks      <= 1'b0;
    end else begin
      cnt_rx_packets     <= w_real;
      cnt_drop_duplicate <= w_real & w_drop_duplicate;
      cnt_drop_sequence  <= w_real & w_drop_sequence;
      cnt_drop_disabled  <= w_real & w_drop_disabled;
      cnt_seq_events     <= event_raise;
      cnt_events_lost    <= event_raise & ~event_push;
      cnt_rollbacks      <= rollback_apply;
    end
  end

endmodule
