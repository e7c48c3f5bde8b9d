// Free-running clock with a real period and a start phase.
module mcdp_tb_clock #(
  parameter real PERIOD_NS = 1.0,
  parameter real PHASE_NS = 0.0,
  parameter string PERIOD_PLUSARG = ""
) (
  output logic clock
);

  real period_ns = PERIOD_NS;

  // Edges fall on the nearest picosecond of the exact times, so the mean
  // period stays exact while each half period may differ by 1 ps.
  initial begin
    real next_edge;
    real plusarg_period;

    if (PERIOD_PLUSARG != "" && $value$plusargs({PERIOD_PLUSARG, "=%f"}, plusarg_period)) period_ns = plusarg_period;
    clock = 1'b0;
    next_edge = PHASE_NS + period_ns / 2.0;
    forever begin
      #(next_edge - $realtime);
      clock = ~clock;
      next_edge = next_edge + period_ns / 2.0;
    end
  end

endmodule
