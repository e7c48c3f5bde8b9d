// Write call arbiter: oldest call first, one grant per write bank and per half's write bus.
module mcdp_top_call_arbiter
  import mcdp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // BANK REQUESTS
  input  logic [SUBCH_COUNT-1:0]              bank_req_valid,
  input  logic [SUBCH_COUNT-1:0]              bank_req_bank,
  input  logic [SUBCH_COUNT-1:0][WSLOT_W-1:0] bank_req_slot,
  input  logic [SUBCH_COUNT-1:0][TAG_W-1:0]   bank_req_tag,
  input  logic [SUBCH_COUNT-1:0]              blocked,         // in reset or cleanup
  output logic [SUBCH_COUNT-1:0]              bank_req_grant,

  // SRAM READS
  output logic [PORT_COUNT-1:0]               read_valid,
  output logic [PORT_COUNT-1:0][WSLOT_W-1:0]  read_slot,

  // LINES ON THE WRITE BUSES, WITH THE READ DATA
  output logic [1:0]                          line_valid,      // per half
  output logic [1:0]                          line_bank,
  output logic [1:0][2:0]                     line_subch,
  output logic [1:0][TAG_W-1:0]               line_tag
);

  localparam int N = SUBCH_COUNT;

  // REQUEST REGISTERS
  logic [N-1:0]              req_valid;
  logic [N-1:0]              req_bank;
  logic [N-1:0][WSLOT_W-1:0] req_slot;
  logic [N-1:0][TAG_W-1:0]   req_tag;
  logic [N-1:0]              grant;
  logic [N-1:0]              grant_q;
  logic [N-1:0]              grant_qq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      req_valid <= bank_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_bank <= bank_req_bank;
    req_slot <= bank_req_slot;
    req_tag  <= bank_req_tag;
  end

  // A partition pops its head at the edge after our grant register is set,
  // and the new head reaches our request register one edge later, so the
  // old head is seen for two more cycles and is masked.
  logic [N-1:0] present;
  logic [N-1:0] present_next;
  logic [N-1:0] active;

  assign present = req_valid & ~grant_q & ~grant_qq;
  assign active = present & ~blocked;
  assign present_next = bank_req_valid & ~grant & ~grant_q;

  // AGE ORDER
  // older[i][j] is set while request i arrived before request j. Requests
  // arriving together are ordered by partition index.
  logic [N-1:0][N-1:0] older;

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        if (!rst_n || i == j) begin
          older[i][j] <= 1'b0;
        end else if (present_next[i] && !present[i] && present_next[j] && !present[j]) begin
          older[i][j] <= i < j;
        end else if (present_next[i] && !present[i]) begin
          older[i][j] <= 1'b0;
        end else if (present_next[j] && !present[j]) begin
          older[i][j] <= 1'b1;
        end
      end
    end
  end

  // GRANTS
  // The oldest call is granted, and with it the oldest call of the one
  // class that uses the other bank and the other half's bus.
  logic [N-1:0] first;
  logic [N-1:0] class_first;
  logic         any_first;
  logic         bank_first;
  logic         half_first;
  logic [N-1:0] second;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      first[i] = active[i];
      class_first[i] = active[i];
      for (int j = 0; j < N; j++) begin
        if (j != i && active[j] && !older[i][j]) begin
          first[i] = 1'b0;
          if (req_bank[j] == req_bank[i] && (j / 4) == (i / 4)) begin
            class_first[i] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    any_first  = |first;
    bank_first = |(first & req_bank);
    half_first = |first[N-1:N/2];
    for (int i = 0; i < N; i++) begin
      second[i] = class_first[i] && any_first && req_bank[i] != bank_first && (i >= N / 2) != half_first;
    end
  end

  assign grant = first | second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q  <= '0;
      grant_qq <= '0;
    end else begin
      grant_q  <= grant;
      grant_qq <= grant_q;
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
        read_valid[req_bank[i]] = 1'b1;
        read_slot[req_bank[i]]  = read_slot[req_bank[i]] | req_slot[i];
      end
    end
  end

  // LINE TAGS
  // The tags follow the read: grant register, macro, read data register.
  logic [2:0][1:0]            stage_valid;
  logic [2:0][1:0]            stage_bank;
  logic [2:0][1:0][2:0]       stage_subch;
  logic [2:0][1:0][TAG_W-1:0] stage_tag;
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
      if (grant[i]) begin
        half_valid[i / 4] = 1'b1;
        half_bank[i / 4]  = req_bank[i];
        half_subch[i / 4] = 3'(i);
        half_tag[i / 4]   = req_tag[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], half_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_bank  <= {stage_bank[1:0], half_bank};
    stage_subch <= {stage_subch[1:0], half_subch};
    stage_tag   <= {stage_tag[1:0], half_tag};
  end

  assign line_valid = stage_valid[2];
  assign line_bank  = stage_bank[2];
  assign line_subch = stage_subch[2];
  assign line_tag   = stage_tag[2];

endmodule
