-- SIZES
const
  PORT_COUNT: 2;
  DEPTH: 2;                 -- tracker entries
  FIFO_DEPTH: 1;            -- request crossing
  CREDITS: 3;               -- DEPTH + FIFO_DEPTH
  MERGE_DEPTH: 2;
  WRITE_SLOTS: 1;           -- per port
  REORDER_SLOTS: 2;         -- per port
  READ_CAP: 2;              -- reads per port at the subchannel
  RETURN_DEPTH: 1;
  BUS_DEPTH: 2;             -- write lines on their way to the partition
  PHY_DEPTH: 3;             -- read bursts on their way back
  LINE_COUNT: 2;
  ID_COUNT: 2;
  REQUESTS: 3;              -- over both ports
  RESETS: 2;
  TOGGLES: 1;               -- subchannel enable changes
  GARBAGE: REQUESTS + 1;

  -- Set to false to see the faults that these fixes remove.
  FLUSH_HANDSHAKE: true;
  CROSSING_READY: true;
  -- 0 the block lowers flush_req on any flush_ack, 1 notices also wait for
  -- flush_ack = 0, 2 the block takes flush_ack only after seeing it at 0
  FLUSH_ACK_RULE: 1;

-- TYPES
type
  port_t: 0..PORT_COUNT-1;
  tag_t: 0..DEPTH-1;
  slot_t: 0..REORDER_SLOTS-1;
  wslot_t: 0..WRITE_SLOTS-1;
  line_t: scalarset(LINE_COUNT);
  id_t: scalarset(ID_COUNT);
  value_t: 0..GARBAGE;      -- 0 contents before any write

  request_t: record
    write: boolean;
    port: port_t;
    slot: slot_t;
    line: line_t;
  end;

  stage_t: record
    valid: boolean;
    write: boolean;
    line: line_t;
    id: id_t;
    value: value_t;
  end;

  entry_state_t: enum { FREE, WAITING, NOTICED, CALLED };

  entry_t: record
    state: entry_state_t;
    request: request_t;
    wait: array [tag_t] of boolean;
    address: line_t;        -- line named by the scheduler's call
    landed: boolean;
    data: value_t;
  end;

  command_t: record
    valid: boolean;
    write: boolean;
    line: line_t;
  end;

  bank_request_t: record
    tag: tag_t;
    port: port_t;
    slot: slot_t;
  end;

  bus_line_t: record
    tag: tag_t;
    data: value_t;
  end;

  return_line_t: record
    port: port_t;
    slot: slot_t;
    data: value_t;
  end;

  reorder_t: record
    busy: boolean;
    done: boolean;
    failed: boolean;
    id: id_t;
    data: value_t;
    expect: value_t;        -- last write to the line at allocation
  end;

-- STATE
var
  -- top
  stage: array [port_t] of stage_t;
  write_busy: array [port_t] of array [wslot_t] of boolean;
  write_data: array [port_t] of array [wslot_t] of value_t;
  reorder: array [port_t] of array [slot_t] of reorder_t;
  order: array [port_t] of array [slot_t] of slot_t;
  order_count: array [port_t] of 0..REORDER_SLOTS;
  read_count: array [port_t] of 0..READ_CAP;
  credits: 0..CREDITS;
  enable: boolean;
  cleanup: boolean;
  merge: array [0..MERGE_DEPTH-1] of request_t;
  merge_count: 0..MERGE_DEPTH;
  bus: array [0..BUS_DEPTH-1] of bus_line_t;
  bus_count: 0..BUS_DEPTH;

  -- partition
  fifo: array [0..FIFO_DEPTH-1] of request_t;
  fifo_count: 0..FIFO_DEPTH;
  tracker: array [tag_t] of entry_t;
  credit_pending: 0..CREDITS;
  calls: array [0..DEPTH-1] of bank_request_t;
  call_count: 0..DEPTH;
  read_order: array [0..DEPTH-1] of tag_t;
  read_order_count: 0..DEPTH;
  returns: array [0..RETURN_DEPTH-1] of return_line_t;
  return_count: 0..RETURN_DEPTH;
  in_reset: boolean;
  flush_req: boolean;
  ack_seen_low: boolean;
  bad_call: boolean;

  -- scheduler, PHY and memory
  schedule: array [tag_t] of command_t;
  flush_ack: boolean;
  phy: array [0..PHY_DEPTH-1] of value_t;
  phy_count: 0..PHY_DEPTH;
  memory: array [line_t] of value_t;

  -- checker
  reference: array [line_t] of value_t;
  requests_left: 0..REQUESTS;
  resets_left: 0..RESETS;
  toggles_left: 0..TOGGLES;

-- FUNCTIONS
procedure clear_partition();
begin
  undefine fifo;
  fifo_count := 0;
  undefine tracker;
  for t: tag_t do
    tracker[t].state := FREE;
    for j: tag_t do
      tracker[t].wait[j] := false;
    end;
  end;
  credit_pending := 0;
  undefine calls;
  call_count := 0;
  undefine read_order;
  read_order_count := 0;
  undefine returns;
  return_count := 0;
end;

procedure clear_top();
begin
  undefine stage;
  undefine write_data;
  undefine reorder;
  undefine order;
  for p: port_t do
    stage[p].valid := false;
    for s: wslot_t do
      write_busy[p][s] := false;
    end;
    for s: slot_t do
      reorder[p][s].busy := false;
    end;
    order_count[p] := 0;
    read_count[p] := 0;
  end;
  credits := CREDITS;
  enable := true;
  cleanup := false;
  undefine merge;
  merge_count := 0;
  undefine bus;
  bus_count := 0;
end;

procedure release(t: tag_t);
begin
  undefine tracker[t];
  tracker[t].state := FREE;
  for j: tag_t do
    tracker[t].wait[j] := false;
  end;
  for i: tag_t do
    if tracker[i].state != FREE then
      tracker[i].wait[t] := false;
    end;
  end;
  assert credit_pending < CREDITS "credit returned twice";
  credit_pending := credit_pending + 1;
end;

procedure enter_reset();
begin
  clear_partition();
  in_reset := true;
  if FLUSH_HANDSHAKE then
    flush_req := true;
  end;
  ack_seen_low := !flush_ack;

  -- Writes that were not on DFI at the reset are lost.
  for l: line_t do
    reference[l] := memory[l];
  end;
end;

function free_reorder_slot(p: port_t): slot_t;
begin
  for s: slot_t do
    if !reorder[p][s].busy then
      return s;
    end;
  end;
  error "no free reorder slot";
end;

function has_free_reorder_slot(p: port_t): boolean;
begin
  return order_count[p] < REORDER_SLOTS;
end;

function oldest_of_id(p: port_t; s: slot_t): boolean;
begin
  for k: slot_t do
    if k < order_count[p] then
      if order[p][k] = s then
        return true;
      end;
      if reorder[p][order[p][k]].id = reorder[p][s].id then
        return false;
      end;
    end;
  end;
  error "reorder slot missing from the order list";
end;

procedure push_order(p: port_t; s: slot_t; i: id_t);
begin
  reorder[p][s].busy := true;
  reorder[p][s].done := false;
  reorder[p][s].id := i;
  order[p][order_count[p]] := s;
  order_count[p] := order_count[p] + 1;
end;

function eligible(t: tag_t): boolean;
begin
  if tracker[t].state != WAITING then
    return false;
  end;
  for j: tag_t do
    if tracker[t].wait[j] then
      return false;
    end;
  end;
  return true;
end;

function reserved_returns(): 0..DEPTH + RETURN_DEPTH;
begin
  return read_order_count + return_count;
end;

-- START
startstate
begin
  clear_top();
  clear_partition();
  in_reset := false;
  flush_req := false;
  ack_seen_low := false;
  bad_call := false;
  undefine schedule;
  for t: tag_t do
    schedule[t].valid := false;
  end;
  flush_ack := false;
  undefine phy;
  phy_count := 0;
  for l: line_t do
    memory[l] := 0;
    reference[l] := 0;
  end;
  requests_left := REQUESTS;
  resets_left := RESETS;
  toggles_left := TOGGLES;
end;

-- MESH REQUESTS
-- Every write carries its own value, which is its number in the run.
ruleset p: port_t; l: line_t do
  rule "mesh write"
    !stage[p].valid & requests_left > 0
  ==>
  begin
    stage[p].valid := true;
    stage[p].write := true;
    stage[p].line := l;
    stage[p].value := REQUESTS - requests_left + 1;
    requests_left := requests_left - 1;
  end;
end;

ruleset p: port_t; l: line_t; i: id_t do
  rule "mesh read"
    !stage[p].valid & requests_left > 0
  ==>
  begin
    requests_left := requests_left - 1;
    stage[p].valid := true;
    stage[p].write := false;
    stage[p].line := l;
    stage[p].id := i;
  end;
end;

-- PORT STAGE
-- A disabled subchannel takes no credit. Its read still takes a reorder slot
-- so that the error response keeps its place among the reads of its ID.
ruleset p: port_t do
  rule "accept for a disabled subchannel"
    stage[p].valid & !enable & !in_reset & !cleanup
    & (stage[p].write | has_free_reorder_slot(p))
  ==>
  var s: slot_t;
  begin
    if !stage[p].write then
      s := free_reorder_slot(p);
      push_order(p, s, stage[p].id);
      reorder[p][s].done := true;
      reorder[p][s].failed := true;
    end;
    undefine stage[p];
    stage[p].valid := false;
  end;

  rule "accept write"
    stage[p].valid & stage[p].write & enable & !in_reset & !cleanup
    & !write_busy[p][0] & credits > 0 & merge_count < MERGE_DEPTH
  ==>
  begin
    write_busy[p][0] := true;
    write_data[p][0] := stage[p].value;
    credits := credits - 1;
    merge[merge_count].write := true;
    merge[merge_count].port := p;
    merge[merge_count].slot := 0;
    merge[merge_count].line := stage[p].line;
    merge_count := merge_count + 1;
    undefine stage[p];
    stage[p].valid := false;
  end;

  rule "accept read"
    stage[p].valid & !stage[p].write & enable & !in_reset & !cleanup
    & has_free_reorder_slot(p) & read_count[p] < READ_CAP
    & credits > 0 & merge_count < MERGE_DEPTH
  ==>
  var s: slot_t;
  begin
    s := free_reorder_slot(p);
    push_order(p, s, stage[p].id);
    read_count[p] := read_count[p] + 1;
    credits := credits - 1;
    merge[merge_count].write := false;
    merge[merge_count].port := p;
    merge[merge_count].slot := s;
    merge[merge_count].line := stage[p].line;
    merge_count := merge_count + 1;
    undefine stage[p];
    stage[p].valid := false;
  end;
end;

-- REQUEST CROSSING
-- The merge queue holds while the crossing is full. Credits alone do not
-- keep it from overflowing, because they also cover free tracker entries that
-- the dclk side has not yet filled.
rule "request"
  merge_count > 0 & !in_reset & !cleanup
  & (!CROSSING_READY | fifo_count < FIFO_DEPTH)
==>
begin
  assert fifo_count < FIFO_DEPTH "request crossing overflow";
  fifo[fifo_count] := merge[0];
  fifo_count := fifo_count + 1;
  for k: 0..MERGE_DEPTH-1 do
    if k + 1 < merge_count then
      merge[k] := merge[k+1];
    else
      undefine merge[k];
    end;
  end;
  merge_count := merge_count - 1;
end;

-- TRACKER
rule "allocate"
  fifo_count > 0 & !in_reset
  & exists t: tag_t do tracker[t].state = FREE end
==>
var
  t: tag_t;
  found: boolean;
  r: request_t;
begin
  r := fifo[0];
  found := false;
  for k: tag_t do
    if !found & tracker[k].state = FREE then
      t := k;
      found := true;
    end;
  end;

  tracker[t].state := WAITING;
  tracker[t].request := r;
  tracker[t].landed := false;
  for j: tag_t do
    tracker[t].wait[j] := tracker[j].state != FREE & j != t
      & tracker[j].request.line = r.line
      & (r.write | tracker[j].request.write);
  end;

  if r.write then
    reference[r.line] := write_data[r.port][0];
  else
    reorder[r.port][r.slot].expect := reference[r.line];
  end;

  for k: 0..FIFO_DEPTH-1 do
    if k + 1 < fifo_count then
      fifo[k] := fifo[k+1];
    else
      undefine fifo[k];
    end;
  end;
  fifo_count := fifo_count - 1;
end;

-- Notices wait for the end of the whole handshake. A notice sent while
-- flush_ack is still 1 would survive a second reset that came before the
-- scheduler saw flush_req fall.
ruleset t: tag_t do
  rule "notice"
    !in_reset & !flush_req & (FLUSH_ACK_RULE != 1 | !flush_ack) & eligible(t)
    & forall k: tag_t do k < t -> !eligible(k) end
  ==>
  begin
    tracker[t].state := NOTICED;
    assert !schedule[t].valid "scheduler: notice of a tag it holds";
    schedule[t].valid := true;
    schedule[t].write := tracker[t].request.write;
    schedule[t].line := tracker[t].request.line;
  end;
end;

-- SCHEDULER CALLS
-- A call of a tag that is not noticed is ignored by the partition, but the
-- command has gone to the memory all the same.
ruleset t: tag_t do
  rule "call"
    schedule[t].valid & !flush_req
    & (schedule[t].write | reserved_returns() < RETURN_DEPTH)
  ==>
  var c: command_t;
  begin
    c := schedule[t];
    undefine schedule[t];
    schedule[t].valid := false;

    if in_reset | tracker[t].state != NOTICED then
      bad_call := true;
      if c.write then
        memory[c.line] := GARBAGE;
      else
        assert phy_count < PHY_DEPTH "PHY read queue overflow";
        phy[phy_count] := memory[c.line];
        phy_count := phy_count + 1;
      end;
    else
      assert tracker[t].request.write = c.write "call of a read as a write";
      tracker[t].state := CALLED;
      tracker[t].address := c.line;
      if c.write then
        calls[call_count].tag := t;
        calls[call_count].port := tracker[t].request.port;
        calls[call_count].slot := tracker[t].request.slot;
        call_count := call_count + 1;
      else
        read_order[read_order_count] := t;
        read_order_count := read_order_count + 1;
        assert phy_count < PHY_DEPTH "PHY read queue overflow";
        phy[phy_count] := memory[c.line];
        phy_count := phy_count + 1;
      end;
    end;
  end;
end;

-- WRITE PATH
rule "bank grant"
  call_count > 0 & !in_reset
==>
var b: bank_request_t;
begin
  b := calls[0];
  assert write_busy[b.port][0] "bank request for a free write slot";
  assert bus_count < BUS_DEPTH "write bus overflow";
  bus[bus_count].tag := b.tag;
  bus[bus_count].data := write_data[b.port][0];
  bus_count := bus_count + 1;
  write_busy[b.port][0] := false;
  undefine write_data[b.port][0];

  for k: 0..DEPTH-1 do
    if k + 1 < call_count then
      calls[k] := calls[k+1];
    else
      undefine calls[k];
    end;
  end;
  call_count := call_count - 1;
end;

rule "write line"
  bus_count > 0
==>
var w: bus_line_t;
begin
  w := bus[0];
  for k: 0..BUS_DEPTH-1 do
    if k + 1 < bus_count then
      bus[k] := bus[k+1];
    else
      undefine bus[k];
    end;
  end;
  bus_count := bus_count - 1;

  if !in_reset then
    assert tracker[w.tag].state = CALLED & tracker[w.tag].request.write
      & !tracker[w.tag].landed "write line without a landing place";
    tracker[w.tag].landed := true;
    tracker[w.tag].data := w.data;
  end;
end;

ruleset t: tag_t do
  rule "DFI write"
    !in_reset & tracker[t].state = CALLED & tracker[t].request.write
    & tracker[t].landed
  ==>
  begin
    assert tracker[t].address = tracker[t].request.line
      "write data driven for another line";
    memory[tracker[t].address] := tracker[t].data;
    release(t);
  end;
end;

-- READ PATH
rule "DFI read data"
  phy_count > 0
==>
var
  v: value_t;
  t: tag_t;
begin
  v := phy[0];
  for k: 0..PHY_DEPTH-1 do
    if k + 1 < phy_count then
      phy[k] := phy[k+1];
    else
      undefine phy[k];
    end;
  end;
  phy_count := phy_count - 1;

  if !in_reset & !flush_req then
    assert read_order_count > 0 "read data without a read call";
    t := read_order[0];
    for k: 0..DEPTH-1 do
      if k + 1 < read_order_count then
        read_order[k] := read_order[k+1];
      else
        undefine read_order[k];
      end;
    end;
    read_order_count := read_order_count - 1;

    assert tracker[t].address = tracker[t].request.line
      "read data of another line";
    assert return_count < RETURN_DEPTH "return buffer overflow";
    returns[return_count].port := tracker[t].request.port;
    returns[return_count].slot := tracker[t].request.slot;
    returns[return_count].data := v;
    return_count := return_count + 1;
    release(t);
  end;
end;

rule "return line"
  return_count > 0 & !in_reset
==>
var r: return_line_t;
begin
  r := returns[0];
  for k: 0..RETURN_DEPTH-1 do
    if k + 1 < return_count then
      returns[k] := returns[k+1];
    else
      undefine returns[k];
    end;
  end;
  return_count := return_count - 1;

  assert reorder[r.port][r.slot].busy & !reorder[r.port][r.slot].done
    "return line for a reorder slot that does not wait";
  reorder[r.port][r.slot].done := true;
  reorder[r.port][r.slot].failed := false;
  reorder[r.port][r.slot].data := r.data;
  read_count[r.port] := read_count[r.port] - 1;
end;

rule "credit return"
  credit_pending > 0 & !in_reset
==>
begin
  credit_pending := credit_pending - 1;
  assert credits < CREDITS "credit counter overflow";
  credits := credits + 1;
end;

-- RESPONSES
ruleset p: port_t; s: slot_t do
  rule "response"
    reorder[p][s].busy & reorder[p][s].done & oldest_of_id(p, s)
  ==>
  var k: 0..REORDER_SLOTS;
  begin
    if !reorder[p][s].failed then
      assert reorder[p][s].data = reorder[p][s].expect
        "read does not return the last write to its line";
    end;

    k := 0;
    for j: slot_t do
      if j < order_count[p] & order[p][j] != s then
        order[p][k] := order[p][j];
        k := k + 1;
      end;
    end;
    undefine order[p][REORDER_SLOTS-1];
    order_count[p] := order_count[p] - 1;
    undefine reorder[p][s];
    reorder[p][s].busy := false;
  end;
end;

-- CONFIGURATION
rule "subchannel enable toggle"
  toggles_left > 0
==>
begin
  toggles_left := toggles_left - 1;
  enable := !enable;
end;

-- RESETS
rule "channel reset"
  resets_left > 0 & !in_reset
==>
begin
  resets_left := resets_left - 1;
  enter_reset();
  cleanup := true;
end;

-- A read of the subchannel that has no line yet completes with an error,
-- because its line can no longer come back.
rule "channel reset cleanup"
  cleanup
==>
begin
  credits := CREDITS;
  undefine merge;
  merge_count := 0;
  for p: port_t do
    for s: wslot_t do
      write_busy[p][s] := false;
    end;
    undefine write_data[p];
    for s: slot_t do
      if reorder[p][s].busy & !reorder[p][s].done then
        reorder[p][s].done := true;
        reorder[p][s].failed := true;
      end;
    end;
    read_count[p] := 0;
  end;
  cleanup := false;
end;

-- The reset is held until the write bus has no line left for the partition.
rule "reset release"
  in_reset & bus_count = 0
==>
begin
  in_reset := false;
end;

rule "block reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  clear_top();
  enter_reset();
end;

-- Liveness must hold without help from a reset, so every state has a twin
-- from which no reset is left.
rule "resets stop"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

-- FLUSH HANDSHAKE
rule "flush acknowledge seen low"
  FLUSH_ACK_RULE = 2 & flush_req & !ack_seen_low & !flush_ack
==>
begin
  ack_seen_low := true;
end;

rule "flush request ends"
  flush_req & !in_reset & flush_ack & (FLUSH_ACK_RULE != 2 | ack_seen_low)
==>
begin
  flush_req := false;
  ack_seen_low := false;
end;

rule "scheduler flush"
  flush_req & !flush_ack & phy_count = 0
==>
begin
  undefine schedule;
  for t: tag_t do
    schedule[t].valid := false;
  end;
  flush_ack := true;
end;

rule "scheduler flush done"
  !flush_req & flush_ack
==>
begin
  flush_ack := false;
end;

-- COUNTS
function tracker_used(): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for t: tag_t do
    if tracker[t].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Holders of write slot 0 of port p before its bank grant
function write_holders(p: port_t): 0..MERGE_DEPTH + FIFO_DEPTH + 2 * DEPTH;
var n: 0..MERGE_DEPTH + FIFO_DEPTH + 2 * DEPTH;
begin
  n := 0;
  for k: 0..MERGE_DEPTH-1 do
    if k < merge_count then
      if merge[k].write & merge[k].port = p then
        n := n + 1;
      end;
    end;
  end;
  for k: 0..FIFO_DEPTH-1 do
    if k < fifo_count then
      if fifo[k].write & fifo[k].port = p then
        n := n + 1;
      end;
    end;
  end;
  for t: tag_t do
    if (tracker[t].state = WAITING | tracker[t].state = NOTICED)
       & tracker[t].request.write & tracker[t].request.port = p then
      n := n + 1;
    end;
  end;
  for k: 0..DEPTH-1 do
    if k < call_count then
      if calls[k].port = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Holders of reorder slot s of port p before its line is written
function read_holders(p: port_t; s: slot_t): 0..MERGE_DEPTH + FIFO_DEPTH + DEPTH + RETURN_DEPTH;
var n: 0..MERGE_DEPTH + FIFO_DEPTH + DEPTH + RETURN_DEPTH;
begin
  n := 0;
  for k: 0..MERGE_DEPTH-1 do
    if k < merge_count then
      if !merge[k].write & merge[k].port = p & merge[k].slot = s then
        n := n + 1;
      end;
    end;
  end;
  for k: 0..FIFO_DEPTH-1 do
    if k < fifo_count then
      if !fifo[k].write & fifo[k].port = p & fifo[k].slot = s then
        n := n + 1;
      end;
    end;
  end;
  for t: tag_t do
    if tracker[t].state != FREE & !tracker[t].request.write
       & tracker[t].request.port = p & tracker[t].request.slot = s then
      n := n + 1;
    end;
  end;
  for k: 0..RETURN_DEPTH-1 do
    if k < return_count then
      if returns[k].port = p & returns[k].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function reads_held(p: port_t): 0..REORDER_SLOTS * 4;
var n: 0..REORDER_SLOTS * 4;
begin
  n := 0;
  for s: slot_t do
    n := n + read_holders(p, s);
  end;
  return n;
end;

function quiet(): boolean;
begin
  return !in_reset & !cleanup & !flush_req & !flush_ack
    & merge_count = 0 & fifo_count = 0 & tracker_used() = 0
    & credit_pending = 0 & call_count = 0 & bus_count = 0
    & read_order_count = 0 & return_count = 0 & phy_count = 0
    & (forall t: tag_t do !schedule[t].valid end)
    & (forall p: port_t do !stage[p].valid & order_count[p] = 0 end);
end;

-- PROPERTIES
invariant "every call names a noticed tag"
  !bad_call;

invariant "scheduler holds exactly the noticed tags"
  (!in_reset & !flush_req) ->
  forall t: tag_t do
    schedule[t].valid = (tracker[t].state = NOTICED)
    & (schedule[t].valid -> schedule[t].line = tracker[t].request.line
       & schedule[t].write = tracker[t].request.write)
  end;

invariant "credits are conserved"
  (!in_reset & !cleanup) ->
  credits + merge_count + fifo_count + tracker_used() + credit_pending = CREDITS;

invariant "write slot has one holder"
  forall p: port_t do
    write_holders(p) <= 1
    & (write_holders(p) = 1 -> write_busy[p][0])
    & ((!in_reset & !cleanup & write_busy[p][0]) -> write_holders(p) = 1)
  end;

invariant "reorder slot has one holder"
  forall p: port_t do forall s: slot_t do
    read_holders(p, s) <= 1
    & (read_holders(p, s) = 1 -> reorder[p][s].busy & !reorder[p][s].done)
    & ((!in_reset & !cleanup & reorder[p][s].busy) ->
       (reorder[p][s].done | read_holders(p, s) = 1))
  end end;

invariant "read count matches reads held"
  (!in_reset & !cleanup) ->
  forall p: port_t do read_count[p] = reads_held(p) end;

invariant "return buffer places are reserved"
  reserved_returns() <= RETURN_DEPTH;

liveness "every request completes"
  quiet();

cover "two reads of one line noticed together"
  exists i: tag_t do exists j: tag_t do
    i < j & tracker[i].state = NOTICED & tracker[j].state = NOTICED
    & !tracker[i].request.write & !tracker[j].request.write
    & tracker[i].request.line = tracker[j].request.line
  end end;

cover "read held behind a write"
  exists i: tag_t do exists j: tag_t do
    tracker[i].state = WAITING & !tracker[i].request.write & tracker[i].wait[j]
  end end;

cover "write held behind a read"
  exists i: tag_t do exists j: tag_t do
    tracker[i].state = WAITING & tracker[i].request.write & tracker[i].wait[j]
    & tracker[j].state != FREE & !tracker[j].request.write
  end end;

cover "read completed with an error by the cleanup"
  cleanup & exists p: port_t do exists s: slot_t do
    reorder[p][s].busy & !reorder[p][s].done
  end end;

cover "scheduler holds a tag at a reset"
  in_reset & exists t: tag_t do schedule[t].valid end;

cover "read burst dropped in the flush"
  flush_req & !in_reset & phy_count > 0;

cover "read call held back by the permit"
  reserved_returns() = RETURN_DEPTH
  & exists t: tag_t do schedule[t].valid & !schedule[t].write end;

cover "error response for a disabled subchannel"
  !enable & exists p: port_t do exists s: slot_t do
    order_count[p] > 0 & reorder[p][s].busy & reorder[p][s].done & reorder[p][s].failed
    & order[p][0] = s
  end end;
