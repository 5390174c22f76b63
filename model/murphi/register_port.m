-- Upolu-BRX register port

const
  RESET_HOLD: 4;
  READY_HOLDOFF: 2;
  RESET_WINDOW: 3;
  PIN_WINDOW: 2;
  QUIET_EDGES: 40;
  WRITE_VALUE: 1;
  READY_SAMPLES: 3;

type
  Value: 0..1;
  Op: enum { READ, WRITE };
  HostPhase: enum { HOST_IDLE, HOST_REQUEST, HOST_HOLD, HOST_RELEASE };
  HostAction: enum { KEEP, RAISE_READ, RAISE_WRITE, DROP };
  Timing: enum { ADVISED, EARLY, EARLY_RESET };
  FrontState: enum { IDLE, REQUEST, CONFIRM_FIRST, CONFIRM_SECOND, ACKNOWLEDGE };
  Hold: 0..RESET_HOLD;
  Holdoff: 0..READY_HOLDOFF;
  Age: 0..2;
  Window: 0..RESET_WINDOW;
  ReadyAge: 0..READY_SAMPLES;

  State: record
    -- host and reset pins
    host_phase: HostPhase;
    reg_req: boolean;
    host_op: Op;
    request_timing: Timing;
    cut: boolean;
    reg_reset_pin: boolean;
    reg_reset_hold: Hold;
    clk_reset_pin: boolean;
    clk_reset_hold: Hold;

    -- reg_clk domain
    reg_reset_sync1: boolean;
    reg_reset_sync2: boolean;
    front: FrontState;
    request_level: boolean;
    spent: boolean;
    reset_held: boolean;
    request_low: array [0..1] of boolean;
    held_op: Op;
    ack_sync1: boolean;
    ack_sync2: boolean;
    ready_sync1: boolean;
    ready_sync2: boolean;
    reg_ack: boolean;
    reg_rdata: Value;

    -- clk domain
    clk_reset_sync1: boolean;
    clk_reset_sync2: boolean;
    request_sync1: boolean;
    request_sync2: boolean;
    ack_level: boolean;
    ready: boolean;
    holdoff: Holdoff;
    register: Value;
    read_data: Value;

    -- observer
    performed: boolean;
    held_age: Age;
    read_data_age: Age;
    reset_age: Window;
    resetting: boolean;
    seen: array [Value] of boolean;
    seen_before_reset: array [Value] of boolean;
    acked_valid: boolean;
    held_current: boolean;
    held_acknowledged: boolean;
    held_performed: boolean;
    held_reset_since_ack: boolean;
    read_current: boolean;
    held_across_reg_reset: boolean;
    held_across_clk_reset: boolean;

    -- timing assumptions
    request_low_edges: Age;
    ready_low_edges: ReadyAge;
  end;

var
  port: State;

-- Note a register value for the read check
procedure Observe(var s: State; v: Value);
begin
  if s.host_phase = HOST_REQUEST then
    s.seen[v] := true;
    s.seen_before_reset[v] := true;
  endif;
end;

-- Check the acknowledge that the front end gives on this edge
procedure CheckAck(var s: State);
var
  v: Value;
  recent: boolean;
begin
  recent := s.reset_age < RESET_WINDOW;
  assert !s.reg_reset_pin | s.reg_reset_hold <= PIN_WINDOW "reg_ack rises while reg_rst_n is low";
  cover "reg_ack while reg_rst_n is low" s.reg_reset_pin;
  cover "reg_ack in the first reg_clk edges of a clk reset" !s.ready;
  if !s.reg_req then
    assert s.reg_reset_pin "reg_ack without a request";
    return;
  endif;
  assert s.host_phase = HOST_REQUEST "reg_ack rises twice for one request";
  assert s.held_current & (s.held_op != READ | s.read_current)
    "reg_ack for an access that the host is not making now";
  assert s.held_op = s.host_op "reg_ack for another access than the host's";
  assert s.performed "reg_ack for an access that the clk side did not perform";
  assert s.request_timing != EARLY
    "reg_ack for a request raised after reg_rst_n fell, before the reset acted";
  s.held_acknowledged := true;
  assert s.ready | recent
    "reg_ack while the clk domain is in reset or its hold-off";
  if s.held_op = READ then
    cover "read acknowledged" true;
    assert s.read_data_age = 2 "read data taken while it changes";
    v := s.read_data;
    assert s.seen[v] | (recent & s.seen_before_reset[v])
      "read returns a value that the register did not hold after the last clk reset";
  else
    assert s.register = WRITE_VALUE | recent
      "write acknowledged but not held in the register";
    cover "write acknowledged" true;
    cover "write acknowledged and then lost to a clk reset" s.register != WRITE_VALUE;
    if s.register = WRITE_VALUE then
      s.acked_valid := true;
    endif;
  endif;
end;

-- Load the held address and data from the host
procedure Load(var s: State);
begin
  cover "access issued again before it was performed" s.held_current & !s.performed;
  cover "access performed, cut by a clk reset and issued again"
    s.held_current & s.performed & !s.held_performed;

  -- count an early request's issues afresh after the reset that cut it
  -- The front end can take a request raised at the first edge after the
  -- fall, one edge before its reset acts, and the clk side may carry that
  -- issue out. The request is not spent, so it is taken and performed again.
  if s.request_timing = EARLY_RESET then
    cover "early request taken after the reset" true;
    cover "early request performed before the reset and taken again after it"
      s.held_performed;
    s.held_performed := false;
    s.request_timing := ADVISED;
  endif;

  if isundefined(s.held_op) then
    s.held_age := 0;
  elsif s.held_op != s.host_op then
    s.held_age := 0;
  endif;
  s.held_op := s.host_op;
  if !s.held_current then
    s.held_current := true;
    s.held_acknowledged := false;
    s.held_performed := false;
    s.held_reset_since_ack := false;
  endif;
  s.performed := false;
end;

-- Forget the record of a held access that can no longer be performed
-- The host is not requesting and no request level is left on either side,
-- so the next access loads new held data. Clearing the record keeps states
-- that differ only in it from being counted apart.
procedure Forget(var s: State);
begin
  if (s.host_phase = HOST_IDLE | s.host_phase = HOST_RELEASE)
    & !s.request_level & !s.request_sync1 & !s.request_sync2 then
    s.held_current := false;
    s.held_acknowledged := false;
    s.held_performed := false;
    s.held_reset_since_ack := false;
    s.read_current := false;
    s.performed := false;
    undefine s.read_data;
    s.read_data_age := 2;
    s.acked_valid := false;
  endif;
end;

-- Advance the reg_clk domain and the host by one rising edge
procedure RegEdge(var s: State; action: HostAction);
var
  in_reset: boolean;
  req: boolean;
  ack: boolean;
  ack_seen: boolean;
  ready_seen: boolean;
begin
  in_reset := s.reg_reset_sync2;
  req := s.reg_req;
  ack := s.reg_ack;
  ack_seen := s.ack_sync2;
  ready_seen := s.ready_sync2;

  -- pass the reset pin and the clk side's levels through their synchronizers
  s.reg_reset_sync2 := s.reg_reset_sync1;
  s.reg_reset_sync1 := s.reg_reset_pin;
  if s.reg_reset_pin & s.reg_reset_hold < RESET_HOLD then
    s.reg_reset_hold := s.reg_reset_hold + 1;

    -- mark a request still high at the third edge as cut
    if s.reg_reset_hold = PIN_WINDOW + 1 & req & s.host_phase = HOST_REQUEST
      & s.request_timing != EARLY then
      s.cut := true;
    endif;
  endif;
  s.ack_sync2 := s.ack_sync1;
  s.ack_sync1 := s.ack_level;
  s.ready_sync2 := s.ready_sync1;
  s.ready_sync1 := s.ready;
  if s.ready then
    s.ready_low_edges := 0;
  elsif s.ready_low_edges < READY_SAMPLES then
    s.ready_low_edges := s.ready_low_edges + 1;
  endif;
  if s.read_data_age < 2 then
    s.read_data_age := s.read_data_age + 1;
  endif;
  if s.reset_age < RESET_WINDOW then
    s.reset_age := s.reset_age + 1;
  endif;

  -- spend the reg_req level on its acknowledge or at the first reset edge
  -- At the first reset edge a level is spent only if both samples before it
  -- were high too, that is if it has stayed high since reg_rst_n fell.
  if !req then
    s.spent := false;
  elsif in_reset then
    if !s.reset_held then
      if !s.request_low[0] & !s.request_low[1] then
        cover "reg_req spent at the first reg_rst_n reset edge" true;
        s.spent := true;
      else
        cover "reg_req raised after reg_rst_n fell and not spent" true;
      endif;
    endif;
  elsif s.front = CONFIRM_SECOND & ack_seen & ready_seen then
    s.spent := true;
  endif;

  -- mark an early request once the reset acts
  if in_reset & s.request_timing = EARLY then
    s.request_timing := EARLY_RESET;
  endif;

  -- note a reg_req held after reg_ack across the reset
  if !in_reset & s.reset_held & s.host_phase = HOST_HOLD then
    s.held_across_reg_reset := true;
  endif;
  s.reset_held := in_reset;

  -- sample reg_req for the next reset
  -- The samples are read only at the first reset edge, the third after the
  -- fall, so they are kept only from the fall to that edge.
  if isundefined(s.request_low[0]) then
    undefine s.request_low[1];
  else
    s.request_low[1] := s.request_low[0];
  endif;
  s.request_low[0] := !req;
  if !s.reg_reset_pin | s.reg_reset_hold > PIN_WINDOW then
    undefine s.request_low;
  endif;

  -- step the front end
  if in_reset then
    s.front := IDLE;
    s.request_level := false;
    s.reg_ack := false;
    undefine s.reg_rdata;
    s.ack_sync1 := false;
    s.ack_sync2 := false;
    s.ready_sync1 := false;
    s.ready_sync2 := false;
  else
    switch s.front
    case IDLE:
      if req & !s.spent & ready_seen & !ack_seen then
        s.request_level := true;
        Load(s);
        s.front := REQUEST;
      endif;
    case REQUEST:
      if !ready_seen then
        cover "request dropped on a fall of ready" true;
        s.request_level := false;
        s.front := IDLE;
      elsif ack_seen then
        s.front := CONFIRM_FIRST;
      endif;
    case CONFIRM_FIRST:
      if ack_seen & ready_seen then
        s.front := CONFIRM_SECOND;
      else
        cover "request dropped while its acknowledge is confirmed" true;
        s.request_level := false;
        s.front := IDLE;
      endif;
    case CONFIRM_SECOND:
      if ack_seen & ready_seen then
        CheckAck(s);
        s.reg_ack := true;
        s.reg_rdata := (s.held_op = READ) ? s.read_data : 0;
        s.front := ACKNOWLEDGE;
      else
        s.request_level := false;
        s.front := IDLE;
      endif;
    case ACKNOWLEDGE:
      if !req | !ready_seen then
        cover "reg_ack falls while reg_req is held" req;
        s.reg_ack := false;
        undefine s.reg_rdata;
        s.request_level := false;
        s.front := IDLE;
      endif;
    else
      error "front end in an unknown state";
    endswitch;
  endif;

  -- step the host on the reg_ack that it sampled
  switch action
  case KEEP:
    if s.host_phase = HOST_RELEASE & !ack then
      s.host_phase := HOST_IDLE;
    elsif s.host_phase = HOST_REQUEST & ack then
      s.host_phase := HOST_HOLD;
      s.request_timing := ADVISED;
      s.cut := false;
      undefine s.seen;
      undefine s.seen_before_reset;
      s.held_across_reg_reset := false;
      s.held_across_clk_reset := false;
    endif;
  case RAISE_READ, RAISE_WRITE:
    assert (s.host_phase = HOST_IDLE | s.host_phase = HOST_RELEASE) & !ack
      "host raises reg_req out of turn";
    cover "request raised at the third reg_clk edge after reg_rst_n fell"
      s.reg_reset_pin & s.reg_reset_hold = PIN_WINDOW + 1;
    s.reg_req := true;
    s.host_op := (action = RAISE_READ) ? READ : WRITE;
    s.host_phase := HOST_REQUEST;
    if s.reg_reset_pin & s.reg_reset_hold <= PIN_WINDOW then
      s.request_timing := EARLY;
    endif;
    s.cut := false;
    s.acked_valid := false;
    s.held_current := false;
    s.read_current := false;
    for v: Value do
      s.seen[v] := (v = s.register);
      s.seen_before_reset[v] := (v = s.register);
    endfor;
  case DROP:
    if s.host_phase = HOST_HOLD then
      cover "reg_req held after reg_ack across a reg_rst_n reset" s.held_across_reg_reset;
      cover "reg_req held after reg_ack across a rst_n reset" s.held_across_clk_reset;
      cover "reg_req held after reg_ack across both resets"
        s.held_across_reg_reset & s.held_across_clk_reset;
    else
      assert s.host_phase = HOST_REQUEST "host drops reg_req out of turn";
      cover "cut request abandoned after reg_rst_n rose" s.cut & !s.reg_reset_pin & !ack;
    endif;
    s.reg_req := false;
    undefine s.host_op;
    s.request_timing := ADVISED;
    undefine s.seen;
    undefine s.seen_before_reset;
    undefine s.held_across_reg_reset;
    undefine s.held_across_clk_reset;
    s.cut := false;
    s.host_phase := HOST_RELEASE;
  else
    error "unknown host action";
  endswitch;

  Forget(s);
end;

-- Advance the clk domain by one rising edge
procedure ClkEdge(var s: State);
var
  in_reset: boolean;
  req_seen: boolean;
  was_ready: boolean;
begin
  in_reset := s.clk_reset_sync2;
  req_seen := s.request_sync2;
  was_ready := s.ready;

  -- pass the reset pin and the request level through their synchronizers
  s.clk_reset_sync2 := s.clk_reset_sync1;
  s.clk_reset_sync1 := s.clk_reset_pin;
  if s.clk_reset_pin & s.clk_reset_hold < RESET_HOLD then
    s.clk_reset_hold := s.clk_reset_hold + 1;
  endif;
  s.request_sync2 := s.request_sync1;
  s.request_sync1 := s.request_level;
  if s.request_level then
    s.request_low_edges := 0;
  elsif s.request_low_edges < 2 then
    s.request_low_edges := s.request_low_edges + 1;
  endif;
  if s.held_age < 2 then
    s.held_age := s.held_age + 1;
  endif;

  if in_reset then
    s.request_sync1 := false;
    s.request_sync2 := false;
    s.ack_level := false;
    s.ready := false;
    s.holdoff := 0;
    s.register := 0;
    if !s.resetting then
      s.reset_age := 0;
      s.resetting := true;
    endif;
    if s.host_phase = HOST_REQUEST then
      for v: Value do
        s.seen[v] := (v = 0);
      endfor;
      s.seen_before_reset[0] := true;
    endif;
    s.acked_valid := false;
    s.held_performed := false;
    if s.held_acknowledged then
      s.held_reset_since_ack := true;
    endif;
  else
    s.resetting := false;

    -- raise ready after the hold-off
    -- The hold-off counts only once reg_clk has sampled ready low three
    -- times, so a front end that lowers its request on the third sample has
    -- its drop through the request synchronizer before ready is used. The
    -- reset and the 16-cycle hold-off give that at the design's clock rates,
    -- and the clocks interleave freely here.
    if !s.ready & s.ready_low_edges = READY_SAMPLES then
      if s.holdoff + 1 = READY_HOLDOFF then
        s.ready := true;
        undefine s.holdoff;
        if s.host_phase = HOST_HOLD then
          s.held_across_clk_reset := true;
        endif;
      elsif s.holdoff + 1 < READY_HOLDOFF then
        s.holdoff := s.holdoff + 1;
      endif;
    endif;

    -- perform the held access on the ready level registered at the last edge
    if req_seen & !s.ack_level & was_ready then
      assert s.held_age = 2 "held address and data taken while they change";
      cover "access performed while reg_rst_n is low" s.reg_reset_pin;
      assert !s.held_performed "access performed twice for one request without a clk reset between";
      assert !(s.held_acknowledged & s.held_reset_since_ack & s.held_op = WRITE)
        "write acknowledged before a clk reset performed again after it";
      assert !s.held_acknowledged "access performed again after its acknowledge";
      s.held_performed := true;
      if s.held_op = READ then
        s.read_data := s.register;
        s.read_data_age := 0;
        s.read_current := s.held_current;
      else
        s.register := WRITE_VALUE;
        Observe(s, s.register);
      endif;
      s.performed := true;
      s.ack_level := true;
    elsif !req_seen & s.ack_level then
      -- follow the request level down
      s.ack_level := false;
    endif;
  endif;

  Forget(s);
end;

-- Say whether the host may take this action on the next reg_clk edge
-- The host raises its next request at or after the edge that samples reg_ack
-- low. In the first two edges after reg_rst_n falls it raises one only from
-- idle, because a request given up at the first edge and raised again at the
-- second can take the acknowledge of the cut access as its own.
function HostMay(s: State; action: HostAction): boolean;
begin
  switch action
  case KEEP:
    return true;
  case RAISE_READ, RAISE_WRITE:
    return !s.reg_ack & (s.host_phase = HOST_IDLE
      | (s.host_phase = HOST_RELEASE & !(s.reg_reset_pin & s.reg_reset_hold < PIN_WINDOW)));
  case DROP:
    return s.host_phase = HOST_HOLD
      | (s.host_phase = HOST_REQUEST & (s.reg_ack | s.reg_reset_pin | s.cut));
  else
    return false;
  endswitch;
end;

-- Say whether the host gets an acknowledge once resets stop
function Acknowledges(s: State; clk_edges: 1..4; reg_edges: 1..4): boolean;
var
  quiet: State;
  ack_before: boolean;
  action: HostAction;
  early: boolean;
begin
  quiet := s;
  early := s.host_phase = HOST_REQUEST & s.request_timing != ADVISED;
  for k := 1 to QUIET_EDGES do
    for j := 1 to clk_edges do
      if quiet.clk_reset_pin & quiet.clk_reset_hold = RESET_HOLD then
        quiet.clk_reset_pin := false;
        undefine quiet.clk_reset_hold;
      endif;
      ClkEdge(quiet);
    endfor;
    for j := 1 to reg_edges do
      if quiet.reg_reset_pin & quiet.reg_reset_hold = RESET_HOLD & quiet.request_low_edges = 2 then
        quiet.reg_reset_pin := false;
        undefine quiet.reg_reset_hold;
      endif;
      if HostMay(quiet, RAISE_READ) then
        action := RAISE_READ;
      elsif quiet.host_phase = HOST_HOLD
        | (quiet.host_phase = HOST_REQUEST & (quiet.reg_ack | quiet.cut)) then
        action := DROP;
      else
        action := KEEP;
      endif;
      ack_before := quiet.reg_ack;
      RegEdge(quiet, action);
      if quiet.reg_ack & !ack_before then
        cover "early request acknowledged after the reset" early;
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

-- Fire one rule for each rising edge of either clock or a reset pin change
-- The clocks interleave freely. The host drives reg_req and samples reg_ack
-- on the reg_clk edges.
ruleset action: HostAction do
  rule "reg_clk edge"
    HostMay(port, action)
  ==>
  begin
    RegEdge(port, action);
  end;
endruleset;

rule "clk edge"
  true
==>
begin
  ClkEdge(port);
end;

-- Assert reg_rst_n again only once two reg_clk edges have sampled it high
-- A release that no edge samples is one reset to the front end but two to
-- the host, which would then give up a request that the front end still
-- takes.
rule "reg_rst_n falls"
  !port.reg_reset_pin & !port.reg_reset_sync1 & !port.reg_reset_sync2
==>
begin
  port.reg_reset_pin := true;
  port.reg_reset_hold := 0;
end;

-- Release reg_rst_n only after clk has sampled the request level low twice,
-- which the four-cycle reset gives at the design's clock rates.
rule "reg_rst_n rises"
  port.reg_reset_pin & port.reg_reset_hold = RESET_HOLD & port.request_low_edges = 2
==>
begin
  port.reg_reset_pin := false;
  undefine port.reg_reset_hold;
end;

rule "rst_n falls"
  !port.clk_reset_pin
==>
begin
  port.clk_reset_pin := true;
  port.clk_reset_hold := 0;
end;

rule "rst_n rises"
  port.clk_reset_pin & port.clk_reset_hold = RESET_HOLD
==>
begin
  port.clk_reset_pin := false;
  undefine port.clk_reset_hold;
end;

-- Start both domains in their last reset cycle with the pins released
-- The spent level and reset_held take no reset. They hold the values set
-- here because reg_req stays low from power-up through the first reset.
startstate "power-up"
begin
  undefine port;
  port.host_phase := HOST_IDLE;
  port.reg_req := false;
  port.request_timing := ADVISED;
  port.cut := false;
  port.reg_reset_pin := false;
  port.clk_reset_pin := false;
  port.reg_reset_sync1 := false;
  port.reg_reset_sync2 := true;
  port.front := IDLE;
  port.request_level := false;
  port.spent := false;
  port.reset_held := true;
  port.ack_sync1 := false;
  port.ack_sync2 := false;
  port.ready_sync1 := false;
  port.ready_sync2 := false;
  port.reg_ack := false;
  port.clk_reset_sync1 := false;
  port.clk_reset_sync2 := true;
  port.request_sync1 := false;
  port.request_sync2 := false;
  port.ack_level := false;
  port.ready := false;
  port.holdoff := 0;
  port.register := 0;
  port.performed := false;
  port.held_age := 2;
  port.read_data_age := 2;
  port.reset_age := 0;
  port.resetting := true;
  port.acked_valid := false;
  port.held_current := false;
  port.held_acknowledged := false;
  port.held_performed := false;
  port.held_reset_since_ack := false;
  port.read_current := false;
  port.request_low_edges := 2;
  port.ready_low_edges := READY_SAMPLES;
end;

invariant "an acknowledged write holds until a clk reset or the next access"
  port.acked_valid -> port.register = WRITE_VALUE;

invariant "every request is acknowledged once resets stop"
  Acknowledges(port, 1, 1) & Acknowledges(port, 4, 1) & Acknowledges(port, 1, 4);
