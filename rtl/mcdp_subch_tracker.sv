// Request tracker with same-line holds, notices, call checks and the flush handshake.
module mcdp_subch_tracker
  import mcdp_pkg::*;
#(
  parameter int TRACKER_DEPTH = mcdp_pkg::TRACKER_DEPTH
) (
  input  logic                   dclk,
  input  logic                   d_rst_n,

  // REQUEST HEAD
  input  logic                   head_valid,
  input  logic                   head_write,
  input  logic                   head_port,
  input  logic [RSLOT_W-1:0]     head_slot,
  input  logic [LINE_ADDR_W-1:0] head_addr,
  input  logic [SECTOR_W-1:0]    head_sector,
  output logic                   pop,

  // SCHEDULER
  output logic                   sch_ntc_valid,
  output logic [TAG_W-1:0]       sch_ntc_tag,
  output logic                   sch_ntc_write,
  output logic [LINE_ADDR_W-1:0] sch_ntc_addr,
  output logic [SECTOR_W-1:0]    sch_ntc_sector,
  output logic                   sch_ntc_bank,
  input  logic                   sch_call_valid,
  input  logic [TAG_W-1:0]       sch_call_tag,
  output logic                   sch_flush_req,
  input  logic                   sch_flush_ack,

  // WRITE CALLS
  input  logic [1:0]             write_call_room,    // room in each bank's call queue
  input  logic [1:0]             write_call_spare,   // room for two calls
  output logic                   write_call_valid,
  output logic [TAG_W-1:0]       write_call_tag,
  output logic [SECTOR_W-1:0]    write_call_sector,
  output logic                   queue_push,         // a write call enters the call crossing
  output logic                   queue_direct,       // it is this edge's call
  output logic                   queue_bank,
  output logic [WSLOT_W-1:0]     queue_slot,
  output logic [TAG_W-1:0]       queue_tag,

  // READ CALLS
  output logic                   read_call_valid,
  output logic [TAG_W-1:0]       read_call_tag,
  output logic [SECTOR_W-1:0]    read_call_sector,
  output logic                   read_call_port,
  output logic [RSLOT_W-1:0]     read_call_slot,

  // RELEASES
  input  logic                   write_release_valid,
  input  logic [TAG_W-1:0]       write_release_tag,
  input  logic                   write_extra_release_valid,
  input  logic [TAG_W-1:0]       write_extra_release_tag,
  input  logic                   read_release_valid,
  input  logic [TAG_W-1:0]       read_release_tag,
  output logic [2:0]             release_count,

  // EVENTS AND STATUS
  output logic                   bad_call,
  output logic                   spacing_breach,
  output logic [TAG_W-1:0]       entries_in_use,
  output logic                   flush_active
);

  localparam int DEPTH = TRACKER_DEPTH;
  localparam int GAP_W = 3;

  // ENTRIES
  logic [DEPTH-1:0]             valid;
  logic [DEPTH-1:0]             noticed;
  logic [DEPTH-1:0]             called;
  logic [DEPTH-1:0]             write;
  logic [DEPTH-1:0]             port;
  logic [RSLOT_W-1:0]           slot [DEPTH];
  logic [LINE_ADDR_W-1:0]       addr [DEPTH];
  logic [SECTOR_W-1:0]          sector [DEPTH];
  logic [DEPTH-1:0]             depends [DEPTH];   // bit j of entry i: i waits for j
  logic [DEPTH-1:0]             deferred;          // called write not yet in the call crossing
  logic [DEPTH-1:0]             release_held;      // its last half has passed while deferred
  logic [DEPTH-1:0]             defer_onehot;      // deferred write entering the crossing now

  // RELEASE MASK
  // A deferred write keeps its entry, and with it the slot that its call still has to take
  // to the top, until the call has entered the crossing. Its release waits until then.
  logic [DEPTH-1:0] release_request;
  logic [DEPTH-1:0] release_mask;
  logic             write_release_held;
  logic             extra_release_held;

  always_comb begin
    release_request = '0;
    release_mask = '0;
    write_release_held = 1'b0;
    extra_release_held = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if ((write_release_valid && write_release_tag == TAG_W'(i))
          || (write_extra_release_valid && write_extra_release_tag == TAG_W'(i))
          || (read_release_valid && read_release_tag == TAG_W'(i))) begin
        release_request[i] = 1'b1;
      end
      release_mask[i] = (release_request[i] && !(deferred[i] && !defer_onehot[i])) || (defer_onehot[i] && release_held[i]);
      if (deferred[i] && !defer_onehot[i]) begin
        write_release_held |= write_release_valid && write_release_tag == TAG_W'(i);
        extra_release_held |= write_extra_release_valid && write_extra_release_tag == TAG_W'(i);
      end
    end
  end

  assign release_count = 3'(write_release_valid && !write_release_held) + 3'(write_extra_release_valid && !extra_release_held)
                       + 3'(read_release_valid) + 3'(|(defer_onehot & release_held));

  // ALLOCATION
  logic [DEPTH-1:0] free_onehot;
  logic             any_free;
  logic             allocate;
  logic [DEPTH-1:0] same_line;
  logic [DEPTH-1:0] new_depends;

  always_comb begin
    free_onehot = '0;
    any_free = 1'b0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_onehot = '0;
        free_onehot[i] = 1'b1;
        any_free = 1'b1;
      end
    end
  end

  // HEAD REGISTER
  // The crossing's read mux and the line compare do not fit one dclk cycle together.
  logic                   next_valid;
  logic                   next_write;
  logic                   next_port;
  logic [RSLOT_W-1:0]     next_slot;
  logic [LINE_ADDR_W-1:0] next_addr;
  logic [SECTOR_W-1:0]    next_sector;

  assign allocate = next_valid && any_free;
  assign pop = head_valid && (!next_valid || allocate);

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      next_valid <= 1'b0;
    end else if (pop) begin
      next_valid <= 1'b1;
    end else if (allocate) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge dclk) begin
    if (pop) begin
      next_write <= head_write;
      next_port <= head_port;
      next_slot <= head_slot;
      next_addr <= head_addr;
      next_sector <= head_sector;
    end
  end

  // A read waits for older writes to its line, a write for every older request to it.
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      same_line[j] = (addr[j] == next_addr);
      new_depends[j] = valid[j] && !release_mask[j] && same_line[j] && (next_write || write[j]);
    end
  end

  // NOTICE SELECTION
  logic             notice_hold;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] notice_onehot;
  logic             notice_any;
  logic [TAG_W-1:0] notice_tag;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      eligible[i] = valid[i] && !noticed[i] && (depends[i] == '0);
    end
  end

  always_comb begin
    notice_onehot = '0;
    notice_any = 1'b0;
    notice_tag = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (eligible[i]) begin
        notice_onehot = '0;
        notice_onehot[i] = 1'b1;
        notice_any = 1'b1;
        notice_tag = TAG_W'(i);
      end
    end
  end

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      sch_ntc_valid <= 1'b0;
    end else begin
      sch_ntc_valid <= notice_any && !notice_hold;
    end
  end

  always_ff @(posedge dclk) begin
    if (notice_any) begin
      sch_ntc_tag <= notice_tag;
      sch_ntc_write <= write[notice_tag];
      sch_ntc_addr <= addr[notice_tag];
      sch_ntc_sector <= sector[notice_tag];
      sch_ntc_bank <= port[notice_tag];
    end
  end

  // CALL INPUT REGISTERS
  logic             call_valid_q;
  logic [TAG_W-1:0] call_tag_q;
  logic             call_write_q;     // the call is a write, decoded at the pin

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      call_valid_q <= 1'b0;
      call_write_q <= 1'b0;
    end else begin
      call_valid_q <= sch_call_valid;
      call_write_q <= 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        if (sch_call_valid && sch_call_tag == TAG_W'(i) && valid[i] && write[i]) begin
          call_write_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge dclk) begin
    call_tag_q <= sch_call_tag;
  end

  // CALL CHECKS
  logic                   call_known;
  logic                   call_write;
  logic                   call_accept;
  logic                   call_port;
  logic [RSLOT_W-1:0]     call_slot;
  logic [SECTOR_W-1:0]    call_sector;
  logic [GAP_W-1:0]       bank_gap [2];     // edges since the last write call to each bank
  logic                   last_call_full;   // a full-line write call was accepted last cycle
  logic                   breach;

  always_comb begin
    call_known = 1'b0;
    call_write = 1'b0;
    call_port = 1'b0;
    call_slot = '0;
    call_sector = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (call_tag_q == TAG_W'(i)) begin
        call_known = valid[i] && noticed[i] && !called[i];
        call_write = write[i];
        call_port = port[i];
        call_slot = slot[i];
        call_sector = sector[i];
      end
    end
  end

  assign call_accept = call_valid_q && call_known && !flush_active;

  // A full-line write called one edge after another full-line write overlaps it on DFI.
  assign breach = call_write && ((bank_gap[call_port] < GAP_W'(WRITE_SPACING)) || last_call_full);

  assign bad_call = call_valid_q && !call_accept;
  assign spacing_breach = call_accept && breach;

  assign write_call_valid = call_accept && call_write;
  assign write_call_tag = call_tag_q;
  assign write_call_sector = call_sector;

  // CALL QUEUE ENTRY
  // A write call enters its bank's queue in the call crossing at its own edge if the queue
  // has room. Otherwise the call is still served on DFI, as poison since it has no landing
  // place, and its entry waits as deferred until the queue has room. The lowest deferred
  // entry enters only at an edge without a write call, so it never takes the push of a
  // call that has room. The choice, the queue's room and the write bit of the call are
  // all taken at the edge before, the room with one place to spare for that edge's push,
  // which keeps the call decode, the pointer compare and the choice's chain off the
  // releases.
  logic [1:0]         defer_room;
  logic [DEPTH-1:0]   defer_pick;        // lowest deferred entry, chosen at the edge before
  logic               defer_waiting;
  logic [TAG_W-1:0]   defer_tag;
  logic               defer_bank;
  logic [WSLOT_W-1:0] defer_slot;
  logic               defer_any;

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      defer_room <= '0;
      defer_pick <= '0;
    end else begin
      defer_room <= write_call_spare;
      defer_pick <= (deferred & ~defer_onehot) & ~((deferred & ~defer_onehot) - DEPTH'(1));
    end
  end

  always_comb begin
    defer_waiting = defer_pick != '0;
    defer_tag = '0;
    defer_bank = 1'b0;
    defer_slot = '0;
    for (int i = 0; i < DEPTH; i++) begin
      defer_tag |= TAG_W'(i) & {TAG_W{defer_pick[i]}};
      defer_bank |= port[i] && defer_pick[i];
      defer_slot |= slot[i][WSLOT_W-1:0] & {WSLOT_W{defer_pick[i]}};
    end
  end

  assign defer_any = defer_waiting && defer_room[defer_bank] && !call_write_q;
  assign defer_onehot = defer_pick & {DEPTH{defer_any}};
  assign queue_direct = write_call_valid && write_call_room[call_port] && !defer_any;

  assign queue_push = queue_direct || defer_any;
  assign queue_bank = queue_direct ? call_port : defer_bank;
  assign queue_slot = queue_direct ? call_slot[WSLOT_W-1:0] : defer_slot;
  assign queue_tag = queue_direct ? call_tag_q : defer_tag;

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      deferred <= '0;
      release_held <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write_call_valid && !queue_direct && call_tag_q == TAG_W'(i)) begin
          deferred[i] <= 1'b1;
        end else if (defer_onehot[i]) begin
          deferred[i] <= 1'b0;
        end
        if (defer_onehot[i]) begin
          release_held[i] <= 1'b0;
        end else if (deferred[i] && release_request[i]) begin
          release_held[i] <= 1'b1;
        end
      end
    end
  end

  assign read_call_valid = call_accept && !call_write;
  assign read_call_tag = call_tag_q;
  assign read_call_sector = call_sector;
  assign read_call_port = call_port;
  assign read_call_slot = call_slot;

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      bank_gap[0] <= GAP_W'(WRITE_SPACING);
      bank_gap[1] <= GAP_W'(WRITE_SPACING);
      last_call_full <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_call_valid && call_port == b[0]) begin
          bank_gap[b] <= GAP_W'(1);
        end else if (bank_gap[b] != GAP_W'(WRITE_SPACING)) begin
          bank_gap[b] <= bank_gap[b] + GAP_W'(1);
        end
      end
      last_call_full <= write_call_valid && (call_sector == 2'b11);
    end
  end

  // ENTRY STATE
  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      valid <= '0;
      noticed <= '0;
      called <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (allocate && free_onehot[i]) begin
          valid[i] <= 1'b1;
          noticed[i] <= 1'b0;
          called[i] <= 1'b0;
        end else if (release_mask[i]) begin
          valid[i] <= 1'b0;
        end else begin
          if (notice_onehot[i] && !notice_hold) begin
            noticed[i] <= 1'b1;
          end
          if (call_accept && call_tag_q == TAG_W'(i)) begin
            called[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        depends[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (allocate && free_onehot[i]) begin
          depends[i] <= new_depends;
        end else begin
          depends[i] <= depends[i] & ~release_mask;
        end
      end
    end
  end

  always_ff @(posedge dclk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (allocate && free_onehot[i]) begin
        write[i] <= next_write;
        port[i] <= next_port;
        slot[i] <= next_slot;
        addr[i] <= next_addr;
        sector[i] <= next_sector;
      end
    end
  end

  // FLUSH
  // flush_req falls on flush_ack at 1, also on one left over from before a reset, and no
  // notice goes out until both are 0. An old acknowledge is safe to take, because nothing
  // was noticed between the reset and the fall of flush_req.
  logic flush_ack_q;

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      flush_ack_q <= 1'b0;
      sch_flush_req <= 1'b1;
    end else begin
      flush_ack_q <= sch_flush_ack;
      if (flush_ack_q) begin
        sch_flush_req <= 1'b0;
      end
    end
  end

  assign flush_active = sch_flush_req;
  assign notice_hold = sch_flush_req || flush_ack_q;

  // OCCUPANCY
  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      entries_in_use <= '0;
    end else begin
      entries_in_use <= TAG_W'($countones(valid));
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // Checks wait until the reset has been low at two edges in a row. From a random start
  // the reset register may read low for one edge while the top's synchronizer is still
  // random, and the top's side then runs that edge out of reset.
  /* verilator lint_off PROCASSINIT */
  logic checks_on = 1'b0;
  logic reset_low = 1'b0;

  always_ff @(posedge dclk) begin
    reset_low <= !d_rst_n;
    if (!d_rst_n && reset_low) begin
      checks_on <= 1'b1;
    end
  end
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge dclk) begin
    if (checks_on && d_rst_n) begin
      assert ((release_mask & ~valid) == '0)
        else $error("release of a tag that is not allocated");
      assert (!(write_release_valid && read_release_valid && write_release_tag == read_release_tag))
        else $error("one tag released by both paths");
    end
  end
`endif

endmodule
