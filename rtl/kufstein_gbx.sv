module kufstein_gbx #(
  parameter int RX_LANES = 12
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  input  logic [RX_LANES*67-1:0]  rx_word,
  input  logic [RX_LANES-1:0]     rx_valid,

  output logic [8*67-1:0]         tx_word,
  input  logic [7:0]              tx_req,

  input  logic                    reg_clk,
  input  logic                    reg_rst_n,
  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [11:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  input  logic                    scan_clk,
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out
);

  localparam int TX_LANES = 8;

  // clock roots
  logic core_clk_root;
  logic reg_clk_root;

  gbx_clock_mux u_core_clk_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk_root)
  );

  gbx_clock_mux u_reg_clk_mux (
    .func_clk  (reg_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (reg_clk_root)
  );

  // resets
  logic core_rst_n_sync;
  logic reg_rst_n_sync;

  gbx_reset_sync u_core_rst_sync (
    .clk       (core_clk_root),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_sync)
  );

  gbx_reset_sync u_reg_rst_sync (
    .clk       (reg_clk_root),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_rst_n_sync)
  );

  // settings, restart and status
  logic                      core_clear;
  logic                      link_enable;
  logic [4:0]                cfg_rx_lanes;
  logic [3:0]                cfg_tx_lanes;
  logic [3:0]                cfg_lrx_log2;
  logic [3:0]                cfg_ltx_log2;
  logic [RX_LANES-1:0]       rx_lane_enable;
  logic [TX_LANES-1:0]       tx_lane_enable;

  logic [RX_LANES-1:0]       lane_locked;
  logic [RX_LANES-1:0]       lane_aligned;
  logic                      aligned;
  logic                      align_error;
  logic                      link_up;
  logic                      tx_skew_error;
  logic [RX_LANES*16-1:0]    lane_crc_errors;
  logic [RX_LANES*8-1:0]     lane_header_errors;
  logic [7:0]                row_latency_max;

  gbx_regs #(
    .RX_LANES (RX_LANES)
  ) u_regs (
    .reg_clk            (reg_clk_root),
    .reg_rst_n          (reg_rst_n_sync),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .core_clk           (core_clk_root),
    .core_rst_n         (core_rst_n_sync),
    .core_rst_n_raw     (core_rst_n),
    .scan_mode          (scan_mode),
    .core_clear         (core_clear),
    .link_enable        (link_enable),
    .cfg_rx_lanes       (cfg_rx_lanes),
    .cfg_tx_lanes       (cfg_tx_lanes),
    .cfg_lrx_log2       (cfg_lrx_log2),
    .cfg_ltx_log2       (cfg_ltx_log2),
    .rx_lane_enable     (rx_lane_enable),
    .tx_lane_enable     (tx_lane_enable),
    .lane_locked        (lane_locked),
    .lane_aligned       (lane_aligned),
    .aligned            (aligned),
    .align_error        (align_error),
    .link_up            (link_up),
    .tx_skew_error      (tx_skew_error),
    .lane_crc_errors    (lane_crc_errors),
    .lane_header_errors (lane_header_errors),
    .row_latency_max    (row_latency_max)
  );

  assign link_up = link_enable & aligned & ~align_error;

  // receive lanes
  logic [RX_LANES-1:0]       rx_lane_clk;
  logic [RX_LANES-1:0]       lane_mf_half;
  logic [RX_LANES-1:0]       lane_sync_seen;
  logic [RX_LANES-1:0]       lane_hold_valid;
  logic [RX_LANES*65-1:0]    lane_hold_word;
  logic [RX_LANES-1:0]       lane_hold_taken;

  for (genvar lane = 0; lane < RX_LANES; lane++) begin : g_rx
    gbx_clock_gate u_gate (
      .clk         (core_clk_root),
      .enable      (rx_lane_enable[lane]),
      .test_enable (scan_mode),
      .gated_clk   (rx_lane_clk[lane])
    );

    gbx_rx_lane u_lane (
      .clk           (rx_lane_clk[lane]),
      .clear         (core_clear),
      .rx_word       (rx_word[lane*67 +: 67]),
      .rx_valid      (rx_valid[lane]),
      .cfg_lrx_log2  (cfg_lrx_log2),
      .locked        (lane_locked[lane]),
      .mf_half       (lane_mf_half[lane]),
      .sync_seen     (lane_sync_seen[lane]),
      .hold_valid    (lane_hold_valid[lane]),
      .hold_word     (lane_hold_word[lane*65 +: 65]),
      .hold_taken    (lane_hold_taken[lane]),
      .crc_errors    (lane_crc_errors[lane*16 +: 16]),
      .header_errors (lane_header_errors[lane*8 +: 8])
    );
  end

  // deskew buffers
  logic [RX_LANES*7-1:0]     wr_count;
  logic [6:0]                rd_row;
  logic [8*7-1:0]            rd_addr;
  logic [7:0]                rd_en;
  logic [8*64-1:0]           rd_data;
  logic [7:0]                rd_ctrl;

  gbx_deskew #(
    .RX_LANES (RX_LANES)
  ) u_deskew (
    .clk             (core_clk_root),
    .clear           (core_clear),
    .cfg_rx_lanes    (cfg_rx_lanes),
    .link_enable     (link_enable),
    .lane_locked     (lane_locked),
    .lane_sync_seen  (lane_sync_seen),
    .lane_hold_valid (lane_hold_valid),
    .lane_hold_word  (lane_hold_word),
    .lane_hold_taken (lane_hold_taken),
    .lane0_mf_half   (lane_mf_half[0]),
    .lane_aligned    (lane_aligned),
    .aligned         (aligned),
    .align_error     (align_error),
    .wr_count        (wr_count),
    .rd_row          (rd_row),
    .rd_addr         (rd_addr),
    .rd_en           (rd_en),
    .rd_data         (rd_data),
    .rd_ctrl         (rd_ctrl)
  );

  // unstripe read pointer
  logic [7:0]                credit_return;
  logic [2:0]                grp_valid;
  logic [3*3-1:0]            grp_macro;
  logic [3*3-1:0]            grp_dest;

  gbx_unstripe #(
    .RX_LANES (RX_LANES)
  ) u_unstripe (
    .clk             (core_clk_root),
    .clear           (core_clear),
    .cfg_rx_lanes    (cfg_rx_lanes),
    .cfg_tx_lanes    (cfg_tx_lanes),
    .go              (link_up),
    .wr_count        (wr_count),
    .credit_return   (credit_return),
    .rd_row          (rd_row),
    .rd_addr         (rd_addr),
    .rd_en           (rd_en),
    .grp_valid       (grp_valid),
    .grp_macro       (grp_macro),
    .grp_dest        (grp_dest),
    .row_latency_max (row_latency_max)
  );

  // crossbar and restripe
  logic [TX_LANES-1:0]       q_write;
  logic [TX_LANES*65-1:0]    q_word;
  logic                      row_done;

  gbx_xbar u_xbar (
    .clk          (core_clk_root),
    .clear        (core_clear),
    .cfg_tx_lanes (cfg_tx_lanes),
    .grp_valid    (grp_valid),
    .grp_macro    (grp_macro),
    .grp_dest     (grp_dest),
    .rd_data      (rd_data),
    .rd_ctrl      (rd_ctrl),
    .q_write      (q_write),
    .q_word       (q_word),
    .row_done     (row_done)
  );

  // payload or skip, decided once per slot for all transmit lanes
  logic [TX_LANES-1:0]       slot_ask;
  logic [TX_LANES*4-1:0]     slot_num;
  logic [TX_LANES-1:0]       slot_payload;

  gbx_tx_slots u_tx_slots (
    .clk          (core_clk_root),
    .clear        (core_clear),
    .cfg_tx_lanes (cfg_tx_lanes),
    .link_up      (link_up),
    .row_done     (row_done),
    .slot_ask     (slot_ask),
    .slot_num     (slot_num),
    .slot_payload (slot_payload),
    .skew_error   (tx_skew_error)
  );

  // transmit lanes
  logic [TX_LANES-1:0]       tx_lane_clk;

  for (genvar lane = 0; lane < TX_LANES; lane++) begin : g_tx
    gbx_clock_gate u_gate (
      .clk         (core_clk_root),
      .enable      (tx_lane_enable[lane]),
      .test_enable (scan_mode),
      .gated_clk   (tx_lane_clk[lane])
    );

    gbx_tx_lane #(
      .LANE (lane)
    ) u_lane (
      .clk           (tx_lane_clk[lane]),
      .clear         (core_clear),
      .cfg_ltx_log2  (cfg_ltx_log2),
      .link_up       (link_up),
      .q_write       (q_write[lane]),
      .q_word        (q_word[lane*65 +: 65]),
      .credit_return (credit_return[lane]),
      .slot_ask      (slot_ask[lane]),
      .slot_num      (slot_num[lane*4 +: 4]),
      .slot_payload  (slot_payload[lane]),
      .tx_req        (tx_req[lane]),
      .tx_word       (tx_word[lane*67 +: 67])
    );
  end

  // scan chains are stitched after placement; until then the outputs rest low
  assign scan_out = '0;

endmodule
