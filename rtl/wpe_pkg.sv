// Marquetry-WPE common sizes

package wpe_pkg;

  // queue pairs and sequence numbers
  localparam int QP_BITS  = 8;
  localparam int PSN_BITS = 24;

  // addresses
  localparam int VA_BITS   = 57;
  localparam int PPN_BITS  = 40;
  localparam int PA_BITS   = 52;
  localparam int VPN_BITS  = VA_BITS - 12;
  localparam int KEY_BITS  = 8;

  // packet payload length in bytes, 0 to 2048
  localparam int LEN_BITS = 12;
  localparam int MTU_MAX  = 2048;

  // stream
  localparam int DATA_BITS = 256;
  localparam int KEEP_BITS = DATA_BITS / 8;

  // translation tags towards the address translation unit
  localparam int ATU_TAG_BITS = 4;

  // ingress packet tag, matches headers, payload and ICRC results
  localparam int PKT_TAG_BITS = 5;

  // packet table
  localparam int ENTRIES     = 16;
  localparam int ENTRY_BITS  = 4;

  // coalescing buffer and write records
  localparam int ROWS        = 128;
  localparam int ROW_BITS    = 7;
  localparam int WINDOW_ROWS = 16;
  localparam int RECORDS     = 20;
  localparam int REC_BITS    = 5;
  localparam int ENTRY_RECS  = 5;

  // commit entry: a count and up to five record numbers
  localparam int COMMIT_BITS = 3 + ENTRY_RECS * REC_BITS;

  // indirect table numbers
  localparam logic [1:0] TABLE_CONTEXT = 2'd0;
  localparam logic [1:0] TABLE_KEY     = 2'd1;
  localparam logic [1:0] TABLE_WAY0    = 2'd2;
  localparam logic [1:0] TABLE_WAY1    = 2'd3;

  // core counter increments, one bit each
  localparam int CNT_RX_PACKETS     = 0;
  localparam int CNT_DROP_MALFORMED = 1;
  localparam int CNT_DROP_MTU       = 2;
  localparam int CNT_DROP_DUPLICATE = 3;
  localparam int CNT_DROP_SEQUENCE  = 4;
  localparam int CNT_DROP_KEY       = 5;
  localparam int CNT_ICRC_FAIL      = 6;
  localparam int CNT_XLAT_MISS      = 7;
  localparam int CNT_XLAT_FAULT     = 8;
  localparam int CNT_XLAT_STALE     = 9;
  localparam int CNT_DROP_DISABLED  = 10;
  localparam int CNT_COMMITTED      = 11;
  localparam int CNT_SEQ_EVENTS     = 12;
  localparam int CNT_EVENTS_LOST    = 13;
  localparam int CNT_HOST_DISCARD   = 14;
  localparam int CNT_ROLLBACKS      = 15;
  localparam int CORE_COUNTERS      = 16;

  // host counter increments
  localparam int HCNT_BURSTS      = 0;
  localparam int HCNT_BEATS       = 1;
  localparam int HCNT_BRESP_ERROR = 2;
  localparam int HOST_COUNTERS    = 3;

endpackage
