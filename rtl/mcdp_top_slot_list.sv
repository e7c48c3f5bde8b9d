// Free-slot list with two slots offered ahead of use.
module mcdp_top_slot_list #(
  parameter int SLOTS = 64,
  parameter int SLOT_W = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              consume,      // the offered slot is taken at this edge
  input  logic [SLOTS-1:0]  release_slots,
  output logic              ready,        // two slots offered
  output logic              offer_valid,
  output logic [SLOT_W-1:0] offer,
  output logic              second_valid, // the slot offered after offer
  output logic [SLOT_W-1:0] second,
  output logic              any_used
);

  logic [SLOTS-1:0]  in_use;
  logic              offer_a_valid;
  logic [SLOT_W-1:0] offer_a;
  logic              offer_b_valid;
  logic [SLOT_W-1:0] offer_b;

  // SLOT TABLE
  // A taken slot is marked in use one edge later, away from the late
  // consume signal.
  logic              taken;
  logic [SLOT_W-1:0] taken_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= consume;
    end
  end

  always_ff @(posedge clk) begin
    taken_slot <= offer_a;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (release_slots[i]) begin
          in_use[i] <= 1'b0;
        end else if (taken && taken_slot == SLOT_W'(i)) begin
          in_use[i] <= 1'b1;
        end
      end
    end
  end

  // HELD SLOTS
  // A slot is held from the edge at which it enters an offer until its
  // release, so it covers the offered and the just taken slots as well as
  // those in use. The search reads it alone, without slot decoders in front.
  logic [SLOTS-1:0]  held;
  logic [SLOTS-1:0]  first_hot;
  logic              fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (release_slots[i]) begin
          held[i] <= 1'b0;
        end else if (fill && first_hot[i]) begin
          held[i] <= 1'b1;
        end
      end
    end
  end

  // LOWEST FREE SLOT
  logic [SLOTS-1:0]  free;
  logic              first_valid;
  logic [SLOT_W-1:0] first;

  assign free = ~held;

  // The search runs in two levels, slots in groups of eight, to stay shallow.
  localparam int GROUPS = SLOTS / 8;
  localparam int GROUP_W = SLOT_W - 3;

  function automatic logic [2:0] lowest(input logic [7:0] bits);
    lowest[0] = (bits[1] && !bits[0]) || (bits[3] && bits[2:0] == '0)
             || (bits[5] && bits[4:0] == '0) || (bits[7] && bits[6:0] == '0);
    lowest[1] = ((bits[2] || bits[3]) && bits[1:0] == '0)
             || ((bits[6] || bits[7]) && bits[5:0] == '0);
    lowest[2] = bits[7:4] != '0 && bits[3:0] == '0;
  endfunction

  function automatic logic [GROUP_W-1:0] lowest_group(input logic [GROUPS-1:0] bits);
    lowest_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (bits[g]) begin
        lowest_group = GROUP_W'(g);
      end
    end
  endfunction

  logic [GROUPS-1:0]      group_any;
  logic [GROUPS-1:0]      group_hot;
  logic [GROUPS-1:0][2:0] group_first;
  logic [GROUP_W-1:0]     group;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g]   = free[8*g +: 8] != '0;
      group_first[g] = lowest(free[8*g +: 8]);
    end
    group       = lowest_group(group_any);
    first_valid = group_any != '0;
    first       = SLOT_W'({group, group_first[group]});
  end

  // The same slot, one-hot, for the held table.
  always_comb begin
    group_hot = group_any & ~(group_any - GROUPS'(1));
    for (int g = 0; g < GROUPS; g++) begin
      logic [7:0] bits;
      bits = free[8*g +: 8];
      first_hot[8*g +: 8] = (bits & ~(bits - 8'd1)) & {8{group_hot[g]}};
    end
  end

  // OFFERS
  // Slot b is only valid while slot a is, and at most one slot is refilled
  // per cycle.
  assign fill = first_valid && (consume || !offer_b_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_a_valid <= 1'b0;
      offer_b_valid <= 1'b0;
    end else if (consume && offer_b_valid) begin
      offer_a_valid <= 1'b1;
      offer_b_valid <= first_valid;
    end else if (consume || !offer_a_valid) begin
      offer_a_valid <= first_valid;
      offer_b_valid <= 1'b0;
    end else if (!offer_b_valid) begin
      offer_b_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && offer_b_valid) begin
      offer_a <= offer_b;
      offer_b <= first;
    end else if (consume || !offer_a_valid) begin
      offer_a <= first;
    end else if (!offer_b_valid) begin
      offer_b <= first;
    end
  end

  assign ready = offer_a_valid && offer_b_valid;
  assign offer_valid = offer_a_valid;
  assign offer = offer_a;
  assign second_valid = offer_b_valid;
  assign second = offer_b;
  assign any_used = |in_use || taken;

  // CHECKS
`ifndef SYNTHESIS
  // Checks wait for the first reset, so that a random start state raises none.
  /* verilator lint_off PROCASSINIT */
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end
  /* verilator lint_on PROCASSINIT */

  logic [SLOTS-1:0] reserved;

  always_comb begin
    reserved = in_use;
    if (offer_a_valid) begin
      reserved[offer_a] = 1'b1;
    end
    if (offer_b_valid) begin
      reserved[offer_b] = 1'b1;
    end
    if (taken) begin
      reserved[taken_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (held == reserved)
        else $error("held slots differ from the slots in use, offered or taken");
    end
  end
`endif

endmodule
