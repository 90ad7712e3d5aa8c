module gbx_unstripe #(
  parameter int RX_LANES = 16
) (
  input  logic                  clk,
  input  logic                  clear,
  input  logic [4:0]            cfg_rx_lanes,
  input  logic [3:0]            cfg_tx_lanes,
  input  logic                  go,
  input  logic [RX_LANES*7-1:0] wr_count,
  input  logic [7:0]            credit_return,
  output logic [6:0]            rd_row,
  output logic [8*7-1:0]        rd_addr,
  output logic [7:0]            rd_en,
  output logic [2:0]            grp_valid,
  output logic [3*3-1:0]        grp_macro,
  output logic [3*3-1:0]        grp_dest,
  output logic [7:0]            row_latency_max
);

  import gbx_lane_map_pkg::*;

  localparam int TX_LANES = 8;
  localparam int MACROS = 8;
  localparam int GROUP = 3;
  localparam int WAIT_DEPTH = 3;

  // one credit for each word of a transmit lane's queue and payload buffer
  localparam int CREDITS = 10;

  // lane counts
  logic [RX_LANES-1:0] rx_active;
  logic [RX_LANES-1:0] rx_last;
  logic [RX_LANES-1:0] rx_high_slot;
  logic [RX_LANES-1:0] macro_lanes [MACROS];
  logic [TX_LANES-1:0] tx_active;
  logic [TX_LANES-1:0] tx_last;
  logic                three_wide;

  for (genvar lane = 0; lane < RX_LANES; lane++) begin : g_rx_lane
    logic [3:0] place;

    assign place = lane_place(lane, int'(cfg_rx_lanes));
    assign rx_active[lane] = 5'(lane) < cfg_rx_lanes;
    assign rx_last[lane] = 5'(lane + 1) == cfg_rx_lanes;
    assign rx_high_slot[lane] = place[3];

    for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
      assign macro_lanes[macro][lane] = place[2:0] == 3'(macro);
    end
  end

  for (genvar lane = 0; lane < TX_LANES; lane++) begin : g_tx_lane
    assign tx_active[lane] = 4'(lane) < cfg_tx_lanes;
    assign tx_last[lane] = 4'(lane + 1) == cfg_tx_lanes;
  end

  assign three_wide = cfg_tx_lanes >= 4'd3;

  // one-hot lane moved on by a few lanes, modulo the active lanes
  function automatic logic [RX_LANES-1:0] rx_advance(
    input logic [RX_LANES-1:0] position,
    input int                  step,
    input logic [RX_LANES-1:0] last,
    input logic [RX_LANES-1:0] active
  );
    logic [RX_LANES-1:0] moved;
    moved = position << step;
    for (int low = 0; low < step; low++) begin
      moved[low] = |(position & (last >> (step - 1 - low)));
    end
    return moved & active;
  endfunction

  function automatic logic [TX_LANES-1:0] tx_advance(
    input logic [TX_LANES-1:0] position,
    input int                  step,
    input logic [TX_LANES-1:0] last,
    input logic [TX_LANES-1:0] active
  );
    logic [TX_LANES-1:0] moved;
    moved = position << step;
    for (int low = 0; low < step; low++) begin
      moved[low] = |(position & (last >> (step - 1 - low)));
    end
    return moved & active;
  endfunction

  // read pointer
  logic [RX_LANES-1:0] rx_next [GROUP];
  logic [TX_LANES-1:0] tx_next;
  logic [6:0]          row;
  logic [6:0]          row_plus;
  logic [3:0]          credits [TX_LANES];

  // positions after a step of zero to three words
  logic [RX_LANES-1:0] rx_at [2*GROUP];
  logic [TX_LANES-1:0] tx_at [GROUP+1];

  for (genvar index = 0; index < GROUP; index++) begin : g_rx_at
    assign rx_at[index] = rx_next[index];
    assign rx_at[index + GROUP] = rx_advance(rx_next[GROUP-1], index + 1, rx_last, rx_active);
  end

  for (genvar index = 0; index <= GROUP; index++) begin : g_tx_at
    assign tx_at[index] = tx_advance(tx_next, index, tx_last, tx_active);
  end

  // candidate words
  // A lane is never behind the pointer and never 64 rows ahead of it, so the
  // low six bits of its count tell whether the wanted row is written.
  logic [5:0]          candidate_count [GROUP];
  logic [GROUP-1:0]    candidate_wrapped;
  logic [GROUP-1:0]    written;
  logic [TX_LANES-1:0] has_credit;
  logic [GROUP-1:0]    credit_ok;

  always_comb begin
    for (int index = 0; index < GROUP; index++) begin
      candidate_count[index] = '0;
      for (int lane = 0; lane < RX_LANES; lane++) begin
        if (rx_next[index][lane]) begin
          candidate_count[index] = candidate_count[index] | wr_count[lane*7 +: 6];
        end
      end
    end
  end

  // candidates from lane 0 on belong to the next row
  assign candidate_wrapped = {rx_at[1][0] | rx_at[2][0], rx_at[1][0], 1'b0};

  for (genvar lane = 0; lane < TX_LANES; lane++) begin : g_credit
    assign has_credit[lane] = credits[lane] != 4'd0;
  end

  for (genvar index = 0; index < GROUP; index++) begin : g_candidate
    assign written[index] = candidate_count[index] != (candidate_wrapped[index] ? row_plus[5:0] : row[5:0]);
    assign credit_ok[index] = |(tx_at[index] & has_credit);
  end

  // group size as a thermometer, and the step it makes
  logic [GROUP:1] step;
  logic [1:0]     advance;
  logic           row_carry;

  assign step[1] = go & written[0] & credit_ok[0];
  assign step[2] = step[1] & written[1] & credit_ok[1];
  assign step[3] = step[2] & written[2] & credit_ok[2] & three_wide;
  assign advance = {step[2], (step[1] & ~step[2]) | step[3]};
  assign row_carry = (step[1] & rx_at[1][0]) | (step[2] & rx_at[2][0]) | (step[3] & rx_at[3][0]);

  // credits
  logic [TX_LANES-1:0] credit_taken;

  always_comb begin
    credit_taken = '0;
    for (int index = 0; index < GROUP; index++) begin
      credit_taken = credit_taken | (tx_at[index] & {TX_LANES{step[index+1]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < TX_LANES; lane++) begin
      if (clear) begin
        credits[lane] <= 4'(CREDITS);
      end else if (credit_return[lane] && !credit_taken[lane]) begin
        credits[lane] <= credits[lane] + 4'd1;
      end else if (credit_taken[lane] && !credit_return[lane]) begin
        credits[lane] <= credits[lane] - 4'd1;
      end
    end
  end

  // pointer update
  always_ff @(posedge clk) begin
    if (clear) begin
      for (int index = 0; index < GROUP; index++) begin
        rx_next[index] <= RX_LANES'(1) << index;
      end
      tx_next <= TX_LANES'(1);
      row <= '0;
      row_plus <= 7'd1;
    end else begin
      for (int index = 0; index < GROUP; index++) begin
        rx_next[index] <= rx_at[int'(advance) + index];
      end
      tx_next <= tx_at[advance];
      if (row_carry) begin
        row <= row_plus;
        row_plus <= row_plus + 7'd1;
      end
    end
  end

  assign rd_row = row;

  // macro of each candidate
  logic [MACROS-1:0] candidate_macro [GROUP];

  always_comb begin
    for (int index = 0; index < GROUP; index++) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        candidate_macro[index][macro] = |(rx_next[index] & macro_lanes[macro]);
      end
    end
  end

  // group registers for the crossbar
  logic [2:0] group_macro [GROUP];
  logic [2:0] group_dest [GROUP];

  always_comb begin
    for (int index = 0; index < GROUP; index++) begin
      group_macro[index] = '0;
      group_dest[index] = '0;
      for (int macro = 0; macro < MACROS; macro++) begin
        if (candidate_macro[index][macro]) begin
          group_macro[index] = group_macro[index] | 3'(macro);
        end
      end
      for (int lane = 0; lane < TX_LANES; lane++) begin
        if (tx_at[index][lane]) begin
          group_dest[index] = group_dest[index] | 3'(lane);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      grp_valid <= '0;
    end else begin
      grp_valid <= step;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < GROUP; index++) begin
      grp_macro[index*3 +: 3] <= group_macro[index];
      grp_dest[index*3 +: 3] <= group_dest[index];
    end
  end

  // macro read ports, decoded from the registered pointer
  logic [RX_LANES-1:0] rx_reading;
  logic [GROUP-1:0]    group_used;

  assign rx_reading = rx_next[0] | rx_next[1] | (rx_next[2] & {RX_LANES{three_wide}});
  assign group_used = {three_wide, 2'b11};

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_read
    logic [GROUP-1:0] hit;

    for (genvar index = 0; index < GROUP; index++) begin : g_hit
      assign hit[index] = candidate_macro[index][macro] & group_used[index];
    end

    assign rd_en[macro] = go & |hit;
    assign rd_addr[macro*7+6] = |(rx_reading & rx_high_slot & macro_lanes[macro]);
    assign rd_addr[macro*7 +: 6] = |(hit & candidate_wrapped) ? row_plus[5:0] : row[5:0];
  end

  // row completion, in row order
  logic [5:0]          complete_row;
  logic [RX_LANES-1:0] lane_behind;
  logic                row_complete;
  logic                complete_seen;
  logic                finish_seen;

  for (genvar lane = 0; lane < RX_LANES; lane++) begin : g_behind
    assign lane_behind[lane] = rx_active[lane] & (wr_count[lane*7 +: 6] == complete_row);
  end

  assign row_complete = ~|lane_behind;

  always_ff @(posedge clk) begin
    if (clear) begin
      complete_row <= '0;
      complete_seen <= 1'b0;
      finish_seen <= 1'b0;
    end else begin
      if (row_complete) begin
        complete_row <= complete_row + 6'd1;
      end
      complete_seen <= row_complete & go;
      finish_seen <= row_carry;
    end
  end

  // Complete rows that wait for their last word to be read, oldest first,
  // each with the latency it would have if that word were read now. Both
  // events arrive one cycle late, so a row enters at 4 and not 3.
  logic [7:0]      wait_age [WAIT_DEPTH];
  logic [7:0]      aged [WAIT_DEPTH];
  logic [7:0]      shifted [WAIT_DEPTH];
  logic [1:0]      waiting;
  logic [1:0]      kept;
  logic            pop;
  logic            push;
  logic            lost;
  logic [7:0]      finish_latency;

  always_comb begin
    for (int index = 0; index < WAIT_DEPTH; index++) begin
      aged[index] = &wait_age[index] ? wait_age[index] : wait_age[index] + 8'd1;
    end
    for (int index = 0; index < WAIT_DEPTH - 1; index++) begin
      shifted[index] = aged[index+1];
    end
    shifted[WAIT_DEPTH-1] = aged[WAIT_DEPTH-1];
  end

  assign pop = finish_seen & (waiting != 2'd0);
  assign push = complete_seen & ~(finish_seen & (waiting == 2'd0));
  assign kept = waiting - 2'(pop);
  assign lost = push & (kept == 2'(WAIT_DEPTH));
  assign finish_latency = (waiting == 2'd0) ? 8'd3 : wait_age[0];

  always_ff @(posedge clk) begin
    for (int index = 0; index < WAIT_DEPTH; index++) begin
      if (push && kept == 2'(index)) begin
        wait_age[index] <= 8'd4;
      end else if (pop) begin
        wait_age[index] <= shifted[index];
      end else begin
        wait_age[index] <= aged[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      waiting <= '0;
      row_latency_max <= '0;
    end else begin
      if (!lost) begin
        waiting <= kept + 2'(push);
      end
      if (lost) begin
        row_latency_max <= 8'hFF;
      end else if (finish_seen && finish_latency > row_latency_max) begin
        row_latency_max <= finish_latency;
      end
    end
  end

  // checks
  logic [TX_LANES-1:0] credit_full;

  for (genvar lane = 0; lane < TX_LANES; lane++) begin : g_full
    assign credit_full[lane] = credits[lane] == 4'(CREDITS);
  end

  // clear is unknown until the first reset in a four-state simulator, and an
  // unknown disable condition would not hold the checks off, so they wait
  // for clear to be a known 0
  credit_bound: assert property (@(posedge clk) disable iff (clear !== 1'b0) (credit_return & ~credit_taken & credit_full) == '0);
  row_latency_bound: assert property (@(posedge clk) disable iff (clear !== 1'b0) finish_seen |-> finish_latency <= 8'd8);
  row_tracking: assert property (@(posedge clk) disable iff (clear !== 1'b0) !lost);
  row_order: assert property (@(posedge clk) disable iff (clear !== 1'b0) finish_seen |-> (waiting != 2'd0) || complete_seen);

endmodule
