// Read return arbiter: one line per half's read bus and per reorder bank each cycle, round robin.
module mcdp_top_return_arbiter
  import mcdp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [SUBCH_COUNT-1:0] rd_req,
  input  logic [SUBCH_COUNT-1:0] rd_req_port,
  input  logic [SUBCH_COUNT-1:0] blocked,       // in reset or cleanup
  output logic [SUBCH_COUNT-1:0] rd_grant,
  output logic [SUBCH_COUNT-1:0] line_expected  // the partition's read output holds the granted line
);

  localparam int N = SUBCH_COUNT;

  // REQUEST REGISTERS
  logic [N-1:0] req_valid;
  logic [N-1:0] req_port;
  logic [N-1:0] grant;
  logic [N-1:0] grant_q;
  logic [N-1:0] grant_mask;  // copy of grant_q for the masks here
  logic [N-1:0] grant_qq;
  logic [N-1:0] recent;      // granted in one of the last three cycles
  logic [N-1:0] expected;    // granted three cycles ago: the line is at the partition's outputs
  logic [N-1:0] port_q;
  logic [N-1:0] port_qq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      req_valid <= rd_req;
    end
  end

  always_ff @(posedge clk) begin
    req_port <= rd_req_port;
  end

  // REORDER BANK WRITES
  // A line is written into the reorder bank of its own half four edges
  // after the grant and into the other half's bank six edges after it. A
  // near grant is refused where the far grant of two cycles before takes the
  // same write edge.
  logic [PORT_COUNT-1:0] far_busy;

  always_comb begin
    far_busy = '0;
    for (int i = 0; i < N; i++) begin
      if (grant_qq[i] && port_qq[i] != 1'(i / 4)) begin
        far_busy[port_qq[i]] = 1'b1;
      end
    end
  end

  // ROUND ROBIN PER HALF
  // The partition registers the grant and pops its line one edge later, and the next request
  // reaches our register one edge after that. So the old request is masked for three cycles
  // after a grant, and one partition is granted at most every fourth cycle.
  logic [N-1:0]      eligible;
  logic [1:0][1:0]   pointer;
  logic [1:0]        candidate;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      eligible[i] = req_valid[i] && !recent[i] && !blocked[i]
                 && !(req_port[i] == 1'(i / 4) && far_busy[req_port[i]]);
    end
  end

  always_comb begin
    grant = '0;
    for (int h = 0; h < 2; h++) begin
      for (int offset = 3; offset >= 0; offset--) begin
        candidate = pointer[h] + 2'(offset);
        if (eligible[4 * h + 32'(candidate)]) begin
          grant[4 * h +: 4] = 4'b0001 << candidate;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!rst_n) begin
        pointer[h] <= '0;
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (grant[4 * h + k]) begin
            pointer[h] <= 2'(k + 1);
          end
        end
      end
    end
  end

  // GRANT REGISTERS
  // grant_q drives the partitions' pins across the row, so the far-bank
  // check and the masks work from a copy that stays here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q    <= '0;
      grant_mask <= '0;
      grant_qq   <= '0;
      recent     <= '0;
      expected   <= '0;
    end else begin
      grant_q    <= grant;
      grant_mask <= grant;
      grant_qq   <= grant_mask;
      recent     <= grant | grant_mask | grant_qq;
      expected   <= grant_qq;
    end
  end

  always_ff @(posedge clk) begin
    port_q  <= req_port;
    port_qq <= port_q;
  end

  assign rd_grant = grant_q;
  assign line_expected = expected;

endmodule
