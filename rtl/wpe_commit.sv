// Packet table and commit order

module wpe_commit
  import wpe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // ICRC results
  input  logic                    crc_valid,
  input  logic [PKT_TAG_BITS-1:0] crc_tag,
  input  logic                    crc_pass,
  input  logic [PKT_TAG_BITS-1:0] crc_next_tag,

  // packet decisions
  output logic                    pkt_valid,
  output logic [PKT_TAG_BITS-1:0] pkt_tag,
  output logic                    pkt_accept,
  output logic [ENTRY_BITS-1:0]   pkt_entry,
  output logic [QP_BITS-1:0]      pkt_qp,
  output logic [VA_BITS-1:0]      pkt_va,
  output logic [LEN_BITS-1:0]     pkt_len,
  output logic [4:0]              pkt_offset,
  output logic                    pkt_msg_end,

  // commits and discards
  output logic                    commit_valid,
  output logic [ENTRY_BITS-1:0]   commit_entry,
  output logic [ENTRIES-1:0]      commit_select,
  output logic [PPN_BITS-1:0]     commit_ppn0,
  output logic [PPN_BITS-1:0]     commit_ppn1,
  output logic                    discard_valid,
  output logic [ENTRY_BITS-1:0]   discard_entry,

  // admission
  output logic                    hold,

  // header tags, to clear early ICRC results
  input  logic                    hdr_valid,
  input  logic [PKT_TAG_BITS-1:0] hdr_tag,
  input  logic [2:0]              admitted,

  // decision at K
  input  logic                    decide_valid,
  input  logic                    decide_accept,
  input  logic [PKT_TAG_BITS-1:0] decide_tag,
  input  logic [QP_BITS-1:0]      decide_qp,
  input  logic [VA_BITS-1:0]      decide_va,
  input  logic [LEN_BITS-1:0]     decide_len,
  input  logic [4:0]              decide_offset,
  input  logic                    decide_msg_end,
  input  logic [PSN_BITS-1:0]     decide_psn,
  input  logic [30:0]             decide_remaining,
  input  logic [KEY_BITS-1:0]     decide_key,
  input  logic                    decide_open,
  input  logic                    decide_enabled,
  input  logic                    apb_written,
  input  logic [QP_BITS-1:0]      apb_written_qp,

  // translation results
  input  logic                    page_cross,
  input  logic                    page0_done,
  input  logic                    page0_fault,
  input  logic [PPN_BITS-1:0]     page0_ppn,
  input  logic [ATU_TAG_BITS-1:0] page0_tag,
  input  logic                    page1_valid,
  input  logic                    page1_early,
  input  logic                    page1_done,
  input  logic                    page1_fault,
  input  logic [PPN_BITS-1:0]     page1_ppn,
  input  logic [ATU_TAG_BITS-1:0] page1_tag,
  input  logic                    fill_valid,
  input  logic [ATU_TAG_BITS-1:0] fill_tag,
  input  logic [PPN_BITS-1:0]     fill_ppn,
  input  logic                    fill_fault,

  // rollback towards the context
  output logic                    rollback_valid,
  output logic [QP_BITS-1:0]      rollback_qp,
  output logic [PSN_BITS-1:0]     rollback_psn,
  output logic [VA_BITS-1:0]      rollback_va,
  output logic [30:0]             rollback_remaining,
  output logic [KEY_BITS-1:0]     rollback_key,
  output logic                    rollback_open,
  output logic                    rollback_enabled,
  output logic                    rollback_quiet,
  output logic                    rollback_younger,
  input  logic                    rollback_fire,

  // counter increments
  output logic                    cnt_icrc_fail,
  output logic                    cnt_committed
);

  localparam int TAGS = 1 << PKT_TAG_BITS;

  // Pick the lowest set bit
  // Each bit looks at all lower bits at once, so that the search is a tree
  // and not a chain.
  function automatic logic [ENTRIES-1:0] lowest(logic [ENTRIES-1:0] request);
    logic [ENTRIES-1:0] grant;
    for (int i = 0; i < ENTRIES; i++) begin
      grant[i] = request[i] & ~|(request & ((ENTRIES'(1) << i) - 1'b1));
    end
    return grant;
  endfunction

  // Encode a one-hot entry
  function automatic logic [ENTRY_BITS-1:0] encode(logic [ENTRIES-1:0] grant);
    logic [ENTRY_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (grant[i]) begin
        index = index | ENTRY_BITS'(i);
      end
    end
    return index;
  endfunction

  // Packet table
  // older[e] marks the live entries of the same QP allocated before e, so an
  // entry with no bit set is the oldest of its QP.
  logic [ENTRIES-1:0]                    valid;
  logic [ENTRIES-1:0]                    page0_ready;
  logic [ENTRIES-1:0]                    page1_ready;
  logic [ENTRIES-1:0]                    page1_wait;
  logic [ENTRIES-1:0]                    crc_done;
  logic [ENTRIES-1:0]                    crc_good;
  logic [ENTRIES-1:0]                    fail;
  logic [ENTRIES-1:0]                    discard;
  logic [ENTRIES-1:0]                    released;
  logic [ENTRIES-1:0][ENTRIES-1:0]       older;
  logic [ENTRIES-1:0]                    blocked;
  logic [ENTRIES-1:0][PKT_TAG_BITS-1:0]  entry_tag;
  logic [ENTRIES-1:0][QP_BITS-1:0]       entry_qp;
  logic [ENTRIES-1:0][ATU_TAG_BITS-1:0]  entry_page0_tag;
  logic [ENTRIES-1:0][ATU_TAG_BITS-1:0]  entry_page1_tag;
  logic [ENTRIES-1:0][PPN_BITS-1:0]      entry_ppn0;
  logic [ENTRIES-1:0][PPN_BITS-1:0]      entry_ppn1;
  logic [ENTRIES-1:0]                    superseded;

  // Rollback snapshots, the context that each entry starts from
  logic [ENTRIES-1:0][PSN_BITS-1:0] snapshot_psn;
  logic [ENTRIES-1:0][VA_BITS-1:0]  snapshot_va;
  logic [ENTRIES-1:0][30:0]         snapshot_remaining;
  logic [ENTRIES-1:0][KEY_BITS-1:0] snapshot_key;
  logic [ENTRIES-1:0]               snapshot_open;
  logic [ENTRIES-1:0]               snapshot_enabled;

  // ICRC results by packet tag
  // A result can come before the packet's entry exists, so it is kept by tag
  // until the next header with that tag.
  logic [TAGS-1:0] early_done;
  logic [TAGS-1:0] early_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      early_done <= '0;
    end else begin
      for (int i = 0; i < TAGS; i++) begin
        if (crc_valid && crc_tag == PKT_TAG_BITS'(i)) begin
          early_done[i] <= 1'b1;
          early_pass[i] <= crc_pass;
        end else if (hdr_valid && hdr_tag == PKT_TAG_BITS'(i)) begin
          early_done[i] <= 1'b0;
        end
      end
    end
  end

  // Allocate at K
  logic [ENTRIES-1:0]    free_grant;
  logic [ENTRY_BITS-1:0] free_index;
  logic                  allocate;
  logic                  allocate_crc_done;
  logic                  allocate_crc_pass;
  logic [ENTRIES-1:0]    allocate_older;
  logic [ENTRIES-1:0]    release_grant;

  assign free_grant = lowest(~valid);
  assign free_index = encode(free_grant);
  assign allocate   = decide_valid & decide_accept;

  assign allocate_crc_done = early_done[decide_tag] | (crc_valid & (crc_tag == decide_tag));
  assign allocate_crc_pass = (crc_valid & (crc_tag == decide_tag)) ? crc_pass : early_pass[decide_tag];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      allocate_older[i] = valid[i] & (entry_qp[i] == decide_qp);
    end
  end

  // Match the entry tags against the next ICRC result a cycle ahead
  // crc_tag takes crc_next_tag with the next result, and an entry allocated
  // now is compared with its new tag.
  logic [ENTRIES-1:0] crc_match;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (decide_valid && free_grant[i]) begin
        crc_match[i] <= decide_tag == crc_next_tag;
      end else begin
        crc_match[i] <= entry_tag[i] == crc_next_tag;
      end
    end
  end

  // Post the second page at W
  logic               post_valid;
  logic [ENTRIES-1:0] post_grant;

  always_ff @(posedge clk) begin
    if (allocate) begin
      post_grant <= free_grant;
    end else begin
      post_grant <= '0;
    end
  end

  assign post_valid = page1_valid & (|post_grant);

  // Find entries ready to commit
  // The ICRC result of this cycle and a second page posted this cycle both
  // count, so that a packet whose other results are in commits one cycle after
  // its ICRC result. Only a second page known before this cycle counts, to
  // keep the fill broadcast off this path.
  logic [ENTRIES-1:0] crc_hit;
  logic [ENTRIES-1:0] page1_post;
  logic [ENTRIES-1:0] page1_now;
  logic [ENTRIES-1:0] ready_base;
  logic [ENTRIES-1:0] ready_fast;
  logic [ENTRIES-1:0] ready_late;
  logic [ENTRIES-1:0] ready_discard;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      crc_hit[i]       = valid[i] & ~crc_done[i] & crc_match[i];
      page1_post[i]    = page1_valid & post_grant[i];
      page1_now[i]     = page1_ready[i] | (page1_post[i] & page1_early);
      ready_base[i]    = valid[i] & ~fail[i] & ~discard[i] & page0_ready[i] & page1_now[i] & ~blocked[i];
      ready_fast[i]    = ready_base[i] & crc_valid & crc_pass & crc_hit[i];
      ready_late[i]    = ready_base[i] & crc_done[i] & crc_good[i];
      ready_discard[i] = valid[i] & discard[i];
    end
  end

  // Choose one release a cycle
  // A commit on this cycle's ICRC result goes first, then discards, then
  // commits of packets that were waiting for a translation or an older packet.
  logic               fast_any;
  logic               discard_any;
  logic [ENTRIES-1:0] late_grant;
  logic [ENTRIES-1:0] commit_grant;
  logic [ENTRIES-1:0] discard_grant;
  logic               commit_now;
  logic               discard_now;

  assign fast_any      = |ready_fast;
  assign discard_any   = |ready_discard;
  assign late_grant    = discard_any ? '0 : lowest(ready_late);
  assign commit_grant  = fast_any ? ready_fast : late_grant;
  assign discard_grant = (fast_any | ~discard_any) ? '0 : lowest(ready_discard);
  assign commit_now    = |commit_grant;
  assign discard_now   = |discard_grant;
  assign release_grant = commit_grant | discard_grant;

  // Select the released PPNs
  // A fast commit is the entry that matches the ICRC tag, which is known
  // early, so the select takes that match and not the full grant.
  logic [ENTRIES-1:0]  commit_pick;
  logic [PPN_BITS-1:0] select_ppn0;

  assign commit_pick = fast_any ? crc_hit : late_grant;

  always_comb begin
    select_ppn0 = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (commit_pick[i]) begin
        select_ppn0 = select_ppn0 | entry_ppn0[i];
      end
    end
  end

  // Select the second PPN without this cycle's second page
  // The second page posted this cycle comes late from the translation unit,
  // so its entry is left out of this pick and decided on its own. Leaving it
  // out changes the pick only when that entry is the one released, and its
  // PPN is then page1_ppn. A posted entry never has page1_ready set, because
  // it was allocated a cycle ago with a second page to come.
  logic [ENTRIES-1:0]  held_base;
  logic [ENTRIES-1:0]  held_fast;
  logic [ENTRIES-1:0]  held_late;
  logic [ENTRIES-1:0]  held_pick;
  logic [ENTRIES-1:0]  post_lower;
  logic                held_fast_any;
  logic [PPN_BITS-1:0] held_ppn1;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      held_base[i]  = valid[i] & ~fail[i] & ~discard[i] & page0_ready[i] & ~blocked[i];
      held_fast[i]  = held_base[i] & page1_ready[i] & crc_valid & crc_pass & crc_hit[i];
      held_late[i]  = held_base[i] & page1_ready[i] & crc_done[i] & crc_good[i];
      post_lower[i] = |(post_grant >> (i + 1));
    end
  end

  assign held_fast_any = |held_fast;
  assign held_pick     = held_fast_any ? crc_hit : (discard_any ? '0 : lowest(held_late));

  always_comb begin
    held_ppn1 = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (held_pick[i]) begin
        held_ppn1 = held_ppn1 | entry_ppn1[i];
      end
    end
  end

  // Decide the posted entry's release
  // It is released on its ICRC result of this cycle, or as the lowest late
  // commit when no fast commit or discard goes first.
  logic post_fast;
  logic post_late;
  logic post_commit;

  assign post_fast   = crc_valid & crc_pass & (|(post_grant & held_base & crc_hit));
  assign post_late   = (|(post_grant & held_base & crc_done & crc_good)) & ~held_fast_any & ~discard_any
                     & ~(|(held_late & post_lower));
  assign post_commit = page1_valid & page1_early & (post_fast | post_late);

  assert property (@(posedge clk)
    rst || !page1_valid || !(|(post_grant & page1_ready)));

  // Register the commit one-hot as well
  // The coalescer reads its tables through this select, so that no entry
  // number is decoded on its paths. The pick is zero in a cycle without a
  // commit, so the select also stands for commit_valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_valid  <= 1'b0;
      commit_select <= '0;
      discard_valid <= 1'b0;
    end else begin
      commit_valid  <= commit_now;
      commit_select <= commit_pick;
      discard_valid <= discard_now;
    end
  end

  always_ff @(posedge clk) begin
    commit_entry  <= encode(commit_pick);
    commit_ppn0   <= select_ppn0;
    commit_ppn1   <= post_commit ? page1_ppn : held_ppn1;
    discard_entry <= encode(discard_grant);
  end

  // Pick the rollback point
  // The oldest failed entry of a QP rolls it back, and every younger entry of
  // that QP is discarded with it.
  logic [ENTRIES-1:0] live_fail;
  logic [ENTRIES-1:0] rollback_candidate;
  logic [ENTRIES-1:0] rollback_grant;
  logic [ENTRIES-1:0] rollback_point;
  logic [ENTRIES-1:0] rollback_older;
  logic [ENTRIES-1:0] rollback_doomed;
  logic               rollback_load;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      live_fail[i] = valid[i] & fail[i] & ~discard[i];
    end
    for (int i = 0; i < ENTRIES; i++) begin
      rollback_candidate[i] = live_fail[i] & ~|(older[i] & live_fail);
    end
  end

  // Register the pick before reading its snapshot
  // A failed entry stays failed and valid until its rollback, so the pick is
  // still good a cycle later.
  logic rollback_picked;

  always_ff @(posedge clk) begin
    if (rst) begin
      rollback_picked <= 1'b0;
    end else begin
      rollback_picked <= ~rollback_picked & ~rollback_valid & (|rollback_candidate);
    end
  end

  always_ff @(posedge clk) begin
    if (!rollback_picked) begin
      rollback_grant <= lowest(rollback_candidate);
    end
  end

  assign rollback_load = rollback_picked;

  always_ff @(posedge clk) begin
    if (rst) begin
      rollback_valid <= 1'b0;
    end else begin
      rollback_valid <= rollback_load | (rollback_valid & ~rollback_fire);
    end
  end

  // Read the rollback point's snapshot
  // The pick is one-hot, so the read is an OR of the picked entry.
  logic [QP_BITS-1:0]  rollback_read_qp;
  logic [PSN_BITS-1:0] rollback_read_psn;
  logic [VA_BITS-1:0]  rollback_read_va;
  logic [30:0]         rollback_read_remaining;
  logic [KEY_BITS-1:0] rollback_read_key;

  always_comb begin
    rollback_read_qp        = '0;
    rollback_read_psn       = '0;
    rollback_read_va        = '0;
    rollback_read_remaining = '0;
    rollback_read_key       = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (rollback_grant[i]) begin
        rollback_read_qp        = rollback_read_qp | entry_qp[i];
        rollback_read_psn       = rollback_read_psn | snapshot_psn[i];
        rollback_read_va        = rollback_read_va | snapshot_va[i];
        rollback_read_remaining = rollback_read_remaining | snapshot_remaining[i];
        rollback_read_key       = rollback_read_key | snapshot_key[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rollback_load) begin
      logic [ENTRIES-1:0] older_row;
      older_row = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (rollback_grant[i]) begin
          older_row = older_row | older[i];
        end
      end
      rollback_point     <= rollback_grant;
      rollback_older     <= older_row & ~released;
      rollback_qp        <= rollback_read_qp;
      rollback_psn       <= rollback_read_psn;
      rollback_va        <= rollback_read_va;
      rollback_remaining <= rollback_read_remaining;
      rollback_key       <= rollback_read_key;
      rollback_open      <= |(rollback_grant & snapshot_open);
      rollback_enabled   <= |(rollback_grant & snapshot_enabled);
    end else begin
      rollback_older <= rollback_older & ~released;
    end
  end

  // Discard only what is older than a later APB context write
  // An APB write to the QP supersedes the rollback of every packet accepted
  // before it, so the context keeps the written value, no event is reported,
  // and only the failed packet and the younger packets also older than the
  // write are discarded.
  assign rollback_quiet = |(rollback_point & superseded);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      rollback_doomed[i] = valid[i] & (entry_qp[i] == rollback_qp) & ~rollback_older[i] & ~rollback_point[i]
                         & (superseded[i] | ~rollback_quiet);
    end
  end

  assign rollback_younger = |rollback_doomed;

  // Save the state before each entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (decide_valid && free_grant[i]) begin
        snapshot_psn[i]       <= decide_psn;
        snapshot_va[i]        <= decide_va;
        snapshot_remaining[i] <= decide_remaining;
        snapshot_key[i]       <= decide_key;
        snapshot_open[i]      <= decide_open;
        snapshot_enabled[i]   <= decide_enabled;
      end
    end
  end

  // Find entries behind an older entry of their QP, a cycle ahead
  // The older entries that stay valid into the next cycle are known before
  // the release of this cycle is, so the release only masks them.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (decide_valid && free_grant[i]) begin
        blocked[i] <= |(allocate_older & ~release_grant);
      end else begin
        blocked[i] <= |(older[i] & valid & ~release_grant);
      end
    end
  end

  // Update the entries
  // A released entry leaves the order rows one cycle later. Until then valid masks it, and it cannot be given out again
  // before that same edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid    <= '0;
      released <= '0;
    end else begin
      valid    <= (valid & ~release_grant) | (allocate ? free_grant : '0);
      released <= release_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (decide_valid && free_grant[i]) begin
        entry_tag[i]       <= decide_tag;
        entry_qp[i]        <= decide_qp;
        older[i]           <= allocate_older;
        page0_ready[i]     <= page0_done;
        entry_page0_tag[i] <= page0_tag;
        entry_ppn0[i]      <= page0_ppn;
        page1_ready[i]     <= ~page_cross;
        page1_wait[i]      <= 1'b0;
        entry_ppn1[i]      <= '0;
        crc_done[i]        <= allocate_crc_done;
        crc_good[i]        <= allocate_crc_pass;
        superseded[i]      <= 1'b0;
        fail[i]            <= page0_fault | (allocate_crc_done & ~allocate_crc_pass);
        discard[i]         <= 1'b0;
      end else begin
        older[i] <= older[i] & ~released;

        // take the ICRC result
        if (crc_valid && crc_match[i] && !crc_done[i]) begin
          crc_done[i] <= 1'b1;
          crc_good[i] <= crc_pass;
          if (!crc_pass) begin
            fail[i] <= 1'b1;
          end
        end

        // take completed misses
        if (fill_valid && !page0_ready[i] && entry_page0_tag[i] == fill_tag) begin
          page0_ready[i] <= 1'b1;
          entry_ppn0[i]  <= fill_ppn;
          if (fill_fault) begin
            fail[i] <= 1'b1;
          end
        end
        if (fill_valid && page1_wait[i] && entry_page1_tag[i] == fill_tag) begin
          page1_ready[i] <= 1'b1;
          page1_wait[i]  <= 1'b0;
          entry_ppn1[i]  <= fill_ppn;
          if (fill_fault) begin
            fail[i] <= 1'b1;
          end
        end

        // take the second page
        if (post_valid && post_grant[i]) begin
          page1_ready[i]     <= page1_done;
          page1_wait[i]      <= ~page1_done;
          entry_page1_tag[i] <= page1_tag;
          entry_ppn1[i]      <= page1_ppn;
          if (page1_fault) begin
            fail[i] <= 1'b1;
          end
        end

        // mark the packets older than an APB context write
        if (apb_written && entry_qp[i] == apb_written_qp) begin
          superseded[i] <= 1'b1;
        end

        // mark the rolled-back entries
        if (rollback_fire && (rollback_doomed[i] || rollback_point[i])) begin
          discard[i] <= 1'b1;
        end
      end
    end
  end

  // Issue the packet decision
  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_valid <= 1'b0;
    end else begin
      pkt_valid <= decide_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid) begin
      pkt_tag     <= decide_tag;
      pkt_accept  <= decide_accept;
      pkt_entry   <= free_index;
      pkt_qp      <= decide_qp;
      pkt_va      <= decide_va;
      pkt_len     <= decide_len;
      pkt_offset  <= decide_offset;
      pkt_msg_end <= decide_msg_end;
    end
  end

  // Hold admission while entries run short
  // Every admitted packet before its decision may still take an entry, and
  // so may the next packet.
  logic [ENTRY_BITS:0] free_count;
  logic [ENTRY_BITS:0] packets_needed;

  always_comb begin
    free_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_count = free_count + (ENTRY_BITS + 1)'(~valid[i]);
    end
  end

  assign packets_needed = (ENTRY_BITS + 1)'(admitted) + 1'b1;

  // Count ICRC failures of accepted packets only
  // A result that came before its packet's entry counts at the allocation.
  // Results come in header order, so the two never meet in one cycle.
  logic crc_fail_live;

  always_comb begin
    crc_fail_live = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (valid[i] && !discard[i] && !crc_done[i] && crc_match[i]) begin
        crc_fail_live = crc_valid & ~crc_pass;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold          <= 1'b0;
      cnt_icrc_fail <= 1'b0;
      cnt_committed <= 1'b0;
    end else begin
      hold          <= free_count < packets_needed;
      cnt_icrc_fail <= crc_fail_live | (allocate & allocate_crc_done & ~allocate_crc_pass);
      cnt_committed <= commit_now;
    end
  end

endmodule
