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

  // A partition's register copy in fclk lags its dclk side by up to about 27 cycles after
  // the partition's last credit or read has come back, so its gate stays open that long.
  localparam int SUBCH_TAIL = 31;

  logic [2:0] group_tail;
  logic [SUBCH_COUNT-1:0][4:0] subch_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_tail <= 3'(GROUP_TAIL);
    end else if (group_need) begin
      group_tail <= 3'(GROUP_TAIL);
    end else if (group_tail != '0) begin
      group_tail <= group_tail - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SUBCH_COUNT; s++) begin
      if (!rst_n || force_on || subch_need[s]) begin
        subch_tail[s] <= 5'(SUBCH_TAIL);
      end else if (subch_tail[s] != '0) begin
        subch_tail[s] <= subch_tail[s] - 1'b1;
      end
    end
  end

  // ENABLE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_enable <= '1;
      subch_enable <= '1;
    end else begin
      group_enable <= {4{force_on || group_need || group_tail != '0}};
      for (int s = 0; s < SUBCH_COUNT; s++) begin
        subch_enable[s] <= force_on || subch_need[s] || subch_tail[s] != '0;
      end
      // Fault: bit 1 of partition 5's tail is ignored, so its gate closes for one cycle
      // when the tail reaches 2 and then opens again.
      subch_enable[5] <= force_on || subch_need[5] || {subch_tail[5][4:2], subch_tail[5][0]} != '0;
    end
  end

endmodule
