// Write data path from the landing buffer through the encoder to the DFI write registers.
module mcdp_subch_write_path
  import mcdp_pkg::*;
  import mcdp_rs_pkg::ENC_LATENCY;
  import mcdp_rs_pkg::POISON_BEATS;
#(
  parameter int PLACES = 8,
  parameter int PLACE_W = $clog2(PLACES)
) (
  input  logic                 dclk,
  input  logic                 d_rst_n,

  // ACCEPTED WRITE CALL
  input  logic                 call_valid,
  input  logic [TAG_W-1:0]     call_tag,
  input  logic [SECTOR_W-1:0]  call_sector,
  input  logic [PLACE_W-1:0]   call_place,
  input  logic                 call_has_place,

  // LANDING BUFFER
  output logic [2*PLACES-1:0]  read_select,
  input  logic [HALF_BITS-1:0] read_data,
  output logic [PLACE_W-1:0]   check_place,
  input  logic                 check_landed,
  output logic                 consume_valid,
  output logic [PLACE_W-1:0]   consume_place,
  output logic                 consume_extra_valid,
  output logic [PLACE_W-1:0]   consume_extra_place,

  // DFI
  output logic                 dfi_wrdata_en,
  output logic [DFI_BITS-1:0]  dfi_wrdata,

  // RELEASES AND EVENTS
  output logic                 release_valid,
  output logic [TAG_W-1:0]     release_tag,
  output logic                 extra_release_valid,
  output logic [TAG_W-1:0]     extra_release_tag,
  output logic                 late_write
);

  // A call accepted at edge c has its first half in the DFI register at edge c+11, which the
  // top's port shows at the window's edge. The half is selected ENC_LATENCY+1 edges earlier.
  localparam int DELAY_STAGES = WRITE_WINDOW - 4 - ENC_LATENCY;

  typedef struct packed {
    logic [SECTOR_W-1:0] sector;
    logic [PLACE_W-1:0]  place;
    logic                has_place;
    logic [TAG_W-1:0]    tag;
  } call_t;

  typedef struct packed {
    logic               first;         // first half of its line
    logic               last;          // last half of its line
    logic               has_place;
    logic [PLACE_W-1:0] place;
    logic [TAG_W-1:0]   tag;
    logic               extra_valid;   // a write cut short by this line, released with it
    logic               extra_has_place;
    logic [PLACE_W-1:0] extra_place;
    logic [TAG_W-1:0]   extra_tag;
  } half_t;

  typedef struct packed {
    logic               last;
    logic [TAG_W-1:0]   tag;
    logic               extra_valid;
    logic [TAG_W-1:0]   extra_tag;
    logic               poison;
  } out_t;

  // CALL DELAY
  logic  delay_valid [DELAY_STAGES];
  call_t delay [DELAY_STAGES];

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      for (int i = 0; i < DELAY_STAGES; i++) begin
        delay_valid[i] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= call_valid;
      for (int i = 1; i < DELAY_STAGES; i++) begin
        delay_valid[i] <= delay_valid[i-1];
      end
    end
  end

  always_ff @(posedge dclk) begin
    delay[0].sector <= call_sector;
    delay[0].place <= call_place;
    delay[0].has_place <= call_has_place;
    delay[0].tag <= call_tag;
    for (int i = 1; i < DELAY_STAGES; i++) begin
      delay[i] <= delay[i-1];
    end
  end

  // HALF SELECT
  // A new line's first half takes precedence over the second half of the line before it.
  logic               due_valid;
  call_t              due;
  logic               select_next_valid;
  half_t              select_next;
  logic               select_valid;
  half_t              select_q;
  logic               select_half_next;
  logic               second_pending;
  logic               second_has_place;
  logic [PLACE_W-1:0] second_place;
  logic [TAG_W-1:0]   second_tag;

  assign due_valid = delay_valid[DELAY_STAGES-1];
  assign due = delay[DELAY_STAGES-1];

  always_comb begin
    select_next_valid = 1'b0;
    select_next = '0;
    select_half_next = 1'b0;
    if (due_valid) begin
      select_next_valid = 1'b1;
      select_next.first = 1'b1;
      select_next.last = (due.sector != 2'b11);
      select_next.has_place = due.has_place;
      select_next.place = due.place;
      select_next.tag = due.tag;
      select_next.extra_valid = second_pending;
      select_next.extra_has_place = second_has_place;
      select_next.extra_place = second_place;
      select_next.extra_tag = second_tag;
      select_half_next = (due.sector == 2'b10);
    end else if (second_pending) begin
      select_next_valid = 1'b1;
      select_next.first = 1'b0;
      select_next.last = 1'b1;
      select_next.has_place = second_has_place;
      select_next.place = second_place;
      select_next.tag = second_tag;
      select_half_next = 1'b1;
    end
  end

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      second_pending <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      second_pending <= due_valid && (due.sector == 2'b11);
      select_valid <= select_next_valid;
    end
  end

  always_ff @(posedge dclk) begin
    if (due_valid) begin
      second_has_place <= due.has_place;
      second_place <= due.place;
      second_tag <= due.tag;
    end
    select_q <= select_next;
  end

  // The landing mux select is registered one-hot, because it fans out to every data bit.
  always_ff @(posedge dclk) begin
    for (int w = 0; w < 2 * PLACES; w++) begin
      read_select[w] <= select_next_valid && (select_next.place == PLACE_W'(w / 2))
                        && (select_half_next == w[0]);
    end
  end

  // ENCODER
  logic                encoder_valid;
  logic [DFI_BITS-1:0] encoder_beats;

  mcdp_rs_enc u_encoder (
    .clk       (dclk),
    .rst_n     (d_rst_n),
    .in_valid  (select_valid),
    .in_data   (read_data),
    .out_valid (encoder_valid),
    .out_beats (encoder_beats)
  );

  // DEADLINE CHECK
  // The synchronized toggle of a place seen one edge after its data was read into the
  // encoder was sampled an edge before that read, so a landed place was stable when read.
  logic  encode_valid;
  half_t encode_q;
  logic  line_poison;     // decision for the line in flight, kept for its second half
  logic  half_poison;

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      encode_valid <= 1'b0;
    end else begin
      encode_valid <= select_valid;
    end
  end

  always_ff @(posedge dclk) begin
    encode_q <= select_q;
  end

  assign check_place = encode_q.place;
  assign half_poison = encode_q.first ? (!encode_q.has_place || !check_landed) : line_poison;
  assign late_write = encode_valid && encode_q.first && half_poison;

  // A place is freed only after the check of its last half. Freed at select, it could be
  // reserved again and flip its parity before the check.
  assign consume_valid = encode_valid && encode_q.last && encode_q.has_place;
  assign consume_place = encode_q.place;
  assign consume_extra_valid = encode_valid && encode_q.extra_valid && encode_q.extra_has_place;
  assign consume_extra_place = encode_q.extra_place;

  always_ff @(posedge dclk) begin
    if (encode_valid && encode_q.first) begin
      line_poison <= half_poison;
    end
  end

  // ENCODER ALIGNMENT
  logic out_valid;
  out_t out_half;
  out_t checked;

  always_comb begin
    checked.last = encode_q.last;
    checked.tag = encode_q.tag;
    checked.extra_valid = encode_q.extra_valid;
    checked.extra_tag = encode_q.extra_tag;
    checked.poison = half_poison;
  end

  if (ENC_LATENCY == 1) begin : g_aligned
    assign out_valid = encode_valid;
    assign out_half = checked;
  end else begin : g_delayed
    logic stage_valid [ENC_LATENCY-1];
    out_t stage [ENC_LATENCY-1];

    always_ff @(posedge dclk) begin
      if (!d_rst_n) begin
        for (int i = 0; i < ENC_LATENCY - 1; i++) begin
          stage_valid[i] <= 1'b0;
        end
      end else begin
        stage_valid[0] <= encode_valid;
        for (int i = 1; i < ENC_LATENCY - 1; i++) begin
          stage_valid[i] <= stage_valid[i-1];
        end
      end
    end

    always_ff @(posedge dclk) begin
      stage[0] <= checked;
      for (int i = 1; i < ENC_LATENCY - 1; i++) begin
        stage[i] <= stage[i-1];
      end
    end

    assign out_valid = stage_valid[ENC_LATENCY-2];
    assign out_half = stage[ENC_LATENCY-2];
  end

  // DFI REGISTERS
  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      dfi_wrdata_en <= 1'b0;
      release_valid <= 1'b0;
      extra_release_valid <= 1'b0;
    end else begin
      dfi_wrdata_en <= out_valid;
      release_valid <= out_valid && out_half.last;
      extra_release_valid <= out_valid && out_half.extra_valid;
    end
  end

  always_ff @(posedge dclk) begin
    if (out_valid) begin
      dfi_wrdata <= out_half.poison ? POISON_BEATS : encoder_beats;
      release_tag <= out_half.tag;
      extra_release_tag <= out_half.extra_tag;
    end
  end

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
      assert (encoder_valid == out_valid)
        else $error("encoder output out of step with its call");
    end
  end
`endif

endmodule
