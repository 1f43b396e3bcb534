const
  VALUES : 4;                   -- words are taken mod VALUES
  UNDEFINED : VALUES;           -- SRAM read data in a read-during-write cycle
  UPDATE_VALUE : 2;
  ADD_VALUE : 1;
  RESPONSE_EDGES : 5;           -- arrival at the slice to the result lane register
  DRAIN_CYCLES : 6;
  OPERATIONS : 3;               -- requests per run
  FAULT : 0;                    -- 0 none, 1 no older entry, 2 write-back at a fixed stage

type
  Lane : 0..1;
  Bank : scalarset(2);
  Row : scalarset(2);
  Value : 0..VALUES;
  Kind : enum { IDLE, LOOKUP, UPDATE, FETCH_ADD, SUM };

  Request : record
    valid : boolean;
    kind : Kind;
    bank : Bank;                -- SUM reads its row in both banks
    row : Row;
    operand : Value;
    defer : boolean;
  end;

  Access : record
    valid : boolean;
    kind : Kind;
    row : Row;
    operand : Value;
    lane : Lane;
    deferred : boolean;
    value : Value;              -- read data in the read stage, result after it
    old : Value;                -- response value
  end;

  Matches : record
    sum : boolean;
    result : boolean;
    older : boolean;
  end;

  Expected : record
    valid : boolean;
    sum : boolean;
    value : Value;
  end;

  Arrivals : array [Lane] of Request;

var
  ingress : array [Lane] of Request;
  hold : array [Lane] of Request;
  read_stage : array [Bank] of Access;
  matches : array [Bank] of Matches;
  sum_reg : array [Bank] of Access;
  result_reg : array [Bank] of Access;
  older : array [Bank] of Access;     -- also the delay register of non-deferred accesses
  sram : array [Bank] of array [Row] of Value;
  ghost : array [Bank] of array [Row] of Value;
  expected : array [Lane] of array [0..RESPONSE_EDGES-1] of Expected;
  idle_cycles : 0..DRAIN_CYCLES;
  issued : 0..OPERATIONS;

-- REQUESTS
function request_of(kind : Kind; bank : Bank; row : Row) : Request;
var
  request : Request;
begin
  undefine request;
  request.valid := kind != IDLE;
  if kind = IDLE then
    return request;
  end;
  request.kind := kind;
  request.row := row;
  request.defer := false;
  request.operand := kind = UPDATE ? UPDATE_VALUE : (kind = FETCH_ADD ? ADD_VALUE : 0);
  if kind != SUM then
    request.bank := bank;
  end;
  return request;
end;

function uses(request : Request; bank : Bank) : boolean;
begin
  return request.valid & (request.kind = SUM | request.bank = bank);
end;

function shares(first : Request; second : Request) : boolean;
begin
  return exists bank : Bank do uses(first, bank) & uses(second, bank) endexists;
end;

-- Banks that an access deferred in the previous cycle reads in the next one
function reserved(request : Request) : boolean;
begin
  return exists bank : Bank do
           uses(request, bank)
           & exists lane : Lane do uses(ingress[lane], bank) & ingress[lane].defer endexists
         endexists;
end;

-- ISSUE UNIT
-- The first request takes its bank now if free, else in the next cycle. The
-- second must also read after the first in every bank they share, or it waits
-- at the issue stage, which here means the combination is never presented.
function schedule(priority : Lane; kind0 : Kind; bank0 : Bank; row0 : Row;
                  kind1 : Kind; bank1 : Bank; row1 : Row; var arrival : Arrivals) : boolean;
var
  first : Lane;
  second : Lane;
begin
  arrival[0] := request_of(kind0, bank0, row0);
  arrival[1] := request_of(kind1, bank1, row1);
  first := priority;
  second := 1 - priority;

  if arrival[first].valid then
    arrival[first].defer := reserved(arrival[first]);
  end;
  if arrival[second].valid then
    if arrival[first].valid & arrival[first].kind = SUM & arrival[second].kind = SUM then
      return false;
    end;
    if shares(arrival[first], arrival[second]) then
      if arrival[first].defer then
        return false;
      end;
      arrival[second].defer := true;
    else
      arrival[second].defer := reserved(arrival[second]);
    end;
  end;
  return true;
end;

function admitted(priority : Lane; kind0 : Kind; bank0 : Bank; row0 : Row;
                  kind1 : Kind; bank1 : Bank; row1 : Row) : boolean;
var
  arrival : Arrivals;
begin
  return schedule(priority, kind0, bank0, row0, kind1, bank1, row1, arrival);
end;

-- GHOST MEMORY IN ISSUE ORDER
procedure execute(request : Request; var entry : Expected);
var
  total : 0..VALUES-1;
begin
  undefine entry;
  entry.valid := true;
  entry.sum := request.kind = SUM;
  switch request.kind
  case LOOKUP:
    entry.value := ghost[request.bank][request.row];
  case UPDATE:
    entry.value := ghost[request.bank][request.row];
    ghost[request.bank][request.row] := request.operand;
  case FETCH_ADD:
    entry.value := ghost[request.bank][request.row];
    ghost[request.bank][request.row] := (ghost[request.bank][request.row] + request.operand) % VALUES;
  case SUM:
    total := 0;
    for bank : Bank do
      total := (total + ghost[bank][request.row]) % VALUES;
    end;
    entry.value := total;
  end;
end;

procedure clear_access(var entry : Access);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_request(var request : Request);
begin
  undefine request;
  request.valid := false;
end;

startstate "reset"
begin
  for lane : Lane do
    clear_request(ingress[lane]);
    clear_request(hold[lane]);
    for slot : 0..RESPONSE_EDGES-1 do
      undefine expected[lane][slot];
      expected[lane][slot].valid := false;
    end;
  end;
  for bank : Bank do
    clear_access(read_stage[bank]);
    clear_access(sum_reg[bank]);
    clear_access(result_reg[bank]);
    clear_access(older[bank]);
    undefine matches[bank];
    for row : Row do
      sram[bank][row] := 0;
      ghost[bank][row] := 0;
    end;
  end;
  idle_cycles := 0;
  issued := 0;
end;

-- ONE CLOCK EDGE
ruleset priority : Lane; kind0 : Kind; bank0 : Bank; row0 : Row;
        kind1 : Kind; bank1 : Bank; row1 : Row do
  rule "edge"
    (priority = 0 | (kind0 != IDLE & kind1 != IDLE))
    & (kind0 != IDLE | (bank0 = bank1 & row0 = row1))
    & (kind1 != IDLE | (bank1 = bank0 & row1 = row0))
    & (kind0 != IDLE ? 1 : 0) + (kind1 != IDLE ? 1 : 0) <= OPERATIONS - issued
    & (kind0 = IDLE | kind1 = IDLE | admitted(priority, kind0, bank0, row0, kind1, bank1, row1))
  ==>
  var
    arrival : Arrivals;
    reader : Access;
    readers : 0..2;
    source : Value;
    result : Value;
    outputs : 0..4;
    output_value : Value;
    write_valid : array [Bank] of boolean;
    write_row : array [Bank] of Row;
    write_value : array [Bank] of Value;
    next_read : array [Bank] of Access;
    next_matches : array [Bank] of Matches;
    next_sum : array [Bank] of Access;
  begin
    assert schedule(priority, kind0, bank0, row0, kind1, bank1, row1, arrival) "admitted";

    -- RESULT LANE REGISTERS
    -- A non-deferred access leaves from the older entry, a deferred one from
    -- the result register, both five edges after arrival. A summed read
    -- counts half in each of its two banks.
    for lane : Lane do
      outputs := 0;
      output_value := 0;
      for bank : Bank do
        if older[bank].valid & !older[bank].deferred & older[bank].lane = lane then
          outputs := outputs + (older[bank].kind = SUM ? 1 : 2);
          output_value := (output_value = UNDEFINED | older[bank].old = UNDEFINED)
                          ? UNDEFINED : (output_value + older[bank].old) % VALUES;
        end;
        if result_reg[bank].valid & result_reg[bank].deferred & result_reg[bank].lane = lane then
          outputs := outputs + (result_reg[bank].kind = SUM ? 1 : 2);
          output_value := (output_value = UNDEFINED | result_reg[bank].old = UNDEFINED)
                          ? UNDEFINED : (output_value + result_reg[bank].old) % VALUES;
        end;
      end;
      if expected[lane][0].valid then
        assert outputs = 2 "one response per lane and cycle";
        assert expected[lane][0].sum = (exists bank : Bank do
                 (older[bank].valid & !older[bank].deferred & older[bank].lane = lane & older[bank].kind = SUM)
                 | (result_reg[bank].valid & result_reg[bank].deferred & result_reg[bank].lane = lane
                    & result_reg[bank].kind = SUM) endexists) "response of the expected kind";
        assert output_value = expected[lane][0].value "response equals the issue-order result";
      else
        assert outputs = 0 "no response without a request";
      end;
    end;

    -- SRAM WRITE
    for bank : Bank do
      write_valid[bank] := false;
      undefine write_row[bank];
      undefine write_value[bank];
      if FAULT = 2 & sum_reg[bank].valid & sum_reg[bank].deferred
         & (sum_reg[bank].kind = UPDATE | sum_reg[bank].kind = FETCH_ADD) then
        write_valid[bank] := true;
        write_row[bank] := sum_reg[bank].row;
        write_value[bank] := sum_reg[bank].value;
      end;
      if result_reg[bank].valid & (FAULT != 2 | !result_reg[bank].deferred)
         & (result_reg[bank].kind = UPDATE | result_reg[bank].kind = FETCH_ADD) then
        write_valid[bank] := true;
        write_row[bank] := result_reg[bank].row;
        write_value[bank] := result_reg[bank].value;
      end;
    end;

    -- SRAM READ AND MATCH FLAGS
    for bank : Bank do
      readers := 0;
      clear_access(reader);
      for lane : Lane do
        if uses(hold[lane], bank) then
          readers := readers + 1;
          reader.valid := true;
          reader.lane := lane;
          reader.kind := hold[lane].kind;
          reader.row := hold[lane].row;
          reader.operand := hold[lane].operand;
          reader.deferred := true;
        end;
        if uses(ingress[lane], bank) & !ingress[lane].defer then
          readers := readers + 1;
          reader.valid := true;
          reader.lane := lane;
          reader.kind := ingress[lane].kind;
          reader.row := ingress[lane].row;
          reader.operand := ingress[lane].operand;
          reader.deferred := false;
        end;
      end;
      assert readers <= 1 "one access per bank and cycle";

      undefine next_matches[bank];
      if reader.valid then
        if write_valid[bank] & write_row[bank] = reader.row then
          reader.value := UNDEFINED;
        else
          reader.value := sram[bank][reader.row];
        end;
        next_matches[bank].sum := read_stage[bank].valid & read_stage[bank].row = reader.row;
        next_matches[bank].result := sum_reg[bank].valid & sum_reg[bank].row = reader.row;
        next_matches[bank].older := FAULT != 1 & result_reg[bank].valid & result_reg[bank].row = reader.row;
      end;
      next_read[bank] := reader;
    end;

    -- FORWARD SELECT AND ADD
    for bank : Bank do
      next_sum[bank] := read_stage[bank];
      if read_stage[bank].valid then
        if matches[bank].sum then
          source := sum_reg[bank].value;
        elsif matches[bank].result then
          source := result_reg[bank].value;
        elsif matches[bank].older then
          source := older[bank].value;
        else
          source := read_stage[bank].value;
        end;

        switch read_stage[bank].kind
        case UPDATE:
          result := read_stage[bank].operand;
        case FETCH_ADD:
          result := source = UNDEFINED ? UNDEFINED : (source + read_stage[bank].operand) % VALUES;
        else
          result := source;
        end;
        next_sum[bank].value := result;
        next_sum[bank].old := source;
      end;
    end;

    -- REGISTER UPDATE
    for bank : Bank do
      if write_valid[bank] then
        sram[bank][write_row[bank]] := write_value[bank];
      end;
      older[bank] := result_reg[bank];
      result_reg[bank] := sum_reg[bank];
      sum_reg[bank] := next_sum[bank];
      read_stage[bank] := next_read[bank];
      matches[bank] := next_matches[bank];
    end;

    for lane : Lane do
      if ingress[lane].valid & ingress[lane].defer then
        hold[lane] := ingress[lane];
      else
        clear_request(hold[lane]);
      end;
      for slot : 0..RESPONSE_EDGES-2 do
        expected[lane][slot] := expected[lane][slot + 1];
      end;
      undefine expected[lane][RESPONSE_EDGES-1];
      expected[lane][RESPONSE_EDGES-1].valid := false;
      ingress[lane] := arrival[lane];
    end;

    -- ISSUE ORDER OF THIS CYCLE
    for step : 0..1 do
      if arrival[(priority + step) % 2].valid then
        issued := issued + 1;
        execute(arrival[(priority + step) % 2], expected[(priority + step) % 2][RESPONSE_EDGES-1]);
      end;
    end;

    if arrival[0].valid | arrival[1].valid then
      idle_cycles := 0;
    elsif idle_cycles < DRAIN_CYCLES then
      idle_cycles := idle_cycles + 1;
    end;
  end;
end;

-- DRAIN
invariant "pipeline drains and memory equals the issue-order result"
  idle_cycles = DRAIN_CYCLES ->
    (forall lane : Lane do !ingress[lane].valid & !hold[lane].valid endforall)
    & (forall bank : Bank do
         !read_stage[bank].valid & !sum_reg[bank].valid & !result_reg[bank].valid & !older[bank].valid
         & forall row : Row do sram[bank][row] = ghost[bank][row] endforall
       endforall);
