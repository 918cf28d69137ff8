-- CONSTANTS

const
  LINES         : 4;   -- addresses, all in one set
  WAYS          : 2;
  WRITES        : 2;   -- writes to line 0, the others take one each
  TOTAL         : WRITES + LINES - 1;
  IQ_LINES      : 2;
  DRAIN_LINES   : 2;
  STAGE_VICTIMS : 2;

  -- design switches
  VICTIM_AT_DECISION : true;   -- victim enters staging at the decision, not at capture
  READ_BEFORE_WRITE  : true;   -- victim read at n+2, new data at n+3
  HIT_RELEASES       : true;   -- hit or invalid fill gives its drain entry back
  VICTIM_ENTRY_CHECK : true;   -- dispatch waits for a free staging victim entry

-- TYPES

type
  Line     : 0..LINES - 1;
  Version  : 0..TOTAL;   -- one count over every line, 0 before the first write
  Way      : 0..WAYS - 1;
  Port     : enum { LLC, MEM };
  Grant    : enum { NO_GRANT, GRANT_LLC, GRANT_MEM };
  Send     : 0..LINES;              -- LINES: no new line this cycle
  SendPhase: enum { SEND_IDLE, SEND_GRANTED, SEND_BEAT0 };

  Entry : record
    line    : Line;
    version : Version;
    beat1   : boolean;
  end;

  Stage : record
    valid   : boolean;
    line    : Line;
    version : Version;
    way     : Way;
    victim  : boolean;
    victim_line : Line;
    victim_data : Version;
  end;

  Victim : record
    line    : Line;
    port    : Port;
    visible : boolean;   -- seen by the dispatch compare
    filled  : boolean;   -- data in the drain buffer
    version : Version;
    in_buffer : boolean;
    sent    : boolean;
  end;

-- STATE

var
  next_version : 1..TOTAL + 1;
  written      : array [Line] of Version;   -- last version sent for the line
  writes       : array [Line] of 0..WRITES;
  newest       : array [Line] of Version;   -- newest write applied by the slice
  drained      : array [Line] of Version;   -- newest version accepted at a port

  credit       : 0..IQ_LINES;
  credit_pulse : boolean;
  beat1_owed   : boolean;

  iq           : array [0..IQ_LINES - 1] of Entry;
  iq_count     : 0..IQ_LINES;
  iq_dispatched    : 0..IQ_LINES;

  s0, s1, s2   : Stage;   -- after tag read, after decision, after victim read

  tag_valid    : array [Way] of boolean;
  tag_line     : array [Way] of Line;
  bypass       : array [Way] of boolean;
  data         : array [Way] of Version;

  reserved     : 0..DRAIN_LINES;
  victims      : array [0..STAGE_VICTIMS - 1] of Victim;
  victim_count : 0..STAGE_VICTIMS;

  send_phase   : SendPhase;
  send_port    : Port;
  send_line    : Line;
  granted_last : boolean;
  req_pending  : array [Port] of 0..STAGE_VICTIMS;

-- FUNCTIONS

function grant_port(g : Grant) : Port;
begin
  if g = GRANT_LLC then return LLC; else return MEM; endif;
end;

function drain_count() : 0..STAGE_VICTIMS;
var n : 0..STAGE_VICTIMS;
begin
  n := 0;
  for i : 0..STAGE_VICTIMS - 1 do
    if i < victim_count then
      if victims[i].in_buffer then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function busy_line(line : Line) : boolean;
begin
  if s0.valid & s0.line = line then return true; endif;
  if s1.valid & s1.line = line then return true; endif;
  if s2.valid & s2.line = line then return true; endif;
  for i : 0..STAGE_VICTIMS - 1 do
    if i < victim_count then
      if victims[i].line = line & victims[i].visible then return true; endif;
    endif;
  endfor;
  return false;
end;

function no_victim_of(line : Line) : boolean;
begin
  for i : 0..STAGE_VICTIMS - 1 do
    if i < victim_count then
      if victims[i].line = line then return false; endif;
    endif;
  endfor;
  return true;
end;

function hit_way(line : Line) : 0..WAYS;
begin
  for w : Way do
    if tag_valid[w] & tag_line[w] = line then return w; endif;
  endfor;
  return WAYS;
end;

function free_way() : 0..WAYS;
begin
  for w : Way do
    if !tag_valid[w] then return w; endif;
  endfor;
  return WAYS;
end;

function victim_index(line : Line) : 0..STAGE_VICTIMS;
begin
  for i : 0..STAGE_VICTIMS - 1 do
    if i < victim_count then
      if victims[i].line = line then return i; endif;
    endif;
  endfor;
  return STAGE_VICTIMS;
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
  return iq_count = 0 & !s0.valid & !s1.valid & !s2.valid & victim_count = 0
       & send_phase = SEND_IDLE & !beat1_owed & !credit_pulse
       & req_pending[LLC] = 0 & req_pending[MEM] = 0;
end;

-- CLOCK EDGE

ruleset send : Send; grant : Grant; accept_llc : boolean; accept_mem : boolean;
        way : Way; dead : boolean do
rule "clk_core edge"
  -- new line from the station, against a credit
  (send < LINES -> (credit > 0 & !beat1_owed & writes[send] < (send = 0 ? WRITES : 1)))
  -- the top grants only against a request, never two cycles running
  & (grant != NO_GRANT -> (!granted_last & req_pending[grant_port(grant)] > 0))
  -- accepts come in order for lines already sent
  & (accept_llc -> exists i : 0..STAGE_VICTIMS - 1 do
       i < victim_count & victims[i].port = LLC & victims[i].sent endexists)
  & (accept_mem -> exists i : 0..STAGE_VICTIMS - 1 do
       i < victim_count & victims[i].port = MEM & victims[i].sent endexists)
  -- way and prediction matter only at a decision
  & (!s0.valid -> (way = 0 & !dead))
  & (s0.valid & hit_way(s0.line) < WAYS -> way = hit_way(s0.line))
  & (s0.valid & hit_way(s0.line) = WAYS & free_way() < WAYS -> way = free_way())
==>
var
  dispatch      : boolean;
  head       : Entry;
  index      : 0..STAGE_VICTIMS;
  port       : Port;
  new_req    : array [Port] of 0..1;
  old_s0     : Stage;
  old_s1     : Stage;
  old_s2     : Stage;
  old_pulse  : boolean;
  old_phase  : SendPhase;
begin
  old_s0 := s0;
  old_s1 := s1;
  old_s2 := s2;
  old_pulse := credit_pulse;
  old_phase := send_phase;
  new_req[LLC] := 0;
  new_req[MEM] := 0;

  -- dispatch compare, in the cycle before the edge
  dispatch := iq_dispatched < iq_count & !s0.valid
         & reserved + drain_count() < DRAIN_LINES
         & (!VICTIM_ENTRY_CHECK | victim_count < STAGE_VICTIMS);
  if iq_dispatched < iq_count then
    head := iq[iq_dispatched];
    dispatch := dispatch & !busy_line(head.line);
  endif;

  -- acceptances
  for p : Port do
    if (p = LLC & accept_llc) | (p = MEM & accept_mem) then
      index := STAGE_VICTIMS;
      for i : 0..STAGE_VICTIMS - 1 do
        if index = STAGE_VICTIMS & i < victim_count then
          if victims[i].port = p then index := i; endif;
        endif;
      endfor;
      assert victims[index].sent "accept out of order";
      assert victims[index].version > drained[victims[index].line] "older data accepted after newer";
      drained[victims[index].line] := victims[index].version;
      drop_victim(index);
    endif;
  endfor;

  -- outbound beats
  if old_phase = SEND_BEAT0 then
    index := victim_index(send_line);
    victims[index].in_buffer := false;
    victims[index].sent := true;
    undefine send_line;
    send_phase := SEND_IDLE;
    undefine send_port;
  elsif old_phase = SEND_GRANTED then
    index := STAGE_VICTIMS;
    for i : 0..STAGE_VICTIMS - 1 do
      if index = STAGE_VICTIMS & i < victim_count then
        if victims[i].port = send_port & victims[i].in_buffer then index := i; endif;
      endif;
    endfor;
    assert index < STAGE_VICTIMS "grant with no line to send";
    assert victims[index].filled "beat 0 leaves before the victim data";
    send_line := victims[index].line;
    send_phase := SEND_BEAT0;
  endif;
  if grant != NO_GRANT then
    assert send_phase = SEND_IDLE "grant while a line is leaving";
    send_phase := SEND_GRANTED;
    send_port := grant_port(grant);
    req_pending[send_port] := req_pending[send_port] - 1;
  endif;
  granted_last := grant != NO_GRANT;

  -- victim read (n+2) sees the macro before this edge's write
  if old_s1.valid then
    s2 := old_s1;
    if !READ_BEFORE_WRITE then data[old_s1.way] := old_s1.version; endif;
    if old_s1.victim then
      s2.victim_data := data[old_s1.way];
      assert data[old_s1.way] = newest[old_s1.victim_line] "victim read misses the newest data";
      index := victim_index(old_s1.victim_line);
      port := victims[index].port;
      new_req[port] := 1;
    endif;
  else
    s2.valid := false;
    undefine s2.line; undefine s2.version; undefine s2.way;
    undefine s2.victim; undefine s2.victim_line; undefine s2.victim_data;
  endif;

  -- capture and data write (n+3)
  if old_s2.valid then
    if READ_BEFORE_WRITE then data[old_s2.way] := old_s2.version; endif;
    if old_s2.victim then
      index := victim_index(old_s2.victim_line);
      victims[index].filled := true;
      victims[index].version := old_s2.victim_data;
      victims[index].visible := true;
    endif;
    assert iq[0].beat1 "data write before beat 1";
    for i : 0..IQ_LINES - 1 do
      if i + 1 < iq_count then iq[i] := iq[i + 1]; endif;
    endfor;
    iq_count := iq_count - 1;
    undefine iq[iq_count];
    iq_dispatched := iq_dispatched - 1;
    credit_pulse := true;
  else
    credit_pulse := false;
  endif;

  -- decision (n+1)
  if old_s0.valid then
    s1 := old_s0;
    s1.way := way;
    s1.victim := tag_valid[way] & tag_line[way] != old_s0.line;
    if s1.victim then
      s1.victim_line := tag_line[way];
      assert victim_count < STAGE_VICTIMS "victim finds staging full";
      victims[victim_count].line := tag_line[way];
      if bypass[way] then victims[victim_count].port := MEM; else victims[victim_count].port := LLC; endif;
      victims[victim_count].visible := VICTIM_AT_DECISION;
      victims[victim_count].filled := false;
      victims[victim_count].in_buffer := true;
      victims[victim_count].sent := false;
      victim_count := victim_count + 1;
      reserved := reserved - 1;
    elsif HIT_RELEASES then
      reserved := reserved - 1;
    endif;
    newest[old_s0.line] := old_s0.version;
    tag_valid[way] := true;
    tag_line[way] := old_s0.line;
    bypass[way] := dead;
  else
    s1.valid := false;
    undefine s1.line; undefine s1.version; undefine s1.way;
    undefine s1.victim; undefine s1.victim_line; undefine s1.victim_data;
  endif;

  -- dispatch and tag read (n)
  if dispatch then
    assert no_victim_of(head.line) "newer write passes an older victim of its line";
    s0.valid := true;
    s0.line := head.line;
    s0.version := head.version;
    iq_dispatched := iq_dispatched + 1;
    reserved := reserved + 1;
  else
    s0.valid := false;
    undefine s0.line; undefine s0.version;
  endif;
  undefine s0.way; undefine s0.victim; undefine s0.victim_line; undefine s0.victim_data;

  -- ob_req pulses reach the top after the edge
  for p : Port do
    req_pending[p] := req_pending[p] + new_req[p];
  endfor;

  -- station
  if old_pulse then
    assert credit < IQ_LINES "input queue credit overflow";
    credit := credit + 1;
  endif;
  if beat1_owed then
    iq[iq_count - 1].beat1 := true;
    beat1_owed := false;
  endif;
  if send < LINES then
    credit := credit - 1;
    assert iq_count < IQ_LINES "input queue overrun";
    iq[iq_count].line := send;
    iq[iq_count].version := next_version;
    iq[iq_count].beat1 := false;
    iq_count := iq_count + 1;
    written[send] := next_version;
    writes[send] := writes[send] + 1;
    next_version := next_version + 1;
    beat1_owed := true;
  endif;
end;
endruleset;

-- START

startstate "after the init sweep"
begin
  next_version := 1;
  for line : Line do
    written[line] := 0;
    writes[line] := 0;
    newest[line] := 0;
    drained[line] := 0;
  endfor;
  credit := IQ_LINES;
  credit_pulse := false;
  beat1_owed := false;
  undefine iq;
  iq_count := 0;
  iq_dispatched := 0;
  undefine s0; s0.valid := false;
  undefine s1; s1.valid := false;
  undefine s2; s2.valid := false;
  for w : Way do
    tag_valid[w] := false;
    undefine tag_line[w];
    undefine bypass[w];
    undefine data[w];
  endfor;
  reserved := 0;
  undefine victims;
  victim_count := 0;
  send_phase := SEND_IDLE;
  undefine send_port;
  undefine send_line;
  granted_last := false;
  req_pending[LLC] := 0;
  req_pending[MEM] := 0;
end;

-- PROPERTIES

invariant "reservations match the lines in the pipe"
  reserved = (s0.valid ? 1 : 0);

invariant "newest write is kept after quiescence"
  quiescent() ->
    forall line : Line do
      written[line] > 0 ->
        (hit_way(line) < WAYS -> data[hit_way(line)] = written[line])
        & (hit_way(line) = WAYS -> drained[line] = written[line])
    endforall;

liveness "quiescence reachable"
  quiescent();
