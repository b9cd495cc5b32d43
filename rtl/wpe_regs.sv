// Register block

module wpe_regs
  import wpe_pkg::*;
(
  input  logic                     pclk,
  input  logic                     apb_rst,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [15:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,
  input  logic                     core_clk,
  input  logic                     core_rst,
  input  logic                     host_clk,
  input  logic                     host_rst,
  output logic                     cfg_enable,
  output logic [LEN_BITS-1:0]      cfg_mtu,
  output logic [15:0]              cfg_idle_timeout,
  output logic                     ind_req_valid,
  output logic [1:0]               ind_req_table,
  output logic [7:0]               ind_req_index,
  output logic                     ind_req_write,
  output logic [127:0]             ind_req_wdata,
  input  logic                     ind_rsp_valid,
  input  logic [127:0]             ind_rsp_rdata,
  input  logic [CORE_COUNTERS-1:0] core_count,
  input  logic [HOST_COUNTERS-1:0] host_count,
  input  logic                     init_busy,
  input  logic                     host_reset_seen,
  input  logic                     commit_lat_valid,
  input  logic [7:0]               commit_lat_cycles
);

  localparam logic [31:0]         BLOCK_ID           = 32'h5750_4501;
  localparam logic [LEN_BITS-1:0] MTU_RESET          = LEN_BITS'(1024);
  localparam logic [15:0]         IDLE_TIMEOUT_RESET = 16'd64;

  // word index of a core register, address bits 6:2
  localparam logic [4:0] INDEX_CONTROL      = 5'd1;
  localparam logic [4:0] INDEX_MTU          = 5'd2;
  localparam logic [4:0] INDEX_IDLE_TIMEOUT = 5'd3;
  localparam logic [4:0] INDEX_STATUS       = 5'd4;
  localparam logic [4:0] INDEX_LATENCY_MAX  = 5'd5;

  typedef enum logic [2:0] {
    TARGET_LOCAL,
    TARGET_CORE,
    TARGET_HOST,
    TARGET_INDIRECT,
    TARGET_UNMAPPED
  } target_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_START,
    ACCESS_WAIT
  } access_t;

  // APB domain state
  access_t      access_state;
  logic         access_host;
  logic         core_request;
  logic         host_request;
  logic [4:0]   request_index;
  logic         request_write;
  logic [31:0]  request_wdata;
  logic         request_indirect;
  logic [7:0]   ind_index;
  logic [1:0]   ind_table;
  logic         ind_write;
  logic [127:0] ind_data;

  // core domain state
  logic         core_armed;
  logic         core_acknowledge;
  logic [127:0] core_data;
  logic         status_host_reset;
  logic [7:0]   latency_max;
  logic [15:0]  core_low   [CORE_COUNTERS];
  logic [15:0]  core_high  [CORE_COUNTERS];
  logic [CORE_COUNTERS-1:0] core_carry;
  logic         core_reply_due;

  // host domain state
  logic         host_armed;
  logic         host_acknowledge;
  logic [31:0]  host_data;
  logic [15:0]  host_low   [HOST_COUNTERS];
  logic [15:0]  host_high  [HOST_COUNTERS];
  logic [HOST_COUNTERS-1:0] host_carry;
  logic         host_reply_due;

  // crossings into the APB domain
  logic [1:0] core_reply;
  logic [1:0] host_reply;
  logic       core_acknowledged;
  logic       core_in_reset;
  logic       host_acknowledged;
  logic       host_in_reset;

  wpe_sync #(
    .STAGES (3),
    .WIDTH  (2)
  ) u_core_reply_sync (
    .clk (pclk),
    .d   ({core_rst, core_acknowledge}),
    .q   (core_reply)
  );

  wpe_sync #(
    .STAGES (3),
    .WIDTH  (2)
  ) u_host_reply_sync (
    .clk (pclk),
    .d   ({host_rst, host_acknowledge}),
    .q   (host_reply)
  );

  assign core_acknowledged = core_reply[0];
  assign core_in_reset     = core_reply[1];
  assign host_acknowledged = host_reply[0];
  assign host_in_reset     = host_reply[1];

  // address decode
  target_t     decode_target;
  logic        decode_host;
  logic        decode_in_reset;
  logic        decode_acknowledged;
  logic [31:0] local_read_value;

  always_comb begin
    decode_target = TARGET_UNMAPPED;
    if (apb_paddr[1:0] == 2'b00) begin
      case (apb_paddr[15:2]) inside
        14'h000:           decode_target = TARGET_LOCAL;
        [14'h001:14'h005]: decode_target = TARGET_CORE;
        [14'h008:14'h017]: decode_target = TARGET_CORE;
        [14'h020:14'h022]: decode_target = TARGET_HOST;
        14'h040:           decode_target = apb_pwrite ? TARGET_INDIRECT : TARGET_LOCAL;
        [14'h044:14'h047]: decode_target = TARGET_LOCAL;
        default:           decode_target = TARGET_UNMAPPED;
      endcase
    end
  end

  assign decode_host         = decode_target == TARGET_HOST;
  assign decode_in_reset     = decode_host ? host_in_reset : core_in_reset;
  assign decode_acknowledged = decode_host ? host_acknowledged : core_acknowledged;

  always_comb begin
    case (apb_paddr[8:2])
      7'h00:   local_read_value = BLOCK_ID;
      7'h40:   local_read_value = {15'd0, ind_write, 6'd0, ind_table, ind_index};
      7'h44:   local_read_value = ind_data[31:0];
      7'h45:   local_read_value = ind_data[63:32];
      7'h46:   local_read_value = ind_data[95:64];
      7'h47:   local_read_value = ind_data[127:96];
      default: local_read_value = '0;
    endcase
  end

  // access sequencer
  logic [1:0]  apb_settled;
  logic        apb_start;
  logic        target_in_reset;
  logic        target_acknowledged;
  logic [31:0] target_read_value;

  // An access starts in the access phase of a transfer, with PSEL and PENABLE high.
  // Hold off two cycles after reset so that a domain released with this one no longer shows its reset.
  assign apb_start = (access_state == ACCESS_IDLE) & apb_psel & apb_penable & ~apb_pready & apb_settled[1];

  assign target_in_reset     = access_host ? host_in_reset : core_in_reset;
  assign target_acknowledged = access_host ? host_acknowledged : core_acknowledged;
  assign target_read_value   = access_host ? host_data : core_data[31:0];

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      apb_settled  <= 2'b00;
      access_state <= ACCESS_IDLE;
      access_host  <= 1'b0;
      core_request <= 1'b0;
      host_request <= 1'b0;
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;
      apb_prdata   <= '0;
      ind_index    <= '0;
      ind_table    <= '0;
      ind_write    <= 1'b0;
      ind_data     <= '0;
    end else begin
      apb_settled <= {apb_settled[0], 1'b1};
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;

      case (access_state)
        ACCESS_IDLE: begin
          if (apb_start) begin
            case (decode_target)
              TARGET_LOCAL: begin
                apb_pready <= 1'b1;
                apb_prdata <= apb_pwrite ? '0 : local_read_value;
                if (apb_pwrite && apb_paddr[8]) begin
                  case (apb_paddr[3:2])
                    2'd0:    ind_data[31:0]   <= apb_pwdata;
                    2'd1:    ind_data[63:32]  <= apb_pwdata;
                    2'd2:    ind_data[95:64]  <= apb_pwdata;
                    default: ind_data[127:96] <= apb_pwdata;
                  endcase
                end
              end

              TARGET_UNMAPPED: begin
                apb_pready  <= 1'b1;
                apb_pslverr <= 1'b1;
                apb_prdata  <= '0;
              end

              default: begin
                if (decode_in_reset) begin
                  apb_pready  <= 1'b1;
                  apb_pslverr <= 1'b1;
                  apb_prdata  <= '0;
                end else begin
                  access_host <= decode_host;
                  if (decode_target == TARGET_INDIRECT) begin
                    ind_index <= apb_pwdata[7:0];
                    ind_table <= apb_pwdata[9:8];
                    ind_write <= apb_pwdata[16];
                  end

                  // Wait for a reply left high by the last access to fall first.
                  if (decode_acknowledged) begin
                    access_state <= ACCESS_START;
                  end else begin
                    core_request <= !decode_host;
                    host_request <= decode_host;
                    access_state <= ACCESS_WAIT;
                  end
                end
              end
            endcase
          end
        end

        ACCESS_START: begin
          if (target_in_reset) begin
            apb_pready   <= 1'b1;
            apb_pslverr  <= 1'b1;
            apb_prdata   <= '0;
            access_state <= ACCESS_IDLE;
          end else if (!target_acknowledged) begin
            core_request <= !access_host;
            host_request <= access_host;
            access_state <= ACCESS_WAIT;
          end
        end

        default: begin
          if (target_acknowledged) begin
            apb_pready   <= 1'b1;
            apb_prdata   <= request_write ? '0 : target_read_value;
            core_request <= 1'b0;
            host_request <= 1'b0;
            access_state <= ACCESS_IDLE;
            if (request_indirect && !ind_write) begin
              ind_data <= core_data;
            end
          end else if (target_in_reset) begin
            apb_pready   <= 1'b1;
            apb_pslverr  <= 1'b1;
            apb_prdata   <= '0;
            core_request <= 1'b0;
            host_request <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Leave the request fields without reset so that an APB reset never changes them under a domain still sampling them.
  always_ff @(posedge pclk) begin
    if (apb_start) begin
      request_index    <= apb_paddr[6:2];
      request_write    <= apb_pwrite;
      request_wdata    <= apb_pwdata;
      request_indirect <= decode_target == TARGET_INDIRECT;
    end
  end

  // core request synchronizer
  logic core_request_synced;
  logic core_start;
  logic core_register_start;
  logic core_done;

  wpe_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_core_request_sync (
    .clk (core_clk),
    .d   (core_request),
    .q   (core_request_synced)
  );

  // Take a request only after its line was seen low, so that one withdrawn during an indirect access gets no reply.
  assign core_start          = core_request_synced & core_armed & ~ind_req_valid;
  assign core_register_start = core_start & ~request_indirect;
  assign core_done           = ind_req_valid & ind_rsp_valid;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_armed       <= 1'b1;
      core_acknowledge <= 1'b0;
      core_reply_due   <= 1'b0;
      ind_req_valid    <= 1'b0;
    end else begin
      if (!core_request_synced) begin
        core_armed <= 1'b1;
      end else if (core_start) begin
        core_armed <= 1'b0;
      end

      if (!core_request_synced) begin
        core_acknowledge <= 1'b0;
      end else if (core_reply_due || (core_done && !core_armed)) begin
        core_acknowledge <= 1'b1;
      end

      core_reply_due <= core_register_start;

      if (core_start && request_indirect) begin
        ind_req_valid <= 1'b1;
      end else if (core_done) begin
        ind_req_valid <= 1'b0;
      end
    end
  end

  // indirect request fields
  always_ff @(posedge core_clk) begin
    if (core_start && request_indirect) begin
      ind_req_table <= ind_table;
      ind_req_index <= ind_index;
      ind_req_write <= ind_write;
    end
  end

  // core register read
  logic [31:0] core_read_value;
  logic [3:0]  core_counter_index;
  logic [15:0] core_read_high;

  assign core_counter_index = {request_index[4], request_index[2:0]};
  assign core_read_high     = (request_index[4] | request_index[3]) ? core_high[core_counter_index] : core_data[31:16];

  always_comb begin
    case (request_index)
      INDEX_CONTROL:      core_read_value = {31'd0, cfg_enable};
      INDEX_MTU:          core_read_value = {{(32 - LEN_BITS){1'b0}}, cfg_mtu};
      INDEX_IDLE_TIMEOUT: core_read_value = {16'd0, cfg_idle_timeout};
      INDEX_STATUS:       core_read_value = {30'd0, status_host_reset, init_busy};
      INDEX_LATENCY_MAX:  core_read_value = {24'd0, latency_max};
      default:            core_read_value = {16'd0, core_low[core_counter_index]};
    endcase
  end

  // Hold the write data, then the read data, in one register.
  // A counter's upper half is taken a cycle after its lower half, when it has
  // added the carry that was due at the read, so the value is exact. The reply
  // waits for it.
  always_ff @(posedge core_clk) begin
    if (core_start && request_indirect) begin
      core_data <= ind_data;
    end else if (core_register_start) begin
      core_data[31:0] <= core_read_value;
    end else if (core_reply_due) begin
      core_data[31:16] <= core_read_high;
    end else if (core_done && !ind_req_write) begin
      core_data <= ind_rsp_rdata;
    end
  end

  assign ind_req_wdata = core_data;

  // configuration registers
  logic                core_write;
  logic [LEN_BITS-1:0] mtu_clamped;

  assign core_write  = core_register_start & request_write;
  assign mtu_clamped = (request_wdata > MTU_MAX) ? LEN_BITS'(MTU_MAX) : request_wdata[LEN_BITS-1:0];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_enable       <= 1'b0;
      cfg_mtu          <= MTU_RESET;
      cfg_idle_timeout <= IDLE_TIMEOUT_RESET;
    end else if (core_write) begin
      case (request_index)
        INDEX_CONTROL:      cfg_enable       <= request_wdata[0];
        INDEX_MTU:          cfg_mtu          <= mtu_clamped;
        INDEX_IDLE_TIMEOUT: cfg_idle_timeout <= request_wdata[15:0];
        default:            ;
      endcase
    end
  end

  // status, set wins over the write-one clear
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status_host_reset <= 1'b0;
    end else if (host_reset_seen) begin
      status_host_reset <= 1'b1;
    end else if (core_write && request_index == INDEX_STATUS && request_wdata[1]) begin
      status_host_reset <= 1'b0;
    end
  end

  // Restart the maximum from the sample of the reading cycle so that none is lost.
  logic latency_read;

  assign latency_read = core_register_start & ~request_write & (request_index == INDEX_LATENCY_MAX);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      latency_max <= '0;
    end else if (latency_read) begin
      latency_max <= commit_lat_valid ? commit_lat_cycles : 8'd0;
    end else if (commit_lat_valid && commit_lat_cycles > latency_max) begin
      latency_max <= commit_lat_cycles;
    end
  end

  // core counters
  // The upper half counts the lower half's carry one cycle late, to keep
  // the carry chain within a cycle.
  always_ff @(posedge core_clk) begin
    for (int n = 0; n < CORE_COUNTERS; n++) begin
      if (core_rst) begin
        core_low[n]   <= '0;
        core_high[n]  <= '0;
        core_carry[n] <= 1'b0;
      end else begin
        core_carry[n] <= core_count[n] & (&core_low[n]);
        if (core_count[n]) begin
          core_low[n] <= core_low[n] + 16'd1;
        end
        if (core_carry[n]) begin
          core_high[n] <= core_high[n] + 16'd1;
        end
      end
    end
  end

  // host request synchronizer
  logic host_request_synced;
  logic host_start;

  wpe_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_host_request_sync (
    .clk (host_clk),
    .d   (host_request),
    .q   (host_request_synced)
  );

  assign host_start = host_request_synced & host_armed;

  always_ff @(posedge host_clk) begin
    if (host_rst) begin
      host_armed       <= 1'b1;
      host_acknowledge <= 1'b0;
      host_reply_due   <= 1'b0;
    end else begin
      host_reply_due <= host_start;
      if (!host_request_synced) begin
        host_armed       <= 1'b1;
        host_acknowledge <= 1'b0;
      end else if (host_start) begin
        host_armed <= 1'b0;
      end else if (host_reply_due) begin
        host_acknowledge <= 1'b1;
      end
    end
  end

  // host counter read
  // Take the upper half a cycle late, as for the core counters.
  logic [1:0] host_counter_index;

  assign host_counter_index = (request_index[1:0] == 2'd3) ? 2'd2 : request_index[1:0];

  always_ff @(posedge host_clk) begin
    if (host_start) begin
      host_data[15:0] <= host_low[host_counter_index];
    end else if (host_reply_due) begin
      host_data[31:16] <= host_high[host_counter_index];
    end
  end

  // host counters
  always_ff @(posedge host_clk) begin
    for (int n = 0; n < HOST_COUNTERS; n++) begin
      if (host_rst) begin
        host_low[n]   <= '0;
        host_high[n]  <= '0;
        host_carry[n] <= 1'b0;
      end else begin
        host_carry[n] <= host_count[n] & (&host_low[n]);
        if (host_count[n]) begin
          host_low[n] <= host_low[n] + 16'd1;
        end
        if (host_carry[n]) begin
          host_high[n] <= host_high[n] + 16'd1;
        end
      end
    end
  end

endmodule
