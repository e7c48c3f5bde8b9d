// Write call arbiter: oldest call first per write bank, one grant per bank and per half's write bus.
module mcdp_top_call_arbiter
  import mcdp_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,

  // BANK REQUESTS
  input  logic [SUBCH_COUNT-1:0][PORT_COUNT-1:0]              bank_req_valid,
  input  logic [SUBCH_COUNT-1:0][PORT_COUNT-1:0][WSLOT_W-1:0] bank_req_slot,
  input  logic [SUBCH_COUNT-1:0][PORT_COUNT-1:0][TAG_W-1:0]   bank_req_tag,
  input  logic [SUBCH_COUNT-1:0]                              blocked,         // in reset or cleanup
  output logic [SUBCH_COUNT-1:0][PORT_COUNT-1:0]              bank_req_grant,

  // SRAM READS
  output logic [PORT_COUNT-1:0]                               read_valid,
  output logic [PORT_COUNT-1:0][WSLOT_W-1:0]                  read_slot,

  // LINES ON THE WRITE BUSES, WITH THE READ DATA
  output logic [1:0]                                          line_valid,      // per half
  output logic [1:0]                                          line_bank,
  output logic [1:0][2:0]                                     line_subch,
  output logic [1:0][TAG_W-1:0]                               line_tag
);

  // Line i is bank i % 2 of partition i / 2.
  localparam int N = SUBCH_COUNT * PORT_COUNT;

  function automatic int half_of(input int line);
    return line / (N / 2);
  endfunction

  function automatic int bank_of(input int line);
    return line % PORT_COUNT;
  endfunction

  // REQUEST REGISTERS
  logic [N-1:0]              req_valid;
  logic [N-1:0][WSLOT_W-1:0] req_slot;
  logic [N-1:0][TAG_W-1:0]   req_tag;
  logic [N-1:0]              line_blocked;
  logic [N-1:0]              grant;
  logic [N-1:0]              grant_q;
  logic [N-1:0]              grant_qq;
  logic [N-1:0]              grant_qqq;
  logic [N-1:0]              grant_line;    // copy of grant_q for the line tags

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      req_valid <= bank_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_slot <= bank_req_slot;
    req_tag  <= bank_req_tag;
  end

  // The block mask is registered here, an edge later than the reset logic
  // sets it, so that the far reset logic stays off the age order. A call
  // granted to a partition in that cycle is lost with the partition's reset,
  // and the cleanup frees nothing twice, since the grant has already freed
  // its write slot.
  logic [SUBCH_COUNT-1:0] blocked_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_q <= '1;
    end else begin
      blocked_q <= blocked;
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      line_blocked[i] = blocked_q[i / PORT_COUNT];
    end
  end

  // The partition registers our grant and pops its head one edge later, and the new head
  // reaches our request register one edge after that. So the old head is seen for three
  // more cycles and is masked, and one bank of a partition is granted at most every fourth
  // cycle.
  logic [N-1:0] present;
  logic [N-1:0] present_before;
  logic [N-1:0] arrived;
  logic [N-1:0] active;

  assign present = req_valid & ~grant_q & ~grant_qq & ~grant_qqq;
  assign active = present & ~line_blocked;
  assign arrived = present & ~present_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present_before <= '0;
    end else begin
      present_before <= present;
    end
  end

  // AGE ORDER
  // older[i][j] is set while request i arrived before request j. The order is kept from the
  // request registers alone, because the pins are far from here. A request that arrived in
  // this cycle is younger than every request already present, and requests arriving together
  // are ordered by partition index.
  logic [N-1:0][N-1:0] older;
  logic [N-1:0][N-1:0] older_kept;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        if (i == j) begin
          older[i][j] = 1'b0;
        end else if (arrived[i] && arrived[j]) begin
          older[i][j] = i < j;
        end else if (arrived[i]) begin
          older[i][j] = 1'b0;
        end else if (arrived[j]) begin
          older[i][j] = 1'b1;
        end else begin
          older[i][j] = older_kept[i][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_kept <= '0;
    end else begin
      older_kept <= older;
    end
  end

  // GRANTS
  // The oldest call is granted, and with it the oldest call of the one
  // class that uses the other bank and the other half's bus. A class is
  // one bank's lines of one half.
  logic [N-1:0] first;
  logic [N-1:0] class_first;
  logic         any_first;
  logic         bank_first;
  logic         half_first;
  logic [N-1:0] second;

  // A request that was present before this cycle is older than every arrival, so the
  // arrivals are ranked by index only where no earlier request is active. This keeps the
  // arrival terms of the age order off the grant path.
  logic [N-1:0] earlier_active;
  logic [N-1:0] arrived_active;
  logic [N-1:0] earlier_first;
  logic [N-1:0] arrived_first;
  logic [N-1:0] earlier_class_first;
  logic [N-1:0] arrived_class_first;
  logic [N-1:0] class_has_earlier;

  assign earlier_active = active & present_before;
  assign arrived_active = active & ~present_before;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      earlier_first[i] = earlier_active[i];
      earlier_class_first[i] = earlier_active[i];
      arrived_first[i] = arrived_active[i] && earlier_active == '0;
      arrived_class_first[i] = arrived_active[i];
      class_has_earlier[i] = 1'b0;
      for (int j = 0; j < N; j++) begin
        if (bank_of(j) == bank_of(i) && half_of(j) == half_of(i)) begin
          class_has_earlier[i] = class_has_earlier[i] | earlier_active[j];
        end
        if (j != i && earlier_active[j] && !older_kept[i][j]) begin
          earlier_first[i] = 1'b0;
          if (bank_of(j) == bank_of(i) && half_of(j) == half_of(i)) begin
            earlier_class_first[i] = 1'b0;
          end
        end
        if (j < i && arrived_active[j]) begin
          arrived_first[i] = 1'b0;
          if (bank_of(j) == bank_of(i) && half_of(j) == half_of(i)) begin
            arrived_class_first[i] = 1'b0;
          end
        end
      end
      first[i] = earlier_first[i] | arrived_first[i];
      class_first[i] = earlier_class_first[i] | (arrived_class_first[i] && !class_has_earlier[i]);
    end
  end

  always_comb begin
    any_first  = |first;
    bank_first = 1'b0;
    for (int i = 0; i < N; i++) begin
      bank_first = bank_first | (first[i] && bank_of(i) == 1);
    end
    half_first = |first[N-1:N/2];
    for (int i = 0; i < N; i++) begin
      second[i] = class_first[i] && any_first && (bank_of(i) == 1) != bank_first && (half_of(i) == 1) != half_first;
    end
  end

  assign grant = first | second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q    <= '0;
      grant_qq   <= '0;
      grant_qqq  <= '0;
      grant_line <= '0;
    end else begin
      grant_q    <= grant;
      grant_qq   <= grant_q;
      grant_qqq  <= grant_qq;
      grant_line <= grant;
    end
  end

  assign bank_req_grant = grant_q;

  // SRAM READS
  // The SRAM takes the slot straight from the granted request register,
  // which still holds it while the grant register is set.
  always_comb begin
    read_valid = '0;
    read_slot  = '0;
    for (int i = 0; i < N; i++) begin
      if (grant_q[i]) begin
        read_valid[bank_of(i)] = 1'b1;
        read_slot[bank_of(i)]  = read_slot[bank_of(i)] | req_slot[i];
      end
    end
  end

  // LINE TAGS
  // The tags follow the read: macro, read data register. They are taken in the cycle of the
  // grant register, like the slot, because the request register still holds the granted
  // head. A copy of the grant register selects them, to keep the SRAM reads off that load.
  logic [1:0][1:0]            stage_valid;
  logic [1:0][1:0]            stage_bank;
  logic [1:0][1:0][2:0]       stage_subch;
  logic [1:0][1:0][TAG_W-1:0] stage_tag;
  logic [1:0]                 half_valid;
  logic [1:0]                 half_bank;
  logic [1:0][2:0]            half_subch;
  logic [1:0][TAG_W-1:0]      half_tag;

  always_comb begin
    half_valid = '0;
    half_bank  = '0;
    half_subch = '0;
    half_tag   = '0;
    for (int i = 0; i < N; i++) begin
      if (grant_line[i]) begin
        half_valid[half_of(i)] = 1'b1;
        half_bank[half_of(i)]  = 1'(bank_of(i));
        half_subch[half_of(i)] = 3'(i / PORT_COUNT);
        half_tag[half_of(i)]   = req_tag[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[0], half_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_bank  <= {stage_bank[0], half_bank};
    stage_subch <= {stage_subch[0], half_subch};
    stage_tag   <= {stage_tag[0], half_tag};
  end

  assign line_valid = stage_valid[1];
  assign line_bank  = stage_bank[1];
  assign line_subch = stage_subch[1];
  assign line_tag   = stage_tag[1];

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

  // A call that has entered the request register is granted by its eighth decision, so the
  // grant register is set at most 8 edges after the request register took the call.
  localparam int WAIT_LIMIT = 7;

  logic [N-1:0][3:0] wait_count;

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (!rst_n || !active[i] || grant[i]) begin
        wait_count[i] <= '0;
      end else if (wait_count[i] != 4'hF) begin
        wait_count[i] <= wait_count[i] + 4'd1;
      end
    end
  end

  logic [1:0] half_grants [2];
  logic [1:0] bank_grants [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      half_grants[k] = '0;
      bank_grants[k] = '0;
    end
    for (int i = 0; i < N; i++) begin
      half_grants[half_of(i)] = half_grants[half_of(i)] + 2'(grant[i]);
      bank_grants[bank_of(i)] = bank_grants[bank_of(i)] + 2'(grant[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      for (int i = 0; i < N; i++) begin
        assert (!active[i] || grant[i] || wait_count[i] < 4'(WAIT_LIMIT))
          else $error("write call of partition %0d bank %0d waited more than %0d decisions", i / PORT_COUNT, bank_of(i), WAIT_LIMIT);
        assert (!grant[i] || !(grant_q[i] || grant_qq[i] || grant_qqq[i]))
          else $error("partition %0d bank %0d granted again within four cycles", i / PORT_COUNT, bank_of(i));
      end
      for (int k = 0; k < 2; k++) begin
        assert (half_grants[k] <= 2'd1)
          else $error("two lines granted onto write bus %0d", k);
        assert (bank_grants[k] <= 2'd1)
          else $error("two lines granted from write bank %0d", k);
      end
    end
  end
`endif

endmodule
