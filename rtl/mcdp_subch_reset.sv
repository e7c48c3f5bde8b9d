// Reset handshake that holds both sides of every partition crossing in reset together.
module mcdp_subch_reset (
  input  logic fclk,
  input  logic frst_n,
  input  logic dclk,
  input  logic drst_n,
  output logic f_rst_n,   // fclk side, also drives in_reset
  output logic d_rst_n    // dclk side
);

  localparam int HOLD_CYCLES = 2;

  // FCLK SIDE
  logic f_wait;          // fclk reset not yet seen by the dclk side
  logic f_dclk_reset;

  mcdp_sync u_dclk_reset_to_fclk (
    .clk (fclk),
    .d   (!d_rst_n),
    .q   (f_dclk_reset)
  );

  always_ff @(posedge fclk) begin
    if (!frst_n) begin
      f_wait <= 1'b1;
      f_rst_n <= 1'b0;
    end else begin
      if (f_dclk_reset) begin
        f_wait <= 1'b0;
      end
      f_rst_n <= !(f_wait || f_dclk_reset);
    end
  end

  // DCLK SIDE
  // The dclk side stays in reset until it has seen the fclk side in reset, and two cycles
  // longer, so that its pointer synchronizers hold the cleared fclk pointers on release.
  logic       d_fclk_wait;
  logic       d_fclk_reset;
  logic       d_wait;
  logic [1:0] d_hold;

  mcdp_sync #(.WIDTH(2)) u_fclk_reset_to_dclk (
    .clk (dclk),
    .d   ({f_wait, !f_rst_n}),
    .q   ({d_fclk_wait, d_fclk_reset})
  );

  always_ff @(posedge dclk) begin
    if (!drst_n || d_fclk_wait) begin
      d_wait <= 1'b1;
      d_hold <= '0;
      d_rst_n <= 1'b0;
    end else if (d_wait) begin
      if (d_fclk_reset) begin
        d_wait <= 1'b0;
      end
    end else if (d_hold != 2'(HOLD_CYCLES)) begin
      d_hold <= d_hold + 2'd1;
    end else begin
      d_rst_n <= 1'b1;
    end
  end

endmodule
