// Reset synchronizer with asynchronous assertion and synchronous release.
module mcdp_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,   // asynchronous, low active
  output logic rst_n_out   // released synchronously to clk
);

  logic [STAGES-1:0] stage;

  // These are the only flops of the design with an asynchronous clear.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // The output is the last stage alone, so the input reaches the logic only through these
  // flops. A simulation that starts with the input low sees no falling edge, and the first
  // clock edge clears the stages instead of the input's level.
  assign rst_n_out = stage[STAGES-1];

endmodule
