const
  RX_LANES: 3;
  TX_LANES: 2;
  WIDTH: 2;
  DEPTH: 2;
  QUEUE: 3;
  BUFFER: 1;
  CREDITS: 4;
  LENGTH: 6;
  STAGGER: 2;
  INDICES: 12;
  BUFFER_ONLY: true;

-- one rule is one core_clk cycle. WIDTH is min(3, TX_LANES) and CREDITS is
-- QUEUE + BUFFER. Stream indices are kept modulo INDICES, which must be a
-- multiple of TX_LANES and of RX_LANES * DEPTH.
-- Transmit metaframe positions: 0 sync, 1 scrambler state, 2 skip,
-- LENGTH-1 diagnostic, the rest payload slots. With BUFFER_ONLY a slot
-- counts only words already in the payload buffers; counting the queues as
-- well lets a lane reach a payload slot while its word is still queued.

type
  rx_t: 0..RX_LANES-1;
  tx_t: 0..TX_LANES-1;
  slot_t: 0..DEPTH-1;
  index_t: 0..INDICES-1;
  row_t: 0..INDICES/RX_LANES-1;
  word_t: 0..WIDTH-1;
  count_t: 0..WIDTH;
  position_t: 0..LENGTH-1;
  lead_t: 0..STAGGER;
  offset_t: 0..STAGGER-1;
  choice_t: enum {payload, skip};

  stage_t: record
    count: count_t;
    first: tx_t;
    words: array [word_t] of index_t;
  end;

var
  -- deskew buffers and write side
  memory: array [rx_t] of array [slot_t] of index_t;
  unread: array [rx_t] of 0..DEPTH;
  write_row: array [rx_t] of row_t;
  wrote: array [rx_t] of boolean;

  -- pointer P and the crossbar pipeline
  row: row_t;
  lane: rx_t;
  target: tx_t;
  select_stage: stage_t;
  crossbar_stage: stage_t;

  -- transmit lanes
  credits: array [tx_t] of 0..CREDITS;
  returned: array [tx_t] of boolean;
  queue: array [tx_t] of 0..QUEUE;
  buffer: array [tx_t] of 0..BUFFER;
  expected: array [tx_t] of index_t;
  requested: array [tx_t] of boolean;
  lead: array [tx_t] of lead_t;
  base_position: position_t;
  choices: array [offset_t] of choice_t;


function payload_slot(position: position_t): boolean;
begin
  return position >= 3 & position < LENGTH - 1;
end;

function in_flight(j: tx_t): 0..2;
var total: 0..2;
begin
  total := 0;
  for word : word_t do
    if word < select_stage.count & (select_stage.first + word) % TX_LANES = j then
      total := total + 1;
    end;
    if word < crossbar_stage.count & (crossbar_stage.first + word) % TX_LANES = j then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.count := 0;
  undefine stage.first;
  undefine stage.words;
end;


startstate
begin
  undefine memory;
  for l : rx_t do
    unread[l] := 0;
    write_row[l] := 0;
    wrote[l] := false;
  end;
  row := 0;
  lane := 0;
  target := 0;
  clear_stage(select_stage);
  clear_stage(crossbar_stage);
  for j : tx_t do
    credits[j] := CREDITS;
    returned[j] := false;
    queue[j] := 0;
    buffer[j] := 0;
    expected[j] := j;
    requested[j] := false;
    lead[j] := 0;
  end;
  base_position := 0;
  undefine choices;
end;


-- writes: bit l of the first number, requests: bit j of the second
ruleset writes : 0..(1 << RX_LANES) - 1; requests : 0..(1 << TX_LANES) - 1 do
  rule "cycle"
    (forall l : rx_t do
       ((writes >> l) & 1) = 1 -> (!wrote[l] & unread[l] < DEPTH)
     end)
    & (forall j : tx_t do
         ((requests >> j) & 1) = 1 -> (!requested[j] & lead[j] < STAGGER)
       end)
  ==>
  var
    group: stage_t;
    taken: array [tx_t] of 0..1;
    pops: array [tx_t] of 0..1;
    next_credits: array [tx_t] of 0..CREDITS;
    word_lane: rx_t;
    word_row: row_t;
    word_target: tx_t;
    read_slot: array [rx_t] of 0..DEPTH;
    stop: boolean;
    position: position_t;
    pending: 0..STAGGER;
    holds: boolean;
  begin
    -- cycle c: P holds a group and n is computed
    clear_stage(group);
    for l : rx_t do
      read_slot[l] := DEPTH;
    end;
    for j : tx_t do
      taken[j] := 0;
      pops[j] := 0;
    end;
    stop := false;
    for word : word_t do
      word_lane := (lane + word) % RX_LANES;
      word_row := (row + (lane + word) / RX_LANES) % (INDICES / RX_LANES);
      word_target := (target + word) % TX_LANES;
      if !stop & unread[word_lane] > 0 & credits[word_target] > 0 then
        assert !isundefined(memory[word_lane][word_row % DEPTH]) "the pointer reads a written word";
        if group.count = 0 then
          group.first := word_target;
        end;
        group.words[word] := memory[word_lane][word_row % DEPTH];
        group.count := group.count + 1;
        read_slot[word_lane] := word_row % DEPTH;
        taken[word_target] := 1;
      else
        stop := true;
      end;
    end;

    -- transmit framers: the first lane at a slot chooses for every lane
    for j : tx_t do
      if ((requests >> j) & 1) = 1 then
        position := (base_position + lead[j]) % LENGTH;
        if payload_slot(position) then
          if isundefined(choices[lead[j]]) then
            holds := true;
            for other : tx_t do
              pending := 0;
              for offset : offset_t do
                if offset >= lead[other] & offset < lead[j] & !isundefined(choices[offset]) then
                  if choices[offset] = payload then
                    pending := pending + 1;
                  end;
                end;
              end;
              if buffer[other] + (BUFFER_ONLY ? 0 : queue[other]) <= pending then
                holds := false;
              end;
            end;
            choices[lead[j]] := holds ? payload : skip;
          end;
          if choices[lead[j]] = payload then
            assert buffer[j] > 0 "a payload slot finds its word in the payload buffer";
            pops[j] := 1;
          end;
        end;
      end;
    end;

    -- edge c+1: credits, queue to buffer, pops, pointer advance
    for j : tx_t do
      next_credits[j] := credits[j] - taken[j] + (returned[j] ? 1 : 0);
      returned[j] := pops[j] = 1;
      if buffer[j] < BUFFER & queue[j] > 0 then
        queue[j] := queue[j] - 1;
        buffer[j] := buffer[j] + 1 - pops[j];
      elsif pops[j] = 1 then
        buffer[j] := buffer[j] - 1;
      end;
      credits[j] := next_credits[j];
    end;

    -- edge c+3 of the oldest group: words enter their queues
    for word : word_t do
      if word < crossbar_stage.count then
        word_target := (crossbar_stage.first + word) % TX_LANES;
        assert crossbar_stage.words[word] % TX_LANES = word_target "word i goes to transmit lane i mod M";
        assert crossbar_stage.words[word] = expected[word_target] "each transmit lane gets its words in order";
        expected[word_target] := (expected[word_target] + TX_LANES) % INDICES;
        assert queue[word_target] < QUEUE "the queue never overflows";
        queue[word_target] := queue[word_target] + 1;
      end;
    end;
    crossbar_stage := select_stage;
    select_stage := group;

    -- pointer advance and read slots freed
    for l : rx_t do
      if read_slot[l] < DEPTH then
        undefine memory[l][read_slot[l]];
        unread[l] := unread[l] - 1;
      end;
    end;
    if group.count > 0 then
      row := (row + (lane + group.count) / RX_LANES) % (INDICES / RX_LANES);
      lane := (lane + group.count) % RX_LANES;
      target := (target + group.count) % TX_LANES;
    end;

    -- deskew writes at edge c+1; the macro samples the read address at the same edge
    for l : rx_t do
      wrote[l] := ((writes >> l) & 1) = 1;
      if wrote[l] then
        assert isundefined(memory[l][write_row[l] % DEPTH]) | read_slot[l] = write_row[l] % DEPTH "no lane writes a row that is still unread";
        assert read_slot[l] != write_row[l] % DEPTH "no read and write of one address at one edge";
        memory[l][write_row[l] % DEPTH] := (write_row[l] * RX_LANES + l) % INDICES;
        write_row[l] := (write_row[l] + 1) % (INDICES / RX_LANES);
        unread[l] := unread[l] + 1;
      end;
    end;

    -- request stagger, kept relative to the slowest lane
    for j : tx_t do
      requested[j] := ((requests >> j) & 1) = 1;
      if requested[j] then
        lead[j] := lead[j] + 1;
      end;
    end;
    if forall j : tx_t do lead[j] > 0 end then
      for j : tx_t do
        lead[j] := lead[j] - 1;
      end;
      for offset : offset_t do
        if offset = STAGGER - 1 then
          undefine choices[offset];
        elsif isundefined(choices[offset + 1]) then
          undefine choices[offset];
        else
          choices[offset] := choices[offset + 1];
        end;
      end;
      base_position := (base_position + 1) % LENGTH;
    end;
  end;
end;


invariant "every credit is a word slot of the transmit lane's storage"
  forall j : tx_t do
    credits[j] + (returned[j] ? 1 : 0) + in_flight(j) + queue[j] + buffer[j] = CREDITS
  end;

liveness "the pointer reads again or the deskew buffers are empty"
  select_stage.count > 0 | forall l : rx_t do unread[l] = 0 end;
