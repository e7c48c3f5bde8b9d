// Reorder bank of one mesh port: eight SRAMs, slot state and in-order release to the mesh.
module mcdp_top_reorder_bank
  import mcdp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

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

  // RELEASED SLOTS
  output logic                   free_valid,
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
  // Slots are allocated and released in order. A slot is read when it is
  // done and the read stage is free; the SRAM output is the next stage and
  // the read data registers are the response data.
  logic               read_valid;
  logic [RSLOT_W-1:0] read_slot;
  logic               data_valid;
  logic [RSLOT_W-1:0] data_slot;
  logic [ID_W-1:0]    data_id;
  logic               data_error;
  logic               data_zero;
  logic               out_free;
  logic               data_move;
  logic               read_move;
  logic               issue;
  logic [RSLOT_W-1:0] issue_slot;
  logic [RSLOT_W-1:0] free_slot;

  assign out_free  = !rsp_valid || rsp_ready;
  assign data_move = data_valid && out_free;
  assign read_move = read_valid && (!data_valid || data_move);

  // SRAMS
  for (genvar i = 0; i < SRAMS_PER_BANK; i++) begin : g_sram
    mcdp_sram_rb u_sram (
      .clk         (clk),
      .wen         (line_valid),
      .waddr       (line_slot),
      .wdata       (line_data[SRAM_BITS*i +: SRAM_BITS]),
      .ren         (read_move),
      .raddr       (read_slot),
      .rdata_load  (out_free),
      .rdata_clear (data_zero),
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
  logic [SLOTS-1:0]   in_use;
  logic [SLOTS-1:0]   done;
  logic [SLOTS-1:0]   error;
  logic [SLOTS-1:0]   zero;        // completed without data: response data is 0
  logic [ID_W-1:0]    slot_id    [SLOTS];
  logic [1:0]         slot_channel [SLOTS];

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
    if (link_q) begin
      slot_id[link_q_slot]      <= link_q_id;
      slot_channel[link_q_slot] <= link_q_channel;
    end
  end

  // ISSUE
  // The response attributes are taken at issue, where a done slot no
  // longer changes, and travel with the read.
  logic            read_error;
  logic            read_zero;
  logic [ID_W-1:0] read_id;

  assign issue = (!read_valid || read_move) && in_use[issue_slot] && done[issue_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot <= '0;
      read_valid <= 1'b0;
    end else begin
      if (issue) begin
        issue_slot <= issue_slot + 1'b1;
      end
      if (!read_valid || read_move) begin
        read_valid <= issue;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_slot  <= issue_slot;
      read_id    <= slot_id[issue_slot];
      read_error <= error[issue_slot];
      read_zero  <= zero[issue_slot];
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

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (out_free) begin
      rsp_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_move) begin
      rsp_id    <= data_id;
      rsp_error <= data_error;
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

  assign busy = |in_use || rsp_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(near_valid && far_valid))
        else $error("two returned lines in one cycle");
      assert (!link_q || !in_use[link_q_slot])
        else $error("reorder slot %0d linked while in use", link_q_slot);
    end
  end

endmodule
