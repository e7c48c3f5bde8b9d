// Error counters, sticky bits and status of the partition, kept in dclk and read from fclk.
module mcdp_subch_errors
  import mcdp_pkg::*;
(
  // DCLK SIDE
  input  logic        dclk,
  input  logic        d_rst_n,
  input  logic        late_write,
  input  logic        spacing_breach,
  input  logic        bad_call,
  input  logic        call_without_permit,
  input  logic        corrected,
  input  logic        uncorrectable,
  input  logic [5:0]  entries_in_use,
  input  logic        flush_req,
  input  logic [3:0]  lines_reserved,

  // FCLK SIDE
  input  logic        fclk,
  input  logic        f_rst_n,
  input  logic        cfg_sel,
  input  logic        cfg_write,
  input  logic [2:0]  cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,       // fields sit in the low bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] cfg_rdata
);

  localparam int ERR_BITS = 6;
  localparam int COUNTERS = 4;
  localparam int COUNT_W = 16;

  // Register indexes
  localparam logic [2:0] INDEX_ERR = 3'd0;
  localparam logic [2:0] INDEX_LATE = 3'd1;
  localparam logic [2:0] INDEX_STATUS = 3'd5;

  typedef struct packed {
    logic [ERR_BITS-1:0]               err;
    logic [COUNTERS-1:0][COUNT_W-1:0]  count;   // late, corrected, uncorrectable, call errors
    logic [5:0]                        in_use;
    logic                              flush_req;
    logic [3:0]                        reserved;
  } snapshot_t;

  // REGISTER ACCESS
  // The access is registered at the pins, because the read mux and the write decode do not fit
  // behind the pin budget. Writes take effect and cfg_rdata follows one edge later.
  logic                access_sel;
  logic                access_write;
  logic [2:0]          access_addr;
  logic [ERR_BITS-1:0] access_wdata;

  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      access_sel <= 1'b0;
    end else begin
      access_sel <= cfg_sel;
    end
  end

  always_ff @(posedge fclk) begin
    access_write <= cfg_write;
    access_addr  <= cfg_addr;
    access_wdata <= cfg_wdata[ERR_BITS-1:0];
  end

  // CLEAR REQUESTS
  // Writes from fclk are gathered and handed to dclk one batch at a time.
  logic [ERR_BITS-1:0] clear_err_pending;
  logic [COUNTERS-1:0] clear_count_pending;
  logic [ERR_BITS-1:0] clear_err_sent;
  logic [COUNTERS-1:0] clear_count_sent;
  logic                clear_toggle;
  logic                clear_done_sync;
  logic                clear_idle;
  logic                cfg_clear;
  logic [ERR_BITS-1:0] write_err_mask;
  logic [COUNTERS-1:0] write_count_mask;

  // Write strobes are registered first, and a read in the next cycle sees the clear
  // through the read mux.
  assign cfg_clear = access_sel && access_write;

  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      write_err_mask <= '0;
      write_count_mask <= '0;
    end else begin
      write_err_mask <= (cfg_clear && access_addr == INDEX_ERR) ? access_wdata : '0;
      for (int i = 0; i < COUNTERS; i++) begin
        write_count_mask[i] <= cfg_clear && (access_addr == INDEX_LATE + 3'(i));
      end
    end
  end

  assign clear_idle = (clear_done_sync == clear_toggle);

  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      clear_err_pending <= '0;
      clear_count_pending <= '0;
      clear_toggle <= 1'b0;
    end else if (clear_idle && (clear_err_pending != '0 || clear_count_pending != '0)) begin
      clear_err_pending <= write_err_mask;
      clear_count_pending <= write_count_mask;
      clear_toggle <= !clear_toggle;
    end else begin
      clear_err_pending <= clear_err_pending | write_err_mask;
      clear_count_pending <= clear_count_pending | write_count_mask;
    end
  end

  always_ff @(posedge fclk) begin
    if (clear_idle && (clear_err_pending != '0 || clear_count_pending != '0)) begin
      clear_err_sent <= clear_err_pending;
      clear_count_sent <= clear_count_pending;
    end
  end

  // DCLK COUNTERS
  logic                              clear_toggle_sync;
  logic                              clear_done;
  logic                              clear_now;
  logic [ERR_BITS-1:0]               err;
  logic [COUNTERS-1:0][COUNT_W-1:0]  count;
  logic [ERR_BITS-1:0]               err_events;
  logic [COUNTERS-1:0]               count_events;

  mcdp_sync u_clear_toggle (
    .clk (dclk),
    .d   (clear_toggle),
    .q   (clear_toggle_sync)
  );

  assign clear_now = (clear_toggle_sync != clear_done);
  assign err_events = {uncorrectable, corrected, call_without_permit, bad_call, spacing_breach, late_write};
  assign count_events = {bad_call || spacing_breach || call_without_permit, uncorrectable, corrected, late_write};

  // The clear masks are stable from fclk for as long as the toggles differ.
  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      clear_done <= 1'b0;
      err <= '0;
      count <= '0;
    end else begin
      clear_done <= clear_toggle_sync;
      for (int b = 0; b < ERR_BITS; b++) begin
        if (err_events[b]) begin
          err[b] <= 1'b1;
        end else if (clear_now && clear_err_sent[b]) begin
          err[b] <= 1'b0;
        end
      end
      for (int i = 0; i < COUNTERS; i++) begin
        if (clear_now && clear_count_sent[i]) begin
          count[i] <= COUNT_W'(count_events[i]);
        end else if (count_events[i] && count[i] != '1) begin
          count[i] <= count[i] + COUNT_W'(1);
        end
      end
    end
  end

  // SNAPSHOT
  // dclk copies its registers into a holding register and flips a toggle. fclk copies the
  // holding register into its mirror and answers, which starts the next copy.
  snapshot_t snapshot;
  logic      snapshot_toggle;
  logic      snapshot_clear_done;   // clear handshake state when the copy was taken
  logic      snapshot_ack;
  logic      snapshot_ack_sync;

  mcdp_sync u_snapshot_ack (
    .clk (dclk),
    .d   (snapshot_ack),
    .q   (snapshot_ack_sync)
  );

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      snapshot_toggle <= 1'b0;
    end else if (snapshot_ack_sync == snapshot_toggle) begin
      snapshot_toggle <= !snapshot_toggle;
    end
  end

  always_ff @(posedge dclk) begin
    if (snapshot_ack_sync == snapshot_toggle) begin
      snapshot.err <= err;
      snapshot.count <= count;
      snapshot.in_use <= entries_in_use;
      snapshot.flush_req <= flush_req;
      snapshot.reserved <= lines_reserved;
      snapshot_clear_done <= clear_done;
    end
  end

  // FCLK MIRROR
  // A copy taken before dclk applied the last clear is dropped, so a read that follows a
  // clear never shows the cleared values again.
  logic      snapshot_toggle_sync;
  snapshot_t mirror;
  logic      snapshot_current;

  mcdp_sync u_snapshot_toggle (
    .clk (fclk),
    .d   (snapshot_toggle),
    .q   (snapshot_toggle_sync)
  );

  mcdp_sync u_clear_done (
    .clk (fclk),
    .d   (clear_done),
    .q   (clear_done_sync)
  );

  assign snapshot_current = (snapshot_clear_done == clear_toggle)
                            && (clear_err_pending == '0) && (clear_count_pending == '0)
                            && (write_err_mask == '0) && (write_count_mask == '0);

  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      snapshot_ack <= 1'b0;
      mirror <= '0;
    end else begin
      if (snapshot_toggle_sync != snapshot_ack) begin
        snapshot_ack <= snapshot_toggle_sync;
      end
      if (snapshot_toggle_sync != snapshot_ack && snapshot_current) begin
        mirror <= snapshot;
      end else begin
        mirror.err <= mirror.err & ~write_err_mask;
        for (int i = 0; i < COUNTERS; i++) begin
          if (write_count_mask[i]) begin
            mirror.count[i] <= '0;
          end
        end
      end
    end
  end

  // READ
  // The addressed word is registered every cycle, which keeps the strobe off this path.
  snapshot_t view;

  always_comb begin
    view = mirror;
    view.err = mirror.err & ~write_err_mask;
    for (int i = 0; i < COUNTERS; i++) begin
      if (write_count_mask[i]) begin
        view.count[i] = '0;
      end
    end
  end

  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      cfg_rdata <= '0;
    end else begin
      case (access_addr)
        INDEX_ERR: cfg_rdata <= 32'(view.err);
        3'd1: cfg_rdata <= 32'(view.count[0]);
        3'd2: cfg_rdata <= 32'(view.count[1]);
        3'd3: cfg_rdata <= 32'(view.count[2]);
        3'd4: cfg_rdata <= 32'(view.count[3]);
        INDEX_STATUS: cfg_rdata <= {19'd0, view.reserved, view.flush_req, 2'd0, view.in_use};
        default: cfg_rdata <= '0;
      endcase
    end
  end

endmodule
