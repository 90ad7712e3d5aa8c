module gbx_rx_lane
  import gbx_framing_pkg::*;
(
  input  logic        clk,
  input  logic        clear,

  input  logic [66:0] rx_word,
  input  logic        rx_valid,

  input  logic [3:0]  cfg_lrx_log2,

  output logic        locked,
  output logic        mf_half,
  output logic        sync_seen,

  output logic        hold_valid,
  output logic [64:0] hold_word,
  input  logic        hold_taken,

  output logic [15:0] crc_errors,
  output logic [7:0]  header_errors
);

  // r0 port registers
  logic [66:0] port_word;
  logic        port_valid;
  logic        port_closed;

  // the port registers have no reset, so a word taken in while clear was
  // high is dropped one stage later through port_closed
  always_ff @(posedge clk) begin
    port_word <= rx_word;
    port_valid <= rx_valid;
    port_closed <= clear;
  end

  // r1 word kind
  logic        take;
  logic [63:0] payload;
  logic        control;
  logic        illegal_framing;
  logic        sync_word;
  logic        state_word;

  assign take = port_valid & ~port_closed;
  assign payload = port_word[63:0] ^ {64{port_word[66]}};
  assign control = port_word[65:64] == FRAMING_CONTROL;
  assign illegal_framing = ~control & (port_word[65:64] != FRAMING_DATA);
  assign sync_word = payload == SYNC_WORD;
  assign state_word = control & (payload[63:58] == TYPE_STATE);

  // r1 metaframe position
  logic [12:0] position;
  logic [12:0] length_mask;
  logic [12:0] half_position;
  logic        at_start;
  logic        at_state_slot;
  logic        at_half;
  logic        at_last;
  logic        framed;

  // lengths start at 128 words, so bits 6:0 always lie inside the metaframe
  always_comb begin
    length_mask = 13'h007F;
    half_position = '0;
    for (int bit_index = 7; bit_index < 13; bit_index++) begin
      length_mask[bit_index] = cfg_lrx_log2 > 4'(bit_index);
    end
    for (int bit_index = 6; bit_index < 13; bit_index++) begin
      half_position[bit_index] = cfg_lrx_log2 == 4'(bit_index + 1);
    end
  end

  assign at_start = position == 13'd0;
  assign at_state_slot = position == 13'd1;
  assign at_half = position == half_position;
  assign at_last = &(position | ~length_mask);

  always_ff @(posedge clk) begin
    if (take) begin
      if (!framed) begin
        position <= 13'd1;
      end
      else if (at_last) begin
        position <= '0;
      end
      else begin
        position <= position + 13'd1;
      end
    end
  end

  // r1 lock
  logic [1:0]  sync_count;
  logic [1:0]  state_misses;
  logic        state_loaded;
  logic        lose_sync;
  logic        framed_next;
  logic        locked_next;
  logic [1:0]  sync_count_next;
  logic        state_loaded_next;
  logic        check_valid;
  logic        check_state;
  logic        check_loaded;
  logic        state_mismatch;
  logic        lose_state;

  assign lose_sync = locked & at_start & ~sync_word & (sync_count == 2'd3);

  always_comb begin
    framed_next = framed;
    locked_next = locked;
    sync_count_next = sync_count;
    state_loaded_next = state_loaded;

    if (!framed) begin
      framed_next = sync_word;
      sync_count_next = 2'd1;
    end
    else if (at_start && !locked) begin
      framed_next = sync_word;
      locked_next = sync_word && (sync_count == 2'd3);
      sync_count_next = sync_count + 2'd1;
      state_loaded_next = state_loaded && sync_word;
    end
    else if (at_start) begin
      sync_count_next = sync_word ? 2'd0 : sync_count + 2'd1;
    end
    else if (at_state_slot) begin
      state_loaded_next = state_loaded || state_word;
    end

    if (lose_sync) begin
      framed_next = 1'b0;
      locked_next = 1'b0;
      state_loaded_next = 1'b0;
    end
  end

  // the scrambler-state check can meet r1 taking the word at position 2,
  // which leaves the lock as it is, so the check is applied on top of it
  always_ff @(posedge clk) begin
    if (clear) begin
      framed <= 1'b0;
      locked <= 1'b0;
      sync_count <= 2'd0;
      state_misses <= 2'd0;
      state_loaded <= 1'b0;
    end
    else begin
      if (take) begin
        framed <= framed_next;
        locked <= locked_next;
        sync_count <= sync_count_next;
        state_loaded <= state_loaded_next;
        if (lose_sync) begin
          state_misses <= 2'd0;
        end
      end
      if (check_valid) begin
        state_misses <= state_mismatch ? state_misses + 2'd1 : 2'd0;
        if (lose_state) begin
          framed <= 1'b0;
          locked <= 1'b0;
          state_misses <= 2'd0;
          state_loaded <= 1'b0;
        end
      end
    end
  end

  // r1 to r2
  logic        start_slot;
  logic        r1_valid;
  logic [63:0] r1_word;
  logic        r1_control;
  logic        r1_plain;
  logic        r1_start;
  logic        r1_state_slot;
  logic        r1_load;
  logic        r1_state_word;
  logic        r1_loaded;
  logic        r1_state_check;
  logic        r1_half;
  logic        r1_last;

  assign start_slot = framed ? at_start : sync_word;

  always_ff @(posedge clk) begin
    r1_word <= payload;
    r1_control <= control;
    r1_plain <= start_slot | (framed & at_state_slot);
    r1_start <= start_slot;
    r1_state_slot <= framed & at_state_slot;
    // a locked lane that has a state keeps it and only compares, so that
    // one corrupted scrambler-state word damages no payload word
    r1_load <= framed & at_state_slot & state_word & ~(locked & state_loaded);
    r1_state_word <= state_word;
    r1_loaded <= state_loaded;
    r1_state_check <= framed & at_state_slot & locked;
    r1_half <= framed & at_half;
    r1_last <= framed & at_last;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      r1_valid <= 1'b0;
    end
    else begin
      r1_valid <= take;
    end
  end

  // r2 descrambling
  logic [57:0] descrambler_state;
  logic [57:0] key_start;
  logic [63:0] key;
  logic [63:0] key_used;
  logic [63:0] descrambled;
  logic        skip_word;
  logic        diag_word;
  logic        deliver;

  assign key_start = r1_load ? r1_word[57:0] : descrambler_state;
  assign key = scrambler_key(key_start);

  // sync and scrambler-state words are sent unscrambled, and the state word
  // is XORed with the current state instead, which leaves zeros in hold_word
  // where the two agree
  assign key_used[63:58] = key[63:58] & {6{~r1_plain}};
  assign key_used[57:0] = (key[57:0] & {58{~r1_plain}}) | (descrambler_state & {58{r1_state_slot}});
  assign descrambled = r1_word ^ key_used;

  assign skip_word = r1_control & (descrambled[63:58] == TYPE_SKIP);
  assign diag_word = r1_control & (descrambled[63:58] == TYPE_DIAG);
  // a failed scrambler-state check clears the lock before the word at
  // position 2 gets here
  assign deliver = r1_valid & locked & state_loaded & ~r1_plain & ~skip_word & ~diag_word;

  always_ff @(posedge clk) begin
    if (r1_valid) begin
      descrambler_state <= key[57:0];
    end
  end

  // r3 holding register
  // every word is loaded because the crc32 reads hold_word for two more
  // cycles, which is safe since the deskew buffer writes a payload word
  // within a cycle and words come at least two cycles apart
  always_ff @(posedge clk) begin
    if (r1_valid) begin
      hold_word <= {r1_control, descrambled};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      hold_valid <= 1'b0;
      sync_seen <= 1'b0;
      mf_half <= 1'b0;
    end
    else begin
      hold_valid <= deliver | (hold_valid & ~hold_taken);
      sync_seen <= r1_valid & r1_start & locked;
      mf_half <= r1_valid & r1_half & locked;
    end
  end

  // scrambler-state check
  always_ff @(posedge clk) begin
    check_state <= r1_state_word;
    check_loaded <= r1_loaded;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      check_valid <= 1'b0;
    end
    else begin
      check_valid <= r1_valid & r1_state_check;
    end
  end

  assign state_mismatch = ~check_state | ~check_loaded | (hold_word[57:0] != '0);
  assign lose_state = state_mismatch & (state_misses == 2'd2);

  // crc32, bits 63:32 one cycle after r2 and bits 31:0 the cycle after
  logic        crc_high;
  logic        crc_low;
  logic        crc_restart;
  logic        crc_state_slot;
  logic        crc_low_zero;
  logic        crc_check;
  logic [31:0] crc;
  logic [31:0] crc_base;
  logic [31:0] crc_data;
  logic [31:0] crc_next;
  logic        crc_fail;

  // the r1 flags are valid only with r1_valid, so those for bits 31:0 are held
  always_ff @(posedge clk) begin
    crc_restart <= r1_start;
    crc_state_slot <= r1_state_slot;
  end

  always_ff @(posedge clk) begin
    if (r1_valid) begin
      crc_low_zero <= r1_state_slot | r1_last;
      crc_check <= diag_word & r1_last & locked & state_loaded;
    end
  end

  // the scrambler state field and the crc32 field count as zeros
  assign crc_base = (crc_high & crc_restart) ? CRC32C_INIT : crc;
  assign crc_data[31:26] = ({6{crc_high}} & hold_word[63:58]) | ({6{crc_low & ~crc_low_zero}} & hold_word[31:26]);
  assign crc_data[25:0] = ({26{crc_high & ~crc_state_slot}} & hold_word[57:32]) | ({26{crc_low & ~crc_low_zero}} & hold_word[25:0]);
  assign crc_next = crc32c_step(crc_base, crc_data);

  always_ff @(posedge clk) begin
    if (crc_high | crc_low) begin
      crc <= crc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      crc_high <= 1'b0;
      crc_low <= 1'b0;
      crc_fail <= 1'b0;
    end
    else begin
      crc_high <= r1_valid;
      crc_low <= crc_high;
      crc_fail <= crc_low & crc_check & (crc_next != ~hold_word[31:0]);
    end
  end

  // error counts
  always_ff @(posedge clk) begin
    if (clear) begin
      crc_errors <= '0;
    end
    else if (crc_fail && (crc_errors != 16'hFFFF)) begin
      crc_errors <= crc_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      header_errors <= '0;
    end
    else if (take && illegal_framing && (header_errors != 8'hFF)) begin
      header_errors <= header_errors + 8'd1;
    end
  end

endmodule
