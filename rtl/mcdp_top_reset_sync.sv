// Reset synchronizer of the top for the regional clock gates' force. Its
// output is the last stage alone, so that the reset input reaches the
// gates' enables only through flip-flops; the stages' asynchronous clear
// still takes the output low at once. In a simulation that starts with the
// input low, which gives no falling edge, the first clock edge clears the
// stages, and the gate opens one edge later, which the reset's length
// covers.
module mcdp_top_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,   // asynchronous, low active
  output logic rst_n_out   // asserted with the input, released synchronously to clk
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  assign rst_n_out = stage[STAGES-1];

endmodule
