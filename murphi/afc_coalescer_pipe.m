-- Coalescer pipeline, cycle by cycle

const
  SLICES : 2;
  IDS : 2;
  BEATS : 3;
  UNITS : 2;
  CREDITS : 2;

  -- Cycles from a request leaving the slice to its descriptor opening. The
  -- protocol needs 0; variant 4 raises it to find the margin.
  OPEN_LAG : 0;

  -- Each variant below removes one rule or decision. The Makefile sets
  -- VARIANT and expects the named property to fail.
  --   0  pipeline as specified
  --   1  compare stage does not see the request in the trim stage
  --   2  trim stage uses the pending intervals sampled in the compare stage
  --   3  pending interval does not shrink until the last beat
  --   4  descriptor opens OPEN_LAG cycles after its request left the slice
  --   5  no ID is reserved for a unit's first request
  --   6  ordinary requests wait for an ID in the trim stage, not at the grant
  --   7  slice starts a unit while its own requests are still in the lane
  VARIANT : 0;

type
  slice_t : 0..SLICES-1;
  id_t : 0..IDS-1;
  beat_t : 0..BEATS-1;
  unit_t : 0..UNITS-1;
  edge_t : -1..BEATS;
  count_t : 0..BEATS;
  range_t : 0..6;
  id_count_t : 0..IDS;
  lag_t : 0..4;

  desc_state_t : enum { D_FREE, D_WAIT, D_OPEN };
  burst_state_t : enum { B_FREE, B_ISSUED, B_ACTIVE };

  request_t : record
    valid : boolean;
    lo : beat_t;
    hi : beat_t;
    unit : unit_t;
  end;

  -- the trim stage register; the part per slice is for checking only
  trim_t : record
    valid : boolean;
    lo : beat_t;
    hi : beat_t;
    carries : array [unit_t] of boolean;
    matched : array [id_t] of boolean;
    snap_next : array [id_t] of count_t;
    snap_last : array [id_t] of beat_t;
    from : array [slice_t] of boolean;
    from_lo : array [slice_t] of beat_t;
    from_hi : array [slice_t] of beat_t;
    from_unit : array [slice_t] of unit_t;
  end;

  burst_t : record
    state : burst_state_t;
    first : beat_t;
    last : beat_t;
    next : count_t;
    returned : count_t;
  end;

  -- the return broadcast register and the stages behind it
  ret_t : record
    valid : boolean;
    beat : beat_t;
    id : id_t;
  end;

  desc_t : record
    state : desc_state_t;
    lo : beat_t;
    hi : beat_t;
    unit : unit_t;
    lag : lag_t;
    written : array [beat_t] of boolean;
    expected : array [beat_t] of boolean;
    source : array [beat_t] of id_t;
  end;

var
  -- slices
  desc : array [slice_t] of desc_t;
  started : array [slice_t] of 0..UNITS;
  credits : array [slice_t] of 0..CREDITS;
  req_reg : array [slice_t] of request_t;
  req_stage : request_t;
  credit_pulse : array [slice_t] of boolean;
  credit_stage : boolean;

  -- coalescer
  lane : array [slice_t] of array [0..CREDITS-1] of request_t;
  round_robin : slice_t;
  trim : trim_t;
  ar_valid : boolean;
  ar_id : id_t;
  burst : array [id_t] of burst_t;
  ret : array [0..SLICES] of ret_t;

  -- parser
  accepted : 0..UNITS;
  reserved : id_count_t;
  issued : array [unit_t] of boolean;

-- Request ranges
function range_lo(k : range_t) : beat_t;
begin
  switch k
    case 1, 2, 3 : return 0;
    case 4, 5 : return 1;
  else
    return 2;
  end;
end;

function range_hi(k : range_t) : beat_t;
begin
  switch k
    case 1 : return 0;
    case 2, 4 : return 1;
  else
    return 2;
  end;
end;

function free_ids() : id_count_t;
var
  n : id_count_t;
begin
  n := 0;
  for i : id_t do
    if burst[i].state = B_FREE then n := n + 1; end;
  end;
  return n;
end;

-- IDs free beyond the reserved ones, counting the request in the trim stage as holding one
function spare_ids() : -3..IDS;
begin
  if trim.valid then
    return free_ids() - reserved - 1;
  end;
  return free_ids() - reserved;
end;

-- a unit whose first request has entered the trim stage counts as issued
function unit_open(u : unit_t) : boolean;
begin
  return !issued[u] & !(trim.valid & trim.carries[u]);
end;

function lane_count(s : slice_t) : 0..CREDITS;
var
  n : 0..CREDITS;
begin
  n := 0;
  for k : 0..CREDITS-1 do
    if lane[s][k].valid then n := n + 1; end;
  end;
  return n;
end;

function can_send(s : slice_t) : boolean;
begin
  if started[s] >= accepted | desc[s].state != D_FREE | credits[s] = 0 then
    return false;
  end;
  return VARIANT = 7 | credits[s] = CREDITS;
end;

-- pending test, on the table or on the snapshot taken at compare
function pending_now(i : id_t; b : beat_t) : boolean;
begin
  return burst[i].state != B_FREE & burst[i].next <= b & b <= burst[i].last;
end;

function pending_seen(i : id_t; b : beat_t) : boolean;
begin
  if !trim.matched[i] then
    return false;
  end;
  if VARIANT = 2 then
    return trim.snap_next[i] <= b & b <= trim.snap_last[i];
  end;
  return pending_now(i, b);
end;

function seen_next(i : id_t) : count_t;
begin
  if VARIANT = 2 then return trim.snap_next[i]; end;
  return burst[i].next;
end;

function seen_last(i : id_t) : beat_t;
begin
  if VARIANT = 2 then return trim.snap_last[i]; end;
  return burst[i].last;
end;

function trim_lo() : edge_t;
var
  lo : edge_t;
begin
  lo := trim.lo;
  for i : id_t do
    if pending_seen(i, trim.lo) & seen_last(i) + 1 > lo then
      lo := seen_last(i) + 1;
    end;
  end;
  return lo;
end;

function trim_hi() : edge_t;
var
  hi : edge_t;
begin
  hi := trim.hi;
  for i : id_t do
    if pending_seen(i, trim.hi) & seen_next(i) - 1 < hi then
      hi := seen_next(i) - 1;
    end;
  end;
  return hi;
end;

-- the trim stage carries the first request of a unit not yet issued
function trim_first() : boolean;
begin
  return trim.valid & exists u : unit_t do trim.carries[u] & !issued[u] end;
end;

function trim_needs_id() : boolean;
begin
  return trim.valid & trim_lo() <= trim_hi();
end;

-- the trim stage waits for an ID
function trim_id_stall() : boolean;
begin
  if !trim_needs_id() then return false; end;
  if free_ids() = 0 then return true; end;
  if VARIANT = 6 & !trim_first() then return free_ids() <= reserved; end;
  return false;
end;

function accept_possible() : boolean;
begin
  if accepted = UNITS then return false; end;
  if VARIANT = 5 then return true; end;
  return spare_ids() >= 1;
end;

procedure clear_desc(s : slice_t);
begin
  desc[s].state := D_FREE;
  undefine desc[s].lo;
  undefine desc[s].hi;
  undefine desc[s].unit;
  undefine desc[s].lag;
  for b : beat_t do
    desc[s].written[b] := false;
    desc[s].expected[b] := false;
    undefine desc[s].source[b];
  end;
end;

procedure clear_request(var r : request_t);
begin
  r.valid := false;
  undefine r.lo;
  undefine r.hi;
  undefine r.unit;
end;

procedure clear_trim();
begin
  undefine trim;
  trim.valid := false;
end;

procedure clear_burst(i : id_t);
begin
  undefine burst[i];
  burst[i].state := B_FREE;
end;

procedure clear_ret(k : 0..SLICES);
begin
  undefine ret[k];
  ret[k].valid := false;
end;

procedure reset_all();
begin
  for s : slice_t do
    clear_desc(s);
    started[s] := 0;
    credits[s] := CREDITS;
    clear_request(req_reg[s]);
    credit_pulse[s] := false;
    for k : 0..CREDITS-1 do
      clear_request(lane[s][k]);
    end;
  end;
  clear_request(req_stage);
  credit_stage := false;
  round_robin := 0;
  clear_trim();
  ar_valid := false;
  undefine ar_id;
  for i : id_t do
    clear_burst(i);
  end;
  for k : 0..SLICES do
    clear_ret(k);
  end;
  accepted := 0;
  reserved := 0;
  for u : unit_t do
    issued[u] := false;
  end;
end;

function all_done() : boolean;
begin
  return accepted = UNITS & reserved = 0 & !trim.valid & !ar_valid & !req_stage.valid
    & !credit_stage
    & (forall s : slice_t do
         started[s] = UNITS & desc[s].state = D_FREE & credits[s] = CREDITS
         & !req_reg[s].valid & !credit_pulse[s] & lane_count(s) = 0
       end)
    & (forall i : id_t do burst[i].state = B_FREE end)
    & (forall k : 0..SLICES do !ret[k].valid end);
end;

startstate
begin
  reset_all();
end;

-- Restart when every unit is through, so that a state in which nothing can
-- change is always a deadlock.
rule "all work done, restart"
  all_done()
==>
begin
  reset_all();
end;

ruleset send0 : range_t; send1 : range_t; beat_id : 0..IDS; arready : boolean; accept : boolean do
  rule "clock"
    (send0 = 0 | can_send(0)) & (send1 = 0 | can_send(1))
    & (beat_id = IDS | burst[beat_id].state = B_ACTIVE)
    & (!arready | ar_valid)
    & (!accept | accept_possible())
    & !all_done()
  ==>
  var
    sends : array [slice_t] of range_t;
    trim_proceeds : boolean;
    trim_issues : boolean;
    lo : edge_t;
    hi : edge_t;
    new_id : id_t;
    table_valid : array [id_t] of boolean;
    table_next : array [id_t] of count_t;
    table_last : array [id_t] of beat_t;
    spare : -3..IDS;
    eligible : array [slice_t] of boolean;
    firsts : array [slice_t] of boolean;
    winner : slice_t;
    winner_found : boolean;
    any_first : boolean;
    grant_open : boolean;
    take : array [slice_t] of boolean;
    joined_lo : beat_t;
    joined_hi : beat_t;
    source : array [slice_t] of array [beat_t] of id_t;
    id_stall : boolean;
    ar_hold : boolean;
    beat : ret_t;
    live : boolean;
    full : boolean;
    arriving : request_t;
    slot : 0..CREDITS;
  begin
    sends[0] := send0;
    sends[1] := send1;

    -- sample the table as the compare stage sees it
    for i : id_t do
      table_valid[i] := burst[i].state != B_FREE;
      if table_valid[i] then
        table_next[i] := burst[i].next;
        table_last[i] := burst[i].last;
      end;
    end;
    spare := spare_ids();

    -- decide the trim stage
    trim_proceeds := false;
    trim_issues := false;
    id_stall := false;
    if trim.valid then
      lo := trim_lo();
      hi := trim_hi();
      id_stall := lo <= hi & trim_id_stall();
      assert !(id_stall & trim_first()) "first request waits for an ID";
      assert VARIANT = 6 | !id_stall "trim stage waits for an ID";
      if lo > hi then
        trim_proceeds := true;
      elsif !id_stall & !(ar_valid & !arready) then
        trim_proceeds := true;
        trim_issues := true;
        for i : id_t do
          if isundefined(new_id) & burst[i].state = B_FREE then
            new_id := i;
          end;
        end;
      end;
    end;

    -- find, for checking, the burst each descriptor beat will come from
    if trim_proceeds then
      for s : slice_t do
        if trim.from[s] then
          for b : beat_t do
            if trim.from_lo[s] <= b & b <= trim.from_hi[s] then
              if b < lo | b > hi then
                for i : id_t do
                  if pending_seen(i, b) then source[s][b] := i; end;
                end;
                assert table_valid[source[s][b]]
                  & b >= burst[source[s][b]].first + burst[source[s][b]].returned
                  & b <= burst[source[s][b]].last
                  "beat counted as covering after it entered the broadcast";
              else
                source[s][b] := new_id;
              end;
            end;
          end;
        end;
      end;
    end;

    if trim_proceeds then
      cover "request dropped, every beat pending" lo > hi;
      cover "first request dropped, reservation consumed" lo > hi & trim_first();
      cover "end beat trimmed against a burst still in the AR register"
        ar_valid & ((lo > trim.lo & pending_seen(ar_id, trim.lo))
                    | (hi < trim.hi & pending_seen(ar_id, trim.hi)));
      if beat_id != IDS then
        cover "beat counted as covering in the cycle it enters the broadcast"
          trim.lo <= burst[beat_id].first + burst[beat_id].returned
          & burst[beat_id].first + burst[beat_id].returned <= trim.hi
          & (burst[beat_id].first + burst[beat_id].returned < lo
             | burst[beat_id].first + burst[beat_id].returned > hi);
      end;
    end;

    -- decide the grant
    grant_open := !trim.valid | trim_proceeds;
    any_first := false;
    for s : slice_t do
      firsts[s] := lane[s][0].valid & unit_open(lane[s][0].unit);
      if firsts[s] then any_first := true; end;
      if VARIANT = 5 then
        eligible[s] := lane[s][0].valid;
      elsif VARIANT = 6 then
        eligible[s] := lane[s][0].valid;
      elsif accept then
        eligible[s] := firsts[s] | (lane[s][0].valid & spare >= 2);
      else
        eligible[s] := firsts[s] | (lane[s][0].valid & spare >= 1);
      end;
    end;
    winner_found := false;
    if grant_open then
      for k : slice_t do
        if !winner_found & (!any_first | firsts[(round_robin + k) % SLICES])
           & eligible[(round_robin + k) % SLICES] then
          winner := (round_robin + k) % SLICES;
          winner_found := true;
        end;
      end;
    end;

    -- first requests go ahead of ordinary ones, unless the AR channel holds the pipeline
    ar_hold := trim.valid & !trim_proceeds & !id_stall;
    if any_first & !ar_hold then
      assert winner_found & firsts[winner] "first request left waiting behind an ordinary one";
    end;
    for s : slice_t do
      for k : 1..CREDITS-1 do
        if lane[s][k].valid & unit_open(lane[s][k].unit) & !ar_hold then
          assert winner_found & firsts[winner] "first request left waiting behind an ordinary one";
        end;
      end;
    end;

    -- join every head of the row whose range overlaps or touches the winner
    for s : slice_t do
      take[s] := false;
    end;
    cover "two lane heads joined in one grant"
      winner_found & lane[0][0].valid & lane[1][0].valid
      & lane[0][0].lo <= lane[1][0].hi + 1 & lane[1][0].lo <= lane[0][0].hi + 1;
    if winner_found then
      take[winner] := true;
      joined_lo := lane[winner][0].lo;
      joined_hi := lane[winner][0].hi;
      for s : slice_t do
        if s != winner & lane[s][0].valid
           & lane[s][0].lo <= lane[winner][0].hi + 1 & lane[winner][0].lo <= lane[s][0].hi + 1 then
          take[s] := true;
          if lane[s][0].lo < joined_lo then joined_lo := lane[s][0].lo; end;
          if lane[s][0].hi > joined_hi then joined_hi := lane[s][0].hi; end;
        end;
      end;
    end;

    cover "first request overtakes an ordinary head"
      winner_found & firsts[winner]
      & exists k : slice_t do lane[k][0].valid & !firsts[k] & !take[k] end;
    cover "ordinary head held at the grant for an ID"
      grant_open & exists k : slice_t do lane[k][0].valid & !eligible[k] end;
    cover "AR channel holds the pipeline" ar_hold;

    -- slices snoop the return bus, slice s one stage further east
    for s : slice_t do
      beat := ret[s + 1];
      if beat.valid then
        if desc[s].expected[beat.beat] & desc[s].source[beat.beat] = beat.id then
          assert desc[s].state = D_OPEN "beat passed its descriptor before it opened";
        end;
        if desc[s].state = D_OPEN & desc[s].lo <= beat.beat & beat.beat <= desc[s].hi
           & !desc[s].written[beat.beat] then
          desc[s].written[beat.beat] := true;
          full := true;
          for b : beat_t do
            if desc[s].lo <= b & b <= desc[s].hi & !desc[s].written[b] then
              full := false;
            end;
          end;
          if full then
            clear_desc(s);
          end;
        end;
      end;
    end;

    -- credits reach the slices
    if credit_pulse[0] then
      assert credits[0] < CREDITS "credit returned to a slice that holds every credit";
      credits[0] := credits[0] + 1;
    end;
    if credit_stage then
      assert credits[1] < CREDITS "credit returned to a slice that holds every credit";
      credits[1] := credits[1] + 1;
    end;
    credit_stage := credit_pulse[1];

    -- shift the return bus and load the broadcast register
    for k := SLICES to 1 by -1 do
      ret[k] := ret[k - 1];
    end;
    clear_ret(0);
    if beat_id != IDS then
      ret[0].valid := true;
      ret[0].beat := burst[beat_id].first + burst[beat_id].returned;
      ret[0].id := beat_id;
      burst[beat_id].returned := burst[beat_id].returned + 1;

      -- shrink the pending interval in the same cycle, or free the ID on the last beat
      if ret[0].beat = burst[beat_id].last then
        clear_burst(beat_id);
      elsif VARIANT != 3 then
        burst[beat_id].next := burst[beat_id].next + 1;
      end;
    end;

    -- AR handshake
    if ar_valid & arready then
      burst[ar_id].state := B_ACTIVE;
      ar_valid := false;
      undefine ar_id;
    end;

    -- trim stage: consume reservations, issue or drop
    if trim_proceeds then
      for u : unit_t do
        if trim.carries[u] & !issued[u] then
          issued[u] := true;
          if VARIANT != 5 then
            assert reserved > 0 "first request without a reservation";
            reserved := reserved - 1;
          end;
        end;
      end;

      -- an end beat pending in any burst is not fetched again
      for i : id_t do
        if table_valid[i] & table_next[i] <= trim.lo & trim.lo <= table_last[i] then
          assert lo > trim.lo "request fetches again an end beat still pending";
        end;
        if table_valid[i] & table_next[i] <= trim.hi & trim.hi <= table_last[i] then
          assert hi < trim.hi "request fetches again an end beat still pending";
        end;
      end;

      -- record, for checking, which burst each descriptor beat will come from
      for s : slice_t do
        if trim.from[s] then
          live := desc[s].state != D_FREE & desc[s].unit = trim.from_unit[s];
          for b : beat_t do
            if live & trim.from_lo[s] <= b & b <= trim.from_hi[s] then
              desc[s].expected[b] := true;
              desc[s].source[b] := source[s][b];
            end;
          end;
        end;
      end;

      if trim_issues then
        burst[new_id].state := B_ISSUED;
        burst[new_id].first := lo;
        burst[new_id].last := hi;
        burst[new_id].next := lo;
        burst[new_id].returned := 0;
        ar_valid := true;
        ar_id := new_id;
      end;
      clear_trim();
    end;

    -- grant into the trim stage, with the bypass onto the burst just issued
    if winner_found then
      trim.valid := true;
      trim.lo := joined_lo;
      trim.hi := joined_hi;
      for u : unit_t do
        trim.carries[u] := false;
      end;
      for i : id_t do
        trim.matched[i] := table_valid[i];
        if table_valid[i] & VARIANT = 2 then
          trim.snap_next[i] := table_next[i];
          trim.snap_last[i] := table_last[i];
        end;
      end;
      if trim_issues & VARIANT != 1 then
        trim.matched[new_id] := true;
        if VARIANT = 2 then
          trim.snap_next[new_id] := lo;
          trim.snap_last[new_id] := hi;
        end;
      end;
      for s : slice_t do
        trim.from[s] := take[s];
        if take[s] then
          trim.carries[lane[s][0].unit] := true;
          trim.from_lo[s] := lane[s][0].lo;
          trim.from_hi[s] := lane[s][0].hi;
          trim.from_unit[s] := lane[s][0].unit;
        end;
      end;
      round_robin := (winner + 1) % SLICES;
    end;

    -- pop granted heads and return their credits
    for s : slice_t do
      credit_pulse[s] := take[s];
      if take[s] then
        for k : 0..CREDITS-2 do
          lane[s][k] := lane[s][k + 1];
        end;
        clear_request(lane[s][CREDITS-1]);
      end;
    end;

    -- requests arrive in the lane buffers, slice 1 through one more stage
    for s : slice_t do
      if s = 0 then
        arriving := req_reg[0];
      else
        arriving := req_stage;
      end;
      if arriving.valid then
        slot := lane_count(s);
        assert slot < CREDITS "request lane overflow";
        lane[s][slot] := arriving;
      end;
    end;
    req_stage := req_reg[1];

    -- slices place requests and open descriptors
    for s : slice_t do
      clear_request(req_reg[s]);
      if sends[s] != 0 then
        req_reg[s].valid := true;
        req_reg[s].lo := range_lo(sends[s]);
        req_reg[s].hi := range_hi(sends[s]);
        req_reg[s].unit := started[s];
        credits[s] := credits[s] - 1;
        desc[s].lo := range_lo(sends[s]);
        desc[s].hi := range_hi(sends[s]);
        desc[s].unit := started[s];
        started[s] := started[s] + 1;
        if VARIANT = 4 then
          desc[s].state := D_WAIT;
          desc[s].lag := OPEN_LAG;
        else
          desc[s].state := D_OPEN;
        end;
      elsif desc[s].state = D_WAIT then
        if desc[s].lag <= 1 then
          desc[s].state := D_OPEN;
          undefine desc[s].lag;
        else
          desc[s].lag := desc[s].lag - 1;
        end;
      end;
    end;

    -- parser accepts a unit and reserves an ID for its first request
    if accept then
      accepted := accepted + 1;
      if VARIANT != 5 then
        reserved := reserved + 1;
      end;
    end;

    assert VARIANT = 5 | free_ids() >= reserved "more IDs reserved than free";
  end;
end;
