// Read data path from DFI through the decoder to paired lines in call order.
module mcdp_subch_read_path
  import mcdp_pkg::*;
  import mcdp_rs_pkg::DEC_LATENCY;
(
  input  logic                 dclk,
  input  logic                 d_rst_n,
  input  logic                 flush_active,

  // ACCEPTED READ CALL
  input  logic                 call_valid,
  input  logic [TAG_W-1:0]     call_tag,
  input  logic [SECTOR_W-1:0]  call_sector,
  input  logic                 call_port,
  input  logic [RSLOT_W-1:0]   call_slot,
  input  logic                 call_has_data,    // a return buffer line is reserved

  // DFI
  input  logic                 dfi_rddata_valid,
  input  logic [DFI_BITS-1:0]  dfi_rddata,

  // LINE TO THE RETURN BUFFER
  output logic                 line_valid,
  output logic                 line_has_data,
  output logic                 line_port,
  output logic [RSLOT_W-1:0]   line_slot,
  output logic                 line_error,
  output logic [LINE_BITS-1:0] line_data,
  output logic                 release_valid,
  output logic [TAG_W-1:0]     release_tag,

  // EVENTS
  output logic                 corrected,
  output logic                 uncorrectable
);

  // Every read in the FIFO holds a tracker entry, and the top's read counts bound them too.
  localparam int ORDER_READS = (TRACKER_DEPTH < PORT_COUNT * READ_CAP) ? TRACKER_DEPTH : PORT_COUNT * READ_CAP;
  localparam int ORDER_DEPTH = 2 ** $clog2(ORDER_READS);
  localparam int ORDER_W = $clog2(ORDER_DEPTH);

  typedef struct packed {
    logic [TAG_W-1:0]    tag;
    logic [SECTOR_W-1:0] sector;
    logic                port;
    logic [RSLOT_W-1:0]  slot;
    logic                has_data;
  } order_t;

  typedef struct packed {
    logic                last;
    logic [SECTOR_W-1:0] sector;
    logic [TAG_W-1:0]    tag;
    logic                port;
    logic [RSLOT_W-1:0]  slot;
    logic                has_data;
  } side_t;

  // ORDER FIFO
  order_t             order [ORDER_DEPTH];
  logic [ORDER_W:0]   order_write;
  logic [ORDER_W:0]   order_read;
  logic               order_empty;
  order_t             order_head;

  assign order_empty = (order_write == order_read);
  assign order_head = order[order_read[ORDER_W-1:0]];

  always_ff @(posedge dclk) begin
    if (call_valid) begin
      order[order_write[ORDER_W-1:0]] <= {call_tag, call_sector, call_port, call_slot, call_has_data};
    end
  end

  // DFI INPUT REGISTERS
  logic                dfi_valid_q;
  logic [DFI_BITS-1:0] dfi_data_q;

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      dfi_valid_q <= 1'b0;
    end else begin
      dfi_valid_q <= dfi_rddata_valid;
    end
  end

  always_ff @(posedge dclk) begin
    if (dfi_rddata_valid) begin
      dfi_data_q <= dfi_rddata;
    end
  end

  // HALF ORDER
  // A full read returns half 0 then half 1, a chopped read its one half. Data that no
  // call expects, and all data during a flush, is dropped.
  logic  take;
  logic  second_half;     // half 0 of the head read has been taken
  logic  take_last;
  side_t side_next;

  assign take = dfi_valid_q && !flush_active && !order_empty;
  assign take_last = (order_head.sector != 2'b11) || second_half;

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      order_write <= '0;
      order_read <= '0;
      second_half <= 1'b0;
    end else begin
      if (call_valid) begin
        order_write <= order_write + (ORDER_W+1)'(1);
      end
      if (take) begin
        second_half <= !take_last;
        if (take_last) begin
          order_read <= order_read + (ORDER_W+1)'(1);
        end
      end
    end
  end

  always_comb begin
    side_next.last = take_last;
    side_next.sector = order_head.sector;
    side_next.tag = order_head.tag;
    side_next.port = order_head.port;
    side_next.slot = order_head.slot;
    side_next.has_data = order_head.has_data;
  end

  // DECODER
  logic                  decoder_valid;
  logic [HALF_BITS-1:0]  decoder_data;
  logic                  decoder_corrected;
  logic                  decoder_uncorrectable;
  logic [3:0]            decoder_device;

  mcdp_rs_dec u_decoder (
    .clk               (dclk),
    .rst_n             (d_rst_n),
    .in_valid          (take),
    .in_beats          (dfi_data_q),
    .out_valid         (decoder_valid),
    .out_data          (decoder_data),
    .out_corrected     (decoder_corrected),
    .out_uncorrectable (decoder_uncorrectable),
    .out_device        (decoder_device)
  );

  // DECODER ALIGNMENT
  logic  side_valid [DEC_LATENCY];
  side_t side [DEC_LATENCY];

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      for (int i = 0; i < DEC_LATENCY; i++) begin
        side_valid[i] <= 1'b0;
      end
    end else begin
      side_valid[0] <= take;
      for (int i = 1; i < DEC_LATENCY; i++) begin
        side_valid[i] <= side_valid[i-1];
      end
    end
  end

  always_ff @(posedge dclk) begin
    side[0] <= side_next;
    for (int i = 1; i < DEC_LATENCY; i++) begin
      side[i] <= side[i-1];
    end
  end

  // PAIRING
  logic                 done_valid;
  side_t                done;
  logic [HALF_BITS-1:0] pair_data;
  logic                 pair_error;

  assign done_valid = side_valid[DEC_LATENCY-1];
  assign done = side[DEC_LATENCY-1];

  always_ff @(posedge dclk) begin
    if (done_valid && !done.last) begin
      pair_data <= decoder_data;
      pair_error <= decoder_uncorrectable;
    end
  end

  always_comb begin
    line_valid = done_valid && done.last;
    line_has_data = done.has_data;
    line_port = done.port;
    line_slot = done.slot;
    line_error = decoder_uncorrectable || ((done.sector == 2'b11) && pair_error);
    case (done.sector)
      2'b01: line_data = {{HALF_BITS{1'b0}}, decoder_data};
      2'b10: line_data = {decoder_data, {HALF_BITS{1'b0}}};
      default: line_data = {decoder_data, pair_data};
    endcase
  end

  assign release_valid = line_valid;
  assign release_tag = done.tag;

  assign corrected = done_valid && decoder_corrected;
  assign uncorrectable = done_valid && decoder_uncorrectable;

  // CHECKS
`ifndef SYNTHESIS
  // Checks wait until the reset has been low at two edges in a row. From a random start
  // the reset register may read low for one edge while the top's synchronizer is still
  // random, and the top's side then runs that edge out of reset.
  /* verilator lint_off PROCASSINIT */
  logic checks_on = 1'b0;
  logic reset_low = 1'b0;

  always_ff @(posedge dclk) begin
    reset_low <= !d_rst_n;
    if (!d_rst_n && reset_low) begin
      checks_on <= 1'b1;
    end
  end
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge dclk) begin
    if (checks_on && d_rst_n) begin
      assert (!call_valid || (order_write - order_read) != (ORDER_W+1)'(ORDER_DEPTH))
        else $error("read order FIFO overflow");
      assert (decoder_valid == done_valid)
        else $error("decoder output out of step with its read");
      assert (!decoder_valid || !decoder_corrected || decoder_device < 4'd10)
        else $error("decoder reports a device beyond the subchannel");
    end
  end
`endif

endmodule
