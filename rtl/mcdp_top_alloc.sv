// Request allocation for both mesh ports: credits, read counts, merge queue room and reorder slots.
module mcdp_top_alloc
  import mcdp_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // PORT QUEUE HEADS
  input  logic [PORT_COUNT-1:0]                   head_valid,
  input  logic [PORT_COUNT-1:0]                   head_write,
  input  logic [PORT_COUNT-1:0][ID_W-1:0]         head_id,
  input  logic [PORT_COUNT-1:0][LINE_ADDR_W-1:0]  head_addr,
  input  logic [PORT_COUNT-1:0][SECTOR_W-1:0]     head_sector,
  input  logic [PORT_COUNT-1:0][WSLOT_W-1:0]      head_wslot,
  input  logic [PORT_COUNT-1:0][2:0]              head_subch,
  input  logic [PORT_COUNT-1:0]                   head_disabled,
  input  logic [PORT_COUNT-1:0]                   head_blocked,
  output logic [PORT_COUNT-1:0]                   head_pop,
  input  logic [PORT_COUNT-1:0][SUBCH_COUNT-1:0]  queued,

  // CONTROL
  input  logic                                    hold,

  // RETURNED RESOURCES
  input  logic [SUBCH_COUNT-1:0]                  credit_return,
  input  logic [1:0]                              collect_valid,   // per half
  input  logic [1:0]                              collect_port,
  input  logic [1:0][2:0]                         collect_subch,
  input  logic [PORT_COUNT-1:0]                   rslot_valid,     // a reorder slot is offered
  input  logic [PORT_COUNT-1:0][RSLOT_W-1:0]      rslot_offer,
  output logic [PORT_COUNT-1:0]                   rslot_take,

  // CHANNEL RESET CLEANUP
  input  logic                                    cleanup,
  input  logic [SUBCH_COUNT-1:0]                  cleanup_mask,

  // DISPATCH TO THE MERGE QUEUES
  output logic [PORT_COUNT-1:0]                   dispatch_valid,
  output logic [PORT_COUNT-1:0][2:0]              dispatch_subch,
  output logic [PORT_COUNT-1:0]                   dispatch_write,
  output logic [PORT_COUNT-1:0][RSLOT_W-1:0]      dispatch_slot,
  output logic [PORT_COUNT-1:0][LINE_ADDR_W-1:0]  dispatch_addr,
  output logic [PORT_COUNT-1:0][SECTOR_W-1:0]     dispatch_sector,

  // REORDER SLOT LINKS
  output logic [PORT_COUNT-1:0]                   link_valid,
  output logic [PORT_COUNT-1:0][RSLOT_W-1:0]      link_slot,
  output logic [PORT_COUNT-1:0][ID_W-1:0]         link_id,
  output logic [PORT_COUNT-1:0][2:0]              link_subch,
  output logic [PORT_COUNT-1:0]                   link_error,

  // WRITE SLOT RESULTS
  output logic [PORT_COUNT-1:0]                   commit_valid,
  output logic [PORT_COUNT-1:0]                   commit_keep,
  output logic [PORT_COUNT-1:0][WSLOT_W-1:0]      commit_slot,
  output logic [PORT_COUNT-1:0][2:0]              commit_subch,

  // EVENTS AND STATUS
  output logic [PORT_COUNT-1:0]                   event_illegal,
  output logic [PORT_COUNT-1:0]                   event_write_disabled,
  output logic [PORT_COUNT-1:0]                   event_read_disabled,
  output logic [SUBCH_COUNT-1:0]                  subch_busy
);

  localparam int CREDITS = CREDIT_COUNT;
  localparam int CREDIT_W = $clog2(CREDITS + 1);
  localparam int MERGE_DEPTH = 3;
  localparam int READS_W = $clog2(READ_CAP + 1);

  // RESOURCE FLAGS
  // The counters below take this cycle's allocations one edge late, from
  // take_last, so the flags add take_last back in.
  logic [SUBCH_COUNT-1:0][CREDIT_W-1:0]        credit;
  logic [PORT_COUNT-1:0][SUBCH_COUNT-1:0][READS_W-1:0] reads;
  logic [SUBCH_COUNT-1:0][2:0]                 queue_late;
  logic [PORT_COUNT-1:0][SUBCH_COUNT-1:0]      take_last;
  logic [PORT_COUNT-1:0][SUBCH_COUNT-1:0]      read_last;
  logic [SUBCH_COUNT-1:0]                      credit_one;
  logic [SUBCH_COUNT-1:0]                      credit_two;
  logic [SUBCH_COUNT-1:0]                      room_two;
  logic [SUBCH_COUNT-1:0]                      scarce;
  logic [PORT_COUNT-1:0][SUBCH_COUNT-1:0]      reads_room;

  always_comb begin
    for (int s = 0; s < SUBCH_COUNT; s++) begin
      logic [2:0] pending;
      logic [3:0] queue_ahead;
      pending = 3'(take_last[0][s]) + 3'(take_last[1][s]);
      credit_one[s] = credit[s] > CREDIT_W'(pending);
      credit_two[s] = credit[s] > CREDIT_W'(pending) + CREDIT_W'(1);
      queue_ahead = 4'(queue_late[s]) + 4'(pending) - 4'(queue_late[s] != '0);
      room_two[s] = queue_ahead < 4'(MERGE_DEPTH);
      scarce[s] = credit_one[s] && !(credit_two[s] && room_two[s]);
      for (int p = 0; p < PORT_COUNT; p++) begin
        reads_room[p][s] = reads[p][s] + READS_W'(read_last[p][s]) < READS_W'(READ_CAP);
      end
    end
  end

  // ALLOCATION DECISION
  // The port that has the turn goes first. The other one keeps one credit and
  // one merge queue entry spare whenever the first port's head wants the same
  // subchannel, so the two decisions need not wait on each other.
  logic                  turn;           // port that goes first
  logic                  contend;
  logic [PORT_COUNT-1:0] illegal;
  logic [PORT_COUNT-1:0] disabled;
  logic [PORT_COUNT-1:0] normal;
  logic [PORT_COUNT-1:0] spare;
  logic [PORT_COUNT-1:0] credit_ok;
  logic [PORT_COUNT-1:0] room_ok;
  logic [PORT_COUNT-1:0] reads_ok;
  logic [PORT_COUNT-1:0] take;

  always_comb begin
    for (int p = 0; p < PORT_COUNT; p++) begin
      illegal[p]  = head_sector[p] == '0;
      disabled[p] = head_disabled[p];
      normal[p]   = !illegal[p] && !disabled[p];
    end

    contend  = head_valid[0] && head_valid[1] && normal[0] && normal[1]
            && head_subch[0] == head_subch[1];
    spare[0] = turn && head_valid[1] && normal[1] && head_subch[0] == head_subch[1];
    spare[1] = !turn && head_valid[0] && normal[0] && head_subch[0] == head_subch[1];

    for (int p = 0; p < PORT_COUNT; p++) begin
      if (spare[p]) begin
        credit_ok[p] = credit_two[head_subch[p]];
        room_ok[p]   = room_two[head_subch[p]];
      end else begin
        credit_ok[p] = credit_one[head_subch[p]];
        room_ok[p]   = 1'b1;
      end
      reads_ok[p] = reads_room[p][head_subch[p]];

      if (!head_valid[p] || hold || head_blocked[p]) begin
        take[p] = 1'b0;
      end else if (head_write[p]) begin
        take[p] = !normal[p] || (credit_ok[p] && room_ok[p]);
      end else begin
        take[p] = rslot_valid[p] && (!normal[p] || (credit_ok[p] && room_ok[p] && reads_ok[p]));
      end
    end
  end

  assign head_pop = take;

  // TURN
  // Whenever both heads want one subchannel that can serve only one of them,
  // and the port without the turn has all else it needs, the turn passes to
  // that port. So the ports take the last credits and merge queue entries in
  // turn.
  logic [PORT_COUNT-1:0] ready_else;

  always_comb begin
    for (int p = 0; p < PORT_COUNT; p++) begin
      ready_else[p] = !head_blocked[p]
                   && (head_write[p] || (rslot_valid[p] && reads_room[p][head_subch[p]]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else if (contend && scarce[head_subch[0]] && ready_else[!turn]) begin
      turn <= !turn;
    end
  end

  always_comb begin
    for (int p = 0; p < PORT_COUNT; p++) begin
      rslot_take[p] = take[p] && !head_write[p];
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid       <= '0;
      link_valid           <= '0;
      commit_valid         <= '0;
      event_illegal        <= '0;
      event_write_disabled <= '0;
      event_read_disabled  <= '0;
    end else begin
      for (int p = 0; p < PORT_COUNT; p++) begin
        dispatch_valid[p]       <= take[p] && normal[p];
        link_valid[p]           <= take[p] && !head_write[p];
        commit_valid[p]         <= take[p] && head_write[p];
        event_illegal[p]        <= take[p] && illegal[p];
        event_write_disabled[p] <= take[p] && head_write[p] && !illegal[p] && disabled[p];
        event_read_disabled[p]  <= take[p] && !head_write[p] && !illegal[p] && disabled[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORT_COUNT; p++) begin
      dispatch_subch[p]  <= head_subch[p];
      dispatch_write[p]  <= head_write[p];
      dispatch_addr[p]   <= head_addr[p];
      dispatch_sector[p] <= head_sector[p];
      if (head_write[p]) begin
        dispatch_slot[p] <= RSLOT_W'(head_wslot[p]);
      end else begin
        dispatch_slot[p] <= rslot_offer[p];
      end
      link_slot[p]    <= rslot_offer[p];
      link_id[p]      <= head_id[p];
      link_subch[p]   <= head_subch[p];
      link_error[p]   <= !normal[p];
      commit_keep[p]  <= normal[p];
      commit_slot[p]  <= head_wslot[p];
      commit_subch[p] <= head_subch[p];
    end
  end

  // TAKES PER SUBCHANNEL
  logic [PORT_COUNT-1:0][SUBCH_COUNT-1:0] take_subch;
  logic [PORT_COUNT-1:0][SUBCH_COUNT-1:0] read_subch;
  logic [PORT_COUNT-1:0][SUBCH_COUNT-1:0] collected;

  always_comb begin
    for (int p = 0; p < PORT_COUNT; p++) begin
      for (int s = 0; s < SUBCH_COUNT; s++) begin
        take_subch[p][s] = take[p] && normal[p] && head_subch[p] == 3'(s);
        read_subch[p][s] = take_subch[p][s] && !head_write[p];
        collected[p][s] = 1'b0;
        for (int h = 0; h < 2; h++) begin
          if (collect_valid[h] && collect_port[h] == 1'(p) && collect_subch[h] == 3'(s)) begin
            collected[p][s] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_last <= '0;
      read_last <= '0;
    end else begin
      take_last <= take_subch;
      read_last <= read_subch;
    end
  end

  // CREDITS
  logic [SUBCH_COUNT-1:0] credit_return_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= '0;
    end else begin
      credit_return_q <= credit_return;
    end
  end

  // A cleanup comes long after the last allocation to its subchannel, so
  // take_last is clear there.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SUBCH_COUNT; s++) begin
      if (!rst_n || (cleanup && cleanup_mask[s])) begin
        credit[s] <= CREDIT_W'(CREDITS);
      end else begin
        credit[s] <= credit[s] + CREDIT_W'(credit_return_q[s])
                   - CREDIT_W'(take_last[0][s]) - CREDIT_W'(take_last[1][s]);
      end
    end
  end

  // READ COUNTS
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORT_COUNT; p++) begin
      for (int s = 0; s < SUBCH_COUNT; s++) begin
        if (!rst_n || (cleanup && cleanup_mask[s])) begin
          reads[p][s] <= '0;
        end else begin
          reads[p][s] <= reads[p][s] + READS_W'(read_last[p][s]) - READS_W'(collected[p][s]);
        end
      end
    end
  end

  // MERGE QUEUE MODEL
  // A merge queue gets its entries two edges after their take and sends
  // one entry per cycle while it holds any, so its fill is known here
  // ahead of time. queue_late follows the fill one cycle ahead; one more
  // entry always fits, and two fit while the fill two cycles ahead is
  // below the depth.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SUBCH_COUNT; s++) begin
      if (!rst_n) begin
        queue_late[s] <= '0;
      end else begin
        queue_late[s] <= queue_late[s] + 3'(take_last[0][s]) + 3'(take_last[1][s])
                       - 3'(queue_late[s] != '0);
      end
    end
  end

  // STATUS
  always_comb begin
    for (int s = 0; s < SUBCH_COUNT; s++) begin
      subch_busy[s] = credit[s] != CREDIT_W'(CREDITS) || reads[0][s] != '0 || reads[1][s] != '0
                   || take_last[0][s] || take_last[1][s] || queued[0][s] || queued[1][s];
    end
  end

endmodule
