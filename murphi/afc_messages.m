-- Coalescing protocol, message level

const
  SLICES : 2;
  IDS : 2;
  BEATS : 3;
  ENTRIES : 1;
  REQUESTS : 2;
  CREDITS : 2;
  RET_DEPTH : 2;
  INPUT_DEPTH : 2;

  -- Slices 0 to EARLY_SLICES-1 start with an early pass that is not armed yet
  EARLY_SLICES : 1;

  -- Each variant below removes one rule of the protocol. The Makefile sets
  -- VARIANT and expects the named property to fail.
  --   0  protocol as specified
  --   1  descriptor opens some time after its request has left the slice
  --   2  pending interval shrinks some time after the beat was broadcast
  --   3  configuration is taken with work outstanding
  --   4  descriptor writes every matching beat, duplicates included
  --   5  return router keeps one beat counter for all IDs
  --   6  configuration barrier ignores beats still on the return bus
  --   7  as 2, with the order check off, to show the loss it leads to
  --   8  as 1, with the open check off, to show the loss it leads to
  --   9  trim adds no holding lane to the bursts that cover the request's ends
  --  10  arm pulse can reach the top ahead of a held request sent before it
  --  11  descriptors of an unarmed pass match beats
  --  12  as 9, with the hold check off, to show the loss it leads to
  VARIANT : 0;

type
  slice_t : 0..SLICES-1;
  id_t : 0..IDS-1;
  beat_t : 0..BEATS-1;
  entry_t : 0..ENTRIES-1;
  edge_t : -1..BEATS;
  count_t : 0..BEATS;
  version_t : 0..1;

  desc_state_t : enum { D_FREE, D_WAIT, D_OPEN };
  burst_state_t : enum { B_FREE, B_ISSUED, B_ACTIVE };

  -- a returned beat as seen by a slice; the ID and data column are for checking only
  ret_t : record
    beat : beat_t;
    data_beat : beat_t;
    data_version : version_t;
    id : id_t;
  end;

  request_t : record
    lo : beat_t;
    hi : beat_t;
    hold : boolean;
    entry : entry_t;
    serial : 0..REQUESTS-1;
  end;

  desc_t : record
    state : desc_state_t;
    armed : boolean;
    lo : beat_t;
    hi : beat_t;
    version : version_t;
    serial : 0..REQUESTS-1;
    written : array [beat_t] of boolean;
    source : array [beat_t] of id_t;
    expected : array [beat_t] of boolean;
  end;

  burst_t : record
    state : burst_state_t;
    first : beat_t;
    last : beat_t;
    next : count_t;
    version : version_t;
    returned : count_t;
    broadcast : count_t;
    shrink_owed : count_t;
    wait : array [slice_t] of boolean;
  end;

var
  desc : array [slice_t] of array [entry_t] of desc_t;
  sent : array [slice_t] of 0..REQUESTS;
  credits : array [slice_t] of 0..CREDITS;
  credits_in_flight : array [slice_t] of 0..CREDITS;
  lane : array [slice_t] of array [0..CREDITS-1] of request_t;
  lane_count : array [slice_t] of 0..CREDITS;
  lane_arrived : array [slice_t] of 0..CREDITS;
  armed : array [slice_t] of boolean;
  arm_in_flight : array [slice_t] of boolean;
  arm_ahead : array [slice_t] of 0..CREDITS;
  burst : array [id_t] of burst_t;
  shared_count : count_t;
  input : array [0..INPUT_DEPTH-1] of ret_t;
  input_count : 0..INPUT_DEPTH;
  ret : array [slice_t] of array [0..RET_DEPTH-1] of ret_t;
  ret_count : array [slice_t] of 0..RET_DEPTH;
  config_version : version_t;
  config_taken : boolean;

-- pending test against the coalescer table
function pending(i : id_t; b : beat_t) : boolean;
begin
  return burst[i].state != B_FREE & burst[i].next <= b & b <= burst[i].last;
end;

function held(i : id_t) : boolean;
begin
  return exists s : slice_t do burst[i].wait[s] end;
end;

-- a burst can still be held, or a beat is waiting in the input buffer
function hold_possible() : boolean;
begin
  return input_count > 0 | exists s : slice_t do !armed[s] | arm_in_flight[s] end;
end;

function barrier_holds() : boolean;
begin
  for s : slice_t do
    if lane_count[s] != 0 then return false; end;
    if ret_count[s] != 0 & VARIANT != 6 then return false; end;
    for e : entry_t do
      if desc[s][e].state != D_FREE then return false; end;
    end;
  end;
  for i : id_t do
    if burst[i].state != B_FREE then return false; end;
  end;
  return true;
end;

procedure clear_desc(s : slice_t; e : entry_t);
begin
  desc[s][e].state := D_FREE;
  undefine desc[s][e].armed;
  undefine desc[s][e].lo;
  undefine desc[s][e].hi;
  undefine desc[s][e].version;
  undefine desc[s][e].serial;
  for b : beat_t do
    desc[s][e].written[b] := false;
    undefine desc[s][e].source[b];
    desc[s][e].expected[b] := false;
  end;
end;

procedure clear_burst(i : id_t);
begin
  burst[i].state := B_FREE;
  undefine burst[i].first;
  undefine burst[i].last;
  undefine burst[i].next;
  undefine burst[i].version;
  undefine burst[i].returned;
  undefine burst[i].broadcast;
  undefine burst[i].shrink_owed;
  undefine burst[i].wait;
end;

startstate
begin
  for s : slice_t do
    for e : entry_t do
      clear_desc(s, e);
    end;
    sent[s] := 0;
    credits[s] := CREDITS;
    credits_in_flight[s] := 0;
    lane_count[s] := 0;
    lane_arrived[s] := 0;
    undefine lane[s];
    armed[s] := s >= EARLY_SLICES;
    arm_in_flight[s] := false;
    undefine arm_ahead[s];
    ret_count[s] := 0;
    undefine ret[s];
  end;
  for i : id_t do
    clear_burst(i);
  end;
  shared_count := 0;
  input_count := 0;
  undefine input;
  config_version := 0;
  config_taken := false;
end;

-- Slice sends a row request
ruleset s : slice_t; lo : beat_t; hi : beat_t do
  rule "slice sends request"
    sent[s] < REQUESTS & credits[s] > 0 & lo <= hi
    & exists e : entry_t do desc[s][e].state = D_FREE end
  ==>
  var
    e : entry_t;
  begin
    -- take the lowest free entry
    for k : entry_t do
      if isundefined(e) & desc[s][k].state = D_FREE then
        e := k;
      end;
    end;

    assert lane_count[s] < CREDITS "request lane overflow";
    lane[s][lane_count[s]].lo := lo;
    lane[s][lane_count[s]].hi := hi;
    lane[s][lane_count[s]].hold := !armed[s];
    lane[s][lane_count[s]].entry := e;
    lane[s][lane_count[s]].serial := sent[s];
    lane_count[s] := lane_count[s] + 1;
    if s >= EARLY_SLICES then
      lane_arrived[s] := lane_count[s];
    end;
    credits[s] := credits[s] - 1;
    sent[s] := sent[s] + 1;
    desc[s][e].lo := lo;
    desc[s][e].hi := hi;
    desc[s][e].version := config_version;
    desc[s][e].serial := sent[s] - 1;
    desc[s][e].armed := armed[s];
    if VARIANT = 1 | VARIANT = 8 then
      desc[s][e].state := D_WAIT;
    else
      desc[s][e].state := D_OPEN;
    end;
  end;
end;

-- Late open (variant 1 only)
ruleset s : slice_t; e : entry_t do
  rule "slice opens descriptor late"
    desc[s][e].state = D_WAIT
  ==>
  begin
    desc[s][e].state := D_OPEN;
  end;
end;

-- Request reaches its lane buffer at the top
--
-- Only the slices with an early pass model the way west, because only there
-- can its timing against the arm pulse matter.
ruleset s : slice_t do
  rule "request reaches the top"
    s < EARLY_SLICES & lane_arrived[s] < lane_count[s]
  ==>
  begin
    lane_arrived[s] := lane_arrived[s] + 1;
  end;
end;

-- Reader releases the half, which arms the early pass
ruleset s : slice_t do
  rule "slice arms its pass"
    !armed[s]
  ==>
  begin
    armed[s] := true;
    for e : entry_t do
      if desc[s][e].state != D_FREE then
        desc[s][e].armed := true;
      end;
    end;
    arm_in_flight[s] := true;
    arm_ahead[s] := lane_count[s];
  end;
end;

-- Arm pulse reaches the top behind the requests sent before it
ruleset s : slice_t do
  rule "arm pulse reaches the top"
    arm_in_flight[s] & (VARIANT = 10 | lane_arrived[s] >= arm_ahead[s])
  ==>
  begin
    cover "arm pulse releases a held burst"
      exists i : id_t do burst[i].state != B_FREE & burst[i].wait[s] end;
    cover "arm pulse clears a held request in its lane"
      lane_arrived[s] > 0 & lane[s][0].hold;
    for k : 0..CREDITS-1 do
      if k < lane_arrived[s] then
        lane[s][k].hold := false;
      end;
    end;
    for i : id_t do
      if burst[i].state != B_FREE then
        burst[i].wait[s] := false;
      end;
    end;
    arm_in_flight[s] := false;
    undefine arm_ahead[s];
  end;
end;

-- Coalescer compares, trims and issues the head of one lane
ruleset s : slice_t do
  rule "coalescer takes lane head"
    lane_arrived[s] > 0
  ==>
  var
    request : request_t;
    lo : edge_t;
    hi : edge_t;
    lead_id : id_t;
    trail_id : id_t;
    lead_found : boolean;
    trail_found : boolean;
    free_found : boolean;
    new_id : id_t;
    live : boolean;
  begin
    request := lane[s][0];

    -- trim the leading end against the interval holding it
    lo := request.lo;
    lead_found := false;
    for i : id_t do
      if pending(i, request.lo) & burst[i].last + 1 > lo then
        lo := burst[i].last + 1;
        lead_id := i;
        lead_found := true;
      end;
    end;

    -- trim the trailing end likewise
    hi := request.hi;
    trail_found := false;
    for i : id_t do
      if pending(i, request.hi) & burst[i].next - 1 < hi then
        hi := burst[i].next - 1;
        trail_id := i;
        trail_found := true;
      end;
    end;

    -- find an ID if anything is left
    free_found := false;
    if lo <= hi then
      for i : id_t do
        if !free_found & burst[i].state = B_FREE then
          new_id := i;
          free_found := true;
        end;
      end;
    end;

    -- an ID-less request waits at the head of its lane
    cover "request waits for a free ID" lo <= hi & !free_found;
    if lo > hi | free_found then
      cover "request dropped, every beat pending" lo > hi;
      cover "leading end trimmed" lead_found & lo <= hi;
      cover "trailing end trimmed" trail_found & lo <= hi;
      cover "inner beat fetched again"
        exists i : id_t do exists b : beat_t do
          lo < b & b < hi & pending(i, b) end end;
      cover "descriptor already closed when its request is trimmed"
        desc[s][request.entry].state = D_FREE;
      cover "held request dropped, every beat pending" request.hold & lo > hi;
      cover "held request trimmed against a pending burst"
        request.hold & (lead_found | trail_found) & lo <= hi;

      -- a holding request holds every burst that covers one of its ends
      if request.hold & VARIANT != 9 & VARIANT != 12 then
        for i : id_t do
          if pending(i, request.lo) | pending(i, request.hi) then
            burst[i].wait[s] := true;
          end;
        end;
      end;

      -- Record where each beat of the descriptor will come from. A descriptor
      -- that other bursts have already filled may have closed, or even reopened
      -- for a later request, before its own request gets here.
      live := desc[s][request.entry].state != D_FREE
        & desc[s][request.entry].serial = request.serial;
      for b : beat_t do
        if request.lo <= b & b <= request.hi then
          if lead_found & b < lo then
            assert VARIANT = 7 | b >= burst[lead_id].first + burst[lead_id].broadcast
              "beat counted as covering after it entered the broadcast";
            if live then desc[s][request.entry].source[b] := lead_id; end;
          elsif trail_found & b > hi then
            assert VARIANT = 7 | b >= burst[trail_id].first + burst[trail_id].broadcast
              "beat counted as covering after it entered the broadcast";
            if live then desc[s][request.entry].source[b] := trail_id; end;
          elsif live then
            desc[s][request.entry].source[b] := new_id;
          end;
          if live then desc[s][request.entry].expected[b] := true; end;
        end;
      end;

      -- issue the trimmed burst
      if lo <= hi then
        burst[new_id].state := B_ISSUED;
        burst[new_id].first := lo;
        burst[new_id].last := hi;
        burst[new_id].next := lo;
        burst[new_id].version := config_version;
        burst[new_id].returned := 0;
        burst[new_id].broadcast := 0;
        burst[new_id].shrink_owed := 0;
        for k : slice_t do
          burst[new_id].wait[k] := k = s & request.hold;
        end;
      end;

      -- pop and return the credit
      for k : 0..CREDITS-2 do
        lane[s][k] := lane[s][k + 1];
      end;
      undefine lane[s][CREDITS-1];
      lane_count[s] := lane_count[s] - 1;
      lane_arrived[s] := lane_arrived[s] - 1;
      if arm_in_flight[s] & arm_ahead[s] > 0 then
        arm_ahead[s] := arm_ahead[s] - 1;
      end;
      credits_in_flight[s] := credits_in_flight[s] + 1;
    end;
  end;
end;

-- Credit reaches the slice
ruleset s : slice_t do
  rule "slice receives credit"
    credits_in_flight[s] > 0
  ==>
  begin
    assert credits[s] < CREDITS "credit returned to a slice that holds every credit";
    credits_in_flight[s] := credits_in_flight[s] - 1;
    credits[s] := credits[s] + 1;
  end;
end;

-- AXI slave accepts an AR
ruleset i : id_t do
  rule "axi accepts ar"
    burst[i].state = B_ISSUED
  ==>
  begin
    burst[i].state := B_ACTIVE;
  end;
end;

-- Router broadcasts a beat to every slice
procedure broadcast(beat : ret_t);
var
  i : id_t;
begin
  i := beat.id;

  -- an unarmed pass must not be relying on this beat
  for s : slice_t do
    for e : entry_t do
      if desc[s][e].state != D_FREE & !desc[s][e].armed
         & desc[s][e].expected[beat.beat] & desc[s][e].source[beat.beat] = i then
        assert VARIANT = 12 "beat of a held burst broadcast to an unarmed pass";
      end;
    end;
  end;

  for s : slice_t do
    assert ret_count[s] < RET_DEPTH "return bus overflow";
    ret[s][ret_count[s]] := beat;
    ret_count[s] := ret_count[s] + 1;
  end;
  burst[i].broadcast := burst[i].broadcast + 1;

  -- shrink the pending interval, or free the ID on the last beat
  if burst[i].first + burst[i].broadcast > burst[i].last then
    clear_burst(i);
  elsif VARIANT = 2 | VARIANT = 7 then
    burst[i].shrink_owed := burst[i].shrink_owed + 1;
  else
    burst[i].next := burst[i].next + 1;
  end;
end;

-- AXI returns the next beat of any active burst
--
-- Once no burst can be held any more and the input buffer is empty, a beat is
-- broadcast in the same step, as in the model without early passes. This
-- keeps the state count down and loses nothing, because the buffer is then
-- only a delay.
ruleset i : id_t do
  rule "axi returns beat"
    burst[i].state = B_ACTIVE & burst[i].first + burst[i].returned <= burst[i].last
    & input_count < INPUT_DEPTH
    & (hold_possible() | forall s : slice_t do ret_count[s] < RET_DEPTH end)
  ==>
  var
    beat : ret_t;
    last : boolean;
  begin
    cover "returns of two bursts interleaved"
      exists j : id_t do j != i & burst[j].state = B_ACTIVE & burst[j].returned > 0 end;
    cover "beat buffered behind a held beat"
      input_count > 0 & held(input[0].id);
    beat.data_beat := burst[i].first + burst[i].returned;
    last := beat.data_beat = burst[i].last;
    burst[i].returned := burst[i].returned + 1;

    -- tag the beat from the router's own count
    if VARIANT = 5 then
      assert burst[i].first + shared_count < BEATS "return tag outside the row";
      beat.beat := burst[i].first + shared_count;
      if last then
        shared_count := 0;
      else
        shared_count := shared_count + 1;
      end;
    else
      beat.beat := beat.data_beat;
    end;
    beat.data_version := burst[i].version;
    beat.id := i;

    if hold_possible() then
      input[input_count] := beat;
      input_count := input_count + 1;
    else
      broadcast(beat);
    end;
  end;
end;

-- Router broadcasts the oldest buffered beat once its burst holds for no slice
rule "router broadcasts buffered beat"
  input_count > 0 & !held(input[0].id)
  & forall s : slice_t do ret_count[s] < RET_DEPTH end
==>
var
  beat : ret_t;
begin
  cover "beat broadcast while a slice is unarmed"
    exists s : slice_t do !armed[s] end;
  beat := input[0];
  for k : 0..INPUT_DEPTH-2 do
    input[k] := input[k + 1];
  end;
  undefine input[INPUT_DEPTH-1];
  input_count := input_count - 1;
  broadcast(beat);
end;

-- Late shrink (variant 2 only)
ruleset i : id_t do
  rule "coalescer shrinks interval late"
    burst[i].state != B_FREE & burst[i].shrink_owed > 0
  ==>
  begin
    burst[i].shrink_owed := burst[i].shrink_owed - 1;
    burst[i].next := burst[i].next + 1;
  end;
end;

-- Slice snoops the oldest broadcast beat
ruleset s : slice_t do
  rule "slice snoops beat"
    ret_count[s] > 0
  ==>
  var
    beat : ret_t;
    full : boolean;
  begin
    beat := ret[s][0];
    for k : 0..RET_DEPTH-2 do
      ret[s][k] := ret[s][k + 1];
    end;
    undefine ret[s][RET_DEPTH-1];
    ret_count[s] := ret_count[s] - 1;

    for e : entry_t do

      -- a beat counted for this descriptor must find it open
      if desc[s][e].expected[beat.beat] then
        if desc[s][e].source[beat.beat] = beat.id then
          assert VARIANT = 8 | desc[s][e].state = D_OPEN "beat passed its descriptor before it opened";
        end;
      end;

      -- an unarmed pass lets every beat go by
      cover "beat passes an unarmed pass"
        desc[s][e].state = D_OPEN & !desc[s][e].armed
        & desc[s][e].lo <= beat.beat & beat.beat <= desc[s][e].hi;

      if desc[s][e].state = D_OPEN & (desc[s][e].armed | VARIANT = 11) then
        if desc[s][e].lo <= beat.beat & beat.beat <= desc[s][e].hi then
          cover "duplicate beat ignored" desc[s][e].written[beat.beat];
          if VARIANT = 4 | !desc[s][e].written[beat.beat] then
            assert desc[s][e].armed "beat written into an unarmed pass";
            assert !desc[s][e].written[beat.beat] "beat written twice into one descriptor";
            assert beat.data_beat = beat.beat "beat written under the wrong tag";
            assert beat.data_version = desc[s][e].version
              "descriptor takes data of another configuration";
            desc[s][e].written[beat.beat] := true;
          end;

          -- close when every beat has landed
          full := true;
          for b : beat_t do
            if desc[s][e].lo <= b & b <= desc[s][e].hi & !desc[s][e].written[b] then
              full := false;
            end;
          end;
          if full then
            clear_desc(s, e);
          end;
        end;
      end;
    end;
  end;
end;

-- Configuration packet, taken once
--
-- The packet is taken only while no burst can be held. That halves the state
-- count, and the barrier already waits for every descriptor and every ID.
rule "configuration changes base"
  !config_taken & !hold_possible() & (VARIANT = 3 | barrier_holds())
==>
begin
  cover "configuration taken between units" sent[0] + sent[1] > 0;
  config_taken := true;
  config_version := 1;
end;

-- Completion
--
-- Every rule makes progress, so the state graph has no cycle apart from this
-- one. The verifier runs with stuck-state detection, so a state in which
-- nothing can fire before all work is done is reported as a deadlock.
function all_done() : boolean;
begin
  return forall s : slice_t do
      sent[s] = REQUESTS & lane_count[s] = 0 & ret_count[s] = 0 & armed[s]
      & !arm_in_flight[s] & forall e : entry_t do desc[s][e].state = D_FREE end
    end
    & forall i : id_t do burst[i].state = B_FREE end
    & input_count = 0;
end;

rule "all work done"
  all_done()
==>
begin
end;
