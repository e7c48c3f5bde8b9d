// Write bank of one mesh port: eight SRAMs, slot offers and the slot table.
module mcdp_top_write_bank
  import mcdp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // MESH WRITE
  input  logic                 transfer,
  input  logic                 req_write,
  input  logic [SECTOR_W-1:0]  req_sector,
  input  logic [LINE_BITS-1:0] req_data,

  // SLOT OFFER
  output logic                 slot_ready,
  output logic [WSLOT_W-1:0]   slot_offer,

  // ALLOCATION RESULT
  input  logic                 commit_valid,
  input  logic                 commit_keep,     // 0: the write was dropped
  input  logic [WSLOT_W-1:0]   commit_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]           commit_subch,    // only the channel is kept
  /* verilator lint_on UNUSEDSIGNAL */

  // CALLED LINE
  input  logic                 read_valid,      // from the arbiter's grant register
  input  logic [WSLOT_W-1:0]   read_slot,
  output logic [LINE_BITS-1:0] read_data,

  // CHANNEL RESET CLEANUP
  input  logic                 cleanup,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SUBCH_COUNT-1:0] cleanup_mask,  // set for both partitions of a channel
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                 busy
);

  localparam int SLOTS = WRITE_LINES;
  localparam int SRAM_BITS = LINE_BITS / SRAMS_PER_BANK;

  // WRITE REGISTERS
  // The mesh write data is registered here, beside the SRAMs, and written
  // at the next edge into the slot offered at the transfer.
  logic                      consume;
  logic [SRAMS_PER_BANK-1:0] write_enable;
  logic [WSLOT_W-1:0]        write_slot;
  logic [LINE_BITS-1:0]      write_data;

  assign consume = transfer && req_write;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SRAMS_PER_BANK; i++) begin
      if (!rst_n) begin
        write_enable[i] <= 1'b0;
      end else begin
        write_enable[i] <= consume && req_sector[i / (SRAMS_PER_BANK / 2)];
      end
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= slot_offer;
    write_data <= req_data;
  end

  // SRAMS
  for (genvar i = 0; i < SRAMS_PER_BANK; i++) begin : g_sram
    mcdp_sram_wb u_sram (
      .clk   (clk),
      .wen   (write_enable[i]),
      .waddr (write_slot),
      .wdata (write_data[SRAM_BITS*i +: SRAM_BITS]),
      .ren   (read_valid),
      .raddr (read_slot),
      .rdata (read_data[SRAM_BITS*i +: SRAM_BITS])
    );
  end

  // SLOT TABLE
  logic [SLOTS-1:0]   held;
  logic [1:0]         slot_channel [SLOTS];
  logic               read_q_valid;
  logic [WSLOT_W-1:0] read_q_slot;
  logic [SLOTS-1:0]   release_slots;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q_valid <= 1'b0;
    end else begin
      read_q_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_q_slot <= read_slot;
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      release_slots[i] = (commit_valid && !commit_keep && commit_slot == WSLOT_W'(i))
                      || (read_q_valid && read_q_slot == WSLOT_W'(i))
                      || (cleanup && held[i] && cleanup_mask[2 * slot_channel[i]]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (release_slots[i]) begin
          held[i] <= 1'b0;
        end else if (commit_valid && commit_slot == WSLOT_W'(i)) begin
          held[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      slot_channel[commit_slot] <= commit_subch[2:1];
    end
  end

  // SLOT OFFERS
  // Two free slots are offered so that ready, set a cycle ahead, still has
  // a slot after a write in the current cycle.
  /* verilator lint_off PINCONNECTEMPTY */
  mcdp_top_slot_list #(
    .SLOTS  (SLOTS),
    .SLOT_W (WSLOT_W)
  ) u_slots (
    .clk           (clk),
    .rst_n         (rst_n),
    .consume       (consume),
    .release_slots (release_slots),
    .ready         (slot_ready),
    .offer_valid   (),
    .offer         (slot_offer),
    .second_valid  (),
    .second        (),
    .any_used      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign busy = |held;

endmodule
