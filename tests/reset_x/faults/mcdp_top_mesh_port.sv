// Mesh request port with its queue pointers and count left out of reset, a fault for the reset check.
module mcdp_top_mesh_port
  import mcdp_pkg::*;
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
  input  logic                   head_pop,
  output logic                   busy
);

  localparam int DEPTH = 4;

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
  entry_t   head;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entries[write_ptr] <= '{in_write, in_id, in_addr, in_sector, in_wslot, in_subch, in_disabled};
    end
  end

  always_ff @(posedge clk) begin
    write_ptr <= write_ptr + 2'(in_valid);
    read_ptr  <= read_ptr + 2'(head_pop);
    count     <= count + 3'(in_valid) - 3'(head_pop);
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
