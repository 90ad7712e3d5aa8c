module gbx_tx_slots (
  input  logic        clk,
  input  logic        clear,
  input  logic [3:0]  cfg_tx_lanes,
  input  logic        link_up,
  input  logic        row_done,
  input  logic [7:0]  slot_ask,
  input  logic [31:0] slot_num,
  output logic [7:0]  slot_payload,
  output logic        skew_error
);

  logic [3:0]  next_slot;
  logic [15:0] decided;
  logic [3:0]  rows_open;
  logic [7:0]  active;
  logic [7:0]  at_next;
  logic [7:0]  behind;
  logic        deciding;
  logic        decision;

  // lane comparisons
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      active[lane]       = 4'(lane) < cfg_tx_lanes;
      at_next[lane]      = slot_num[lane*4 +: 4] == next_slot;
      behind[lane]       = active[lane] & (next_slot - slot_num[lane*4 +: 4] > 4'd7);
      slot_payload[lane] = at_next[lane] ? decision : decided[slot_num[lane*4 +: 4]];
    end
  end

  // a row that completes in this cycle counts from the next one, because
  // its last word enters the queue at this edge and the payload buffer at
  // the next, which is when a lane that takes the row reads it
  assign deciding = |(slot_ask & active & at_next);
  assign decision = link_up & (rows_open != 4'd0);

  always_ff @(posedge clk) begin
    if (clear) begin
      next_slot  <= 4'd0;
      rows_open  <= 4'd0;
      skew_error <= 1'b0;
    end else begin
      if (deciding)
        next_slot <= next_slot + 4'd1;
      rows_open <= rows_open + 4'(row_done) - 4'(deciding & decision);
      if (|behind)
        skew_error <= 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (deciding)
      decided[next_slot] <= decision;

endmodule
