const
  LANES: 3;
  LENGTH: 4;
  HALF: 2;
  SKEW: 2;
  DEPTH: 2;
  COUNTS: 4;
  FRAMES: 4;
  FAULTS: true;

-- metaframe positions: 0 sync, 1 scrambler state, HALF payload, LENGTH-1
-- diagnostic; with LENGTH 4 the only payload word stands at L/2. SKEW bounds
-- the difference of the words delivered by two lanes, so 2 covers a skew of
-- one word with words of one cycle taken in either order.

type
  lane_t: 0..LANES-1;
  position_t: 0..LENGTH-1;
  frame_t: 0..FRAMES-1;
  lead_t: 0..SKEW;
  count_t: 0..COUNTS-1;
  ahead_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;
  phase_t: enum {idle, waiting, aligned};

  lane_state: record
    lead: lead_t;
    locked: boolean;
    phase: phase_t;
    count: count_t;
    ahead: ahead_t;
    rows: array [slot_t] of frame_t;
    parity: 0..1;
    sync_count: count_t;
    row0: frame_t;
  end;

var
  base_position: position_t;
  base_frame: frame_t;
  lanes: array [lane_t] of lane_state;
  armed: boolean;
  align_error: boolean;
  read_slot: slot_t;
  rows_read: frame_t;
  fault: boolean;
  fault_lane: lane_t;
  fault_parity: 0..1;


function link_up(): boolean;
begin
  return !align_error & forall l : lane_t do lanes[l].phase = aligned end;
end;

function word_position(l: lane_t): position_t;
begin
  return (base_position + lanes[l].lead) % LENGTH;
end;

function word_frame(l: lane_t): frame_t;
begin
  return (base_frame + (base_position + lanes[l].lead) / LENGTH) % FRAMES;
end;

procedure clear_lane(l: lane_t);
begin
  lanes[l].locked := false;
  lanes[l].phase := idle;
  undefine lanes[l].count;
  undefine lanes[l].ahead;
  undefine lanes[l].rows;
  undefine lanes[l].parity;
  undefine lanes[l].sync_count;
  undefine lanes[l].row0;
end;

procedure restart();
begin
  for l : lane_t do
    clear_lane(l);
  end;
  armed := false;
  align_error := false;
  read_slot := 0;
  rows_read := 0;
  fault := false;
  undefine fault_lane;
  undefine fault_parity;
end;

-- lane l and lane 0 have both passed the sync with this parity
procedure compare(l: lane_t; count: count_t; reference: count_t; parity: 0..1);
begin
  if fault then
    if (l = fault_lane | fault_lane = 0) & parity != fault_parity then
      assert count != reference "a lost or added word is found at the next sync";
    end;
  end;
  if count != reference then
    align_error := true;
  end;
end;

procedure sync_word(l: lane_t; frame: frame_t);
begin
  if lanes[l].phase = waiting then
    lanes[l].phase := aligned;
    lanes[l].count := 0;
    lanes[l].ahead := 0;
    lanes[l].parity := 1;
    lanes[l].row0 := frame;
  end;
  if lanes[l].phase = aligned then
    lanes[l].parity := 1 - lanes[l].parity;
    lanes[l].sync_count := lanes[l].count;
    if l = 0 then
      for other : lane_t do
        if other != 0 & lanes[other].phase = aligned
           & lanes[other].parity = lanes[0].parity then
          compare(other, lanes[other].sync_count, lanes[0].count, lanes[0].parity);
        end;
      end;
    elsif lanes[0].phase = aligned & lanes[0].parity = lanes[l].parity then
      compare(l, lanes[l].count, lanes[0].sync_count, lanes[l].parity);
    end;
  end;
end;

procedure write_word(l: lane_t; frame: frame_t);
var slot: slot_t;
begin
  if lanes[l].ahead = DEPTH then
    align_error := true;
  else
    slot := (read_slot + lanes[l].ahead) % DEPTH;
    assert isundefined(lanes[l].rows[slot]) "a lane writes a row that is still unread";
    lanes[l].rows[slot] := frame;
    lanes[l].ahead := lanes[l].ahead + 1;
    lanes[l].count := (lanes[l].count + 1) % COUNTS;
  end;
end;

-- the slowest lane defines the base; leads stay within the skew
procedure advance(l: lane_t);
begin
  lanes[l].lead := lanes[l].lead + 1;
  if forall other : lane_t do lanes[other].lead > 0 end then
    for other : lane_t do
      lanes[other].lead := lanes[other].lead - 1;
    end;
    if base_position = LENGTH - 1 then
      base_position := 0;
      base_frame := (base_frame + 1) % FRAMES;
    else
      base_position := base_position + 1;
    end;
  end;
end;


startstate
begin
  base_position := 0;
  base_frame := 0;
  for l : lane_t do
    lanes[l].lead := 0;
  end;
  restart();
end;


-- words from the far end
ruleset l : lane_t; lock : boolean do
  rule "deliver word"
    lanes[l].lead < SKEW & (lock -> (word_position(l) = 0 & !lanes[l].locked))
  ==>
  var position: position_t; frame: frame_t;
  begin
    position := word_position(l);
    frame := word_frame(l);
    if lock then
      lanes[l].locked := true;
    end;

    if lanes[l].locked & !align_error then
      if position = 0 then
        sync_word(l, frame);
      elsif position = HALF then
        if lanes[l].phase = aligned then
          write_word(l, frame);
        end;
        if l = 0 & !armed & forall other : lane_t do lanes[other].locked end then
          armed := true;
          for other : lane_t do
            lanes[other].phase := waiting;
          end;
        end;
      end;
    end;

    advance(l);
  end;
end;


-- lock loss: four bad sync words or three bad scrambler states
ruleset l : lane_t do
  rule "lose lock"
    FAULTS & lanes[l].locked
  ==>
  begin
    lanes[l].locked := false;
    if armed then
      align_error := true;
    end;
  end;
end;


-- one lost or added payload word, as a skip word read as payload would cause
ruleset l : lane_t; added : boolean do
  rule "lose or add a word"
    FAULTS & !fault & !align_error & lanes[l].phase = aligned & lanes[l].lead < SKEW
    & (added -> word_position(l) = 1) & (!added -> word_position(l) = HALF)
  ==>
  begin
    fault := true;
    fault_lane := l;
    fault_parity := lanes[l].parity;
    if added then
      write_word(l, (word_frame(l) + FRAMES - 1) % FRAMES);
    end;
    advance(l);
  end;
end;


rule "read row"
  link_up() & forall l : lane_t do lanes[l].ahead > 0 end
==>
var expected: frame_t;
begin
  expected := (lanes[0].row0 + rows_read) % FRAMES;
  for l : lane_t do
    if !fault then
      assert lanes[l].rows[read_slot] = expected "rows are read whole and in order";
    end;
    undefine lanes[l].rows[read_slot];
    lanes[l].ahead := lanes[l].ahead - 1;
  end;
  read_slot := (read_slot + 1) % DEPTH;
  rows_read := (rows_read + 1) % FRAMES;
end;


rule "restart"
  armed | align_error
==>
begin
  restart();
end;


invariant "every lane's row 0 is the same stream row"
  forall l : lane_t do
    lanes[l].phase = aligned -> forall other : lane_t do
      lanes[other].phase = aligned -> lanes[other].row0 = lanes[l].row0
    end
  end;

invariant "reading starts only when every lane is aligned"
  forall l : lane_t do
    lanes[l].phase != aligned -> rows_read = 0
  end;

liveness "the link comes up or raises an error"
  link_up() | align_error;
