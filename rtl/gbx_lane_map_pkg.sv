package gbx_lane_map_pkg;

  // place of a receive lane in the deskew buffers: {slot, macro}
  // Lanes 8 and 9 move to slot 1 of macros 2 and 3 at 9 and 10 active lanes,
  // because lanes 0 and 1, which follow them in the stream, sit in macros 0
  // and 1.
  function automatic logic [3:0] lane_place(input int lane, input int lanes);
    logic [2:0] macro;
    logic       slot;
    macro = 3'(lane % 8);
    slot = lane >= 8;
    if ((lanes == 9 || lanes == 10) && (lane == 8 || lane == 9)) begin
      macro = 3'(lane - 6);
    end
    return {slot, macro};
  endfunction

  // three cyclically consecutive active lanes in three macros, and no two
  // active lanes in one place
  function automatic bit lane_map_valid(input int lanes);
    logic [3:0] place;
    logic [2:0] macro [3];
    for (int lane = 0; lane < lanes; lane++) begin
      for (int offset = 0; offset < 3; offset++) begin
        place = lane_place((lane + offset) % lanes, lanes);
        macro[offset] = place[2:0];
      end
      if (macro[0] == macro[1] || macro[0] == macro[2] || macro[1] == macro[2]) begin
        return 1'b0;
      end
      place = lane_place(lane, lanes);
      for (int other = lane + 1; other < lanes; other++) begin
        if (lane_place(other, lanes) == place) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

endpackage
