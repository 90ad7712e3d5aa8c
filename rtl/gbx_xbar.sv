module gbx_xbar (
  input  logic           clk,
  input  logic           clear,
  input  logic [3:0]     cfg_tx_lanes,
  input  logic [2:0]     grp_valid,
  input  logic [3*3-1:0] grp_macro,
  input  logic [3*3-1:0] grp_dest,
  input  logic [8*64-1:0] rd_data,
  input  logic [7:0]     rd_ctrl,
  output logic [7:0]     q_write,
  output logic [8*65-1:0] q_word,
  output logic           row_done
);

  localparam int TX_LANES = 8;
  localparam int MACROS = 8;
  localparam int GROUP = 3;

  // read select
  logic [64:0]         selected [GROUP];
  logic [TX_LANES-1:0] lane_select [GROUP];
  logic                last_lane_hit;

  always_comb begin
    last_lane_hit = 1'b0;
    for (int index = 0; index < GROUP; index++) begin
      selected[index] = '0;
      for (int macro = 0; macro < MACROS; macro++) begin
        if (grp_macro[index*3 +: 3] == 3'(macro)) begin
          selected[index] = selected[index] | {rd_ctrl[macro], rd_data[macro*64 +: 64]};
        end
      end
      lane_select[index] = '0;
      for (int lane = 0; lane < TX_LANES; lane++) begin
        if (grp_valid[index] && grp_dest[index*3 +: 3] == 3'(lane)) begin
          lane_select[index][lane] = 1'b1;
        end
      end
      if (grp_valid[index] && {1'b0, grp_dest[index*3 +: 3]} == cfg_tx_lanes - 4'd1) begin
        last_lane_hit = 1'b1;
      end
    end
  end

  // crossbar register
  logic [64:0]         group_word [GROUP];
  logic [TX_LANES-1:0] group_lane [GROUP];

  always_ff @(posedge clk) begin
    for (int index = 0; index < GROUP; index++) begin
      group_word[index] <= selected[index];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int index = 0; index < GROUP; index++) begin
        group_lane[index] <= '0;
      end
      row_done <= 1'b0;
    end else begin
      for (int index = 0; index < GROUP; index++) begin
        group_lane[index] <= lane_select[index];
      end
      row_done <= last_lane_hit;
    end
  end

  // restripe onto the transmit lanes
  always_comb begin
    for (int lane = 0; lane < TX_LANES; lane++) begin
      q_write[lane] = 1'b0;
      q_word[lane*65 +: 65] = '0;
      for (int index = 0; index < GROUP; index++) begin
        if (group_lane[index][lane]) begin
          q_write[lane] = 1'b1;
          q_word[lane*65 +: 65] = q_word[lane*65 +: 65] | group_word[index];
        end
      end
    end
  end

endmodule
