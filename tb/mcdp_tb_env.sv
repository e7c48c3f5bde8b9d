// Scoreboard, memory model and shared settings of the top-level testbench.
package mcdp_tb_env;
  import mcdp_ref::*;

  // TIMING OF THE BENCH
  localparam int WRITE_WINDOW = 14;       // write call to first DFI word
  localparam int READ_LATENCY = 14;       // read call to first DFI read word
  localparam int WRITE_SPACING = 4;
  localparam int FLUSH_RAISE_EDGES = 2;   // reset to flush_req at the scheduler port
  localparam int RESET_LATENCY_EDGES = 2; // scheduler ports judged from dclk edge 3 of a reset
  localparam int DFI_RESET_EDGES = 3;     // dfi_wrdata_en judged from dclk edge 4
  localparam int RELEASE_FLUSH_EDGES = 8; // reset release to the last edge flush_req must still be 1
  localparam int READY_LAG_EDGES = 11;    // ready low at both mesh ports from fclk edge 12 of a channel reset
  localparam realtime DRIVE_SKEW_NS = 0.1;

  // SCHEDULER MODES
  localparam int SCHEDULE_TIMED = 0;      // call around the target, earliest target first
  localparam int SCHEDULE_EARLY = 1;      // call as soon as eligible
  localparam int SCHEDULE_HOLD = 2;       // collect notices, call nothing
  localparam int SCHEDULE_PATTERN = 3;    // write calls of both banks at the spacing limit
  localparam int STALE_CALL_DELAY = 24;   // reset release to the first call of an old tag
  localparam int STALE_CALL_MARGIN = 4;   // last call of an old tag to flush_ack

  // SETTINGS
  string test_name = "";
  int seed = 1;
  int schedule_mode [SUBCH_COUNT];
  int hold_write [SUBCH_COUNT];           // dclk edges from notice to the call of a full line
  int hold_read [SUBCH_COUNT];
  real lead_gain = 0.05;                  // timed calls: lead change per edge of lateness
  int write_spacing [SUBCH_COUNT];        // below 4 breaks the rule on purpose
  int bank_first [SUBCH_COUNT];           // -1 none, else calls of this bank go first
  bit newest_first [SUBCH_COUNT];
  bit read_gap [SUBCH_COUNT];             // second half one DFI cycle later than adjacent
  int bad_call_tag [SUBCH_COUNT];         // -1 none, else call this tag once
  bit repeat_calls [SUBCH_COUNT];         // every served call is made again at the next edge
  bit overlap_next [SUBCH_COUNT];         // call two full writes of one bank on adjacent edges
  int call_stride [SUBCH_COUNT];          // above 0, only tags that are multiples of it are called
  int call_without_permit [SUBCH_COUNT];  // read calls still to make while rd_permit is 0
  int stale_calls [SUBCH_COUNT];          // old tags to call during the next flush
  realtime pattern_start = 0;
  int pattern_offset [SUBCH_COUNT];       // bank 0 call phase in the 4-edge period
  int pattern_bank1 [SUBCH_COUNT];        // bank 1 call, edges after bank 0
  int stray_read_words [SUBCH_COUNT];     // read words to drive with no read call outstanding
  int ack_delay [SUBCH_COUNT];            // edges flush_ack stays 1 after flush_req falls
  realtime ack_not_before [SUBCH_COUNT];  // flush_ack rises no earlier than this
  int read_latency [SUBCH_COUNT];         // read call to first DFI read word
  int call_delay [SUBCH_COUNT];           // above 0, each notice is called 1 to this many edges after it
  int call_gap [SUBCH_COUNT];             // above 0, edges from one call to the next at least
  bit notice_order [SUBCH_COUNT];         // each port's notices must follow its acceptance order
  int response_ready_pct [PORT_COUNT];
  bit allow_poison = 0;
  bit trace = 0;                          // +trace prints every transaction

  // RESET STATE
  bit block_reset_low = 0;
  realtime block_reset_at = 0;
  bit channel_reset_low [4];
  realtime channel_reset_at [4];
  realtime channel_release_at [4];
  realtime flush_due [SUBCH_COUNT];
  bit flush_seen [SUBCH_COUNT];
  bit flush_watch [SUBCH_COUNT];
  real dclk_period_ns [4];
  real fclk_period_ns = 0.6666;

  // FIGURES
  bit measuring = 0;
  longint dfi_busy [SUBCH_COUNT];
  longint dfi_edges [SUBCH_COUNT];
  longint window_notices [SUBCH_COUNT];
  longint permit_low_edges [SUBCH_COUNT];
  longint lateness_sum [SUBCH_COUNT][2];  // timed calls in the window, by write bit
  longint lateness_calls [SUBCH_COUNT][2];

  // STIMULUS
  Request stimulus [PORT_COUNT][$];
  longint offered_cycles [PORT_COUNT];
  bit presenting [PORT_COUNT];
  realtime port_disabled_at [PORT_COUNT];

  // AHB ACCESS
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_VALUE = 1;
  localparam int EXPECT_ERROR = 2;
  localparam int EXPECT_ANY = 3;

  class AhbAccess;
    bit write;
    bit [11:0] address;
    bit [2:0] size;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit error;
    bit done;
    int expectation;
    bit [31:0] mask;
    bit [31:0] expected;
    string name;

    function new(bit is_write, bit [11:0] byte_address, bit [31:0] value, bit [2:0] transfer_size);
      write = is_write;
      address = byte_address;
      wdata = value;
      size = transfer_size;
      rdata = '0;
      error = 0;
      done = 0;
      expectation = EXPECT_OKAY;
      mask = '0;
      expected = '0;
      name = "";
    endfunction

    function void finish();
      done = 1;
      case (expectation)
        EXPECT_OKAY: begin
          if (error) mismatch($sformatf("AHB %s of %03h got an ERROR response", write ? "write" : "read", address));
        end
        EXPECT_VALUE: begin
          if (error) mismatch($sformatf("AHB read of %s (%03h) got an ERROR response", name, address));
          else if ((rdata & mask) != (expected & mask)) begin
            mismatch($sformatf("%s (%03h) reads %08h, expected %08h under mask %08h", name, address, rdata, expected, mask));
          end
        end
        EXPECT_ERROR: begin
          if (!error) mismatch($sformatf("AHB %s of %03h with size %0d (%s) got OKAY, expected ERROR",
                                         write ? "write" : "read", address, size, name));
        end
        default: ;
      endcase
    endfunction
  endclass

  AhbAccess ahb_queue [$];

  function automatic void settings_init();
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      schedule_mode[subchannel] = SCHEDULE_EARLY;
      hold_write[subchannel] = 0;
      hold_read[subchannel] = 0;
      write_spacing[subchannel] = WRITE_SPACING;
      bank_first[subchannel] = -1;
      newest_first[subchannel] = 0;
      read_gap[subchannel] = 0;
      bad_call_tag[subchannel] = -1;
      repeat_calls[subchannel] = 0;
      overlap_next[subchannel] = 0;
      call_stride[subchannel] = 0;
      call_without_permit[subchannel] = 0;
      stale_calls[subchannel] = 0;
      pattern_offset[subchannel] = 0;
      pattern_bank1[subchannel] = 2;
      stray_read_words[subchannel] = 0;
      ack_delay[subchannel] = 0;
      ack_not_before[subchannel] = 0;
      read_latency[subchannel] = READ_LATENCY;
      call_delay[subchannel] = 0;
      call_gap[subchannel] = 0;
      notice_order[subchannel] = 0;
      flush_due[subchannel] = 0;
      flush_seen[subchannel] = 1;
      flush_watch[subchannel] = 0;
      dfi_busy[subchannel] = 0;
      dfi_edges[subchannel] = 0;
      window_notices[subchannel] = 0;
      permit_low_edges[subchannel] = 0;
      for (int write = 0; write < 2; write++) begin
        lateness_sum[subchannel][write] = 0;
        lateness_calls[subchannel][write] = 0;
      end
    end
    for (int channel = 0; channel < 4; channel++) begin
      channel_reset_low[channel] = 0;
      channel_reset_at[channel] = 0;
      channel_release_at[channel] = 0;
      dclk_period_ns[channel] = 1.4285;
    end
    for (int port = 0; port < PORT_COUNT; port++) begin
      response_ready_pct[port] = 100;
      offered_cycles[port] = 0;
      presenting[port] = 0;
      port_disabled_at[port] = -1.0;
    end
  endfunction

  // RESET CHECKS
  function automatic bit channel_in_reset(int channel, realtime now);
    return block_reset_low || channel_reset_low[channel];
  endfunction

  // Time since the reset that holds the channel was asserted, or -1.
  function automatic realtime reset_age(int channel, realtime now);
    realtime start = -1.0;
    if (block_reset_low) start = block_reset_at;
    if (channel_reset_low[channel] && (start < 0 || channel_reset_at[channel] < start)) start = channel_reset_at[channel];
    return start < 0 ? -1.0 : now - start;
  endfunction

  // DFI SLOT
  class DfiSlot;
    Request request;
    int half;
    bit last;
    bit maybe;                 // a reset may have cancelled it
    bit without_permit;
    Request shared;            // a second write whose DFI cycle falls on this edge
    int shared_half;
    bit shared_last;

    function new(Request owner, int which, bit final_half);
      request = owner;
      half = which;
      last = final_half;
      maybe = 0;
      without_permit = 0;
      shared = null;
      shared_half = 0;
      shared_last = 0;
    endfunction
  endclass

  // DEVICE ERROR INJECTION
  class Injection;
    beats_t and_mask [2];
    beats_t or_mask [2];
    beats_t xor_mask [2];

    function new();
      for (int half = 0; half < 2; half++) begin
        and_mask[half] = '1;
        or_mask[half] = '0;
        xor_mask[half] = '0;
      end
    endfunction

    function beats_t apply(beats_t beats, int half);
      return ((beats & and_mask[half]) | or_mask[half]) ^ xor_mask[half];
    endfunction
  endclass

  // SCOREBOARD
  class Scoreboard;
    TrackerModel trackers [SUBCH_COUNT];
    ResponseOrder orders [PORT_COUNT];
    int serial;
    realtime last_progress;

    // configuration as last written
    bit [11:0] hash_fold;
    bit [7:0] subchannel_enable;
    bit [1:0] port_enable;
    realtime enable_changed_at [SUBCH_COUNT];
    bit enable_changing [SUBCH_COUNT];    // a CTRL write that changes it is on the bus

    // memory model and DFI schedule
    beats_t memory [SUBCH_COUNT][bit [34:0]];
    DfiSlot write_due [SUBCH_COUNT][longint];
    DfiSlot read_due [SUBCH_COUNT][longint];
    longint last_read_word [SUBCH_COUNT];      // read words come back in call order
    Injection injections [SUBCH_COUNT][address_t];
    Request scheduler_queue [SUBCH_COUNT][$];   // noticed and not yet called, in notice order
    beats_t poison_word;
    bit poison_known;

    // expected partition counters
    int corrected [SUBCH_COUNT];
    int uncorrectable [SUBCH_COUNT];
    int late_lines [SUBCH_COUNT];
    int breaches [SUBCH_COUNT];
    int bad_calls [SUBCH_COUNT];
    int calls_without_permit [SUBCH_COUNT];
    bit counts_uncertain [SUBCH_COUNT];

    // expected top error bits
    bit [15:0] error_must;
    bit [15:0] error_may;

    // totals
    int accepted [PORT_COUNT];
    int responses [PORT_COUNT];
    int error_responses [PORT_COUNT];
    int lines_written;
    int lines_read;

    function new();
      serial = 0;
      last_progress = 0;
      for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
        trackers[subchannel] = new(subchannel);
        last_read_word[subchannel] = 0;
      end
      for (int port = 0; port < PORT_COUNT; port++) begin
        orders[port] = new(port);
        accepted[port] = 0;
        responses[port] = 0;
        error_responses[port] = 0;
      end
      poison_known = 0;
      poison_word = '0;
      lines_written = 0;
      lines_read = 0;
      configuration_reset();
      clear_counts();
    endfunction

    function void configuration_reset();
      hash_fold = 12'hFFF;
      subchannel_enable = 8'hFF;
      port_enable = 2'b11;
      error_must = '0;
      error_may = '0;
      for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
        enable_changed_at[subchannel] = -1.0;
        enable_changing[subchannel] = 0;
      end
    endfunction

    function void clear_counts();
      for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
        corrected[subchannel] = 0;
        uncorrectable[subchannel] = 0;
        late_lines[subchannel] = 0;
        breaches[subchannel] = 0;
        bad_calls[subchannel] = 0;
        calls_without_permit[subchannel] = 0;
        counts_uncertain[subchannel] = 0;
      end
    endfunction

    function void progress();
      last_progress = $realtime;
    endfunction

    // MEMORY
    function beats_t initial_beats(int subchannel, address_t address, int half);
      half_t data;
      bit [63:0] mix;
      for (int word = 0; word < 4; word++) begin
        mix = {30'd0, address} ^ (64'(half) << 40) ^ (64'(word) << 44) ^ (64'(subchannel) << 50);
        mix = mix * 64'h9E37_79B9_7F4A_7C15;
        mix ^= mix >> 29;
        mix = mix * 64'hBF58_476D_1CE4_E5B9;
        mix ^= mix >> 32;
        data[64*word +: 64] = mix;
      end
      return rs_encode(data);
    endfunction

    function beats_t stored(int subchannel, address_t address, int half);
      bit [34:0] key = {address, half[0]};
      if (memory[subchannel].exists(key)) return memory[subchannel][key];
      return initial_beats(subchannel, address, half);
    endfunction

    // Data that a clean read of the line returns now.
    function line_t line_now(int subchannel, address_t address);
      line_t line;
      decode_t outcome;
      for (int half = 0; half < 2; half++) begin
        outcome = rs_decode(stored(subchannel, address, half));
        line[256*half +: 256] = outcome.data;
      end
      return line;
    endfunction

    // ACCEPTANCE
    function void accept(Request request, realtime now);
      int subchannel;
      int channel;

      serial++;
      request.serial = serial;
      request.accepted_at = now;
      subchannel = subchannel_of(request.address, hash_fold);
      request.subchannel = subchannel;
      channel = subchannel / 2;
      accepted[request.port]++;
      progress();

      if (request.sector == 2'b00) begin
        request.kind = KIND_ILLEGAL;
        error_must[request.port] = 1;
      end else if (enable_changing[subchannel] ||
                   (enable_changed_at[subchannel] >= 0 && now - enable_changed_at[subchannel] <= 2.5 * fclk_period_ns)) begin
        request.kind = KIND_EITHER;
        error_may[(request.write ? 2 : 4) + request.port] = 1;
      end else if (!subchannel_enable[subchannel]) begin
        request.kind = KIND_DISABLED;
        error_must[(request.write ? 2 : 4) + request.port] = 1;
      end else begin
        request.kind = KIND_NORMAL;
      end

      if (block_reset_low || channel_reset_low[channel]) begin
        request.lost_allowed = 1;
      end

      if (trace) $display("TRACE %0.3f accept %s kind %0d", now, request.describe(), request.kind);
      if (request.kind == KIND_NORMAL || request.kind == KIND_EITHER) trackers[subchannel].add(request);
      if (!request.write) orders[request.port].add(request);
    endfunction

    // A CTRL write is on the bus. The block may take the new enables from its
    // data phase on, before the bench sees the write complete, so a request
    // to a subchannel whose enable changes may be served or dropped until then.
    function void control_write_started(bit [31:0] value);
      for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
        enable_changing[subchannel] = value[8 + subchannel] != subchannel_enable[subchannel];
      end
    endfunction

    // A CTRL write that took effect at this edge.
    function void set_control(bit [31:0] value, realtime now);
      bit [7:0] enable = value[15:8];
      for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
        if (enable[subchannel] != subchannel_enable[subchannel]) begin
          enable_changed_at[subchannel] = now;
          for (int index = 0; index < trackers[subchannel].waiting.size(); index++) begin
            if (trackers[subchannel].waiting[index].kind == KIND_NORMAL) trackers[subchannel].waiting[index].kind = KIND_EITHER;
          end
        end
      end
      subchannel_enable = enable;
      port_enable = value[1:0];
      for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) enable_changing[subchannel] = 0;
    endfunction

    // NOTICE
    // A notice at one of the first edges of a reset may still show the
    // port's start value, and is taken like one during the reset.
    function Request notice(int subchannel, int tag, bit write, address_t address, bit [1:0] sector, bit bank, longint at_edge,
                            realtime now, bit settling);
      Request request;
      bit in_reset = channel_in_reset(subchannel / 2, now) || settling;
      progress();
      if (measuring) window_notices[subchannel]++;
      request = trackers[subchannel].notice(tag, write, address, sector, bank, at_edge, now, in_reset);
      if (request != null && notice_order[subchannel] && !in_reset) check_notice_order(subchannel, request, at_edge);

      // A notice still in the port registers when the reset came names a lost allocation.
      if (request != null && in_reset) begin
        request.dead = 1;
        request.lost_allowed = 1;
        trackers[subchannel].tags[tag] = null;
        trackers[subchannel].retire(request);
      end
      if (trace && request != null) $display("TRACE %0.3f notice tag %0d edge %0d %s", now, tag, at_edge, request.describe());
      return request;
    endfunction

    // One allocation and one notice per edge, on lines that differ, keep each port's
    // requests in acceptance order from the port to the notice.
    function void check_notice_order(int subchannel, Request request, longint at_edge);
      int older = 0;
      foreach (trackers[subchannel].waiting[index]) begin
        Request other = trackers[subchannel].waiting[index];
        if (other.port == request.port && other.serial < request.serial && other.kind == KIND_NORMAL && !other.lost_allowed) older++;
      end
      if (older > 0) begin
        mismatch($sformatf("subchannel %0d edge %0d: %s noticed before %0d older requests of its port",
                           subchannel, at_edge, request.describe(), older));
      end
    endfunction

    function bit slot_busy(int subchannel, longint at_edge);
      return write_due[subchannel].exists(at_edge) || read_due[subchannel].exists(at_edge);
    endfunction

    // CALL
    // The scheduler calls a noticed request; the DFI words it brings are booked.
    function void call(int subchannel, Request request, longint at_edge, bit permitted);
      DfiSlot slot;
      int halves;
      int half;
      longint due;

      progress();
      if (trace) $display("TRACE %0.3f call edge %0d tag %0d %s", $realtime, at_edge, request.tag, request.describe());
      request.called = 1;
      request.call_edge = at_edge;
      halves = half_count(request.sector);
      half = first_half(request.sector);
      if (request.write) begin
        due = at_edge + WRITE_WINDOW;
        for (int count = 0; count < halves; count++) begin
          if (write_due[subchannel].exists(due + count)) begin
            slot = write_due[subchannel][due + count];
            slot.shared = request;
            slot.shared_half = half + count;
            slot.shared_last = count == halves - 1;
            continue;
          end
          slot = new(request, half + count, count == halves - 1);
          write_due[subchannel][due + count] = slot;
        end
      end else begin
        due = at_edge + read_latency[subchannel];
        for (int count = 0; count < halves; count++) begin
          slot = new(request, half + count, count == halves - 1);
          slot.without_permit = !permitted;
          request.without_permit = !permitted;
          read_due[subchannel][due] = slot;
          last_read_word[subchannel] = due;
          due += read_gap[subchannel] ? 2 : 1;
        end
      end
    endfunction

    // DFI WRITE WORD
    // In the first edges of a reset the DFI register may still hold its start
    // value, so a word there is judged only against a write that was due.
    function void dfi_write(int subchannel, longint at_edge, realtime now, bit enable, beats_t beats, bit settling);
      DfiSlot slot;
      Request request;
      beats_t expected;
      decode_t outcome;
      bit [34:0] key;

      if (measuring) begin
        dfi_edges[subchannel]++;
        if (enable) dfi_busy[subchannel]++;
      end
      if (!write_due[subchannel].exists(at_edge)) begin
        if (enable && !settling) mismatch($sformatf("subchannel %0d edge %0d: DFI write data with no write call due at this edge", subchannel, at_edge));
        return;
      end
      slot = write_due[subchannel][at_edge];
      write_due[subchannel].delete(at_edge);
      request = slot.request;
      if (slot.shared != null) begin
        dfi_overlap(subchannel, at_edge, now, enable, beats, slot);
        return;
      end
      if (!enable) begin
        if (!slot.maybe && !request.dead) begin
          mismatch($sformatf("subchannel %0d edge %0d: no DFI write data for half %0d of %s (tag %0d called at edge %0d)",
                             subchannel, at_edge, slot.half, request.describe(), request.tag, request.call_edge));
        end
        return;
      end

      progress();
      request.halves_done++;
      expected = rs_encode(request.data[256*slot.half +: 256]);
      key = {request.address, slot.half[0]};
      if (beats == expected) begin
        memory[subchannel][key] = beats;
      end else begin
        outcome = rs_decode(beats);
        if (outcome.uncorrectable && (allow_poison || slot.maybe || request.dead)) begin
          check_poison(subchannel, beats, request);
          memory[subchannel][key] = beats;
          if (!request.poisoned) late_lines[subchannel]++;
          request.poisoned = 1;
          request.poisoned_halves++;
        end else begin
          mismatch($sformatf("subchannel %0d edge %0d: DFI write data of half %0d of %s (tag %0d) differs from its codeword in devices %010b%s",
                             subchannel, at_edge, slot.half, request.describe(), request.tag, devices_differing(beats, expected),
                             outcome.uncorrectable ? " (poison while the spacing rule was kept)" : ""));
          memory[subchannel][key] = beats;
        end
      end

      if (slot.last) write_finished(subchannel, request, now);
    endfunction

    function void write_finished(int subchannel, Request request, realtime now);
      if (request.poisoned && request.poisoned_halves != request.halves_done) begin
        mismatch($sformatf("subchannel %0d: only %0d of the %0d halves of %s were poisoned",
                           subchannel, request.poisoned_halves, request.halves_done, request.describe()));
      end
      request.done = 1;
      request.done_at = now;
      lines_written++;
      trackers[subchannel].retire(request);
    endfunction

    // EDGE CLAIMED BY TWO WRITES
    // The interface leaves the word undefined. Both halves are stored as the PHY saw them,
    // and a poisoned word counts for the later write, whose line may be late.
    function void dfi_overlap(int subchannel, longint at_edge, realtime now, bit enable, beats_t beats, DfiSlot slot);
      Request later = slot.shared;
      decode_t outcome;

      if (!enable) begin
        mismatch($sformatf("subchannel %0d edge %0d: no DFI write data at an edge claimed by %s and %s",
                           subchannel, at_edge, slot.request.describe(), later.describe()));
        return;
      end
      progress();
      memory[subchannel][{slot.request.address, slot.half[0]}] = beats;
      memory[subchannel][{later.address, slot.shared_half[0]}] = beats;

      slot.request.halves_done++;
      if (slot.request.poisoned) slot.request.poisoned_halves++;
      later.halves_done++;
      outcome = rs_decode(beats);
      if (outcome.uncorrectable && beats != rs_encode(slot.request.data[256*slot.half +: 256])) begin
        check_poison(subchannel, beats, later);
        if (!later.poisoned) late_lines[subchannel]++;
        later.poisoned = 1;
        later.poisoned_halves++;
      end
      if (slot.last) write_finished(subchannel, slot.request, now);
      if (slot.shared_last) write_finished(subchannel, later, now);
    endfunction

    function void check_poison(int subchannel, beats_t beats, Request request);
      if (!poison_known) begin
        poison_known = 1;
        poison_word = beats;
        if (!poison_robust(beats)) begin
          mismatch($sformatf("poison word %080h becomes correctable when one device is stuck at 0 or 1", beats));
        end
      end else if (beats != poison_word) begin
        mismatch($sformatf("subchannel %0d: poisoned %s carries %080h, not the fixed poison word %080h",
                           subchannel, request.describe(), beats, poison_word));
      end
    endfunction

    // DFI READ WORD
    // The PHY drives the stored codeword, with any injected device error.
    function bit read_word(int subchannel, longint at_edge, output beats_t beats);
      Request request;
      DfiSlot slot;
      beats = '0;
      if (!read_due[subchannel].exists(at_edge)) return 0;
      slot = read_due[subchannel][at_edge];
      request = slot.request;
      beats = stored(subchannel, request.address, slot.half);
      if (injections[subchannel].exists(request.address)) beats = injections[subchannel][request.address].apply(beats, slot.half);
      return 1;
    endfunction

    // The read word was on DFI at this edge.
    function void read_delivered(int subchannel, longint at_edge, beats_t beats, realtime now);
      DfiSlot slot;
      Request request;
      decode_t outcome;

      if (!read_due[subchannel].exists(at_edge)) return;
      slot = read_due[subchannel][at_edge];
      read_due[subchannel].delete(at_edge);
      request = slot.request;
      progress();
      if (measuring) dfi_busy[subchannel]++;
      outcome = rs_decode(beats);
      request.read_data[256*slot.half +: 256] = outcome.data;
      if (outcome.uncorrectable) request.read_error = 1;
      if (!request.dead && !slot.maybe) begin
        if (outcome.corrected) corrected[subchannel]++;
        if (outcome.uncorrectable) uncorrectable[subchannel]++;
      end
      request.halves_read++;
      if (trace) $display("TRACE %0.3f read word half %0d of %s", now, slot.half, request.describe());
      if (slot.last) begin
        request.done = 1;
        request.done_at = now;
        lines_read++;
        trackers[subchannel].retire(request);
      end
    endfunction

    // RESPONSE
    function void response(int port, bit [7:0] id, line_t data, bit error, realtime now);
      Request request;
      bit clean_error;
      bit good;
      line_t expected;

      progress();
      responses[port]++;
      if (error) error_responses[port]++;
      request = orders[port].take(id);
      if (request == null) begin
        mismatch($sformatf("port %0d: response with id %02h but no read of that id is outstanding", port, id));
        return;
      end
      request.responded = 1;
      if (trace) $display("TRACE %0.3f response error %0b %s", now, error, request.describe());
      clean_error = error && data == '0;

      if (request.kind == KIND_ILLEGAL || request.kind == KIND_DISABLED) begin
        if (!clean_error) begin
          mismatch($sformatf("port %0d: %s must get an error response with zero data, got error %0b", port, request.describe(), error));
        end
        return;
      end

      if (request.halves_read < half_count(request.sector)) take_twin_progress(request);
      if (request.halves_read < half_count(request.sector)) begin
        if (clean_error && (request.lost_allowed || request.dead || request.kind == KIND_EITHER || permit_risk(request))) return;
        mismatch($sformatf("port %0d: response to %s (error %0b) before its DFI read data was returned", port, request.describe(), error));
        return;
      end

      if (clean_error && (request.lost_allowed || request.dead || permit_risk(request))) return;
      // An uncorrectable line is passed on as read, each half as the decoder left it.
      if (request.read_error) begin
        if (!error) mismatch($sformatf("port %0d: %s read uncorrectable data but the response has no error", port, request.describe()));
        else if (data != keep_halves(request.read_data, request.sector)) begin
          mismatch($sformatf("port %0d: %s is uncorrectable but its data is not the line as read", port, request.describe()));
          report_line_difference(data, keep_halves(request.read_data, request.sector));
        end
        return;
      end

      expected = keep_halves(request.read_data, request.sector);
      good = !error && data == expected;
      if (!good) begin
        mismatch($sformatf("port %0d: response to %s: error %0b, data %s the decoded DFI data", port, request.describe(), error,
                           data == expected ? "equal to" : "differs from"));
        report_line_difference(data, expected);
      end else if (request.has_expected && data != keep_halves(request.expected_data, request.sector)) begin
        mismatch($sformatf("port %0d: response to %s differs from the data the request order gives", port, request.describe()));
        report_line_difference(data, keep_halves(request.expected_data, request.sector));
      end
    endfunction

    // Two reads of one line from one port look the same at the notice, so the
    // partition may have served the younger one first; their progress is swapped.
    function void take_twin_progress(Request request);
      Request twin;
      for (int id = 0; id < 256; id++) begin
        for (int index = 0; index < orders[request.port].by_id[id].size(); index++) begin
          twin = orders[request.port].by_id[id][index];
          if (twin.subchannel == request.subchannel && twin.address == request.address && twin.sector == request.sector &&
              twin.kind == KIND_NORMAL && twin.halves_read == half_count(twin.sector) && !twin.responded &&
              trackers[request.subchannel].epoch_of(twin) == trackers[request.subchannel].epoch_of(request)) begin
            swap_progress(request, twin);
            return;
          end
        end
      end
    endfunction

    // Everything the partition side knows of a request moves to its twin.
    function void swap_progress(Request first, Request second);
      int subchannel = first.subchannel;
      Request copy = new();
      longint key;

      if (trace) $display("TRACE %0.3f swap %s with %s", $realtime, first.describe(), second.describe());
      copy.noticed = first.noticed;
      copy.tag = first.tag;
      copy.noticed_at = first.noticed_at;
      copy.epoch = first.epoch;
      copy.notice_edge = first.notice_edge;
      copy.called = first.called;
      copy.call_edge = first.call_edge;
      copy.halves_read = first.halves_read;
      copy.read_data = first.read_data;
      copy.read_error = first.read_error;
      copy.done = first.done;
      copy.done_at = first.done_at;
      copy.without_permit = first.without_permit;

      first.noticed = second.noticed;
      first.tag = second.tag;
      first.noticed_at = second.noticed_at;
      first.epoch = second.epoch;
      first.notice_edge = second.notice_edge;
      first.called = second.called;
      first.call_edge = second.call_edge;
      first.halves_read = second.halves_read;
      first.read_data = second.read_data;
      first.read_error = second.read_error;
      first.done = second.done;
      first.done_at = second.done_at;
      first.without_permit = second.without_permit;

      second.noticed = copy.noticed;
      second.tag = copy.tag;
      second.noticed_at = copy.noticed_at;
      second.epoch = copy.epoch;
      second.notice_edge = copy.notice_edge;
      second.called = copy.called;
      second.call_edge = copy.call_edge;
      second.halves_read = copy.halves_read;
      second.read_data = copy.read_data;
      second.read_error = copy.read_error;
      second.done = copy.done;
      second.done_at = copy.done_at;
      second.without_permit = copy.without_permit;

      for (int tag = 0; tag < TAG_COUNT; tag++) begin
        if (trackers[subchannel].tags[tag] == first) trackers[subchannel].tags[tag] = second;
        else if (trackers[subchannel].tags[tag] == second) trackers[subchannel].tags[tag] = first;
      end
      if (read_due[subchannel].first(key)) begin
        do begin
          if (read_due[subchannel][key].request == first) read_due[subchannel][key].request = second;
          else if (read_due[subchannel][key].request == second) read_due[subchannel][key].request = first;
        end while (read_due[subchannel].next(key));
      end
      swap_in_queue(trackers[subchannel].pending, first, second);
      swap_in_queue(trackers[subchannel].waiting, first, second);
      swap_in_queue(scheduler_queue[subchannel], first, second);
    endfunction

    function void swap_in_queue(ref Request requests [$], input Request first, input Request second);
      for (int index = 0; index < requests.size(); index++) begin
        if (requests[index] == first) requests[index] = second;
        else if (requests[index] == second) requests[index] = first;
      end
    endfunction

    // Only a read called without permit may find no place and come back empty.
    function bit permit_risk(Request request);
      return request.called && request.without_permit;
    endfunction

    function void report_line_difference(line_t seen, line_t expected);
      for (int word = 0; word < 8; word++) begin
        if (seen[64*word +: 64] != expected[64*word +: 64]) begin
          $display("    word %0d: seen %016h expected %016h", word, seen[64*word +: 64], expected[64*word +: 64]);
        end
      end
    endfunction

    // RESETS
    function void block_reset(realtime now);
      for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) partition_reset(subchannel, now);
      for (int port = 0; port < PORT_COUNT; port++) begin
        for (int id = 0; id < 256; id++) begin
          for (int index = 0; index < orders[port].by_id[id].size(); index++) orders[port].by_id[id][index].dead = 1;
        end
        orders[port].clear();
      end
      for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
        for (int index = 0; index < trackers[subchannel].waiting.size(); index++) trackers[subchannel].waiting[index].dead = 1;
        trackers[subchannel].waiting.delete();
        trackers[subchannel].pending.delete();
      end
      configuration_reset();
      clear_counts();

      // A block reset may or may not report the channel cleanups as well.
      error_may[15:8] = 8'hFF;
    endfunction

    function void partition_reset(int subchannel, realtime now);
      longint key;
      trackers[subchannel].partition_reset();

      // A read whose line is still in the partition is completed with an error.
      for (int port = 0; port < PORT_COUNT; port++) begin
        for (int id = 0; id < 256; id++) begin
          for (int index = 0; index < orders[port].by_id[id].size(); index++) begin
            if (orders[port].by_id[id][index].subchannel == subchannel) orders[port].by_id[id][index].lost_allowed = 1;
          end
        end
      end
      if (write_due[subchannel].first(key)) begin
        do write_due[subchannel][key].maybe = 1; while (write_due[subchannel].next(key));
      end
      if (read_due[subchannel].first(key)) begin
        do read_due[subchannel][key].maybe = 1; while (read_due[subchannel].next(key));
      end
      counts_uncertain[subchannel] = 1;
      flush_due[subchannel] = now + FLUSH_RAISE_EDGES * dclk_period_ns[subchannel / 2];
      flush_seen[subchannel] = 0;
      flush_watch[subchannel] = 1;
    endfunction

    // END OF RUN
    function int outstanding();
      int count = 0;
      for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) count += trackers[subchannel].outstanding();
      for (int port = 0; port < PORT_COUNT; port++) count += orders[port].outstanding();
      return count;
    endfunction

    function void report_outstanding(int limit);
      int shown = 0;
      for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
        for (int index = 0; index < trackers[subchannel].pending.size(); index++) begin
          Request request = trackers[subchannel].pending[index];
          if (shown < limit && !request.dead && !request.lost_allowed && request.kind == KIND_NORMAL) begin
            $display("    outstanding: %s noticed %0b tag %0d called %0b halves %0d/%0d",
                     request.describe(), request.noticed, request.tag, request.called,
                     request.write ? request.halves_done : request.halves_read, half_count(request.sector));
            shown++;
          end
        end
      end
      for (int port = 0; port < PORT_COUNT; port++) begin
        for (int id = 0; id < 256; id++) begin
          for (int index = 0; index < orders[port].by_id[id].size(); index++) begin
            if (shown < limit) begin
              $display("    no response yet: %s", orders[port].by_id[id][index].describe());
              shown++;
            end
          end
        end
      end
    endfunction
  endclass

  Scoreboard board;


endpackage
