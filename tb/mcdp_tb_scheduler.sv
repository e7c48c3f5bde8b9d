// Scheduler model of one subchannel: takes notices, calls tags, answers flushes.
module mcdp_tb_scheduler
  import mcdp_ref::*;
  import mcdp_tb_env::*;
#(
  parameter int SUBCH = 0
) (
  input  logic        clock,
  input  logic        ntc_valid,
  input  logic [5:0]  ntc_tag,
  input  logic        ntc_write,
  input  logic [33:0] ntc_addr,
  input  logic [1:0]  ntc_sector,
  input  logic        ntc_bank,
  output logic        call_valid,
  output logic [5:0]  call_tag,
  input  logic        rd_permit,
  input  logic        flush_req,
  output logic        flush_ack
);

  localparam int CHANNEL = SUBCH / 2;

  longint edge_count = 0;
  longint last_write_call [2];
  bit flushing = 0;                     // tags dropped, acknowledge not yet lowered
  int quiet_edges = 0;
  int ack_countdown = 0;
  int reset_edges = 0;                  // edges since a reset was asserted
  real lead = 0.0;                      // timed calls may come this many edges before their target
  Request old_tags [$];                 // held across a reset, for calls during the flush
  int released_edges = 0;               // edges since the last reset ended
  int flush_watch_edges = 0;            // edges of a reset without flush_req seen
  longint last_stale_call = -100;
  longint last_call = -100;
  longint pattern_base = -1;
  Request overlap_partner = null;       // called at the next edge, on the DFI cycle of the write before it

  initial begin
    call_valid = 1'b0;
    call_tag = '0;
    flush_ack = 1'b0;
    last_write_call[0] = -100;
    last_write_call[1] = -100;
  end

  initial begin
    forever begin
      @(posedge clock);
      edge_count++;
      sample();
      #(DRIVE_SKEW_NS);
      decide();
    end
  end

  // SAMPLE
  task automatic sample();
    Request request;
    bit in_reset = reset_age(CHANNEL, $realtime) >= 0;
    bit settling = (in_reset || reset_edges != 0) && reset_edges < RESET_LATENCY_EDGES;

    // The block sends no notice until flush_req and flush_ack are both 0.
    if (ntc_valid) begin
      if ((flush_req || flush_ack) && !settling) begin
        mismatch($sformatf("subchannel %0d edge %0d: notice of tag %0d while flush_req is %0b and flush_ack is %0b",
                           SUBCH, edge_count, ntc_tag, flush_req, flush_ack));
      end
      request = board.notice(SUBCH, int'(ntc_tag), ntc_write, ntc_addr, ntc_sector, ntc_bank, edge_count, $realtime, settling);
      if (request != null) board.scheduler_queue[SUBCH].push_back(request);
    end

    // Old tags are dropped only on a flush request, never on a reset seen by
    // the bench. The acknowledge may be held longer than needed (ack_delay).
    if (flush_req) begin
      flush_seen[SUBCH] = 1;
      if (stale_calls[SUBCH] > 0) begin
        foreach (board.scheduler_queue[SUBCH][index]) old_tags.push_back(board.scheduler_queue[SUBCH][index]);
      end
      board.scheduler_queue[SUBCH].delete();
      flushing = 1;
      ack_countdown = ack_delay[SUBCH];
    end else if (flush_ack) begin
      if (ack_countdown > 0) ack_countdown--;
      else begin
        flush_ack = 1'b0;
        flushing = 0;
      end
    end

    // Counted in edges, since a clock that starts with the reset may give its first edge
    // more than a period after it.
    flush_watch_edges = flush_watch[SUBCH] && !flush_seen[SUBCH] ? flush_watch_edges + 1 : 0;
    if (flush_watch_edges > FLUSH_RAISE_EDGES) begin
      mismatch($sformatf("subchannel %0d: flush_req not raised within %0d edges of a reset", SUBCH, FLUSH_RAISE_EDGES));
      flush_watch[SUBCH] = 0;
      flush_watch_edges = 0;
    end

    // The reset takes a pipeline edge and a reset edge, so from the third
    // edge of a reset the outputs hold their reset values. The two edges are
    // counted on past the release of a reset of minimum length.
    if (!settling && in_reset) begin
      if (ntc_valid || !flush_req || rd_permit) begin
        mismatch($sformatf("subchannel %0d edge %0d: during a reset ntc_valid %0b, flush_req %0b, rd_permit %0b",
                           SUBCH, edge_count, ntc_valid, flush_req, rd_permit));
      end
    end
    if (flush_req && rd_permit && !settling) mismatch($sformatf("subchannel %0d edge %0d: rd_permit is 1 while flush_req is 1", SUBCH, edge_count));
    reset_edges = (in_reset || settling) ? reset_edges + 1 : 0;
    released_edges = in_reset ? 0 : released_edges + 1;

    // After a release the top's reset synchronizer takes two edges, the partition sees the
    // release at the third and holds its dclk side two more, and the registered acknowledge,
    // the flush register and the top's port register follow. So flush_req is still 1 at the
    // eighth edge, even with flush_ack already at 1.
    if (released_edges > 0 && released_edges <= RELEASE_FLUSH_EDGES && !flush_req && !settling) begin
      mismatch($sformatf("subchannel %0d: flush_req is 0 at edge %0d after the reset ended, before the release can reach it",
                         SUBCH, released_edges));
    end

    if (measuring && !rd_permit) permit_low_edges[SUBCH]++;
  endtask

  // DECIDE THE CALL FOR THE NEXT EDGE
  task automatic decide();
    longint call_edge = edge_count + 1;
    int chosen = -1;
    bit permitted = rd_permit;

    call_valid = 1'b0;

    // The acknowledge waits one more edge after the last read word, so that burst has ended.
    if (flushing) begin
      quiet_edges = read_returns_done() ? quiet_edges + 1 : 0;
      if (stale_calls[SUBCH] > 0 && old_tags.size() > 0) begin
        call_old_tag(call_edge);
        return;
      end
      stale_calls[SUBCH] = 0;
      old_tags.delete();
      if (!flush_ack && quiet_edges >= 2 && call_edge - last_stale_call > STALE_CALL_MARGIN && $realtime >= ack_not_before[SUBCH]) begin
        flush_ack = 1'b1;
      end
      return;
    end

    if (bad_call_tag[SUBCH] >= 0) begin
      call_valid = 1'b1;
      call_tag = 6'(bad_call_tag[SUBCH]);
      board.bad_calls[SUBCH]++;
      bad_call_tag[SUBCH] = -1;
      return;
    end

    if (overlap_partner != null) begin
      make_call(overlap_partner, call_edge, permitted);
      overlap_partner = null;
      overlap_next[SUBCH] = 0;
      return;
    end
    if (overlap_next[SUBCH]) begin
      overlap_pair(call_edge, permitted);
      return;
    end

    if (schedule_mode[SUBCH] != SCHEDULE_PATTERN) pattern_base = -1;
    if (schedule_mode[SUBCH] == SCHEDULE_HOLD) return;

    if (schedule_mode[SUBCH] == SCHEDULE_PATTERN) chosen = pattern_choice(call_edge);
    else chosen = choose(call_edge, permitted || call_without_permit[SUBCH] > 0);
    if (chosen < 0) return;

    begin
      Request request = board.scheduler_queue[SUBCH][chosen];
      board.scheduler_queue[SUBCH].delete(chosen);
      make_call(request, call_edge, permitted);
      if (repeat_calls[SUBCH]) bad_call_tag[SUBCH] = request.tag;
    end
  endtask

  task automatic make_call(Request request, longint call_edge, bit permitted);
    if (request.write) begin
      if (call_edge - last_write_call[request.port] < WRITE_SPACING) board.breaches[SUBCH]++;
      last_write_call[request.port] = call_edge;
    end else if (!permitted) begin
      board.calls_without_permit[SUBCH]++;
      call_without_permit[SUBCH]--;
    end
    if (schedule_mode[SUBCH] == SCHEDULE_TIMED) follow_target(request, call_edge);
    board.call(SUBCH, request, call_edge, permitted);
    last_call = call_edge;
    call_valid = 1'b1;
    call_tag = 6'(request.tag);
  endtask

  // TWO WRITES ON ONE DFI CYCLE
  // The oldest full write is called when eligible, and the next full write of its bank one
  // edge later, which breaks the spacing rule and claims the first write's second DFI edge.
  task automatic overlap_pair(longint call_edge, bit permitted);
    int first = -1;
    int second = -1;
    Request request;

    foreach (board.scheduler_queue[SUBCH][position]) begin
      request = board.scheduler_queue[SUBCH][position];
      if (request.write && request.sector == 2'b11) begin
        if (first < 0) first = position;
        else if (second < 0 && request.port == board.scheduler_queue[SUBCH][first].port) second = position;
      end
    end
    if (second < 0 || !eligible(board.scheduler_queue[SUBCH][first], call_edge, 0)) return;

    request = board.scheduler_queue[SUBCH][first];
    overlap_partner = board.scheduler_queue[SUBCH][second];
    board.scheduler_queue[SUBCH].delete(second);
    board.scheduler_queue[SUBCH].delete(first);
    make_call(request, call_edge, permitted);
  endtask

  // OLD TAGS DURING A FLUSH
  // Once the partition is out of reset, while flush_req still holds, each old
  // tag is called once. The block must ignore and count every one of them.
  task automatic call_old_tag(longint call_edge);
    Request request;
    if (!flush_req || released_edges < STALE_CALL_DELAY || call_edge - last_stale_call < 2) return;
    request = old_tags.pop_front();
    call_valid = 1'b1;
    call_tag = 6'(request.tag);
    board.bad_calls[SUBCH]++;
    stale_calls[SUBCH]--;
    last_stale_call = call_edge;
    if (trace) $display("TRACE %0.3f subchannel %0d calls old tag %0d during the flush", $realtime, SUBCH, request.tag);
  endtask

  // WRITE CALLS AT THE SPACING LIMIT
  // Bank 0 at phase pattern_offset of every 4 edges, bank 1 pattern_bank1 edges later.
  function automatic int pattern_choice(longint call_edge);
    int phase;
    int bank;
    if (pattern_base < 0) begin
      if ($realtime < pattern_start) return -1;
      pattern_base = call_edge;
    end
    phase = int'((call_edge - pattern_base) % 4);
    if (phase == pattern_offset[SUBCH]) bank = 0;
    else if (phase == (pattern_offset[SUBCH] + pattern_bank1[SUBCH]) % 4) bank = 1;
    else return -1;
    for (int position = 0; position < board.scheduler_queue[SUBCH].size(); position++) begin
      if (board.scheduler_queue[SUBCH][position].write && board.scheduler_queue[SUBCH][position].port == bank) begin
        if (!eligible(board.scheduler_queue[SUBCH][position], call_edge, 0)) begin
          mismatch($sformatf("bench: subchannel %0d cannot call bank %0d at edge %0d of its pattern", SUBCH, bank, call_edge));
          return -1;
        end
        return position;
      end
    end
    return -1;
  endfunction

  // TIMED CALLS
  // The entry of a request lives from allocation, 3 edges before its notice,
  // until the last half is in the DFI register (write) or the line enters the
  // return buffer (read), so a chopped line is held one edge longer.
  function automatic longint target_edge(Request request);
    int hold = request.write ? hold_write[SUBCH] : hold_read[SUBCH];
    return request.notice_edge + hold + 2 - half_count(request.sector);
  endfunction

  // Calls slip behind busy DFI edges, so the lead follows the lateness and
  // centres the calls on their targets.
  function automatic void follow_target(Request request, longint call_edge);
    longint lateness = call_edge - target_edge(request);
    lead += lead_gain * real'(lateness);
    if (lead < 0.0) lead = 0.0;
    if (lead > 40.0) lead = 40.0;
    if (measuring) begin
      lateness_sum[SUBCH][request.write] += lateness;
      lateness_calls[SUBCH][request.write]++;
    end
  endfunction

  // CHOICE
  function automatic int choose(longint call_edge, bit read_allowed);
    int preferred = bank_first[SUBCH];
    bit preferred_left = 0;
    int index;
    int earliest = -1;

    // Timed: the eligible request with the earliest target, whatever its bank
    if (schedule_mode[SUBCH] == SCHEDULE_TIMED) begin
      for (int position = 0; position < board.scheduler_queue[SUBCH].size(); position++) begin
        if (eligible(board.scheduler_queue[SUBCH][position], call_edge, read_allowed)) begin
          if (earliest < 0 || target_edge(board.scheduler_queue[SUBCH][position]) < target_edge(board.scheduler_queue[SUBCH][earliest])) begin
            earliest = position;
          end
        end
      end
      return earliest;
    end

    if (preferred >= 0) begin
      for (int position = 0; position < board.scheduler_queue[SUBCH].size(); position++) begin
        if (board.scheduler_queue[SUBCH][position].port == preferred) preferred_left = 1;
      end
    end

    for (int count = 0; count < board.scheduler_queue[SUBCH].size(); count++) begin
      index = newest_first[SUBCH] ? board.scheduler_queue[SUBCH].size() - 1 - count : count;
      if (!preferred_left || board.scheduler_queue[SUBCH][index].port == preferred) begin
        if (eligible(board.scheduler_queue[SUBCH][index], call_edge, read_allowed)) return index;
      end
    end
    return -1;
  endfunction

  function automatic bit eligible(Request request, longint call_edge, bit read_allowed);
    longint first_word;
    int halves = half_count(request.sector);

    if (call_stride[SUBCH] > 0 && request.tag % call_stride[SUBCH] != 0) return 0;
    if (call_delay[SUBCH] > 0 && call_edge <= request.notice_edge + request.serial % call_delay[SUBCH]) return 0;
    if (call_gap[SUBCH] > 0 && call_edge - last_call < call_gap[SUBCH]) return 0;
    if (schedule_mode[SUBCH] == SCHEDULE_TIMED) begin
      if (real'(call_edge) < real'(target_edge(request)) - lead) return 0;
    end

    if (request.write) begin
      if (call_edge - last_write_call[request.port] < write_spacing[SUBCH]) return 0;
      first_word = call_edge + WRITE_WINDOW;
      for (int half = 0; half < halves; half++) if (board.slot_busy(SUBCH, first_word + half)) return 0;
    end else begin
      if (!read_allowed) return 0;
      first_word = call_edge + read_latency[SUBCH];
      if (first_word <= board.last_read_word[SUBCH]) return 0;
      if (board.slot_busy(SUBCH, first_word)) return 0;
      if (halves == 2 && board.slot_busy(SUBCH, first_word + (read_gap[SUBCH] ? 2 : 1))) return 0;
    end
    return 1;
  endfunction

  function automatic bit read_returns_done();
    return board.read_due[SUBCH].size() == 0;
  endfunction

endmodule
