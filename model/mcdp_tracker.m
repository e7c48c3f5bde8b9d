-- SIZES
const
  DEPTH: 3;                 -- tracker entries
  LINE_COUNT: 2;
  RETURN_DEPTH: 2;
  READ_LATENCY: 2;          -- PHY, from the processed call to the first data
  REQUESTS: 5;

  -- Set RELEASE_MASK to false or PERMIT_EDGES below 3 to see the faults.
  RELEASE_MASK: true;       -- allocation ignores entries released at the same edge
  PERMIT_EDGES: 3;          -- permit outputs counted as calls on their way

-- TYPES
type
  tag_t: 0..DEPTH-1;
  input_t: 0..DEPTH;        -- a tag, or DEPTH for none
  line_t: scalarset(LINE_COUNT);
  age_t: 0..DEPTH-1;
  arrival_t: enum { NONE, READ, WRITE };

  entry_t: record
    valid: boolean;
    noticed: boolean;
    called: boolean;
    write: boolean;
    line: line_t;
    wait: array [tag_t] of boolean;
    age: age_t;             -- 0 oldest, checker only
  end;

  call_t: record
    valid: boolean;
    tag: tag_t;
  end;

-- STATE
var
  -- request crossing, dclk side
  head_valid: boolean;
  head_write: boolean;
  head_line: line_t;

  -- tracker
  entry: array [tag_t] of entry_t;
  notice: call_t;           -- sch_ntc output register
  call_in: call_t;          -- partition input register
  read_pipe: array [0..READ_LATENCY-1] of call_t;
  buffered: 0..RETURN_DEPTH;
  permit: boolean;          -- sch_rd_permit output register

  -- top register stages and scheduler
  notice_top: call_t;
  call_top: call_t;
  permit_top: boolean;
  permit_late: boolean;     -- partition's copy of permit_top one edge later
  held: array [tag_t] of boolean;

  -- checker
  requests_left: 0..REQUESTS;

-- FUNCTIONS
function used(): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for t: tag_t do
    if entry[t].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function eligible(t: tag_t): boolean;
begin
  if !entry[t].valid | entry[t].noticed then
    return false;
  end;
  for j: tag_t do
    if entry[t].wait[j] then
      return false;
    end;
  end;
  return true;
end;

function reads_reserved(): 0..DEPTH + RETURN_DEPTH;
var n: 0..DEPTH + RETURN_DEPTH;
begin
  n := buffered;
  for k: 0..READ_LATENCY-1 do
    if read_pipe[k].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- START
startstate
begin
  undefine head_line;
  head_valid := false;
  head_write := false;
  undefine entry;
  for t: tag_t do
    entry[t].valid := false;
    for j: tag_t do
      entry[t].wait[j] := false;
    end;
    held[t] := false;
  end;
  undefine notice;
  notice.valid := false;
  undefine call_in;
  call_in.valid := false;
  undefine read_pipe;
  for k: 0..READ_LATENCY-1 do
    read_pipe[k].valid := false;
  end;
  buffered := 0;
  permit := false;
  undefine notice_top;
  notice_top.valid := false;
  undefine call_top;
  call_top.valid := false;
  permit_top := false;
  permit_late := false;
  requests_left := REQUESTS;
end;

-- INPUTS
function inputs_legal(call: input_t; drain: input_t; take: boolean): boolean;
begin
  return (call = DEPTH | (held[call]
      & (entry[call].valid -> entry[call].write | permit_top)))
    & (drain = DEPTH | (entry[drain].valid & entry[drain].write
      & entry[drain].called))
    & (!take | buffered > 0);
end;

function request_legal(): boolean;
begin
  return requests_left > 0 & used() + (head_valid ? 1 : 0) <= DEPTH;
end;

-- CLOCK EDGE
procedure edge(arrival: arrival_t; line: line_t; call: input_t; drain: input_t;
  take: boolean);
  var
    released: array [tag_t] of boolean;
    noticed: call_t;
    allocated: boolean;
    new_tag: tag_t;
    new_wait: array [tag_t] of boolean;
    next_buffered: 0..RETURN_DEPTH;
    window: 0..3;
    leaving: call_t;
    call_valid: boolean;
    call_tag: tag_t;
    drain_valid: boolean;
    drain_tag: tag_t;
  begin
    call_valid := call != DEPTH;
    if call_valid then
      call_tag := call;
    end;
    drain_valid := drain != DEPTH;
    if drain_valid then
      drain_tag := drain;
    end;
    for t: tag_t do
      released[t] := false;
    end;

    -- release of a write after its last half
    if drain_valid then
      released[drain_tag] := true;
    end;

    -- read data into the return buffer
    next_buffered := buffered;
    if take then
      next_buffered := next_buffered - 1;
    end;
    leaving := read_pipe[READ_LATENCY-1];
    if leaving.valid then
      assert next_buffered < RETURN_DEPTH "return buffer overflow";
      next_buffered := next_buffered + 1;
      released[leaving.tag] := true;
    end;
    for k: 1..READ_LATENCY-1 do
      read_pipe[READ_LATENCY-k] := read_pipe[READ_LATENCY-k-1];
    end;
    undefine read_pipe[0];
    read_pipe[0].valid := false;

    -- call at the partition's input register
    if call_in.valid then
      assert entry[call_in.tag].valid & entry[call_in.tag].noticed
        & !entry[call_in.tag].called "call of a tag that is not noticed";
      entry[call_in.tag].called := true;
      if !entry[call_in.tag].write then
        read_pipe[0] := call_in;
      end;
    end;

    -- notice of the lowest eligible tag
    undefine noticed;
    noticed.valid := false;
    for t: tag_t do
      if !noticed.valid & eligible(t) then
        noticed.valid := true;
        noticed.tag := t;
      end;
    end;
    if noticed.valid then
      entry[noticed.tag].noticed := true;
    end;

    -- allocation from the crossing head, lowest free tag
    allocated := false;
    if head_valid then
      for t: tag_t do
        if !allocated & !entry[t].valid then
          allocated := true;
          new_tag := t;
        end;
      end;
    end;
    for j: tag_t do
      new_wait[j] := allocated & entry[j].valid
        & entry[j].line = head_line & (head_write | entry[j].write);
      if RELEASE_MASK & released[j] then
        new_wait[j] := false;
      end;
    end;

    -- releases
    for t: tag_t do
      if released[t] then
        assert entry[t].valid & entry[t].noticed & entry[t].called
          "release of an entry that is not called";
        for i: tag_t do
          if entry[i].valid & entry[i].age > entry[t].age then
            entry[i].age := entry[i].age - 1;
          end;
          entry[i].wait[t] := false;
        end;
        undefine entry[t];
        entry[t].valid := false;
        for j: tag_t do
          entry[t].wait[j] := false;
        end;
      end;
    end;

    if allocated then
      entry[new_tag].valid := true;
      entry[new_tag].noticed := false;
      entry[new_tag].called := false;
      entry[new_tag].write := head_write;
      entry[new_tag].line := head_line;
      entry[new_tag].age := used() - 1;
      entry[new_tag].wait := new_wait;
      head_valid := false;
      undefine head_line;
    end;

    -- new request at the crossing head
    if arrival != NONE then
      assert !head_valid "request crossing overrun";
      head_valid := true;
      head_write := arrival = WRITE;
      head_line := line;
      requests_left := requests_left - 1;
    end;

    -- scheduler
    if notice_top.valid then
      assert !held[notice_top.tag] "scheduler: notice of a tag it holds";
      held[notice_top.tag] := true;
    end;
    if call_valid then
      held[call_tag] := false;
    end;

    -- permit: lines reserved plus calls that may be on their way
    window := 0;
    if PERMIT_EDGES >= 1 & permit then
      window := window + 1;
    end;
    if PERMIT_EDGES >= 2 & permit_top then
      window := window + 1;
    end;
    if PERMIT_EDGES >= 3 & permit_late then
      window := window + 1;
    end;
    buffered := next_buffered;
    permit_late := permit_top;
    permit_top := permit;
    permit := reads_reserved() + window < RETURN_DEPTH;

    -- register stages
    call_in := call_top;
    undefine call_top;
    call_top.valid := call_valid;
    if call_valid then
      call_top.tag := call_tag;
    end;
    notice_top := notice;
    notice := noticed;
  end;

-- One rule is one dclk edge. Its parameters are the inputs at that edge: the
-- scheduler's call, a write whose last half leaves on DFI, a line taken from
-- the return buffer by the fclk side and a new request at the crossing.
ruleset call: input_t; drain: input_t; take: boolean do
  rule "dclk edge"
    inputs_legal(call, drain, take)
  ==>
  var line: line_t;
  begin
    undefine line;
    edge(NONE, line, call, drain, take);
  end;

  ruleset write: boolean; line: line_t do
    rule "dclk edge with a request"
      request_legal() & inputs_legal(call, drain, take)
    ==>
    begin
      edge(write ? WRITE : READ, line, call, drain, take);
    end;
  end;
end;

-- PROPERTIES
invariant "reads wait for older writes and writes for everything older"
  forall i: tag_t do forall j: tag_t do
    (entry[i].valid & entry[j].valid & i != j & entry[i].noticed
     & entry[j].age < entry[i].age & entry[j].line = entry[i].line)
    -> (!entry[i].write & !entry[j].write)
  end end;

invariant "a wait bit names an older entry of the same line"
  forall i: tag_t do forall j: tag_t do
    (entry[i].valid & entry[i].wait[j]) ->
    (entry[j].valid & entry[j].age < entry[i].age
     & entry[j].line = entry[i].line)
  end end;

invariant "ages are distinct"
  forall i: tag_t do forall j: tag_t do
    (entry[i].valid & entry[j].valid & i != j) -> entry[i].age != entry[j].age
  end end;

invariant "scheduler holds only noticed, uncalled tags"
  forall t: tag_t do
    held[t] -> (entry[t].valid & entry[t].noticed & !entry[t].called)
  end;

liveness "every entry is released"
  used() = 0 & !head_valid;

cover "two reads of one line noticed together"
  exists i: tag_t do exists j: tag_t do
    i != j & entry[i].valid & entry[j].valid & entry[i].noticed
    & entry[j].noticed & !entry[i].write & !entry[j].write
    & entry[i].line = entry[j].line
  end end;

cover "allocation beside a release of the same line"
  exists i: tag_t do entry[i].valid & !entry[i].noticed
    & exists j: tag_t do entry[i].wait[j] end end;

cover "return buffer full"
  buffered = RETURN_DEPTH;
