// Reorder bank of one mesh port: eight SRAMs, free slots, order per ID and release to the mesh.
module mcdp_top_reorder_bank
  import mcdp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // SLOT OFFER
  output logic                   slot_valid,
  output logic [RSLOT_W-1:0]     slot_offer,
  input  logic                   slot_take,       // allocation takes the offered slot

  // SLOT LINKS
  input  logic                   link_valid,
  input  logic [RSLOT_W-1:0]     link_slot,
  input  logic [ID_W-1:0]        link_id,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]             link_subch,      // only the channel is kept
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   link_error,      // completed at once, without data

  // RETURNED LINES
  input  logic                   near_valid,
  input  logic [RSLOT_W-1:0]     near_slot,
  input  logic                   near_error,
  input  logic [LINE_BITS-1:0]   near_data,
  input  logic                   far_valid,
  input  logic [RSLOT_W-1:0]     far_slot,
  input  logic                   far_error,
  input  logic [LINE_BITS-1:0]   far_data,

  // CHANNEL RESET CLEANUP
  input  logic                   cleanup,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SUBCH_COUNT-1:0] cleanup_mask,    // set for both partitions of a channel
  /* verilator lint_on UNUSEDSIGNAL */

  // MESH RESPONSE
  output logic                   rsp_valid,
  input  logic                   rsp_ready,
  output logic [ID_W-1:0]        rsp_id,
  output logic [LINE_BITS-1:0]   rsp_data,
  output logic                   rsp_error,

  // STATUS
  output logic                   used,            // a slot is taken
  output logic                   busy
);

  localparam int SLOTS = REORDER_LINES;
  localparam int SRAM_BITS = LINE_BITS / SRAMS_PER_BANK;

  // LINE WRITE
  // The return arbiter never lets a near and a far line land together.
  logic                 line_valid;
  logic [RSLOT_W-1:0]   line_slot;
  logic                 line_error;
  logic [LINE_BITS-1:0] line_data;

  assign line_valid = near_valid || far_valid;
  assign line_slot  = near_valid ? near_slot : far_slot;
  assign line_error = near_valid ? near_error : far_error;
  assign line_data  = near_valid ? near_data : far_data;

  // RELEASE PIPELINE
  // A slot is selected when it is done and no older read of its ID waits before it. Selected
  // slots queue for the read stage, the SRAM output is the next stage and the response
  // registers follow, with a skid register beside them. The two-place queue keeps the
  // selection, which fans out to every slot, off the read stage. The skid register keeps
  // rsp_ready off everything but the response registers: the SRAM output moves on whenever
  // the skid register is empty, into the response registers if they are free and into the
  // skid register otherwise.
  logic               select;
  logic [SLOTS-1:0]   select_first;
  logic [1:0]         queue_count;
  logic               queue_head;
  logic [RSLOT_W-1:0] queue_slot [2];
  logic [RSLOT_W-1:0] head_slot;
  logic               read_valid;
  logic [RSLOT_W-1:0] read_slot;
  logic               data_valid;
  logic [RSLOT_W-1:0] data_slot;
  logic [ID_W-1:0]    data_id;
  logic               data_error;
  logic               data_zero;
  logic               out_free;
  logic               rsp_full;         // copy of rsp_valid for the pipeline
  logic               skid_valid;
  logic               skid_next;
  logic [ID_W-1:0]    skid_id;
  logic               skid_error;
  logic               data_move;
  logic               read_move;
  logic               select_move;
  logic               free_valid;
  logic [RSLOT_W-1:0] free_slot;

  assign out_free    = !rsp_full || rsp_ready;
  assign skid_next   = rst_n && !out_free && (skid_valid || data_valid);
  assign data_move   = data_valid && !skid_valid;
  assign read_move   = read_valid && (!data_valid || data_move);
  assign select_move = queue_count != '0 && (!read_valid || read_move);
  assign head_slot = queue_slot[queue_head];

  // FREE SLOTS
  // The take from allocation is registered before the list sees it, because
  // allocation sits at the centre of the row. Until the list has moved on,
  // its second slot is offered in place of the one just taken.
  logic [SLOTS-1:0]   release_slots;
  logic               take_q;
  logic               first_valid;
  logic [RSLOT_W-1:0] first_offer;
  logic               second_valid;
  logic [RSLOT_W-1:0] second_offer;
  logic               list_used;

  always_comb begin
    release_slots = '0;
    release_slots[free_slot] = free_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
    end else begin
      take_q <= slot_take;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  mcdp_top_slot_list #(
    .SLOTS  (SLOTS),
    .SLOT_W (RSLOT_W)
  ) u_slots (
    .clk           (clk),
    .rst_n         (rst_n),
    .consume       (take_q),
    .release_slots (release_slots),
    .ready         (),
    .offer_valid   (first_valid),
    .offer         (first_offer),
    .second_valid  (second_valid),
    .second        (second_offer),
    .any_used      (list_used)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign slot_valid = take_q ? second_valid : first_valid;
  assign slot_offer = take_q ? second_offer : first_offer;

  // used is registered like busy, because the gate controller is far from
  // the list. It takes the take from allocation too, so that it still rises
  // at the edge of the take.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= 1'b0;
    end else begin
      used <= slot_take || take_q || list_used;
    end
  end

  // SRAMS
  for (genvar i = 0; i < SRAMS_PER_BANK; i++) begin : g_sram
    mcdp_sram_rb u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .wen         (line_valid),
      .waddr       (line_slot),
      .wdata       (line_data[SRAM_BITS*i +: SRAM_BITS]),
      .ren         (read_move),
      .raddr       (read_slot),
      .rsp_ready   (rsp_ready),
      .rsp_next    (skid_valid || data_valid),
      .rdata_clear (data_zero),
      .skid_next   (skid_next),
      .rdata       (rsp_data[SRAM_BITS*i +: SRAM_BITS])
    );
  end

  // SLOT UPDATES
  // Links and returned lines are registered here before they update the
  // slot table. A line is then marked done one edge after its SRAM write.
  logic               link_q;
  logic [RSLOT_W-1:0] link_q_slot;
  logic [ID_W-1:0]    link_q_id;
  logic [1:0]         link_q_channel;
  logic               link_q_error;
  logic               line_q;
  logic [RSLOT_W-1:0] line_q_slot;
  logic               line_q_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_q <= 1'b0;
      line_q <= 1'b0;
    end else begin
      link_q <= link_valid;
      line_q <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_q_slot    <= link_slot;
    link_q_id      <= link_id;
    link_q_channel <= link_subch[2:1];
    link_q_error   <= link_error;
    line_q_slot  <= line_slot;
    line_q_error <= line_error;
  end

  // SLOT STATE
  // Each slot points to the next read of its ID. A new link finds the last unselected
  // slot of its ID and waits behind it. A selected slot no longer counts, because the
  // pipeline after selection keeps its order. The slot after a selected one stops waiting
  // an edge after the selection, so that a link made at that edge is seen too.
  // The ID compare is made a cycle ahead, on the link from allocation, because the ID fans
  // out to every slot. A link of the same ID in that cycle becomes the last slot itself.
  logic [SLOTS-1:0]   in_use;
  logic [SLOTS-1:0]   done;
  logic [SLOTS-1:0]   error;
  logic [SLOTS-1:0]   zero;        // completed without data: response data is 0
  logic [SLOTS-1:0]   selected;
  logic [SLOTS-1:0]   waiting;     // an older read of the ID is not yet selected
  logic [SLOTS-1:0]   next_valid;
  logic [RSLOT_W-1:0] next_slot    [SLOTS];
  logic [ID_W-1:0]    slot_id      [SLOTS];
  logic [1:0]         slot_channel [SLOTS];
  logic [SLOTS-1:0]   last_of_id;
  logic [SLOTS-1:0]   id_match;          // slot in use with the ID of the coming link
  logic               id_after_last;     // the coming link follows a link of its ID
  logic [SLOTS-1:0]   last_link;         // slot of the link made at this edge
  logic               wake;
  logic [RSLOT_W-1:0] wake_slot;
  logic [SLOTS-1:0]   selected_last;     // one-hot, the slot selected at the last edge

  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      id_match[j]  <= in_use[j] && slot_id[j] == link_id;
      last_link[j] <= link_q && link_q_slot == RSLOT_W'(j);
    end
    id_after_last <= link_q && link_q_id == link_id;
  end

  always_comb begin
    if (id_after_last) begin
      last_of_id = last_link;
    end else begin
      last_of_id = id_match & in_use & ~selected & ~next_valid;
    end
  end

  // The selection is kept one-hot, so that the pointer is read without a
  // decoder in front of the wake decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_last <= '0;
    end else begin
      selected_last <= select_first & {SLOTS{select}};
    end
  end

  always_comb begin
    wake      = 1'b0;
    wake_slot = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (selected_last[j]) begin
        wake      = wake | next_valid[j];
        wake_slot = wake_slot | next_slot[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (!rst_n) begin
        in_use[j] <= 1'b0;
        done[j]   <= 1'b0;
      end else if (link_q && link_q_slot == RSLOT_W'(j)) begin
        in_use[j] <= 1'b1;
        done[j]   <= link_q_error;
      end else if (free_valid && free_slot == RSLOT_W'(j)) begin
        in_use[j] <= 1'b0;
      end else if (line_q && line_q_slot == RSLOT_W'(j)) begin
        done[j] <= 1'b1;
      end else if (cleanup && in_use[j] && cleanup_mask[2 * slot_channel[j]]) begin
        done[j] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (link_q && link_q_slot == RSLOT_W'(j)) begin
        error[j] <= link_q_error;
        zero[j]  <= link_q_error;
      end else if (line_q && line_q_slot == RSLOT_W'(j)) begin
        error[j] <= line_q_error;
      end else if (cleanup && in_use[j] && !done[j] && cleanup_mask[2 * slot_channel[j]]) begin
        error[j] <= 1'b1;
        zero[j]  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (!rst_n) begin
        selected[j]   <= 1'b0;
        waiting[j]    <= 1'b0;
        next_valid[j] <= 1'b0;
      end else if (link_q && link_q_slot == RSLOT_W'(j)) begin
        selected[j]   <= 1'b0;
        waiting[j]    <= last_of_id != '0;
        next_valid[j] <= 1'b0;
      end else begin
        if (select && select_first[j]) begin
          selected[j] <= 1'b1;
        end
        if (wake && wake_slot == RSLOT_W'(j)) begin
          waiting[j] <= 1'b0;
        end
        if (link_q && last_of_id[j]) begin
          next_valid[j] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (link_q && last_of_id[j]) begin
        next_slot[j] <= link_q_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_q) begin
      slot_id[link_q_slot]      <= link_q_id;
      slot_channel[link_q_slot] <= link_q_channel;
    end
  end

  // SELECT
  // Lowest ready slot, one-hot in two levels of eight and sixteen.
  localparam int GROUPS = SLOTS / 8;

  logic [SLOTS-1:0]       ready;
  logic [GROUPS-1:0]      group_any;
  logic [GROUPS-1:0]      group_first;
  logic [RSLOT_W-1:0]     select_index;

  assign ready = in_use & done & ~waiting & ~selected;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = ready[8*g +: 8] != '0;
    end
    group_first = group_any & ~(group_any - GROUPS'(1));
    select_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      logic [7:0] bits;
      bits = ready[8*g +: 8];
      select_first[8*g +: 8] = (bits & ~(bits - 8'd1)) & {8{group_first[g]}};
    end
    for (int j = 0; j < SLOTS; j++) begin
      if (select_first[j]) begin
        select_index = select_index | RSLOT_W'(j);
      end
    end
  end

  // A full queue selects nothing, even in a cycle where it pops.
  assign select = queue_count != 2'd2 && group_any != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head  <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(select) - 2'(select_move);
      if (select_move) begin
        queue_head <= !queue_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      queue_slot[queue_head ^ (queue_count == 2'd1)] <= select_index;
    end
  end

  // READ STAGE
  // The read slot is also kept one-hot. The response attributes (ID, error and zero) are
  // selected with it into the data stage, by an AND-OR over all slots, because the
  // select over 128 slots takes a cycle of its own. A slot in the read stage is done and
  // stays in use until its line has left the data stage, so its attributes no longer
  // change.
  logic [SLOTS-1:0] read_hot;
  logic [ID_W-1:0]  read_id;
  logic             read_error;
  logic             read_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (!read_valid || read_move) begin
      read_valid <= select_move;
    end
  end

  always_ff @(posedge clk) begin
    if (select_move) begin
      read_slot <= head_slot;
      read_hot  <= SLOTS'(1) << head_slot;
    end
  end

  always_comb begin
    read_id    = '0;
    read_error = 1'b0;
    read_zero  = 1'b0;
    for (int j = 0; j < SLOTS; j++) begin
      if (read_hot[j]) begin
        read_id    = read_id | slot_id[j];
        read_error = read_error | error[j];
        read_zero  = read_zero | zero[j];
      end
    end
  end

  // SRAM OUTPUT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else if (!data_valid || data_move) begin
      data_valid <= read_move;
    end
  end

  always_ff @(posedge clk) begin
    if (read_move) begin
      data_slot  <= read_slot;
      data_id    <= read_id;
      data_error <= read_error;
      data_zero  <= read_zero;
    end
  end

  // RESPONSE AND SKID REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid  <= 1'b0;
      rsp_full   <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        rsp_valid <= skid_valid || data_valid;
        rsp_full  <= skid_valid || data_valid;
      end
      skid_valid <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_id    <= data_id;
      skid_error <= data_error;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      rsp_id    <= skid_valid ? skid_id : data_id;
      rsp_error <= skid_valid ? skid_error : data_error;
    end
  end

  // A slot is released the edge after its response leaves the data stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= data_move;
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= data_slot;
  end

  // busy is registered, because the gate controller is far from the slot
  // table. Its rise is covered by used, which follows the take, and its
  // fall by the group gates' tail.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= |in_use || rsp_valid || skid_valid;
    end
  end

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
      assert (!(near_valid && far_valid))
        else $error("two returned lines in one cycle");
      assert (!link_q || !in_use[link_q_slot])
        else $error("reorder slot %0d linked while in use", link_q_slot);
      assert ($countones(last_of_id) <= 1)
        else $error("two unselected last slots of ID %0d", link_q_id);
      assert (!slot_take || slot_valid)
        else $error("reorder slot taken while none is offered");
    end
  end
`endif

endmodule
