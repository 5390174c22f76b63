-- Upolu-BRX register port

const
  RESET_HOLD: 4;
  READY_HOLDOFF: 2;
  RESET_WINDOW: 3;
  PIN_WINDOW: 2;
  QUIET_EDGES: 40;

type
  Value: 0..1;
  Op: enum { READ, WRITE0, WRITE1 };
  HostPhase: enum { HOST_IDLE, HOST_REQUEST, HOST_RELEASE };
  HostAction: enum { KEEP, RAISE_READ, RAISE_WRITE0, RAISE_WRITE1, DROP };
  FrontPhase: enum { IDLE, WAIT_ACK, ACKED, WAIT_DROP };
  Hold: 0..RESET_HOLD;
  Holdoff: 0..READY_HOLDOFF;
  Age: 0..2;
  Window: 0..RESET_WINDOW;

  State: record
    -- host and reset pins
    host_phase: HostPhase;
    reg_req: boolean;
    host_op: Op;
    reg_reset_pin: boolean;
    reg_reset_hold: Hold;
    clk_reset_pin: boolean;
    clk_reset_hold: Hold;

    -- reg_clk domain
    reg_reset_sync1: boolean;
    reg_reset_sync2: boolean;
    front: FrontPhase;
    request_level: boolean;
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
    acked_value: Value;

    -- timing assumptions
    request_low_edges: Age;
    ready_low_edges: Age;
  end;

var
  port: State;

-- Give the value that a write op stores
function WriteValue(op: Op): Value;
begin
  return (op = WRITE1) ? 1 : 0;
end;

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
  assert s.held_op = s.host_op "reg_ack for another access than the host's";
  assert s.performed "reg_ack for an access that the clk side did not perform";
  assert s.ready | recent
    "reg_ack while the clk domain is in reset or its hold-off";
  if s.held_op = READ then
    cover "read acknowledged" true;
    assert s.read_data_age = 2 "read data taken while it changes";
    v := s.read_data;
    assert s.seen[v] | (recent & s.seen_before_reset[v])
      "read returns a value that the register did not hold after the last clk reset";
  else
    assert s.register = WriteValue(s.held_op) | recent
      "write acknowledged but not held in the register";
    cover "write acknowledged" true;
    cover "write acknowledged and then lost to a clk reset" s.register != WriteValue(s.held_op);
    if s.register = WriteValue(s.held_op) then
      s.acked_valid := true;
      s.acked_value := WriteValue(s.held_op);
    endif;
  endif;
end;

-- Load the held address and data from the host
procedure Load(var s: State);
begin
  if isundefined(s.held_op) then
    s.held_age := 0;
  elsif s.held_op != s.host_op then
    s.held_age := 0;
  endif;
  s.held_op := s.host_op;
  s.performed := false;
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
  endif;
  s.ack_sync2 := s.ack_sync1;
  s.ack_sync1 := s.ack_level;
  s.ready_sync2 := s.ready_sync1;
  s.ready_sync1 := s.ready;
  if s.ready then
    s.ready_low_edges := 0;
  elsif s.ready_low_edges < 2 then
    s.ready_low_edges := s.ready_low_edges + 1;
  endif;
  if s.read_data_age < 2 then
    s.read_data_age := s.read_data_age + 1;
  endif;
  if s.reset_age < RESET_WINDOW then
    s.reset_age := s.reset_age + 1;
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
      if req & !ack_seen & ready_seen then
        s.request_level := true;
        Load(s);
        s.front := WAIT_ACK;
      endif;
    case WAIT_ACK:
      if ack_seen & ready_seen then
        CheckAck(s);
        s.reg_ack := true;
        s.reg_rdata := (s.held_op = READ) ? s.read_data : 0;
        s.front := ACKED;
      endif;
    case ACKED:
      if !req then
        s.reg_ack := false;
        undefine s.reg_rdata;
        s.request_level := false;
        s.front := WAIT_DROP;
      endif;
    case WAIT_DROP:
      if !ack_seen then
        s.front := IDLE;
      endif;
    else
      error "front end in an unknown phase";
    endswitch;
  endif;

  -- step the host on the reg_ack that it sampled
  switch action
  case KEEP:
    if s.host_phase = HOST_RELEASE & !ack then
      s.host_phase := HOST_IDLE;
    endif;
  case RAISE_READ, RAISE_WRITE0, RAISE_WRITE1:
    assert s.host_phase = HOST_IDLE & !ack "host raises reg_req out of turn";
    s.reg_req := true;
    s.host_op := (action = RAISE_READ) ? READ : ((action = RAISE_WRITE0) ? WRITE0 : WRITE1);
    s.host_phase := HOST_REQUEST;
    s.acked_valid := false;
    undefine s.acked_value;
    for v: Value do
      s.seen[v] := (v = s.register);
      s.seen_before_reset[v] := (v = s.register);
    endfor;
  case DROP:
    assert s.host_phase = HOST_REQUEST "host drops reg_req out of turn";
    s.reg_req := false;
    undefine s.host_op;
    undefine s.seen;
    undefine s.seen_before_reset;
    s.host_phase := HOST_RELEASE;
  else
    error "unknown host action";
  endswitch;
end;

-- Advance the clk domain by one rising edge
procedure ClkEdge(var s: State);
var
  in_reset: boolean;
  req_seen: boolean;
begin
  in_reset := s.clk_reset_sync2;
  req_seen := s.request_sync2;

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
    undefine s.acked_value;
  else
    s.resetting := false;

    -- raise ready after the hold-off
    -- Ready also waits until reg_clk has sampled it low twice. The reset and
    -- the 16-cycle hold-off give that at the design's clock rates, and the
    -- clocks interleave freely here.
    if !s.ready then
      if s.holdoff + 1 = READY_HOLDOFF & s.ready_low_edges = 2 then
        s.ready := true;
        undefine s.holdoff;
      elsif s.holdoff + 1 < READY_HOLDOFF then
        s.holdoff := s.holdoff + 1;
      endif;
    endif;

    -- perform the held access once, and follow the request level down
    if req_seen & !s.ack_level & s.ready then
      assert s.held_age = 2 "held address and data taken while they change";
      cover "access performed while reg_rst_n is low" s.reg_reset_pin;
      cover "access performed again after a clk reset" s.performed;
      if s.held_op = READ then
        s.read_data := s.register;
        s.read_data_age := 0;
      else
        s.register := WriteValue(s.held_op);
        Observe(s, s.register);
      endif;
      s.performed := true;
      s.ack_level := true;
    elsif !req_seen & s.ack_level then
      s.ack_level := false;
    endif;
  endif;
end;

-- Say whether the host may take this action on the next reg_clk edge
function HostMay(s: State; action: HostAction): boolean;
begin
  switch action
  case KEEP:
    return true;
  case RAISE_READ, RAISE_WRITE0, RAISE_WRITE1:
    return s.host_phase = HOST_IDLE & !s.reg_ack;
  case DROP:
    return s.host_phase = HOST_REQUEST & (s.reg_ack | s.reg_reset_pin);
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
begin
  quiet := s;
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
      if quiet.host_phase = HOST_IDLE & !quiet.reg_ack then
        action := RAISE_READ;
      elsif quiet.host_phase = HOST_REQUEST & quiet.reg_ack then
        action := DROP;
      else
        action := KEEP;
      endif;
      ack_before := quiet.reg_ack;
      RegEdge(quiet, action);
      if quiet.reg_ack & !ack_before then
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

rule "reg_rst_n falls"
  !port.reg_reset_pin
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
startstate "power-up"
begin
  undefine port;
  port.host_phase := HOST_IDLE;
  port.reg_req := false;
  port.reg_reset_pin := false;
  port.clk_reset_pin := false;
  port.reg_reset_sync1 := false;
  port.reg_reset_sync2 := true;
  port.front := IDLE;
  port.request_level := false;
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
  port.request_low_edges := 2;
  port.ready_low_edges := 2;
end;

invariant "an acknowledged write holds until a clk reset or the next access"
  port.acked_valid -> port.register = port.acked_value;

invariant "every request is acknowledged once resets stop"
  Acknowledges(port, 1, 1) & Acknowledges(port, 4, 1) & Acknowledges(port, 1, 4);
