// Read return buffer from dclk into fclk, with line reservation and the read permit.
module mcdp_subch_return_buf
  import mcdp_pkg::*;
(
  // DCLK SIDE
  input  logic                 dclk,
  input  logic                 d_rst_n,
  input  logic                 flush_active,
  input  logic                 call_valid,        // read call accepted this cycle
  output logic                 call_has_data,
  output logic                 call_without_permit,
  output logic                 sch_rd_permit,
  output logic [3:0]           lines_reserved,
  input  logic                 line_valid,
  input  logic                 line_has_data,
  input  logic                 line_port,
  input  logic [RSLOT_W-1:0]   line_slot,
  input  logic                 line_error,
  input  logic [LINE_BITS-1:0] line_data,

  // FCLK SIDE
  input  logic                 fclk,
  input  logic                 f_rst_n,
  output logic                 rd_req,
  output logic                 rd_req_port,
  input  logic                 rd_grant,
  output logic                 rd_valid,
  output logic                 rd_port,
  output logic [RSLOT_W-1:0]   rd_slot,
  output logic                 rd_error,
  output logic [LINE_BITS-1:0] rd_data
);

  // A call reaches the reservation four edges after the permit register it was allowed by:
  // the top's port register, the scheduler's edge, the top's call register and our own.
  localparam int PERMIT_DELAY = 4;
  localparam int DATA_W = $clog2(RETURN_DEPTH) + 1;
  // A record waits for every read of the subchannel that the top's read counts allow.
  localparam int META_DEPTH = 2 ** $clog2(PORT_COUNT * READ_CAP);
  localparam int META_W = $clog2(META_DEPTH) + 1;

  typedef struct packed {
    logic               port;
    logic [RSLOT_W-1:0] slot;
    logic               error;
    logic               has_data;
  } meta_t;

  // RESERVATION
  logic [DATA_W-1:0]       reserve_count;
  logic [DATA_W-1:0]       freed_gray;
  logic [DATA_W-1:0]       freed_gray_sync;
  logic [DATA_W-1:0]       freed_count;
  logic [DATA_W-1:0]       reserved;
  logic [PERMIT_DELAY-2:0] permit_older;
  logic [PERMIT_DELAY-1:0] permit_window;    // bit i: permit register of i+1 edges ago
  logic [1:0]              promised;         // permits still able to bring a call
  logic                    reserve_now;

  mcdp_sync #(.WIDTH(DATA_W)) u_freed_pointer (
    .clk (dclk),
    .d   (freed_gray),
    .q   (freed_gray_sync)
  );

  // The decoded count is registered to keep the Gray decode off the reservation path,
  // which only delays a release by a cycle.
  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      freed_count <= '0;
    end else begin
      for (int i = 0; i < DATA_W; i++) begin
        freed_count[i] <= ^(freed_gray_sync >> i);
      end
    end
  end

  assign reserved = reserve_count - freed_count;
  assign permit_window = {permit_older, sch_rd_permit};
  assign promised = 2'(permit_window[0]) + 2'(permit_window[1]) + 2'(permit_window[2]);

  // A permitted call always gets a line. Any other call gets one only where no permitted
  // call can still need it, and otherwise returns an error line without data.
  assign call_has_data = permit_window[PERMIT_DELAY-1]
                         || ((reserved + DATA_W'(promised)) < DATA_W'(RETURN_DEPTH));
  assign call_without_permit = call_valid && !permit_window[PERMIT_DELAY-1];
  assign reserve_now = call_valid && call_has_data;

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      reserve_count <= '0;
      sch_rd_permit <= 1'b0;
      permit_older <= '0;
      lines_reserved <= '0;
    end else begin
      if (reserve_now) begin
        reserve_count <= reserve_count + DATA_W'(1);
      end
      // The permit rises only the edge after flush_req falls, so the two are never 1 together.
      sch_rd_permit <= !flush_active
                       && (reserved + DATA_W'(reserve_now) + DATA_W'(promised)) < DATA_W'(RETURN_DEPTH);
      permit_older <= permit_window[PERMIT_DELAY-2:0];
      lines_reserved <= (reserved > DATA_W'(15)) ? 4'd15 : reserved[3:0];
    end
  end

  // RING WRITE
  meta_t                meta [META_DEPTH];
  logic [LINE_BITS-1:0] data [RETURN_DEPTH];
  logic [META_W-1:0]    meta_write;
  logic [META_W-1:0]    meta_write_gray;
  logic [DATA_W-2:0]    data_write;

  always_ff @(posedge dclk) begin
    if (line_valid) begin
      meta[meta_write[META_W-2:0]] <= {line_port, line_slot, line_error || !line_has_data, line_has_data};
    end
    if (line_valid && line_has_data) begin
      data[data_write] <= line_data;
    end
  end

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      meta_write <= '0;
      meta_write_gray <= '0;
      data_write <= '0;
    end else if (line_valid) begin
      meta_write <= meta_write + META_W'(1);
      meta_write_gray <= (meta_write + META_W'(1)) ^ ((meta_write + META_W'(1)) >> 1);
      if (line_has_data) begin
        data_write <= data_write + (DATA_W-1)'(1);
      end
    end
  end

  // RETURN
  logic [META_W-1:0] meta_write_sync;
  logic [META_W-1:0] meta_sync_count;
  logic [META_W-1:0] meta_read;
  logic [DATA_W-1:0] data_read;
  logic              head_exists;
  logic              take;
  meta_t             head;

  mcdp_sync #(.WIDTH(META_W)) u_meta_pointer (
    .clk (fclk),
    .d   (meta_write_gray),
    .q   (meta_write_sync)
  );

  always_comb begin
    meta_sync_count[META_W-1] = meta_write_sync[META_W-1];
    for (int i = META_W - 2; i >= 0; i--) begin
      meta_sync_count[i] = meta_sync_count[i+1] ^ meta_write_sync[i];
    end
  end

  // The grant arrives late in the cycle, so it is registered at the pin and takes the head one
  // edge later. Values for the pop are read ahead and only picked by the registered grant.
  logic              grant_q;
  logic [META_W-1:0] meta_read_after;
  logic              after_exists;
  logic              after_port;
  logic              after_has_data;
  logic              load_head;         // head line loaded into the output registers
  logic              load_has_data;

  assign head_exists = (meta_read != meta_sync_count);
  assign head = meta[meta_read[META_W-2:0]];
  assign meta_read_after = meta_read + META_W'(1);
  assign after_exists = (meta_read_after != meta_sync_count);
  assign after_port = meta[meta_read_after[META_W-2:0]].port;
  assign after_has_data = meta[meta_read_after[META_W-2:0]].has_data;
  assign take = grant_q;

  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      grant_q <= 1'b0;
    end else begin
      grant_q <= rd_grant;
    end
  end

  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      meta_read <= '0;
      data_read <= '0;
      freed_gray <= '0;
      rd_req <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      if (take) begin
        meta_read <= meta_read_after;
      end
      if (take && load_has_data) begin
        data_read <= data_read + DATA_W'(1);
        freed_gray <= (data_read + DATA_W'(1)) ^ ((data_read + DATA_W'(1)) >> 1);
      end
      rd_req <= take ? after_exists : head_exists;
      rd_valid <= take;
    end
  end

  // The head line is loaded every cycle it exists, so the grant steers only the valid bit
  // and the pointers. The load enable and the data mask are registered a cycle ahead,
  // because they fan out to every bit of the line.
  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      load_head <= 1'b0;
    end else begin
      load_head <= take ? after_exists : head_exists;
    end
  end

  always_ff @(posedge fclk) begin
    load_has_data <= take ? after_has_data : head.has_data;
  end

  always_ff @(posedge fclk) begin
    if (load_head) begin
      rd_port <= head.port;
      rd_slot <= head.slot;
      rd_error <= head.error;
      rd_data <= data[data_read[DATA_W-2:0]] & {LINE_BITS{load_has_data}};
    end
  end

  always_ff @(posedge fclk) begin
    rd_req_port <= take ? after_port : head.port;
  end

  // CHECKS
`ifndef SYNTHESIS
  // Checks wait until the reset has been low at two edges in a row. From a random start
  // the reset register may read low for one edge while the top's synchronizer is still
  // random, and the top's side then runs that edge out of reset.
  /* verilator lint_off PROCASSINIT */
  logic dclk_checks_on = 1'b0;
  logic dclk_reset_low = 1'b0;

  always_ff @(posedge dclk) begin
    dclk_reset_low <= !d_rst_n;
    if (!d_rst_n && dclk_reset_low) begin
      dclk_checks_on <= 1'b1;
    end
  end
  /* verilator lint_on PROCASSINIT */

  /* verilator lint_off PROCASSINIT */
  logic fclk_checks_on = 1'b0;
  logic fclk_reset_low = 1'b0;

  always_ff @(posedge fclk) begin
    fclk_reset_low <= !f_rst_n;
    if (!f_rst_n && fclk_reset_low) begin
      fclk_checks_on <= 1'b1;
    end
  end
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge dclk) begin
    if (dclk_checks_on && d_rst_n) begin
      assert (reserved <= DATA_W'(RETURN_DEPTH))
        else $error("return buffer reserved beyond its depth");
      assert (!(call_valid && permit_window[PERMIT_DELAY-1]) || reserved < DATA_W'(RETURN_DEPTH))
        else $error("permitted read call found no return line");
    end
  end

  always_ff @(posedge fclk) begin
    if (fclk_checks_on && f_rst_n) begin
      assert (!take || head_exists)
        else $error("read grant without a waiting line");
      assert (!rd_grant || !take)
        else $error("read grants in adjacent cycles");
    end
  end
`endif

endmodule
