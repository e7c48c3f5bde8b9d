// Throughput monitors bound into the block, read over the bench's measuring window.

// The queue's spare rule for port 1, as the allocation has it.
`define RATE_SPARE mcdp_tb.dut.u_alloc.spare[1]

// WINDOW
// Runs without a measuring window of their own take one from +rate_from_ns and +rate_to_ns.
package mcdp_tb_rate;
  bit read = 0;
  int from_ns = -1;
  int to_ns = -1;

  function automatic bit in_window(real now_ns);
    if (!read) begin
      void'($value$plusargs("rate_from_ns=%d", from_ns));
      void'($value$plusargs("rate_to_ns=%d", to_ns));
      read = 1;
    end
    if (mcdp_tb_env::measuring) return 1;
    return now_ns >= real'(from_ns) && now_ns < real'(to_ns);
  endfunction
endpackage

// TRACKER OCCUPANCY
module mcdp_tb_rate_tracker #(
  parameter int DEPTH = 40
) (
  input logic             dclk,
  input logic [DEPTH-1:0] valid,
  input logic             next_valid,
  input logic             any_free
);
  bit measuring;

  longint edges = 0;
  longint entries = 0;
  longint full = 0;
  longint head_waiting = 0;
  bit was_measuring = 0;

  always @(posedge dclk) begin
    measuring = mcdp_tb_rate::in_window($realtime);
    if (measuring) begin
      edges++;
      entries += $countones(valid);
      if (&valid) full++;
      if (next_valid && !any_free) head_waiting++;
    end
    if (was_measuring && !measuring) begin
      $display("RATE %m: tracker mean entries %0.1f of %0d, full %0.1f%% of %0d edges, head waiting %0.1f%%",
               real'(entries) / real'(edges), DEPTH, 100.0 * real'(full) / real'(edges), edges,
               100.0 * real'(head_waiting) / real'(edges));
    end
    was_measuring = measuring;
  end
endmodule

// PORT STALLS
// Every cycle in which the port offers a request and holds ready low is put
// down to one cause. A full queue is put down to its oldest request, and to
// the first of its resources that is missing, in the order of the names
// below. Where none is missing, the queue was full only by the ready rule,
// which counts the queue before this cycle's take. The allocation's flags are
// read by their hierarchical names.
module mcdp_tb_rate_port (
  input logic       clk,
  input logic       req_valid,
  input logic       req_ready,
  input logic       accept,
  input logic       slot_ready,
  input logic [2:0] count,
  input logic       oldest_write,
  input logic [2:0] oldest_subch,
  input logic [1:0] oldest_sector,
  input logic       oldest_disabled,
  input logic       taken
);
  import mcdp_pkg::*;

  localparam int CAUSES = 8;
  localparam string NAMES [CAUSES] = '{"write slots", "not accepting", "hold", "reorder slots", "credits",
                                       "merge queue", "read cap", "queue room"};

  bit measuring;
  int port;
  longint cycles = 0;
  longint offered = 0;
  longint transfers = 0;
  longint takes = 0;
  longint waiting = 0;
  longint queue_entries = 0;
  longint stalls [CAUSES];
  longint stalls_by_subch [CAUSES][SUBCH_COUNT];
  longint waits [CAUSES];
  bit was_measuring = 0;
  bit accept_q = 0;
  bit slot_ready_q = 0;

  initial begin
    string path;
    path = $sformatf("%m");
    port = 0;
    for (int i = 0; i + 9 <= path.len(); i++) begin
      if (path.substr(i, i + 8) == "g_port[1]") port = 1;
    end
    for (int c = 0; c < CAUSES; c++) begin
      stalls[c] = 0;
      waits[c] = 0;
      for (int s = 0; s < SUBCH_COUNT; s++) stalls_by_subch[c][s] = 0;
    end
  end

  function automatic int oldest_cause();
    bit spare;
    bit normal;
    normal = oldest_sector != '0 && !oldest_disabled;
    spare = port == 1 && `RATE_SPARE;
    if (mcdp_tb.dut.u_alloc.hold) return 2;
    if (!oldest_write && !mcdp_tb.dut.u_alloc.rslot_valid[port]) return 3;
    if (!normal) return 7;
    if (spare ? !mcdp_tb.dut.u_alloc.credit_two[oldest_subch] : !mcdp_tb.dut.u_alloc.credit_one[oldest_subch]) return 4;
    if (spare && !mcdp_tb.dut.u_alloc.room_two[oldest_subch]) return 5;
    if (!oldest_write && !mcdp_tb.dut.u_alloc.reads_room[port][oldest_subch]) return 6;
    return 7;
  endfunction

  // req_ready is registered from the previous cycle's accept and slot_ready.
  always @(posedge clk) begin
    int cause;
    measuring = mcdp_tb_rate::in_window($realtime);
    cause = count != 0 ? oldest_cause() : 7;
    if (measuring) begin
      cycles++;
      queue_entries += count;
      if (taken) takes++;
      if (count != 0 && !taken) begin
        waiting++;
        waits[cause]++;
      end
      if (req_valid) begin
        offered++;
        if (req_ready) begin
          transfers++;
        end else begin
          int stall;
          stall = !accept_q ? 1 : !slot_ready_q ? 0 : cause;
          stalls[stall]++;
          stalls_by_subch[stall][oldest_subch]++;
        end
      end
    end
    accept_q = accept;
    slot_ready_q = slot_ready;
    if (was_measuring && !measuring) begin
      $display("RATE port %0d: %0d cycles, offered %0d, accepted %0d (%0.1f%%), taken %0d, queue waiting %0d cycles, mean queue %0.2f",
               port, cycles, offered, transfers, 100.0 * real'(transfers) / real'(cycles), takes, waiting,
               real'(queue_entries) / real'(cycles));
      for (int c = 0; c < CAUSES; c++) begin
        string line;
        line = $sformatf("RATE port %0d   %-13s ready low %5d  queue waiting %5d  ready low by subchannel", port,
                         NAMES[c], stalls[c], waits[c]);
        for (int s = 0; s < SUBCH_COUNT; s++) line = {line, $sformatf(" %4d", stalls_by_subch[c][s])};
        $display("%s", line);
      end
    end
    was_measuring = measuring;
  end
endmodule

// CREDITS
module mcdp_tb_rate_credits #(
  parameter int WIDTH = 7
) (
  input logic                  clk,
  input logic [7:0][WIDTH-1:0] credit
);
  bit measuring;
  longint cycles = 0;
  longint credit_sum [8];
  longint empty [8];
  bit was_measuring = 0;

  initial begin
    for (int s = 0; s < 8; s++) begin
      credit_sum[s] = 0;
      empty[s] = 0;
    end
  end

  always @(posedge clk) begin
    measuring = mcdp_tb_rate::in_window($realtime);
    if (measuring) begin
      cycles++;
      for (int s = 0; s < 8; s++) begin
        credit_sum[s] += credit[s];
        if (credit[s] == 0) empty[s]++;
      end
    end
    if (was_measuring && !measuring) begin
      for (int s = 0; s < 8; s++) begin
        $display("RATE subchannel %0d: mean credits left %0.1f, none left %0d cycles", s,
                 real'(credit_sum[s]) / real'(cycles), empty[s]);
      end
    end
    was_measuring = measuring;
  end
endmodule

// REORDER SLOT LIFETIME
// By Little's law the mean slot count over the rate of new links gives the
// mean read lifetime from acceptance to release, split at the line's arrival.
module mcdp_tb_rate_reorder (
  input logic         clk,
  input logic [127:0] in_use,
  input logic [127:0] done,
  input logic         link_valid,
  input logic         link_error
);
  bit measuring;
  import mcdp_tb_env::fclk_period_ns;

  longint cycles = 0;
  longint links = 0;
  longint waiting_line = 0;
  longint after_line = 0;
  longint full = 0;
  bit was_measuring = 0;

  always @(posedge clk) begin
    measuring = mcdp_tb_rate::in_window($realtime);
    if (measuring) begin
      cycles++;
      if (link_valid && !link_error) links++;
      waiting_line += $countones(in_use & ~done);
      after_line += $countones(in_use & done);
      if (&in_use) full++;
    end
    if (was_measuring && !measuring) begin
      $display("RATE %m: mean slots %0.1f, all 128 in use %0d cycles, reads %0d, lifetime %0.1f ns (to the line %0.1f, after it %0.1f)",
               real'(waiting_line + after_line) / real'(cycles), full, links,
               fclk_period_ns * real'(waiting_line + after_line) / real'(links),
               fclk_period_ns * real'(waiting_line) / real'(links), fclk_period_ns * real'(after_line) / real'(links));
    end
    was_measuring = measuring;
  end
endmodule

// READ BUS CONFLICTS
module mcdp_tb_rate_return (
  input logic       clk,
  input logic [7:0] req_valid,
  input logic [7:0] req_port,
  input logic [7:0] recent,
  input logic [7:0] blocked,
  input logic [7:0] eligible,
  input logic [7:0] grant
);
  bit measuring;

  longint cycles = 0;
  longint grants [2];
  longint refused [2];
  longint waiting [2];
  bit was_measuring = 0;

  initial begin
    for (int h = 0; h < 2; h++) begin
      grants[h] = 0;
      refused[h] = 0;
      waiting[h] = 0;
    end
  end

  // refused: a request of the half that only the far line's write edge kept out, in a
  // cycle where the half granted nothing.
  always @(posedge clk) begin
    measuring = mcdp_tb_rate::in_window($realtime);
    if (measuring) begin
      cycles++;
      for (int h = 0; h < 2; h++) begin
        logic [3:0] open;
        open = req_valid[4*h +: 4] & ~recent[4*h +: 4] & ~blocked[4*h +: 4];
        if (grant[4*h +: 4] != '0) grants[h]++;
        else if (open != '0) refused[h]++;
        waiting[h] += $countones(req_valid[4*h +: 4]);
      end
    end
    if (was_measuring && !measuring) begin
      for (int h = 0; h < 2; h++) begin
        $display("RATE read bus %0d: %0d cycles, grants %0d, refused for the far write edge %0d, mean requests %0.2f",
                 h, cycles, grants[h], refused[h], real'(waiting[h]) / real'(cycles));
      end
    end
    was_measuring = measuring;
  end
endmodule

// CROSSING FILL
// The most entries the request crossing held in the whole run outside resets, printed at
// its end.
module mcdp_tb_rate_crossing #(
  parameter int WIDTH = 7,
  parameter int PLACES = 48
) (
  input logic             fclk,
  input logic             f_rst_n,
  input logic             d_rst_n,
  input logic [WIDTH-1:0] fill
);
  int most = 0;

  always @(posedge fclk) begin
    if (f_rst_n && d_rst_n && int'(fill) > most) most = int'(fill);
  end

  final begin
    $display("RATE %m: request crossing held at most %0d of %0d entries", most, PLACES);
  end
endmodule

// BINDINGS
bind mcdp_subch_tracker mcdp_tb_rate_tracker #(.DEPTH(DEPTH)) u_rate (
  .dclk       (dclk),
  .valid      (valid),
  .next_valid (next_valid),
  .any_free   (any_free)
);

bind mcdp_subch_req_cdc mcdp_tb_rate_crossing #(.WIDTH(POINTER_W), .PLACES(CREDITS)) u_rate (
  .fclk    (fclk),
  .f_rst_n (f_rst_n),
  .d_rst_n (d_rst_n),
  .fill    (fill)
);

bind mcdp_top_mesh_port mcdp_tb_rate_port u_rate (
  .clk             (clk),
  .req_valid       (req_valid),
  .req_ready       (req_ready),
  .accept          (accept),
  .slot_ready      (slot_ready),
  .count           (count),
  .oldest_write    (head_write),
  .oldest_subch    (head_subch),
  .oldest_sector   (head_sector),
  .oldest_disabled (head_disabled),
  .taken           (head_pop)
);

bind mcdp_top_alloc mcdp_tb_rate_credits #(.WIDTH(CREDIT_W)) u_rate (
  .clk    (clk),
  .credit (credit)
);

bind mcdp_top_reorder_bank mcdp_tb_rate_reorder u_rate (
  .clk        (clk),
  .in_use     (in_use),
  .done       (done),
  .link_valid (link_valid),
  .link_error (link_error)
);

bind mcdp_top_return_arbiter mcdp_tb_rate_return u_rate (
  .clk       (clk),
  .req_valid (req_valid),
  .req_port  (req_port),
  .recent    (recent),
  .blocked   (blocked),
  .eligible  (eligible),
  .grant     (grant)
);
