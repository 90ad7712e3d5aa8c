module gbx_regs #(
  parameter int RX_LANES = 16
) (
  input  logic                    reg_clk,
  input  logic                    reg_rst_n,
  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [11:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    core_rst_n_raw,
  input  logic                    scan_mode,

  output logic                    core_clear,
  output logic                    link_enable,
  output logic [4:0]              cfg_rx_lanes,
  output logic [3:0]              cfg_tx_lanes,
  output logic [3:0]              cfg_lrx_log2,
  output logic [3:0]              cfg_ltx_log2,
  output logic [RX_LANES-1:0]     rx_lane_enable,
  output logic [7:0]              tx_lane_enable,

  input  logic [RX_LANES-1:0]     lane_locked,
  input  logic [RX_LANES-1:0]     lane_aligned,
  input  logic                    aligned,
  input  logic                    align_error,
  input  logic                    link_up,
  input  logic                    tx_skew_error,
  input  logic [RX_LANES*16-1:0]  lane_crc_errors,
  input  logic [RX_LANES*8-1:0]   lane_header_errors,
  input  logic [7:0]              row_latency_max
);

  localparam int TX_LANES = 8;

  localparam logic [31:0] ID_VALUE = {16'h4B47, 8'(RX_LANES), 8'(TX_LANES)};
  localparam logic [31:0] CORE_IN_RESET_VALUE = 32'h8000_0000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_LINK_CFG = 12'h008;
  localparam logic [11:0] ADDR_FRAME_CFG = 12'h00C;
  localparam logic [11:0] ADDR_PORT_STATUS = 12'h010;

  localparam logic [4:0] DEFAULT_RX_LANES = 5'(RX_LANES);
  localparam logic [1:0] DEFAULT_RX_RATE = 2'd2;
  localparam logic [3:0] DEFAULT_TX_LANES = 4'd8;
  localparam logic [3:0] DEFAULT_FRAME_LOG2 = 4'd7;

  localparam logic [2:0] RESTART_CYCLES = 3'd4;

  // largest N that M transmit lanes carry at one receive rate:
  // M x 825 x 5000 >= N x rate x 5001, with rates in units of 1/32 Gb/s
  function automatic logic [15:0][4:0] rx_lane_limits(int rate_units);
    logic [15:0][4:0] limits;
    for (int tx = 0; tx < 16; tx++) begin
      int limit;
      limit = tx * 825 * 5000 / (rate_units * 5001);
      limits[tx] = 5'(limit > 31 ? 31 : limit);
    end
    return limits;
  endfunction

  localparam logic [15:0][4:0] LIMITS_6G25 = rx_lane_limits(200);
  localparam logic [15:0][4:0] LIMITS_10G3125 = rx_lane_limits(330);
  localparam logic [15:0][4:0] LIMITS_12G5 = rx_lane_limits(400);

  // core reset as seen on reg_clk
  logic core_running;

  gbx_reset_sync u_core_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (core_rst_n_raw),
    .scan_mode (scan_mode),
    .rst_n_out (core_running)
  );

  // levels from the core
  logic settings_ack;
  logic status_ack;
  logic settings_ask;
  logic settings_ack_seen;
  logic status_ack_seen;
  logic settings_ask_seen;

  // no clear, so that after a reset of this side alone the core's true levels are seen
  gbx_sync #(
    .WIDTH (3)
  ) u_core_level_sync (
    .clk   (reg_clk),
    .clear (1'b0),
    .d     ({settings_ack, status_ack, settings_ask}),
    .q     ({settings_ack_seen, status_ack_seen, settings_ask_seen})
  );

  // settings shadow
  logic [4:0] shadow_rx_lanes;
  logic [1:0] shadow_rx_rate;
  logic [3:0] shadow_tx_lanes;
  logic [3:0] shadow_lrx_log2;
  logic [3:0] shadow_ltx_log2;
  logic [4:0] rx_lane_limit;
  logic       shadow_fits;
  logic       shadow_valid;

  always_comb begin
    case (shadow_rx_rate)
      2'd0:    rx_lane_limit = LIMITS_6G25[shadow_tx_lanes];
      2'd1:    rx_lane_limit = LIMITS_10G3125[shadow_tx_lanes];
      default: rx_lane_limit = LIMITS_12G5[shadow_tx_lanes];
    endcase
  end

  assign shadow_fits = shadow_rx_lanes >= 5'd4
                      && shadow_rx_lanes <= 5'(RX_LANES)
                      && shadow_tx_lanes >= 4'd2
                      && shadow_tx_lanes <= 4'(TX_LANES)
                      && shadow_rx_rate != 2'd3
                      && shadow_lrx_log2 >= 4'd7
                      && shadow_lrx_log2 <= 4'd13
                      && shadow_ltx_log2 >= 4'd7
                      && shadow_ltx_log2 <= 4'd13
                      && shadow_ltx_log2 >= shadow_lrx_log2
                      && shadow_rx_lanes <= rx_lane_limit;

  // registered, so that the settings bus comes from flops alone
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      shadow_valid <= 1'b1;
    end else begin
      shadow_valid <= shadow_fits;
    end
  end

  // the settings bus is the shadow itself, frozen while a capture is pending
  logic [19:0] settings_bus;

  assign settings_bus = {shadow_valid, shadow_ltx_log2, shadow_lrx_log2, shadow_tx_lanes, shadow_rx_rate, shadow_rx_lanes};

  // address decode
  logic request_new;
  logic addr_core;
  logic addr_core_word;
  logic settings_write;
  logic status_read;
  logic restart_pending;
  logic capture_waiting;
  logic settings_req;
  logic status_req;
  logic local_done;
  logic status_done;

  assign request_new = reg_req & ~reg_ack;
  assign addr_core = reg_addr[11:8] == 4'h1;
  assign addr_core_word = addr_core & (reg_addr[1:0] == 2'b00);
  assign settings_write = reg_we & (reg_addr == ADDR_LINK_CFG || reg_addr == ADDR_FRAME_CFG);
  assign status_read = ~reg_we & addr_core_word & core_running;

  // shadow writes wait for a pending capture, except while the core is in reset
  assign capture_waiting = restart_pending & core_running;

  assign local_done = request_new & ~status_read & ~(settings_write & capture_waiting);
  assign status_done = request_new & status_read & status_req & status_ack_seen;

  // local read data
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    case (reg_addr)
      ADDR_ID:          local_rdata = ID_VALUE;
      ADDR_CONTROL:     local_rdata[0] = restart_pending;
      ADDR_LINK_CFG:    local_rdata = {12'b0, shadow_tx_lanes, 6'b0, shadow_rx_rate, 3'b0, shadow_rx_lanes};
      ADDR_FRAME_CFG:   local_rdata = {20'b0, shadow_ltx_log2, 4'b0, shadow_lrx_log2};
      ADDR_PORT_STATUS: local_rdata = {29'b0, ~core_running, capture_waiting, shadow_valid};
      default:          local_rdata = addr_core & ~core_running ? CORE_IN_RESET_VALUE : '0;
    endcase
  end

  // acknowledge and read data
  logic [23:0] status_data;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= local_done | status_done;
      if (status_done) begin
        reg_rdata <= {8'b0, status_data};
      end else if (local_done & ~reg_we) begin
        reg_rdata <= local_rdata;
      end else begin
        reg_rdata <= '0;
      end
    end
  end

  // shadow registers
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      shadow_rx_lanes <= DEFAULT_RX_LANES;
      shadow_rx_rate <= DEFAULT_RX_RATE;
      shadow_tx_lanes <= DEFAULT_TX_LANES;
      shadow_lrx_log2 <= DEFAULT_FRAME_LOG2;
      shadow_ltx_log2 <= DEFAULT_FRAME_LOG2;
    end else if (local_done & reg_we) begin
      if (reg_addr == ADDR_LINK_CFG) begin
        shadow_rx_lanes <= reg_wdata[4:0];
        shadow_rx_rate <= reg_wdata[9:8];
        shadow_tx_lanes <= reg_wdata[19:16];
      end
      if (reg_addr == ADDR_FRAME_CFG) begin
        shadow_lrx_log2 <= reg_wdata[3:0];
        shadow_ltx_log2 <= reg_wdata[11:8];
      end
    end
  end

  // settings handshake, register side
  logic settings_idle;
  logic settings_taken;
  logic restart_write;

  assign settings_idle = ~settings_req & ~settings_ack_seen;
  assign settings_taken = settings_req & settings_ack_seen;
  assign restart_write = local_done & reg_we & (reg_addr == ADDR_CONTROL) & reg_wdata[0];

  // a restart written before the core took the settings is served by that capture
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      restart_pending <= 1'b0;
    end else if (settings_taken & core_running) begin
      restart_pending <= 1'b0;
    end else if (restart_write | (settings_ask_seen & settings_idle & core_running)) begin
      restart_pending <= 1'b1;
    end
  end

  // a request is raised only once the core has dropped its acknowledge, and
  // never in the cycle after a transfer, while shadow_valid may still lag a write
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      settings_req <= 1'b0;
    end else if (~core_running | settings_taken) begin
      settings_req <= 1'b0;
    end else if (restart_pending & settings_idle & ~reg_ack) begin
      settings_req <= 1'b1;
    end
  end

  // status read handshake, register side
  logic [5:0] status_addr;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      status_req <= 1'b0;
    end else if (~core_running | ~reg_req | status_done) begin
      status_req <= 1'b0;
    end else if (request_new & status_read & ~status_ack_seen) begin
      status_req <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (request_new & status_read & ~status_req) begin
      status_addr <= reg_addr[7:2];
    end
  end

  // requests from the register side
  logic settings_req_seen;
  logic status_req_seen;
  logic settings_req_last;
  logic status_req_last;
  logic settings_take;
  logic status_take;

  // no clear, so that after a core reset a request still high is not taken for a new one
  gbx_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk   (core_clk),
    .clear (1'b0),
    .d     ({settings_req, status_req}),
    .q     ({settings_req_seen, status_req_seen})
  );

  // the reset value of 1 makes the core wait to see each request low after its reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settings_req_last <= 1'b1;
      status_req_last <= 1'b1;
    end else begin
      settings_req_last <= settings_req_seen;
      status_req_last <= status_req_seen;
    end
  end

  assign settings_take = settings_req_seen & ~settings_req_last;
  assign status_take = status_req_seen & ~status_req_last;

  // settings handshake, core side
  logic settings_done;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settings_ack <= 1'b0;
      settings_done <= 1'b0;
      settings_ask <= 1'b0;
    end else begin
      settings_ack <= settings_take | (settings_ack & settings_req_seen);
      settings_done <= settings_done | settings_take;
      settings_ask <= ~settings_done & ~settings_take;
    end
  end

  // applied settings
  logic [1:0] cfg_rx_rate;
  logic       cfg_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_rx_lanes <= DEFAULT_RX_LANES;
      cfg_rx_rate <= DEFAULT_RX_RATE;
      cfg_tx_lanes <= DEFAULT_TX_LANES;
      cfg_lrx_log2 <= DEFAULT_FRAME_LOG2;
      cfg_ltx_log2 <= DEFAULT_FRAME_LOG2;
      cfg_valid <= 1'b1;
    end else if (settings_take) begin
      {cfg_valid, cfg_ltx_log2, cfg_lrx_log2, cfg_tx_lanes, cfg_rx_rate, cfg_rx_lanes} <= settings_bus;
    end
  end

  // restart sequence
  // the lane clock gates latch their enable, so every enable rises a cycle
  // ahead of the clear and stays up until the last clear edge
  logic [2:0] restart_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      restart_count <= '0;
    end else if (settings_take) begin
      restart_count <= RESTART_CYCLES;
    end else if (restart_count != '0) begin
      restart_count <= restart_count - 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_clear <= 1'b1;
    end else begin
      core_clear <= restart_count >= 3'd2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n | settings_take) begin
      link_enable <= 1'b0;
    end else if (restart_count == 3'd1) begin
      link_enable <= cfg_valid;
    end
  end

  // lane clock enables
  logic [RX_LANES-1:0] rx_lane_active;
  logic [TX_LANES-1:0] tx_lane_active;

  always_comb begin
    for (int lane = 0; lane < RX_LANES; lane++) begin
      rx_lane_active[lane] = cfg_valid & (5'(lane) < cfg_rx_lanes);
    end
    for (int lane = 0; lane < TX_LANES; lane++) begin
      tx_lane_active[lane] = cfg_valid & (4'(lane) < cfg_tx_lanes);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n | settings_take | (restart_count >= 3'd2)) begin
      rx_lane_enable <= '1;
      tx_lane_enable <= '1;
    end else if (restart_count == 3'd1) begin
      rx_lane_enable <= rx_lane_active;
      tx_lane_enable <= tx_lane_active;
    end else if (!link_enable) begin
      rx_lane_enable <= '0;
      tx_lane_enable <= '0;
    end
  end

  // core registers, all within bits 23:0
  // the address is taken into the core first, so that the crossing is flop to flop
  // and the read mux has a whole core_clk cycle
  logic [5:0]  status_select;
  logic        status_load;
  logic [23:0] core_rdata;

  always_ff @(posedge core_clk) begin
    if (status_take) begin
      status_select <= status_addr;
    end
  end

  always_comb begin
    core_rdata = '0;
    case (status_select)
      6'h00: core_rdata = {4'b0, cfg_tx_lanes, 3'b0, cfg_rx_lanes, 3'b0, tx_skew_error, aligned, align_error, ~cfg_valid, link_up};
      6'h01: core_rdata = {6'b0, cfg_rx_rate, 4'b0, cfg_ltx_log2, 4'b0, cfg_lrx_log2};
      6'h02: core_rdata = 24'(lane_locked);
      6'h03: core_rdata = 24'(lane_aligned);
      6'h04: core_rdata = {16'b0, row_latency_max};
      default: begin
        for (int lane = 0; lane < RX_LANES; lane++) begin
          if (status_select == 6'h10 + 6'(lane)) begin
            core_rdata = {lane_header_errors[lane*8 +: 8], lane_crc_errors[lane*16 +: 16]};
          end
        end
      end
    endcase
  end

  // status read handshake, core side
  always_ff @(posedge core_clk) begin
    if (status_load) begin
      status_data <= core_rdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_load <= 1'b0;
      status_ack <= 1'b0;
    end else begin
      status_load <= status_take;
      status_ack <= status_load | (status_ack & status_req_seen);
    end
  end

endmodule
