const
  SLICES : 2;
  BANKS : 3;
  REPLICA_BANK_STEP : 1;        -- bank of replica 1 above the bank of replica 0
  WAIT_LIMIT : 4;               -- cycles a request may wait at the issue stage
  OLD_CONFIG_RULE : 0;          -- 1: CONFIG issues only while holding priority
  BUBBLE_FLIPS : 0;             -- 1: priority also flips in the cycle after a CONFIG
  FAULT : 0;                    -- 1 no slot rule after SUM_LOOKUP, 2 no descriptor bubble

type
  Port : 0..1;
  Slice : 0..SLICES-1;
  Bank : 0..BANKS-1;
  Kind : enum { IDLE, SINGLE, REJECTED, SUM, CONFIG };
  Wait : 0..WAIT_LIMIT;
  Slot : 0..2;                  -- response cycle less issue cycle less 10

  Request : record
    valid : boolean;
    kind : Kind;
    slice : Slice;              -- SINGLE only
    bank : Bank;                -- SINGLE, and replica 0 of a SUM
    version : boolean;          -- descriptor table as read at stage 2
    wait : Wait;
  end;

  Decision : record
    issue : boolean;
    defer : boolean;
  end;

  Decisions : array [Port] of Decision;

var
  head : array [Port] of Request;
  priority : Port;
  reserved : array [Slice] of array [Bank] of boolean;
  sum_issued : array [Port] of array [1..2] of boolean;   -- SUM_LOOKUP issued 1 and 2 cycles ago
  table_version : boolean;
  recheck : boolean;                                      -- stage 3 re-reads the table this cycle
  response_slot : array [Port] of array [Slot] of boolean;
  stage_free : array [Port] of boolean;                   -- stage 3 takes a new request at the next edge

-- BANKS OF A REQUEST
function uses(request : Request; slice : Slice; bank : Bank) : boolean;
begin
  if !request.valid then
    return false;
  end;
  switch request.kind
  case SINGLE:
    return request.slice = slice & request.bank = bank;
  case SUM:
    return bank = request.bank | bank = (request.bank + REPLICA_BANK_STEP) % BANKS;
  else
    return false;
  end;
end;

function shares(first : Request; second : Request) : boolean;
begin
  return exists slice : Slice do exists bank : Bank do
           uses(first, slice, bank) & uses(second, slice, bank)
         endexists endexists;
end;

function is_reserved(request : Request) : boolean;
begin
  return exists slice : Slice do exists bank : Bank do
           uses(request, slice, bank) & reserved[slice][bank]
         endexists endexists;
end;

-- ISSUE RULES
function decide() : Decisions;
var
  decision : Decisions;
  first : Port;
  second : Port;
  request : Request;
begin
  for port : Port do
    decision[port].issue := false;
    decision[port].defer := false;
  end;
  if recheck & FAULT != 2 then
    return decision;
  end;

  first := priority;
  second := 1 - priority;

  request := head[first];
  if request.valid then
    switch request.kind
    case SUM:
      decision[first].issue := true;
    else
      decision[first].issue := FAULT = 1 | !sum_issued[first][2];
    end;
    decision[first].defer := is_reserved(request);
  end;

  request := head[second];
  if request.valid & !(decision[first].issue & head[first].kind = CONFIG) then
    switch request.kind
    case CONFIG:
      decision[second].issue := OLD_CONFIG_RULE = 0 & !head[first].valid
                                & (FAULT = 1 | !sum_issued[second][2]);
    case SUM:
      decision[second].issue := !(decision[first].issue & head[first].kind = SUM);
    else
      decision[second].issue := FAULT = 1 | !sum_issued[second][2];
    end;

    if decision[second].issue then
      if decision[first].issue & shares(head[first], request) then
        decision[second].issue := !decision[first].defer;
        decision[second].defer := true;
      else
        decision[second].defer := is_reserved(request);
      end;
    end;
  end;
  return decision;
end;

procedure find_free_stages();
var
  decision : Decisions;
begin
  decision := decide();
  for port : Port do
    stage_free[port] := !head[port].valid | decision[port].issue;
  end;
end;

procedure clear_request(var request : Request);
begin
  undefine request;
  request.valid := false;
end;

startstate "reset"
begin
  for port : Port do
    clear_request(head[port]);
    sum_issued[port][1] := false;
    sum_issued[port][2] := false;
    for slot : Slot do
      response_slot[port][slot] := false;
    end;
  end;
  for slice : Slice do
    for bank : Bank do
      reserved[slice][bank] := false;
    end;
  end;
  priority := 0;
  table_version := false;
  recheck := false;
  find_free_stages();
end;

-- ONE CLOCK EDGE
-- The new request of a port is the one that enters stage 3 at this edge. It
-- is presented only when the stage is free, so any sequence of requests with
-- any gaps reaches the issue stage.
ruleset kind0 : Kind; slice0 : Slice; bank0 : Bank;
        kind1 : Kind; slice1 : Slice; bank1 : Bank do
  rule "edge"
    (kind0 = SINGLE | kind0 = SUM | bank0 = 0) & (kind0 = SINGLE | slice0 = 0)
    & (kind1 = SINGLE | kind1 = SUM | bank1 = 0) & (kind1 = SINGLE | slice1 = 0)
    & (kind0 = IDLE | stage_free[0]) & (kind1 = IDLE | stage_free[1])
  ==>
  var
    decision : Decisions;
    busy_now : array [Slice] of array [Bank] of boolean;
    busy_next : array [Slice] of array [Bank] of boolean;
    last_read : array [Slice] of array [Bank] of 0..2;  -- 0 earlier, 1 this cycle, 2 next cycle
    read_time : 1..2;
    offset : Slot;
    issued_count : 0..2;
    config_issued : boolean;
    both_present : boolean;
    current : Port;
    next_kind : Kind;
  begin
    decision := decide();
    both_present := head[0].valid & head[1].valid;

    -- CHECKS ON THIS CYCLE'S ISSUES
    for slice : Slice do
      for bank : Bank do
        busy_now[slice][bank] := reserved[slice][bank];
        busy_next[slice][bank] := false;
        last_read[slice][bank] := reserved[slice][bank] ? 1 : 0;
      end;
    end;
    issued_count := 0;
    config_issued := false;

    for step : 0..1 do
      current := (priority + step) % 2;
      if decision[current].issue then
        assert head[current].valid "issue without a request";
        issued_count := issued_count + 1;
        if head[current].kind = CONFIG then
          config_issued := true;
        end;
        assert head[current].version = table_version "operation issued with a stale descriptor";

        read_time := decision[current].defer ? 2 : 1;
        for slice : Slice do
          for bank : Bank do
            if uses(head[current], slice, bank) then
              assert read_time > last_read[slice][bank] "bank executes out of issue order";
              last_read[slice][bank] := read_time;
              if decision[current].defer then
                assert !busy_next[slice][bank] "bank used twice in one cycle";
                busy_next[slice][bank] := true;
              else
                assert !busy_now[slice][bank] "bank used twice in one cycle";
                busy_now[slice][bank] := true;
              end;
            end;
          end;
        end;

        offset := head[current].kind = SUM ? 2 : 0;
        assert !response_slot[current][offset] "two responses in one cycle of a port";
        response_slot[current][offset] := true;
      end;
    end;
    assert !config_issued | issued_count = 1 "CONFIG issues alone";
    assert !(decision[0].issue & decision[1].issue & head[0].kind = SUM & head[1].kind = SUM)
      "one SUM_LOOKUP per cycle";

    -- REGISTER UPDATE
    for slice : Slice do
      for bank : Bank do
        reserved[slice][bank] := busy_next[slice][bank];
      end;
    end;
    for port : Port do
      sum_issued[port][2] := sum_issued[port][1];
      sum_issued[port][1] := decision[port].issue & head[port].kind = SUM;
      response_slot[port][0] := response_slot[port][1];
      response_slot[port][1] := response_slot[port][2];
      response_slot[port][2] := false;
    end;

    if both_present & (!recheck | BUBBLE_FLIPS = 1) then
      priority := 1 - priority;
    end;

    -- Requests in stage 3 read the table again in the cycle after a CONFIG.
    if recheck then
      for port : Port do
        if head[port].valid & !decision[port].issue then
          head[port].version := table_version;
        end;
      end;
    end;
    recheck := config_issued;

    -- NEW REQUESTS
    -- Stage 2 read the table during this cycle, before the CONFIG write.
    for port : Port do
      next_kind := port = 0 ? kind0 : kind1;
      if !head[port].valid | decision[port].issue then
        clear_request(head[port]);
        if next_kind != IDLE then
          head[port].valid := true;
          head[port].kind := next_kind;
          head[port].version := table_version;
          head[port].wait := 0;
          if next_kind = SINGLE | next_kind = SUM then
            head[port].bank := port = 0 ? bank0 : bank1;
          end;
          if next_kind = SINGLE then
            head[port].slice := port = 0 ? slice0 : slice1;
          end;
        end;
      else
        assert head[port].wait < WAIT_LIMIT "request starves at the issue stage";
        head[port].wait := head[port].wait + 1;
      end;
    end;

    if config_issued then
      table_version := !table_version;
    end;
    find_free_stages();
  end;
end;
