// Write call crossing from dclk into fclk, one call queue and bank request per write bank.
module mcdp_subch_call_cdc
  import mcdp_pkg::*;
#(
  parameter int PLACES = 8,
  parameter int PLACE_W = $clog2(PLACES)
) (
  // DCLK SIDE
  input  logic                               dclk,
  input  logic                               d_rst_n,
  input  logic                               push,
  input  logic                               push_bank,
  input  logic [WSLOT_W-1:0]                 push_slot,
  input  logic [TAG_W-1:0]                   push_tag,
  input  logic [PLACE_W-1:0]                 push_place,
  input  logic                               push_has_place,
  output logic [PORT_COUNT-1:0]              push_room,
  output logic [PORT_COUNT-1:0]              push_spare,    // room for two calls

  // FCLK SIDE
  input  logic                               fclk,
  input  logic                               f_rst_n,
  output logic [PORT_COUNT-1:0]              bank_req_valid,
  output logic [PORT_COUNT-1:0][WSLOT_W-1:0] bank_req_slot,
  output logic [PORT_COUNT-1:0][TAG_W-1:0]   bank_req_tag,
  input  logic [PORT_COUNT-1:0]              bank_req_grant,
  input  logic                               wr_valid,      // a write line at the partition pin
  input  logic [TAG_W-1:0]                   wr_tag,
  output logic [PLACES-1:0]                  land_select    // place of the registered line, 0 drops it
);

  localparam int BANKS = PORT_COUNT;
  localparam int CALL_DEPTH = 8;                   // per bank
  localparam int POINTER_W = $clog2(CALL_DEPTH) + 1;
  localparam int ORDER_W = $clog2(BANKS * CALL_DEPTH) + 1;
  localparam int ENTRY_W = WSLOT_W + ORDER_W + TAG_W + PLACE_W + 1;

  typedef logic [POINTER_W-1:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t count);
    return count ^ (count >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t binary;
    binary[POINTER_W-1] = gray[POINTER_W-1];
    for (int i = POINTER_W - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // QUEUE WRITE
  // An entry stays until its line has landed, so the fclk side still holds the landing place
  // of every line it waits for.
  logic [ENTRY_W-1:0]            entry [BANKS][CALL_DEPTH];
  pointer_t [BANKS-1:0]          write_count;
  pointer_t [BANKS-1:0]          write_gray;
  pointer_t [BANKS-1:0]          land_gray;
  pointer_t [BANKS-1:0]          land_gray_sync;
  logic [BANKS-1:0]              bank_room;
  logic [ORDER_W-1:0]            call_order;        // call order across the banks

  mcdp_sync #(.WIDTH(BANKS * POINTER_W)) u_land_pointer (
    .clk (dclk),
    .d   (land_gray),
    .q   (land_gray_sync)
  );

  // Under the spacing rule a queue holds at most four calls. A call that finds its queue
  // full waits in the tracker.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_room[b] = ((write_count[b] - from_gray(land_gray_sync[b])) != pointer_t'(CALL_DEPTH));
      push_spare[b] = ((write_count[b] - from_gray(land_gray_sync[b])) <= pointer_t'(CALL_DEPTH - 2));
    end
  end

  assign push_room = bank_room;

  always_ff @(posedge dclk) begin
    if (push) begin
      entry[push_bank][write_count[push_bank][POINTER_W-2:0]] <= {push_slot, call_order, push_tag, push_place, push_has_place};
    end
  end

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
      call_order <= '0;
    end else begin
      call_order <= call_order + ORDER_W'(push);
      for (int b = 0; b < BANKS; b++) begin
        if (push && push_bank == b[0]) begin
          write_count[b] <= write_count[b] + pointer_t'(1);
          write_gray[b] <= to_gray(write_count[b] + pointer_t'(1));
        end
      end
    end
  end

  // BANK REQUESTS
  // The grant comes late in the cycle, so it is registered first and pops the head one edge
  // later. The top leaves at least three cycles between grants of one bank.
  pointer_t [BANKS-1:0] write_gray_sync;
  pointer_t [BANKS-1:0] write_sync_count;
  pointer_t [BANKS-1:0] request_count;
  pointer_t [BANKS-1:0] request_next;
  logic [BANKS-1:0]     grant_q;

  mcdp_sync #(.WIDTH(BANKS * POINTER_W)) u_write_pointer (
    .clk (fclk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_sync_count[b] = from_gray(write_gray_sync[b]);
      request_next[b] = request_count[b] + pointer_t'(grant_q[b]);
    end
  end

  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      grant_q <= '0;
      request_count <= '0;
      bank_req_valid <= '0;
    end else begin
      grant_q <= bank_req_grant;
      request_count <= request_next;
      for (int b = 0; b < BANKS; b++) begin
        bank_req_valid[b] <= (request_next[b] != write_sync_count[b]);
      end
    end
  end

  // Entries are read only once the synchronized write pointer covers them.
  always_ff @(posedge fclk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (request_next[b] != write_sync_count[b]) begin
        bank_req_slot[b] <= entry[b][request_next[b][POINTER_W-2:0]][ENTRY_W-1 -: WSLOT_W];
        bank_req_tag[b] <= entry[b][request_next[b][POINTER_W-2:0]][PLACE_W+1 +: TAG_W];
      end
    end
  end

  // LANDING
  // Lines of one bank land in the order of its calls, but the two banks' lines interleave in
  // grant order, so a line is matched by its tag against the oldest unlanded call of each
  // bank. A tag stands at both heads only after a late line or a deferred call, and then the
  // line goes to the head whose bank request was granted, or to the older call if both were.
  // The match is made at the pin and the place is registered with the line, because the
  // place enables a whole line of flops.
  pointer_t [BANKS-1:0]               land_count;
  logic [BANKS-1:0]                   land_pending;
  logic [BANKS-1:0]                   land_load;
  logic [BANKS-1:0]                   land_head_set;
  logic [BANKS-1:0][TAG_W-1:0]        land_head_tag;
  logic [BANKS-1:0][ORDER_W-1:0]      land_head_order;
  logic [BANKS-1:0][PLACES-1:0]       land_head_place;
  logic [BANKS-1:0]                   land_match;
  logic [BANKS-1:0]                   land_take_q;
  logic [ENTRY_W-1:0]                 land_entry [BANKS];

  // Only the tag compare is on the pin's path. Whether a head has been granted, and the
  // mask of the younger of two granted heads with one tag, are registered from the head
  // state of the next cycle.
  logic [BANKS-1:0]               land_granted;
  logic [BANKS-1:0]               land_keep;
  logic [BANKS-1:0]               land_enable;
  logic [BANKS-1:0]               next_set;
  logic [BANKS-1:0]               next_granted;
  logic [BANKS-1:0][TAG_W-1:0]    next_tag;
  logic [BANKS-1:0][ORDER_W-1:0]  next_order;
  logic [ORDER_W-1:0]             next_distance;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      next_set[b] = !land_take_q[b] && (land_head_set[b] || land_load[b]);
      next_granted[b] = (land_count[b] + pointer_t'(land_take_q[b])) != request_next[b];
      {next_order[b], next_tag[b]} = land_load[b] ? land_entry[b][ENTRY_W-WSLOT_W-1:PLACE_W+1]
                                                  : {land_head_order[b], land_head_tag[b]};
    end
    next_distance = next_order[1] - next_order[0];
  end

  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      land_granted <= '0;
      land_keep <= '1;
    end else begin
      land_granted <= next_granted;
      land_keep <= '1;
      if (&(next_set & next_granted) && next_tag[0] == next_tag[1]) begin
        land_keep[!next_distance[ORDER_W-1]] <= 1'b0;
      end
    end
  end

  // A head stays set for a cycle after its line is taken, and the other bank's line with
  // the same tag can come in that cycle, so the taken head is masked and lifts its mask
  // of the other. At most one head can then match.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      land_enable[b] = land_head_set[b] && !land_take_q[b] && land_granted[b] && (land_keep[b] || land_take_q[!b]);
      land_match[b] = wr_valid && land_enable[b] && wr_tag == land_head_tag[b];
    end
  end

  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      land_take_q <= '0;
      land_select <= '0;
    end else begin
      land_take_q <= land_match;
      land_select <= (land_head_place[0] & {PLACES{land_match[0]}})
                   | (land_head_place[1] & {PLACES{land_match[1]}});
    end
  end

  // A bank's head registers are loaded in the cycle after its landing. Lines of one bank
  // are at least three cycles apart.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      land_pending[b] = (land_count[b] != write_sync_count[b]);
      land_load[b] = !land_head_set[b] && land_pending[b];
      land_entry[b] = entry[b][land_count[b][POINTER_W-2:0]];
    end
  end

  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      land_count <= '0;
      land_gray <= '0;
      land_head_set <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (land_take_q[b]) begin
          land_count[b] <= land_count[b] + pointer_t'(1);
          land_gray[b] <= to_gray(land_count[b] + pointer_t'(1));
          land_head_set[b] <= 1'b0;
        end else if (land_load[b]) begin
          land_head_set[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge fclk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (land_load[b]) begin
        {land_head_order[b], land_head_tag[b]} <= land_entry[b][ENTRY_W-WSLOT_W-1:PLACE_W+1];
        for (int p = 0; p < PLACES; p++) begin
          land_head_place[b][p] <= land_entry[b][0] && land_entry[b][PLACE_W:1] == PLACE_W'(p);
        end
      end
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

  always_ff @(posedge fclk) begin
    reset_low <= !f_rst_n;
    if (!f_rst_n && reset_low) begin
      checks_on <= 1'b1;
    end
  end

  logic dclk_checks_on = 1'b0;
  logic dclk_reset_low = 1'b0;

  always_ff @(posedge dclk) begin
    dclk_reset_low <= !d_rst_n;
    if (!d_rst_n && dclk_reset_low) begin
      dclk_checks_on <= 1'b1;
    end
  end
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge dclk) begin
    if (dclk_checks_on && d_rst_n) begin
      assert (!push || bank_room[push_bank])
        else $error("write call of bank %0d pushed into a full call queue", push_bank);
    end
  end

  logic [BANKS-1:0] grant_qq;

  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      grant_qq <= '0;
    end else begin
      grant_qq <= grant_q;
    end
  end

  always_ff @(posedge fclk) begin
    if (checks_on && f_rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!bank_req_grant[b] || bank_req_valid[b])
          else $error("bank %0d grant without a bank request", b);
        assert (!bank_req_grant[b] || !(grant_q[b] || grant_qq[b]))
          else $error("bank %0d grants less than three cycles apart", b);
        assert (!land_take_q[b] || land_count[b] != request_count[b])
          else $error("bank %0d write line arrived without a granted bank request", b);
      end
      assert (!wr_valid || |land_match)
        else $error("write line with tag %0d matches no waiting call", wr_tag);
      assert (!(&land_match))
        else $error("write line with tag %0d matches both bank heads", wr_tag);
    end
  end
`endif

endmodule
