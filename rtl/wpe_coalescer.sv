// Payload coalescer

module wpe_coalescer
  import wpe_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [15:0]                   cfg_idle_timeout,

  // payload beats from the ingress
  input  logic                          pay_valid,
  output logic                          pay_ready,
  input  logic [PKT_TAG_BITS-1:0]       pay_tag,
  input  logic [DATA_BITS-1:0]          pay_data,
  input  logic [KEEP_BITS-1:0]          pay_mask,
  input  logic                          pay_last,

  // packet decisions
  input  logic                          pkt_valid,
  input  logic [PKT_TAG_BITS-1:0]       pkt_tag,
  input  logic                          pkt_accept,
  input  logic [ENTRY_BITS-1:0]         pkt_entry,
  input  logic [QP_BITS-1:0]            pkt_qp,
  input  logic [VA_BITS-1:0]            pkt_va,
  input  logic [LEN_BITS-1:0]           pkt_len,
  input  logic [4:0]                    pkt_offset,
  input  logic                          pkt_msg_end,

  // commits and discards
  input  logic                          commit_valid,
  input  logic [ENTRY_BITS-1:0]         commit_entry,
  input  logic [ENTRIES-1:0]            commit_select,
  input  logic [PPN_BITS-1:0]           commit_ppn0,
  input  logic [PPN_BITS-1:0]           commit_ppn1,
  input  logic                          discard_valid,
  input  logic [ENTRY_BITS-1:0]         discard_entry,

  // admission
  input  logic [4:0]                    records_claimed,
  input  logic                          records_wait,
  output logic                          hold,
  output logic [ENTRY_RECS-1:0]         records_spare,

  // buffer write port
  output logic                          buf_wen,
  output logic [ROW_BITS-1:0]           buf_waddr,
  output logic [DATA_BITS-1:0]          buf_wdata,
  output logic [DATA_BITS-1:0]          buf_wmask,

  // host crossing
  output logic                          cmt_push_valid,
  input  logic                          cmt_push_ready,
  output logic [COMMIT_BITS-1:0]        cmt_push_data,
  input  logic                          ret_pop_valid,
  output logic                          ret_pop_ready,
  input  logic [REC_BITS-1:0]           ret_pop_data,
  input  logic                          host_in_reset,

  // record fields read by the host
  input  logic [REC_BITS-1:0]           host_rec_id,
  output logic [PA_BITS-1:0]            host_rec_addr,
  output logic [8:0]                    host_rec_start,
  output logic [8:0]                    host_rec_end,
  output logic [WINDOW_ROWS*ROW_BITS-1:0] host_rec_rows,

  // status and counters
  output logic                          cnt_host_discard,
  output logic                          host_reset_seen,
  output logic                          commit_lat_valid,
  output logic [7:0]                    commit_lat_cycles
);

  localparam int SLOT_BITS     = $clog2(SLOTS);
  localparam int QUEUE_DEPTH   = 6;
  localparam int DECISIONS     = 8;
  localparam int DECISION_BITS = 3;
  localparam int PENDING       = 16;
  localparam int PENDING_BITS  = 4;
  localparam int WINDOW_BITS   = VA_BITS - 9;
  localparam int STAMP_BITS    = 9;

  // The ingress presents the tlast beat two cycles after its s_axis handshake,
  // so the latency count starts that much earlier than the payload beat.
  localparam int INGRESS_DELAY = 2;

  typedef enum logic [2:0] {
    RECORD_FREE,
    RECORD_OPEN,
    RECORD_CLOSED,
    RECORD_RELEASED,
    RECORD_PUSHED,
    RECORD_FREEING
  } record_state_t;

  // Rotate a beat to higher lanes
  function automatic logic [DATA_BITS-1:0] rotate_lanes(logic [DATA_BITS-1:0] data, logic [4:0] amount);
    logic [DATA_BITS-1:0] stage;
    stage = data;
    if (amount[0]) stage = {stage[DATA_BITS-9:0],   stage[DATA_BITS-1 -: 8]};
    if (amount[1]) stage = {stage[DATA_BITS-17:0],  stage[DATA_BITS-1 -: 16]};
    if (amount[2]) stage = {stage[DATA_BITS-33:0],  stage[DATA_BITS-1 -: 32]};
    if (amount[3]) stage = {stage[DATA_BITS-65:0],  stage[DATA_BITS-1 -: 64]};
    if (amount[4]) stage = {stage[DATA_BITS-129:0], stage[DATA_BITS-1 -: 128]};
    return stage;
  endfunction

  // Set the lanes below a count
  function automatic logic [KEEP_BITS-1:0] lanes_below(logic [4:0] count);
    return ~({KEEP_BITS{1'b1}} << count);
  endfunction

  // Set the rows from first to last
  function automatic logic [WINDOW_ROWS-1:0] rows_between(logic [3:0] first, logic [3:0] last);
    logic [WINDOW_ROWS-1:0] rows;
    for (int i = 0; i < WINDOW_ROWS; i++) begin
      rows[i] = (4'(i) >= first) && (4'(i) <= last);
    end
    return rows;
  endfunction

  // Add one to the upper window bits with a parallel carry
  function automatic logic [WINDOW_BITS-4:0] increment_high(logic [WINDOW_BITS-4:0] value);
    logic [WINDOW_BITS-4:0] ones;
    ones = value;
    for (int span = 1; span < WINDOW_BITS - 3; span = span * 2) begin
      for (int i = WINDOW_BITS - 4; i >= span; i--) begin
        ones[i] = ones[i] & ones[i - span];
      end
    end
    return value ^ {ones[WINDOW_BITS-5:0], 1'b1};
  endfunction

  // Step a payload queue pointer
  function automatic logic [2:0] queue_step(logic [2:0] pointer);
    return (pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // Count cycles for latency stamps
  logic [STAMP_BITS-1:0] now;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // Wait for the host crossing after reset
  // The crossing stays not ready until the host side has finished any burst
  // that it started before a core reset, so no row is written before then.
  logic startup;

  always_ff @(posedge clk) begin
    if (rst) begin
      startup <= 1'b1;
    end else if (cmt_push_ready) begin
      startup <= 1'b0;
    end
  end

  // Queue payload beats

  logic [DATA_BITS-1:0]    queue_data  [QUEUE_DEPTH];
  logic                    queue_last  [QUEUE_DEPTH];
  logic [PKT_TAG_BITS-1:0] queue_tag   [QUEUE_DEPTH];
  logic [STAMP_BITS-1:0]   queue_stamp [QUEUE_DEPTH];
  logic [2:0]              queue_head;
  logic [2:0]              queue_tail;
  logic [2:0]              queue_count;
  logic [2:0]              queue_count_next;
  logic                    queue_push;
  logic                    queue_pop;
  logic                    pay_ready_q;

  assign queue_push       = pay_valid & pay_ready_q;
  assign queue_count_next = queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
  assign pay_ready        = pay_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      pay_ready_q <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      pay_ready_q <= queue_count_next != 3'(QUEUE_DEPTH);
      if (queue_push) begin
        queue_tail <= queue_step(queue_tail);
      end
      if (queue_pop) begin
        queue_head <= queue_step(queue_head);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_tail]  <= pay_data;
      queue_last[queue_tail]  <= pay_last;
      queue_tag[queue_tail]   <= pay_tag;
      queue_stamp[queue_tail] <= now;
    end
  end

  // Queue packet decisions

  logic [ENTRY_BITS-1:0]   decision_entry     [DECISIONS];
  logic [QP_BITS-1:0]      decision_qp        [DECISIONS];
  logic [VA_BITS-1:0]      decision_va        [DECISIONS];
  logic                    decision_payload   [DECISIONS];
  logic [11:0]             decision_sum       [DECISIONS];
  logic [6:0]              decision_rows      [DECISIONS];
  logic [4:0]              decision_offset    [DECISIONS];
  logic                    decision_msg_end   [DECISIONS];
  logic                    decision_accept    [DECISIONS];
  logic [PKT_TAG_BITS-1:0] decision_tag       [DECISIONS];
  logic [PPN_BITS-1:0]     decision_ppn0      [DECISIONS];
  logic [PPN_BITS-1:0]     decision_ppn1      [DECISIONS];
  logic [DECISIONS-1:0]    decision_used;
  logic [DECISIONS-1:0]    decision_committed;
  logic [DECISIONS-1:0]    decision_dropped;
  logic [DECISIONS-1:0]    decision_head;
  logic [DECISION_BITS-1:0] decision_tail;
  logic                    decision_push;
  logic                    decision_pop;

  // Take the head decision
  logic                    head_from_queue;
  logic                    head_valid;
  logic [ENTRY_BITS-1:0]   head_entry;
  logic [QP_BITS-1:0]      head_qp;
  logic [VA_BITS-1:0]      head_va;
  logic                    head_payload;
  logic [11:0]             head_sum;
  logic [6:0]              head_rows;
  logic [4:0]              head_offset;
  logic                    head_msg_end;
  logic                    head_accept;
  logic [PKT_TAG_BITS-1:0] head_tag;
  logic                    head_committed;
  logic [PPN_BITS-1:0]     head_ppn0;
  logic [PPN_BITS-1:0]     head_ppn1;

  // Find the packet's extent as the decision arrives
  // pkt_sum is the window offset of the last byte plus the windows crossed,
  // and pkt_rows counts the 32-byte rows of the payload.
  logic [11:0] pkt_sum;
  logic [11:0] pkt_lane_sum;
  logic [6:0]  pkt_rows;

  assign pkt_sum      = {3'd0, pkt_va[8:0]} + pkt_len - 12'd1;
  assign pkt_lane_sum = {7'd0, pkt_va[4:0]} + pkt_len - 12'd1;
  assign pkt_rows     = pkt_lane_sum[11:5] + 7'd1;

  // Read the waiting decision
  // The fields that stay as pushed are registered a cycle ahead for the
  // decision that will be at the head, so the slot match starts at flops.
  // The fields that commits and discards change are read through the
  // one-hot head pointer.
  logic [ENTRY_BITS-1:0]   waiting_entry;
  logic [QP_BITS-1:0]      waiting_qp;
  logic [VA_BITS-1:0]      waiting_va;
  logic                    waiting_payload;
  logic [11:0]             waiting_sum;
  logic [6:0]              waiting_rows;
  logic [4:0]              waiting_offset;
  logic                    waiting_msg_end;
  logic                    waiting_accept;
  logic [PKT_TAG_BITS-1:0] waiting_tag;
  logic                    waiting_committed;
  logic                    waiting_dropped;
  logic [PPN_BITS-1:0]     waiting_ppn0;
  logic [PPN_BITS-1:0]     waiting_ppn1;

  always_comb begin
    waiting_committed = 1'b0;
    waiting_dropped   = 1'b0;
    waiting_ppn0      = '0;
    waiting_ppn1      = '0;
    for (int i = 0; i < DECISIONS; i++) begin
      if (decision_head[i]) begin
        waiting_committed = waiting_committed | decision_committed[i];
        waiting_dropped   = waiting_dropped | decision_dropped[i];
        waiting_ppn0      = waiting_ppn0 | decision_ppn0[i];
        waiting_ppn1      = waiting_ppn1 | decision_ppn1[i];
      end
    end
  end
  assign head_valid      = head_from_queue | pkt_valid;

  always_comb begin
    if (head_from_queue) begin
      head_entry     = waiting_entry;
      head_qp        = waiting_qp;
      head_va        = waiting_va;
      head_payload   = waiting_payload;
      head_sum       = waiting_sum;
      head_rows      = waiting_rows;
      head_offset    = waiting_offset;
      head_msg_end   = waiting_msg_end;
      head_accept    = waiting_accept;
      head_tag       = waiting_tag;
      head_committed = waiting_committed;
      head_ppn0      = waiting_ppn0;
      head_ppn1      = waiting_ppn1;
    end else begin
      head_entry     = pkt_entry;
      head_qp        = pkt_qp;
      head_va        = pkt_va;
      head_payload   = pkt_len != '0;
      head_sum       = pkt_sum;
      head_rows      = pkt_rows;
      head_offset    = pkt_offset;
      head_msg_end   = pkt_msg_end;
      head_accept    = pkt_accept;
      head_tag       = pkt_tag;
      head_committed = 1'b0;
      head_ppn0      = commit_ppn0;
      head_ppn1      = commit_ppn1;
    end
  end

  // Packet-table entries

  // list_record holds the records that a packet has written, in address
  // order, and list_hit the same records as a mask.
  logic [REC_BITS-1:0]   list_record  [ENTRIES][ENTRY_RECS];
  logic [2:0]            list_count   [ENTRIES];
  logic [RECORDS-1:0]    list_hit     [ENTRIES];
  logic [ENTRIES-1:0]    list_first_page;
  logic [8:0]            entry_offset [ENTRIES];
  logic [STAMP_BITS-1:0] entry_stamp  [ENTRIES];
  logic [ENTRIES-1:0]    entry_stamp_valid;

  // Slots and records

  // Slot match fields
  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0]       slot_busy;
  logic [SLOTS-1:0]       slot_close_request;
  logic [QP_BITS-1:0]     slot_qp     [SLOTS];
  logic [WINDOW_BITS-1:0] slot_window [SLOTS];
  logic [8:0]             slot_end    [SLOTS];
  logic [15:0]            slot_idle   [SLOTS];
  logic [SLOTS-1:0]       slot_older  [SLOTS];

  // Slot record links
  logic [REC_BITS-1:0]    slot_record [SLOTS];
  logic [RECORDS-1:0]     slot_record_hit [SLOTS];
  logic [SLOTS-1:0]       slot_linked;
  logic [SLOTS-1:0]       slot_unlink;
  logic [SLOTS-1:0]       slot_discarded;
  logic [SLOTS-1:0]       slot_swept_kept;
  logic [SLOTS-1:0]       slot_swept_added;
  logic [SLOTS-1:0]       slot_picked;

  record_state_t             record_state  [RECORDS];
  logic [8:0]                record_start  [RECORDS];
  logic [8:0]                record_last   [RECORDS];
  logic [ROW_BITS-1:0]       record_rows   [RECORDS][WINDOW_ROWS];
  logic [5:0]                record_count  [RECORDS];
  logic [RECORDS-1:0]        count_is_zero;
  logic [RECORDS-1:0]        count_is_one;
  logic [RECORDS-1:0]        count_is_two;
  logic [PPN_BITS-1:0]       record_ppn    [RECORDS];
  logic [3:0]                record_window [RECORDS];
  logic [QP_BITS-1:0]        record_qp     [RECORDS];
  logic [RECORDS-1:0]        record_empty;

  // Background close
  logic                 close_valid;
  logic [SLOT_BITS-1:0] close_slot;

  // Discard snapshot
  logic                  snap_valid;
  logic [ENTRY_BITS-1:0] snap_entry;
  logic [2:0]            snap_count;
  logic [REC_BITS-1:0]   snap_first;
  logic [RECORDS-1:0]    snap_first_hit;
  logic [RECORDS-1:0]    snap_hit;
  logic [8:0]            snap_offset;
  logic [QP_BITS-1:0]    snap_qp;

  // Aligner

  // Track the packet in progress
  logic                   cur_active;
  logic                   cur_accepted;
  logic                   cur_writes;
  logic                   cur_aborted;
  logic                   cur_has_slot;
  logic [ENTRY_BITS-1:0]  cur_entry;
  logic [QP_BITS-1:0]     cur_qp;
  logic [4:0]             cur_rotate;
  logic [6:0]             cur_rows_left;
  logic [3:0]             cur_row_index;
  logic [3:0]             cur_window_bits;
  logic                   cur_first_pending;
  logic [4:0]             cur_first_lane;
  logic [4:0]             cur_last_lane;
  logic                   cur_join;
  logic [SLOT_BITS-1:0]   cur_slot;
  logic [SLOTS-1:0]       cur_slot_hit;
  logic                   cur_page_first;
  logic                   cur_msg_end;
  logic                   cur_beats_done;
  logic                   cur_committed;
  logic [PPN_BITS-1:0]    cur_ppn0;
  logic [PPN_BITS-1:0]    cur_ppn1;
  logic [WINDOW_BITS-1:0] cur_final_window;
  logic [8:0]             cur_final_end;
  logic                   cur_final_open;
  logic [STAMP_BITS-1:0]  cur_stamp;
  logic [DATA_BITS-1:0]   carry;

  // Row stage register
  logic                   b_valid;
  logic [SLOT_BITS-1:0]   b_slot;
  logic [SLOTS-1:0]       b_slot_hit;
  logic                   b_new;
  logic                   b_join;
  logic                   b_first;
  logic                   b_need_row;
  logic [3:0]             b_row_index;
  logic [8:0]             b_start;
  logic [8:0]             b_end;
  logic                   b_closes;
  logic [DATA_BITS-1:0]   b_data;
  logic [KEEP_BITS-1:0]   b_mask;
  logic [ENTRY_BITS-1:0]  b_entry;
  logic [QP_BITS-1:0]     b_qp;
  logic                   b_committed;
  logic                   b_second_page;
  logic [PPN_BITS-1:0]    b_ppn;
  logic [3:0]             b_window_bits;
  logic [STAMP_BITS-1:0]  b_stamp;
  logic                   b_stamp_ready;
  logic                   b_stall;
  logic                   b_ready;

  // Next free row and record
  logic                row_next_valid;
  logic [ROW_BITS-1:0] row_next;
  logic                record_next_valid;
  logic [REC_BITS-1:0] record_next;

  // Decide the start
  logic start_discarded;
  logic start_writes;
  logic start_committed;
  logic can_start;

  assign start_discarded = (head_from_queue & waiting_dropped)
                         | (discard_valid & (discard_entry == head_entry) & ~head_committed);
  assign start_writes    = head_accept & ~start_discarded & head_payload;
  assign start_committed = head_committed | (head_from_queue & commit_valid & (commit_entry == head_entry));
  assign can_start       = ~cur_active & head_valid & (queue_count != '0) & ~startup & b_ready;

  // Compute the start geometry
  logic [4:0]             start_rotate;
  logic                   start_skip;
  logic [11:0]            start_window_sum;
  logic [WINDOW_BITS-1:0] start_final_window;
  logic [8:0]             start_final_end;
  logic                   start_final_open;
  logic [PPN_BITS-1:0]    start_ppn0;
  logic [PPN_BITS-1:0]    start_ppn1;

  // An offset of 0 means the header filled the beat, so the payload starts in
  // the next one and the first beat writes no row.
  assign start_rotate       = head_va[4:0] - head_offset;
  assign start_skip         = (head_va[4:0] < head_offset) | (head_offset == 5'd0);
  assign start_window_sum   = head_sum;
  // Add the windows crossed to the low three window bits, and take the upper
  // bits or their increment by that carry, which is found alongside.
  logic [3:0]              start_window_low;
  logic [WINDOW_BITS-4:0]  start_window_high;

  assign start_window_low   = {1'b0, head_va[11:9]} + {1'b0, start_window_sum[11:9]};
  assign start_window_high  = start_window_low[3] ? increment_high(head_va[VA_BITS-1:12]) : head_va[VA_BITS-1:12];
  assign start_final_window = {start_window_high, start_window_low[2:0]};
  assign start_final_end    = start_window_sum[8:0] + 9'd1;
  assign start_final_open   = ~head_msg_end & (start_window_sum[8:0] != 9'd511);
  assign start_ppn0         = head_committed ? head_ppn0 : commit_ppn0;
  assign start_ppn1         = head_committed ? head_ppn1 : commit_ppn1;

  // Leave closing slots alone
  // The discard may close any open write of its QP, so a packet that starts
  // now does not join or evict one.
  logic [SLOTS-1:0] slot_allowed;

  logic [RECORDS-1:0] snap_qp_hit;

  always_comb begin
    for (int r = 0; r < RECORDS; r++) begin
      snap_qp_hit[r] = record_qp[r] == snap_qp;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_allowed[s] = ~(close_valid & (close_slot == SLOT_BITS'(s)))
                      & ~(snap_valid & (snap_count != '0) & slot_linked[s]
                          & |(slot_record_hit[s] & snap_qp_hit));
    end
  end

  // Choose the slot
  // The addresses of the waiting decision and of the decision port are both
  // matched, and the head select picks a result, so that it does not fan out
  // ahead of the wide compares. The QP is matched after the select because
  // synthesis merges the port's QP register with the context unit's write
  // QP, whose other loads are the translation macros.
  logic [SLOTS-1:0]     queue_match;
  logic [SLOTS-1:0]     port_match;
  logic [SLOTS-1:0]     slot_hit;
  logic [SLOTS-1:0]     slot_free;
  logic [SLOTS-1:0]     slot_lru;
  logic [SLOTS-1:0]     slot_evictable;
  logic                 hit_any;
  logic                 free_any;
  logic [SLOT_BITS-1:0] hit_index;
  logic [SLOT_BITS-1:0] free_index;
  logic [SLOT_BITS-1:0] lru_index;
  logic [SLOT_BITS-1:0] chosen_slot;
  logic [SLOTS-1:0]     chosen_hit;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      queue_match[s]    = (slot_window[s] == waiting_va[VA_BITS-1:9])
                        & (slot_end[s] == waiting_va[8:0]);
      port_match[s]     = (slot_window[s] == pkt_va[VA_BITS-1:9])
                        & (slot_end[s] == pkt_va[8:0]);
      slot_hit[s]       = slot_valid[s] & slot_allowed[s]
                        & (slot_qp[s] == head_qp)
                        & (head_from_queue ? queue_match[s] : port_match[s]);
      slot_free[s]      = ~slot_valid[s] & slot_allowed[s];
      slot_evictable[s] = slot_valid[s] & slot_allowed[s];
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_lru[s] = slot_evictable[s];
      for (int t = 0; t < SLOTS; t++) begin
        if (t != s && slot_evictable[t] && !slot_older[s][t]) begin
          slot_lru[s] = 1'b0;
        end
      end
    end
    hit_any    = |slot_hit;
    free_any   = |slot_free;
    hit_index  = '0;
    free_index = '0;
    lru_index  = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_hit[s]) hit_index = SLOT_BITS'(s);
      if (slot_free[s]) free_index = SLOT_BITS'(s);
      if (slot_lru[s]) lru_index = SLOT_BITS'(s);
    end
    if (hit_any) begin
      chosen_slot = hit_index;
    end else if (free_any) begin
      chosen_slot = free_index;
    end else begin
      chosen_slot = lru_index;
    end
    chosen_hit = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (hit_any ? slot_hit[s] : (free_any ? slot_free[s] : slot_lru[s])) begin
        chosen_hit    = '0;
        chosen_hit[s] = 1'b1;
      end
    end
  end

  // Select the step fields
  logic                   step;
  logic                   st_writes;
  logic                   st_accepted;
  logic                   st_has_slot;
  logic [4:0]             st_rotate;
  logic                   st_skip;
  logic [6:0]             st_rows_left;
  logic [3:0]             st_row_index;
  logic [3:0]             st_window_bits;
  logic                   st_first_pending;
  logic [4:0]             st_first_lane;
  logic [4:0]             st_last_lane;
  logic                   st_join;
  logic [SLOT_BITS-1:0]   st_slot;
  logic [SLOTS-1:0]       st_slot_hit;
  logic                   st_page_first;
  logic                   st_msg_end;
  logic                   st_beats_done;
  logic [ENTRY_BITS-1:0]  st_entry;
  logic [QP_BITS-1:0]     st_qp;
  logic                   st_committed;
  logic [PPN_BITS-1:0]    st_ppn0;
  logic [PPN_BITS-1:0]    st_ppn1;
  logic [WINDOW_BITS-1:0] st_final_window;
  logic [8:0]             st_final_end;
  logic                   st_final_open;
  logic                   st_aborted;
  logic                   commit_cur;
  logic                   abort_cur;

  // A committed packet's entry may already name a new packet, so later
  // commits and discards of that entry are not its own.
  assign commit_cur = cur_active & ~cur_committed & commit_valid & (commit_entry == cur_entry);

  always_comb begin
    if (cur_active) begin
      step             = (cur_beats_done | (queue_count != '0)) & b_ready;
      st_writes        = cur_writes & ~cur_aborted;
      st_accepted      = cur_accepted;
      st_has_slot      = cur_has_slot;
      st_rotate        = cur_rotate;
      st_skip          = 1'b0;
      st_rows_left     = cur_rows_left;
      st_row_index     = cur_row_index;
      st_window_bits   = cur_window_bits;
      st_first_pending = cur_first_pending;
      st_first_lane    = cur_first_lane;
      st_last_lane     = cur_last_lane;
      st_join          = cur_join;
      st_slot          = cur_slot;
      st_slot_hit      = cur_slot_hit;
      st_page_first    = cur_page_first;
      st_msg_end       = cur_msg_end;
      st_beats_done    = cur_beats_done;
      st_entry         = cur_entry;
      st_qp            = cur_qp;
      st_committed     = cur_committed | commit_cur;
      st_ppn0          = cur_committed ? cur_ppn0 : commit_ppn0;
      st_ppn1          = cur_committed ? cur_ppn1 : commit_ppn1;
      st_final_window  = cur_final_window;
      st_final_end     = cur_final_end;
      st_final_open    = cur_final_open;
      st_aborted       = cur_aborted | abort_cur;
    end else begin
      step             = can_start;
      st_writes        = start_writes;
      st_accepted      = head_accept;
      st_has_slot      = start_writes;
      st_rotate        = start_rotate;
      st_skip          = start_skip;
      st_rows_left     = head_rows;
      st_row_index     = head_va[8:5];
      st_window_bits   = head_va[12:9];
      st_first_pending = 1'b1;
      st_first_lane    = head_va[4:0];
      st_last_lane     = head_sum[4:0];
      st_join          = hit_any;
      st_slot          = chosen_slot;
      st_slot_hit      = chosen_hit;
      st_page_first    = head_va[12];
      st_msg_end       = head_msg_end;
      st_beats_done    = 1'b0;
      st_entry         = head_entry;
      st_qp            = head_qp;
      st_committed     = start_committed;
      st_ppn0          = start_ppn0;
      st_ppn1          = start_ppn1;
      st_final_window  = start_final_window;
      st_final_end     = start_final_end;
      st_final_open    = start_final_open;
      st_aborted       = start_discarded;
    end
  end

  // Form the row
  logic [DATA_BITS-1:0] beat_data;
  logic                 beat_last;
  logic [STAMP_BITS-1:0] beat_stamp;
  logic [DATA_BITS-1:0] rotated;
  logic [KEEP_BITS-1:0] carry_lanes;
  logic [DATA_BITS-1:0] row_data;
  logic [KEEP_BITS-1:0] row_mask;
  logic                 consume;
  logic                 emit;
  logic                 row_first;
  logic                 row_last;
  logic                 row_new;
  logic                 row_need;
  logic [8:0]           row_start;
  logic [8:0]           row_end;
  logic                 row_closes;
  logic [6:0]           rows_left_next;
  logic                 beats_done_next;
  logic                 done;
  logic [STAMP_BITS-1:0] st_stamp;

  assign rotated     = rotate_lanes(beat_data, st_rotate);
  assign carry_lanes = lanes_below(st_rotate);

  always_comb begin
    for (int lane = 0; lane < KEEP_BITS; lane++) begin
      row_data[8*lane +: 8] = carry_lanes[lane] ? carry[8*lane +: 8] : rotated[8*lane +: 8];
      row_mask[lane]        = (!row_first || 5'(lane) >= st_first_lane)
                            && (!row_last || 5'(lane) <= st_last_lane);
    end
  end

  assign consume    = step & ~st_beats_done;
  assign emit       = st_writes & (st_rows_left != '0) & ~st_skip;
  assign row_first  = st_first_pending;
  assign row_last   = st_rows_left == 7'd1;
  assign row_new    = row_first ? ~st_join : (st_row_index == 4'd0);
  assign row_need   = ~(row_first & st_join & (st_first_lane != 5'd0));
  assign row_start  = {st_row_index, row_first ? st_first_lane : 5'd0};
  assign row_end    = {st_row_index, row_last ? st_last_lane : 5'd31};
  assign row_closes = (row_last & st_msg_end) | (row_end == 9'd511);

  assign rows_left_next  = st_rows_left - {6'd0, emit};
  assign beats_done_next = st_beats_done | (consume & beat_last);
  assign done            = beats_done_next & (~st_writes | (rows_left_next == '0));
  assign st_stamp        = (consume & beat_last) ? beat_stamp : cur_stamp;

  assign queue_pop = consume;

  // Prefetch the head beat
  // The beat that will be at the head is registered a cycle ahead, so the
  // aligner starts at flops and not at a six-way read of 256 bits. Both the
  // head and the following position are read, and the pop picks one late.
  // A beat written this cycle is taken from the payload port.
  logic [2:0]            queue_following;
  logic [DATA_BITS-1:0]  read_data  [2];
  logic                  read_last  [2];
  logic [STAMP_BITS-1:0] read_stamp [2];

  assign queue_following = queue_step(queue_head);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      read_data[k]  = '0;
      read_last[k]  = 1'b0;
      read_stamp[k] = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (((k == 0) ? queue_head : queue_following) == 3'(i)) begin
          if (queue_push && queue_tail == 3'(i)) begin
            read_data[k]  = read_data[k] | pay_data;
            read_last[k]  = read_last[k] | pay_last;
            read_stamp[k] = read_stamp[k] | now;
          end else begin
            read_data[k]  = read_data[k] | queue_data[i];
            read_last[k]  = read_last[k] | queue_last[i];
            read_stamp[k] = read_stamp[k] | queue_stamp[i];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_data  <= read_data[queue_pop];
    beat_last  <= read_last[queue_pop];
    beat_stamp <= read_stamp[queue_pop];
  end

  // Stamp the tlast time
  // The stamp itself is written for every accepted packet. A stamp of a
  // committed or aborted packet is never read, because its valid bit stays
  // low and a later packet of the same entry writes its own stamp first.
  logic stamp_write;
  logic stamp_entry;

  assign stamp_write = consume & beat_last & st_accepted;
  assign stamp_entry = stamp_write & ~st_committed & ~st_aborted;

  // Advance the packet
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_active  <= 1'b0;
      cur_aborted <= 1'b0;
    end else begin
      if (step) begin
        cur_active <= ~done;
      end
      if (step && !cur_active) begin
        cur_aborted <= start_discarded;
      end else if (abort_cur) begin
        cur_aborted <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      cur_accepted      <= st_accepted;
      cur_writes        <= st_writes;
      cur_has_slot      <= st_has_slot;
      cur_entry         <= st_entry;
      cur_qp            <= st_qp;
      cur_rotate        <= st_rotate;
      cur_rows_left     <= rows_left_next;
      cur_row_index     <= st_row_index + {3'd0, emit};
      cur_window_bits   <= st_window_bits + {3'd0, emit & (st_row_index == 4'd15)};
      cur_first_pending <= st_first_pending & ~emit;
      cur_first_lane    <= st_first_lane;
      cur_last_lane     <= st_last_lane;
      cur_join          <= st_join;
      cur_slot          <= st_slot;
      cur_slot_hit      <= st_slot_hit;
      cur_page_first    <= st_page_first;
      cur_msg_end       <= st_msg_end;
      cur_beats_done    <= beats_done_next;
      cur_committed     <= st_committed;
      cur_ppn0          <= st_ppn0;
      cur_ppn1          <= st_ppn1;
      cur_final_window  <= st_final_window;
      cur_final_end     <= st_final_end;
      cur_final_open    <= st_final_open;
      cur_stamp         <= st_stamp;
      carry             <= rotated;
    end else if (commit_cur) begin
      cur_committed <= 1'b1;
      cur_ppn0      <= commit_ppn0;
      cur_ppn1      <= commit_ppn1;
    end
  end

  // Load the row stage
  logic b_drop;
  logic b_fire;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else if (b_ready) begin
      b_valid <= step & emit;
    end
  end

  // A held row takes a commit or discard of its packet that arrives meanwhile,
  // because its packet may leave the aligner before the row is written.
  logic b_discarded;

  always_ff @(posedge clk) begin
    if (b_ready) begin
      b_discarded <= 1'b0;
    end else if (((discard_valid && discard_entry == b_entry) || (snap_valid && snap_entry == b_entry))
                 && !b_committed) begin
      b_discarded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!b_ready && !b_committed && commit_valid && commit_entry == b_entry) begin
      b_committed <= 1'b1;
      b_ppn       <= b_second_page ? commit_ppn1 : commit_ppn0;
    end else if (b_ready && step && emit) begin
      b_committed <= st_committed;
      b_ppn       <= (st_window_bits[3] != st_page_first) ? st_ppn1 : st_ppn0;
    end
  end

  always_ff @(posedge clk) begin
    if (b_ready && step && emit) begin
      b_slot        <= st_slot;
      b_slot_hit    <= st_slot_hit;
      b_new         <= row_new;
      b_join        <= row_first & st_join;
      b_first       <= row_first;
      b_need_row    <= row_need;
      b_row_index   <= st_row_index;
      b_start       <= row_start;
      b_end         <= row_end;
      b_closes      <= row_closes;
      b_data        <= row_data;
      b_mask        <= row_mask;
      b_entry       <= st_entry;
      b_qp          <= st_qp;
      b_second_page <= st_window_bits[3] != st_page_first;
      b_window_bits <= st_window_bits;
      b_stamp       <= st_stamp;
      b_stamp_ready <= beats_done_next;
    end
  end

  assign b_stall = b_valid & ((b_new & ~record_next_valid) | (b_need_row & ~row_next_valid));
  assign b_ready = ~b_stall;
  assign b_fire  = b_valid & ~b_stall;

  // Row stage

  logic [REC_BITS-1:0] b_old;
  logic [RECORDS-1:0]  b_old_hit;
  logic                b_linked;
  logic                b_old_open;
  logic [REC_BITS-1:0] b_record;
  logic [RECORDS-1:0]  b_record_hit;
  logic [RECORDS-1:0]  record_next_hit;
  logic [RECORDS-1:0]  record_open;
  logic                b_write;
  logic                b_old_close;
  logic                b_committed_now;
  logic [PPN_BITS-1:0] b_ppn_now;
  logic                b_counts;
  logic                b_append;
  logic [ROW_BITS-1:0] b_waddr;

  // Keep the row that each slot wrote last. A row that needs no new buffer
  // row starts a joining packet inside that row, so it is the one.
  logic [ROW_BITS-1:0] slot_tail [SLOTS];
  logic                b_sweep_valid;
  logic [REC_BITS-1:0] b_sweep;
  logic [RECORDS-1:0]  b_sweep_hit;

  // Look up the slot's record as the row stage loads, taking a record
  // that the row in front links to the same slot in that cycle.
  // The record is kept both as a number and one-hot, and the one-hot form
  // selects the record's state and counts on the row stage's paths.
  logic [REC_BITS-1:0] st_slot_record;
  logic [RECORDS-1:0]  st_slot_record_hit;

  always_comb begin
    st_slot_record     = '0;
    st_slot_record_hit = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (st_slot_hit[s]) begin
        st_slot_record     = st_slot_record | slot_record[s];
        st_slot_record_hit = st_slot_record_hit | slot_record_hit[s];
      end
    end
    for (int r = 0; r < RECORDS; r++) begin
      record_next_hit[r] = record_next == REC_BITS'(r);
      record_open[r]     = record_state[r] == RECORD_OPEN;
    end
  end

  always_ff @(posedge clk) begin
    if (b_ready && step && emit) begin
      if (b_write && b_new && |(st_slot_hit & b_slot_hit)) begin
        b_old     <= record_next;
        b_old_hit <= record_next_hit;
      end else begin
        b_old     <= st_slot_record;
        b_old_hit <= st_slot_record_hit;
      end
    end
  end

  assign b_linked     = |(slot_linked & b_slot_hit);
  assign b_old_open   = |(b_old_hit & record_open);
  assign b_record     = b_new ? record_next : b_old;
  assign b_record_hit = b_new ? record_next_hit : b_old_hit;

  // A row whose record was closed under it belongs to a discarded packet.
  assign b_drop = b_discarded
                | (discard_valid & (discard_entry == b_entry) & ~b_committed)
                | (snap_valid & (snap_entry == b_entry) & ~b_committed)
                | (~b_new & (~b_linked | ~b_old_open));

  assign b_write         = b_fire & ~b_drop;
  assign b_old_close     = b_write & b_new & b_linked & b_old_open;
  assign b_committed_now = b_committed | (commit_valid & (commit_entry == b_entry));
  assign b_ppn_now       = b_committed ? b_ppn : (b_second_page ? commit_ppn1 : commit_ppn0);
  // The entry of a committed packet may already belong to a new packet, so
  // its later records go to no list.
  assign b_append        = b_write & (b_new | b_join) & ~b_committed_now;
  assign b_counts        = b_append;
  assign b_waddr         = b_need_row ? row_next : slot_tail[b_slot];

  // The aligner's own slot is busy, and both sweeps pass over the records of
  // busy slots, so only a discard of its record unlinks it.
  assign abort_cur = cur_active & ((discard_valid & (discard_entry == cur_entry) & ~cur_committed)
                   | (b_fire & b_drop & (b_entry == cur_entry))
                   | (cur_has_slot & cur_join & |(slot_discarded & cur_slot_hit)));

  // Register the buffer write
  logic [KEEP_BITS-1:0] buf_bytes;

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_wen <= 1'b0;
    end else begin
      buf_wen <= b_write;
    end
  end

  always_ff @(posedge clk) begin
    if (b_write) begin
      slot_tail[b_slot] <= b_waddr;
    end
  end

  always_ff @(posedge clk) begin
    if (b_write) begin
      buf_waddr <= b_waddr;
      buf_wdata <= b_data;
      buf_bytes <= b_mask;
    end
  end

  always_comb begin
    for (int lane = 0; lane < KEEP_BITS; lane++) begin
      buf_wmask[8*lane +: 8] = {8{buf_bytes[lane]}};
    end
  end

  // Commit an entry

  // Every record of the packet but its last was closed at a window boundary,
  // so those hold no other uncommitted packet. The last may still be open.
  // The entry tables are read through the one-hot commit select, and the
  // records come from the entry's mask, so no record number is decoded here.
  logic [2:0]            commit_count;
  logic [REC_BITS-1:0]   commit_record [ENTRY_RECS];
  logic                  commit_first_page;
  logic [RECORDS-1:0]    commit_hit;
  logic [RECORDS-1:0]    release_ready;
  logic [RECORDS-1:0]    commit_released;
  logic [ENTRY_RECS-1:0] commit_release;
  logic [2:0]            commit_place [ENTRY_RECS];
  logic [2:0]            commit_entry_count;
  logic [REC_BITS-1:0]   commit_entry_record [ENTRY_RECS];
  logic [STAMP_BITS-1:0] commit_stamp;
  logic                  commit_stamped;

  always_comb begin
    commit_count      = '0;
    commit_first_page = 1'b0;
    commit_hit        = '0;
    commit_stamp      = '0;
    commit_stamped    = 1'b0;
    for (int i = 0; i < ENTRY_RECS; i++) begin
      commit_record[i] = '0;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (commit_select[e]) begin
        commit_count      = commit_count | list_count[e];
        commit_first_page = commit_first_page | list_first_page[e];
        commit_hit        = commit_hit | list_hit[e];
        commit_stamp      = commit_stamp | entry_stamp[e];
        commit_stamped    = commit_stamped | entry_stamp_valid[e];
        for (int i = 0; i < ENTRY_RECS; i++) begin
          commit_record[i] = commit_record[i] | list_record[e][i];
        end
      end
    end
  end

  // Find the records that the commit releases
  always_comb begin
    for (int r = 0; r < RECORDS; r++) begin
      release_ready[r] = (record_state[r] == RECORD_CLOSED) & count_is_one[r] & ~record_empty[r];
    end
    commit_released = commit_hit & release_ready;
  end

  // Pack them in list order
  always_comb begin
    commit_entry_count = '0;
    for (int i = 0; i < ENTRY_RECS; i++) begin
      commit_release[i]  = (3'(i) < commit_count) & release_ready[commit_record[i]];
      commit_place[i]    = commit_entry_count;
      commit_entry_count = commit_entry_count + 3'(commit_release[i]);
    end
    for (int j = 0; j < ENTRY_RECS; j++) begin
      commit_entry_record[j] = '0;
      for (int i = j; i < ENTRY_RECS; i++) begin
        if (commit_release[i] && commit_place[i] == 3'(j)) begin
          commit_entry_record[j] = commit_entry_record[j] | commit_record[i];
        end
      end
    end
  end

  // Discard an entry

  // Take the entry's list on arrival, since the entry can be reused at once.
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_valid <= 1'b0;
    end else begin
      snap_valid <= discard_valid;
    end
  end

  // Decode the records as well, since many record fields are chosen by them.
  logic [RECORDS-1:0] discard_hit;

  always_comb begin
    discard_hit = '0;
    for (int i = 0; i < ENTRY_RECS; i++) begin
      if (3'(i) < list_count[discard_entry]) begin
        discard_hit[list_record[discard_entry][i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_hit <= '0;
    end else begin
      snap_hit <= discard_valid ? discard_hit : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (discard_valid) begin
      snap_entry  <= discard_entry;
      snap_count  <= list_count[discard_entry];
      snap_offset <= entry_offset[discard_entry];
      snap_qp     <= record_qp[list_record[discard_entry][0]];
      snap_first  <= list_record[discard_entry][0];
      for (int r = 0; r < RECORDS; r++) begin
        snap_first_hit[r] <= list_record[discard_entry][0] == REC_BITS'(r);
      end
    end
  end

  // Cut the first record, empty the rest
  logic                   snap_keeps;
  logic [8:0]             snap_last;
  logic [8:0]             snap_first_start;
  logic [8:0]             snap_first_last;
  logic                   snap_first_empty;
  logic [WINDOW_ROWS-1:0] snap_free_rows;

  always_comb begin
    snap_first_start = '0;
    snap_first_last  = '0;
    snap_first_empty = 1'b0;
    for (int r = 0; r < RECORDS; r++) begin
      if (snap_first_hit[r]) begin
        snap_first_start = snap_first_start | record_start[r];
        snap_first_last  = snap_first_last | record_last[r];
        snap_first_empty = snap_first_empty | record_empty[r];
      end
    end
  end

  assign snap_keeps = (snap_offset > snap_first_start) & ~snap_first_empty;
  assign snap_last  = (snap_offset - 9'd1 < snap_first_last) ? snap_offset - 9'd1 : snap_first_last;

  always_comb begin
    snap_free_rows = '0;
    if (snap_valid && snap_count != '0 && snap_keeps && snap_last[8:5] < snap_first_last[8:5]) begin
      snap_free_rows = rows_between(snap_last[8:5] + 4'd1, snap_first_last[8:5]);
    end
  end

  // Count and close records

  logic [RECORDS-1:0] linked_busy;
  logic [5:0]         count_base [RECORDS];
  logic [5:0]         count_next [RECORDS];
  logic [RECORDS-1:0] count_zero;
  logic [RECORDS-1:0] zero_next;
  logic [RECORDS-1:0] one_next;
  logic [RECORDS-1:0] two_next;
  logic [RECORDS-1:0] snap_qp_open;
  logic [RECORDS-1:0] sweep_kept;
  logic [RECORDS-1:0] sweep_added;
  logic [RECORDS-1:0] zero_kept;
  logic [RECORDS-1:0] zero_added;
  logic [RECORDS-1:0] count_added;
  logic [RECORDS-1:0] count_fresh;
  logic [RECORDS-1:0] empty_next;
  logic [RECORDS-1:0] sweep_close;
  logic [RECORDS-1:0] discard_close;

  always_comb begin
    linked_busy = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_busy[s] && slot_linked[s]) begin
        linked_busy = linked_busy | slot_record_hit[s];
      end
    end
    for (int r = 0; r < RECORDS; r++) begin
      count_fresh[r] = b_write & b_new & record_next_hit[r];
      count_added[r] = b_counts & b_record_hit[r];
      // Count without the row first and add the row last, since the row's
      // own write decision comes latest.
      count_base[r] = record_count[r] - {5'd0, commit_hit[r]} - {5'd0, snap_hit[r]};
      if (count_fresh[r]) begin
        count_next[r] = {5'd0, b_counts};
        zero_next[r]  = ~b_counts;
        one_next[r]   = b_counts;
        two_next[r]   = 1'b0;
      end else if (count_added[r]) begin
        count_next[r] = count_base[r] + 6'd1;
        zero_next[r]  = count_base[r] == 6'd63;
        one_next[r]   = count_base[r] == 6'd0;
        two_next[r]   = count_base[r] == 6'd1;
      end else begin
        count_next[r] = count_base[r];
        zero_next[r]  = count_base[r] == 6'd0;
        one_next[r]   = count_base[r] == 6'd1;
        two_next[r]   = count_base[r] == 6'd2;
      end
      // Decide a zero count from the registered small counts, so that the row
      // stage's own packet joins only at the end.
      zero_kept[r]  = (count_is_zero[r] & ~commit_hit[r] & ~snap_hit[r])
                    | (count_is_one[r] & (commit_hit[r] ^ snap_hit[r]))
                    | (count_is_two[r] & commit_hit[r] & snap_hit[r]);
      zero_added[r] = (count_is_zero[r] & (commit_hit[r] ^ snap_hit[r]))
                    | (count_is_one[r] & commit_hit[r] & snap_hit[r]);
      if (count_fresh[r]) begin
        count_zero[r] = ~b_counts;
      end else if (count_added[r]) begin
        count_zero[r] = zero_added[r];
      end else begin
        count_zero[r] = zero_kept[r];
      end
      empty_next[r] = record_empty[r]
                    | (snap_hit[r] & (~snap_first_hit[r] | ~snap_keeps));
      // Close every other open write of the QP that still waits on a packet,
      // so that no later packet joins bytes that a rollback discards. The
      // record that the row takes is not free, so its count decides alone.
      snap_qp_open[r]  = snap_valid & (snap_count != '0) & snap_qp_hit[r] & record_open[r];
      sweep_kept[r]    = snap_qp_open[r] & ~snap_hit[r] & ~linked_busy[r] & ~zero_kept[r];
      sweep_added[r]   = snap_qp_open[r] & ~snap_hit[r] & ~linked_busy[r] & ~zero_added[r];
      sweep_close[r]   = count_added[r] ? sweep_added[r] : sweep_kept[r];
      discard_close[r] = (snap_hit[r] & record_open[r]) | sweep_close[r];
    end
  end

  // Close idle writes

  logic [7:0]         free_rows;
  logic [4:0]         free_records;
  logic [SLOTS-1:0]   slot_expired;
  logic [SLOTS-1:0]   slot_idle_write;
  logic [SLOTS-1:0]   slot_idle_lru;
  logic               pressure;
  logic               close_pick_valid;
  logic [SLOT_BITS-1:0] close_pick;

  // Close for pressure only while no record is on its way back, since rows
  // and records that the host returns relieve it without splitting a write.
  logic draining;

  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
    end else begin
      draining <= 1'b0;
      for (int r = 0; r < RECORDS; r++) begin
        if (record_state[r] == RECORD_RELEASED || record_state[r] == RECORD_PUSHED
            || record_state[r] == RECORD_FREEING) begin
          draining <= 1'b1;
        end
      end
    end
  end

  assign pressure = ((free_rows < 8'(WINDOW_ROWS)) | records_wait) & ~draining;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_idle_write[s] = slot_valid[s] & ~slot_busy[s];
      slot_expired[s]    = slot_idle_write[s] & (cfg_idle_timeout != '0) & (slot_idle[s] == '0);
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_idle_lru[s] = slot_idle_write[s];
      for (int t = 0; t < SLOTS; t++) begin
        if (t != s && slot_idle_write[t] && !slot_older[s][t]) begin
          slot_idle_lru[s] = 1'b0;
        end
      end
    end
    close_pick_valid = 1'b0;
    close_pick       = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (pressure && slot_idle_lru[s]) begin
        close_pick_valid = 1'b1;
        close_pick       = SLOT_BITS'(s);
      end
    end
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_expired[s]) begin
        close_pick_valid = 1'b1;
        close_pick       = SLOT_BITS'(s);
      end
    end
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_close_request[s] && !slot_busy[s]) begin
        close_pick_valid = 1'b1;
        close_pick       = SLOT_BITS'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= close_pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    close_slot <= close_pick;
  end

  // Close in a cycle with no other release, so that records of one QP reach
  // the host in the order in which their packets committed.
  logic                close_now;
  logic                close_has_record;
  logic [REC_BITS-1:0] close_record;

  assign close_record     = slot_record[close_slot];
  assign close_has_record = slot_linked[close_slot] & (record_state[close_record] == RECORD_OPEN);
  assign close_now = close_valid
                   & (slot_valid[close_slot] | slot_close_request[close_slot])
                   & ~slot_busy[close_slot]
                   & ~commit_valid & ~snap_valid
                   & ~(b_valid & (b_slot == close_slot))
                   & ~b_sweep_valid;

  // Release records

  // Release from the row stage
  // A packet that opens a fresh write also closes one other open write of its
  // QP each cycle, an abandoned message, so that QP's writes leave in order.
  logic                b_own_close;
  logic                b_own_release;
  logic                b_old_release;
  logic                b_sweep_release;
  logic                row_entry_valid;
  logic [COMMIT_BITS-1:0] row_entry;
  logic                row_entry_stamped;

  // A record that the sweep may take is open, so it is neither the row's new
  // record nor, being another than the slot's, its old one, and its count
  // does not take the row.
  logic [RECORDS-1:0] sweep_open;

  always_comb begin
    for (int r = 0; r < RECORDS; r++) begin
      sweep_open[r] = record_open[r] & (record_qp[r] == b_qp)
                    & ~(b_linked & b_old_hit[r]) & ~linked_busy[r] & ~snap_hit[r]
                    & ~(snap_valid & (snap_count != '0) & snap_qp_hit[r] & ~zero_kept[r]);
    end
  end

  // Pick the sweep before the row's write decision, which gates it last
  logic               b_sweep_go;
  logic [RECORDS-1:0] sweep_pick;

  assign b_sweep_go = b_write & b_first & b_new;

  always_comb begin
    sweep_pick = '0;
    b_sweep    = '0;
    for (int r = RECORDS - 1; r >= 0; r--) begin
      if (sweep_open[r]) begin
        sweep_pick    = '0;
        sweep_pick[r] = 1'b1;
        b_sweep       = REC_BITS'(r);
      end
    end
    b_sweep_valid = b_sweep_go & (|sweep_open);
    b_sweep_hit   = b_sweep_go ? sweep_pick : '0;
  end

  assign b_own_close     = b_write & b_closes;
  // The old record of a new row is another than the row's own, so its count
  // does not take the row either.
  logic b_own_zero;

  assign b_own_zero      = b_new ? ~b_counts : (b_counts ? |(b_old_hit & zero_added) : |(b_old_hit & zero_kept));
  assign b_own_release   = b_own_close & b_own_zero & ~|(b_record_hit & snap_hit);
  assign b_old_release   = b_old_close & |(b_old_hit & zero_kept & ~snap_hit & ~record_empty);
  assign b_sweep_release = |(b_sweep_hit & zero_kept);

  // Pack the released records in order
  // Every record goes to a constant position. A variable base here is written
  // out by Yosys as a select with a negative offset, which reads as zero in
  // the netlist simulation.
  always_comb begin
    row_entry         = '0;
    row_entry_valid   = b_own_release | b_old_release | b_sweep_release;
    row_entry_stamped = b_own_release & b_stamp_ready;
    row_entry[2:0]    = 3'(b_old_release) + 3'(b_sweep_release) + 3'(b_own_release);
    if (b_old_release) begin
      row_entry[3 +: REC_BITS] = b_old;
    end
    if (b_sweep_release && b_old_release) begin
      row_entry[3 + REC_BITS +: REC_BITS] = b_sweep;
    end else if (b_sweep_release) begin
      row_entry[3 +: REC_BITS] = b_sweep;
    end
    if (b_own_release && b_old_release && b_sweep_release) begin
      row_entry[3 + 2*REC_BITS +: REC_BITS] = b_record;
    end else if (b_own_release && (b_old_release || b_sweep_release)) begin
      row_entry[3 + REC_BITS +: REC_BITS] = b_record;
    end else if (b_own_release) begin
      row_entry[3 +: REC_BITS] = b_record;
    end
  end

  logic                   commit_entry_valid;
  logic [COMMIT_BITS-1:0] commit_entry_bits;

  always_comb begin
    commit_entry_valid     = |commit_released;
    commit_entry_bits      = '0;
    commit_entry_bits[2:0] = commit_entry_count;
    for (int i = 0; i < ENTRY_RECS; i++) begin
      commit_entry_bits[3 + REC_BITS*i +: REC_BITS] = commit_entry_record[i];
    end
  end

  // Release a cut record
  logic                   snap_release;
  logic                   other_entry_valid;
  logic [COMMIT_BITS-1:0] other_entry;

  logic snap_first_zero;
  logic snap_first_live;

  always_comb begin
    snap_first_zero = 1'b0;
    snap_first_live = 1'b0;
    for (int r = 0; r < RECORDS; r++) begin
      if (snap_first_hit[r]) begin
        snap_first_zero = snap_first_zero | count_zero[r];
        snap_first_live = snap_first_live | (record_state[r] == RECORD_OPEN) | (record_state[r] == RECORD_CLOSED);
      end
    end
  end

  assign snap_release = snap_valid & (snap_count != '0) & snap_keeps & snap_first_zero & snap_first_live;

  always_comb begin
    other_entry = '0;
    other_entry[2:0] = 3'd1;
    if (snap_valid) begin
      other_entry_valid = snap_release;
      other_entry[3 +: REC_BITS] = snap_first;
    end else begin
      other_entry_valid = close_now & close_has_record & count_is_zero[close_record];
      other_entry[3 +: REC_BITS] = close_record;
    end
  end

  // Mark released records
  logic [RECORDS-1:0] released;

  always_comb begin
    released = commit_released;
    if (b_own_release) begin
      released = released | b_record_hit;
    end
    if (b_old_release) begin
      released = released | b_old_hit;
    end
    if (b_sweep_release) begin
      released = released | b_sweep_hit;
    end
    if (other_entry_valid) begin
      released[other_entry[3 +: REC_BITS]] = 1'b1;
    end
  end

  // Stage this cycle's commit entries
  // Each source has its own stage register, so that no queue position is
  // computed on the release paths. The stages join the queue a cycle later,
  // or go to the crossing at once while the queue is empty, so an entry
  // reaches the crossing in the same cycle as from a queue written directly.
  localparam int SOURCES = 3;

  logic [SOURCES-1:0]     stage_valid;
  logic [COMMIT_BITS-1:0] stage_data     [SOURCES];
  logic [STAMP_BITS-1:0]  stage_stamp    [SOURCES];
  logic [SOURCES-1:0]     stage_stamped;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {other_entry_valid, row_entry_valid, commit_entry_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_data[0]    <= commit_entry_bits;
    stage_stamp[0]   <= commit_stamp;
    stage_stamped[0] <= commit_stamped;
    stage_data[1]    <= row_entry;
    stage_stamp[1]   <= b_stamp;
    stage_stamped[1] <= row_entry_stamped;
    stage_data[2]    <= other_entry;
    stage_stamp[2]   <= '0;
    stage_stamped[2] <= 1'b0;
  end

  // Queue commit entries
  logic [COMMIT_BITS-1:0]  pending_data         [PENDING];
  logic [STAMP_BITS-1:0]   pending_stamp        [PENDING];
  logic [PENDING-1:0]      pending_stamped;
  logic [PENDING_BITS-1:0] pending_head;
  logic [PENDING_BITS-1:0] pending_tail;
  logic [PENDING_BITS:0]   pending_count;
  logic                    pending_any;
  logic                    push;
  logic [COMMIT_BITS-1:0]  out_data;
  logic [STAMP_BITS-1:0]   out_stamp;
  logic                    out_stamped;
  logic [SOURCES-1:0]      stage_first;
  logic [SOURCES-1:0]      stage_enqueue;
  logic [PENDING_BITS-1:0] stage_slot     [SOURCES];
  logic [2:0]              enqueue_count;

  assign pending_any    = pending_count != '0;
  assign cmt_push_valid = pending_any | (|stage_valid);
  assign cmt_push_data  = out_data;
  assign push           = cmt_push_valid & cmt_push_ready;

  // Pick the oldest entry
  always_comb begin
    stage_first = '0;
    for (int k = SOURCES - 1; k >= 0; k--) begin
      if (stage_valid[k]) begin
        stage_first    = '0;
        stage_first[k] = 1'b1;
      end
    end
    out_data    = pending_data[pending_head];
    out_stamp   = pending_stamp[pending_head];
    out_stamped = pending_stamped[pending_head];
    if (!pending_any) begin
      for (int k = 0; k < SOURCES; k++) begin
        if (stage_first[k]) begin
          out_data    = stage_data[k];
          out_stamp   = stage_stamp[k];
          out_stamped = stage_stamped[k];
        end
      end
    end
  end

  // Place the staged entries behind the queue
  always_comb begin
    stage_enqueue = stage_valid & ~((!pending_any && push) ? stage_first : '0);
    enqueue_count = '0;
    for (int k = 0; k < SOURCES; k++) begin
      stage_slot[k] = pending_tail + PENDING_BITS'(enqueue_count);
      enqueue_count = enqueue_count + 3'(stage_enqueue[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_head  <= '0;
      pending_tail  <= '0;
      pending_count <= '0;
    end else begin
      pending_tail  <= pending_tail + PENDING_BITS'(enqueue_count);
      pending_head  <= pending_head + PENDING_BITS'(push & pending_any);
      pending_count <= pending_count + (PENDING_BITS + 1)'(enqueue_count)
                     - (PENDING_BITS + 1)'(push & pending_any);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SOURCES; k++) begin
      if (stage_enqueue[k]) begin
        pending_data[stage_slot[k]]    <= stage_data[k];
        pending_stamp[stage_slot[k]]   <= stage_stamp[k];
        pending_stamped[stage_slot[k]] <= stage_stamped[k];
      end
    end
  end

  // Mark pushed records
  logic [RECORDS-1:0] pushed;

  always_comb begin
    pushed = '0;
    for (int i = 0; i < ENTRY_RECS; i++) begin
      if (push && 3'(i) < cmt_push_data[2:0]) begin
        pushed[cmt_push_data[3 + REC_BITS*i +: REC_BITS]] = 1'b1;
      end
    end
  end

  // Measure the latency
  logic [STAMP_BITS-1:0] latency;

  assign latency = now - out_stamp + STAMP_BITS'(INGRESS_DELAY);

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_lat_valid <= 1'b0;
    end else begin
      commit_lat_valid <= push & out_stamped;
    end
  end

  always_ff @(posedge clk) begin
    commit_lat_cycles <= (latency > STAMP_BITS'(255)) ? 8'd255 : latency[7:0];
  end

  // Take returns

  // Every record pushed and not returned is taken back at a host reset, one
  // a cycle, and returns are ignored meanwhile since the crossing is cleared.
  logic [RECORDS-1:0] returned;
  logic [RECORDS-1:0] reclaim_pick;
  logic               host_in_reset_seen;

  always_comb begin
    returned = '0;
    if (ret_pop_valid && !host_in_reset && record_state[ret_pop_data] == RECORD_PUSHED) begin
      returned[ret_pop_data] = 1'b1;
    end
    reclaim_pick = '0;
    for (int r = RECORDS - 1; r >= 0; r--) begin
      if (host_in_reset && record_state[r] == RECORD_PUSHED) begin
        reclaim_pick = '0;
        reclaim_pick[r] = 1'b1;
      end
    end
  end

  assign ret_pop_ready = 1'b1;

  // Start as seen, so that the host side's own exchange after a whole-block
  // reset does not count as a host reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      host_in_reset_seen <= 1'b1;
      host_reset_seen    <= 1'b0;
      cnt_host_discard   <= 1'b0;
    end else begin
      host_in_reset_seen <= host_in_reset;
      host_reset_seen    <= host_in_reset & ~host_in_reset_seen;
      cnt_host_discard   <= |reclaim_pick;
    end
  end

  // Free one record or cut a cycle

  logic                   cut_valid;
  logic [REC_BITS-1:0]    cut_record;
  logic [WINDOW_ROWS-1:0] cut_rows;
  logic [RECORDS-1:0]     freeing;
  logic [RECORDS-1:0]     free_first;
  logic                   free_pick_valid;
  logic [RECORDS-1:0]     freed;
  logic                   drain_valid;
  logic [ROW_BITS-1:0]    drain_rows [WINDOW_ROWS];
  logic [WINDOW_ROWS-1:0] drain_mask;
  logic [ROWS-1:0]        drain_free;
  logic [4:0]             drain_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      cut_valid <= 1'b0;
    end else begin
      cut_valid <= snap_free_rows != '0;
    end
  end

  always_ff @(posedge clk) begin
    cut_record <= snap_first;
    cut_rows   <= snap_free_rows;
  end

  // Pick the lowest freeing record
  // The pick is kept one-hot and selects the rows directly, so no priority
  // chain or index decode sits between the record states and the row select.
  always_comb begin
    for (int r = 0; r < RECORDS; r++) begin
      freeing[r] = record_state[r] == RECORD_FREEING;
    end
    for (int r = 0; r < RECORDS; r++) begin
      free_first[r] = freeing[r] & ~(|(freeing & ~({RECORDS{1'b1}} << r)));
    end
  end

  assign free_pick_valid = |freeing;
  assign freed           = cut_valid ? '0 : free_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= cut_valid | free_pick_valid;
    end
  end

  // Select the drained record
  // With nothing to drain the select is zero, and so are the picked rows and
  // bounds, which are read only under drain_valid.
  logic [RECORDS-1:0]  drain_select;
  logic [ROW_BITS-1:0] drain_pick [WINDOW_ROWS];
  logic [3:0]          free_start;
  logic [3:0]          free_last;

  assign drain_select = cut_valid ? RECORDS'(1) << cut_record : free_first;

  // Form each select as an OR of masked words, which synthesis balances,
  // and not as a chain of conditional updates, which it maps as a chain.
  always_comb begin
    for (int i = 0; i < WINDOW_ROWS; i++) begin
      drain_pick[i] = '0;
      for (int r = 0; r < RECORDS; r++) begin
        drain_pick[i] = drain_pick[i] | (record_rows[r][i] & {ROW_BITS{drain_select[r]}});
      end
    end
    free_start = '0;
    free_last  = '0;
    for (int r = 0; r < RECORDS; r++) begin
      free_start = free_start | (record_start[r][8:5] & {4{free_first[r]}});
      free_last  = free_last | (record_last[r][8:5] & {4{free_first[r]}});
    end
  end

  always_ff @(posedge clk) begin
    if (cut_valid) begin
      drain_mask <= cut_rows;
    end else begin
      drain_mask <= rows_between(free_start, free_last);
    end
    for (int i = 0; i < WINDOW_ROWS; i++) begin
      drain_rows[i] <= drain_pick[i];
    end
  end

  always_comb begin
    drain_free  = '0;
    drain_count = '0;
    for (int i = 0; i < WINDOW_ROWS; i++) begin
      if (drain_valid && drain_mask[i]) begin
        drain_free[drain_rows[i]] = 1'b1;
        drain_count = drain_count + 5'd1;
      end
    end
  end

  // Keep the free rows

  // The next free row is found one cycle ahead of its use, so the search over
  // all rows never sits on the row stage's path.
  logic [ROWS-1:0]     row_free;
  logic [ROWS-1:0]     row_lowest;
  logic                row_any;
  logic [ROW_BITS-1:0] row_lowest_index;
  logic                row_take;
  logic                row_use;

  // Search groups of sixteen rows
  localparam int GROUPS     = ROWS / WINDOW_ROWS;

  logic [GROUPS-1:0] group_any;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |row_free[WINDOW_ROWS*g +: WINDOW_ROWS];
    end
    for (int i = 0; i < ROWS; i++) begin
      row_lowest[i] = row_free[i]
                    & ~|(group_any & ~({GROUPS{1'b1}} << (i / WINDOW_ROWS)))
                    & ~|(row_free[WINDOW_ROWS*(i / WINDOW_ROWS) +: WINDOW_ROWS]
                         & ~({WINDOW_ROWS{1'b1}} << (i % WINDOW_ROWS)));
    end
    row_any          = |group_any;
    row_lowest_index = '0;
    for (int i = 0; i < ROWS; i++) begin
      if (row_lowest[i]) begin
        row_lowest_index = row_lowest_index | ROW_BITS'(i);
      end
    end
  end

  assign row_use  = b_write & b_need_row;
  assign row_take = ~row_next_valid | row_use;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_free       <= '1;
      row_next_valid <= 1'b0;
      free_rows      <= 8'(ROWS);
    end else begin
      row_free       <= (row_free & ~(row_take ? row_lowest : '0)) | drain_free;
      row_next_valid <= row_take ? row_any : 1'b1;
      free_rows      <= free_rows - 8'(row_use) + 8'(drain_count);
    end
  end

  always_ff @(posedge clk) begin
    if (row_take) begin
      row_next <= row_lowest_index;
    end
  end

  // Keep the free records

  logic                record_use;
  logic                record_take;
  logic                record_any;
  logic [REC_BITS-1:0] record_lowest;

  assign record_use  = b_write & b_new;
  assign record_take = ~record_next_valid | record_use;

  always_comb begin
    record_any    = 1'b0;
    record_lowest = '0;
    for (int r = RECORDS - 1; r >= 0; r--) begin
      if (record_state[r] == RECORD_FREE && !(record_next_valid && record_next == REC_BITS'(r))) begin
        record_any    = 1'b1;
        record_lowest = REC_BITS'(r);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_next_valid <= 1'b0;
      free_records      <= 5'(RECORDS);
    end else begin
      record_next_valid <= record_take ? record_any : 1'b1;
      free_records      <= free_records - 5'(record_use) + 5'(|freed);
    end
  end

  always_ff @(posedge clk) begin
    if (record_take) begin
      record_next <= record_lowest;
    end
  end

  // Hold admission
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b1;
    end else begin
      hold <= startup;
    end
  end

  // Count the records that decided packets still claim
  // A decided packet claims one record for each 512-byte window that its
  // payload touches. A waiting decision claims them all. The packet in the
  // aligner claims the windows that its remaining rows start, the first row
  // always among them, whether that row opens a record or joins one. A row at
  // the row stage that opens a record keeps its claim until it takes it.
  logic [2:0] decision_claim [DECISIONS];
  logic [3:0] pair_claim     [DECISIONS / 2];
  logic [5:0] queue_claim;
  logic [3:0] cur_span;
  logic [2:0] cur_claim;
  logic [7:0] records_left;

  // Add the waiting claims as a tree
  always_comb begin
    for (int i = 0; i < DECISIONS; i++) begin
      decision_claim[i] = (decision_used[i] && decision_accept[i] && decision_payload[i])
                        ? decision_sum[i][11:9] + 3'd1 : 3'd0;
    end
    for (int i = 0; i < DECISIONS / 2; i++) begin
      pair_claim[i] = 4'(decision_claim[2*i]) + 4'(decision_claim[2*i + 1]);
    end
    queue_claim = (6'(pair_claim[0]) + 6'(pair_claim[1])) + (6'(pair_claim[2]) + 6'(pair_claim[3]));
  end

  // The packet spans at most five windows, so the low window bits of its
  // next row and of its last row give the windows still to start.
  assign cur_span  = cur_final_window[3:0] - cur_window_bits;
  assign cur_claim = (cur_active && cur_writes && !cur_aborted && cur_rows_left != '0)
                   ? 3'(cur_span) + 3'(cur_first_pending || cur_row_index == 4'd0)
                   : 3'd0;

  // Offer the spare records to the ingress
  // The decided claims are registered, so a record taken in this cycle is
  // counted twice in the next, which is safe. The ingress gives a decision's
  // claim back a cycle late to match. Its own claims are registers, so a
  // packet admitted in this cycle is missing from the count that the ingress
  // sees in the next one. That is safe too, because a packet that keeps a
  // claim past beat 0 has a second beat, so no beat 0 is admitted then.
  logic [6:0] decided_claim;

  always_ff @(posedge clk) begin
    if (rst) begin
      decided_claim <= '0;
    end else begin
      decided_claim <= (7'(queue_claim) + 7'(cur_claim)) + 7'(b_valid & b_new);
    end
  end

  assign records_left = 8'(free_records) - 8'(decided_claim) - 8'(records_claimed);

  always_ff @(posedge clk) begin
    if (rst) begin
      records_spare <= '0;
    end else begin
      for (int k = 0; k < ENTRY_RECS; k++) begin
        records_spare[k] <= ~records_left[7] & (records_left[6:0] > 7'(k));
      end
    end
  end

  // Step the record states

  logic [RECORDS-1:0] closing;

  always_comb begin
    for (int r = 0; r < RECORDS; r++) begin
      closing[r] = (b_own_close & b_record_hit[r])
                 | b_sweep_hit[r]
                 | (b_old_close & b_old_hit[r])
                 | discard_close[r]
                 | (close_now & close_has_record & (close_record == REC_BITS'(r)));
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RECORDS; r++) begin
      if (rst) begin
        record_state[r] <= RECORD_FREE;
      end else begin
        unique case (record_state[r])
          RECORD_FREE: begin
            if (record_use && record_next == REC_BITS'(r)) begin
              record_state[r] <= released[r] ? RECORD_RELEASED : (closing[r] ? RECORD_CLOSED : RECORD_OPEN);
            end
          end
          RECORD_OPEN, RECORD_CLOSED: begin
            if (released[r]) begin
              record_state[r] <= RECORD_RELEASED;
            end else if (count_zero[r] && empty_next[r] && (closing[r] || record_state[r] == RECORD_CLOSED)) begin
              record_state[r] <= RECORD_FREEING;
            end else if (closing[r]) begin
              record_state[r] <= RECORD_CLOSED;
            end
          end
          RECORD_RELEASED: begin
            if (pushed[r]) begin
              record_state[r] <= RECORD_PUSHED;
            end
          end
          RECORD_PUSHED: begin
            if (returned[r] || reclaim_pick[r]) begin
              record_state[r] <= RECORD_FREEING;
            end
          end
          RECORD_FREEING: begin
            if (freed[r]) begin
              record_state[r] <= RECORD_FREE;
            end
          end
          default: begin
            record_state[r] <= RECORD_FREE;
          end
        endcase
      end
    end
  end

  // Write the record fields
  always_ff @(posedge clk) begin
    for (int r = 0; r < RECORDS; r++) begin
      record_count[r]  <= count_next[r];
      count_is_zero[r] <= zero_next[r];
      count_is_one[r]  <= one_next[r];
      count_is_two[r]  <= two_next[r];
      if (record_use && record_next == REC_BITS'(r)) begin
        record_start[r]  <= b_start;
        record_window[r] <= b_window_bits;
        record_qp[r]     <= b_qp;
        record_empty[r]  <= 1'b0;
      end else begin
        record_empty[r] <= empty_next[r];
      end
      if (snap_valid && snap_count != '0 && snap_first_hit[r] && snap_keeps) begin
        record_last[r] <= snap_last;
      end else if (b_write && b_record_hit[r]) begin
        record_last[r] <= b_end;
      end
      if (b_write && b_need_row && b_record_hit[r]) begin
        record_rows[r][b_row_index] <= row_next;
      end
      if (b_write && b_committed_now && b_record_hit[r]) begin
        record_ppn[r] <= b_ppn_now;
      end else if (commit_hit[r]) begin
        record_ppn[r] <= (record_window[r][3] == commit_first_page) ? commit_ppn0 : commit_ppn1;
      end
    end
  end

  // Link slots and fill the entry tables

  // Unlink a slot whose record closes
  // The sweeps are found for both outcomes of the row's count, which is
  // applied last because the row's write decision comes latest.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_discarded[s]   = slot_linked[s] & |(slot_record_hit[s] & snap_hit & record_open);
      slot_swept_kept[s]  = |(slot_record_hit[s] & sweep_kept);
      slot_swept_added[s] = |(slot_record_hit[s] & ((b_record_hit & sweep_added) | (~b_record_hit & sweep_kept)));
      slot_picked[s]      = |(slot_record_hit[s] & sweep_pick);
      slot_unlink[s]      = slot_discarded[s]
                          | (slot_linked[s] & ((b_counts ? slot_swept_added[s] : slot_swept_kept[s])
                                               | (b_sweep_go & slot_picked[s])));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        slot_linked[s] <= 1'b0;
      end else if (record_use && b_slot == SLOT_BITS'(s)) begin
        slot_linked[s] <= ~b_closes;
      end else if ((b_own_close && b_slot == SLOT_BITS'(s)) || slot_unlink[s]
                   || (close_now && close_slot == SLOT_BITS'(s))) begin
        slot_linked[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_use) begin
      slot_record[b_slot] <= record_next;
      for (int r = 0; r < RECORDS; r++) begin
        slot_record_hit[b_slot][r] <= record_next == REC_BITS'(r);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (rst) begin
        list_count[e]        <= '0;
        list_hit[e]          <= '0;
        entry_stamp_valid[e] <= 1'b0;
      end else begin
        if (pkt_valid && pkt_accept && pkt_entry == ENTRY_BITS'(e)) begin
          list_count[e]        <= '0;
          list_hit[e]          <= '0;
          entry_stamp_valid[e] <= 1'b0;
        end else begin
          if (b_append && b_entry == ENTRY_BITS'(e) && list_count[e] != 3'(ENTRY_RECS)) begin
            list_count[e]          <= list_count[e] + 3'd1;
            list_hit[e][b_record] <= 1'b1;
          end
          if (stamp_entry && st_entry == ENTRY_BITS'(e)) begin
            entry_stamp_valid[e] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_append && list_count[b_entry] != 3'(ENTRY_RECS)) begin
      list_record[b_entry][list_count[b_entry]] <= b_record;
    end
    // Every row of a record lies in the record's window, so the row's
    // window gives the page of the list's first record.
    if (b_append && list_count[b_entry] == '0) begin
      list_first_page[b_entry] <= b_window_bits[3];
    end
    if (b_write && b_first && !b_committed_now) begin
      entry_offset[b_entry] <= b_start;
    end
    if (stamp_write) begin
      entry_stamp[st_entry] <= beat_stamp;
    end
  end

  // Update the slot match fields

  logic start_slot;
  logic final_slot;
  logic end_slot;

  assign start_slot = step & ~cur_active & start_writes;
  assign final_slot = step & done & st_has_slot;
  assign end_slot   = step & ~cur_active & head_accept & ~start_discarded & ~head_payload & head_msg_end & hit_any;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        slot_valid[s]         <= 1'b0;
        slot_busy[s]          <= 1'b0;
        slot_close_request[s] <= 1'b0;
      end else if (final_slot && st_slot_hit[s]) begin
        slot_busy[s] <= 1'b0;
        if (st_aborted || (st_join && (cur_active ? slot_discarded[s] : slot_unlink[s]))) begin
          slot_valid[s]         <= 1'b0;
          slot_close_request[s] <= 1'b1;
        end else begin
          slot_valid[s]         <= st_final_open;
          slot_close_request[s] <= 1'b0;
        end
      end else if (start_slot && st_slot_hit[s]) begin
        slot_busy[s] <= 1'b1;
      end else if (b_fire && b_drop && b_slot == SLOT_BITS'(s) && !slot_busy[s]) begin
        // The packet left the aligner before its row was dropped, so the slot
        // still shows its end address, which a retransmission would match.
        slot_valid[s]         <= 1'b0;
        slot_close_request[s] <= 1'b1;
      end else if ((close_now && close_slot == SLOT_BITS'(s)) || slot_unlink[s]) begin
        slot_valid[s]         <= 1'b0;
        slot_close_request[s] <= 1'b0;
      end else if (end_slot && st_slot_hit[s]) begin
        // A packet without payload that ends the message has no row to close
        // the write at, so the write is closed in the background instead.
        slot_close_request[s] <= 1'b1;
      end
    end
  end

  // Count the idle time
  // The count is reloaded at the end of every packet, also one that leaves
  // its slot invalid, because an invalid slot's count is read only after
  // its next packet reloads it. So no close or abort sits on this path.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        slot_idle[s] <= '0;
      end else if (final_slot && st_slot_hit[s]) begin
        slot_idle[s] <= cfg_idle_timeout;
      end else if (slot_idle[s] != '0 && !slot_busy[s]) begin
        slot_idle[s] <= slot_idle[s] - 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (final_slot && st_slot_hit[s]) begin
        slot_qp[s]     <= st_qp;
        slot_window[s] <= st_final_window;
        slot_end[s]    <= st_final_end;
      end
    end
  end

  // Order slots by use
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int t = 0; t < SLOTS; t++) begin
        if (rst) begin
          slot_older[s][t] <= s < t;
        end else if (start_slot && st_slot_hit[s]) begin
          slot_older[s][t] <= 1'b0;
        end else if (start_slot && st_slot_hit[t]) begin
          slot_older[s][t] <= 1'b1;
        end
      end
    end
  end

  // Update the decision queue

  assign decision_pop  = step & ~cur_active;
  assign decision_push = pkt_valid & ~(decision_pop & ~head_from_queue);

  // Prefetch the next head decision
  // Both the current and the following position are read, and the pop picks
  // one late. A decision written this cycle is taken from the packet
  // decision port. It is also taken when the decision goes straight to the
  // aligner, and head_from_queue is then low.
  logic                 head_advance;
  logic [DECISIONS-1:0] head_following;
  logic [DECISIONS-1:0] tail_hit;
  logic [DECISIONS-1:0] used_next;

  assign head_advance   = decision_pop & head_from_queue;
  assign head_following = {decision_head[DECISIONS-2:0], decision_head[DECISIONS-1]};

  always_comb begin
    for (int i = 0; i < DECISIONS; i++) begin
      tail_hit[i]  = decision_tail == DECISION_BITS'(i);
      used_next[i] = (decision_push & tail_hit[i])
                   | (decision_used[i] & ~(head_advance & decision_head[i]));
    end
  end

  logic [ENTRY_BITS-1:0]   read_entry   [2];
  logic [QP_BITS-1:0]      read_qp      [2];
  logic [VA_BITS-1:0]      read_va      [2];
  logic                    read_payload [2];
  logic [11:0]             read_sum     [2];
  logic [6:0]              read_rows    [2];
  logic [4:0]              read_offset  [2];
  logic                    read_msg_end [2];
  logic                    read_accept  [2];
  logic [PKT_TAG_BITS-1:0] read_tag     [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      read_entry[k]   = '0;
      read_qp[k]      = '0;
      read_va[k]      = '0;
      read_payload[k] = 1'b0;
      read_sum[k]     = '0;
      read_rows[k]    = '0;
      read_offset[k]  = '0;
      read_msg_end[k] = 1'b0;
      read_accept[k]  = 1'b0;
      read_tag[k]     = '0;
      for (int i = 0; i < DECISIONS; i++) begin
        if ((k == 0) ? decision_head[i] : head_following[i]) begin
          if (pkt_valid && tail_hit[i]) begin
            read_entry[k]   = read_entry[k] | pkt_entry;
            read_qp[k]      = read_qp[k] | pkt_qp;
            read_va[k]      = read_va[k] | pkt_va;
            read_payload[k] = read_payload[k] | (pkt_len != '0);
            read_sum[k]     = read_sum[k] | pkt_sum;
            read_rows[k]    = read_rows[k] | pkt_rows;
            read_offset[k]  = read_offset[k] | pkt_offset;
            read_msg_end[k] = read_msg_end[k] | pkt_msg_end;
            read_accept[k]  = read_accept[k] | pkt_accept;
            read_tag[k]     = read_tag[k] | pkt_tag;
          end else begin
            read_entry[k]   = read_entry[k] | decision_entry[i];
            read_qp[k]      = read_qp[k] | decision_qp[i];
            read_va[k]      = read_va[k] | decision_va[i];
            read_payload[k] = read_payload[k] | decision_payload[i];
            read_sum[k]     = read_sum[k] | decision_sum[i];
            read_rows[k]    = read_rows[k] | decision_rows[i];
            read_offset[k]  = read_offset[k] | decision_offset[i];
            read_msg_end[k] = read_msg_end[k] | decision_msg_end[i];
            read_accept[k]  = read_accept[k] | decision_accept[i];
            read_tag[k]     = read_tag[k] | decision_tag[i];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_from_queue <= 1'b0;
    end else begin
      head_from_queue <= |(used_next & (head_advance ? head_following : decision_head));
    end
  end

  always_ff @(posedge clk) begin
    waiting_entry   <= read_entry[head_advance];
    waiting_qp      <= read_qp[head_advance];
    waiting_va      <= read_va[head_advance];
    waiting_payload <= read_payload[head_advance];
    waiting_sum     <= read_sum[head_advance];
    waiting_rows    <= read_rows[head_advance];
    waiting_offset  <= read_offset[head_advance];
    waiting_msg_end <= read_msg_end[head_advance];
    waiting_accept  <= read_accept[head_advance];
    waiting_tag     <= read_tag[head_advance];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_head <= DECISIONS'(1);
      decision_tail <= '0;
      decision_used <= '0;
    end else begin
      if (decision_push) begin
        decision_tail <= decision_tail + 1'b1;
      end
      if (decision_pop && head_from_queue) begin
        decision_head <= {decision_head[DECISIONS-2:0], decision_head[DECISIONS-1]};
      end
      for (int i = 0; i < DECISIONS; i++) begin
        if (decision_push && decision_tail == DECISION_BITS'(i)) begin
          decision_used[i] <= 1'b1;
        end else if (decision_pop && head_from_queue && decision_head[i]) begin
          decision_used[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DECISIONS; i++) begin
      if (decision_push && decision_tail == DECISION_BITS'(i)) begin
        decision_entry[i]     <= pkt_entry;
        decision_qp[i]        <= pkt_qp;
        decision_va[i]        <= pkt_va;
        decision_payload[i]   <= pkt_len != '0;
        decision_sum[i]       <= pkt_sum;
        decision_rows[i]      <= pkt_rows;
        decision_offset[i]    <= pkt_offset;
        decision_msg_end[i]   <= pkt_msg_end;
        decision_accept[i]    <= pkt_accept;
        decision_tag[i]       <= pkt_tag;
        decision_committed[i] <= 1'b0;
        decision_dropped[i]   <= 1'b0;
      end else if (discard_valid && decision_used[i] && decision_accept[i] && !decision_committed[i]
                   && decision_entry[i] == discard_entry) begin
        decision_dropped[i] <= 1'b1;
      end else if (commit_valid && decision_used[i] && decision_accept[i] && !decision_committed[i]
                   && !decision_dropped[i] && decision_entry[i] == commit_entry) begin
        decision_committed[i] <= 1'b1;
        decision_ppn0[i]      <= commit_ppn0;
        decision_ppn1[i]      <= commit_ppn1;
      end
    end
  end

  // Show record fields to the host

  always_comb begin
    host_rec_addr  = {record_ppn[host_rec_id], record_window[host_rec_id][2:0], record_start[host_rec_id][8:5], 5'd0};
    host_rec_start = record_start[host_rec_id];
    host_rec_end   = record_last[host_rec_id];
    for (int i = 0; i < WINDOW_ROWS; i++) begin
      host_rec_rows[ROW_BITS*i +: ROW_BITS] = record_rows[host_rec_id][i];
    end
  end

  // Checks

  // Check the packet order
  logic [PKT_TAG_BITS-1:0] beat_tag;

  assign beat_tag = queue_tag[queue_head];

  assert property (@(posedge clk)
    rst || !(step && !cur_active) || beat_tag == head_tag);

  // Check that a joined record is in the row's window
  assert property (@(posedge clk)
    rst || !(b_append && !b_new) || record_window[b_old] == b_window_bits);

  // Check the queue bounds
  assert property (@(posedge clk)
    rst || !(decision_push && decision_used[decision_tail]));

  assert property (@(posedge clk)
    rst || pending_count <= (PENDING_BITS + 1)'(PENDING));

  // Check that every row that opens a record finds one
  assert property (@(posedge clk)
    rst || !(b_valid && b_new && !record_next_valid));

endmodule
