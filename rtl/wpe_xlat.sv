// Key check and translation cache

module wpe_xlat
  import wpe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    all_rst,

  // address translation unit
  output logic                    xlat_req_valid,
  input  logic                    xlat_req_ready,
  output logic [ATU_TAG_BITS-1:0] xlat_req_tag,
  output logic [VPN_BITS-1:0]     xlat_req_vpn,
  output logic [KEY_BITS-1:0]     xlat_req_key,
  input  logic                    xlat_rsp_valid,
  output logic                    xlat_rsp_ready,
  input  logic [ATU_TAG_BITS-1:0] xlat_rsp_tag,
  input  logic [PPN_BITS-1:0]     xlat_rsp_ppn,
  input  logic                    xlat_rsp_fault,

  // indirect table access
  input  logic                    ind_req_valid,
  input  logic [1:0]              ind_req_table,
  input  logic [7:0]              ind_req_index,
  input  logic                    ind_req_write,
  input  logic [127:0]            ind_req_wdata,
  output logic                    ind_rsp_valid,
  output logic [127:0]            ind_rsp_rdata,

  // admission
  output logic                    bubble_req,
  output logic                    hold,

  // lookups issued at H
  // lookup_issue takes the ports for every header beat, and lookup_valid
  // marks the headers that go on to D.
  input  logic                    lookup_issue,
  input  logic                    lookup_valid,
  input  logic [KEY_BITS-1:0]     lookup_key,
  input  logic [23:0]             lookup_key_tag,
  input  logic                    lookup_check_tag,
  input  logic [VA_BITS-1:0]      lookup_va,
  input  logic [LEN_BITS-1:0]     lookup_len,
  input  logic                    init_busy,
  input  logic [7:0]              init_index,
  input  logic [2:0]              admitted,

  // key result and first page at K
  output logic                    key_pass,
  input  logic                    decide_accept,
  input  logic                    decide_key_drop,
  output logic                    page_cross,
  output logic                    page0_done,
  output logic                    page0_fault,
  output logic [PPN_BITS-1:0]     page0_ppn,
  output logic [ATU_TAG_BITS-1:0] page0_tag,

  // second page at W
  output logic                    page1_valid,
  output logic                    page1_early,
  output logic                    page1_done,
  output logic                    page1_fault,
  output logic [PPN_BITS-1:0]     page1_ppn,
  output logic [ATU_TAG_BITS-1:0] page1_tag,

  // completed misses
  output logic                    fill_valid,
  output logic [ATU_TAG_BITS-1:0] fill_tag,
  output logic [PPN_BITS-1:0]     fill_ppn,
  output logic                    fill_fault,

  // counter increments
  output logic                    cnt_drop_key,
  output logic                    cnt_xlat_miss,
  output logic                    cnt_xlat_fault,
  output logic                    cnt_xlat_stale
);

  localparam int MISSES     = 1 << ATU_TAG_BITS;
  localparam int WAIT_LIMIT = 16;

  // Compare kinds of the port read last cycle
  typedef enum logic [1:0] {
    COMPARE_NONE,
    COMPARE_PAGE0,
    COMPARE_PAGE1,
    COMPARE_OTHER
  } compare_t;

  // Fill steps
  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_READ,
    FILL_CHOOSE,
    FILL_WRITE
  } fill_step_t;

  // Miss table
  logic [MISSES-1:0]               miss_valid;
  logic [MISSES-1:0]               miss_answered;
  logic [MISSES-1:0]               miss_fault;
  logic [MISSES-1:0]               miss_no_fill;
  logic [MISSES-1:0][KEY_BITS-1:0] miss_key;
  logic [MISSES-1:0][VPN_BITS-1:0] miss_vpn;
  logic [MISSES-1:0][PPN_BITS-1:0] miss_ppn;
  logic [MISSES-1:0]               outstanding;
  logic [MISSES-1:0]               tag_free;
  logic [ATU_TAG_BITS-1:0]         alloc_tag;
  logic                            alloc_write;
  logic                            alloc_now;

  assign tag_free = ~miss_valid & ~outstanding;

  // Pick the lowest free tag
  always_comb begin
    alloc_tag = '0;
    for (int i = MISSES - 1; i >= 0; i--) begin
      if (tag_free[i]) begin
        alloc_tag = ATU_TAG_BITS'(i);
      end
    end
  end

  // SRAM ports
  logic         key_ce;
  logic         key_we;
  logic [7:0]   key_addr;
  logic [127:0] key_wdata;
  logic [127:0] key_rdata;
  logic [1:0]   way_ce;
  logic [1:0]   way_we;
  logic [7:0]   way_addr;
  logic [127:0] way_wdata;
  logic [127:0] way0_rdata;
  logic [127:0] way1_rdata;

  wpe_sram_256x128 u_key_sram (
    .clk   (clk),
    .ce    (key_ce),
    .we    (key_we),
    .addr  (key_addr),
    .wdata (key_wdata),
    .rdata (key_rdata)
  );

  wpe_sram_256x128 u_xlat_way0 (
    .clk   (clk),
    .ce    (way_ce[0]),
    .we    (way_we[0]),
    .addr  (way_addr),
    .wdata (way_wdata),
    .rdata (way0_rdata)
  );

  wpe_sram_256x128 u_xlat_way1 (
    .clk   (clk),
    .ce    (way_ce[1]),
    .we    (way_we[1]),
    .addr  (way_addr),
    .wdata (way_wdata),
    .rdata (way1_rdata)
  );

  // Header stages
  logic                d_valid;
  logic [KEY_BITS-1:0] d_key;
  logic [VPN_BITS-1:0] d_vpn;
  logic                d_need;
  logic                d_cross;
  logic [VA_BITS-1:0]  d_va;
  logic [LEN_BITS:0]   d_len_negated;
  logic [23:0]         d_key_tag;
  logic                d_check_tag;
  logic                k_valid;
  logic                k_need;
  logic                k_cross;
  logic                k_key_basic;
  logic [7:0]          k_base_generate;
  logic [7:0]          k_base_propagate;
  logic [7:0]          k_room_generate;
  logic [7:0]          k_room_propagate;
  logic                k_room_top;
  logic                w_post;
  logic                w_accept;

  // Port use by the header stages
  // The ports are taken for every header beat, before the ingress checks are
  // done, which keeps those checks off the SRAM pins and the port grants.
  logic lookup_port;
  logic lookup_read;
  logic page1_read;
  logic key_taken;
  logic way_taken;

  assign lookup_port = lookup_issue & ~init_busy;
  assign lookup_read = lookup_valid & ~init_busy;
  assign page1_read  = d_valid & d_cross;
  assign key_taken   = init_busy | lookup_port;
  assign way_taken   = init_busy | lookup_port | page1_read;

  // APB access
  logic       apb_request;
  logic       apb_key;
  logic       apb_way;
  logic       apb_go;
  logic       apb_capture;
  logic       apb_done;
  logic       apb_read;
  logic [1:0] apb_table;

  assign apb_request = ind_req_valid & (ind_req_table != TABLE_CONTEXT) & ~apb_done & ~apb_capture & ~init_busy;
  assign apb_key     = ind_req_table == TABLE_KEY;
  assign apb_way     = apb_request & ~apb_key;
  assign apb_go      = apb_request & (apb_key ? ~key_taken : ~way_taken);

  // Fill engine state
  // The entry being filled stays valid and answered until its broadcast, so
  // the engine reads its fields from the miss table.
  fill_step_t              fill_step;
  logic [ATU_TAG_BITS-1:0] fill_entry;
  logic [KEY_BITS-1:0]     fill_key;
  logic [VPN_BITS-1:0]     fill_vpn;
  logic [PPN_BITS-1:0]     fill_data;
  logic                    fill_error;
  logic                    fill_cancel;
  logic                    fill_way;
  logic                    fill_port_want;
  logic                    fill_go;

  assign fill_port_want = (fill_step == FILL_READ) | ((fill_step == FILL_WRITE) & ~fill_cancel);
  assign fill_go        = fill_port_want & ~way_taken & ~apb_way;

  // Drive the key SRAM
  // The lookup is the last select, because its address arrives late.
  logic       other_key_ce;
  logic       other_key_we;
  logic [7:0] other_key_addr;

  always_comb begin
    other_key_ce   = 1'b0;
    other_key_we   = 1'b0;
    other_key_addr = ind_req_index;
    key_wdata      = ind_req_wdata;
    if (init_busy) begin
      other_key_ce   = ~rst;
      other_key_we   = 1'b1;
      other_key_addr = init_index;
      key_wdata      = '0;
    end else if (apb_request && apb_key) begin
      other_key_ce = 1'b1;
      other_key_we = ind_req_write;
    end
  end

  assign key_ce   = lookup_port | other_key_ce;
  assign key_we   = ~lookup_port & other_key_we;
  assign key_addr = lookup_port ? lookup_key : other_key_addr;

  // Drive the way SRAMs
  logic [1:0] other_way_ce;
  logic [1:0] other_way_we;
  logic [7:0] other_way_addr;

  always_comb begin
    other_way_ce   = 2'b00;
    other_way_we   = 2'b00;
    other_way_addr = fill_vpn[7:0];
    if (init_busy) begin
      other_way_ce   = {2{~rst}};
      other_way_we   = 2'b11;
      other_way_addr = init_index;
    end else if (page1_read) begin
      other_way_ce   = 2'b11;
      other_way_addr = d_vpn[7:0] + 8'd1;
    end else if (apb_way) begin
      other_way_ce   = {ind_req_table == TABLE_WAY1, ind_req_table == TABLE_WAY0};
      other_way_we   = {2{ind_req_write}};
      other_way_addr = ind_req_index;
    end else if (fill_port_want) begin
      if (fill_step == FILL_READ) begin
        other_way_ce = 2'b11;
      end else begin
        other_way_ce = {fill_way, ~fill_way};
        other_way_we = 2'b11;
      end
    end
  end

  // Choose the write data apart from the port order
  // Only the sweep, an APB write and a fill write, and the second-page read
  // writes nothing, so it stays off the data pins.
  always_comb begin
    if (init_busy) begin
      way_wdata = '0;
    end else if (fill_step == FILL_WRITE && !apb_way) begin
      way_wdata = {42'd0, 1'b1, fill_key, fill_vpn[VPN_BITS-1:8], fill_data};
    end else begin
      way_wdata = ind_req_wdata;
    end
  end

  assign way_ce   = lookup_port ? 2'b11 : other_way_ce;
  assign way_we   = lookup_port ? 2'b00 : other_way_we;
  assign way_addr = lookup_port ? lookup_va[19:12] : other_way_addr;

  // Register the header into D
  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= lookup_read;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_port) begin
      d_key         <= lookup_key;
      d_vpn         <= lookup_va[VA_BITS-1:12];
      d_need        <= lookup_len != '0;
      d_va          <= lookup_va;
      d_len_negated <= -{1'b0, lookup_len};
      d_key_tag     <= lookup_key_tag;
      d_check_tag   <= lookup_check_tag;
    end
  end

  // Find a second page at D
  // The last byte lies at va + len - 1, and len - 1 is the inverted negated
  // length, so the payload crosses a page when that sum carries into bit 12.
  // A header that goes on to D is at most 2048 bytes long (the MTU check at
  // H), so bit 11 of len - 1 is clear and the carry needs bit 11 of the VA
  // and a carry out of the bits below it.
  logic [10:0] length_less_one;
  logic [11:0] last_byte;

  assign length_less_one = ~d_len_negated[10:0];
  assign last_byte       = 12'(d_va[10:0]) + 12'(length_less_one);
  assign d_cross         = d_need & d_va[11] & last_byte[11];

  // Carry out of an 8-bit group, and whether the group propagates a carry in
  function automatic logic [1:0] group_carry(logic [7:0] generate_bits, logic [7:0] propagate_bits);
    logic carry;
    carry = 1'b0;
    for (int i = 0; i < 8; i++) begin
      carry = carry | (generate_bits[i] & (&(propagate_bits | ~(8'hFF << (i + 1)))));
    end
    return {carry, &propagate_bits};
  endfunction

  // Carry out of eight groups
  function automatic logic group_total(logic [7:0] generate_groups, logic [7:0] propagate_groups);
    logic [1:0] total;
    total = group_carry(generate_groups, propagate_groups);
    return total[1];
  endfunction

  // Check the key entry's flags and tag at D
  logic key_basic;

  assign key_basic = key_rdata[24] & key_rdata[25] & (~d_check_tag | (key_rdata[23:0] == d_key_tag));

  // Compare the base with the VA, D and K
  // va + ~base + 1 carries out of bit 56 when base <= va. D forms the carries
  // of eight groups of 8 bits, and K joins them with the carry in of 1. The
  // bits above 56 only pass the carry on.
  logic [63:0] base_generate;
  logic [63:0] base_propagate;
  logic [7:0]  base_group_generate;
  logic [7:0]  base_group_propagate;

  assign base_generate  = {7'd0, d_va & ~key_rdata[88:32]};
  assign base_propagate = {7'h7F, d_va ^ ~key_rdata[88:32]};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      {base_group_generate[j], base_group_propagate[j]} = group_carry(base_generate[8*j +: 8], base_propagate[8*j +: 8]);
    end
  end

  // Check the key bounds, D and K
  // base + length - va - len is compressed to a sum and a carry word, and
  // only the sign of their total is kept. The length is negated at H, and
  // the one that the inverted VA needs back is the carry in at K. D forms the
  // group carries into bit 63, and K adds the last carry to that bit.
  logic [63:0] bound_a;
  logic [63:0] bound_b;
  logic [63:0] bound_c;
  logic [63:0] bound_d;
  logic [63:0] first_sum;
  logic [63:0] first_carry;
  logic [63:0] bound_sum;
  logic [63:0] bound_carry;
  logic [63:0] room_generate;
  logic [63:0] room_propagate;
  logic [7:0]  room_group_generate;
  logic [7:0]  room_group_propagate;

  assign bound_a     = 64'(key_rdata[88:32]);
  assign bound_b     = 64'(key_rdata[127:96]);
  assign bound_c     = ~64'(d_va);
  assign bound_d     = 64'($signed(d_len_negated));
  assign first_sum   = bound_a ^ bound_b ^ bound_c;
  assign first_carry = ((bound_a & bound_b) | (bound_a & bound_c) | (bound_b & bound_c)) << 1;
  assign bound_sum   = first_sum ^ first_carry ^ bound_d;
  assign bound_carry = ((first_sum & first_carry) | (first_sum & bound_d) | (first_carry & bound_d)) << 1;

  // Bit 63 takes no part in the carry into itself, so it only passes it on.
  assign room_generate  = {1'b0, bound_sum[62:0] & bound_carry[62:0]};
  assign room_propagate = {1'b1, bound_sum[62:0] ^ bound_carry[62:0]};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      {room_group_generate[j], room_group_propagate[j]} = group_carry(room_generate[8*j +: 8], room_propagate[8*j +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      k_valid <= 1'b0;
    end else begin
      k_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid) begin
      k_need   <= d_need;
      k_cross  <= d_cross;
      k_key_basic      <= key_basic;
      k_base_generate  <= base_group_generate;
      k_base_propagate <= base_group_propagate;
      k_room_generate  <= room_group_generate;
      k_room_propagate <= room_group_propagate;
      k_room_top       <= bound_sum[63] ^ bound_carry[63];
    end
  end

  // Finish both checks at K
  logic base_ok;
  logic key_short;

  assign base_ok   = group_total(k_base_generate, k_base_propagate) | (&k_base_propagate);
  assign key_short = k_room_top ^ (group_total(k_room_generate, k_room_propagate) | (&k_room_propagate));
  assign key_pass  = k_key_basic & base_ok & ~key_short;

  // Register the second page's post on its own, apart from the wider use of
  // w_accept, because the commit unit's release select waits for it.
  always_ff @(posedge clk) begin
    if (rst) begin
      w_post   <= 1'b0;
      w_accept <= 1'b0;
    end else begin
      w_post   <= k_valid & k_cross & decide_accept;
      w_accept <= decide_accept & k_cross;
    end
  end

  // Remember what the port read
  compare_t            compare_kind;
  logic [KEY_BITS-1:0] compare_key;
  logic [VPN_BITS-1:0] compare_vpn;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_kind <= COMPARE_NONE;
    end else if (lookup_read && lookup_len != '0) begin
      compare_kind <= COMPARE_PAGE0;
    end else if (page1_read) begin
      compare_kind <= COMPARE_PAGE1;
    end else if (|way_ce) begin
      compare_kind <= COMPARE_OTHER;
    end else begin
      compare_kind <= COMPARE_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_port) begin
      compare_key <= lookup_key;
      compare_vpn <= lookup_va[VA_BITS-1:12];
    end else if (page1_read) begin
      compare_key <= d_key;
      compare_vpn <= d_vpn + 1'b1;
    end
  end

  // Compare both ways
  logic                compare_page;
  logic                hit0;
  logic                hit1;
  logic                lookup_hit;
  logic [PPN_BITS-1:0] lookup_ppn;

  assign compare_page = (compare_kind == COMPARE_PAGE0) | (compare_kind == COMPARE_PAGE1);
  assign hit0         = way0_rdata[85] & (way0_rdata[84:77] == compare_key) & (way0_rdata[76:40] == compare_vpn[VPN_BITS-1:8]);
  assign hit1         = way1_rdata[85] & (way1_rdata[84:77] == compare_key) & (way1_rdata[76:40] == compare_vpn[VPN_BITS-1:8]);
  assign lookup_hit   = compare_page & (hit0 | hit1);
  assign lookup_ppn   = hit0 ? way0_rdata[39:0] : way1_rdata[39:0];

  // Mark a set written by APB
  logic apb_set_write;

  assign apb_set_write = apb_go & ~apb_key & ind_req_write;

  // Match the miss table
  // A stale miss takes no new waiters. A miss for the same page that is being
  // allocated this cycle is not in the table yet, so it is compared on its own.
  // An APB write to the compared set in this cycle makes every matching miss
  // stale at once, so it is applied after the match as one term, which keeps
  // the port arbitration off the match and the PPN select. A hit cannot meet
  // a fill of its own page, so the PPN select ignores that term.
  logic [MISSES-1:0]       miss_match;
  logic                    set_stale;
  logic                    cam_hit;
  logic [ATU_TAG_BITS-1:0] cam_tag;
  logic                    cam_fill_match;
  logic [MISSES-1:0]       fill_select;
  logic                    bypass_hit;

  logic                    result_page0;
  logic                    result_page1;
  logic                    result_hit;
  logic [PPN_BITS-1:0]     result_hit_ppn;
  logic                    result_fill_match;
  logic                    result_found;
  logic                    result_wait;
  logic [ATU_TAG_BITS-1:0] result_tag;
  logic                    result_filled;
  logic                    result_early;
  logic                    result_fault;
  logic                    result_no_fill;
  logic [KEY_BITS-1:0]     result_key;
  logic [VPN_BITS-1:0]     result_vpn;

  always_comb begin
    cam_tag = '0;
    for (int i = 0; i < MISSES; i++) begin
      miss_match[i] = miss_valid[i] & ~miss_no_fill[i] & (miss_key[i] == compare_key) & (miss_vpn[i] == compare_vpn);
      if (miss_match[i]) begin
        cam_tag = ATU_TAG_BITS'(i);
      end
    end
  end

  assign fill_select    = fill_valid ? MISSES'(1) << fill_tag : '0;
  assign set_stale      = apb_set_write & (ind_req_index == compare_vpn[7:0]);
  assign cam_hit        = |miss_match & ~set_stale;
  assign cam_fill_match = |(miss_match & fill_select);
  assign bypass_hit = result_page1 & w_accept & ~result_hit & ~result_wait & ~result_filled
                    & (result_key == compare_key) & (result_vpn == compare_vpn);

  // Register the lookup result for the next step
  // The fill match is registered on its own and resolved one step later, so
  // the miss-table compare never drives the PPN select or the flags. fill_ppn
  // still holds the broadcast's PPN in that step, because no fill can end in
  // the cycle of a broadcast. result_early is the second page's early flag,
  // taken whole into one flop for the commit unit's select.
  always_ff @(posedge clk) begin
    if (rst) begin
      result_page0 <= 1'b0;
      result_page1 <= 1'b0;
    end else begin
      result_page0 <= compare_kind == COMPARE_PAGE0;
      result_page1 <= compare_kind == COMPARE_PAGE1;
    end
  end

  always_ff @(posedge clk) begin
    result_hit        <= lookup_hit;
    result_hit_ppn    <= lookup_ppn;
    result_fill_match <= cam_fill_match;
    result_found      <= ~lookup_hit & (cam_hit | bypass_hit);
    result_early      <= lookup_hit | (cam_fill_match & ~set_stale & ~fill_fault);
    result_tag        <= bypass_hit ? alloc_tag : cam_tag;
    result_fault      <= fill_fault;
    result_no_fill    <= set_stale;
    result_key        <= compare_key;
    result_vpn        <= compare_vpn;
  end

  // Resolve the fill match
  logic result_fill_live;

  assign result_fill_live = result_fill_match & ~result_no_fill;
  assign result_filled    = ~result_hit & result_fill_live;
  assign result_wait      = result_found & ~result_fill_live;

  // Resolve the page one step after its compare
  // The first page resolves at K against the decision made there, the second
  // page at W against the registered decision.
  logic                    result_accept;
  logic                    late_filled;
  logic                    resolve_done;
  logic                    resolve_fault;
  logic [PPN_BITS-1:0]     resolve_ppn;
  logic [ATU_TAG_BITS-1:0] resolve_tag;

  assign result_accept = result_page0 ? decide_accept : w_accept;
  assign late_filled   = result_wait & fill_valid & (result_tag == fill_tag);
  assign resolve_done  = result_hit | result_filled | late_filled;
  assign resolve_fault = (result_filled & result_fault) | (late_filled & fill_fault);
  assign resolve_ppn   = (result_hit & ~result_fill_match) ? result_hit_ppn : fill_ppn;
  assign resolve_tag   = result_wait ? result_tag : alloc_tag;
  assign alloc_write   = (result_page0 | result_page1) & ~result_hit & ~result_wait & ~result_filled;
  assign alloc_now     = alloc_write & result_accept;

  assign page_cross  = k_cross;
  assign page0_done  = ~k_need | resolve_done;
  assign page0_fault = k_need & resolve_fault;
  assign page0_ppn   = k_need ? resolve_ppn : '0;
  assign page0_tag   = resolve_tag;

  assign page1_valid = w_post;
  assign page1_early = result_early;
  assign page1_done  = resolve_done;
  assign page1_fault = resolve_fault;
  assign page1_ppn   = resolve_ppn;
  assign page1_tag   = resolve_tag;

  // Update the LRU bits
  // Each bit names the way to replace next. A hit or a fill makes the other
  // way the one to replace. Both are written two cycles after their SRAM
  // access, a hit one cycle after its compare and a fill one cycle after its
  // port write. The updates then keep the order of the accesses and never
  // meet, and the 256-bit decode stays off the SRAM output and the port
  // grants. The fill engine reads through the pending hit.
  logic [255:0] lru;
  logic         fill_write;
  logic         hit_pending;
  logic [7:0]   hit_set;
  logic         hit_way0;
  logic         fill_pending;
  logic [7:0]   fill_set;
  logic         fill_replace;
  logic         lru_fill_set;

  assign fill_write = fill_go & (fill_step == FILL_WRITE);

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_pending  <= 1'b0;
      fill_pending <= 1'b0;
    end else begin
      hit_pending  <= lookup_hit;
      fill_pending <= fill_write;
    end
  end

  always_ff @(posedge clk) begin
    hit_set      <= compare_vpn[7:0];
    hit_way0     <= hit0;
    fill_set     <= fill_vpn[7:0];
    fill_replace <= ~fill_way;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lru <= '0;
    end else begin
      if (hit_pending) begin
        lru[hit_set] <= hit_way0;
      end
      if (fill_pending) begin
        lru[fill_set] <= fill_replace;
      end
    end
  end

  assign lru_fill_set = (hit_pending && hit_set == fill_vpn[7:0]) ? hit_way0 : lru[fill_vpn[7:0]];

  // Run the fill engine
  // A fault, or an APB write to the set at any point before the write,
  // cancels the fill and leaves only the broadcast. The entry stays in the
  // miss table through its broadcast, so that a lookup compared in that cycle
  // still finds it.
  logic [MISSES-1:0]       fill_ready;
  logic                    fill_pick_valid;
  logic [ATU_TAG_BITS-1:0] fill_pick;
  logic                    fill_now;

  always_comb begin
    fill_pick = '0;
    for (int i = MISSES - 1; i >= 0; i--) begin
      fill_ready[i] = miss_valid[i] & miss_answered[i] & ~(fill_valid & (fill_tag == ATU_TAG_BITS'(i)));
      if (fill_ready[i]) begin
        fill_pick = ATU_TAG_BITS'(i);
      end
    end
  end

  assign fill_pick_valid = (fill_step == FILL_IDLE) & (|fill_ready);
  assign fill_now        = (fill_step == FILL_WRITE) & (fill_cancel | fill_go);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_step <= FILL_IDLE;
    end else begin
      case (fill_step)
        FILL_IDLE: begin
          if (fill_pick_valid) begin
            fill_step <= (miss_fault[fill_pick] | miss_no_fill[fill_pick]) ? FILL_WRITE : FILL_READ;
          end
        end
        FILL_READ: begin
          if (fill_go) begin
            fill_step <= FILL_CHOOSE;
          end
        end
        FILL_CHOOSE: begin
          fill_step <= FILL_WRITE;
        end
        default: begin
          if (fill_now) begin
            fill_step <= FILL_IDLE;
          end
        end
      endcase
    end
  end

  assign fill_key   = miss_key[fill_entry];
  assign fill_vpn   = miss_vpn[fill_entry];
  assign fill_data  = miss_ppn[fill_entry];
  assign fill_error = miss_fault[fill_entry];

  always_ff @(posedge clk) begin
    if (fill_pick_valid) begin
      fill_entry  <= fill_pick;
      fill_cancel <= miss_fault[fill_pick] | miss_no_fill[fill_pick]
                   | (apb_set_write & (ind_req_index == miss_vpn[fill_pick][7:0]));
    end else if (apb_set_write && ind_req_index == fill_vpn[7:0]) begin
      fill_cancel <= 1'b1;
    end
    if (fill_step == FILL_CHOOSE) begin
      fill_way <= way0_rdata[85] & (~way1_rdata[85] | lru_fill_set);
    end
  end

  // Broadcast the completed miss
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_now;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_now) begin
      fill_tag   <= fill_entry;
      fill_ppn   <= fill_data;
      fill_fault <= fill_error;
    end
  end

  // Send requests in allocation order
  logic [MISSES-1:0][ATU_TAG_BITS-1:0] queue_tag;
  logic [ATU_TAG_BITS-1:0]             queue_head;
  logic [ATU_TAG_BITS-1:0]             queue_tail;
  logic [ATU_TAG_BITS:0]               queue_count;
  logic                                request_taken;
  logic                                request_load;
  logic [ATU_TAG_BITS-1:0]             request_next;

  assign request_taken = xlat_req_valid & xlat_req_ready;
  assign request_load  = (queue_count != '0) & (~xlat_req_valid | request_taken);
  assign request_next  = queue_tag[queue_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head     <= '0;
      queue_tail     <= '0;
      queue_count    <= '0;
      xlat_req_valid <= 1'b0;
    end else begin
      queue_head     <= queue_head + ATU_TAG_BITS'(request_load);
      queue_tail     <= queue_tail + ATU_TAG_BITS'(alloc_now);
      queue_count    <= queue_count + (ATU_TAG_BITS + 1)'(alloc_now) - (ATU_TAG_BITS + 1)'(request_load);
      xlat_req_valid <= request_load | (xlat_req_valid & ~request_taken);
    end
  end

  always_ff @(posedge clk) begin
    queue_tag[queue_tail] <= alloc_tag;
    if (request_load) begin
      xlat_req_tag <= request_next;
      xlat_req_vpn <= miss_vpn[request_next];
      xlat_req_key <= miss_key[request_next];
    end
  end

  // Take responses
  // The capture and the busy-tag record are cleared only by the whole-block
  // reset, so that a response to a tag issued before a core reset is still
  // consumed and discarded.
  logic                    response_valid;
  logic [ATU_TAG_BITS-1:0] response_tag;
  logic [PPN_BITS-1:0]     response_ppn;
  logic                    response_fault;
  logic                    response_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      xlat_rsp_ready <= 1'b0;
    end else begin
      xlat_rsp_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (all_rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= xlat_rsp_valid & xlat_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (xlat_rsp_valid && xlat_rsp_ready) begin
      response_tag   <= xlat_rsp_tag;
      response_ppn   <= xlat_rsp_ppn;
      response_fault <= xlat_rsp_fault;
    end
  end

  assign response_live = response_valid & ~rst & outstanding[response_tag] & miss_valid[response_tag] & ~miss_answered[response_tag];

  always_ff @(posedge clk) begin
    if (all_rst) begin
      outstanding <= '0;
    end else begin
      for (int i = 0; i < MISSES; i++) begin
        if (request_taken && xlat_req_tag == ATU_TAG_BITS'(i)) begin
          outstanding[i] <= 1'b1;
        end else if (response_valid && response_tag == ATU_TAG_BITS'(i)) begin
          outstanding[i] <= 1'b0;
        end
      end
    end
  end

  // Update the miss table
  always_ff @(posedge clk) begin
    if (rst) begin
      miss_valid <= '0;
    end else begin
      for (int i = 0; i < MISSES; i++) begin
        if (alloc_now && alloc_tag == ATU_TAG_BITS'(i)) begin
          miss_valid[i] <= 1'b1;
        end else if (fill_valid && fill_tag == ATU_TAG_BITS'(i)) begin
          miss_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MISSES; i++) begin
      if (alloc_write && alloc_tag == ATU_TAG_BITS'(i)) begin
        miss_key[i]      <= result_key;
        miss_vpn[i]      <= result_vpn;
        miss_answered[i] <= 1'b0;
        miss_no_fill[i]  <= result_no_fill | (apb_set_write & (ind_req_index == result_vpn[7:0]));
      end else begin
        if (response_live && response_tag == ATU_TAG_BITS'(i)) begin
          miss_answered[i] <= 1'b1;
          miss_ppn[i]      <= response_ppn;
          miss_fault[i]    <= response_fault;
        end
        if (apb_set_write && miss_vpn[i][7:0] == ind_req_index) begin
          miss_no_fill[i] <= 1'b1;
        end
      end
    end
  end

  // Answer APB accesses
  always_ff @(posedge clk) begin
    if (rst) begin
      apb_capture   <= 1'b0;
      apb_done      <= 1'b0;
      ind_rsp_valid <= 1'b0;
      ind_rsp_rdata <= '0;
    end else begin
      apb_capture   <= apb_go;
      apb_done      <= (apb_done | apb_capture) & ind_req_valid;
      ind_rsp_valid <= apb_capture;
      if (apb_capture && apb_read) begin
        case (apb_table)
          TABLE_KEY:  ind_rsp_rdata <= key_rdata;
          TABLE_WAY0: ind_rsp_rdata <= way0_rdata;
          default:    ind_rsp_rdata <= way1_rdata;
        endcase
      end else begin
        ind_rsp_rdata <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (apb_go) begin
      apb_read  <= ~ind_req_write;
      apb_table <= ind_req_table;
    end
  end

  // Hold admission while tags run short or the port is starved
  // Every admitted packet before K may still take a tag for each page, a
  // packet at W one for its second page, and the next packet two.
  logic [4:0] tags_free;
  logic [4:0] tags_needed;
  logic [4:0] wait_count;
  logic       port_waiting;

  always_comb begin
    tags_free = '0;
    for (int i = 0; i < MISSES; i++) begin
      tags_free = tags_free + 5'(tag_free[i]);
    end
  end

  assign tags_needed  = {1'b0, admitted, 1'b0} + 5'(w_post) + 5'd2;
  assign port_waiting = (apb_request & ~apb_go) | (fill_port_want & ~fill_go);

  // Register the bubble request, which only feeds a count of 16 waiting cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      bubble_req <= 1'b0;
    end else begin
      bubble_req <= port_waiting;
    end
  end

  // Count the waiting cycles from the bubble request
  // The count runs one cycle behind the wait, which keeps the port grants off
  // the counter. The 16th waiting cycle is therefore a bubble request on top
  // of a count of 15.
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
      hold       <= 1'b0;
    end else begin
      if (!bubble_req) begin
        wait_count <= '0;
      end else if (wait_count != 5'(WAIT_LIMIT)) begin
        wait_count <= wait_count + 5'd1;
      end
      hold <= (tags_free < tags_needed) | (bubble_req & (wait_count >= 5'(WAIT_LIMIT - 1)));
    end
  end

  // Count outcomes
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_drop_key   <= 1'b0;
      cnt_xlat_miss  <= 1'b0;
      cnt_xlat_fault <= 1'b0;
      cnt_xlat_stale <= 1'b0;
    end else begin
      cnt_drop_key   <= decide_key_drop;
      cnt_xlat_miss  <= request_taken;
      cnt_xlat_fault <= response_live & response_fault;
      cnt_xlat_stale <= response_valid & ~response_live;
    end
  end

endmodule
