// Gate controller: registered enables of the twelve regional clock gates.
module mcdp_top_gate_ctrl
  import mcdp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   force_on,        // any reset, cleanup or their tail
  input  logic                   group_need,
  input  logic [SUBCH_COUNT-1:0] subch_need,
  output logic [3:0]             group_enable,    // RB0, WB0, WB1, RB1
  output logic [SUBCH_COUNT-1:0] subch_enable
);

  // The group gates carry traffic of both ports and every subchannel, so
  // they share one condition. It is held a few cycles to let the bus stages
  // behind the last SRAM read empty.
  localparam int GROUP_TAIL = 4;

  logic [2:0] group_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_tail <= 3'(GROUP_TAIL);
    end else if (group_need) begin
      group_tail <= 3'(GROUP_TAIL);
    end else if (group_tail != '0) begin
      group_tail <= group_tail - 1'b1;
    end
  end

  // ENABLE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_enable <= '1;
      subch_enable <= '1;
    end else begin
      group_enable <= {4{force_on || group_need || group_tail != '0}};
      subch_enable <= {SUBCH_COUNT{force_on}} | subch_need;
    end
  end

endmodule
