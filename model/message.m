-- CONSTANTS

const
  LINES_A       : 3;   -- lines of slice A, all in one set
  WAYS          : 1;
  WRITES        : 2;   -- writes to line 0, the others take one each
  STAGE_ENTRIES : 2;   -- port stage, each channel
  STATION_LINES : 2;
  STATION_B     : 1;
  IQ_LINES      : 2;
  DRAIN_LINES   : 1;
  STAGE_VICTIMS : 2;
  OUT_LINES     : 1;   -- output queue credits, each port

  -- design switches
  SAME_LINE_HOLD   : true;
  HOLD_AGE_ORDER   : true;   -- hold only for an older write, not any write to the line
  HOLD_TO_ACCEPT   : true;   -- victim stays in staging until ob_accept
  DRAIN_RESERVE    : true;

-- TYPES

type
  Channel  : 0..1;
  Port     : enum { LLC, MEM };
  LineA    : 0..LINES_A - 1;
  Version  : 0..WRITES;          -- 0: never written
  Way      : 0..WAYS - 1;

  Write : record
    to_b    : boolean;             -- slice B writes only block credits
    line    : LineA;
    version : Version;
  end;

  Victim : record
    line    : LineA;
    version : Version;
    port    : Port;
    sent    : boolean;             -- left the drain buffer
  end;

  Drain : record
    line    : LineA;
    version : Version;
  end;

-- STATE

var
  next_version  : array [LineA] of 0..WRITES + 1;

  stage         : array [Channel] of array [0..STAGE_ENTRIES - 1] of Write;
  stage_count   : array [Channel] of 0..STAGE_ENTRIES;
  credit_a      : 0..STATION_LINES;
  credit_b      : 0..STATION_B;
  credit_a_back : 0..STATION_LINES;   -- station credits on their way back

  station       : array [0..STATION_LINES - 1] of Write;
  station_count : 0..STATION_LINES;
  station_b     : 0..STATION_B;
  iq_credit     : 0..IQ_LINES;
  iq_credit_back: 0..IQ_LINES;        -- ib_credit pulses on their way

  iq            : array [0..IQ_LINES - 1] of Write;
  iq_count      : 0..IQ_LINES;
  pipe          : Write;
  pipe_full     : boolean;

  tag_valid     : array [Way] of boolean;
  tag_line      : array [Way] of LineA;
  data          : array [Way] of Version;
  bypass        : array [Way] of boolean;

  victims       : array [0..STAGE_VICTIMS - 1] of Victim;
  victim_count  : 0..STAGE_VICTIMS;
  req_flight    : array [Port] of 0..STAGE_VICTIMS;   -- ob_req pulses on their way
  req_count     : array [Port] of 0..STAGE_VICTIMS;   -- scheduler count
  grant_flight  : array [Port] of 0..OUT_LINES;
  out_credit    : array [Port] of 0..OUT_LINES;
  out_queue     : array [Port] of array [0..OUT_LINES - 1] of Drain;
  out_count     : array [Port] of 0..OUT_LINES;
  accept_flight : array [Port] of 0..STAGE_VICTIMS;

  drained       : array [LineA] of Version;   -- newest version accepted at a port

-- FUNCTIONS

function in_buffer() : 0..STAGE_VICTIMS;
var n : 0..STAGE_VICTIMS;
begin
  n := 0;
  for i : 0..STAGE_VICTIMS - 1 do
    if i < victim_count then
      if !victims[i].sent then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function held(line : LineA) : boolean;
begin
  for i : 0..STAGE_VICTIMS - 1 do
    if i < victim_count then
      if victims[i].line = line & (!victims[i].sent | HOLD_TO_ACCEPT) then return true; endif;
    endif;
  endfor;
  return false;
end;

function resident(line : LineA) : boolean;
begin
  for w : Way do
    if tag_valid[w] & tag_line[w] = line then return true; endif;
  endfor;
  return false;
end;

procedure drop_victim(index : 0..STAGE_VICTIMS - 1);
begin
  for i : 0..STAGE_VICTIMS - 1 do
    if i >= index & i + 1 < victim_count then victims[i] := victims[i + 1]; endif;
  endfor;
  victim_count := victim_count - 1;
  undefine victims[victim_count];
end;

function quiescent() : boolean;
begin
  return stage_count[0] = 0 & stage_count[1] = 0 & station_count = 0 & station_b = 0
       & credit_a_back = 0 & iq_credit_back = 0 & iq_count = 0 & !pipe_full
       & victim_count = 0
       & forall port : Port do
           req_flight[port] = 0 & req_count[port] = 0 & grant_flight[port] = 0
           & out_count[port] = 0 & accept_flight[port] = 0
         endforall;
end;

-- INBOUND

ruleset channel : Channel; to_b : boolean; line : LineA do
  rule "port handshake"
    stage_count[channel] < STAGE_ENTRIES & (to_b -> line = 0)
    & (to_b | next_version[line] <= (line = 0 ? WRITES : 1))
  ==>
  var slot : 0..STAGE_ENTRIES - 1;
  begin
    slot := stage_count[channel];
    stage[channel][slot].to_b := to_b;
    if !to_b then
      stage[channel][slot].line := line;
      stage[channel][slot].version := next_version[line];
      next_version[line] := next_version[line] + 1;
    endif;
    stage_count[channel] := stage_count[channel] + 1;
  end;
endruleset;

ruleset channel : Channel do
  rule "steer head"
    stage_count[channel] > 0
  ==>
  var head : Write; other : Channel; blocked : boolean;
  begin
    head := stage[channel][0];
    other := 1 - channel;
    blocked := false;
    if head.to_b then
      blocked := credit_b = 0;
    else
      blocked := credit_a = 0;
      -- an older write to the same line still in the other channel goes first
      if SAME_LINE_HOLD then
        for i : 0..STAGE_ENTRIES - 1 do
          if i < stage_count[other] then
            if !stage[other][i].to_b & stage[other][i].line = head.line
               & (stage[other][i].version < head.version | !HOLD_AGE_ORDER) then
              blocked := true;
            endif;
          endif;
        endfor;
      endif;
    endif;

    if !blocked then
      if head.to_b then
        credit_b := credit_b - 1;
        assert station_b < STATION_B "slice B station overrun";
        station_b := station_b + 1;
      else
        credit_a := credit_a - 1;
        assert station_count < STATION_LINES "station overrun";
        station[station_count] := head;
        station_count := station_count + 1;
      endif;
      for i : 0..STAGE_ENTRIES - 1 do
        if i + 1 < stage_count[channel] then stage[channel][i] := stage[channel][i + 1]; endif;
      endfor;
      stage_count[channel] := stage_count[channel] - 1;
      undefine stage[channel][stage_count[channel]];
    endif;
  end;
endruleset;

rule "slice B takes a line"
  station_b > 0
==>
begin
  station_b := station_b - 1;
  assert credit_b < STATION_B "slice B credit overflow";
  credit_b := credit_b + 1;
end;

rule "station credit arrives"
  credit_a_back > 0
==>
begin
  credit_a_back := credit_a_back - 1;
  assert credit_a < STATION_LINES "station credit overflow";
  credit_a := credit_a + 1;
end;

rule "station sends a line"
  station_count > 0 & iq_credit > 0
==>
begin
  iq_credit := iq_credit - 1;
  assert iq_count < IQ_LINES "input queue overrun";
  iq[iq_count] := station[0];
  iq_count := iq_count + 1;
  for i : 0..STATION_LINES - 1 do
    if i + 1 < station_count then station[i] := station[i + 1]; endif;
  endfor;
  station_count := station_count - 1;
  undefine station[station_count];
  credit_a_back := credit_a_back + 1;
end;

rule "ib_credit arrives"
  iq_credit_back > 0
==>
begin
  iq_credit_back := iq_credit_back - 1;
  assert iq_credit < IQ_LINES "input queue credit overflow";
  iq_credit := iq_credit + 1;
end;

-- SLICE

rule "dispatch"
  iq_count > 0 & !pipe_full & !held(iq[0].line)
  & victim_count < STAGE_VICTIMS
  & (!DRAIN_RESERVE | in_buffer() < DRAIN_LINES)
==>
begin
  pipe := iq[0];
  pipe_full := true;
end;

ruleset way : Way; dead : boolean do
  rule "decide"
    pipe_full
    & (resident(pipe.line) -> (tag_valid[way] & tag_line[way] = pipe.line))
    & (!resident(pipe.line) & exists w : Way do !tag_valid[w] endexists
         -> (!tag_valid[way] & forall w : Way do w < way -> tag_valid[w] endforall))
  ==>
  var port : Port;
  begin
    if tag_valid[way] & tag_line[way] != pipe.line then
      -- victim enters staging at the decision
      assert in_buffer() < DRAIN_LINES "victim finds the drain buffer full";
      if bypass[way] then port := MEM; else port := LLC; endif;
      victims[victim_count].line := tag_line[way];
      victims[victim_count].version := data[way];
      victims[victim_count].port := port;
      victims[victim_count].sent := false;
      victim_count := victim_count + 1;
      req_flight[port] := req_flight[port] + 1;
    endif;

    assert !tag_valid[way] | tag_line[way] != pipe.line | data[way] < pipe.version "older write applied after newer";
    tag_valid[way] := true;
    tag_line[way] := pipe.line;
    data[way] := pipe.version;
    bypass[way] := dead;

    undefine pipe;
    pipe_full := false;
    for i : 0..IQ_LINES - 1 do
      if i + 1 < iq_count then iq[i] := iq[i + 1]; endif;
    endfor;
    iq_count := iq_count - 1;
    undefine iq[iq_count];
    iq_credit_back := iq_credit_back + 1;
  end;
endruleset;

-- OUTBOUND

ruleset port : Port do
  rule "ob_req arrives"
    req_flight[port] > 0
  ==>
  begin
    req_flight[port] := req_flight[port] - 1;
    req_count[port] := req_count[port] + 1;
  end;

  rule "scheduler grants"
    req_count[port] > 0 & out_credit[port] > 0 & grant_flight[port] = 0
  ==>
  begin
    req_count[port] := req_count[port] - 1;
    out_credit[port] := out_credit[port] - 1;
    grant_flight[port] := 1;
  end;

  rule "ob_gnt arrives"
    grant_flight[port] > 0
  ==>
  var found : boolean; slot : 0..OUT_LINES - 1;
  begin
    grant_flight[port] := 0;
    found := false;
    for i : 0..STAGE_VICTIMS - 1 do
      if !found & i < victim_count then
        if victims[i].port = port & !victims[i].sent then
          found := true;
          victims[i].sent := true;
          assert out_count[port] < OUT_LINES "output queue overrun";
          slot := out_count[port];
          out_queue[port][slot].line := victims[i].line;
          out_queue[port][slot].version := victims[i].version;
          out_count[port] := out_count[port] + 1;
          if !HOLD_TO_ACCEPT then drop_victim(i); endif;
        endif;
      endif;
    endfor;
    assert found "grant with no line to send";
  end;

  rule "port takes a line"
    out_count[port] > 0
  ==>
  var line : LineA;
  begin
    line := out_queue[port][0].line;
    assert out_queue[port][0].version > drained[line] "older data accepted after newer";
    drained[line] := out_queue[port][0].version;
    for i : 0..OUT_LINES - 1 do
      if i + 1 < out_count[port] then out_queue[port][i] := out_queue[port][i + 1]; endif;
    endfor;
    out_count[port] := out_count[port] - 1;
    undefine out_queue[port][out_count[port]];
    out_credit[port] := out_credit[port] + 1;
    if HOLD_TO_ACCEPT then accept_flight[port] := accept_flight[port] + 1; endif;
  end;

  rule "ob_accept arrives"
    accept_flight[port] > 0
  ==>
  var found : boolean;
  begin
    accept_flight[port] := accept_flight[port] - 1;
    found := false;
    for i : 0..STAGE_VICTIMS - 1 do
      if !found & i < victim_count then
        if victims[i].port = port then
          found := true;
          assert victims[i].sent "accept for a line not sent";
          drop_victim(i);
        endif;
      endif;
    endfor;
    assert found "accept with no line in flight";
  end;
endruleset;

-- START

startstate "after the init sweep"
begin
  for line : LineA do
    next_version[line] := 1;
    drained[line] := 0;
  endfor;
  for channel : Channel do
    stage_count[channel] := 0;
    undefine stage[channel];
  endfor;
  credit_a := STATION_LINES;
  credit_b := STATION_B;
  credit_a_back := 0;
  station_count := 0;
  undefine station;
  station_b := 0;
  iq_credit := IQ_LINES;
  iq_credit_back := 0;
  iq_count := 0;
  undefine iq;
  undefine pipe;
  pipe_full := false;
  for w : Way do
    tag_valid[w] := false;
    undefine tag_line[w];
    undefine data[w];
    undefine bypass[w];
  endfor;
  victim_count := 0;
  undefine victims;
  for port : Port do
    req_flight[port] := 0;
    req_count[port] := 0;
    grant_flight[port] := 0;
    out_credit[port] := OUT_LINES;
    out_count[port] := 0;
    undefine out_queue[port];
    accept_flight[port] := 0;
  endfor;
end;

-- PROPERTIES

invariant "one copy of a line in the cache"
  forall a : Way do forall b : Way do
    (a != b & tag_valid[a] & tag_valid[b]) -> tag_line[a] != tag_line[b]
  endforall endforall;

invariant "newest write is kept after quiescence"
  quiescent() ->
    forall line : LineA do
      next_version[line] > 1 ->
        (resident(line) -> exists w : Way do
            tag_valid[w] & tag_line[w] = line & data[w] = next_version[line] - 1 endexists)
        & (!resident(line) -> drained[line] = next_version[line] - 1)
    endforall;

invariant "no credit lost or made"
  credit_a + credit_a_back + station_count = STATION_LINES
  & iq_credit + iq_credit_back + iq_count = IQ_LINES
  & forall port : Port do
      out_credit[port] + grant_flight[port] + out_count[port] = OUT_LINES
    endforall;

liveness "quiescence reachable"
  quiescent();
