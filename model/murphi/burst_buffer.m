-- Upolu-BRX burst buffer

const
  RING_SLOTS: 4;
  MAX_PREAMBLE: 2;
  MAX_PASSES: 2;
  ESTIMATOR_WAIT: 2;
  QUEUE_DEPTH: 2;
  BURSTS: 4;
  MAX_BLOCKS: 5;
  DRAIN_CYCLES: 48;

type
  Slot: 0..RING_SLOTS-1;
  BurstId: 0..BURSTS-1;
  BurstCount: 0..BURSTS;
  BlockIndex: 0..MAX_BLOCKS-1;
  BlockCount: 0..MAX_BLOCKS;
  Preamble: 1..MAX_PREAMBLE;
  RawPreamble: 0..MAX_PREAMBLE+1;
  Passes: 1..MAX_PASSES;
  RawPasses: 0..MAX_PASSES;
  Sequence: 0..MAX_PASSES;
  Wait: 0..ESTIMATOR_WAIT-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;

  Tag: record
    burst: BurstId;
    index: BlockIndex;
  end;

  -- sequence 0 is the payload, 1 to N are the passes
  Token: record
    valid: boolean;
    burst: BurstId;
    index: BlockIndex;
    sequence: Sequence;
    last: boolean;
  end;

  Descriptor: record
    burst: BurstId;
    first: Slot;
    preamble: Preamble;
    passes: Passes;
    written: BlockCount;
    closed: boolean;
    last: BlockIndex;
  end;

  Phase: enum { READ_PASS, WAIT_PASS, WAIT_PAYLOAD, READ_PAYLOAD };

  -- what the ports must show, kept apart from burst control
  Status: enum { UNUSED, ACTIVE, CUT, DELIVERED };
  Expected: record
    status: Status;
    preamble: Preamble;
    passes: Passes;
    closed: boolean;
    last: BlockIndex;
    next: BlockCount;
    waited: BlockCount;
  end;

  Input: enum { IDLE, BLOCK, BLOCK_END, START, START_END };

  State: record
    ring: array [Slot] of Tag;
    write_pointer: Slot;
    write_valid: boolean;
    write_tag: Tag;
    queue: array [QueueIndex] of Descriptor;
    queued: QueueCount;
    phase: Phase;
    pass: Passes;
    index: BlockCount;
    wait: Wait;
    read_stage: Token;
    register_stage: Token;
    lookahead: Token;
    open: boolean;
    open_burst: BurstId;
    open_cut: boolean;
    open_count: BlockCount;
    started: BurstCount;
    expected: array [BurstId] of Expected;
  end;

var
  brx: State;

-- Clear a token and its idle fields
procedure ClearToken(var t: Token);
begin
  undefine t;
  t.valid := false;
end;

-- Drop a block of a cut burst from a pipeline register
procedure DropToken(var t: Token; b: BurstId);
begin
  if t.valid then
    if t.burst = b then
      assert t.sequence != 0 "cut head drops a payload block";
      ClearToken(t);
    endif;
  endif;
end;

-- Start burst control on a new head
procedure StartHead(var s: State);
begin
  s.phase := READ_PASS;
  s.pass := 1;
  s.index := 0;
  undefine s.wait;
end;

-- Stop burst control with an empty queue
procedure StopHead(var s: State);
begin
  undefine s.phase;
  undefine s.pass;
  undefine s.index;
  undefine s.wait;
end;

-- Keep only the final status of a burst
procedure Retire(var e: Expected; status: Status);
begin
  undefine e;
  e.status := status;
end;

-- Give the ring peak of a burst from the blocks written before its pass 1
function Peak(waited: BlockCount; p: Preamble; n: Passes): 0..255;
begin
  return waited + (n - 1) * (p + ESTIMATOR_WAIT - 1) + ESTIMATOR_WAIT;
end;

-- Check a block that enters G1 against what the ports must show
-- A block reaches the soft ports a fixed number of cycles after G1, so the
-- order at G1 is the order at the ports.
procedure Deliver(var s: State; t: Token);
var
  b: BurstId;
begin
  if t.sequence = 0 then
    b := t.burst;
    if s.expected[b].status != ACTIVE then
      error "payload block of a burst that is cut or already delivered";
    endif;
    for older: BurstId do
      if older < b & s.expected[older].status = ACTIVE then
        error "bursts delivered out of arrival order";
      endif;
    endfor;
    assert t.index = s.expected[b].next "payload block delivered out of order";
    assert t.last = (s.expected[b].closed & t.index = s.expected[b].last)
      "soft_last on the wrong block";
    if t.last then
      cover "burst delivered at a peak of a full ring"
        Peak(s.expected[b].waited, s.expected[b].preamble, s.expected[b].passes) = RING_SLOTS;
      cover "burst delivered after a younger burst was cut"
        exists younger: BurstId do younger > b & s.expected[younger].status = CUT endexists;
      cover "burst delivered after an older burst was cut"
        exists older: BurstId do older < b & s.expected[older].status = CUT endexists;
      Retire(s.expected[b], DELIVERED);
    else
      s.expected[b].next := s.expected[b].next + 1;
    endif;
  endif;
end;

-- Take one block of the open burst into the input register
procedure TakeBlock(var s: State; ends: boolean);
var
  b: BurstId;
  i: BlockIndex;
begin
  b := s.open_burst;
  i := s.open_count;
  s.open_count := s.open_count + 1;
  if !s.open_cut then
    s.write_valid := true;
    s.write_tag.burst := b;
    s.write_tag.index := i;
  endif;

  -- close the burst, or ignore burst_end in the preamble
  cover "burst_end in the preamble" ends & i < s.expected[b].preamble;
  if ends & i >= s.expected[b].preamble then
    if s.expected[b].status = CUT then
      Retire(s.expected[b], CUT);
    else
      s.expected[b].closed := true;
      s.expected[b].last := i;
    endif;
    for q: QueueIndex do
      if q < s.queued then
        if s.queue[q].burst = b then
          s.queue[q].closed := true;
          s.queue[q].last := i;
        endif;
      endif;
    endfor;
    s.open := false;
    undefine s.open_burst;
    undefine s.open_cut;
    undefine s.open_count;
  endif;
end;

-- Advance the burst buffer by one clk cycle
procedure Cycle(var s: State; kind: Input; raw_preamble: RawPreamble; raw_passes: RawPasses);
var
  queued_before: QueueCount;
  read: Token;
  read_slot: Slot;
  read_frees: boolean;
  head_leaves: boolean;
  write: boolean;
  cut: boolean;
  cut_burst: BurstId;
  cut_head: boolean;
  found: boolean;
  position: QueueIndex;
  issue: boolean;
  b: BurstId;
  p: Preamble;
  n: Passes;
begin
  queued_before := s.queued;
  ClearToken(read);
  read_frees := false;
  head_leaves := false;
  undefine read_slot;

  -- issue at most one read for the head
  if s.queued > 0 then
    switch s.phase
    case WAIT_PASS:
      if s.wait = 0 then
        s.phase := READ_PASS;
        s.pass := s.pass + 1;
        s.index := 0;
        undefine s.wait;
      else
        s.wait := s.wait - 1;
      endif;
    case WAIT_PAYLOAD:
      if s.wait = 0 then
        s.phase := READ_PAYLOAD;
        s.index := s.queue[0].preamble;
        undefine s.wait;
      else
        s.wait := s.wait - 1;
      endif;
    case READ_PASS, READ_PAYLOAD:
    else
      error "burst control in an unknown phase";
    endswitch;

    -- read pass 1 only behind the writes, later passes one block a cycle
    if s.phase = READ_PASS then
      if s.pass > 1 | s.queue[0].written > s.index then
        assert s.queue[0].written > s.index "later pass reads an unwritten block";
        read.valid := true;
        read.burst := s.queue[0].burst;
        read.index := s.index;
        read.sequence := s.pass;
        read.last := (s.index = s.queue[0].preamble - 1);
        if s.pass = 1 & s.index = 0 then
          s.expected[read.burst].waited := s.queue[0].written;
        endif;
        read_frees := (s.pass = s.queue[0].passes);
        if read.last then
          if s.pass = s.queue[0].passes then
            s.phase := WAIT_PAYLOAD;
          else
            s.phase := WAIT_PASS;
          endif;
          s.wait := ESTIMATOR_WAIT - 1;
          undefine s.index;
        else
          s.index := s.index + 1;
        endif;
      endif;
    elsif s.phase = READ_PAYLOAD then
      if s.queue[0].written > s.index then
        read.valid := true;
        read.burst := s.queue[0].burst;
        read.index := s.index;
        read.sequence := 0;
        read.last := s.queue[0].closed & s.index = s.queue[0].last;
        read_frees := true;
        if read.last then
          head_leaves := true;
        else
          s.index := s.index + 1;
        endif;
      endif;
    endif;

    -- check that the slot holds the block that the reader expects
    if read.valid then
      read_slot := (s.queue[0].first + read.index) % RING_SLOTS;
      if isundefined(s.ring[read_slot].burst) then
        error "read of a free slot";
      endif;
      assert s.ring[read_slot].burst = read.burst & s.ring[read_slot].index = read.index
        "read of a slot that holds another block";
    endif;
  endif;

  -- write the block in the write register, or cut its burst
  write := false;
  cut := false;
  cut_head := false;
  if s.write_valid then
    b := s.write_tag.burst;
    found := false;
    for q: QueueIndex do
      if q < s.queued then
        if s.queue[q].burst = b then
          found := true;
          position := q;
        endif;
      endif;
    endfor;
    if !found then
      assert s.expected[b].status = CUT "write of a block without a descriptor";
    elsif !isundefined(s.ring[s.write_pointer].burst) then
      cut := true;
      cut_burst := b;
      cut_head := (position = 0);
    else
      assert s.write_tag.index = s.queue[position].written "blocks written out of order";
      write := true;
    endif;
  endif;

  -- cut the youngest burst on overflow
  if cut then
    cover "overflow cuts the head" cut_head;
    cover "overflow cuts a burst behind the head" !cut_head;
    assert position = s.queued - 1 "overflow of a burst that is not the youngest";
    assert s.expected[cut_burst].status = ACTIVE "overflow of a burst that is not active";
    assert s.expected[cut_burst].next = s.expected[cut_burst].preamble
      "overflow of a burst that has delivered payload";
    if !isundefined(s.expected[cut_burst].waited) then
      assert Peak(s.expected[cut_burst].waited, s.queue[position].preamble, s.queue[position].passes) > RING_SLOTS
        "overflow of a burst whose peak fits the ring";
    endif;
    for x: Slot do
      if !isundefined(s.ring[x].burst) then
        if s.ring[x].burst = cut_burst then
          undefine s.ring[x];
        endif;
      endif;
    endfor;
    s.write_pointer := s.queue[position].first;
    undefine s.queue[position];
    s.queued := s.queued - 1;
    if s.expected[cut_burst].closed then
      Retire(s.expected[cut_burst], CUT);
    else
      s.expected[cut_burst].status := CUT;
      undefine s.expected[cut_burst].passes;
      undefine s.expected[cut_burst].next;
      undefine s.expected[cut_burst].waited;
    endif;
    if s.open then
      if s.open_burst = cut_burst then
        s.open_cut := true;
      endif;
    endif;
    if cut_head then
      assert s.queued = 0 "cut head with younger bursts queued";
      if read.valid then
        assert read.sequence != 0 | read.index = s.expected[cut_burst].preamble
          "overflow of a burst that has read payload";
        ClearToken(read);
        read_frees := false;
      endif;
      StopHead(s);
    endif;
  endif;

  -- apply the write and the read of this cycle
  cover "ring full" forall x: Slot do !isundefined(s.ring[x].burst) endforall;
  if read.valid & write then
    assert read_slot != s.write_pointer "read and write of one slot in one cycle";
  endif;
  if write then
    if !isundefined(s.ring[s.write_pointer].burst) then
      error "write over a needed slot";
    endif;
    s.ring[s.write_pointer] := s.write_tag;
    s.write_pointer := (s.write_pointer + 1) % RING_SLOTS;
    s.queue[position].written := s.queue[position].written + 1;
  endif;
  if read_frees then
    undefine s.ring[read_slot];
  endif;
  if head_leaves then
    for q: QueueIndex do
      if q + 1 < s.queued then
        s.queue[q] := s.queue[q + 1];
      endif;
    endfor;
    undefine s.queue[s.queued - 1];
    s.queued := s.queued - 1;
    if s.queued > 0 then
      StartHead(s);
    else
      StopHead(s);
    endif;
  endif;

  -- release LA into G1 when the successor is in RR or none is due
  issue := false;
  if s.lookahead.valid then
    issue := s.lookahead.last | s.register_stage.valid;
  endif;

  -- check that the look-ahead lane comes from the successor in RR
  if issue & !s.lookahead.last then
    assert s.register_stage.valid
         & s.register_stage.burst = s.lookahead.burst
         & s.register_stage.sequence = s.lookahead.sequence
         & s.register_stage.index = s.lookahead.index + 1
      "block enters G1 without its successor in RR";
  endif;
  cover "block waits in LA" s.lookahead.valid & !issue;
  if issue then
    Deliver(s, s.lookahead);
  endif;

  -- shift RD, RR and LA
  if s.register_stage.valid then
    assert !s.lookahead.valid | issue "look-ahead register overwritten";
    s.lookahead := s.register_stage;
  elsif issue then
    ClearToken(s.lookahead);
  endif;
  s.register_stage := s.read_stage;
  s.read_stage := read;

  -- drop the cut head's blocks in RD, RR and LA
  if cut_head then
    DropToken(s.read_stage, cut_burst);
    DropToken(s.register_stage, cut_burst);
    DropToken(s.lookahead, cut_burst);
  endif;

  -- take the block at the input register
  s.write_valid := false;
  undefine s.write_tag;
  switch kind
  case IDLE:
  case BLOCK, BLOCK_END, START, START_END:
    if s.open then
      cover "burst_start while a burst is open" kind = START | kind = START_END;
      TakeBlock(s, kind = BLOCK_END | kind = START_END);
    elsif kind = START | kind = START_END then
      b := s.started;
      s.started := s.started + 1;
      p := (raw_preamble = 0) ? 1 : ((raw_preamble > MAX_PREAMBLE) ? MAX_PREAMBLE : raw_preamble);
      n := (raw_passes = 0) ? 1 : raw_passes;
      s.expected[b].status := ACTIVE;
      s.expected[b].preamble := p;
      s.expected[b].passes := n;
      s.expected[b].closed := false;
      s.expected[b].next := p;
      s.open := true;
      s.open_burst := b;
      s.open_count := 0;
      cover "burst_preamble of 0" raw_preamble = 0;
      cover "burst_preamble over the maximum" raw_preamble > MAX_PREAMBLE;
      cover "PASSES of 0" raw_passes = 0;
      if queued_before = QUEUE_DEPTH then
        cover "burst_start finds the queue full" true;
        s.expected[b].status := CUT;
        undefine s.expected[b].passes;
        undefine s.expected[b].next;
        s.open_cut := true;
      else
        s.open_cut := false;
        s.queue[s.queued].burst := b;
        s.queue[s.queued].first := s.write_pointer;
        s.queue[s.queued].preamble := p;
        s.queue[s.queued].passes := n;
        s.queue[s.queued].written := 0;
        s.queue[s.queued].closed := false;
        s.queued := s.queued + 1;
        if s.queued = 1 then
          StartHead(s);
        endif;
      endif;
      TakeBlock(s, kind = START_END);
    else
      cover "burst_end outside a burst" kind = BLOCK_END;
    endif;
  else
    error "unknown input";
  endswitch;
end;

-- Say whether the ports may present this input now
function Allowed(s: State; kind: Input; raw_preamble: RawPreamble; raw_passes: RawPasses): boolean;
var
  closes: boolean;
begin
  if kind = IDLE then
    return raw_preamble = 1 & raw_passes = 1;
  endif;
  if s.open then
    if (kind = START | kind = START_END) then
      if raw_preamble != 1 | raw_passes != 1 then
        return false;
      endif;
    elsif raw_preamble != 1 | raw_passes != 1 then
      return false;
    endif;
    closes := (kind = BLOCK_END | kind = START_END) & s.open_count >= s.expected[s.open_burst].preamble;
    return s.open_count + 1 < MAX_BLOCKS | (closes & s.open_count < MAX_BLOCKS);
  endif;
  if kind = START | kind = START_END then
    return s.started < BURSTS;
  endif;
  return raw_preamble = 1 & raw_passes = 1;
end;

-- Say whether a closed burst is still to be delivered
function Pending(s: State): boolean;
begin
  return exists b: BurstId do
    s.expected[b].status = ACTIVE & s.expected[b].closed
  endexists;
end;

-- Say whether every closed burst is delivered once the input goes quiet
function Drains(s: State): boolean;
var
  quiet: State;
begin
  quiet := s;
  for k := 1 to DRAIN_CYCLES do
    if !Pending(quiet) then
      return true;
    endif;
    Cycle(quiet, IDLE, 1, 1);
  endfor;
  return !Pending(quiet);
end;

-- Fire one rule a clk cycle with the block that enters the input register
ruleset kind: Input; raw_preamble: RawPreamble; raw_passes: RawPasses do
  rule "cycle"
    Allowed(brx, kind, raw_preamble, raw_passes)
  ==>
  begin
    Cycle(brx, kind, raw_preamble, raw_passes);
  end;
endruleset;

startstate "reset"
begin
  undefine brx;
  brx.write_pointer := 0;
  brx.write_valid := false;
  brx.queued := 0;
  ClearToken(brx.read_stage);
  ClearToken(brx.register_stage);
  ClearToken(brx.lookahead);
  brx.open := false;
  brx.started := 0;
  for b: BurstId do
    brx.expected[b].status := UNUSED;
  endfor;
end;

invariant "every closed burst drains when the input goes quiet"
  Drains(brx);
