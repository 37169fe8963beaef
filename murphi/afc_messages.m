-- Coalescing protocol, message level

const
  SLICES : 2;
  IDS : 2;
  BEATS : 3;
  ENTRIES : 1;
  REQUESTS : 2;
  CREDITS : 2;
  RET_DEPTH : 2;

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
    entry : entry_t;
    serial : 0..REQUESTS-1;
  end;

  desc_t : record
    state : desc_state_t;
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
  end;

var
  desc : array [slice_t] of array [entry_t] of desc_t;
  sent : array [slice_t] of 0..REQUESTS;
  credits : array [slice_t] of 0..CREDITS;
  credits_in_flight : array [slice_t] of 0..CREDITS;
  lane : array [slice_t] of array [0..CREDITS-1] of request_t;
  lane_count : array [slice_t] of 0..CREDITS;
  burst : array [id_t] of burst_t;
  shared_count : count_t;
  ret : array [slice_t] of array [0..RET_DEPTH-1] of ret_t;
  ret_count : array [slice_t] of 0..RET_DEPTH;
  config_version : version_t;
  config_taken : boolean;

-- pending test against the coalescer table
function pending(i : id_t; b : beat_t) : boolean;
begin
  return burst[i].state != B_FREE & burst[i].next <= b & b <= burst[i].last;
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
    undefine lane[s];
    ret_count[s] := 0;
    undefine ret[s];
  end;
  for i : id_t do
    clear_burst(i);
  end;
  shared_count := 0;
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
    lane[s][lane_count[s]].entry := e;
    lane[s][lane_count[s]].serial := sent[s];
    lane_count[s] := lane_count[s] + 1;
    credits[s] := credits[s] - 1;
    sent[s] := sent[s] + 1;
    desc[s][e].lo := lo;
    desc[s][e].hi := hi;
    desc[s][e].version := config_version;
    desc[s][e].serial := sent[s] - 1;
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

-- Coalescer compares, trims and issues the head of one lane
ruleset s : slice_t do
  rule "coalescer takes lane head"
    lane_count[s] > 0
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
      end;

      -- pop and return the credit
      for k : 0..CREDITS-2 do
        lane[s][k] := lane[s][k + 1];
      end;
      undefine lane[s][CREDITS-1];
      lane_count[s] := lane_count[s] - 1;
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

-- AXI returns the next beat of any active burst, and the router broadcasts it
ruleset i : id_t do
  rule "axi returns beat"
    burst[i].state = B_ACTIVE & ret_count[0] < RET_DEPTH & ret_count[1] < RET_DEPTH
  ==>
  var
    data_beat : beat_t;
    tag_beat : edge_t;
    last : boolean;
  begin
    cover "returns of two bursts interleaved"
      exists j : id_t do j != i & burst[j].state = B_ACTIVE & burst[j].returned > 0 end;
    data_beat := burst[i].first + burst[i].returned;
    last := data_beat = burst[i].last;
    burst[i].returned := burst[i].returned + 1;

    -- tag the beat from the router's own count
    if VARIANT = 5 then
      tag_beat := burst[i].first + shared_count;
      if last then
        shared_count := 0;
      else
        shared_count := shared_count + 1;
      end;
    else
      tag_beat := data_beat;
    end;
    assert tag_beat >= 0 & tag_beat < BEATS "return tag outside the row";

    -- broadcast to every slice
    for s : slice_t do
      ret[s][ret_count[s]].beat := tag_beat;
      ret[s][ret_count[s]].data_beat := data_beat;
      ret[s][ret_count[s]].data_version := burst[i].version;
      ret[s][ret_count[s]].id := i;
      ret_count[s] := ret_count[s] + 1;
    end;
    burst[i].broadcast := burst[i].broadcast + 1;

    -- shrink the pending interval, or free the ID on the last beat
    if last then
      clear_burst(i);
    elsif VARIANT = 2 | VARIANT = 7 then
      burst[i].shrink_owed := burst[i].shrink_owed + 1;
    else
      burst[i].next := burst[i].next + 1;
    end;
  end;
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

      if desc[s][e].state = D_OPEN then
        if desc[s][e].lo <= beat.beat & beat.beat <= desc[s][e].hi then
          cover "duplicate beat ignored" desc[s][e].written[beat.beat];
          if VARIANT = 4 | !desc[s][e].written[beat.beat] then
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
rule "configuration changes base"
  !config_taken & (VARIANT = 3 | barrier_holds())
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
      sent[s] = REQUESTS & lane_count[s] = 0 & ret_count[s] = 0 &
      forall e : entry_t do desc[s][e].state = D_FREE end
    end
    & forall i : id_t do burst[i].state = B_FREE end;
end;

rule "all work done"
  all_done()
==>
begin
end;
