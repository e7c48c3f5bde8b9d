// Merge queue of one subchannel: up to one request from each port per cycle, one out.
module mcdp_top_merge_queue
  import mcdp_pkg::*;
#(
  parameter int SUBCH = 0
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // FROM THE REQUEST STAGE
  input  logic [PORT_COUNT-1:0]                  in_push,
  input  logic [PORT_COUNT-1:0]                  in_write,
  input  logic [PORT_COUNT-1:0][RSLOT_W-1:0]     in_slot,
  input  logic [PORT_COUNT-1:0][LINE_ADDR_W-1:0] in_addr,
  input  logic [PORT_COUNT-1:0][SECTOR_W-1:0]    in_sector,
  input  logic                                   discard,   // partition in reset or cleanup

  // TO THE PARTITION
  output logic                                   req_valid,
  output logic                                   req_write,
  output logic                                   req_port,
  output logic [RSLOT_W-1:0]                     req_slot,
  output logic [LINE_ADDR_W-1:0]                 req_addr,
  output logic [SECTOR_W-1:0]                    req_sector,
  output logic                                   busy
);

  // Three entries hold a burst of both ports on one subchannel; the
  // allocation keeps the count.
  localparam int DEPTH = 3;

  typedef struct packed {
    logic                   write;
    logic                   port;
    logic [RSLOT_W-1:0]     slot;
    logic [LINE_ADDR_W-1:0] addr;
    logic [SECTOR_W-1:0]    sector;
  } entry_t;

  // PUSH
  // The pointers are kept one-hot, so that the entry enables are two gates
  // deep.
  logic [PORT_COUNT-1:0] push;
  entry_t              entries [DEPTH];
  logic [DEPTH-1:0]    write_at;
  logic [DEPTH-1:0]    write_next;
  logic [DEPTH-1:0]    read_at;
  logic [2:0]          count;
  logic                pop;

  assign push = in_push;
  assign write_next = {write_at[DEPTH-2:0], write_at[DEPTH-1]};

  // Port 0 is written first, so its request is the older one.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push[0] && write_at[i]) begin
        entries[i] <= '{in_write[0], 1'b0, in_slot[0], in_addr[0], in_sector[0]};
      end else if (push[1] && (push[0] ? write_next[i] : write_at[i])) begin
        entries[i] <= '{in_write[1], 1'b1, in_slot[1], in_addr[1], in_sector[1]};
      end
    end
  end

  // POP
  assign pop = count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_at <= DEPTH'(1);
      read_at  <= DEPTH'(1);
      count    <= '0;
    end else begin
      case (push)
        2'b01, 2'b10: write_at <= write_next;
        2'b11: write_at <= {write_next[DEPTH-2:0], write_next[DEPTH-1]};
        default: write_at <= write_at;
      endcase
      if (pop) begin
        read_at <= {read_at[DEPTH-2:0], read_at[DEPTH-1]};
      end
      count    <= count + 3'(push[0]) + 3'(push[1]) - 3'(pop);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= pop && !discard;
    end
  end

  entry_t head;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_at[i]) begin
        head = head | entries[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    req_write  <= head.write;
    req_port   <= head.port;
    req_slot   <= head.slot;
    req_addr   <= head.addr;
    req_sector <= head.sector;
  end

  assign busy = pop || req_valid;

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

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (count + 3'(push[0]) + 3'(push[1]) - 3'(pop) <= 3'(DEPTH))
        else $error("merge queue %0d overflows", SUBCH);
    end
  end
`endif

endmodule
