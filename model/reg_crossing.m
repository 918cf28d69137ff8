-- CONSTANTS

const
  RATIO_MIN   : 8;   -- clk_core edges between two clk_reg edges (850 / 100 MHz)
  RATIO_MAX   : 9;
  RESET_EDGES : 3;   -- shortest reset at the pin, in edges of its own clock
  SWEEP_EDGES : 4;   -- init sweep, in clk_reg edges (the real sweep is about 15)
  CORE_RESETS : 2;
  REG_RESETS  : 2;

  -- design switches
  FOUR_PHASE  : true;
  CORE_BUSY   : true;
  SEEN_LOW    : true;
  CORE_SYNC_RESET : false;  -- request synchronizer takes the core reset
  REG_SYNC_RESET  : false;  -- acknowledge and busy synchronizers take the register reset

  -- property switches
  STRICT_RESET_RULE : false;

-- TYPES

type
  Id        : 0..1;
  Kind      : enum { PORT_REG, CORE_REG };
  PortState : enum { P_IDLE, P_WAIT, P_ACK };
  Serves    : 0..2;

-- STATE

var
  core_edges       : 0..RATIO_MAX;

  rst_core_low     : boolean;
  core_hold        : 0..RESET_EDGES;
  core_rsync       : array [0..1] of boolean;
  core_resets_left : 0..CORE_RESETS;
  rst_reg_low      : boolean;
  reg_hold         : 0..RESET_EDGES;
  reg_rsync        : array [0..1] of boolean;
  reg_resets_left  : 0..REG_RESETS;

  req              : boolean;
  req_kind         : Kind;

  port_state       : PortState;
  creq             : boolean;
  reg_ack          : boolean;
  reg_err          : boolean;
  ack_sync         : array [0..1] of boolean;
  busy_sync        : array [0..1] of boolean;

  req_sync         : array [0..1] of boolean;
  seen_low         : boolean;
  cack             : boolean;
  core_busy        : boolean;
  sweep_left       : 0..SWEEP_EDGES;

  -- checker state
  open             : boolean;            -- requester has an access outstanding
  current          : Id;
  creq_owner       : Id;
  req_sync_owner   : array [0..1] of Id;
  served           : array [Id] of Serves;
  lost             : array [Id] of boolean;
  reset_during     : boolean;

-- CHECKS

procedure serve(id : Id);
begin
  assert served[id] = 0 "access replayed";
  served[id] := served[id] + 1;
end;

procedure acknowledge(err : boolean);
begin
  reg_ack := true;
  reg_err := err;
  port_state := P_ACK;
  if open & req_kind = CORE_REG then
    if err then
      assert served[current] = 0 | lost[current] "refused access was carried out";
    else
      assert served[current] = 1 "acknowledged access was not carried out";
      assert !reset_during | !STRICT_RESET_RULE "core reset during access ended without reg_err";
    endif;
  endif;
end;

-- CLK_CORE EDGE

rule "clk_core edge"
  core_edges < RATIO_MAX
==>
var
  sampled : boolean;
  sampled_owner : Id;
begin
  core_edges := core_edges + 1;
  sampled := req_sync[1];
  if !isundefined(req_sync_owner[1]) then sampled_owner := req_sync_owner[1]; endif;

  -- request synchronizer
  -- the owner rides along with a high request, and with every level of a toggle
  req_sync[1] := req_sync[0];
  if (req_sync[0] | !FOUR_PHASE) & !isundefined(req_sync_owner[0]) then
    req_sync_owner[1] := req_sync_owner[0];
  else
    undefine req_sync_owner[1];
  endif;
  req_sync[0] := creq;
  if creq | !FOUR_PHASE then req_sync_owner[0] := creq_owner; else undefine req_sync_owner[0]; endif;

  if core_rsync[1] then
    -- core in reset
    cack := false;
    seen_low := false;
    core_busy := true;
    sweep_left := SWEEP_EDGES;
    if CORE_SYNC_RESET then
      req_sync[0] := false;
      req_sync[1] := false;
      undefine req_sync_owner;
    endif;
    for id : Id do
      if served[id] > 0 then lost[id] := true; endif;
    endfor;
    if open then reset_during := true; endif;

  elsif FOUR_PHASE then
    if !sampled then
      seen_low := true;
      cack := false;
    elsif (seen_low | !SEEN_LOW) & !cack & !core_busy then
      serve(sampled_owner);
      cack := true;
    endif;
    if core_busy & sweep_left = 0 then core_busy := false; endif;

  else
    -- toggle handshake
    if sampled != cack & !core_busy then
      serve(sampled_owner);
      cack := sampled;
    endif;
    if core_busy & sweep_left = 0 then core_busy := false; endif;
  endif;

  -- reset synchronizer
  core_rsync[1] := core_rsync[0];
  core_rsync[0] := rst_core_low;
  if rst_core_low & core_hold < RESET_EDGES then core_hold := core_hold + 1; endif;
end;

-- CLK_REG EDGE

rule "clk_reg edge"
  core_edges >= RATIO_MIN
==>
var
  ack_seen  : boolean;
  busy_seen : boolean;
begin
  core_edges := 0;
  ack_seen := ack_sync[1];
  busy_seen := busy_sync[1];

  ack_sync[1] := ack_sync[0];
  ack_sync[0] := cack;
  busy_sync[1] := busy_sync[0];
  if CORE_BUSY then busy_sync[0] := core_busy; else busy_sync[0] := core_rsync[1]; endif;
  if sweep_left > 0 & !core_rsync[1] then sweep_left := sweep_left - 1; endif;

  if reg_rsync[1] then
    port_state := P_IDLE;
    creq := false;
    reg_ack := false;
    reg_err := false;
    if REG_SYNC_RESET then
      ack_sync[0] := false;
      ack_sync[1] := false;
      busy_sync[0] := false;
      busy_sync[1] := false;
    endif;

  else
    switch port_state
    case P_IDLE:
      if req & req_kind = PORT_REG then
        acknowledge(false);
      elsif req & busy_seen then
        acknowledge(true);
      elsif req & FOUR_PHASE & !ack_seen then
        creq := true;
        creq_owner := current;
        port_state := P_WAIT;
      elsif req & !FOUR_PHASE & ack_seen = creq then
        creq := !creq;
        creq_owner := current;
        port_state := P_WAIT;
      endif;
    case P_WAIT:
      if FOUR_PHASE & ack_seen then
        creq := false;
        acknowledge(false);
      elsif !FOUR_PHASE & ack_seen = creq then
        acknowledge(false);
      elsif busy_seen then
        if FOUR_PHASE then creq := false; endif;
        acknowledge(true);
      endif;
    case P_ACK:
      if !req then
        reg_ack := false;
        reg_err := false;
        port_state := P_IDLE;
      endif;
    endswitch;
  endif;

  reg_rsync[1] := reg_rsync[0];
  reg_rsync[0] := rst_reg_low;
  if rst_reg_low & reg_hold < RESET_EDGES then reg_hold := reg_hold + 1; endif;
end;

-- REQUESTER

ruleset kind : Kind do
  rule "raise reg_req"
    !req & !reg_ack & !rst_reg_low & !open
  ==>
  begin
    current := 1 - current;
    assert !(creq & creq_owner = current) "checker id reused";
    for stage : 0..1 do
      assert !(req_sync[stage] & req_sync_owner[stage] = current) "checker id reused";
    endfor;
    req := true;
    req_kind := kind;
    open := true;
    served[current] := 0;
    lost[current] := false;
    reset_during := false;
  end;
endruleset;

rule "lower reg_req"
  req & reg_ack
==>
begin
  req := false;
  undefine req_kind;
  open := false;
end;

-- RESET PINS

rule "rst_core_n falls"
  !rst_core_low & core_resets_left > 0
==>
begin
  rst_core_low := true;
  core_hold := 0;
  core_resets_left := core_resets_left - 1;
end;

rule "rst_core_n rises"
  rst_core_low & core_hold = RESET_EDGES
==>
begin
  rst_core_low := false;
  undefine core_hold;
end;

rule "rst_reg_n falls"
  !rst_reg_low & reg_resets_left > 0
==>
begin
  rst_reg_low := true;
  reg_hold := 0;
  reg_resets_left := reg_resets_left - 1;
  -- the requester sits in the same reset and drops its access
  req := false;
  undefine req_kind;
  open := false;
end;

rule "rst_reg_n rises"
  rst_reg_low & reg_hold = RESET_EDGES
==>
begin
  rst_reg_low := false;
  undefine reg_hold;
end;

-- START

startstate "both domains out of reset, sweep done"
begin
  core_edges := 0;
  rst_core_low := false;
  undefine core_hold;
  core_rsync[0] := false;
  core_rsync[1] := false;
  core_resets_left := CORE_RESETS;
  rst_reg_low := false;
  undefine reg_hold;
  reg_rsync[0] := false;
  reg_rsync[1] := false;
  reg_resets_left := REG_RESETS;

  req := false;
  undefine req_kind;

  port_state := P_IDLE;
  creq := false;
  reg_ack := false;
  reg_err := false;
  for stage : 0..1 do
    ack_sync[stage] := false;
    busy_sync[stage] := false;
    req_sync[stage] := false;
  endfor;
  seen_low := true;
  cack := false;
  core_busy := false;
  sweep_left := 0;

  open := false;
  current := 0;
  creq_owner := 0;
  undefine req_sync_owner;
  for id : Id do
    served[id] := 0;
    lost[id] := false;
  endfor;
  reset_during := false;
end;

-- PROPERTIES

invariant "acknowledge only with a request"
  reg_ack -> port_state = P_ACK;

liveness "handshake returns to idle"
  !req & !reg_ack & !creq & !cack & port_state = P_IDLE;
