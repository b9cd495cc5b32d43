// Marquetry-WPE write-placement engine

module wpe
  import wpe_pkg::*;
#(
  parameter int COALESCE_SLOTS = 6
) (
  // clocks
  input  logic                    core_clk,
  input  logic                    host_clk,
  input  logic                    pclk,
  input  logic                    scan_clk,

  // resets
  input  logic                    rst_core_n,
  input  logic                    rst_host_n,
  input  logic                    rst_apb_n,

  // packet stream
  input  logic [DATA_BITS-1:0]    s_axis_tdata,
  input  logic [KEEP_BITS-1:0]    s_axis_tkeep,
  input  logic [QP_BITS-1:0]      s_axis_tuser,
  input  logic                    s_axis_tlast,
  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,

  // host write
  output logic [PA_BITS-1:0]      m_axi_awaddr,
  output logic [3:0]              m_axi_awlen,
  output logic                    m_axi_awvalid,
  input  logic                    m_axi_awready,
  output logic [DATA_BITS-1:0]    m_axi_wdata,
  output logic [KEEP_BITS-1:0]    m_axi_wstrb,
  output logic                    m_axi_wlast,
  output logic                    m_axi_wvalid,
  input  logic                    m_axi_wready,
  input  logic [1:0]              m_axi_bresp,
  input  logic                    m_axi_bvalid,
  output logic                    m_axi_bready,

  // address translation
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

  // sequence-error events
  output logic                    evt_valid,
  input  logic                    evt_ready,
  output logic [QP_BITS-1:0]      evt_qp,
  output logic [PSN_BITS-1:0]     evt_psn,

  // registers
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [15:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  // test control and scan
  input  logic                    test_mode,
  input  logic                    test_scan_en,
  input  logic                    test_occ_trigger,
  input  logic [1:0]              test_occ_core_pulses,
  input  logic [1:0]              test_occ_host_pulses,
  input  logic [7:0]              test_scan_in,
  output logic [7:0]              test_scan_out
);

  // clock controllers and the register clock select
  logic core_clk_int;
  logic host_clk_int;
  logic apb_clk_int;

  wpe_occ u_occ_core (
    .pll_clk      (core_clk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en),
    .trigger      (test_occ_trigger),
    .pulses       (test_occ_core_pulses),
    .clk_out      (core_clk_int)
  );

  wpe_occ u_occ_host (
    .pll_clk      (host_clk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en),
    .trigger      (test_occ_trigger),
    .pulses       (test_occ_host_pulses),
    .clk_out      (host_clk_int)
  );

  wpe_clock_mux u_apb_clock_mux (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (apb_clk_int)
  );

  // reset synchronizers
  logic core_rst;
  logic host_rst;
  logic apb_rst;

  wpe_reset_sync u_rst_core_sync (
    .clk       (core_clk_int),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  wpe_reset_sync u_rst_host_sync (
    .clk       (host_clk_int),
    .rst_n_in  (rst_host_n),
    .test_mode (test_mode),
    .rst_out   (host_rst)
  );

  wpe_reset_sync u_rst_apb_sync (
    .clk       (apb_clk_int),
    .rst_n_in  (rst_apb_n),
    .test_mode (test_mode),
    .rst_out   (apb_rst)
  );

  // whole-block reset seen in the core and host domains
  logic [1:0] core_peer_rst_n;
  logic [1:0] host_peer_rst_n;
  logic       core_all_rst;
  logic       host_all_rst;

  // sample the active-low ports directly, with no gate ahead of a first stage
  wpe_sync #(
    .STAGES (3),
    .WIDTH  (2)
  ) u_core_peer_rst_sync (
    .clk (core_clk_int),
    .d   ({rst_host_n, rst_apb_n}),
    .q   (core_peer_rst_n)
  );

  wpe_sync #(
    .STAGES (3),
    .WIDTH  (2)
  ) u_host_peer_rst_sync (
    .clk (host_clk_int),
    .d   ({rst_core_n, rst_apb_n}),
    .q   (host_peer_rst_n)
  );

  assign core_all_rst = core_rst & ~(|core_peer_rst_n);
  assign host_all_rst = host_rst & ~(|host_peer_rst_n);

  // register outputs and the indirect table bus
  logic                     cfg_enable;
  logic [LEN_BITS-1:0]      cfg_mtu;
  logic [15:0]              cfg_idle_timeout;
  logic                     ind_req_valid;
  logic [1:0]               ind_req_table;
  logic [7:0]               ind_req_index;
  logic                     ind_req_write;
  logic [127:0]             ind_req_wdata;
  logic                     ind_rsp_valid;
  logic [127:0]             ind_rsp_rdata;
  logic                     ctx_ind_rsp_valid;
  logic [127:0]             ctx_ind_rsp_rdata;
  logic                     xlat_ind_rsp_valid;
  logic [127:0]             xlat_ind_rsp_rdata;
  logic [CORE_COUNTERS-1:0] core_count;
  logic [HOST_COUNTERS-1:0] host_count;
  logic                     commit_lat_valid;
  logic [7:0]               commit_lat_cycles;

  assign ind_rsp_valid = ctx_ind_rsp_valid | xlat_ind_rsp_valid;
  assign ind_rsp_rdata = ctx_ind_rsp_rdata | xlat_ind_rsp_rdata;

  // ingress outputs
  logic                     ctx_rd_valid;
  logic [QP_BITS-1:0]       ctx_rd_qp;
  logic                     hdr_beat;
  logic                     hdr_valid;
  logic [PKT_TAG_BITS-1:0]  hdr_tag;
  logic [QP_BITS-1:0]       hdr_qp;
  logic [7:0]               hdr_opcode;
  logic [PSN_BITS-1:0]      hdr_psn;
  logic [PSN_BITS-1:0]      hdr_psn_ip4;
  logic [PSN_BITS-1:0]      hdr_psn_ip6;
  logic [PSN_BITS-1:0]      hdr_psn_held;
  logic [1:0]               hdr_psn_source;
  logic                     hdr_has_reth;
  logic [63:0]              hdr_va;
  logic [31:0]              hdr_rkey;
  logic [31:0]              hdr_dma_len;
  logic [LEN_BITS-1:0]      hdr_pay_len;
  logic [4:0]               hdr_pay_offset;
  logic                     pay_valid;
  logic                     pay_ready;
  logic [PKT_TAG_BITS-1:0]  pay_tag;
  logic [DATA_BITS-1:0]     pay_data;
  logic [KEEP_BITS-1:0]     pay_mask;
  logic                     pay_last;
  logic                     crc_valid;
  logic [PKT_TAG_BITS-1:0]  crc_tag;
  logic                     crc_pass;
  logic [PKT_TAG_BITS-1:0]  crc_next_tag;

  // packet decisions, commits and discards towards the coalescer
  logic                     pkt_valid;
  logic [PKT_TAG_BITS-1:0]  pkt_tag;
  logic                     pkt_accept;
  logic [ENTRY_BITS-1:0]    pkt_entry;
  logic [QP_BITS-1:0]       pkt_qp;
  logic [VA_BITS-1:0]       pkt_va;
  logic [LEN_BITS-1:0]      pkt_len;
  logic [4:0]               pkt_offset;
  logic                     pkt_msg_end;
  logic                     commit_valid;
  logic [ENTRY_BITS-1:0]    commit_entry;
  logic [ENTRIES-1:0]       commit_select;
  logic [PPN_BITS-1:0]      commit_ppn0;
  logic [PPN_BITS-1:0]      commit_ppn1;
  logic                     discard_valid;
  logic [ENTRY_BITS-1:0]    discard_entry;

  // admission holds and bubbles
  logic                     ctx_init_busy;
  logic                     ctx_bubble_req;
  logic                     xlat_bubble_req;
  logic                     xlat_hold;
  logic                     commit_hold;
  logic                     coal_hold;
  logic                     hold_new_packet;
  logic                     bubble_req;
  logic [ENTRY_RECS-1:0]    records_spare;
  logic [4:0]               records_claimed;
  logic                     records_wait;

  assign hold_new_packet = xlat_hold | commit_hold | coal_hold;
  assign bubble_req      = ctx_bubble_req | xlat_bubble_req;

  // counter increments from the core units
  logic cnt_drop_malformed;
  logic cnt_drop_mtu;
  logic cnt_rx_packets;
  logic cnt_drop_duplicate;
  logic cnt_drop_sequence;
  logic cnt_drop_disabled;
  logic cnt_seq_events;
  logic cnt_events_lost;
  logic cnt_rollbacks;
  logic cnt_drop_key;
  logic cnt_xlat_miss;
  logic cnt_xlat_fault;
  logic cnt_xlat_stale;
  logic cnt_icrc_fail;
  logic cnt_committed;
  logic cnt_host_discard;
  logic host_reset_seen;

  assign core_count[CNT_RX_PACKETS]     = cnt_rx_packets;
  assign core_count[CNT_DROP_MALFORMED] = cnt_drop_malformed;
  assign core_count[CNT_DROP_MTU]       = cnt_drop_mtu;
  assign core_count[CNT_DROP_DUPLICATE] = cnt_drop_duplicate;
  assign core_count[CNT_DROP_SEQUENCE]  = cnt_drop_sequence;
  assign core_count[CNT_DROP_KEY]       = cnt_drop_key;
  assign core_count[CNT_ICRC_FAIL]      = cnt_icrc_fail;
  assign core_count[CNT_XLAT_MISS]      = cnt_xlat_miss;
  assign core_count[CNT_XLAT_FAULT]     = cnt_xlat_fault;
  assign core_count[CNT_XLAT_STALE]     = cnt_xlat_stale;
  assign core_count[CNT_DROP_DISABLED]  = cnt_drop_disabled;
  assign core_count[CNT_COMMITTED]      = cnt_committed;
  assign core_count[CNT_SEQ_EVENTS]     = cnt_seq_events;
  assign core_count[CNT_EVENTS_LOST]    = cnt_events_lost;
  assign core_count[CNT_HOST_DISCARD]   = cnt_host_discard;
  assign core_count[CNT_ROLLBACKS]      = cnt_rollbacks;

  // registers
  wpe_regs u_regs (
    .pclk             (apb_clk_int),
    .apb_rst          (apb_rst),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .core_clk         (core_clk_int),
    .core_rst         (core_rst),
    .host_clk         (host_clk_int),
    .host_rst         (host_rst),
    .cfg_enable       (cfg_enable),
    .cfg_mtu          (cfg_mtu),
    .cfg_idle_timeout (cfg_idle_timeout),
    .ind_req_valid    (ind_req_valid),
    .ind_req_table    (ind_req_table),
    .ind_req_index    (ind_req_index),
    .ind_req_write    (ind_req_write),
    .ind_req_wdata    (ind_req_wdata),
    .ind_rsp_valid    (ind_rsp_valid),
    .ind_rsp_rdata    (ind_rsp_rdata),
    .core_count       (core_count),
    .host_count       (host_count),
    .init_busy        (ctx_init_busy),
    .host_reset_seen  (host_reset_seen),
    .commit_lat_valid (commit_lat_valid),
    .commit_lat_cycles(commit_lat_cycles)
  );

  // ingress, header parse and ICRC
  wpe_ingress u_ingress (
    .clk                (core_clk_int),
    .rst                (core_rst),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tkeep       (s_axis_tkeep),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .cfg_enable         (cfg_enable),
    .cfg_mtu            (cfg_mtu),
    .init_busy          (ctx_init_busy),
    .hold_new_packet    (hold_new_packet),
    .bubble_req         (bubble_req),
    .records_spare      (records_spare),
    .records_claimed    (records_claimed),
    .records_wait       (records_wait),
    .ctx_rd_valid       (ctx_rd_valid),
    .ctx_rd_qp          (ctx_rd_qp),
    .hdr_beat           (hdr_beat),
    .hdr_valid          (hdr_valid),
    .hdr_tag            (hdr_tag),
    .hdr_qp             (hdr_qp),
    .hdr_opcode         (hdr_opcode),
    .hdr_psn            (hdr_psn),
    .hdr_psn_ip4        (hdr_psn_ip4),
    .hdr_psn_ip6        (hdr_psn_ip6),
    .hdr_psn_held       (hdr_psn_held),
    .hdr_psn_source     (hdr_psn_source),
    .hdr_has_reth       (hdr_has_reth),
    .hdr_va             (hdr_va),
    .hdr_rkey           (hdr_rkey),
    .hdr_dma_len        (hdr_dma_len),
    .hdr_pay_len        (hdr_pay_len),
    .hdr_pay_offset     (hdr_pay_offset),
    .pay_valid          (pay_valid),
    .pay_ready          (pay_ready),
    .pay_tag            (pay_tag),
    .pay_data           (pay_data),
    .pay_mask           (pay_mask),
    .pay_last           (pay_last),
    .pkt_valid          (pkt_valid),
    .pkt_len            (pkt_len),
    .crc_valid          (crc_valid),
    .crc_tag            (crc_tag),
    .crc_pass           (crc_pass),
    .crc_next_tag       (crc_next_tag),
    .cnt_drop_malformed (cnt_drop_malformed),
    .cnt_drop_mtu       (cnt_drop_mtu)
  );

  // header path: context, key and translation, commit
  logic                    lookup_issue;
  logic                    lookup_valid;
  logic [KEY_BITS-1:0]     lookup_key;
  logic [23:0]             lookup_key_tag;
  logic                    lookup_check_tag;
  logic [VA_BITS-1:0]      lookup_va;
  logic [LEN_BITS-1:0]     lookup_len;
  logic [7:0]              init_index;
  logic [2:0]              admitted;
  logic                    key_pass;
  logic                    decide_valid;
  logic                    decide_accept;
  logic                    decide_key_drop;
  logic [PKT_TAG_BITS-1:0] decide_tag;
  logic [QP_BITS-1:0]      decide_qp;
  logic [VA_BITS-1:0]      decide_va;
  logic [LEN_BITS-1:0]     decide_len;
  logic [4:0]              decide_offset;
  logic                    decide_msg_end;
  logic [PSN_BITS-1:0]     decide_psn;
  logic [30:0]             decide_remaining;
  logic [KEY_BITS-1:0]     decide_key;
  logic                    decide_open;
  logic                    decide_enabled;
  logic                    apb_written;
  logic [QP_BITS-1:0]      apb_written_qp;
  logic                    page_cross;
  logic                    page0_done;
  logic                    page0_fault;
  logic [PPN_BITS-1:0]     page0_ppn;
  logic [ATU_TAG_BITS-1:0] page0_tag;
  logic                    page1_valid;
  logic                    page1_early;
  logic                    page1_done;
  logic                    page1_fault;
  logic [PPN_BITS-1:0]     page1_ppn;
  logic [ATU_TAG_BITS-1:0] page1_tag;
  logic                    fill_valid;
  logic [ATU_TAG_BITS-1:0] fill_tag;
  logic [PPN_BITS-1:0]     fill_ppn;
  logic                    fill_fault;
  logic                    rollback_valid;
  logic [QP_BITS-1:0]      rollback_qp;
  logic [PSN_BITS-1:0]     rollback_psn;
  logic [VA_BITS-1:0]      rollback_va;
  logic [30:0]             rollback_remaining;
  logic [KEY_BITS-1:0]     rollback_key;
  logic                    rollback_open;
  logic                    rollback_enabled;
  logic                    rollback_quiet;
  logic                    rollback_younger;
  logic                    rollback_fire;

  wpe_context u_context (
    .clk                (core_clk_int),
    .rst                (core_rst),
    .ctx_rd_valid       (ctx_rd_valid),
    .ctx_rd_qp          (ctx_rd_qp),
    .hdr_beat           (hdr_beat),
    .hdr_valid          (hdr_valid),
    .hdr_tag            (hdr_tag),
    .hdr_qp             (hdr_qp),
    .hdr_opcode         (hdr_opcode),
    .hdr_psn            (hdr_psn),
    .hdr_psn_ip4        (hdr_psn_ip4),
    .hdr_psn_ip6        (hdr_psn_ip6),
    .hdr_psn_held       (hdr_psn_held),
    .hdr_psn_source     (hdr_psn_source),
    .hdr_has_reth       (hdr_has_reth),
    .hdr_va             (hdr_va),
    .hdr_rkey           (hdr_rkey),
    .hdr_dma_len        (hdr_dma_len),
    .hdr_pay_len        (hdr_pay_len),
    .hdr_pay_offset     (hdr_pay_offset),
    .evt_valid          (evt_valid),
    .evt_ready          (evt_ready),
    .evt_qp             (evt_qp),
    .evt_psn            (evt_psn),
    .ind_req_valid      (ind_req_valid),
    .ind_req_table      (ind_req_table),
    .ind_req_index      (ind_req_index),
    .ind_req_write      (ind_req_write),
    .ind_req_wdata      (ind_req_wdata),
    .ind_rsp_valid      (ctx_ind_rsp_valid),
    .ind_rsp_rdata      (ctx_ind_rsp_rdata),
    .init_busy          (ctx_init_busy),
    .bubble_req         (ctx_bubble_req),
    .lookup_issue       (lookup_issue),
    .lookup_valid       (lookup_valid),
    .lookup_key         (lookup_key),
    .lookup_key_tag     (lookup_key_tag),
    .lookup_check_tag   (lookup_check_tag),
    .lookup_va          (lookup_va),
    .lookup_len         (lookup_len),
    .init_index         (init_index),
    .admitted           (admitted),
    .key_pass           (key_pass),
    .decide_valid       (decide_valid),
    .decide_accept      (decide_accept),
    .decide_key_drop    (decide_key_drop),
    .decide_tag         (decide_tag),
    .decide_qp          (decide_qp),
    .decide_va          (decide_va),
    .decide_len         (decide_len),
    .decide_offset      (decide_offset),
    .decide_msg_end     (decide_msg_end),
    .decide_psn         (decide_psn),
    .decide_remaining   (decide_remaining),
    .decide_key         (decide_key),
    .decide_open        (decide_open),
    .decide_enabled     (decide_enabled),
    .apb_written        (apb_written),
    .apb_written_qp     (apb_written_qp),
    .rollback_valid     (rollback_valid),
    .rollback_qp        (rollback_qp),
    .rollback_psn       (rollback_psn),
    .rollback_va        (rollback_va),
    .rollback_remaining (rollback_remaining),
    .rollback_key       (rollback_key),
    .rollback_open      (rollback_open),
    .rollback_enabled   (rollback_enabled),
    .rollback_quiet     (rollback_quiet),
    .rollback_younger   (rollback_younger),
    .rollback_fire      (rollback_fire),
    .cnt_rx_packets     (cnt_rx_packets),
    .cnt_drop_duplicate (cnt_drop_duplicate),
    .cnt_drop_sequence  (cnt_drop_sequence),
    .cnt_drop_disabled  (cnt_drop_disabled),
    .cnt_seq_events     (cnt_seq_events),
    .cnt_events_lost    (cnt_events_lost),
    .cnt_rollbacks      (cnt_rollbacks)
  );

  wpe_xlat u_xlat (
    .clk              (core_clk_int),
    .rst              (core_rst),
    .all_rst          (core_all_rst),
    .xlat_req_valid   (xlat_req_valid),
    .xlat_req_ready   (xlat_req_ready),
    .xlat_req_tag     (xlat_req_tag),
    .xlat_req_vpn     (xlat_req_vpn),
    .xlat_req_key     (xlat_req_key),
    .xlat_rsp_valid   (xlat_rsp_valid),
    .xlat_rsp_ready   (xlat_rsp_ready),
    .xlat_rsp_tag     (xlat_rsp_tag),
    .xlat_rsp_ppn     (xlat_rsp_ppn),
    .xlat_rsp_fault   (xlat_rsp_fault),
    .ind_req_valid    (ind_req_valid),
    .ind_req_table    (ind_req_table),
    .ind_req_index    (ind_req_index),
    .ind_req_write    (ind_req_write),
    .ind_req_wdata    (ind_req_wdata),
    .ind_rsp_valid    (xlat_ind_rsp_valid),
    .ind_rsp_rdata    (xlat_ind_rsp_rdata),
    .bubble_req       (xlat_bubble_req),
    .hold             (xlat_hold),
    .lookup_issue     (lookup_issue),
    .lookup_valid     (lookup_valid),
    .lookup_key       (lookup_key),
    .lookup_key_tag   (lookup_key_tag),
    .lookup_check_tag (lookup_check_tag),
    .lookup_va        (lookup_va),
    .lookup_len       (lookup_len),
    .init_busy        (ctx_init_busy),
    .init_index       (init_index),
    .admitted         (admitted),
    .key_pass         (key_pass),
    .decide_accept    (decide_accept),
    .decide_key_drop  (decide_key_drop),
    .page_cross       (page_cross),
    .page0_done       (page0_done),
    .page0_fault      (page0_fault),
    .page0_ppn        (page0_ppn),
    .page0_tag        (page0_tag),
    .page1_valid      (page1_valid),
    .page1_early      (page1_early),
    .page1_done       (page1_done),
    .page1_fault      (page1_fault),
    .page1_ppn        (page1_ppn),
    .page1_tag        (page1_tag),
    .fill_valid       (fill_valid),
    .fill_tag         (fill_tag),
    .fill_ppn         (fill_ppn),
    .fill_fault       (fill_fault),
    .cnt_drop_key     (cnt_drop_key),
    .cnt_xlat_miss    (cnt_xlat_miss),
    .cnt_xlat_fault   (cnt_xlat_fault),
    .cnt_xlat_stale   (cnt_xlat_stale)
  );

  wpe_commit u_commit (
    .clk                (core_clk_int),
    .rst                (core_rst),
    .crc_valid          (crc_valid),
    .crc_tag            (crc_tag),
    .crc_pass           (crc_pass),
    .crc_next_tag       (crc_next_tag),
    .pkt_valid          (pkt_valid),
    .pkt_tag            (pkt_tag),
    .pkt_accept         (pkt_accept),
    .pkt_entry          (pkt_entry),
    .pkt_qp             (pkt_qp),
    .pkt_va             (pkt_va),
    .pkt_len            (pkt_len),
    .pkt_offset         (pkt_offset),
    .pkt_msg_end        (pkt_msg_end),
    .commit_valid       (commit_valid),
    .commit_entry       (commit_entry),
    .commit_select      (commit_select),
    .commit_ppn0        (commit_ppn0),
    .commit_ppn1        (commit_ppn1),
    .discard_valid      (discard_valid),
    .discard_entry      (discard_entry),
    .hold               (commit_hold),
    .hdr_valid          (hdr_valid),
    .hdr_tag            (hdr_tag),
    .admitted           (admitted),
    .decide_valid       (decide_valid),
    .decide_accept      (decide_accept),
    .decide_tag         (decide_tag),
    .decide_qp          (decide_qp),
    .decide_va          (decide_va),
    .decide_len         (decide_len),
    .decide_offset      (decide_offset),
    .decide_msg_end     (decide_msg_end),
    .decide_psn         (decide_psn),
    .decide_remaining   (decide_remaining),
    .decide_key         (decide_key),
    .decide_open        (decide_open),
    .decide_enabled     (decide_enabled),
    .apb_written        (apb_written),
    .apb_written_qp     (apb_written_qp),
    .page_cross         (page_cross),
    .page0_done         (page0_done),
    .page0_fault        (page0_fault),
    .page0_ppn          (page0_ppn),
    .page0_tag          (page0_tag),
    .page1_valid        (page1_valid),
    .page1_early        (page1_early),
    .page1_done         (page1_done),
    .page1_fault        (page1_fault),
    .page1_ppn          (page1_ppn),
    .page1_tag          (page1_tag),
    .fill_valid         (fill_valid),
    .fill_tag           (fill_tag),
    .fill_ppn           (fill_ppn),
    .fill_fault         (fill_fault),
    .rollback_valid     (rollback_valid),
    .rollback_qp        (rollback_qp),
    .rollback_psn       (rollback_psn),
    .rollback_va        (rollback_va),
    .rollback_remaining (rollback_remaining),
    .rollback_key       (rollback_key),
    .rollback_open      (rollback_open),
    .rollback_enabled   (rollback_enabled),
    .rollback_quiet     (rollback_quiet),
    .rollback_younger   (rollback_younger),
    .rollback_fire      (rollback_fire),
    .cnt_icrc_fail      (cnt_icrc_fail),
    .cnt_committed      (cnt_committed)
  );

  // coalescer and the payload buffer
  logic                     buf_wen;
  logic [ROW_BITS-1:0]      buf_waddr;
  logic [DATA_BITS-1:0]     buf_wdata;
  logic [DATA_BITS-1:0]     buf_wmask;
  logic                     buf_ren;
  logic [ROW_BITS-1:0]      buf_raddr;
  logic [DATA_BITS-1:0]     buf_rdata;
  logic                     cmt_push_valid;
  logic                     cmt_push_ready;
  logic [COMMIT_BITS-1:0]   cmt_push_data;
  logic                     cmt_pop_valid;
  logic                     cmt_pop_ready;
  logic [COMMIT_BITS-1:0]   cmt_pop_data;
  logic                     ret_push_valid;
  logic                     ret_push_ready;
  logic [REC_BITS-1:0]      ret_push_data;
  logic                     ret_pop_valid;
  logic                     ret_pop_ready;
  logic [REC_BITS-1:0]      ret_pop_data;
  logic                     host_in_reset;
  logic                     core_in_reset;
  logic [REC_BITS-1:0]      host_rec_id;
  logic [PA_BITS-1:0]       host_rec_addr;
  logic [8:0]               host_rec_start;
  logic [8:0]               host_rec_end;
  logic [WINDOW_ROWS*ROW_BITS-1:0] host_rec_rows;

  wpe_coalescer #(
    .SLOTS (COALESCE_SLOTS)
  ) u_coalescer (
    .clk              (core_clk_int),
    .rst              (core_rst),
    .cfg_idle_timeout (cfg_idle_timeout),
    .pay_valid        (pay_valid),
    .pay_ready        (pay_ready),
    .pay_tag          (pay_tag),
    .pay_data         (pay_data),
    .pay_mask         (pay_mask),
    .pay_last         (pay_last),
    .pkt_valid        (pkt_valid),
    .pkt_tag          (pkt_tag),
    .pkt_accept       (pkt_accept),
    .pkt_entry        (pkt_entry),
    .pkt_qp           (pkt_qp),
    .pkt_va           (pkt_va),
    .pkt_len          (pkt_len),
    .pkt_offset       (pkt_offset),
    .pkt_msg_end      (pkt_msg_end),
    .commit_valid     (commit_valid),
    .commit_entry     (commit_entry),
    .commit_select    (commit_select),
    .commit_ppn0      (commit_ppn0),
    .commit_ppn1      (commit_ppn1),
    .discard_valid    (discard_valid),
    .discard_entry    (discard_entry),
    .records_claimed  (records_claimed),
    .records_wait     (records_wait),
    .hold             (coal_hold),
    .records_spare    (records_spare),
    .buf_wen          (buf_wen),
    .buf_waddr        (buf_waddr),
    .buf_wdata        (buf_wdata),
    .buf_wmask        (buf_wmask),
    .cmt_push_valid   (cmt_push_valid),
    .cmt_push_ready   (cmt_push_ready),
    .cmt_push_data    (cmt_push_data),
    .ret_pop_valid    (ret_pop_valid),
    .ret_pop_ready    (ret_pop_ready),
    .ret_pop_data     (ret_pop_data),
    .host_in_reset    (host_in_reset),
    .host_rec_id      (host_rec_id),
    .host_rec_addr    (host_rec_addr),
    .host_rec_start   (host_rec_start),
    .host_rec_end     (host_rec_end),
    .host_rec_rows    (host_rec_rows),
    .cnt_host_discard (cnt_host_discard),
    .host_reset_seen  (host_reset_seen),
    .commit_lat_valid (commit_lat_valid),
    .commit_lat_cycles(commit_lat_cycles)
  );

  wpe_regfile_128x64 u_buf_sram0 (
    .wclk  (core_clk_int),
    .wen   (buf_wen),
    .waddr (buf_waddr),
    .wdata (buf_wdata[63:0]),
    .wmask (buf_wmask[63:0]),
    .rclk  (host_clk_int),
    .ren   (buf_ren),
    .raddr (buf_raddr),
    .rdata (buf_rdata[63:0])
  );

  wpe_regfile_128x64 u_buf_sram1 (
    .wclk  (core_clk_int),
    .wen   (buf_wen),
    .waddr (buf_waddr),
    .wdata (buf_wdata[127:64]),
    .wmask (buf_wmask[127:64]),
    .rclk  (host_clk_int),
    .ren   (buf_ren),
    .raddr (buf_raddr),
    .rdata (buf_rdata[127:64])
  );

  wpe_regfile_128x64 u_buf_sram2 (
    .wclk  (core_clk_int),
    .wen   (buf_wen),
    .waddr (buf_waddr),
    .wdata (buf_wdata[191:128]),
    .wmask (buf_wmask[191:128]),
    .rclk  (host_clk_int),
    .ren   (buf_ren),
    .raddr (buf_raddr),
    .rdata (buf_rdata[191:128])
  );

  wpe_regfile_128x64 u_buf_sram3 (
    .wclk  (core_clk_int),
    .wen   (buf_wen),
    .waddr (buf_waddr),
    .wdata (buf_wdata[255:192]),
    .wmask (buf_wmask[255:192]),
    .rclk  (host_clk_int),
    .ren   (buf_ren),
    .raddr (buf_raddr),
    .rdata (buf_rdata[255:192])
  );

  // crossings between the core and host domains
  wpe_async_fifo #(
    .WIDTH (COMMIT_BITS),
    .DEPTH (8)
  ) u_commit_fifo (
    .wclk          (core_clk_int),
    .wrst          (core_rst),
    .wvalid        (cmt_push_valid),
    .wready        (cmt_push_ready),
    .wdata         (cmt_push_data),
    .rclk          (host_clk_int),
    .rrst          (host_rst),
    .rvalid        (cmt_pop_valid),
    .rready        (cmt_pop_ready),
    .rdata         (cmt_pop_data),
    .w_peer_reset  (host_in_reset),
    .r_peer_reset  (core_in_reset)
  );

  wpe_async_fifo #(
    .WIDTH (REC_BITS),
    .DEPTH (16)
  ) u_return_fifo (
    .wclk          (host_clk_int),
    .wrst          (host_rst),
    .wvalid        (ret_push_valid),
    .wready        (ret_push_ready),
    .wdata         (ret_push_data),
    .rclk          (core_clk_int),
    .rrst          (core_rst),
    .rvalid        (ret_pop_valid),
    .rready        (ret_pop_ready),
    .rdata         (ret_pop_data),
    .w_peer_reset  (),
    .r_peer_reset  ()
  );

  // host write master
  wpe_host u_host (
    .clk             (host_clk_int),
    .rst             (host_rst),
    .all_rst         (host_all_rst),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .cmt_pop_valid   (cmt_pop_valid),
    .cmt_pop_ready   (cmt_pop_ready),
    .cmt_pop_data    (cmt_pop_data),
    .ret_push_valid  (ret_push_valid),
    .ret_push_ready  (ret_push_ready),
    .ret_push_data   (ret_push_data),
    .core_in_reset   (core_in_reset),
    .rec_id          (host_rec_id),
    .rec_addr        (host_rec_addr),
    .rec_start       (host_rec_start),
    .rec_end         (host_rec_end),
    .rec_rows        (host_rec_rows),
    .buf_ren         (buf_ren),
    .buf_raddr       (buf_raddr),
    .buf_rdata       (buf_rdata),
    .cnt_bursts      (host_count[HCNT_BURSTS]),
    .cnt_beats       (host_count[HCNT_BEATS]),
    .cnt_bresp_error (host_count[HCNT_BRESP_ERROR])
  );

  // scan chains are stitched in the layout
  assign test_scan_out = '0;

endmodule
