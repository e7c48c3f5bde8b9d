// Reset synchronizers, channel reset tracking and cleanup timing.
module mcdp_top_reset
  import mcdp_pkg::*;
(
  input  logic                     fclk,
  input  logic                     fclk_rst_n,
  input  logic [CHANNEL_COUNT-1:0] dclk,
  input  logic [CHANNEL_COUNT-1:0] dclk_rst_n,
  output logic                     frst_n,
  output logic [CHANNEL_COUNT-1:0] drst_n,

  // CHANNEL RESETS SEEN IN FCLK
  input  logic [SUBCH_COUNT-1:0]   in_reset,       // from the partitions
  output logic [SUBCH_COUNT-1:0]   blocked,        // in reset or waiting for cleanup
  output logic                     hold,           // no allocation, ports not ready
  output logic                     cleanup,
  output logic [SUBCH_COUNT-1:0]   cleanup_mask,
  output logic                     force_on
);

  // Lines, credits and grants of a partition still on their way when it
  // entered reset are given this many cycles to land before cleanup.
  localparam int SETTLE = 16;
  // Gates stay forced on this long after the last reset or cleanup.
  localparam int FORCE_TAIL = 8;

  // SYNCHRONIZERS
  mcdp_reset_sync u_fclk_sync (
    .clk       (fclk),
    .rst_n_in  (fclk_rst_n),
    .rst_n_out (frst_n)
  );

  logic [CHANNEL_COUNT-1:0] channel_rst_n;
  logic [CHANNEL_COUNT-1:0] channel_fclk_n;
  logic [CHANNEL_COUNT-1:0] channel_seen_n;

  for (genvar c = 0; c < CHANNEL_COUNT; c++) begin : g_channel
    assign channel_rst_n[c] = fclk_rst_n && dclk_rst_n[c];

    mcdp_reset_sync u_dclk_sync (
      .clk       (dclk[c]),
      .rst_n_in  (channel_rst_n[c]),
      .rst_n_out (drst_n[c])
    );

    // The channel reset also reaches fclk, where it only forces the gates
    // on. Its assertion is asynchronous, so it passes a second synchronizer.
    // The block reset forces the gates through frst_n and is left out here.
    mcdp_reset_sync u_fclk_view (
      .clk       (fclk),
      .rst_n_in  (dclk_rst_n[c]),
      .rst_n_out (channel_fclk_n[c])
    );
  end

  mcdp_sync #(
    .WIDTH (CHANNEL_COUNT)
  ) u_channel_sync (
    .clk (fclk),
    .d   (channel_fclk_n),
    .q   (channel_seen_n)
  );

  // PARTITION RESETS
  // in_reset is registered at the pins before any logic uses it, and
  // in_reset_last follows it for the rise. Both start at 1 so that a block
  // reset itself triggers no cleanup. A rise restarts the settle count, also
  // in its last cycle.
  logic [SUBCH_COUNT-1:0] in_reset_q;
  logic [SUBCH_COUNT-1:0] in_reset_last;
  logic [SUBCH_COUNT-1:0] rising;
  logic [SUBCH_COUNT-1:0] pending;
  logic [4:0]             settle;
  logic                   settle_done;

  // A channel reset always clears both partitions of the channel, so both
  // are cleaned up together, whichever reports first.
  always_comb begin
    for (int c = 0; c < CHANNEL_COUNT; c++) begin
      rising[2*c +: 2] = {2{(in_reset_q[2*c +: 2] & ~in_reset_last[2*c +: 2]) != 2'b00}};
    end
  end
  assign settle_done = settle == 5'd1;

  always_ff @(posedge fclk) begin
    if (!frst_n) begin
      in_reset_q    <= '1;
      in_reset_last <= '1;
      pending       <= '0;
      settle        <= '0;
      cleanup       <= 1'b0;
      cleanup_mask  <= '0;
    end else begin
      in_reset_q    <= in_reset;
      in_reset_last <= in_reset_q;
      if (settle_done && rising == '0) begin
        pending <= '0;
      end else begin
        pending <= pending | rising;
      end
      if (rising != '0) begin
        settle <= 5'(SETTLE);
      end else if (settle != '0) begin
        settle <= settle - 1'b1;
      end
      cleanup      <= settle_done && rising == '0;
      cleanup_mask <= pending;
    end
  end

  assign blocked = in_reset_q | pending;

  // HOLD AND FORCE
  // A partition in reset, pending or in cleanup holds the ports. The force
  // takes a copy of that register, placed near the gate controller, so that
  // the pin registers and the pending flags stay off the enables. The
  // channel synchronizers have forced the gates on before a partition can
  // report its reset, so the copy's extra edge opens no gap.
  logic [3:0] force_tail;
  logic       hold_force;    // copy of hold
  logic       any_reset;

  always_ff @(posedge fclk) begin
    if (!frst_n) begin
      hold       <= 1'b1;
      hold_force <= 1'b1;
    end else begin
      hold       <= in_reset_q != '0 || pending != '0 || cleanup;
      hold_force <= in_reset_q != '0 || pending != '0 || cleanup;
    end
  end

  assign any_reset = !frst_n || channel_seen_n != '1 || hold_force;

  always_ff @(posedge fclk) begin
    if (any_reset) begin
      force_tail <= 4'(FORCE_TAIL);
    end else if (force_tail != '0) begin
      force_tail <= force_tail - 1'b1;
    end
  end

  assign force_on = any_reset || force_tail != '0;

endmodule
