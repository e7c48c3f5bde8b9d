// Request crossing from fclk into dclk and credit return back into fclk.
module mcdp_subch_req_cdc
  import mcdp_pkg::*;
#(
  parameter int TRACKER_DEPTH = mcdp_pkg::TRACKER_DEPTH
) (
  // FCLK SIDE
  input  logic                   fclk,
  input  logic                   f_rst_n,
  input  logic                   req_valid,
  input  logic                   req_write,
  input  logic                   req_port,
  input  logic [RSLOT_W-1:0]     req_slot,
  input  logic [LINE_ADDR_W-1:0] req_addr,
  input  logic [SECTOR_W-1:0]    req_sector,
  output logic                   credit_return,

  // DCLK SIDE
  input  logic                   dclk,
  input  logic                   d_rst_n,
  output logic                   head_valid,
  output logic                   head_write,
  output logic                   head_port,
  output logic [RSLOT_W-1:0]     head_slot,
  output logic [LINE_ADDR_W-1:0] head_addr,
  output logic [SECTOR_W-1:0]    head_sector,
  input  logic                   pop,
  input  logic [2:0]             release_count    // tracker entries freed this cycle
);

  // The FIFO has a place for each of the top's CREDIT_COUNT credits. No bound by the clock
  // rates holds fewer: credits that come back while a burst still arrives are spent again at
  // once, and the tracker's entry lifetimes have no floor.
  localparam int CREDITS = TRACKER_DEPTH + REQ_FIFO_DEPTH;
  localparam int COUNT_MOD = 2 * CREDITS;
  localparam int POINTER_W = $clog2(COUNT_MOD);
  localparam int GRAY_OFFSET = ((2 ** POINTER_W) - COUNT_MOD) / 2;
  localparam int ENTRY_W = 1 + 1 + RSLOT_W + LINE_ADDR_W + SECTOR_W;
  localparam int CREDIT_W = 6;

  typedef logic [POINTER_W-1:0] pointer_t;

  // A pointer runs over COUNT_MOD values and is sent as the middle run of a reflected Gray
  // code, whose first and last codes differ in one bit, so the wrap is a one-bit change too.
  function automatic pointer_t to_gray(input pointer_t count);
    pointer_t shifted;
    shifted = count + pointer_t'(GRAY_OFFSET);
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t binary;
    binary[POINTER_W-1] = gray[POINTER_W-1];
    for (int i = POINTER_W - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary - pointer_t'(GRAY_OFFSET);
  endfunction

  function automatic pointer_t next_count(input pointer_t count);
    return (count == pointer_t'(COUNT_MOD - 1)) ? '0 : count + pointer_t'(1);
  endfunction

  function automatic int unsigned entry_index(input pointer_t count);
    return (count >= pointer_t'(CREDITS)) ? int'(count) - CREDITS : int'(count);
  endfunction

  // INPUT REGISTERS
  // The port arrives late in the cycle and the FIFO write enables fan out to a whole entry.
  // The request is taken every cycle and used only with request_valid, so that req_valid
  // does not drive its load enables either.
  logic               request_valid;
  logic [ENTRY_W-1:0] request;

  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  always_ff @(posedge fclk) begin
    request <= {req_write, req_port, req_slot, req_addr, req_sector};
  end

  // FIFO WRITE
  logic [ENTRY_W-1:0] entry [CREDITS];
  pointer_t           write_count;
  pointer_t           write_gray;

  // The count has more values than the FIFO has places, so the write is also held to an index
  // inside the array. No count that reset and next_count can reach is turned away.
  always_ff @(posedge fclk) begin
    if (request_valid && entry_index(write_count) < CREDITS) begin
      entry[entry_index(write_count)] <= request;
    end
  end

  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      write_count <= '0;
      write_gray <= to_gray('0);
    end else if (request_valid) begin
      write_count <= next_count(write_count);
      write_gray <= to_gray(next_count(write_count));
    end
  end

  // FIFO READ
  pointer_t write_gray_sync;
  pointer_t read_count;

  mcdp_sync #(.WIDTH(POINTER_W)) u_write_pointer (
    .clk (dclk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign head_valid = (read_count != from_gray(write_gray_sync));
  assign {head_write, head_port, head_slot, head_addr, head_sector} = entry[entry_index(read_count)];

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      read_count <= '0;
    end else if (pop && head_valid) begin
      read_count <= next_count(read_count);
    end
  end

  // CREDIT COUNT
  // Releases arrive up to four per cycle, while the Gray count may step once per cycle.
  logic [CREDIT_W-1:0] release_pending;
  logic [CREDIT_W-1:0] release_total;
  logic [CREDIT_W-1:0] credit_count;
  logic [CREDIT_W-1:0] credit_gray;

  assign release_total = release_pending + CREDIT_W'(release_count);

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      release_pending <= '0;
      credit_count <= '0;
      credit_gray <= '0;
    end else if (release_total != '0) begin
      release_pending <= release_total - CREDIT_W'(1);
      credit_count <= credit_count + CREDIT_W'(1);
      credit_gray <= (credit_count + CREDIT_W'(1)) ^ ((credit_count + CREDIT_W'(1)) >> 1);
    end
  end

  // CREDIT PULSES
  logic [CREDIT_W-1:0] credit_gray_sync;
  logic [CREDIT_W-1:0] credit_seen;
  logic [CREDIT_W-1:0] credit_sync_count;

  mcdp_sync #(.WIDTH(CREDIT_W)) u_credit_count (
    .clk (fclk),
    .d   (credit_gray),
    .q   (credit_gray_sync)
  );

  always_comb begin
    credit_sync_count[CREDIT_W-1] = credit_gray_sync[CREDIT_W-1];
    for (int i = CREDIT_W - 2; i >= 0; i--) begin
      credit_sync_count[i] = credit_sync_count[i+1] ^ credit_gray_sync[i];
    end
  end

  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      credit_seen <= '0;
      credit_return <= 1'b0;
    end else begin
      credit_return <= (credit_seen != credit_sync_count);
      if (credit_seen != credit_sync_count) begin
        credit_seen <= credit_seen + CREDIT_W'(1);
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

  always_ff @(posedge dclk) begin
    reset_low <= !d_rst_n;
    if (!d_rst_n && reset_low) begin
      checks_on <= 1'b1;
    end
  end
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge dclk) begin
    if (checks_on && d_rst_n) begin
      assert (release_pending <= CREDIT_W'(TRACKER_DEPTH))
        else $error("credit release backlog beyond the tracker's entries");
    end
  end

  // The fill is read across the crossing, which only a simulation can do. Each write is
  // judged at its own edge against the read count of that instant. A fill sampled after the
  // write misses a full crossing that the dclk side pops before the next fclk edge.
  pointer_t fill;

  assign fill = (write_count >= read_count) ? write_count - read_count
                                            : write_count + pointer_t'(COUNT_MOD) - read_count;

  always_ff @(posedge fclk) begin
    if (checks_on && f_rst_n && d_rst_n && request_valid) begin
      assert (fill < pointer_t'(CREDITS))
        else $error("request written into a full crossing, %0d of its %0d places taken", fill, CREDITS);
    end
  end
`endif

endmodule
