module gbx_deskew #(
  parameter int RX_LANES = 16
) (
  input  logic                   clk,
  input  logic                   clear,
  input  logic [4:0]             cfg_rx_lanes,
  input  logic                   link_enable,
  input  logic [RX_LANES-1:0]    lane_locked,
  input  logic [RX_LANES-1:0]    lane_sync_seen,
  input  logic [RX_LANES-1:0]    lane_hold_valid,
  input  logic [RX_LANES*65-1:0] lane_hold_word,
  output logic [RX_LANES-1:0]    lane_hold_taken,
  input  logic                   lane0_mf_half,
  output logic [RX_LANES-1:0]    lane_aligned,
  output logic                   aligned,
  output logic                   align_error,
  output logic [RX_LANES*7-1:0]  wr_count,
  input  logic [6:0]             rd_row,
  input  logic [8*7-1:0]         rd_addr,
  input  logic [7:0]             rd_en,
  output logic [8*64-1:0]        rd_data,
  output logic [7:0]             rd_ctrl
);

  import gbx_lane_map_pkg::*;

  localparam int MACROS = 8;

  // lane map check at every lane count
  // The elaboration check stops lint and synthesis. The same check runs again
  // at time zero, because a simulator may be built with elaboration errors
  // turned into warnings.
  for (genvar lanes = 4; lanes <= RX_LANES; lanes++) begin : g_map_check
    if (!lane_map_valid(lanes)) begin : g_fault
      $error("lane map fails at %0d active lanes", lanes);
    end
  end

  initial begin
    for (int lanes = 4; lanes <= RX_LANES; lanes++) begin
      lane_map_valid_at_start: assert (lane_map_valid(lanes));
    end
  end

  // active lanes and their places
  logic [RX_LANES-1:0] lane_active;
  logic [3:0]          lane_where [RX_LANES];

  for (genvar lane = 0; lane < RX_LANES; lane++) begin : g_place
    assign lane_active[lane] = 5'(lane) < cfg_rx_lanes;
    assign lane_where[lane] = lane_place(lane, int'(cfg_rx_lanes));
  end

  // write arbitration
  logic [RX_LANES-1:0] write_request;
  logic [RX_LANES-1:0] write_grant;

  assign write_request = lane_hold_valid & lane_aligned;

  always_comb begin
    for (int lane = 0; lane < RX_LANES; lane++) begin
      write_grant[lane] = write_request[lane];
      for (int lower = 0; lower < lane; lower++) begin
        if (write_request[lower] && lane_where[lower][2:0] == lane_where[lane][2:0]) begin
          write_grant[lane] = 1'b0;
        end
      end
    end
  end

  // Words ahead of a lane's alignment word are dropped.
  assign lane_hold_taken = lane_hold_valid & (~lane_aligned | write_grant);

  // write counts
  logic [6:0] write_count [RX_LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < RX_LANES; lane++) begin
      if (clear) begin
        write_count[lane] <= '0;
      end else if (write_grant[lane]) begin
        write_count[lane] <= write_count[lane] + 7'd1;
      end
    end
  end

  for (genvar lane = 0; lane < RX_LANES; lane++) begin : g_count
    assign wr_count[lane*7 +: 7] = write_count[lane];
  end

  // write ports
  logic [MACROS-1:0] write_enable;
  logic [6:0]        write_addr [MACROS];
  logic [63:0]       write_word [MACROS];

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      write_enable[macro] = 1'b0;
      write_addr[macro] = '0;
      write_word[macro] = '0;
      for (int lane = 0; lane < RX_LANES; lane++) begin
        if (write_grant[lane] && lane_where[lane][2:0] == 3'(macro)) begin
          write_enable[macro] = 1'b1;
          write_addr[macro] = write_addr[macro] | {lane_where[lane][3], write_count[lane][5:0]};
          write_word[macro] = write_word[macro] | lane_hold_word[lane*65 +: 64];
        end
      end
    end
  end

  // payload macros
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    gbx_sram_128x64 u_sram (
      .clk          (clk),
      .read_enable  (rd_en[macro]),
      .read_addr    (rd_addr[macro*7 +: 7]),
      .read_data    (rd_data[macro*64 +: 64]),
      .write_enable (write_enable[macro]),
      .write_addr   (write_addr[macro]),
      .write_data   (write_word[macro])
    );
  end

  // control flag banks, one half of each for the lane in that slot
  // A lane writes its flag while it requests the write port, so the flag
  // bank needs no arbitration. A lane that loses writes the same entry again.
  logic [127:0] ctrl_bank [MACROS];

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int lane = 0; lane < RX_LANES; lane++) begin
        if (write_request[lane] && lane_where[lane][2:0] == 3'(macro)) begin
          ctrl_bank[macro][{lane_where[lane][3], write_count[lane][5:0]}] <= lane_hold_word[lane*65 + 64];
        end
      end
      rd_ctrl[macro] <= ctrl_bank[macro][rd_addr[macro*7 +: 7]];
    end
  end

  // arming and alignment words
  logic armed;
  logic all_locked;

  assign all_locked = &(lane_locked | ~lane_active);

  always_ff @(posedge clk) begin
    if (clear) begin
      armed <= 1'b0;
      lane_aligned <= '0;
      aligned <= 1'b0;
    end else begin
      armed <= armed | (link_enable & all_locked & lane0_mf_half);
      lane_aligned <= lane_aligned | (lane_sync_seen & lane_active & {RX_LANES{armed}});
      aligned <= &(lane_aligned | ~lane_active);
    end
  end

  // write count at each sync word
  // A word held in the sync cycle comes before the sync word and counts.
  logic [RX_LANES-1:0] sync_event;
  logic [6:0]          sync_count [RX_LANES];
  logic [6:0]          reference_count;
  logic [6:0]          compare_count;

  assign sync_event = lane_sync_seen & lane_active & {RX_LANES{armed}};

  for (genvar lane = 0; lane < RX_LANES; lane++) begin : g_sync_count
    assign sync_count[lane] = write_count[lane] + 7'(write_request[lane]);
  end

  assign compare_count = sync_event[0] ? sync_count[0] : reference_count;

  always_ff @(posedge clk) begin
    if (clear) begin
      reference_count <= '0;
    end else if (sync_event[0]) begin
      reference_count <= sync_count[0];
    end
  end

  // Each lane meets lane 0 at every sync word. Skew stays below half a
  // metaframe, so a lane is at most one sync word ahead of lane 0 or behind it.
  logic [RX_LANES-1:1] sync_ahead;
  logic [RX_LANES-1:1] sync_behind;
  logic [6:0]          ahead_count [1:RX_LANES-1];
  logic [RX_LANES-1:1] count_fault;

  for (genvar lane = 1; lane < RX_LANES; lane++) begin : g_sync_check
    logic lane_only;
    logic lane0_only;

    assign lane_only = sync_event[lane] & ~sync_event[0];
    assign lane0_only = sync_event[0] & ~sync_event[lane] & lane_active[lane];

    assign count_fault[lane] = (sync_event[lane] & sync_ahead[lane])
                             | (sync_event[0] & sync_behind[lane])
                             | (sync_event[lane] & (sync_event[0] | sync_behind[lane]) & (sync_count[lane] != compare_count))
                             | (lane0_only & sync_ahead[lane] & (ahead_count[lane] != sync_count[0]));

    always_ff @(posedge clk) begin
      if (clear) begin
        sync_ahead[lane] <= 1'b0;
        sync_behind[lane] <= 1'b0;
      end else if (lane_only) begin
        sync_ahead[lane] <= ~sync_behind[lane];
        sync_behind[lane] <= 1'b0;
      end else if (lane0_only) begin
        sync_ahead[lane] <= 1'b0;
        sync_behind[lane] <= ~sync_ahead[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (lane_only && !sync_behind[lane]) begin
        ahead_count[lane] <= sync_count[lane];
      end
    end
  end

  // overflow against the read row
  logic [RX_LANES-1:0] overflow;

  for (genvar lane = 0; lane < RX_LANES; lane++) begin : g_overflow
    logic [6:0] rows_ahead;

    assign rows_ahead = write_count[lane] - rd_row;
    assign overflow[lane] = write_request[lane] & (rows_ahead >= 7'd64);
  end

  // alignment error
  logic lock_lost;

  assign lock_lost = armed & |(lane_active & ~lane_locked);

  always_ff @(posedge clk) begin
    if (clear) begin
      align_error <= 1'b0;
    end else begin
      align_error <= align_error | lock_lost | (|count_fault) | (|overflow);
    end
  end

endmodule
