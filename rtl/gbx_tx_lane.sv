module gbx_tx_lane
  import gbx_framing_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        clear,
  input  logic [3:0]  cfg_ltx_log2,
  input  logic        link_up,

  input  logic        q_write,
  input  logic [64:0] q_word,
  output logic        credit_return,

  output logic        slot_ask,
  output logic [3:0]  slot_num,
  input  logic        slot_payload,

  input  logic        tx_req,
  output logic [66:0] tx_word
);

  function automatic logic [6:0] count_ones(input logic [63:0] bits);
    logic [6:0] total;
    total = '0;
    for (int i = 0; i < 64; i++)
      total = total + 7'(bits[i]);
    return total;
  endfunction

  // clear loads the sync and scrambler-state words of the first metaframe
  // into the ready buffer and starts the framer at position 2, so that a
  // request in the first cycle after clear is answered
  localparam logic [57:0] SEED       = SCRAMBLER_SEED + 58'(LANE);
  localparam logic [57:0] STATE_AT_1 = 58'(scrambler_key(SEED));
  localparam logic [57:0] STATE_AT_2 = 58'(scrambler_key(STATE_AT_1));
  localparam logic [64:0] WORD_AT_0  = {1'b1, SYNC_WORD};
  localparam logic [64:0] WORD_AT_1  = {1'b1, TYPE_STATE, STATE_AT_1};
  localparam logic [31:0] CRC_AT_1   = crc32c_step(crc32c_step(CRC32C_INIT, SYNC_WORD[63:32]), SYNC_WORD[31:0]);
  localparam logic [31:0] CRC_AT_2   = crc32c_step(crc32c_step(CRC_AT_1, {TYPE_STATE, 26'd0}), 32'd0);

  // port registers
  logic        tx_req_reg;
  logic        pop;

  // three-word queue
  logic [64:0] queue_word [3];
  logic [2:0]  queue_wr;
  logic [2:0]  queue_rd;
  logic [1:0]  queue_count;
  logic [64:0] queue_head;
  logic        queue_move;

  always_comb begin
    queue_head = '0;
    for (int i = 0; i < 3; i++)
      if (queue_rd[i])
        queue_head = queue_head | queue_word[i];
  end

  // seven-word payload buffer
  localparam int BUFFER_DEPTH = 7;

  logic [64:0]             buffer_word [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] buffer_wr;
  logic [BUFFER_DEPTH-1:0] buffer_rd;
  logic [2:0]              buffer_count;
  logic [64:0]             buffer_head;
  logic                    buffer_pop;

  always_comb begin
    buffer_head = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++)
      if (buffer_rd[i])
        buffer_head = buffer_head | buffer_word[i];
  end

  assign queue_move = (queue_count != 2'd0) & ((buffer_count != 3'(BUFFER_DEPTH)) | buffer_pop);

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_wr    <= 3'b001;
      queue_rd    <= 3'b001;
      queue_count <= 2'd0;
    end else begin
      if (q_write)
        queue_wr <= {queue_wr[1:0], queue_wr[2]};
      if (queue_move)
        queue_rd <= {queue_rd[1:0], queue_rd[2]};
      queue_count <= queue_count + 2'(q_write) - 2'(queue_move);
    end
  end

  always_ff @(posedge clk)
    for (int i = 0; i < 3; i++)
      if (q_write & queue_wr[i])
        queue_word[i] <= q_word;

  always_ff @(posedge clk) begin
    if (clear) begin
      buffer_wr    <= BUFFER_DEPTH'(1);
      buffer_rd    <= BUFFER_DEPTH'(1);
      buffer_count <= 3'd0;
    end else begin
      if (queue_move)
        buffer_wr <= {buffer_wr[BUFFER_DEPTH-2:0], buffer_wr[BUFFER_DEPTH-1]};
      if (buffer_pop)
        buffer_rd <= {buffer_rd[BUFFER_DEPTH-2:0], buffer_rd[BUFFER_DEPTH-1]};
      buffer_count <= buffer_count + 3'(queue_move) - 3'(buffer_pop);
    end
  end

  always_ff @(posedge clk)
    for (int i = 0; i < BUFFER_DEPTH; i++)
      if (queue_move & buffer_wr[i])
        buffer_word[i] <= queue_head;

  // metaframe position and word issue
  logic [12:1] frame_mask;
  logic [12:0] position;
  logic        before_diag;
  logic        next_sync;
  logic        next_state;
  logic        next_skip;
  logic        next_diag;
  logic [1:0]  occupancy;
  logic        issue;
  logic [3:0]  slot_count;

  always_comb begin
    frame_mask = 12'h03F;
    for (int i = 7; i < 13; i++)
      frame_mask[i] = cfg_ltx_log2 > 4'(i);
  end

  assign before_diag = (&(position[12:1] | ~frame_mask[12:1])) & ~position[0];

  // a word is issued only if the ready buffer will have room for it, and
  // never in two cycles in a row, because the CRC32 takes it in two halves
  logic s1_valid;

  assign issue    = ~s1_valid & (~occupancy[1] | pop);
  assign slot_ask = issue & ~(next_sync | next_state | next_skip | next_diag);
  assign slot_num = slot_count;

  always_ff @(posedge clk) begin
    if (clear) begin
      position   <= 13'd2;
      next_sync  <= 1'b0;
      next_state <= 1'b0;
      next_skip  <= 1'b1;
      next_diag  <= 1'b0;
      occupancy  <= 2'd2;
      slot_count <= 4'd0;
    end else begin
      if (issue) begin
        position   <= next_diag ? 13'd0 : position + 13'd1;
        next_sync  <= next_diag;
        next_state <= next_sync;
        next_skip  <= next_state;
        next_diag  <= before_diag;
      end
      if (slot_ask)
        slot_count <= slot_count + 4'd1;
      occupancy <= occupancy + 2'(issue) - 2'(pop);
    end
  end

  // stage 1: word select and upper CRC32 half
  logic        s1_take;
  logic        s1_sync;
  logic        s1_state;
  logic        s1_diag;
  logic [64:0] plain;

  always_ff @(posedge clk) begin
    if (clear) begin
      s1_valid <= 1'b0;
      s1_take  <= 1'b0;
    end else begin
      s1_valid <= issue;
      s1_take  <= slot_ask & slot_payload;
    end
  end

  always_ff @(posedge clk) begin
    s1_sync  <= next_sync;
    s1_state <= next_state;
    s1_diag  <= next_diag;
  end

  assign buffer_pop    = s1_take;
  assign credit_return = s1_take;

  // the scrambler-state and CRC32 fields stay zero until stage 2, because
  // the CRC32 takes them as zeros
  always_comb begin
    if (s1_take)
      plain = buffer_head;
    else if (s1_sync)
      plain = {1'b1, SYNC_WORD};
    else if (s1_state)
      plain = {1'b1, TYPE_STATE, 58'd0};
    else if (s1_diag)
      plain = {1'b1, TYPE_DIAG, 24'd0, 1'b1, link_up, 32'd0};
    else
      plain = {1'b1, SKIP_WORD};
  end

  // CRC32 step for both halves
  logic [31:0] crc;
  logic [31:0] crc_in;
  logic [31:0] crc_data;
  logic [31:0] crc_next;
  logic [64:0] s2_plain;
  logic        s2_valid;

  assign crc_in   = (s1_valid & s1_sync) ? CRC32C_INIT : crc;
  assign crc_data = s1_valid ? plain[63:32] : s2_plain[31:0];
  assign crc_next = crc32c_step(crc_in, crc_data);

  always_ff @(posedge clk) begin
    if (clear)
      crc <= CRC_AT_2;
    else if (s1_valid | s2_valid)
      crc <= crc_next;
  end

  // stage 2: lower CRC32 half, CRC32 field and scrambling
  logic        s2_state;
  logic        s2_diag;
  logic        s2_scramble;
  logic [57:0] scrambler;
  logic [63:0] key;
  logic [64:0] scrambled;

  always_ff @(posedge clk) begin
    if (clear)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_plain    <= plain;
    s2_state    <= s1_state;
    s2_diag     <= s1_diag;
    s2_scramble <= ~s1_sync & ~s1_state;
  end

  assign key = scrambler_key(scrambler);

  always_comb begin
    scrambled = s2_plain;
    if (s2_scramble)
      scrambled[63:0] = s2_plain[63:0] ^ key;
    if (s2_state)
      scrambled[57:0] = scrambler;
    if (s2_diag)
      scrambled[31:0] = scrambled[31:0] ^ ~crc_next;
  end

  always_ff @(posedge clk) begin
    if (clear)
      scrambler <= STATE_AT_2;
    else if (s2_valid)
      scrambler <= key[57:0];
  end

  // stage 3: ones count
  logic        s3_valid;
  logic [64:0] s3_word;
  logic [6:0]  s3_ones;

  always_ff @(posedge clk) begin
    if (clear)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk)
    s3_word <= scrambled;

  assign s3_ones = count_ones(s3_word[63:0]);

  // two-word ready buffer
  logic [64:0] ready_word [2];
  logic [6:0]  ready_ones [2];
  logic        ready_wr;
  logic        ready_rd;
  logic [1:0]  ready_count;

  always_ff @(posedge clk) begin
    if (clear) begin
      ready_word[0] <= WORD_AT_0;
      ready_ones[0] <= count_ones(WORD_AT_0[63:0]);
      ready_word[1] <= WORD_AT_1;
      ready_ones[1] <= count_ones(WORD_AT_1[63:0]);
    end else if (s3_valid) begin
      ready_word[ready_wr] <= s3_word;
      ready_ones[ready_wr] <= s3_ones;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      ready_wr    <= 1'b0;
      ready_rd    <= 1'b0;
      ready_count <= 2'd2;
    end else begin
      if (s3_valid)
        ready_wr <= ~ready_wr;
      if (pop)
        ready_rd <= ~ready_rd;
      ready_count <= ready_count + 2'(s3_valid) - 2'(pop);
    end
  end

  // disparity inversion at the port
  logic [64:0] head_word;
  logic [6:0]  head_ones;
  logic        head_heavy;
  logic [7:0]  head_disparity;
  logic [7:0]  disparity;
  logic        invert;

  assign pop            = tx_req_reg & (ready_count != 2'd0);
  assign head_word      = ready_rd ? ready_word[1] : ready_word[0];
  assign head_ones      = ready_rd ? ready_ones[1] : ready_ones[0];
  assign head_heavy     = head_ones > 7'd32;
  assign head_disparity = {head_ones, 1'b1} - 8'd66;
  assign invert         = head_heavy ^ disparity[7];

  always_ff @(posedge clk) begin
    if (clear) begin
      tx_req_reg <= 1'b0;
      tx_word    <= '0;
      disparity  <= '0;
    end else begin
      tx_req_reg <= tx_req;
      if (pop) begin
        tx_word   <= {invert, head_word[64] ? FRAMING_CONTROL : FRAMING_DATA, head_word[63:0] ^ {64{invert}}};
        disparity <= invert ? disparity - head_disparity : disparity + head_disparity;
      end
    end
  end

endmodule
