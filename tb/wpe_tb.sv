// Marquetry-WPE top-level testbench

module wpe_tb;
  import wpe_pkg::*;
  import wpe_model::*;
  import wpe_bench::*;

  // register map
  localparam bit [15:0] REG_ID           = 16'h000;
  localparam bit [15:0] REG_CONTROL      = 16'h004;
  localparam bit [15:0] REG_MTU          = 16'h008;
  localparam bit [15:0] REG_IDLE_TIMEOUT = 16'h00C;
  localparam bit [15:0] REG_STATUS       = 16'h010;
  localparam bit [15:0] REG_LATENCY_MAX  = 16'h014;
  localparam bit [15:0] REG_CORE_COUNTER = 16'h020;
  localparam bit [15:0] REG_HOST_COUNTER = 16'h080;
  localparam bit [15:0] REG_IND_CTRL     = 16'h100;
  localparam bit [15:0] REG_IND_DATA     = 16'h110;
  localparam bit [31:0] BLOCK_ID         = 32'h57504501;

  // minimum reset lengths
  localparam int CORE_RESET_CYCLES = 64;
  localparam int HOST_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES  = 16;
  localparam int SWEEP_CYCLES      = 256;

  // clocks and resets
  real  core_period_ns_arg;
  logic core_clk;
  logic host_clk;
  logic pclk;
  logic scan_clk;
  logic rst_core_n;
  logic rst_host_n;
  logic rst_apb_n;

  // packet stream
  logic [DATA_BITS-1:0] s_axis_tdata;
  logic [KEEP_BITS-1:0] s_axis_tkeep;
  logic [QP_BITS-1:0]   s_axis_tuser;
  logic                 s_axis_tlast;
  logic                 s_axis_tvalid;
  logic                 s_axis_tready;

  // host write
  logic [PA_BITS-1:0]   m_axi_awaddr;
  logic [3:0]           m_axi_awlen;
  logic                 m_axi_awvalid;
  logic                 m_axi_awready;
  logic [DATA_BITS-1:0] m_axi_wdata;
  logic [KEEP_BITS-1:0] m_axi_wstrb;
  logic                 m_axi_wlast;
  logic                 m_axi_wvalid;
  logic                 m_axi_wready;
  logic [1:0]           m_axi_bresp;
  logic                 m_axi_bvalid;
  logic                 m_axi_bready;

  // address translation
  logic                    xlat_req_valid;
  logic                    xlat_req_ready;
  logic [ATU_TAG_BITS-1:0] xlat_req_tag;
  logic [VPN_BITS-1:0]     xlat_req_vpn;
  logic [KEY_BITS-1:0]     xlat_req_key;
  logic                    xlat_rsp_valid;
  logic                    xlat_rsp_ready;
  logic [ATU_TAG_BITS-1:0] xlat_rsp_tag;
  logic [PPN_BITS-1:0]     xlat_rsp_ppn;
  logic                    xlat_rsp_fault;

  // events and registers
  logic                evt_valid;
  logic                evt_ready;
  logic [QP_BITS-1:0]  evt_qp;
  logic [PSN_BITS-1:0] evt_psn;
  logic                apb_psel;
  logic                apb_penable;
  logic                apb_pwrite;
  logic [15:0]         apb_paddr;
  logic [31:0]         apb_pwdata;
  logic [31:0]         apb_prdata;
  logic                apb_pready;
  logic                apb_pslverr;

  // test control, held in functional mode
  logic       test_mode;
  logic       test_scan_en;
  logic       test_occ_trigger;
  logic [1:0] test_occ_core_pulses;
  logic [1:0] test_occ_host_pulses;
  logic [7:0] test_scan_in;
  logic [7:0] test_scan_out;

  assign scan_clk = 1'b0;
  assign test_scan_en = 1'b0;
  assign test_scan_in = 8'd0;

  initial begin
    test_mode = 0;
    test_occ_trigger = 0;
    test_occ_core_pulses = 2'd0;
    test_occ_host_pulses = 2'd0;
  end

  wpe dut (
    .core_clk             (core_clk),
    .host_clk             (host_clk),
    .pclk                 (pclk),
    .scan_clk             (scan_clk),
    .rst_core_n           (rst_core_n),
    .rst_host_n           (rst_host_n),
    .rst_apb_n            (rst_apb_n),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tkeep         (s_axis_tkeep),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .m_axi_awaddr         (m_axi_awaddr),
    .m_axi_awlen          (m_axi_awlen),
    .m_axi_awvalid        (m_axi_awvalid),
    .m_axi_awready        (m_axi_awready),
    .m_axi_wdata          (m_axi_wdata),
    .m_axi_wstrb          (m_axi_wstrb),
    .m_axi_wlast          (m_axi_wlast),
    .m_axi_wvalid         (m_axi_wvalid),
    .m_axi_wready         (m_axi_wready),
    .m_axi_bresp          (m_axi_bresp),
    .m_axi_bvalid         (m_axi_bvalid),
    .m_axi_bready         (m_axi_bready),
    .xlat_req_valid       (xlat_req_valid),
    .xlat_req_ready       (xlat_req_ready),
    .xlat_req_tag         (xlat_req_tag),
    .xlat_req_vpn         (xlat_req_vpn),
    .xlat_req_key         (xlat_req_key),
    .xlat_rsp_valid       (xlat_rsp_valid),
    .xlat_rsp_ready       (xlat_rsp_ready),
    .xlat_rsp_tag         (xlat_rsp_tag),
    .xlat_rsp_ppn         (xlat_rsp_ppn),
    .xlat_rsp_fault       (xlat_rsp_fault),
    .evt_valid            (evt_valid),
    .evt_ready            (evt_ready),
    .evt_qp               (evt_qp),
    .evt_psn              (evt_psn),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .test_mode            (test_mode),
    .test_scan_en         (test_scan_en),
    .test_occ_trigger     (test_occ_trigger),
    .test_occ_core_pulses (test_occ_core_pulses),
    .test_occ_host_pulses (test_occ_host_pulses),
    .test_scan_in         (test_scan_in),
    .test_scan_out        (test_scan_out)
  );

  wpe_tb_stream stream (
    .core_clk      (core_clk),
    .rst_core_n    (rst_core_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready)
  );

  wpe_tb_host_memory host_memory (
    .host_clk      (host_clk),
    .rst_host_n    (rst_host_n),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready)
  );

  wpe_tb_atu atu (
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_n),
    .xlat_req_valid (xlat_req_valid),
    .xlat_req_ready (xlat_req_ready),
    .xlat_req_tag   (xlat_req_tag),
    .xlat_req_vpn   (xlat_req_vpn),
    .xlat_req_key   (xlat_req_key),
    .xlat_rsp_valid (xlat_rsp_valid),
    .xlat_rsp_ready (xlat_rsp_ready),
    .xlat_rsp_tag   (xlat_rsp_tag),
    .xlat_rsp_ppn   (xlat_rsp_ppn),
    .xlat_rsp_fault (xlat_rsp_fault)
  );

  wpe_tb_event_sink events (
    .core_clk   (core_clk),
    .rst_core_n (rst_core_n),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .evt_qp     (evt_qp),
    .evt_psn    (evt_psn)
  );

  wpe_tb_apb apb (
    .pclk        (pclk),
    .rst_apb_n   (rst_apb_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // generate the clocks, each from an integer number of picoseconds
  bit never_stop;
  bit pclk_stop;

  task automatic run_clock(ref logic clock, input real period_ns, input real offset_ns, ref bit stop);
    int period_ps;
    int high_ps;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    clock = 0;
    #(offset_ns * 1ns);
    forever begin
      while (stop)
        #(period_ps * 1ps);
      clock = 1;
      #(high_ps * 1ps);
      clock = 0;
      #((period_ps - high_ps) * 1ps);
    end
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns_arg))
      core_period_ns_arg = 0.941;
    core_period_ns = core_period_ns_arg;
    fork
      run_clock(core_clk, core_period_ns_arg, 0.0, never_stop);
      run_clock(host_clk, 0.888, 0.317, never_stop);
      run_clock(pclk, 10.0, 1.703, pclk_stop);
    join_none
  end

  // count core cycles
  always @(posedge core_clk)
    core_cycle++;

  // hold all three resets from time zero
  initial begin
    rst_core_n = 0;
    rst_host_n = 0;
    rst_apb_n = 0;
  end

  // watch the ports while a domain is in reset
  bit     started;
  longint core_low_cycles;
  longint core_high_cycles;
  longint apb_low_cycles;
  longint progress;
  longint progress_seen;

  always @(posedge core_clk) begin
    if (!rst_core_n) begin
      core_low_cycles++;
      core_high_cycles = 0;
    end else begin
      core_low_cycles = 0;
      core_high_cycles++;
    end
    if (started && !capture_on && !rst_core_n && core_low_cycles > 4 && s_axis_tready)
      fail("s_axis_tready is high while rst_core_n is asserted");
    if (started && !capture_on && rst_core_n && core_high_cycles <= SWEEP_CYCLES && s_axis_tready)
      fail($sformatf("s_axis_tready is high %0d cycles after rst_core_n rose, inside the initialization sweep",
                     core_high_cycles));
    if (s_axis_tvalid && s_axis_tready)
      progress++;
  end

  // Count the cycles in which the stream stops past the second beat of a packet. Holds and
  // bubbles stop it at beat 0 or 1, so a later stop means that the block ran out of rows.
  bit     watch_stalls;
  int     beats_accepted;
  longint early_stall_cycles;
  longint late_stall_cycles;

  always @(posedge core_clk) begin
    if (watch_stalls && s_axis_tvalid && !s_axis_tready && beats_accepted < 3)
      early_stall_cycles++;
    if (watch_stalls && s_axis_tvalid && !s_axis_tready && beats_accepted >= 3)
      late_stall_cycles++;
    if (!rst_core_n)
      beats_accepted = 0;
    else if (s_axis_tvalid && s_axis_tready)
      beats_accepted = s_axis_tlast ? 0 : beats_accepted + 1;
  end

  always @(posedge pclk) begin
    if (!rst_apb_n)
      apb_low_cycles++;
    else
      apb_low_cycles = 0;
    if (started && !rst_apb_n && apb_low_cycles > 4 && apb_pready)
      fail("apb_pready is high while rst_apb_n is asserted");
  end

  always @(posedge host_clk)
    if (m_axi_wvalid && m_axi_wready)
      progress++;

  // check that no output is unknown once the first reset is over
  always @(posedge core_clk) begin
    if (started) begin
      if ($isunknown({s_axis_tready, xlat_req_valid, xlat_rsp_ready, evt_valid}))
        fail("a core-domain control output is unknown");
      if (xlat_req_valid && $isunknown({xlat_req_tag, xlat_req_vpn, xlat_req_key}))
        fail("xlat_req payload is unknown while valid");
      if (evt_valid && $isunknown({evt_qp, evt_psn}))
        fail("evt payload is unknown while valid");
    end
  end

  always @(posedge host_clk) begin
    if (started) begin
      if ($isunknown({m_axi_awvalid, m_axi_wvalid, m_axi_bready}))
        fail("a host-domain control output is unknown");
      if (m_axi_awvalid && $isunknown({m_axi_awaddr, m_axi_awlen}))
        fail("m_axi AW payload is unknown while valid");
      if (m_axi_wvalid && $isunknown({m_axi_wdata, m_axi_wstrb, m_axi_wlast}))
        fail("m_axi W payload is unknown while valid");
    end
  end

  always @(posedge pclk) begin
    if (started && rst_apb_n) begin
      if ($isunknown({apb_pready, test_scan_out}))
        fail("apb_pready or test_scan_out is unknown");
      if (apb_psel && apb_penable && apb_pready && $isunknown({apb_prdata, apb_pslverr}))
        fail("APB read data or PSLVERR is unknown at PREADY");
    end
  end

  // stop a run that hangs or runs too long
  real watchdog_us;
  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 3000.0;
    #(watchdog_us * 1us);
    fail($sformatf("watchdog: the run did not finish in %0.0f us", watchdog_us));
    $finish;
  end

  initial begin
    forever begin
      #(100us);
      if (started && progress == progress_seen)
        fail("watchdog: no beat accepted or written and no APB transfer in 100 us");
      progress_seen = progress;
    end
  end

  // A check that must not stop the rest of the run is reported when the run ends.
  string deferred[$];

  function automatic void defer(string reason);
    $display("%s (reported at the end of the run)", reason);
    deferred.push_back(reason);
  endfunction

  // register access

  task automatic apb_try(input bit write, input bit [15:0] address, input bit [31:0] data,
                         output bit [31:0] read_data, output bit error, output bit done);
    apb.access(write, address, data, read_data, error, done);
    progress++;
  endtask

  task automatic apb_write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    bit done;
    apb_try(1, address, data, read_data, error, done);
    if (!done || error)
      fail($sformatf("APB write of %h to %h failed (PSLVERR %0d, done %0d)", data, address, error, done));
  endtask

  task automatic apb_read(input bit [15:0] address, output bit [31:0] data);
    bit error;
    bit done;
    apb_try(0, address, 0, data, error, done);
    if (!done || error)
      fail($sformatf("APB read of %h failed (PSLVERR %0d, done %0d)", address, error, done));
  endtask

  task automatic apb_expect(input bit [15:0] address, input bit [31:0] expected, input string what);
    bit [31:0] data;
    apb_read(address, data);
    if (data != expected)
      fail($sformatf("%s reads %h, expected %h", what, data, expected));
  endtask

  task automatic indirect_write(input bit [1:0] table_number, input bit [7:0] index, input bit [127:0] data);
    for (int n = 0; n < 4; n++)
      apb_write(REG_IND_DATA + 16'(4 * n), data[32*n +: 32]);
    apb_write(REG_IND_CTRL, {15'h0, 1'b1, 6'h0, table_number, index});
  endtask

  task automatic indirect_read(input bit [1:0] table_number, input bit [7:0] index, output bit [127:0] data);
    bit [31:0] word;
    apb_write(REG_IND_CTRL, {15'h0, 1'b0, 6'h0, table_number, index});
    for (int n = 0; n < 4; n++) begin
      apb_read(REG_IND_DATA + 16'(4 * n), word);
      data[32*n +: 32] = word;
    end
  endtask

  // block set-up

  wpe_flow   flows[int];
  int        preloaded_ways[int];
  bit [39:0] next_frame;
  bit        events_may_be_lost;

  // Poll STATUS until the sweep ends. PSLVERR is expected while the core reset still reaches the APB side.
  task automatic wait_init();
    bit [31:0] status;
    bit error;
    bit done;
    int polls;
    polls = 0;
    do begin
      apb_try(0, REG_STATUS, 0, status, error, done);
      polls++;
      if (polls > 200)
        fail("STATUS.INIT_BUSY stays set after a core reset");
    end while (!done || error || status[0]);
  endtask

  task automatic configure(int mtu, int idle_timeout);
    apb_write(REG_CONTROL, 1);
    apb_write(REG_MTU, mtu);
    board.model.set_mtu(mtu);
    apb_write(REG_IDLE_TIMEOUT, idle_timeout);
  endtask

  task automatic set_context(bit [7:0] qp, context_t value);
    indirect_write(TABLE_CONTEXT, qp, board.model.context_word(value));
    board.model.contexts[qp] = value;
    board.model.windows[qp].active = 0;
    board.model.context_unsure[qp] = 0;
  endtask

  task automatic enable_qp(bit [7:0] qp, bit [23:0] psn);
    context_t value;
    value = '{default: 0};
    value.expected_psn = psn;
    value.enabled = 1;
    set_context(qp, value);
  endtask

  task automatic set_key(bit [7:0] index, key_entry_t key);
    indirect_write(TABLE_KEY, index, board.model.key_word(key));
    board.model.keys[index] = key;
  endtask

  // Frames step by an odd amount, so neighbouring pages never sit in neighbouring frames.
  function automatic bit [39:0] new_frame();
    next_frame = next_frame + 40'h3B;
    return next_frame;
  endfunction

  task automatic preload(bit [7:0] key_index, bit [56:0] va, bit [39:0] frame);
    bit [127:0] entry;
    int set;
    set = int'(va[19:12]);
    if (!preloaded_ways.exists(set))
      preloaded_ways[set] = 0;
    if (preloaded_ways[set] >= 2)
      fail($sformatf("bench: translation set %0d already holds two preloaded pages", set));
    entry = 0;
    entry[39:0] = frame;
    entry[76:40] = va[56:20];
    entry[84:77] = key_index;
    entry[85] = 1;
    indirect_write(preloaded_ways[set] == 0 ? TABLE_WAY0 : TABLE_WAY1, 8'(set), entry);
    preloaded_ways[set]++;
  endtask

  task automatic map_page(bit [7:0] key_index, bit [56:0] va, bit load);
    bit [39:0] frame;
    frame = new_frame();
    board.model.map_page(key_index, va, frame);
    if (load)
      preload(key_index, va, frame);
  endtask

  // A QP with its own key over a ring of pages, mapped and optionally preloaded. Each ring
  // is moved to translation sets of its own, so that no set is asked to hold three pages.
  int next_set;

  task automatic add_flow(bit [7:0] qp, bit [56:0] base, int pages, bit load, bit map = 1, bit place = 1);
    wpe_flow flow;
    key_entry_t key;
    if (place) begin
      base[19:12] = 8'(next_set);
      next_set = (next_set + pages) % 240;
    end
    flow = new(qp, qp, base, pages * 4096);
    flows[qp] = flow;
    key.tag = flow.key_tag;
    key.valid = 1;
    key.write = 1;
    key.base = base;
    key.length = pages * 4096;
    set_key(qp, key);
    if (map) begin
      for (int n = 0; n < pages; n++)
        map_page(qp, base + 57'(n * 4096), load);
    end
    enable_qp(qp, flow.psn);
  endtask

  // clear the translation sets that the bench preloaded, after a core reset swept them
  function automatic void forget_preloads();
    preloaded_ways.delete();
  endfunction

  // traffic

  task automatic send(wpe_packet packet);
    stream.send(packet);
  endtask

  task automatic send_list(ref wpe_packet list[$]);
    foreach (list[n])
      stream.send(list[n]);
  endtask

  task automatic send_message(bit [7:0] qp, int total, int mtu);
    wpe_packet list[$];
    flows[qp].message(total, mtu, list);
    send_list(list);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_stream_idle(int limit = 50000);
    longint start;
    start = core_cycle;
    while (stream.busy()) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("stream did not drain in %0d cycles (s_axis_tready %0d)", limit, s_axis_tready));
        break;
      end
    end
  endtask

  task automatic wait_ended(wpe_packet packet, int limit = 20000);
    longint start;
    start = core_cycle;
    while (!packet.ended) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("%s not accepted in %0d cycles (s_axis_tready %0d)", packet.describe(), limit, s_axis_tready));
        break;
      end
    end
  endtask

  task automatic wait_written(wpe_packet packet, int limit = 20000);
    longint start;
    start = core_cycle;
    while (!packet.ended || packet.bytes_left > 0) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("%s not written in %0d cycles (%0d bytes left)", packet.describe(), limit, packet.bytes_left));
        break;
      end
    end
  endtask

  // Background traffic keeps a few packets queued on the given QPs while it is on.
  bit background_on;
  int background_mtu = 1024;
  int background_qps[$];

  task automatic background();
    wpe_packet list[$];
    int qp;
    while (background_on) begin
      if (stream.queue.size() < 4 && background_qps.size() > 0) begin
        qp = background_qps[$urandom_range(0, background_qps.size() - 1)];
        list.delete();
        flows[qp].message($urandom_range(1, 3 * background_mtu), background_mtu, list);
        send_list(list);
      end
      @(posedge core_clk);
    end
  endtask

  task automatic start_background(int qps[$], int mtu);
    background_qps = qps;
    background_mtu = mtu;
    background_on = 1;
    fork
      background();
    join_none
  endtask

  task automatic stop_background();
    background_on = 0;
    @(posedge core_clk);
  endtask

  // wait until every committed byte is written and every port is quiet
  task automatic drain(string label, int limit = 80000);
    longint start;
    string first;
    atu_hold = 0;
    event_hold = 0;
    host_hold = 0;
    start = core_cycle;
    forever begin
      wait_cycles(64);
      if (!stream.busy() && board.pending_bytes() == 0 && host_memory.quiet() && atu.count() == 0
          && board.model.settled(core_cycle))
        break;
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: not drained in %0d cycles: %0d committed bytes unwritten (first %s), %0d translations outstanding, stream busy %0d",
                       label, limit, board.missing_bytes(first), first, atu.count(), stream.busy()));
        return;
      end
    end
    wait_cycles(400);
    if (board.missing_bytes(first) > 0)
      fail($sformatf("%s: committed bytes unwritten, first %s", label, first));
    $display("%s: drained at core cycle %0d, outcomes%s", label, core_cycle, board.outcome_summary());
  endtask

  // counters

  task automatic expect_counter(string name, bit [31:0] value, longint low, longint high);
    if (value < low || (high >= 0 && value > high)) begin
      if (high == low)
        fail($sformatf("counter %s is %0d, expected %0d", name, value, low));
      else
        fail($sformatf("counter %s is %0d, expected %0d to %0d", name, value, low, high));
    end
  endtask

  task automatic check_counters(string label);
    bit [31:0] value;
    bit [31:0] counters[CORE_COUNTERS];
    int unsigned lost;
    wpe_reference model;
    model = board.model;
    for (int n = 0; n < CORE_COUNTERS; n++) begin
      apb_read(REG_CORE_COUNTER + 16'(4 * n), value);
      counters[n] = value;
    end
    foreach (counters[n]) begin
      case (n)
        CNT_XLAT_MISS:
          expect_counter("XLAT_MISS", counters[n], board.atu_requests, board.atu_requests);
        CNT_XLAT_FAULT:
          expect_counter("XLAT_FAULT", counters[n], board.atu_faults, board.atu_faults);
        CNT_XLAT_STALE:
          expect_counter("XLAT_STALE", counters[n], board.atu_stale, board.atu_stale);
        CNT_EVENTS_LOST: begin
          lost = board.events_predicted() - board.events_received;
          if (lost > 0 && !events_may_be_lost)
            fail($sformatf("%0d of %0d predicted sequence-error events never arrived", lost, board.events_predicted()));
          expect_counter("EVENTS_LOST", counters[n], lost, lost);
        end
        CNT_HOST_DISCARD:
          expect_counter("HOST_DISCARD", counters[n], 0, board.discard_possible ? -1 : 0);
        default:
          expect_counter(counter_name(n), counters[n], model.count_min[n], model.count_max[n]);
      endcase
    end
    apb_read(REG_HOST_COUNTER + 16'(4 * HCNT_BURSTS), value);
    expect_counter("BURSTS", value, board.host_bursts, board.host_bursts);
    apb_read(REG_HOST_COUNTER + 16'(4 * HCNT_BEATS), value);
    expect_counter("BEATS", value, board.host_beats - board.host_beats_owed, board.host_beats);
    apb_read(REG_HOST_COUNTER + 16'(4 * HCNT_BRESP_ERROR), value);
    expect_counter("BRESP_ERRORS", value, board.host_bresp_errors, board.host_bresp_errors);
    $display("%s: counters RX_PACKETS %0d COMMITTED %0d SEQ_EVENTS %0d EVENTS_LOST %0d ROLLBACKS %0d XLAT_MISS %0d as predicted",
             label, counters[CNT_RX_PACKETS], counters[CNT_COMMITTED], counters[CNT_SEQ_EVENTS],
             counters[CNT_EVENTS_LOST], counters[CNT_ROLLBACKS], counters[CNT_XLAT_MISS]);
  endtask

  // compare a context read back through the indirect port with the model
  task automatic check_context(bit [7:0] qp, string label);
    bit [127:0] word;
    bit [127:0] expected;
    bit [127:0] mask;
    indirect_read(TABLE_CONTEXT, qp, word);
    expected = board.model.context_word(board.model.contexts[qp]);
    mask = board.model.context_mask(qp);
    if ((word & mask) != (expected & mask))
      fail($sformatf("%s: context of QP %0d reads %h, expected %h", label, qp, word, expected));
  endtask

  // resets

  // Assert a reset between clock edges, since the ports are asynchronous.
  task automatic reset_core(int cycles);
    @(posedge core_clk);
    #(0.3ns);
    rst_core_n = 0;
    board.core_reset();
    atu.core_reset();
    forget_preloads();
    repeat (cycles) @(posedge core_clk);
    #(0.2ns);
    rst_core_n = 1;
  endtask

  task automatic reset_host(int cycles);
    @(posedge host_clk);
    #(0.25ns);
    rst_host_n = 0;
    repeat (cycles) @(posedge host_clk);
    #(0.3ns);
    rst_host_n = 1;
  endtask

  task automatic reset_apb(int cycles);
    @(posedge pclk);
    #(3ns);
    rst_apb_n = 0;
    repeat (cycles) @(posedge pclk);
    #(4ns);
    rst_apb_n = 1;
  endtask

  // all three together, from whatever state the block is in
  task automatic reset_block(int pclk_cycles, real offset_ns);
    #(offset_ns * 1ns);
    rst_core_n = 0;
    rst_host_n = 0;
    rst_apb_n = 0;
    board.core_reset();
    atu.block_reset();
    host_memory.block_reset();
    forget_preloads();
    repeat (pclk_cycles) @(posedge pclk);
    #(offset_ns * 0.5ns);
    rst_core_n = 1;
    rst_host_n = 1;
    rst_apb_n = 1;
  endtask

  // check the reset values of the registers
  task automatic check_reset_values(string label);
    bit [31:0] value;
    apb_expect(REG_ID, BLOCK_ID, "ID");
    apb_expect(REG_CONTROL, 0, "CONTROL after reset");
    apb_expect(REG_MTU, 1024, "MTU after reset");
    apb_expect(REG_IDLE_TIMEOUT, 64, "IDLE_TIMEOUT after reset");
    apb_expect(REG_LATENCY_MAX, 0, "LATENCY_MAX after reset");
    apb_read(REG_STATUS, value);
    if (value[0])
      fail("STATUS.INIT_BUSY still set");
    for (int n = 0; n < CORE_COUNTERS; n++)
      apb_expect(REG_CORE_COUNTER + 16'(4 * n), 0, $sformatf("counter %s after reset", counter_name(n)));
    for (int n = 0; n < HOST_COUNTERS; n++)
      apb_expect(REG_HOST_COUNTER + 16'(4 * n), 0, $sformatf("host counter %0d after reset", n));
    apb_expect(REG_IND_CTRL, 0, "IND_CTRL after reset");
    for (int n = 0; n < 4; n++)
      apb_expect(REG_IND_DATA + 16'(4 * n), 0, $sformatf("IND_DATA%0d after reset", n));
    $display("%s: registers hold their reset values", label);
  endtask

  // workload: a beat offered every cycle, every translation preloaded

  task automatic test_workload();
    int qps[$];
    longint beats_before;
    longint window_start;
    longint beats_in_window;
    bit [31:0] latency_register;
    real percent;
    wpe_packet list[$];
    int qp;
    int length;
    int window_cycles;

    window_cycles = 12000;
    configure(2048, 64);
    for (int n = 0; n < 8; n++) begin
      qp = 8 * n + 3;
      add_flow(qp, {17'(n + 1), 28'h0, 12'h0} + 57'(n * 8 * 4096), 8, 1);
      flows[qp].ipv6 = n % 3 == 0;
      flows[qp].skew = 40;
      qps.push_back(qp);
    end
    $display("workload: 8 QPs, 64 pages preloaded, MTU 2048");

    // keep the stream full for the warm-up, the window and a little more
    measure_latency = 1;
    fork
      begin
        while (core_cycle < window_start + window_cycles + 2000 || window_start == 0) begin
          if (stream.queue.size() < 6) begin
            qp = qps[$urandom_range(0, qps.size() - 1)];
            case ($urandom_range(0, 3))
              0: length = $urandom_range(1, 96);
              1: length = $urandom_range(97, 1024);
              2: length = $urandom_range(1025, 2047);
              default: length = 2048 * $urandom_range(1, 3) - $urandom_range(0, 31);
            endcase
            list.delete();
            flows[qp].message(length, 2048, list);
            send_list(list);
          end
          @(posedge core_clk);
        end
      end
      begin
        // the first beat and 500 more cycles, then the read that clears LATENCY_MAX
        while (stream.accepted_beats == 0)
          @(posedge core_clk);
        wait_cycles(500);
        apb_read(REG_LATENCY_MAX, latency_register);
        window_start = core_cycle;
        beats_before = stream.accepted_beats;
        $display("workload: window opens at core cycle %0d", window_start);
        wait_cycles(window_cycles);
        beats_in_window = stream.accepted_beats - beats_before;
        apb_read(REG_LATENCY_MAX, latency_register);
        $display("workload: window closes at core cycle %0d with %0d beats accepted", window_start + window_cycles,
                 beats_in_window);
      end
    join

    drain("workload");
    percent = 100.0 * real'(beats_in_window) / real'(window_cycles);
    $display("FIGURE ingress_beat_pct %0.2f", percent);
    $display("FIGURE commit_latency_max_cycles %0d", latency_register[7:0]);
    if (percent < 99.9)
      fail($sformatf("workload: ingress_beat_pct %0.2f, below its target of 99.9", percent));
    $display("workload: last beat to AWVALID at most %0d core cycles over %0d packets that found the host port idle",
             board.latency_max(), board.latency.size());
    if (board.latency.size() == 0)
      fail("workload: no burst was released by its youngest packet's commit onto an idle host port");

    // The push is bounded by 8 cycles; the crossing and the AW register add about 6 host cycles.
    if (board.latency_max() > 24)
      fail($sformatf("workload: last beat to AWVALID took %0d core cycles, more than 24", board.latency_max()));
    if (board.atu_requests != 0)
      fail($sformatf("workload: %0d translation requests although every page was preloaded", board.atu_requests));
    measure_latency = 0;
    check_counters("workload");
  endtask

  // A failed packet cuts the write at its first byte, and only the rows past the cut are freed.
  // The kept bytes fill window rows 1 to 8, and the host is held so that other packets take
  // the free rows before those bytes are read.
  task automatic cut_case();
    wpe_packet list[$];

    $display("icrc: cut of a write whose kept bytes the host has not read");
    host_hold = 1;
    list.delete();
    flows[9].cursor = flows[9].base + 57'h20;
    flows[9].message(356, 256, list);
    list[1].bad_icrc = 1;
    list[1].build();
    send_list(list);
    wait_stream_idle();
    wait_cycles(150);
    for (int n = 0; n < 5; n++)
      send_message(5, 500, 1024);
    wait_stream_idle();
    wait_cycles(100);
    host_hold = 0;
    send(resend(list[1]));
    wait_stream_idle();
    drain("icrc cut");
  endtask

  // Fail a Middle packet behind packets that wait for a translation, so that
  // its snapshot comes from a different table entry each time. The message is
  // opened with a DMA length of 6 MB, and the second pass moves every PSN by 8,
  // so each entry restores PSN bit 3 both ways. The short packets of QP 5 right
  // behind the failure are decided before the rollback and must not change the
  // restored message state of QP 9.
  task automatic snapshot_case();
    wpe_packet list[$];
    wpe_packet held[$];
    wpe_packet packet;
    bit [56:0] va;
    int unsigned message;

    $display("icrc: rollback state restored from each packet table entry");
    add_flow(20, 57'h0_0080_0000, 24, 0);
    flows[20].cursor = flows[20].base + 57'h1800;
    va = flows[9].base + 57'h40;
    message = board.make_message();
    packet = flows[9].packet(OP_FIRST, 64, va, 32'h0060_0000, message);
    packet.build();
    send(packet);
    va += 57'h40;

    for (int pass = 0; pass < 2; pass++) begin
      // move the PSN of every entry by 8
      for (int n = 0; n < 13 * pass; n++) begin
        packet = flows[9].packet(OP_MIDDLE, 64, va, 32'h0060_0000, message);
        packet.build();
        send(packet);
        va += 57'h40;
      end
      wait_stream_idle();

      for (int k = 0; k < 11; k++) begin
        // hold k packets of QP 20 on a page that misses
        atu_hold = 1;
        held.delete();
        for (int n = 0; n < k; n++) begin
          held.push_back(flows[20].packet(OP_ONLY, 64, flows[20].base + 57'((11 * pass + k) * 4096 + 64 * n), 64,
                                          board.make_message()));
          held[n].build();
          send(held[n]);
        end

        // fail a Middle between short packets of another QP
        list.delete();
        list.push_back(flows[9].packet(OP_MIDDLE, 64, va, 32'h0060_0000, message));
        va += 57'h40;
        flows[5].message(32, 1024, list);
        list.push_back(flows[9].packet(OP_MIDDLE, 64, va, 32'h0060_0000, message));
        flows[9].psn--;
        for (int n = 0; n < 3; n++)
          flows[5].message(32, 1024, list);
        foreach (list[n])
          list[n].build();
        list[2].bad_icrc = 1;
        list[2].build();
        $display("icrc: %s fails behind %0d waiting packets", list[2].describe(), k);
        send_list(list);
        wait_stream_idle();
        wait_cycles(60);
        check_context(9, "icrc rollback");
        atu_hold = 0;
        if (k > 0)
          wait_written(held[k - 1]);
      end
    end

    // fail the youngest of 16 waiting packets, twice with PSNs 8 apart
    // Packets without payload take no write record, so only the table limits
    // how many of them wait behind the one miss.
    for (int round = 0; round < 2; round++) begin
      atu_hold = 1;
      held.delete();
      for (int n = 0; n < 16; n++) begin
        held.push_back(flows[20].packet(OP_ONLY, n == 0 ? 64 : 0, flows[20].base + 57'((22 + round) * 4096 + 64 * n),
                                        n == 0 ? 64 : 0, board.make_message()));
        held[n].build();
      end
      held[15].bad_icrc = 1;
      held[15].build();
      flows[20].psn--;
      $display("icrc: %s fails behind 15 waiting packets of its QP", held[15].describe());
      send_list(held);
      wait_cycles(400);
      atu_hold = 0;
      wait_stream_idle();
      wait_written(held[0]);
      wait_cycles(100);
      check_context(20, "icrc rollback behind waiting packets");
      for (int n = 0; n < 9; n++)
        send_message(20, 64, 1024);
      wait_stream_idle();
    end

    drain("icrc rollback");
  endtask

  // Records are taken lowest free first, and the next one is chosen a record ahead. From a
  // drained block, writes in all records but one leave the last free one (19, or 18) chosen,
  // so the writes after the drain take it and then records 0, 1, 2 and 3 in turn.
  task automatic order_records(string label, bit [7:0] qp);
    wpe_packet packet;

    host_hold = 1;
    for (int n = 0; n < RECORDS - 1; n++) begin
      packet = flows[qp].packet(OP_ONLY, 32, flows[qp].base + 57'(n * 512 + 64), 32, board.make_message());
      packet.build();
      send(packet);
    end
    wait_stream_idle();
    wait_cycles(100);
    drain({label, ", records ordered"});
  endtask

  // Fail a Middle that joins the write of its First while the First waits for a translation.
  // The cut keeps the First's bytes, which are uncommitted, so the record must wait for that
  // commit. Four single-window packets go first, so the First opens record 3.
  task automatic shared_cut_case();
    wpe_packet packet;
    wpe_packet list[$];

    $display("icrc: cut of a write that a packet waiting for a translation shares");
    add_flow(21, 57'h0_00A0_0000, 1, 0);
    order_records("icrc shared cut", 5);

    // take four records, then fail behind a miss
    host_hold = 1;
    atu_hold = 1;
    for (int n = 0; n < 4; n++) begin
      packet = flows[5].packet(OP_ONLY, 32, flows[5].base + 57'((RECORDS + n) * 512 + 64), 32, board.make_message());
      packet.build();
      send(packet);
    end
    list.delete();
    flows[21].cursor = flows[21].base + 57'h20;
    flows[21].message(256, 64, list);
    list[1].bad_icrc = 1;
    list[1].build();
    send(list[0]);
    send(list[1]);
    wait_stream_idle();
    wait_cycles(100);

    // release the host, then the miss
    host_hold = 0;
    wait_cycles(300);
    atu_hold = 0;
    wait_written(list[0]);
    send(resend(list[1]));
    send(list[2]);
    send(list[3]);
    wait_stream_idle();
    drain("icrc shared cut");
  endtask

  // icrc: failures and the packets right behind them

  task automatic test_icrc();
    wpe_packet list[$];
    wpe_packet failed;
    wpe_packet retry[$];
    int qp;

    configure(2048, 64);
    add_flow(5, 57'h0_0020_0000, 16, 1);
    add_flow(9, 57'h0_0040_0000, 4, 1);
    add_flow(12, 57'h0_0060_0000, 4, 1);
    flows[12].ipv6 = 1;
    qp = 5;

    // fail one packet and follow it at each offset by two more of its QP
    for (int offset = 0; offset < 12; offset++) begin
      list.delete();
      flows[qp].message(offset < 6 ? 300 + 40 * offset : 4 * 1024 + 17 * offset, offset < 6 ? 100 : 1024, list,
                        offset < 6 ? 60 : 0);
      failed = list[1];
      failed.bad_icrc = 1;
      failed.build();
      list[2].idle_before = offset;
      $display("icrc: offset %0d, %s fails, next header %0d cycles behind it", offset, failed.describe(), offset);
      for (int n = 0; n < 4 && n < list.size(); n++)
        send(list[n]);
      if (offset % 3 == 1)
        send_message(9, 200, 1024);
      wait_stream_idle();
      wait_cycles(150);

      // retransmit from the failed PSN
      retry.delete();
      for (int n = 1; n < list.size(); n++)
        retry.push_back(resend(list[n]));
      send_list(retry);
      wait_stream_idle();
      wait_written(retry[retry.size() - 1]);
    end

    // fail the first, the only and the last packet of messages, on IPv6 too
    for (int kind = 0; kind < 6; kind++) begin
      qp = kind % 2 == 0 ? 5 : 12;
      list.delete();
      flows[qp].message(kind < 2 ? 1500 : (kind < 4 ? 150 : 2500), 1024, list);
      failed = kind < 2 ? list[0] : (kind < 4 ? list[0] : list[list.size() - 1]);
      failed.bad_icrc = 1;
      failed.build();
      $display("icrc: %s fails", failed.describe());
      send_list(list);
      wait_stream_idle();
      wait_cycles(150);
      retry.delete();
      for (int n = 0; n < list.size(); n++)
        if (list[n].psn - failed.psn < PSN_HALF)
          retry.push_back(resend(list[n]));
      send_list(retry);
      wait_stream_idle();
    end
    drain("icrc");
    cut_case();
    snapshot_case();
    shared_cut_case();
    check_context(5, "icrc");
    check_context(12, "icrc");
    check_counters("icrc");
  endtask

  // sequence: gaps, duplicates, wrap-around, opcode order, lost events

  task automatic test_sequence();
    wpe_packet list[$];
    wpe_packet packet;
    int qp;
    bit [23:0] expected;
    bit [23:0] backs[$];
    longint duplicates;
    int unsigned events;

    configure(1024, 64);
    add_flow(7, 57'h0_0100_0000, 8, 1);
    qp = 7;

    // run across the PSN wrap
    flows[qp].psn = 24'hFFFFFC;
    enable_qp(qp, 24'hFFFFFC);
    $display("sequence: PSN wrap from fffffc");
    for (int n = 0; n < 3; n++)
      send_message(qp, 1500, 512);
    wait_stream_idle();

    // skip PSNs, then return, twice
    for (int round = 0; round < 2; round++) begin
      expected = flows[qp].psn;
      list.delete();
      flows[qp].message(2000, 400, list);
      $display("sequence: gap at PSN %0h", expected);
      for (int n = 2; n < list.size(); n++)
        send(list[n]);
      wait_stream_idle();
      wait_cycles(50);
      for (int n = 0; n < list.size(); n++)
        send(resend(list[n]));
      wait_stream_idle();
    end

    // A packet that ends a gap and then fails its ICRC leaves the gap unreported, so the next one reports it.
    $display("sequence: ICRC failure of the packet that ends a gap");
    list.delete();
    flows[qp].message(900, 300, list);
    send(list[1]);
    wait_stream_idle();
    wait_cycles(50);
    packet = resend(list[0]);
    packet.bad_icrc = 1;
    packet.build();
    send(packet);
    send(resend(list[1]));
    wait_stream_idle();
    wait_cycles(150);
    foreach (list[n])
      send(resend(list[n]));
    wait_stream_idle();

    // duplicates at the edges of the PSN window
    $display("sequence: duplicates");
    list.delete();
    flows[qp].message(600, 600, list);
    send_list(list);
    wait_stream_idle();
    packet = resend(list[0]);
    send(packet);
    backs = '{24'd2, 24'd1000, 24'h7FFFFF, 24'h800000};
    foreach (backs[n]) begin
      packet = resend(list[0]);
      packet.psn = flows[qp].psn - backs[n];
      packet.build();
      send(packet);
    end

    // the furthest gap, one short of the duplicate half
    packet = resend(list[0]);
    packet.psn = flows[qp].psn + 24'h7FFFFF;
    packet.build();
    send(packet);
    wait_stream_idle();
    send_message(qp, 300, 1024);
    wait_stream_idle();

    // Middle and Last at the expected PSN with no open message
    $display("sequence: Middle and Last without First");
    for (int n = 0; n < 2; n++) begin
      list.delete();
      flows[qp].message(n == 0 ? 1500 : 800, 500, list);
      packet = resend(list[1]);
      packet.psn = list[0].psn;
      packet.build();
      send(packet);
      wait_stream_idle();
      wait_cycles(20);
      send_list(list);
      wait_stream_idle();
    end

    // A Middle and a Last behind the expected PSN with no open message. The PSN is judged
    // before the opcode order, so each is a duplicate and reports no event.
    $display("sequence: stale Middle and Last with no open message");
    list.delete();
    flows[qp].message(1500, 500, list);
    send_list(list);
    wait_stream_idle();
    duplicates = board.model.count_min[CNT_DROP_DUPLICATE];
    events = board.events_predicted();
    send(resend(list[1]));
    send(resend(list[2]));
    wait_stream_idle();
    wait_cycles(50);
    if (board.model.count_min[CNT_DROP_DUPLICATE] - duplicates != 2 || board.events_predicted() != events)
      fail($sformatf("sequence: stale Middle and Last predicted as %0d duplicates and %0d events, expected 2 and 0",
                     board.model.count_min[CNT_DROP_DUPLICATE] - duplicates, board.events_predicted() - events));
    check_counters("sequence stale");

    // a disabled QP drops without an event
    add_flow(20, 57'h0_0140_0000, 2, 1);
    list.delete();
    flows[20].message(200, 1024, list);
    board.model.contexts[20].enabled = 0;
    set_context(20, board.model.contexts[20]);
    send_list(list);
    wait_stream_idle();
    drain("sequence");
    check_context(qp, "sequence");

    // hold the event port: four events queue and the next two are lost
    $display("sequence: event port held, six gaps on six QPs");
    events_may_be_lost = 1;
    for (int n = 0; n < 6; n++)
      add_flow(40 + n, 57'h0_0200_0000 + 57'(n * 65536), 2, 1);
    event_hold = 1;
    for (int n = 0; n < 6; n++) begin
      list.delete();
      flows[40 + n].message(300, 100, list);
      send(list[1]);
      wait_stream_idle();
      wait_cycles(30);
    end
    wait_cycles(100);
    event_hold = 0;
    wait_cycles(100);
    if (board.events_predicted() - board.events_received != 2)
      fail($sformatf("sequence: %0d events lost with the port held, expected 2",
                     board.events_predicted() - board.events_received));
    for (int n = 0; n < 6; n++)
      flows[40 + n].psn = board.model.contexts[40 + n].expected_psn;

    // random back-pressure on the event port
    event_ready_pct = 20;
    for (int n = 0; n < 30; n++) begin
      qp = 40 + n % 6;
      list.delete();
      flows[qp].message(200, 100, list);
      send(list[1]);
      send(resend(list[0]));
      send(resend(list[1]));
    end
    wait_stream_idle();
    event_ready_pct = 100;
    drain("sequence");

    // a First that abandons an open message, whose open write must still go out first
    qp = 7;
    $display("sequence: abandoned message");
    list.delete();
    flows[qp].message(1500, 500, list);
    send(list[0]);
    send(list[1]);
    flows[qp].psn = list[2].psn;
    send_message(qp, 700, 500);
    wait_stream_idle();

    drain("sequence abandoned");
    check_counters("sequence");
  endtask

  // keys: bounds, rights, tag and length

  task automatic key_case(string what, wpe_packet bad, wpe_packet good);
    $display("keys: %s", what);
    send(bad);
    send(good);
    wait_stream_idle();
  endtask

  // Packets without payload are checked at the end of the key, where the third page has no translation.
  task automatic zero_length_case();
    wpe_packet packet;
    wpe_packet list[$];
    key_entry_t key;
    bit [56:0] base;
    bit [56:0] key_end;
    int unsigned message;
    int requests_before;
    int bursts_before;

    $display("keys: packets without payload");
    add_flow(33, 57'h0_0380_0000, 2, 1);
    base = flows[33].base;
    key = board.model.keys[33];
    key.length = 3 * 4096;
    set_key(33, key);
    key_end = base + 57'(3 * 4096);
    requests_before = board.atu_requests;
    bursts_before = host_memory.burst_count;

    // Only at the end of the key, then one byte past it, then at the end again
    packet = flows[33].packet(OP_ONLY, 0, key_end, 0, board.make_message());
    packet.build();
    send(packet);
    packet = flows[33].packet(OP_ONLY, 0, key_end + 57'd1, 0, board.make_message());
    packet.build();
    send(packet);
    flows[33].psn--;
    packet = flows[33].packet(OP_ONLY_IMMEDIATE, 0, key_end, 0, board.make_message());
    packet.build();
    send(packet);
    wait_stream_idle();
    wait_cycles(200);
    if (host_memory.burst_count != bursts_before)
      fail("keys: a packet without payload wrote to host memory");

    // messages that end with a Last of no payload, after a First and after a Middle
    for (int n = 0; n < 2; n++) begin
      message = board.make_message();
      list.delete();
      list.push_back(flows[33].packet(OP_FIRST, 300, base + 57'(n * 2048 + 7), 300 + 100 * n, message));
      if (n == 1)
        list.push_back(flows[33].packet(OP_MIDDLE, 100, base + 57'(n * 2048 + 307), 400, message));
      list.push_back(flows[33].packet(n == 0 ? OP_LAST : OP_LAST_IMMEDIATE, 0, base + 57'(n * 2048 + 307 + 100 * n),
                                      300 + 100 * n, message));
      foreach (list[k]) begin
        list[k].build();
        send(list[k]);
      end
    end
    wait_stream_idle();
    drain("keys without payload");
    if (board.atu_requests != requests_before)
      fail($sformatf("keys: %0d translation requests for packets without payload", board.atu_requests - requests_before));
    check_context(33, "keys without payload");
  endtask

  // The bounds check adds base, length, inverted VA and negated payload as a sum and a carry
  // word, in groups of 8 bits. The first key passes only through a carry generated at bit 25
  // and passed on by bits 26 to 31. The second packet ends 4,863 bytes past its key, and its
  // carry dies in bits 8 to 15 although bits 0 to 7 give one.
  task automatic bounds_carry_case();
    wpe_packet packet;
    wpe_packet bad;
    key_entry_t key;
    bit [56:0] va;

    $display("keys: bound sums whose carries stop inside a group");
    add_flow(34, 57'h5BD, 1, 0, 0, 0);
    key = board.model.keys[34];
    key.length = 32'h01FF_FEDE;
    set_key(34, key);
    va = 57'h33_5E6A;
    map_page(34, va, 0);
    map_page(34, va + 57'h1000, 0);
    packet = flows[34].packet(OP_ONLY, 32'h70D, va, 32'h70D, board.make_message());
    packet.build();
    send(packet);
    wait_stream_idle();

    add_flow(35, 57'h13F5, 1, 0, 0, 0);
    key = board.model.keys[35];
    key.length = 32'hBB1E_386C;
    set_key(35, key);
    va = 57'hBB1E_59EA;
    map_page(35, va, 0);
    map_page(35, 57'h2000, 0);
    bad = flows[35].packet(OP_ONLY, 32'h576, va, 32'h576, board.make_message());
    bad.build();
    flows[35].psn--;
    packet = flows[35].packet(OP_ONLY, 32'h576, 57'h2000, 32'h576, board.make_message());
    packet.build();
    key_case("end 4863 bytes past the key", bad, packet);
  endtask

  task automatic test_keys();
    wpe_packet list[$];
    wpe_packet bad;
    key_entry_t key;
    int qp;
    bit [56:0] top_base;

    configure(2048, 64);
    add_flow(30, 57'h0_0300_0000, 4, 1);
    add_flow(31, 57'h0_0340_0000, 4, 1);
    qp = 30;

    // each violation is dropped, then the same PSN passes
    list.delete();
    flows[qp].message(500, 1024, list);
    bad = resend(list[0]);
    bad.rkey[31:8] = bad.rkey[31:8] ^ 24'h000100;
    bad.build();
    key_case("tag mismatch", bad, list[0]);

    list.delete();
    flows[qp].message(500, 1024, list);
    bad = resend(list[0]);
    bad.va = flows[qp].base - 57'd1;
    bad.build();
    key_case("VA below the base", bad, list[0]);

    list.delete();
    flows[qp].cursor = flows[qp].base + 57'(4 * 4096 - 500);
    flows[qp].message(500, 1024, list);
    bad = resend(list[0]);
    bad.va = bad.va + 64'd1;
    bad.build();
    key_case("one byte past the end, then exactly at the end", bad, list[0]);

    list.delete();
    flows[qp].message(500, 1024, list);
    bad = resend(list[0]);
    bad.va[60] = 1;
    bad.build();
    key_case("RETH VA above 57 bits", bad, list[0]);

    list.delete();
    flows[qp].message(500, 1024, list);
    bad = resend(list[0]);
    bad.dma_length[31] = 1;
    bad.build();
    key_case("DMA length bit 31", bad, list[0]);

    list.delete();
    flows[qp].message(500, 1024, list);
    bad = resend(list[0]);
    bad.dma_length = 499;
    bad.build();
    key_case("payload longer than the DMA length", bad, list[0]);

    // a Middle that runs past the remaining length of its message
    list.delete();
    flows[qp].message(1500, 600, list);
    send(list[0]);
    bad = resend(list[1]);
    bad.fill(901);
    bad.build();
    key_case("Middle past the remaining length", bad, list[1]);
    send(list[2]);
    wait_stream_idle();

    // no remote write, then an invalid key
    key = board.model.keys[31];
    key.write = 0;
    set_key(31, key);
    list.delete();
    flows[31].message(400, 1024, list);
    send(list[0]);
    wait_stream_idle();
    key.write = 1;
    key.valid = 0;
    set_key(31, key);
    send(resend(list[0]));
    wait_stream_idle();
    key.valid = 1;
    set_key(31, key);
    $display("keys: no remote write, then not valid, then valid");
    send(resend(list[0]));
    wait_stream_idle();

    // bounds near the top of the 57-bit space, in 64-bit arithmetic
    top_base = 57'h1FF_FFFF_FFFF_E000;
    add_flow(32, top_base, 2, 1, 1, 0);
    key = board.model.keys[32];
    key.length = 32'hFFFF_FFFF;
    set_key(32, key);
    flows[32].cursor = top_base + 57'h1000;
    list.delete();
    flows[32].message(4000, 2048, list);
    key_case("key whose end passes 2^57", list[0], list[1]);

    zero_length_case();
    bounds_carry_case();
    drain("keys");
    check_context(30, "keys");
    check_counters("keys");
  endtask

  // xlat: misses, page crossing, the miss table, faults, slow ATU

  function automatic string hit_or_miss(bit hit);
    if (hit)
      return "hit";
    return "miss";
  endfunction

  // Twelve packets wait behind a held miss, so the next packet takes a high packet table
  // entry. Its second page misses and is filled while the first page is long resolved.
  task automatic late_page_case();
    wpe_packet packet;
    bit [56:0] base;

    $display("xlat: second page filled late, behind twelve waiting packets");
    add_flow(96, 57'h0_4800_0000, 16, 0);
    base = flows[96].base;
    for (int k = 1; k < 16; k++)
      preload(96, base + 57'(k * 4096), board.model.frames[board.model.page_key(96, base + 57'(k * 4096))]);
    add_flow(97, 57'h0_4900_0000, 2, 0, 0);
    map_page(97, flows[97].base, 1);
    board.model.map_page(97, flows[97].base + 57'h1000, 40'h00_0500_0000);
    atu_hold = 1;
    for (int k = 0; k < 12; k++) begin
      packet = flows[96].packet(OP_ONLY, 100, base + 57'(k * 4096 + 64), 100, board.make_message());
      packet.build();
      send(packet);
    end
    wait_stream_idle();
    wait_cycles(100);
    flows[97].cursor = flows[97].base + 57'h0F00;
    send_message(97, 512, 1024);
    wait_stream_idle();
    wait_cycles(300);
    if (atu.count() != 2)
      fail($sformatf("xlat: %0d translation requests outstanding behind the held miss, expected 2", atu.count()));
    atu_hold = 0;
    drain("xlat late second page");
  endtask

  // With the host held, RECORDS - 14 written records wait for it, and nine packets of one QP
  // wait behind a miss, each in a record and a packet table entry of its own. A maximum packet
  // of another QP then takes the five records left. Five packets without payload fill all but two
  // table entries behind the miss, and one without payload of the other QP commits while the
  // nine records stay closed.
  task automatic waiting_records_case();
    wpe_packet packet;
    wpe_packet list[$];
    bit [56:0] base;
    bit [56:0] other;

    $display("xlat: a maximum packet and a packet without payload commit beside nine packets waiting behind a miss");
    add_flow(84, 57'h0_2400_0000, 3, 0);
    base = flows[84].base;
    for (int k = 1; k < 3; k++)
      preload(84, base + 57'(k * 4096), board.model.frames[board.model.page_key(84, base + 57'(k * 4096))]);
    add_flow(85, 57'h0_2500_0000, 2, 1);
    other = flows[85].base;

    // start from a drained block
    send_message(85, 64, 1024);
    wait_stream_idle();
    drain("xlat records warm-up");

    // records for the held host, then nine packets behind the miss
    host_hold = 1;
    atu_hold = 1;
    for (int n = 0; n < RECORDS - 14; n++) begin
      packet = flows[85].packet(OP_ONLY, 64, other + 57'(n * 512 + 64), 64, board.make_message());
      packet.build();
      send(packet);
    end
    wait_stream_idle();
    wait_cycles(100);
    for (int n = 0; n < 9; n++) begin
      packet = flows[84].packet(OP_ONLY, 64, base + 57'((n == 0 ? 0 : 4096) + n * 512 + 64), 64, board.make_message());
      packet.build();
      send(packet);
    end
    wait_stream_idle();
    wait_cycles(100);

    // the maximum packet, in five windows
    flows[85].cursor = other + 57'h1040;
    list.delete();
    flows[85].message(2048, 2048, list);
    send_list(list);
    wait_stream_idle();
    wait_cycles(100);

    // five packets without payload behind the miss, then one of the other QP
    for (int n = 0; n < 5; n++) begin
      packet = flows[84].packet(OP_ONLY, 0, base + 57'h2F00, 0, board.make_message());
      packet.build();
      send(packet);
    end
    wait_stream_idle();
    wait_cycles(100);
    packet = flows[85].packet(OP_ONLY, 0, other + 57'h0F00, 0, board.make_message());
    packet.build();
    send(packet);
    wait_stream_idle();
    wait_cycles(100);
    if (atu.count() != 1)
      fail($sformatf("xlat: %0d translation requests outstanding behind the waiting records, expected 1", atu.count()));
    host_hold = 0;
    atu_hold = 0;
    drain("xlat waiting records");
  endtask

  // Five packets that cross pages wait behind a miss and commit one a cycle once it is filled.
  // Meanwhile packets without payload of another QP, blocked behind a slow miss of their own,
  // pass their ICRC every other cycle, so the ICRC result of a cycle never belongs to the
  // packet that commits in it. Each round starts the chain a cycle later.
  task automatic crossing_chain_case();
    wpe_packet packet;
    bit [56:0] base;
    bit [56:0] other;

    add_flow(86, 57'h0_2600_0000, 9, 0);
    base = flows[86].base;
    for (int k = 3; k < 9; k++)
      preload(86, base + 57'(k * 4096), board.model.frames[board.model.page_key(86, base + 57'(k * 4096))]);
    add_flow(87, 57'h0_2700_0000, 3, 0);
    other = flows[87].base;
    for (int round = 0; round < 3; round++) begin
      $display("xlat: five packets across pages commit behind a filled miss, round %0d", round);
      atu_hold = 1;
      atu_delay_min = 24;
      atu_delay_max = 24;
      for (int k = 0; k < 6; k++) begin
        if (k == 0)
          packet = flows[86].packet(OP_ONLY, 64, base + 57'(round * 4096 + 64), 64, board.make_message());
        else
          packet = flows[86].packet(OP_ONLY, 64, base + 57'((3 + k) * 4096 - 32 - 128 * round), 64, board.make_message());
        packet.build();
        send(packet);
      end
      wait_stream_idle();
      wait_cycles(60);

      // the other QP's miss is answered long after the chain
      atu_delay_min = 5000;
      atu_delay_max = 5000;
      packet = flows[87].packet(OP_ONLY, 64, other + 57'(round * 4096 + 64), 64, board.make_message());
      packet.build();
      send(packet);
      wait_stream_idle();
      wait_cycles(60);
      atu_delay_min = 24;
      atu_delay_max = 80;
      for (int n = 0; n < 16; n++) begin
        packet = flows[87].packet(OP_ONLY, 0, other + 57'h200, 0, board.make_message());
        packet.build();
        send(packet);
      end
      wait_cycles(4 + round);
      atu_hold = 0;
      wait_stream_idle();
      drain("xlat crossing chain");
    end
  endtask

  // A context write supersedes the rollback of an older packet that waits on a faulting page,
  // so the fault drops that packet alone. The packet sent after the write runs out of rows in
  // its first window, and the discard must leave that open write alone, since the packet is
  // still in the aligner and will commit. Packets behind a held miss take the chosen record,
  // records 0 to 2 and 4 to 6, and 112 rows. A write held at the host takes record 3 and then
  // frees it, the faulting packet takes record 7 with 15 rows, and the stalled write opens
  // record 3 again.
  task automatic superseded_fault_case();
    wpe_packet packet;
    wpe_packet parked;
    wpe_packet failed;
    wpe_packet stalled;
    bit [56:0] base;

    $display("xlat: a fault behind a context write, with the next packet out of rows");
    add_flow(88, 57'h0_2800_0000, 2, 0, 0);
    base = flows[88].base;
    board.model.fault_page(88, base);
    map_page(88, base + 57'h1000, 1);
    add_flow(89, 57'h0_2900_0000, 1, 0);
    add_flow(98, 57'h0_2A00_0000, 4, 1);
    order_records("xlat superseded fault", 98);

    // park 112 rows behind a miss
    atu_hold = 1;
    host_hold = 1;
    parked = flows[89].packet(OP_ONLY, 2048, flows[89].base, 2048, board.make_message());
    parked.build();
    send(parked);
    packet = flows[98].packet(OP_ONLY, 32, flows[98].base + 57'(RECORDS * 512 + 64), 32, board.make_message());
    packet.build();
    send(packet);
    parked = flows[89].packet(OP_ONLY, 1536, flows[89].base + 57'h800, 1536, board.make_message());
    parked.build();
    send(parked);
    wait_stream_idle();
    wait_cycles(100);
    host_hold = 0;
    wait_written(packet);
    wait_cycles(100);

    // send the faulting packet
    failed = flows[88].packet(OP_ONLY, 480, base, 480, board.make_message());
    failed.build();
    send(failed);
    wait_stream_idle();
    wait_cycles(100);

    // The model counts the rollback as the packet starts, and the context write leaves it uncounted.
    enable_qp(88, flows[88].psn);
    board.model.count(CNT_ROLLBACKS, -1, -1);

    // stall the next packet, then answer
    stalled = flows[88].packet(OP_ONLY, 256, base + 57'h1000, 256, board.make_message());
    stalled.build();
    send(stalled);
    wait_cycles(200);
    atu_hold = 0;
    wait_written(stalled, 3000);
    drain("xlat superseded fault");
    check_context(88, "xlat superseded fault");
  endtask

  task automatic test_xlat();
    wpe_packet list[$];
    wpe_packet packet;
    wpe_packet failed;
    int qp;
    bit [56:0] va;
    bit [39:0] frame;
    int requests_before;
    int outstanding;

    configure(2048, 64);
    atu_delay_min = 30;
    atu_delay_max = 200;

    // cross a page with each mix of hit and miss
    add_flow(50, 57'h0_0500_0000, 8, 0, 0);
    for (int mix = 0; mix < 4; mix++) begin
      va = flows[50].base + 57'(mix * 2 * 4096);
      map_page(50, va, mix[1]);
      map_page(50, va + 57'h1000, mix[0]);
      flows[50].cursor = va + 57'h0C00;
      $display("xlat: page crossing, first page %s, second page %s", hit_or_miss(mix[1]), hit_or_miss(mix[0]));
      send_message(50, 2048, 2048);
      wait_stream_idle();
    end
    drain("xlat crossing");

    // two QPs with one key miss on one page: one request
    $display("xlat: two QPs merge on one missing page");
    atu_hold = 1;
    add_flow(60, 57'h0_1000_0000, 1, 0);
    flows[77] = new(77, 60, flows[60].base, 4096);
    flows[77].key_tag = flows[60].key_tag;
    flows[77].cursor = flows[60].base + 57'h800;
    enable_qp(77, flows[77].psn);
    requests_before = board.atu_requests;
    send_message(60, 256, 1024);
    send_message(77, 256, 1024);
    wait_stream_idle();
    wait_cycles(300);
    atu_hold = 0;
    drain("xlat merge");
    if (board.atu_requests != requests_before + 1)
      fail($sformatf("xlat: %0d requests for one page shared by two QPs", board.atu_requests - requests_before));

    // Eight packets that each miss on two pages fill the miss table and a ninth waits. Each is
    // spaced in time only, since the admission hold may keep a packet out while the ATU is held.
    $display("xlat: 16 misses outstanding");
    atu_hold = 1;
    for (int n = 0; n < 9; n++) begin
      add_flow(61 + n, 57'h0_1100_0000 + 57'(n * 1048576), 2, 0);
      flows[61 + n].cursor = flows[61 + n].base + 57'h0F00;
      send_message(61 + n, 512, 1024);
      wait_cycles(200);
    end
    wait_cycles(1000);
    outstanding = atu.count();
    if (outstanding != 16)
      defer($sformatf("xlat: %0d translation requests outstanding after eight packets missing on two pages each, expected 16",
                      outstanding));
    requests_before = board.atu_requests;
    atu_hold = 0;
    drain("xlat miss table");
    if (board.atu_requests != requests_before + 18 - outstanding)
      fail($sformatf("xlat: %0d requests after the table freed, expected %0d", board.atu_requests - requests_before,
                     18 - outstanding));

    // fault on a page, with younger packets of the QP waiting behind it
    add_flow(80, 57'h0_2000_0000, 4, 0, 0);
    for (int n = 0; n < 2; n++) begin
      va = flows[80].base + 57'(n * 2 * 4096);
      board.model.fault_page(80, va + 57'(n * 4096));
      map_page(80, va + 57'(4096 - n * 4096), 0);
      flows[80].cursor = n == 0 ? va + 57'h0F00 : va + 57'h0F00;
      list.delete();
      flows[80].message(1800, 512, list);
      failed = list[0];
      $display("xlat: fault on page %0d of %s", n + 1, failed.describe());
      send_list(list);
      wait_stream_idle();
      drain("xlat fault");
      board.model.map_page(80, va + 57'(n * 4096), new_frame());
      foreach (list[k])
        send(resend(list[k]));
      wait_stream_idle();
    end
    drain("xlat fault retry");

    // slow ATU with maximum packets: one QP parks its rows, another waits for rows
    $display("xlat: slow ATU with maximum packets");
    add_flow(90, 57'h0_3000_0000, 2, 0);
    add_flow(91, 57'h0_3100_0000, 4, 1);
    atu_delay_min = 3000;
    atu_delay_max = 3000;
    flows[90].cursor = flows[90].base + 57'h10;
    flows[91].cursor = flows[91].base + 57'h10;
    send_message(90, 2048, 2048);
    send_message(91, 2048, 2048);
    send_message(91, 2048, 2048);
    wait_stream_idle();
    atu_delay_min = 30;
    atu_delay_max = 200;
    drain("xlat slow ATU");

    // invalidate a set while its fill is pending; the next packet must miss again
    $display("xlat: invalidation against a pending fill");
    add_flow(95, 57'h0_4000_0000, 1, 0);
    atu_hold = 1;
    list.delete();
    flows[95].message(100, 1024, list);
    send_list(list);
    wait_cycles(300);
    if (atu.count() != 1)
      fail("xlat: the invalidation case has no pending fill");
    va = flows[95].base;
    indirect_write(TABLE_WAY0, 8'(va[19:12]), 0);
    indirect_write(TABLE_WAY1, 8'(va[19:12]), 0);
    frame = new_frame();
    board.model.map_page(95, va, frame);
    atu_hold = 0;
    wait_written(list[0]);
    requests_before = board.atu_requests;
    send_message(95, 100, 1024);
    wait_stream_idle();
    drain("xlat invalidation");
    if (board.atu_requests != requests_before + 1)
      fail("xlat: the packet after an invalidated fill did not miss");
    late_page_case();
    waiting_records_case();
    crossing_chain_case();
    superseded_fault_case();
    check_counters("xlat");
  endtask

  // malformed: bad headers, oversize, truncated and overlong packets

  task automatic test_malformed();
    wpe_packet list[$];
    wpe_packet bad;
    bit [31:0] value;
    int qp;
    malform_e kinds[$];
    int extras[$];

    configure(2048, 64);
    add_flow(100, 57'h0_5000_0000, 8, 1);
    add_flow(101, 57'h0_5100_0000, 8, 1);
    flows[101].ipv6 = 1;

    // each bad header is dropped and its PSN is used again
    kinds = '{MALFORM_VERSION, MALFORM_IHL, MALFORM_PROTOCOL, MALFORM_FRAGMENT, MALFORM_PORT, MALFORM_OPCODE,
              MALFORM_NEXT_HEADER, MALFORM_LENGTH, MALFORM_SHORT_STREAM};
    foreach (kinds[n]) begin
      for (int version = 0; version < 2; version++) begin
        qp = 100 + version;
        if (!malform_applies(kinds[n], version == 1))
          continue;
        list.delete();
        flows[qp].message(700, 1024, list);
        bad = resend(list[0]);
        bad.malform = kinds[n];
        bad.build();
        $display("malformed: %s, IPv%0d", kinds[n].name(), version == 1 ? 6 : 4);
        send(bad);
        send(list[0]);
      end
    end
    wait_stream_idle();

    // MTU writes above 2048 store 2048
    apb_write(REG_MTU, 4000);
    apb_expect(REG_MTU, 2048, "MTU after writing 4000");
    board.model.set_mtu(2048);

    // oversize packets, the largest at VA 16 mod 32
    $display("malformed: oversize packets");
    list.delete();
    flows[100].cursor = flows[100].base + 57'h10;
    flows[100].message(4096, 4096, list);
    send(list[0]);
    list.delete();
    flows[100].psn--;
    flows[100].message(2049, 4096, list);
    send(list[0]);
    flows[100].psn--;
    send_message(100, 2048, 2048);
    wait_stream_idle();
    configure(512, 64);
    list.delete();
    flows[101].message(513, 1024, list);
    send(list[0]);
    flows[101].psn--;
    send_message(101, 512, 512);
    wait_stream_idle();
    configure(2048, 64);

    // tlast before and far past the IP length
    extras = '{-4, -33, 1, 200, 31};
    foreach (extras[n]) begin
      int extra;
      extra = extras[n];
      qp = n % 2 == 0 ? 100 : 101;
      list.delete();
      flows[qp].message(600, 1024, list);
      bad = resend(list[0]);
      bad.stream_extra = extra;
      bad.build();
      $display("malformed: tlast %0d bytes off the IP length", extra);
      send(bad);
      wait_stream_idle();
      wait_cycles(100);
      send(list[0]);
    end
    wait_stream_idle();
    drain("malformed");
    check_counters("malformed");
  endtask

  // coalesce: interleaved messages, maximum packets, idle close, many small packets behind a miss

  task automatic test_coalesce();
    wpe_packet interleaved[int];
    wpe_packet list[$];
    int bursts_before;
    int windows;
    int qp;

    configure(1024, 4000);
    check_splits = 1;

    // one message per slot, sent round robin, each window must go out as one write
    $display("coalesce: %0d interleaved messages at offset 0x100", COALESCE_SLOTS);
    // Keep the packets in one table in sending order. Verilator 5.046 passed an element of an
    // array of queues to a ref argument as one shared queue, and with six slots every list held
    // the first QP's packets.
    for (int n = 0; n < COALESCE_SLOTS; n++) begin
      add_flow(110 + n, 57'h0_6000_0000 + 57'(n * 65536), 4, 1);
      flows[110 + n].cursor = flows[110 + n].base + 57'h100;
      flows[110 + n].skew = 0;
      list.delete();
      flows[110 + n].message(8 * 1024, 1024, list);
      foreach (list[k])
        interleaved[k * COALESCE_SLOTS + n] = list[k];
    end
    bursts_before = host_memory.burst_count;
    for (int index = 0; index < 8 * COALESCE_SLOTS; index++)
      send(interleaved[index]);
    wait_stream_idle();
    drain("coalesce interleaved");
    windows = COALESCE_SLOTS * (8 * 1024 / 512 + 1);
    if (host_memory.burst_count - bursts_before != windows)
      fail($sformatf("coalesce: %0d bursts for %0d windows", host_memory.burst_count - bursts_before, windows));
    drop_case();

    // back-to-back maximum packets of one message
    $display("coalesce: back-to-back maximum packets at offset 0x10");
    configure(2048, 4000);
    add_flow(120, 57'h0_7000_0000, 8, 1);
    flows[120].cursor = flows[120].base + 57'h10;
    flows[120].skew = 0;
    bursts_before = host_memory.burst_count;
    send_message(120, 12 * 2048, 2048);
    wait_stream_idle();
    drain("coalesce maximum packets");
    windows = 12 * 2048 / 512 + 1;
    if (host_memory.burst_count - bursts_before != windows)
      fail($sformatf("coalesce: %0d bursts for %0d windows of maximum packets", host_memory.burst_count - bursts_before,
                     windows));
    check_splits = 0;

    // a write that closes on idle after its packet committed
    $display("coalesce: idle close after commit");
    configure(2048, 64);
    list.delete();
    flows[120].message(3000, 200, list);
    send(list[0]);
    wait_written(list[0], 2000);
    for (int n = 1; n < list.size(); n++)
      send(list[n]);
    wait_stream_idle();

    // many small packets of one QP behind a miss
    $display("coalesce: 48 small packets behind a miss");
    add_flow(125, 57'h0_7800_0000, 1, 0);
    add_flow(126, 57'h0_7900_0000, 4, 1);
    atu_delay_min = 1500;
    atu_delay_max = 1500;
    for (int n = 0; n < 48; n++) begin
      send_message(125, $urandom_range(1, 40), 1024);
      if (n % 4 == 0)
        send_message(126, 300, 1024);
    end
    wait_stream_idle(10000);
    atu_delay_min = 24;
    atu_delay_max = 80;
    drain("coalesce behind a miss");
    abandon_case();
    records_case();
    record_stall_case();
    small_packet_case();
    pressure_close_case();
    empty_packet_case();
    idle_join_case();
    check_counters("coalesce");
  endtask

  // One QP fails a packet while the next one streams, so rows of that packet are dropped at
  // the row stage. The other QPs' open writes must not be closed by it, or their windows split.
  // The first pass fails it as the other writes have just closed at a window end, and the
  // second in the middle of their windows.
  task automatic drop_case();
    wpe_packet sent_table[int];
    wpe_packet list[$];
    wpe_packet retry[$];
    int last;
    int failing;

    last = COALESCE_SLOTS - 1;
    for (int pass = 0; pass < 2; pass++) begin
      failing = pass == 0 ? 3 : 2;
      $display("coalesce: rows dropped by a rollback while other writes stay open, after packet %0d of each", failing);
      sent_table.delete();
      for (int n = 0; n < COALESCE_SLOTS; n++) begin
        flows[110 + n].cursor = flows[110 + n].base + 57'h2000 + 57'(pass * 4096);
        list.delete();
        flows[110 + n].message(n == last ? 4096 : 2048, n == last ? 1024 : 256, list);
        foreach (list[k])
          sent_table[n * 64 + k] = list[k];
      end
      sent_table[last * 64 + 1].bad_icrc = 1;
      sent_table[last * 64 + 1].build();
      for (int k = 0; k < 8; k++) begin
        for (int n = 0; n < last; n++)
          send(sent_table[n * 64 + k]);
        if (k == 1)
          send(sent_table[last * 64 + 0]);
        if (k == failing) begin
          send(sent_table[last * 64 + 1]);
          send(sent_table[last * 64 + 2]);
        end
      end
      wait_stream_idle();
      wait_cycles(200);

      // The retransmission is a new write, so it is not held to the failed one's windows.
      retry.delete();
      for (int k = 1; k < 4; k++) begin
        retry.push_back(resend(sent_table[last * 64 + k]));
        retry[k - 1].message = board.make_message();
      end
      send_list(retry);
      wait_stream_idle();
      drain("coalesce rows dropped");
    end
  endtask

  // With the host held, all writes but two keep their records, so the next two writes take the
  // last two. The second is left open, and a new message of its QP must still follow it out.
  task automatic abandon_case();
    wpe_packet packet;
    wpe_packet list[$];

    $display("coalesce: a new message abandons an open write in the last free record");
    configure(2048, 4000);
    add_flow(192, 57'h0_7F00_0000, 4, 1);
    add_flow(193, 57'h0_7F40_0000, 1, 1);
    add_flow(194, 57'h0_7F80_0000, 1, 1);
    host_hold = 1;
    for (int n = 0; n < RECORDS - 2; n++) begin
      packet = flows[192].packet(OP_ONLY, 40, flows[192].base + 57'(n * 512 + 32), 40, board.make_message());
      packet.build();
      send(packet);
    end
    wait_stream_idle();
    wait_cycles(100);
    packet = flows[193].packet(OP_ONLY, 4, flows[193].base + 57'h100, 4, board.make_message());
    packet.build();
    send(packet);
    packet = flows[194].packet(OP_FIRST, 4, flows[194].base + 57'h100, 1000, board.make_message());
    packet.build();
    send(packet);
    wait_stream_idle();
    wait_cycles(100);
    host_hold = 0;
    wait_cycles(1000);
    list.delete();
    flows[194].cursor = flows[194].base + 57'h400;
    flows[194].message(100, 2048, list);
    send_list(list);
    wait_stream_idle();
    configure(2048, 64);
    drain("coalesce abandoned write");
  endtask

  // Writes waiting for a held host and packets behind a held miss take all records but two
  // while few rows are in use. A maximum packet then finds two free records and needs five. It must
  // still stream, since only an empty free map may stop a packet past its first two beats.
  task automatic records_case();
    wpe_packet packet;
    wpe_packet list[$];
    bit [56:0] base;

    $display("coalesce: write records run out while rows remain");
    host_hold = 1;
    add_flow(180, 57'h0_7C00_0000, 2, 1);
    for (int n = 0; n < RECORDS - 9; n++) begin
      packet = flows[180].packet(OP_ONLY, 32, flows[180].base + 57'(n * 512 + 64), 32, board.make_message());
      packet.build();
      send(packet);
    end
    wait_stream_idle();

    // one packet misses and six more of its QP wait behind it, each a write of its own
    add_flow(190, 57'h0_7D00_0000, 8, 0);
    base = flows[190].base;
    for (int k = 1; k < 8; k++)
      preload(190, base + 57'(k * 4096), board.model.frames[board.model.page_key(190, base + 57'(k * 4096))]);
    atu_hold = 1;
    for (int k = 0; k < 7; k++) begin
      packet = flows[190].packet(OP_ONLY, 100, base + 57'(k * 4096 + 200), 100, board.make_message());
      packet.build();
      send(packet);
    end
    wait_stream_idle();
    wait_cycles(200);

    // send the maximum packet and release the host 1000 cycles later
    add_flow(191, 57'h0_7E00_0000, 4, 1);
    flows[191].cursor = flows[191].base + 57'h10;
    list.delete();
    flows[191].message(2048, 2048, list);
    early_stall_cycles = 0;
    late_stall_cycles = 0;
    watch_stalls = 1;
    send_list(list);
    wait_cycles(1000);
    host_hold = 0;
    wait_ended(list[0], 5000);
    watch_stalls = 0;
    $display("coalesce: %s held at its start for %0d cycles and in its middle for %0d", list[0].describe(),
             early_stall_cycles, late_stall_cycles);
    if (late_stall_cycles > 0)
      defer($sformatf("coalesce: s_axis_tready stayed low for %0d cycles in the middle of %s, with at most %0d of the 128 rows in use",
                      late_stall_cycles, list[0].describe(), RECORDS - 9 + 7 * 4 + 65));
    atu_hold = 0;
    drain("coalesce records");
  endtask

  // Count the cycles in which a beat is offered and not taken, while dense traffic is watched.
  bit     dense_on;
  bit     dense_watch;
  longint dense_stalls;

  always @(posedge core_clk)
    if (dense_watch && s_axis_tvalid && !s_axis_tready)
      dense_stalls++;

  // Keep two-beat packets queued back to back, one QP after another. Each QP runs one
  // message over its ring, a First of 4 bytes and then Middles and a Last of 20 bytes, so
  // every packet is 64 bytes of IPv4 and joins the open write of its message.
  task automatic dense_packets(int qps[$]);
    wpe_packet packet;
    bit [56:0] va[int];
    int left[int];
    int total[int];
    int unsigned message[int];
    int turn;
    int qp;
    foreach (qps[n])
      left[qps[n]] = 0;
    turn = 0;
    while (dense_on) begin
      if (stream.queue.size() >= 4) begin
        @(posedge core_clk);
        continue;
      end
      qp = qps[turn];
      turn = (turn + 1) % qps.size();
      if (left[qp] == 0) begin
        total[qp] = 4 + 20 * ((flows[qp].size - 64) / 20);
        va[qp] = flows[qp].base + 57'h20;
        message[qp] = board.make_message();
        packet = flows[qp].packet(OP_FIRST, 4, va[qp], total[qp], message[qp]);
        left[qp] = total[qp] - 4;
        va[qp] += 57'd4;
      end else begin
        packet = flows[qp].packet(left[qp] == 20 ? OP_LAST : OP_MIDDLE, 20, va[qp], total[qp], message[qp]);
        left[qp] -= 20;
        va[qp] += 57'd20;
      end
      packet.build();
      send(packet);
    end
  endtask

  task automatic start_dense(int qps[$]);
    dense_on = 1;
    fork
      dense_packets(qps);
    join_none
  endtask

  // Take the core cycle of every last W beat while watched.
  bit     watch_wlast;
  longint wlast_cycles[$];

  always @(posedge host_clk)
    if (watch_wlast && m_axi_wvalid && m_axi_wready && m_axi_wlast)
      wlast_cycles.push_back(core_cycle);

  // With the host held, packets of 64 bytes in windows of their own take one write record
  // each, until fewer records are spare than the next packet's bound of two. Only 2 of the
  // 128 rows go with each record. The waiting packet must stop the stream at its beat 0 or
  // beat 1, and start again soon after the host has written back the records that it lacks.
  task automatic record_stall_case();
    wpe_packet packet;
    wpe_packet list[$];
    wpe_packet waiting;
    int held;
    int needed;
    int beats;
    int qps[$];
    longint wait_start;

    $display("coalesce: write records run out with rows free, and return from the host");
    configure(2048, 64);
    add_flow(196, 57'h0_7A00_0000, 4, 1);
    host_hold = 1;
    for (int n = 0; n < RECORDS + 1; n++) begin
      packet = flows[196].packet(OP_ONLY, 64, flows[196].base + 57'(n * 512 + 64), 64, board.make_message());
      packet.build();
      list.push_back(packet);
      send(packet);
    end
    wait_cycles(600);
    held = 0;
    waiting = null;
    foreach (list[n]) begin
      if (list[n].ended)
        held++;
      else if (waiting == null)
        waiting = list[n];
    end
    beats = beats_accepted;
    $display("coalesce: %0d records held by the host, %0d rows in use, the next packet stopped with %0d beats accepted",
             held, 2 * held, beats);
    if (waiting == null) begin
      defer("coalesce: every packet streamed with the host held, so no packet waited for write records");
    end else begin
      if (held < RECORDS - 1)
        defer($sformatf("coalesce: %s waits with %0d records spare, at least its bound of 2", waiting.describe(),
                        RECORDS - held));
      if (s_axis_tready || beats < 1 || beats > 2)
        defer($sformatf("coalesce: %s waits for records with %0d beats accepted and s_axis_tready %0d, not at beat 0 or 1",
                        waiting.describe(), beats, s_axis_tready));

      // release the host and time the restart from the last W beat that returns a record it lacks
      needed = 2 - (RECORDS - held);
      wlast_cycles.delete();
      watch_wlast = 1;
      host_hold = 0;
      wait_start = core_cycle;
      while (!s_axis_tready && core_cycle - wait_start < 5000)
        wait_cycles(1);
      watch_wlast = 0;
      if (!s_axis_tready)
        defer($sformatf("coalesce: %s still waits 5000 cycles after the host was released", waiting.describe()));
      else if (needed > 0 && wlast_cycles.size() < needed)
        defer($sformatf("coalesce: %s started after only %0d bursts, with %0d records lacking", waiting.describe(),
                        wlast_cycles.size(), needed));
      else if (needed > 0) begin
        $display("coalesce: s_axis_tready rose %0d core cycles after the last W beat of burst %0d",
                 core_cycle - wlast_cycles[needed - 1], needed);
        if (core_cycle - wlast_cycles[needed - 1] > 16)
          defer($sformatf("coalesce: s_axis_tready rose %0d core cycles after the record that %s lacked came back, more than 16",
                          core_cycle - wlast_cycles[needed - 1], waiting.describe()));
      end
    end
    host_hold = 0;
    wait_stream_idle();
    drain("coalesce record stall");

    // Each packet of 20 bytes claims two records from its beat 0, so four messages of them
    // back to back run the spare records down at every window change. The specification sets
    // no throughput for this traffic, so the figure is printed and not judged.
    for (int n = 0; n < 4; n++) begin
      add_flow(208 + n, 57'h0_7D80_0000 + 57'(n * 1048576), 4, 1);
      qps.push_back(208 + n);
    end
    start_dense(qps);
    wait_cycles(100);
    dense_stalls = 0;
    dense_watch = 1;
    wait_cycles(2000);
    dense_watch = 0;
    dense_on = 0;
    $display("coalesce: back-to-back two-beat packets of four messages stalled in %0d of 2000 cycles", dense_stalls);
    wait_stream_idle();
    drain("coalesce two-beat packets");
  endtask

  // A stream of 4-byte Only packets, each in a window of its own, with every page in the cache
  // and the host port always ready. Each packet is two beats and a one-row burst, and claims one
  // record from its decision until its row takes it. The specification gives 100% of the cycles
  // for this stream, and the case requires 90% over 2,000 cycles.
  task automatic small_packet_case();
    wpe_packet packet;
    longint beats_before;
    longint window_start;
    real percent;
    int window;

    $display("coalesce: a stream of 4-byte packets, each in a window of its own");
    configure(2048, 64);
    add_flow(236, 57'h0_7E80_0000, 8, 1);
    window = 0;
    window_start = 0;
    fork
      begin
        while (window_start == 0 || core_cycle < window_start + 2100) begin
          if (stream.queue.size() < 6) begin
            packet = flows[236].packet(OP_ONLY, 4, flows[236].base + 57'(window * 512 + 200), 4, board.make_message());
            packet.build();
            send(packet);
            window = (window + 1) % 64;
          end
          @(posedge core_clk);
        end
      end
      begin
        wait_cycles(300);
        window_start = core_cycle;
        beats_before = stream.accepted_beats;
        wait_cycles(2000);
        percent = 100.0 * real'(stream.accepted_beats - beats_before) / 2000.0;
      end
    join
    wait_stream_idle();
    drain("coalesce small packets");
    $display("coalesce: 4-byte packets in windows of their own took beats in %0.1f%% of 2000 cycles", percent);
    if (percent < 90.0)
      defer($sformatf("coalesce: 4-byte packets in windows of their own took beats in %0.1f%% of the cycles, below 90%%",
                      percent));
  endtask

  // Packets wait behind a held miss, each holding a record, and six messages of other QPs hold
  // open writes with the idle time-out off, so that every record is taken. A packet of a seventh
  // QP then finds no spare record. Its wait makes the coalescer close an idle open write, which
  // commits and returns its record without the translation, so the packet must get in while the
  // ATU is still held. Five short messages first fill slots 0 to 4, so that the first of the six
  // open writes takes slot 5 and stays the least recently used. The pressure close takes the
  // least recently used idle write first, so that write must be the first one written.
  task automatic pressure_close_case();
    wpe_packet packet;
    wpe_packet short_first[5];
    wpe_packet opened[$];
    int first_written;
    wpe_packet waiting;
    longint wait_start;
    int closed;

    $display("coalesce: a packet waits for records held by open writes and by packets behind a miss");
    configure(2048, 0);
    add_flow(197, 57'h0_7B00_0000, 1, 0);
    for (int n = 0; n < 7; n++)
      add_flow(198 + n, 57'h0_7B40_0000 + 57'(n * 65536), 1, 1);
    for (int n = 0; n < 5; n++)
      add_flow(230 + n, 57'h0_7BC0_0000 + 57'(n * 65536), 1, 1);

    // five short messages open slots 0 to 4, the first long one slot 5, and the short ones end
    for (int n = 0; n < 5; n++) begin
      short_first[n] = flows[230 + n].packet(OP_FIRST, 64, flows[230 + n].base + 57'h40, 128, board.make_message());
      short_first[n].build();
      send(short_first[n]);
    end
    packet = flows[198].packet(OP_FIRST, 64, flows[198].base + 57'h40, 1024, board.make_message());
    packet.build();
    opened.push_back(packet);
    send(packet);
    for (int n = 0; n < 5; n++) begin
      packet = flows[230 + n].packet(OP_LAST, 64, flows[230 + n].base + 57'h80, 128, short_first[n].message);
      packet.build();
      send(packet);
    end
    wait_stream_idle();
    wait_cycles(300);

    atu_hold = 1;
    for (int n = 0; n < RECORDS - 6; n++) begin
      packet = flows[197].packet(OP_ONLY, 64, flows[197].base + 57'(n * 256 + 64), 64, board.make_message());
      packet.build();
      send(packet);
    end
    wait_stream_idle();
    wait_cycles(100);
    for (int n = 1; n < 6; n++) begin
      packet = flows[198 + n].packet(OP_FIRST, 64, flows[198 + n].base + 57'h40, 1024, board.make_message());
      packet.build();
      opened.push_back(packet);
      send(packet);
    end
    waiting = flows[204].packet(OP_ONLY, 64, flows[204].base + 57'h40, 64, board.make_message());
    waiting.build();
    send(waiting);
    wait_start = core_cycle;
    first_written = -1;
    while (!waiting.ended && core_cycle - wait_start < 3000) begin
      wait_cycles(1);
      foreach (opened[n])
        if (first_written < 0 && opened[n].ended && opened[n].bytes_left == 0)
          first_written = n;
    end
    if (!waiting.ended) begin
      defer($sformatf("coalesce: %s waited 3000 cycles for write records held by open writes and a held miss", waiting.describe()));
    end else begin
      closed = 0;
      foreach (opened[n])
        if (opened[n].bytes_left == 0)
          closed++;
      $display("coalesce: %s got in %0d cycles after it was queued, with the ATU held and %0d open writes closed and written",
               waiting.describe(), core_cycle - wait_start, closed);
      if (closed == 0)
        defer($sformatf("coalesce: %s got in with the ATU held, but no open write was closed for it", waiting.describe()));
      else if (first_written < 0)
        defer($sformatf("coalesce: no open write was written while %s waited", waiting.describe()));
      else if (first_written != 0)
        defer($sformatf("coalesce: the first open write closed for %s was that of %s, not the least recently used one, of %s",
                        waiting.describe(), opened[first_written].describe(), opened[0].describe()));
    end
    atu_hold = 0;

    // end the open messages
    foreach (opened[n]) begin
      packet = flows[opened[n].qp].packet(OP_LAST, 960, flows[opened[n].qp].base + 57'h80, 1024, opened[n].message);
      packet.build();
      send(packet);
    end
    wait_stream_idle();
    configure(2048, 64);
    drain("coalesce pressure close");
  endtask

  // Packets without payload. A Last without payload ends its message, so the write that the
  // message left open must go out without the idle time-out, which is off here. Packets
  // without payload take no write record, so they also stream while the host holds every
  // record.
  task automatic empty_packet_case();
    wpe_packet packet;
    wpe_packet first;
    wpe_packet list[$];
    int unsigned message;
    bit [56:0] base;
    bit [56:0] other;
    longint start;

    $display("coalesce: packets without payload");
    configure(2048, 0);
    add_flow(206, 57'h0_7C80_0000, 4, 1);
    add_flow(207, 57'h0_7CC0_0000, 2, 1);
    flows[207].ipv6 = 1;
    base = flows[206].base;
    other = flows[207].base;

    // a First of 300 bytes ended by a Last without payload
    message = board.make_message();
    first = flows[206].packet(OP_FIRST, 300, base + 57'h40, 300, message);
    first.build();
    send(first);
    packet = flows[206].packet(OP_LAST, 0, base + 57'h40 + 57'd300, 300, message);
    packet.build();
    send(packet);
    wait_ended(packet);
    start = core_cycle;
    while (first.bytes_left > 0 && core_cycle - start < 1000)
      wait_cycles(1);
    if (first.bytes_left > 0) begin
      defer($sformatf("coalesce: %s was not written in 1000 cycles after the Last without payload that ended its message, with IDLE_TIMEOUT 0",
                      first.describe()));
      apb_write(REG_IDLE_TIMEOUT, 64);
      wait_written(first);
      apb_write(REG_IDLE_TIMEOUT, 0);
    end else begin
      $display("coalesce: %s written %0d cycles after the Last without payload", first.describe(), core_cycle - start);
    end

    // IPv6: a First and a Middle without payload inside a message, and an Only without payload
    message = board.make_message();
    list.delete();
    list.push_back(flows[207].packet(OP_FIRST, 0, other + 57'h100, 200, message));
    list.push_back(flows[207].packet(OP_MIDDLE, 100, other + 57'h100, 200, message));
    list.push_back(flows[207].packet(OP_MIDDLE, 0, other + 57'h164, 200, message));
    list.push_back(flows[207].packet(OP_LAST, 100, other + 57'h164, 200, message));
    list.push_back(flows[207].packet(OP_ONLY, 0, other + 57'h400, 0, board.make_message()));
    foreach (list[n]) begin
      list[n].build();
      send(list[n]);
    end
    wait_stream_idle();
    wait_written(list[3], 2000);

    // an Only without payload fails its ICRC and is sent again
    packet = flows[206].packet(OP_ONLY, 0, base + 57'h800, 0, board.make_message());
    packet.bad_icrc = 1;
    packet.build();
    send(packet);
    wait_stream_idle();
    wait_cycles(150);
    send(resend(packet));
    wait_stream_idle();
    wait_cycles(100);
    check_context(206, "coalesce without payload");
    check_context(207, "coalesce without payload");

    // with the host held, 64-byte packets take the records down to one spare, and packets without payload still stream
    host_hold = 1;
    list.delete();
    for (int n = 0; n < RECORDS - 1; n++) begin
      packet = flows[206].packet(OP_ONLY, 64, base + 57'(4096 + n * 512 + 64), 64, board.make_message());
      packet.build();
      send(packet);
    end
    wait_stream_idle();
    wait_cycles(100);
    for (int n = 0; n < 8; n++) begin
      list.push_back(flows[206].packet(OP_ONLY, 0, base + 57'h0C00, 0, board.make_message()));
      list[n].build();
      send(list[n]);
    end
    start = core_cycle;
    while (!list[7].ended && core_cycle - start < 1000)
      wait_cycles(1);
    if (!list[7].ended)
      defer("coalesce: packets without payload waited for write records while the host held them");
    else
      $display("coalesce: 8 packets without payload streamed in %0d cycles with the host holding the records",
               core_cycle - start);
    host_hold = 0;
    wait_stream_idle();
    configure(2048, 64);
    drain("coalesce without payload");
    check_context(206, "coalesce without payload");
  endtask

  // The idle close of a write is picked in one cycle and acted on in the next. A packet that
  // continues the message and starts in the aligner in the cycle of the pick still joins the
  // write, and the close is dropped, so the write then closes IDLE_TIMEOUT cycles after that
  // packet. Each pass sends a First and, after a gap, its Middle, with the gap one cycle longer
  // than in the pass before, so one pass lands the Middle in the cycle of the pick. The
  // Middle must join at the short gaps and open a write of its own at the long ones, and
  // every write must raise AWVALID within IDLE_TIMEOUT and the 24 cycles that the workload
  // allows a commit, counted from the last beat of its youngest packet.
  localparam int JOIN_IDLE_TIMEOUT = 24;
  localparam int JOIN_CLOSE_SLACK  = 24;

  function automatic longint cycles_after(wpe_packet packet, wpe_burst burst);
    return longint'($ceil((burst.valid_time - packet.tlast_time) / core_period_ns));
  endfunction

  task automatic expect_closed(wpe_packet packet, wpe_burst burst, string what);
    longint cycles;
    cycles = cycles_after(packet, burst);
    if (cycles > JOIN_IDLE_TIMEOUT + JOIN_CLOSE_SLACK)
      fail($sformatf("coalesce: %s reached AWVALID %0d core cycles after the last beat of %s, more than %0d",
                     what, cycles, packet.describe(), JOIN_IDLE_TIMEOUT + JOIN_CLOSE_SLACK));
  endtask

  task automatic idle_join_case();
    wpe_packet first;
    wpe_packet middle;
    wpe_packet last;
    wpe_burst  shared;
    bit [56:0] va;
    int unsigned message;
    int gap;
    int bursts_before;
    int bursts_expected;
    int joined_longest;
    int split_shortest;
    int joined;
    int split;

    $display("coalesce: a Middle that starts as the idle close of its write is picked");
    configure(2048, JOIN_IDLE_TIMEOUT);
    add_flow(216, 57'h0_7E80_0000, 4, 1);
    wait_cycles(200);
    board.keep_bursts = 1;
    joined_longest = -1;
    split_shortest = -1;
    joined = 0;
    split = 0;
    for (int pass = 0; pass < 17; pass++) begin
      gap = JOIN_IDLE_TIMEOUT - 8 + pass;
      va = flows[216].base + 57'(pass * 512 + 64);
      message = board.make_message();
      first = flows[216].packet(OP_FIRST, 40, va, 120, message);
      middle = flows[216].packet(OP_MIDDLE, 40, va + 57'd40, 120, message);
      last = flows[216].packet(OP_LAST, 40, va + 57'd80, 120, message);
      middle.idle_before = gap;
      first.build();
      middle.build();
      last.build();
      bursts_before = host_memory.burst_count;
      send(first);
      send(middle);
      wait_written(first, 2000);
      wait_written(middle, 2000);

      // judge the join by the burst that carries the Middle's first byte
      shared = null;
      if (board.bursts_of[first.id].size() > 0 && board.bursts_of[middle.id].size() > 0
          && board.bursts_of[first.id][$].id == board.bursts_of[middle.id][0].id)
        shared = board.bursts_of[middle.id][0];
      if (shared != null) begin
        joined++;
        joined_longest = gap;
        bursts_expected = 1;
        if (split_shortest >= 0)
          fail($sformatf("coalesce: %s joined after a gap of %0d cycles, but a gap of %0d opened a write of its own",
                         middle.describe(), gap, split_shortest));
        expect_closed(middle, shared, "the write that the Middle joined");
      end else begin
        split++;
        if (split_shortest < 0)
          split_shortest = gap;
        bursts_expected = 2;
        if (board.bursts_of[first.id].size() > 0)
          expect_closed(first, board.bursts_of[first.id][$], "the First's write");
        if (board.bursts_of[middle.id].size() > 0)
          expect_closed(middle, board.bursts_of[middle.id][0], "the Middle's own write");
      end
      if (verbose)
        $display("coalesce: gap %0d, %s", gap, shared != null ? "joined" : "own write");

      // end the message in a write of its own, once the Middle's has closed
      send(last);
      wait_written(last, 2000);
      bursts_expected++;
      if (host_memory.burst_count - bursts_before != bursts_expected)
        fail($sformatf("coalesce: the message of %s took %0d bursts, expected %0d", first.describe(),
                       host_memory.burst_count - bursts_before, bursts_expected));
    end
    board.keep_bursts = 0;
    board.bursts_of.delete();

    // Without both outcomes the sweep missed the cycle of the pick, and the case proves nothing.
    $display("coalesce: the Middle joined after gaps up to %0d cycles (%0d passes) and opened its own write from %0d (%0d passes)",
             joined_longest, joined, split_shortest, split);
    if (joined == 0 || split == 0)
      fail("bench: the gaps did not cross the idle close, so no Middle started in the cycle of the pick");
    else
      $display("COVER coalesce: a join in the cycle of the idle close pick, at a gap of %0d cycles", joined_longest);
    configure(2048, 64);
    drain("coalesce join at the idle close");
  endtask

  // Time one IND_CTRL transfer in pclk cycles, keeping the longest for each table.
  int indirect_longest[4];

  task automatic timed_indirect(bit write, bit [1:0] table_number, bit [7:0] index);
    realtime start;
    int cycles;
    start = $realtime;
    apb_write(REG_IND_CTRL, {15'h0, write, 6'h0, table_number, index});
    cycles = int'(($realtime - start) / 10.0);
    if (cycles > indirect_longest[table_number])
      indirect_longest[table_number] = cycles;
  endtask

  // Two-beat packets back to back, each crossing a page, take the lookup port
  // in every other cycle and the way port in every cycle. Indirect accesses,
  // a burst of context writes among them, must still finish within a bound.
  bit short_traffic_on;

  task automatic short_packets(int qps[$], int bad_percent);
    wpe_packet last_sent[int];
    wpe_packet packet;
    int boundary[int];
    int qp;
    int pick;
    foreach (qps[n])
      boundary[qps[n]] = 1;
    while (short_traffic_on) begin
      if (stream.queue.size() >= 3) begin
        @(posedge core_clk);
        continue;
      end

      // take a QP whose packets have all started and whose failures have settled
      pick = -1;
      for (int n = 0; n < qps.size() && pick < 0; n++) begin
        qp = qps[$urandom_range(0, qps.size() - 1)];
        if (!(last_sent.exists(qp) && (last_sent[qp].start_cycle == 0 || board.model.window_open(8'(qp), core_cycle))))
          pick = qp;
      end
      if (pick < 0) begin
        @(posedge core_clk);
        continue;
      end
      qp = pick;
      flows[qp].psn = board.model.contexts[qp].expected_psn;
      packet = flows[qp].packet(OP_ONLY, 4, flows[qp].base + 57'(boundary[qp] * 4096 - 2), 4, board.make_message());
      packet.bad_icrc = $urandom_range(1, 100) <= bad_percent;
      packet.build();
      send(packet);
      last_sent[qp] = packet;
      boundary[qp] = boundary[qp] + 2 > flows[qp].size / 4096 - 1 ? 1 : boundary[qp] + 2;
    end
  endtask

  task automatic short_packet_case();
    int qps[$];
    int idle_longest;
    int bound;
    int requests_before;
    bit [127:0] word;
    bit [127:0] contexts[8];
    string names[4];

    names = '{"context", "key", "way 0", "way 1"};
    for (int n = 0; n < 4; n++)
      apb_write(REG_IND_DATA + 16'(4 * n), 0);
    indirect_longest = '{default: 0};
    for (int table_number = 0; table_number < 4; table_number++) begin
      timed_indirect(1, 2'(table_number), 8'd250);
      timed_indirect(0, 2'(table_number), 8'd250);
    end
    idle_longest = 0;
    foreach (indirect_longest[n])
      if (indirect_longest[n] > idle_longest)
        idle_longest = indirect_longest[n];
    bound = idle_longest + 3;

    // each QP over 32 pages of its own, none loaded, so the first pass misses on both pages
    for (int n = 0; n < 4; n++) begin
      add_flow(24 + n, 57'h0_0A00_0000 + 57'(n * 1048576), 32, 0);
      qps.push_back(24 + n);
    end
    $display("apb: two-beat packets across pages, indirect accesses waiting, idle access %0d pclk cycles", idle_longest);
    requests_before = board.atu_requests;

    // indirect writes of zero to unused entries while every page misses once
    indirect_longest = '{default: 0};
    short_traffic_on = 1;
    fork
      short_packets(qps, 0);
    join_none
    wait_cycles(20);
    for (int round = 0; round < 40; round++) begin
      timed_indirect(1, round % 2 == 0 ? TABLE_WAY0 : TABLE_WAY1, 8'(250 + round % 3));
      if (round % 4 == 3)
        timed_indirect(1, TABLE_KEY, 8'd250);
    end

    // a burst of context writes to idle QPs, reads of every table, and ICRC failures in the traffic
    short_traffic_on = 0;
    wait_stream_idle();
    short_traffic_on = 1;
    fork
      short_packets(qps, 10);
    join_none
    wait_cycles(20);
    for (int round = 0; round < 8; round++) begin
      contexts[round] = {$urandom, $urandom, $urandom, $urandom};
      contexts[round][63] = 0;
      contexts[round][121] = 0;
      contexts[round][127:124] = 0;
      for (int n = 0; n < 4; n++)
        apb_write(REG_IND_DATA + 16'(4 * n), contexts[round][32*n +: 32]);
      timed_indirect(1, TABLE_CONTEXT, 8'(240 + round));
      timed_indirect(0, 2'(round % 4), 8'(250 + round % 2));
    end
    short_traffic_on = 0;
    wait_stream_idle();
    drain("apb two-beat packets");
    for (int n = 0; n < 4; n++)
      if (indirect_longest[n] > bound)
        fail($sformatf("apb: an indirect %s access took %0d pclk cycles against two-beat packets, more than %0d",
                       names[n], indirect_longest[n], bound));
    $display("apb: longest indirect access %0d, %0d, %0d and %0d pclk cycles (context, key, way 0, way 1)",
             indirect_longest[0], indirect_longest[1], indirect_longest[2], indirect_longest[3]);

    // every context written in the burst reads back, and so do the QPs that carried traffic
    for (int n = 0; n < 8; n++) begin
      indirect_read(TABLE_CONTEXT, 8'(240 + n), word);
      if (word != contexts[n])
        fail($sformatf("apb: context of QP %0d reads %h after a burst of writes, written %h", 240 + n, word, contexts[n]));
    end
    foreach (qps[n])
      check_context(8'(qps[n]), "apb two-beat packets");

    // Every page was requested once and filled, since no access wrote to its set, so one more packet on each page hits.
    foreach (qps[n]) begin
      for (int b = 1; b < flows[qps[n]].size / 4096; b += 2) begin
        wpe_packet packet;
        flows[qps[n]].psn = board.model.contexts[qps[n]].expected_psn;
        packet = flows[qps[n]].packet(OP_ONLY, 4, flows[qps[n]].base + 57'(b * 4096 - 2), 4, board.make_message());
        packet.build();
        send(packet);
        wait_ended(packet);
      end
    end
    drain("apb pages filled");
    if (board.atu_requests - requests_before != 4 * 32)
      fail($sformatf("apb: %0d translation requests for 128 pages, whose sets no access wrote",
                     board.atu_requests - requests_before));
  endtask

  // Time one indirect access against the dense traffic, in pclk cycles. If the access has
  // not finished after 2,000 core cycles, the traffic is stopped so that it can finish.
  task automatic dense_access(input bit write, input bit [1:0] table_number, input bit [7:0] index,
                              output int cycles, output longint lost, output bit starved);
    realtime start;
    longint stalls_before;
    bit finished;
    starved = 0;
    finished = 0;
    stalls_before = dense_stalls;
    start = $realtime;
    fork
      begin
        apb_write(REG_IND_CTRL, {15'h0, write, 6'h0, table_number, index});
        finished = 1;
      end
      begin
        for (int n = 0; n < 2000 && !finished; n++)
          @(posedge core_clk);
        if (!finished) begin
          starved = 1;
          dense_on = 0;
        end
      end
    join
    cycles = int'(($realtime - start) / 10.0);
    lost = dense_stalls - stalls_before;
  endtask

  // Back-to-back two-beat packets of two messages, first alone and then with an indirect
  // access of each table waiting. With two messages the spare write records stay above the
  // bound of two and every page hits, so no unit has a reason to hold the stream. A context
  // access must start within 16 cycles of waiting, at the cost of one beat 0 held for a
  // cycle and the skid entry drained behind it. A key or translation access finds a cycle
  // with no lookup read between the headers, so it costs the stream nothing.
  task automatic bubble_case();
    int qps[$];
    int idle[4];
    int cycles;
    int bound;
    longint lost;
    bit starved;
    string names[4];
    bit [1:0] table_number;
    bit write;
    int allowed;
    string access;
    string ending;

    names = '{"context", "key", "way 0", "way 1"};
    $display("apb: back-to-back two-beat packets against indirect accesses");
    configure(2048, 64);
    for (int n = 0; n < 4; n++)
      apb_write(REG_IND_DATA + 16'(4 * n), 0);
    for (int n = 0; n < 4; n++) begin
      dense_access(1, 2'(n), 8'd252, idle[n], lost, starved);
      $display("apb: idle %s access %0d pclk cycles", names[n], idle[n]);
    end
    for (int n = 0; n < 2; n++) begin
      add_flow(36 + n, 57'h0_0C00_0000 + 57'(n * 1048576), 8, 1);
      qps.push_back(36 + n);
    end

    // the stream alone
    start_dense(qps);
    wait_cycles(100);
    dense_stalls = 0;
    dense_watch = 1;
    wait_cycles(2000);
    $display("apb: %0d of 2000 cycles stalled with no access waiting", dense_stalls);
    if (dense_stalls > 0)
      defer($sformatf("apb: s_axis_tready was low in %0d of 2000 cycles of back-to-back two-beat packets with no access waiting",
                     dense_stalls));

    // one access of each kind at a time
    for (int round = 0; round < 8; round++) begin
      table_number = 2'(round % 4);
      write = round < 4;
      if (!dense_on) begin
        start_dense(qps);
        wait_cycles(100);
      end
      dense_access(write, table_number, 8'd252, cycles, lost, starved);
      bound = idle[table_number] + 3;
      allowed = table_number == TABLE_CONTEXT ? 2 : 0;
      access = write ? {names[table_number], " write"} : {names[table_number], " read"};
      ending = "";
      if (starved)
        ending = ", and finished only when the stream stopped";
      $display("apb: %s against the stream took %0d pclk cycles and %0d stalled cycles%s", access, cycles, lost, ending);
      if (starved || cycles > bound)
        defer($sformatf("apb: an indirect %s against back-to-back two-beat packets took %0d pclk cycles, more than %0d%s",
                        access, cycles, bound, ending));
      if (!starved && lost > allowed)
        defer($sformatf("apb: an indirect %s cost the stream %0d cycles, more than %0d", access, lost, allowed));
    end
    dense_on = 0;
    dense_watch = 0;
    wait_stream_idle();
    drain("apb back-to-back two-beat packets");
    foreach (qps[n])
      check_context(8'(qps[n]), "apb back-to-back two-beat packets");
  endtask

  // A packet that ends at its first beat reads the context at I and writes nothing.
  function automatic wpe_packet one_beat(bit [7:0] qp);
    wpe_packet packet;
    packet = flows[qp].packet(OP_MIDDLE, 20, flows[qp].base, 0, 0);
    flows[qp].psn--;
    packet.stream_extra = -32;
    packet.build();
    return packet;
  endfunction

  // Repeat one pattern: six one-beat packets, a two-beat packet that fails its ICRC, k
  // one-beat packets, two two-beat packets and six one-beat packets again, with k from 0
  // to 6 in turn. Its rollback becomes due in the free cycle of the second header's last
  // beat for one k. A context write over APB that arrives after the failed packet's last
  // beat then starts in the free cycle of the first header's last beat, and the rollback,
  // the APB write and the two write-backs reach the buffer while one-beat packets read in
  // every cycle. The one-beat packets carry an idle QP.
  bit buffer_traffic_on;

  task automatic buffer_packets(int failing[$], int passing[$], bit [7:0] idle_qp);
    wpe_packet last_sent[int];
    wpe_packet packet;
    bit [56:0] cursor[int];
    longint rested[int];
    int pick;
    int qp;
    int k;
    foreach (failing[n])
      cursor[failing[n]] = flows[failing[n]].base;
    foreach (passing[n])
      cursor[passing[n]] = flows[passing[n]].base;
    k = 0;
    while (buffer_traffic_on) begin
      if (stream.queue.size() >= 4) begin
        @(posedge core_clk);
        continue;
      end

      // A rollback may wait for an empty buffer, so a QP that failed rests for 400 cycles.
      pick = -1;
      foreach (failing[n]) begin
        qp = failing[n];
        if (pick >= 0 || (last_sent.exists(qp) && !last_sent[qp].ended))
          continue;
        if (last_sent.exists(qp) && !rested.exists(qp))
          rested[qp] = core_cycle + 400;
        if (last_sent.exists(qp) && core_cycle < rested[qp])
          continue;
        pick = qp;
      end
      if (pick < 0) begin
        @(posedge core_clk);
        continue;
      end
      rested.delete(pick);

      for (int n = 0; n < 6; n++)
        send(one_beat(idle_qp));
      for (int n = 0; n < 3; n++) begin
        if (n == 0) begin
          qp = pick;
          flows[qp].psn = board.model.contexts[qp].expected_psn;
        end else begin
          qp = passing[$urandom_range(0, passing.size() - 1)];
        end
        packet = flows[qp].packet(OP_ONLY, 4, cursor[qp], 4, board.make_message());
        cursor[qp] = cursor[qp] + 57'h40 >= flows[qp].base + 57'(flows[qp].size) ? flows[qp].base : cursor[qp] + 57'h40;
        packet.bad_icrc = n == 0;
        packet.build();
        send(packet);
        last_sent[qp] = packet;
        if (n == 0)
          for (int m = 0; m < k; m++)
            send(one_beat(idle_qp));
      end
      for (int n = 0; n < 6; n++)
        send(one_beat(idle_qp));
      k = (k + 1) % 7;
    end
  endtask

  // The context write buffer has four entries and no full flag. It can take a rollback, an
  // APB write and the write-backs of two headers while one-beat packets read in every cycle,
  // which is four writes with no free cycle between them. A fifth would be lost. Context
  // writes of idle QPs keep arriving over APB while the traffic runs, and every context,
  // written over APB or by the traffic, must read back as expected.
  task automatic write_buffer_case();
    int failing[$];
    int passing[$];
    bit [127:0] contexts[8];
    bit [127:0] word;
    int writes;
    longint stop;

    $display("apb: context write buffer against rollbacks, APB writes and one-beat packets");
    configure(2048, 64);
    for (int n = 0; n < 20; n++) begin
      add_flow(44 + n, 57'h0_0E00_0000 + 57'(n * 1048576), 1, 1);
      if (n < 16)
        failing.push_back(44 + n);
      else
        passing.push_back(44 + n);
    end
    add_flow(64, 57'h0_0F40_0000, 1, 1);
    buffer_traffic_on = 1;
    fork
      buffer_packets(failing, passing, 8'd64);
    join_none
    writes = 0;
    stop = core_cycle + 20000;
    while (core_cycle < stop) begin
      for (int round = 0; round < 8; round++) begin
        contexts[round] = {$urandom, $urandom, $urandom, $urandom};
        contexts[round][63] = 0;
        contexts[round][121] = 0;
        contexts[round][127:124] = 0;
        for (int n = 0; n < 4; n++)
          apb_write(REG_IND_DATA + 16'(4 * n), contexts[round][32*n +: 32]);
        apb_write(REG_IND_CTRL, {15'h0, 1'b1, 6'h0, TABLE_CONTEXT, 8'(240 + round)});
        writes++;
      end
    end
    buffer_traffic_on = 0;
    wait_stream_idle();
    drain("apb write buffer");
    $display("apb: %0d context writes over APB against the traffic", writes);
    for (int n = 0; n < 8; n++) begin
      indirect_read(TABLE_CONTEXT, 8'(240 + n), word);
      if (word != contexts[n])
        fail($sformatf("apb: context of QP %0d reads %h after writes against the traffic, written %h", 240 + n, word,
                       contexts[n]));
    end
    foreach (failing[n])
      check_context(8'(failing[n]), "apb write buffer");
    foreach (passing[n])
      check_context(8'(passing[n]), "apb write buffer");
  endtask

  // apb: map, indirect tables, a context write against traffic, errors

  task automatic test_apb();
    bit [31:0] value;
    bit [127:0] word;
    bit [127:0] written;
    bit [31:0] read_data;
    bit error;
    bit done;
    wpe_packet list[$];
    wpe_packet sent[$];
    context_t disabled;
    longint apb_start;
    longint apb_end;
    int cutoff;
    int qp;
    bit [15:0] unmapped[$];
    bit [127:0] mask;

    check_reset_values("apb");

    // unmapped addresses fail at once
    unmapped = '{16'h018, 16'h01C, 16'h060, 16'h07C, 16'h08C, 16'h0FC, 16'h104, 16'h10C, 16'h120, 16'h200, 16'hFFFC,
                 16'h001, 16'h006, 16'h102, 16'h113};
    foreach (unmapped[n]) begin
      bit [15:0] address;
      address = unmapped[n];
      apb_try(n % 2, address, 32'hDEAD_BEEF, read_data, error, done);
      if (!done || !error || read_data != 0)
        fail($sformatf("apb: access to unmapped %h gave PSLVERR %0d, data %h", address, error, read_data));
    end
    $display("apb: unmapped and unaligned addresses give PSLVERR");

    // write and read back every register that holds a value
    apb_write(REG_MTU, 1500);
    apb_expect(REG_MTU, 1500, "MTU");
    apb_write(REG_MTU, 4095);
    apb_expect(REG_MTU, 2048, "MTU after writing 4095");
    apb_write(REG_IDLE_TIMEOUT, 32'h0001_2345);
    apb_expect(REG_IDLE_TIMEOUT, 32'h0000_2345, "IDLE_TIMEOUT");
    apb_write(REG_CONTROL, 1);
    apb_expect(REG_CONTROL, 1, "CONTROL");
    configure(1024, 64);

    // every indirect table, read back
    for (int table_number = 0; table_number < 4; table_number++) begin
      for (int k = 0; k < 4; k++) begin
        bit [7:0] index;
        index = 8'(200 + 13 * k + table_number);
        written = {$urandom, $urandom, $urandom, $urandom};
        mask = 0;
        case (table_number)
          0: begin
            mask[62:0] = '1;
            mask[120:64] = '1;
            mask[123:122] = '1;
          end
          1: begin
            mask[25:0] = '1;
            mask[88:32] = '1;
            mask[127:96] = '1;
          end
          default:
            mask[85:0] = '1;
        endcase
        written = written & mask;
        indirect_write(2'(table_number), index, written);
        indirect_read(2'(table_number), index, word);
        apb_expect(REG_IND_CTRL, {22'h0, 2'(table_number), index}, "IND_CTRL after an indirect read");
        if (word != written)
          fail($sformatf("apb: indirect table %0d entry %0d reads %h, written %h", table_number, index, word, written));
        indirect_write(2'(table_number), index, 0);
        if (table_number == 1)
          board.model.keys[index] = '{default: 0};
      end
    end
    $display("apb: indirect access to all four tables");

    // disable a QP while headers of it flow, at several phases
    qp = 5;
    add_flow(qp, 57'h0_0800_0000, 16, 1);
    for (int round = 0; round < 6; round++) begin
      enable_qp(qp, flows[qp].psn);
      sent.delete();
      disabled = '{default: 0};
      disabled.expected_psn = 24'h123456 + 24'(round);
      disabled.key_index = 8'(round);
      word = board.model.context_word(disabled);
      for (int n = 0; n < 4; n++)
        apb_write(REG_IND_DATA + 16'(4 * n), word[32*n +: 32]);
      for (int n = 0; n < 120; n++) begin
        list.delete();
        flows[qp].message(40 + n % 3 * 7, 1024, list);
        sent.push_back(list[0]);
        send(list[0]);
      end
      wait_cycles(10 + round * 40);
      apb_start = core_cycle;
      apb_write(REG_IND_CTRL, {15'h0, 1'b1, 6'h0, TABLE_CONTEXT, qp[7:0]});
      apb_end = core_cycle;
      board.model.contexts[qp] = disabled;
      wait_stream_idle();
      wait_cycles(2000);

      // headers before the write pass, headers after it drop, with one cut between
      cutoff = sent.size();
      foreach (sent[n]) begin
        if (sent[n].outcome == OUTCOME_COMMIT && sent[n].bytes_left == sent[n].payload.size() && cutoff == sent.size())
          cutoff = n;
        if (n >= cutoff && sent[n].outcome == OUTCOME_COMMIT) begin
          if (sent[n].bytes_left != sent[n].payload.size())
            fail($sformatf("apb: %s was written after an older header of its QP was dropped", sent[n].describe()));
          else if (sent[n].start_cycle < apb_start)
            fail($sformatf("apb: %s started before the context write yet was dropped", sent[n].describe()));
          board.retract(sent[n]);
        end
      end
      $display("apb: round %0d, context write over cycles %0d to %0d, %0d of %0d headers passed", round, apb_start,
               apb_end, cutoff, sent.size());
      check_context(qp, "apb");
      flows[qp].psn = disabled.expected_psn;
    end
    drain("apb context write");
    short_packet_case();
    bubble_case();
    write_buffer_case();

    // CONTROL.ENABLE holds the stream
    add_flow(6, 57'h0_0900_0000, 4, 1);
    apb_write(REG_CONTROL, 0);
    wait_cycles(50);
    for (int n = 0; n < 4; n++)
      send_message(6, 500, 1024);
    wait_cycles(500);
    if (stream.queue.size() != 3 || s_axis_tready)
      fail("apb: the stream moved while CONTROL.ENABLE was 0");
    apb_write(REG_CONTROL, 1);
    wait_stream_idle();

    // LATENCY_MAX clears when read
    drain("apb enable");
    apb_read(REG_LATENCY_MAX, value);
    if (value == 0)
      fail("apb: LATENCY_MAX is 0 after traffic");
    apb_expect(REG_LATENCY_MAX, 0, "LATENCY_MAX read twice");

    // write responses with errors are counted
    bresp_errors_to_inject = 3;
    for (int n = 0; n < 5; n++)
      send_message(6, 300, 1024);
    drain("apb write responses");
    check_counters("apb");

    // a domain in reset answers with PSLVERR
    $display("apb: accesses to a domain in reset");
    fork
      reset_core(400);
      begin
        wait_cycles(120);
        apb_try(0, REG_MTU, 0, read_data, error, done);
        if (!done || !error || read_data != 0)
          fail($sformatf("apb: MTU read during a core reset gave PSLVERR %0d, data %h", error, read_data));
        apb_try(1, REG_MTU, 700, read_data, error, done);
        if (!done || !error)
          fail("apb: MTU write during a core reset did not give PSLVERR");
      end
    join
    wait_init();
    apb_expect(REG_MTU, 1024, "MTU after a core reset");
    fork
      reset_host(400);
      begin
        repeat (120) @(posedge host_clk);
        apb_try(0, REG_HOST_COUNTER, 0, read_data, error, done);
        if (!done || !error || read_data != 0)
          fail($sformatf("apb: host counter read during a host reset gave PSLVERR %0d, data %h", error, read_data));
      end
    join
    wait_cycles(200);
    apb_read(REG_STATUS, value);
    if (!value[1])
      fail("apb: STATUS.HOST_RESET not set after a host reset");
    apb_write(REG_STATUS, 32'h2);
    apb_read(REG_STATUS, value);
    if (value[1])
      fail("apb: STATUS.HOST_RESET not cleared by writing 1");
  endtask

  // reset_core: the core alone in mid-traffic, with 16 misses outstanding

  task automatic restore_core(int qps[$], int mtu);
    wait_init();
    configure(mtu, 64);
    foreach (qps[n]) begin
      wpe_flow flow;
      key_entry_t key;
      flow = flows[qps[n]];
      key.tag = flow.key_tag;
      key.valid = 1;
      key.write = 1;
      key.base = flow.base;
      key.length = flow.size;
      set_key(flow.key_index, key);
      enable_qp(flow.qp, flow.psn);
    end
  endtask

  // With the host held, ten writes take 115 rows, and the last row of a 14-row packet then
  // finds no free row. Five short packets behind it wait as decisions, each claiming one
  // record, so 4 of the 9 free records are spare. A packet whose bound is two records must
  // then be admitted, and its tlast beat is taken although the row stage stays stalled. The
  // case runs right after a core reset, so the waiting decisions fill the first five places
  // of the decision queue.
  task automatic queued_claim_case();
    wpe_packet packet;
    wpe_packet waiting[$];
    wpe_packet admitted;

    $display("reset_core: admission against the claims of decisions behind a stalled row stage");
    host_hold = 1;

    // fill 115 rows in ten records
    for (int n = 0; n < 10; n++) begin
      packet = flows[16].packet(OP_ONLY, n < 7 ? 512 : 32, flows[16].base + 57'(n * 512), n < 7 ? 512 : 32,
                                board.make_message());
      packet.build();
      send(packet);
      wait_stream_idle();
      wait_cycles(20);
    end

    // stall the row stage, queue five decisions
    packet = flows[19].packet(OP_ONLY, 448, flows[19].base, 448, board.make_message());
    packet.build();
    send(packet);
    wait_stream_idle();
    wait_cycles(20);
    for (int n = 0; n < 5; n++) begin
      waiting.push_back(flows[17].packet(OP_ONLY, 4, flows[17].base + 57'(n * 512 + 64), 4, board.make_message()));
      waiting[n].build();
      send(waiting[n]);
    end
    // Leave time for the last claim to reach the registered spare count.
    admitted = flows[18].packet(OP_ONLY, 40, flows[18].base + 57'h40, 40, board.make_message());
    admitted.idle_before = 8;
    admitted.build();
    send(admitted);
    wait_cycles(100);
    if (!admitted.ended)
      fail($sformatf("reset_core: %s was not admitted with 4 write records spare", admitted.describe()));
    host_hold = 0;
    wait_stream_idle();
    drain("reset_core queued claims");
  endtask

  task automatic test_reset_core();
    int qps[$];
    int hits[$];
    wpe_packet list[$];
    wpe_packet first;
    wpe_packet probe;
    bit [31:0] read_data;
    bit error;
    bit done;
    bit [56:0] va;
    int single[$];
    int stale_expected;

    configure(1024, 64);
    for (int n = 0; n < 8; n++) begin
      add_flow(n, 57'h0_8000_0000 + 57'(n * 1048576), 2, 0);
      flows[n].cursor = flows[n].base + 57'h0F00;
      qps.push_back(n);
    end
    for (int n = 16; n < 20; n++) begin
      add_flow(n, 57'h0_9000_0000 + 57'(n * 1048576), 4, 1);
      hits.push_back(n);
      qps.push_back(n);
    end

    // eight packets missing on two pages each hold sixteen tags, then other QPs stream
    atu_hold = 1;
    for (int n = 0; n < 8; n++) begin
      send_message(n, 512, 1024);
      wait_cycles(200);
    end
    wait_cycles(1000);
    stale_expected = atu.count();
    if (stale_expected != 16)
      defer($sformatf("reset_core: %0d misses outstanding after eight packets missing on two pages each, expected 16",
                      stale_expected));
    start_background(hits, 1024);
    wait_cycles(2000);
    $display("reset_core: core reset for %0d cycles with 16 misses outstanding", CORE_RESET_CYCLES);
    stop_background();
    stream.queue.delete();
    list.delete();
    flows[16].message(100, 1024, list);
    first = list[0];
    fork
      reset_core(CORE_RESET_CYCLES);
      begin
        wait (!rst_core_n);
        wait_cycles(8);
        send(first);
      end
    join

    // Release half the stale answers from the first cycle after the reset and keep the rest busy.
    // With every tag busy the admission hold would rightly keep all traffic out.
    atu.release_count = 8;
    apb_try(0, REG_STATUS, 0, read_data, error, done);
    if (!done)
      fail("reset_core: STATUS access in the first cycle after the core reset did not finish");
    restore_core(qps, 1024);
    wait_stream_idle();
    if (first.outcome != OUTCOME_DISABLED)
      fail($sformatf("reset_core: first packet after the reset was judged %s", outcome_name(first.outcome)));

    // remap the stale pages so that a stale fill would send data to the old frames
    for (int n = 0; n < 4; n++) begin
      va = flows[n].base;
      board.model.map_page(n, va, new_frame());
      flows[n].cursor = va + 57'h200;
      send_message(n, 300, 1024);
    end
    for (int n = 16; n < 20; n++)
      for (int k = 0; k < 4; k++)
        map_page(n, flows[n].base + 57'(k * 4096), 1);
    send_message(17, 1000, 1024);
    wait_cycles(2000);
    $display("reset_core: releasing the stale answers");
    atu_delay_min = 24;
    atu_hold = 0;
    drain("reset_core stale");
    if (board.atu_stale != stale_expected)
      fail($sformatf("reset_core: %0d stale answers consumed, expected %0d", board.atu_stale, stale_expected));
    check_counters("reset_core stale");

    // sweep the reset over the commit crossing that follows a last beat
    single = '{18};
    for (int offset = 0; offset < 24; offset++) begin
      list.delete();
      flows[18].message(600, 1024, list);
      send_list(list);
      wait_ended(list[0]);
      wait_cycles(offset);
      reset_core(CORE_RESET_CYCLES);
      restore_core(single, 1024);
      for (int k = 0; k < 4; k++)
        map_page(18, flows[18].base + 57'(k * 4096), 1);
      list.delete();
      flows[18].message(300, 1024, list);
      send_list(list);
      wait_written(list[0]);
      if (offset % 6 == 5)
        $display("reset_core: reset %0d cycles after a last beat passed", offset);
    end

    // sweep the reset over a register access of the core domain
    for (int offset = 0; offset < 30; offset++) begin
      fork
        begin
          apb_try(0, REG_IDLE_TIMEOUT, 0, read_data, error, done);
          if (!done)
            fail("reset_core: register access cut by a core reset did not finish");
          else if (!error && read_data != 64)
            fail($sformatf("reset_core: IDLE_TIMEOUT read across a core reset gave %h", read_data));
        end
        begin
          @(posedge pclk);
          wait_cycles(offset * 2);
          reset_core(CORE_RESET_CYCLES);
        end
      join
      wait_init();
      apb_expect(REG_IDLE_TIMEOUT, 64, "IDLE_TIMEOUT after a core reset");
      if (offset % 10 == 9)
        $display("reset_core: reset %0d core cycles into a register access passed", offset * 2);
    end

    // traffic after the last reset
    restore_core(qps, 1024);
    for (int n = 16; n < 20; n++)
      for (int k = 0; k < 4; k++)
        map_page(n, flows[n].base + 57'(k * 4096), 1);
    queued_claim_case();
    for (int n = 0; n < 20; n++)
      send_message(16 + n % 4, 700, 1024);
    drain("reset_core");
    check_counters("reset_core");
  endtask

  // reset_host: the host alone in mid-traffic and mid-burst

  task automatic test_reset_host();
    int hits[$];
    wpe_packet list[$];
    bit [31:0] read_data;
    bit [31:0] value;
    bit error;
    bit done;
    int limit;

    configure(2048, 64);
    for (int n = 0; n < 4; n++) begin
      add_flow(130 + n, 57'h0_A000_0000 + 57'(n * 1048576), 8, 1);
      hits.push_back(130 + n);
    end

    // reset in the middle of a burst, with the slave stalling
    aw_ready_pct = 40;
    w_ready_pct = 50;
    start_background(hits, 2048);
    for (int round = 0; round < 3; round++) begin
      limit = 0;
      while (!host_memory.mid_burst() && limit < 100000) begin
        @(posedge host_clk);
        limit++;
      end
      if (limit == 100000)
        fail("reset_host: no burst in progress");
      $display("reset_host: host reset in the middle of a burst, round %0d", round);
      fork
        reset_host(HOST_RESET_CYCLES);
      join
      fork
        begin
          apb_try(0, REG_HOST_COUNTER, 0, read_data, error, done);
          if (!done)
            fail("reset_host: host counter access in the first cycle after the reset did not finish");
        end
      join
      wait_cycles(3000);
    end

    // reset with an address waiting for AWREADY
    aw_ready_pct = 0;
    limit = 0;
    while (!(m_axi_awvalid && !m_axi_awready) && limit < 5000) begin
      @(posedge host_clk);
      limit++;
    end
    if (limit == 5000)
      fail("reset_host: no AW waiting with AWREADY held low");
    wait_cycles(20);
    $display("reset_host: host reset with an AW waiting");
    reset_host(HOST_RESET_CYCLES);
    aw_ready_pct = 40;
    wait_cycles(3000);
    stop_background();
    aw_ready_pct = 100;
    w_ready_pct = 100;
    drain("reset_host mid-burst");
    apb_read(REG_STATUS, value);
    if (!value[1])
      fail("reset_host: STATUS.HOST_RESET not set");
    apb_write(REG_STATUS, 32'h2);
    apb_read(REG_STATUS, value);
    if (value[1])
      fail("reset_host: STATUS.HOST_RESET not cleared");
    check_counters("reset_host mid-burst");

    // sweep the reset over the commit crossing that follows a last beat
    for (int offset = 0; offset < 24; offset++) begin
      list.delete();
      flows[130].message(1200, 2048, list);
      send_list(list);
      wait_ended(list[0]);
      wait_cycles(offset);
      reset_host(HOST_RESET_CYCLES);
      wait_cycles(40);
      list.delete();
      flows[131].message(700, 2048, list);
      send_list(list);
      wait_written(list[0]);
      if (offset % 6 == 5)
        $display("reset_host: reset %0d cycles after a last beat passed", offset);
    end
    drain("reset_host");
    check_counters("reset_host");
  endtask

  // reset_apb: APB alone during an access, then all three together at the minimum length

  // Read ID from the first cycle after an APB reset. The synchronizer releases within 4 cycles,
  // and the transfer itself takes the setup cycle, the access cycle and the edge that starts it.
  task automatic first_access(output bit [31:0] read_data, output bit error, output bit done);
    realtime start;
    start = $realtime;
    apb_try(0, REG_ID, 0, read_data, error, done);
    if ($realtime - start > 7 * 10.0)
      fail($sformatf("APB access in the first cycle after an APB reset took %0.0f ns, more than 4 cycles after the setup",
                     $realtime - start));
  endtask

  task automatic test_reset_apb();
    int hits[$];
    int qps[$];
    wpe_packet list[$];
    bit [31:0] read_data;
    bit error;
    bit done;

    configure(2048, 64);
    for (int n = 0; n < 3; n++) begin
      add_flow(140 + n, 57'h0_B000_0000 + 57'(n * 1048576), 4, 1);
      hits.push_back(140 + n);
    end
    apb_write(REG_IDLE_TIMEOUT, 77);

    // reset APB in each cycle of a core register access, with traffic running
    start_background(hits, 1024);
    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          apb_try(0, REG_IDLE_TIMEOUT, 0, read_data, error, done);
          if (done && (error || read_data != 77))
            fail($sformatf("reset_apb: access finished across an APB reset with PSLVERR %0d, data %h", error, read_data));
        end
        begin
          repeat (offset + 1) @(posedge pclk);
          reset_apb(APB_RESET_CYCLES);
        end
      join

      // access in the first cycle after the reset
      first_access(read_data, error, done);
      if (!done || error || read_data != BLOCK_ID)
        fail($sformatf("reset_apb: ID read in the first cycle after an APB reset gave %h, PSLVERR %0d", read_data, error));
      apb_expect(REG_IDLE_TIMEOUT, 77, "IDLE_TIMEOUT after an APB reset");
      apb_expect(REG_IND_DATA, 0, "IND_DATA0 after an APB reset");
      if (offset % 4 == 3)
        $display("reset_apb: APB reset %0d cycles into an access passed", offset);
    end
    stop_background();
    drain("reset_apb");
    check_counters("reset_apb");

    // all three resets together, at random points of random traffic
    for (int round = 0; round < 6; round++) begin
      qps = hits;
      atu_delay_min = round % 2 == 1 ? 4000 : 24;
      atu_delay_max = round % 2 == 1 ? 4000 : 80;
      aw_ready_pct = 60;
      add_flow(150 + round, 57'h0_C000_0000 + 57'(round * 1048576), 2, 0);
      qps.push_back(150 + round);
      start_background(qps, 1024);
      wait_cycles($urandom_range(300, 3000));
      list.delete();
      flows[140].message(400, 1024, list);
      send_list(list);
      wait_ended(list[0]);
      wait_cycles(round * 3);
      stop_background();
      stream.queue.delete();
      $display("reset_apb: all three resets for %0d pclk cycles, round %0d", APB_RESET_CYCLES, round);
      reset_block(APB_RESET_CYCLES, $urandom_range(0, 9000) / 1000.0);
      atu_delay_min = 24;
      atu_delay_max = 80;
      aw_ready_pct = 100;
      first_access(read_data, error, done);
      if (!done || error || read_data != BLOCK_ID)
        fail("reset_apb: ID read in the first cycle after all resets failed");
      wait_init();
      check_reset_values("reset_apb");
      restore_core(hits, 2048);
      foreach (hits[n])
        for (int k = 0; k < 4; k++)
          map_page(hits[n], flows[hits[n]].base + 57'(k * 4096), 1);
      for (int n = 0; n < 6; n++)
        send_message(hits[n % 3], 900, 1024);
      drain("reset_apb block");
    end
    check_counters("reset_apb block");

    capture_case();
    restore_core(hits, 2048);
    foreach (hits[n])
      for (int k = 0; k < 4; k++)
        map_page(hits[n], flows[hits[n]].base + 57'(k * 4096), 1);
    for (int n = 0; n < 3; n++)
      send_message(hits[n], 900, 1024);
    drain("reset_apb after capture");
    check_counters("reset_apb after capture");
  endtask

  // Enter capture as the tester does, and give one window with the programmed pulse counts.
  task automatic capture_window(int core_pulses, int host_pulses);
    test_occ_core_pulses = 2'(core_pulses);
    test_occ_host_pulses = 2'(host_pulses);
    #(20ns);
    test_occ_trigger = 1;
    #(30ns);
    test_occ_trigger = 0;
    #(20ns);
  endtask

  // xlat_rsp_ready is a core flop that a core reset clears, and m_axi_awvalid follows a host
  // flop that holds a waiting address. Each must change only on a pulse programmed for its domain.
  task automatic capture_case();
    wpe_packet list[$];
    bit [31:0] read_data;
    bit error;
    bit done;
    int limit;
    logic [PA_BITS-1:0] waiting;

    // leave one address waiting for AWREADY
    host_hold = 1;
    send_message(140, 200, 1024);
    limit = 0;
    while (!m_axi_awvalid && limit < 2000) begin
      @(posedge host_clk);
      limit++;
    end
    if (!m_axi_awvalid)
      fail("capture: no address waiting before the capture windows");
    waiting = m_axi_awaddr;

    $display("reset_apb: capture windows with pulse counts of 0, 1 and 3");
    capture_on = 1;
    pclk_stop = 1;
    #(20ns);
    test_mode = 1;
    #(20ns);
    host_hold = 0;
    if (!xlat_rsp_ready)
      fail("capture: xlat_rsp_ready is low before the capture windows");

    // assert the core reset with both controllers closed, then give the core one pulse
    rst_core_n = 0;
    #(40ns);
    if (!xlat_rsp_ready)
      fail("capture: a core flop took the reset with no pulse programmed");
    capture_window(0, 0);
    if (!xlat_rsp_ready)
      fail("capture: a core flop took the reset in a window with the core count at 0");
    capture_window(1, 0);
    if (xlat_rsp_ready)
      fail("capture: one programmed pulse did not reach the core flops");

    // release the reset, which the core flops see only at the next pulse, here a count of 3 for two pulses
    rst_core_n = 1;
    #(40ns);
    if (xlat_rsp_ready)
      fail("capture: a core flop left reset with no pulse programmed");
    capture_window(3, 0);
    if (!xlat_rsp_ready)
      fail("capture: two programmed pulses did not take the core flops out of reset");

    // the host held through every core window with AWREADY high, and takes the address on its own pulse
    if (!m_axi_awvalid || m_axi_awaddr != waiting)
      fail("capture: the host took the waiting address with its count at 0");
    capture_window(0, 1);
    if (m_axi_awvalid && m_axi_awaddr == waiting)
      fail("capture: one programmed host pulse did not take the waiting address");

    // leave test mode with the clocks low, then reset the whole block
    test_mode = 0;
    #(20ns);
    pclk_stop = 0;
    reset_block(APB_RESET_CYCLES, 0.0);
    capture_on = 0;
    first_access(read_data, error, done);
    if (!done || error || read_data != BLOCK_ID)
      fail("capture: ID read in the first cycle after the block reset failed");
    wait_init();
    check_reset_values("reset_apb after capture");
  endtask

  // random: mixed traffic with faults, stalls and back-pressure from a seed

  task automatic test_random();
    wpe_packet list[$];
    wpe_packet plan[int][$];
    wpe_packet last_sent[int];
    int position[int];
    int qps[$];
    int qp;
    int pick;
    wpe_packet packet;
    wpe_packet bad;
    malform_e malform;
    int sent;
    longint stop;

    configure(2048, $urandom_range(16, 200));
    aw_ready_pct = $urandom_range(50, 100);
    w_ready_pct = $urandom_range(50, 100);
    atu_ready_pct = $urandom_range(50, 100);
    event_ready_pct = $urandom_range(30, 100);
    events_may_be_lost = event_ready_pct < 100;
    atu_delay_min = 24;
    atu_delay_max = 400;
    for (int n = 0; n < 12; n++) begin
      qp = 160 + n;
      add_flow(qp, 57'h0_D000_0000 + 57'(n * 1048576), 6, n % 3 != 0);
      flows[qp].ipv6 = $urandom_range(0, 1);
      flows[qp].skew = 70;
      qps.push_back(qp);
      position[qp] = 0;
    end
    $display("random: 12 QPs, AW %0d%%, W %0d%%, ATU %0d%%, event %0d%% ready", aw_ready_pct, w_ready_pct,
             atu_ready_pct, event_ready_pct);

    // each QP sends its plan in PSN order, with faults planted and recovered
    sent = 0;
    stop = core_cycle + 30000;
    while (core_cycle < stop) begin
      qp = qps[$urandom_range(0, qps.size() - 1)];
      if (stream.queue.size() > 3) begin
        @(posedge core_clk);
        continue;
      end

      // wait until the QP's packets have all started and any failure has settled
      if (last_sent.exists(qp) && (last_sent[qp].start_cycle == 0 || board.model.window_open(8'(qp), core_cycle))) begin
        @(posedge core_clk);
        continue;
      end

      // resume at the PSN that the model expects
      while (position[qp] > 0 && plan[qp][position[qp] - 1].psn - board.model.contexts[qp].expected_psn < PSN_HALF)
        position[qp]--;
      if (position[qp] >= plan[qp].size()) begin
        list.delete();
        flows[qp].message($urandom_range(1, 5000), 2048, list);
        plan[qp] = list;
        position[qp] = 0;
      end
      packet = plan[qp][position[qp]];
      if (packet.start_cycle != 0)
        packet = resend(packet);
      packet.idle_before = $urandom_range(0, 3) == 0 ? $urandom_range(0, 20) : 0;
      pick = $urandom_range(0, 99);
      if (pick < 4) begin
        packet.bad_icrc = 1;
        packet.build();
        send(packet);
        last_sent[qp] = packet;
        for (int n = position[qp] + 1; n < plan[qp].size() && n < position[qp] + 3; n++) begin
          last_sent[qp] = plan[qp][n].start_cycle != 0 ? resend(plan[qp][n]) : plan[qp][n];
          send(last_sent[qp]);
        end
        position[qp] = plan[qp].size();
      end else if (pick < 7 && position[qp] + 1 < plan[qp].size()) begin
        last_sent[qp] = resend(plan[qp][position[qp] + 1]);
        send(last_sent[qp]);
      end else if (pick < 9 && position[qp] > 0) begin
        last_sent[qp] = resend(plan[qp][position[qp] - 1]);
        send(last_sent[qp]);
      end else if (pick < 11) begin
        bad = resend(packet);
        do
          malform = malform_e'($urandom_range(1, 9));
        while (!malform_applies(malform, bad.ipv6));
        bad.malform = malform;
        bad.build();
        last_sent[qp] = bad;
        send(bad);
      end else if (pick < 13 && has_reth(packet.opcode)) begin
        bad = resend(packet);
        bad.rkey = bad.rkey ^ 32'h100;
        bad.build();
        last_sent[qp] = bad;
        send(bad);
      end else begin
        send(packet);
        last_sent[qp] = packet;
        position[qp]++;
      end
      sent++;
      if (sent % 200 == 0)
        $display("random: %0d packets sent by core cycle %0d", sent, core_cycle);
    end
    $display("random: %0d packets sent", sent);
    drain("random");
    check_counters("random");
  endtask

  // interleave: a probe outside the sign-off runs (tests/interleave/run.sh). COALESCE_SLOTS QPs
  // each get one message of 4 to 11 packets of +packet bytes, at offset 0 of a window with
  // +aligned=1 or at a random byte offset otherwise, and the packets go round robin, one per QP in
  // turn, back to back, with every page in the cache, IDLE_TIMEOUT 2000 and the host port always
  // ready. It prints the bursts against the windows that the messages touch, and the beats
  // accepted a cycle from the first beat to the last.
  longint interleave_last_beat;

  always @(posedge core_clk)
    if (s_axis_tvalid && s_axis_tready)
      interleave_last_beat = core_cycle;

  task automatic test_interleave();
    wpe_packet interleaved[int];
    wpe_packet list[$];
    int size;
    int aligned;
    int packets[int];
    int most;
    int offset;
    int windows;
    int bursts_before;
    longint beats_before;
    longint first_beat;
    longint beats;

    if (!$value$plusargs("packet=%d", size))
      size = 960;
    if (!$value$plusargs("aligned=%d", aligned))
      aligned = 1;
    configure(2048, 2000);
    windows = 0;
    most = 0;
    for (int n = 0; n < COALESCE_SLOTS; n++) begin
      add_flow(8'(40 + n), 57'h0_5000_0000 + 57'(n * 65536), 8, 1);
      offset = aligned ? 0 : $urandom_range(0, 511);
      flows[40 + n].cursor = flows[40 + n].base + 57'(offset);
      flows[40 + n].skew = 0;
      packets[n] = $urandom_range(4, 11);
      if (packets[n] > most)
        most = packets[n];
      windows += (offset + packets[n] * size - 1) / 512 + 1;
      list.delete();
      flows[40 + n].message(packets[n] * size, size, list);
      foreach (list[k])
        interleaved[k * COALESCE_SLOTS + n] = list[k];
    end
    $display("interleave: %0d QPs, %0d-byte packets, %s", COALESCE_SLOTS, size, aligned ? "messages 512-byte aligned" : "messages at random offsets");
    bursts_before = host_memory.burst_count;
    beats_before = stream.accepted_beats;
    for (int index = 0; index < most * COALESCE_SLOTS; index++)
      if (interleaved.exists(index))
        send(interleaved[index]);
    while (stream.accepted_beats == beats_before)
      @(posedge core_clk);
    first_beat = core_cycle;
    wait_stream_idle();
    beats = stream.accepted_beats - beats_before;
    drain("interleave");
    $display("interleave: bursts %0d for windows %0d, %0d beats in %0d cycles, %0.3f beats a cycle",
             host_memory.burst_count - bursts_before, windows, beats, interleave_last_beat - first_beat + 1,
             real'(beats) / real'(interleave_last_beat - first_beat + 1));
  endtask

  // small_packets: a probe outside the sign-off runs (tests/small_packets/run.sh)
  // Only packets of +packet bytes at +offset in every window, back to back, with the QPs of
  // +qps taking turns. The last window of a region is skipped when the payload would run past
  // the region's end, because those bytes lie outside the key's bounds.
  task automatic test_small_packets();
    wpe_packet packet;
    int size;
    int offset;
    int qp_count;
    int settle_cycles;
    int window_cycles;
    int windows;
    int next_window[int];
    int turn;
    int qp;
    longint beats_before;
    longint packets_before;
    longint window_start;
    longint beats_in_window;
    longint packets_in_window;
    longint stall_cycles;
    real percent;

    if (!$value$plusargs("packet=%d", size))
      size = 4;
    if (!$value$plusargs("offset=%d", offset))
      offset = 510;
    if (!$value$plusargs("qps=%d", qp_count))
      qp_count = 1;
    settle_cycles = 1000;
    window_cycles = 12000;
    configure(2048, 64);
    for (int n = 0; n < qp_count; n++) begin
      add_flow(8'(60 + n), 57'h0_6000_0000 + 57'(n * 65536), 8, 1);
      next_window[60 + n] = 0;
    end
    windows = (8 * 4096 - offset - size) / 512 + 1;
    $display("small_packets: %0d-byte Only packets at window offset %0d, %0d QPs, %0d windows a region",
             size, offset, qp_count, windows);

    // keep the stream full through the settling time, the window and a little more
    turn = 0;
    window_start = 0;
    fork
      begin
        while (window_start == 0 || core_cycle < window_start + window_cycles + 200) begin
          if (stream.queue.size() < 6) begin
            qp = 60 + turn;
            turn = (turn + 1) % qp_count;
            packet = flows[qp].packet(OP_ONLY, size, flows[qp].base + 57'(next_window[qp] * 512 + offset), size,
                                      board.make_message());
            packet.build();
            send(packet);
            next_window[qp] = (next_window[qp] + 1) % windows;
          end
          @(posedge core_clk);
        end
      end
      begin
        while (stream.accepted_beats == 0)
          @(posedge core_clk);
        wait_cycles(settle_cycles);
        window_start = core_cycle;
        beats_before = stream.accepted_beats;
        packets_before = board.outcomes.exists(OUTCOME_COMMIT) ? board.outcomes[OUTCOME_COMMIT] : 0;
        stall_cycles = 0;
        $display("small_packets: window opens at core cycle %0d", window_start);
        repeat (window_cycles) begin
          @(posedge core_clk);
          if (s_axis_tvalid && !s_axis_tready)
            stall_cycles++;
        end
        beats_in_window = stream.accepted_beats - beats_before;
        packets_in_window = board.outcomes[OUTCOME_COMMIT] - packets_before;
        $display("small_packets: window closes at core cycle %0d with %0d beats accepted", core_cycle,
                 beats_in_window);
      end
    join

    // check every byte and counter, then print the rate
    wait_stream_idle();
    drain("small_packets");
    if (board.outcomes.size() != 1 || !board.outcomes.exists(OUTCOME_COMMIT))
      fail($sformatf("small_packets: a packet was not committed, outcomes%s", board.outcome_summary()));
    if (board.atu_requests != 0)
      fail($sformatf("small_packets: %0d translation requests although every page was preloaded", board.atu_requests));
    check_counters("small_packets");
    percent = 100.0 * real'(beats_in_window) / real'(window_cycles);
    $display("small_packets: %0d packets started and %0d stall cycles in the window", packets_in_window, stall_cycles);
    $display("small_packets: beats accepted in %0.2f%% of %0d cycles, packet %0d offset %0d qps %0d",
             percent, window_cycles, size, offset, qp_count);
  endtask

  // run

  initial begin
    string test;
    string failure;
    int seed;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    next_frame = 40'h0_0010_0000;
    $display("wpe_tb: test %s, core period %0.3f ns", test, core_period_ns_arg);

    // check the packet builder against the second CRC form
    if (!board.model.self_test(failure))
      fail($sformatf("model: %s", failure));
    $display("wpe_tb: ICRC of built packets checks against the unreflected CRC");

    // leave reset together and wait for the sweep
    #(200ns);
    rst_core_n = 1;
    rst_host_n = 1;
    rst_apb_n = 1;
    #(50ns);
    started = 1;
    wait_init();

    case (test)
      "workload":   test_workload();
      "icrc":       test_icrc();
      "sequence":   test_sequence();
      "keys":       test_keys();
      "xlat":       test_xlat();
      "malformed":  test_malformed();
      "coalesce":   test_coalesce();
      "apb":        test_apb();
      "reset_core": test_reset_core();
      "reset_host": test_reset_host();
      "reset_apb":  test_reset_apb();
      "random":     test_random();
      "interleave": test_interleave();
      "small_packets": test_small_packets();
      default:      fail($sformatf("unknown test %s", test));
    endcase

    $display("wpe_tb: test %s finished at %0.1f us, %0d packets", test, $realtime / 1000.0, board.next_id - 1);
    foreach (deferred[n])
      fail(deferred[n]);
    $display("BENCH PASS");
    $finish;
  end

endmodule
