// Mesh request port whose queue head does not wait for the other port's older request to its line, a fault for the order check.
module mcdp_top_mesh_port
  import mcdp_pkg::*;
#(
  parameter bit FIRST = 1'b1,  // older than the other port's request of the same cycle
  parameter int DEPTH = 4
)
(
  input  logic                   clk,
  input  logic                   rst_n,

  // MESH REQUEST
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic                   req_write,
  input  logic [ID_W-1:0]        req_id,
  input  logic [LINE_ADDR_W-1:0] req_addr,
  input  logic [SECTOR_W-1:0]    req_sector,

  // CONTROL
  input  logic                   accept,        // port enabled, no reset or cleanup
  input  logic [11:0]            fold,
  input  logic [SUBCH_COUNT-1:0] subch_enable,
  input  logic                   slot_ready,    // two write slots offered
  input  logic [WSLOT_W-1:0]     slot_offer,
  output logic                   transfer,

  // QUEUE HEAD
  output logic                   head_valid,
  output logic                   head_write,
  output logic [ID_W-1:0]        head_id,
  output logic [LINE_ADDR_W-1:0] head_addr,
  output logic [SECTOR_W-1:0]    head_sector,
  output logic [WSLOT_W-1:0]     head_wslot,
  output logic [2:0]             head_subch,
  output logic                   head_disabled,
  output logic                   head_blocked,  // the other port holds an older request to the line
  input  logic                   head_pop,
  output logic [SUBCH_COUNT-1:0] queued,        // enabled subchannels of the queued requests
  output logic                   busy,

  // THIS PORT'S QUEUE, FOR THE OTHER PORT
  output logic                   entry_valid,
  output logic [LINE_ADDR_W-1:0] entry_addr,
  output logic [DEPTH-1:0]       entry_slot,
  output logic [DEPTH-1:0]       queue_filled,
  output logic [DEPTH-1:0][LINE_ADDR_W-1:0] queue_addr,
  output logic [DEPTH-1:0]       queue_popped,  // entries popped at the last edge

  // THE OTHER PORT'S QUEUE
  input  logic                   peer_entry_valid,
  input  logic [LINE_ADDR_W-1:0] peer_entry_addr,
  input  logic [DEPTH-1:0]       peer_entry_slot,
  input  logic [DEPTH-1:0]       peer_filled,
  input  logic [DEPTH-1:0][LINE_ADDR_W-1:0] peer_addr,
  input  logic [DEPTH-1:0]       peer_popped
);

  typedef struct packed {
    logic                   write;
    logic [ID_W-1:0]        id;
    logic [LINE_ADDR_W-1:0] addr;
    logic [SECTOR_W-1:0]    sector;
    logic [WSLOT_W-1:0]     wslot;
    logic [2:0]             subch;
    logic                   disabled;
  } entry_t;

  // REQUEST REGISTER
  logic                   in_valid;
  logic                   in_write;
  logic [ID_W-1:0]        in_id;
  logic [LINE_ADDR_W-1:0] in_addr;
  logic [SECTOR_W-1:0]    in_sector;
  logic [WSLOT_W-1:0]     in_wslot;

  assign transfer = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    in_write  <= req_write;
    in_id     <= req_id;
    in_addr   <= req_addr;
    in_sector <= req_sector;
    in_wslot  <= slot_offer;
  end

  // HASH
  logic [2:0] in_subch;

  mcdp_top_hash u_hash (
    .addr  (in_addr),
    .fold  (fold),
    .subch (in_subch)
  );

  // The subchannel enable is taken here, so that a request waiting in the queue keeps the
  // outcome of the cycle after its transfer when CTRL changes.
  logic in_disabled;

  assign in_disabled = !subch_enable[in_subch];

  // REQUEST QUEUE
  entry_t   entries [DEPTH];
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [2:0] count;
  logic [DEPTH-1:0] filled;
  entry_t   head;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entries[write_ptr] <= '{in_write, in_id, in_addr, in_sector, in_wslot, in_subch, in_disabled};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + 2'(in_valid);
      read_ptr  <= read_ptr + 2'(head_pop);
      count     <= count + 3'(in_valid) - 3'(head_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n) begin
        filled[i] <= 1'b0;
      end else if (in_valid && write_ptr == 2'(i)) begin
        filled[i] <= 1'b1;
      end else if (head_pop && read_ptr == 2'(i)) begin
        filled[i] <= 1'b0;
      end
    end
  end

  assign head        = entries[read_ptr];
  assign head_valid  = count != 0;
  assign head_write  = head.write;
  assign head_id     = head.id;
  assign head_addr   = head.addr;
  assign head_sector = head.sector;
  assign head_wslot  = head.wslot;
  assign head_subch  = head.subch;
  assign head_disabled = head.disabled;

  // ORDER AGAINST THE OTHER PORT
  // Bit j of older[i] marks entry j of the other port's queue as an older
  // request to entry i's line (accepted earlier, or in the same cycle on
  // port 0). The head waits while any bit is set, so one line's requests
  // leave the two ports in acceptance order. The lines are compared when the
  // entry is written and the bits then only clear, so the head's check is a
  // register lookup. The bits clear from the other port's pops a cycle late,
  // which keeps allocation's take out of this logic. An entry popped in the
  // cycle of the compare still sets its bit, and the late clear removes it.
  logic [DEPTH-1:0] older [DEPTH];
  logic [DEPTH-1:0] older_in;

  assign entry_valid  = in_valid;
  assign entry_addr   = in_addr;
  assign entry_slot   = DEPTH'(1) << write_ptr;
  assign queue_filled = filled;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      queue_addr[j] = entries[j].addr;
      older_in[j] = peer_filled[j] && peer_addr[j] == in_addr;
      if (!FIRST && peer_entry_valid && peer_entry_slot[j] && peer_entry_addr == in_addr) begin
        older_in[j] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_popped <= '0;
    end else begin
      queue_popped <= head_pop ? DEPTH'(1) << read_ptr : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n) begin
        older[i] <= '0;
      end else if (in_valid && write_ptr == 2'(i)) begin
        older[i] <= older_in;
      end else begin
        older[i] <= older[i] & ~peer_popped;
      end
    end
  end

  assign head_blocked = 1'b0;

  // QUEUED SUBCHANNELS
  always_comb begin
    queued = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (filled[i] && !entries[i].disabled) begin
        queued[entries[i].subch] = 1'b1;
      end
    end
  end

  // READY
  // Ready is set a cycle ahead, so it assumes a transfer in the current
  // cycle and no pop: queue, request register and the new request must fit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= accept && slot_ready && (count + 3'(in_valid) + 3'(req_ready) < 3'(DEPTH));
    end
  end

  assign busy = in_valid || head_valid || req_ready;

endmodule
