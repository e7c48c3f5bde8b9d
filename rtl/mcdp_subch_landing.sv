// Write landing buffer: lines land from fclk into places reserved by dclk write calls.
module mcdp_subch_landing
  import mcdp_pkg::*;
#(
  parameter int PLACES = 8,
  parameter int PLACE_W = $clog2(PLACES)
) (
  // FCLK SIDE
  input  logic                 fclk,
  input  logic                 f_rst_n,
  input  logic                 wr_valid,
  input  logic [LINE_BITS-1:0] wr_data,
  input  logic [PLACES-1:0]    land_select,      // one-hot place of the registered line

  // DCLK SIDE
  input  logic                 dclk,
  input  logic                 d_rst_n,
  input  logic                 reserve,
  output logic [PLACE_W-1:0]   reserve_place,
  output logic                 reserve_has_place,
  input  logic                 consume_valid,       // last half of a place read
  input  logic [PLACE_W-1:0]   consume_place,
  input  logic                 consume_extra_valid, // place of a write cut short by a DFI overlap
  input  logic [PLACE_W-1:0]   consume_extra_place,
  input  logic [2*PLACES-1:0]  read_select,      // one-hot over place and half
  output logic [HALF_BITS-1:0] read_data,
  input  logic [PLACE_W-1:0]   check_place,
  output logic                 check_landed
);

  // INPUT REGISTERS
  logic                 land_valid;
  logic [LINE_BITS-1:0] wr_data_q;

  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= wr_valid;
    end
  end

  // The line is taken every cycle and used only with land_valid, so that wr_valid, which
  // arrives late, does not drive the load enables of the whole line.
  always_ff @(posedge fclk) begin
    wr_data_q <= wr_data;
  end

  // PLACES
  // A landing flips the place's toggle. A line whose call found no place is dropped, and a
  // late line still lands in its own place, which stays reserved until it has.
  logic [LINE_BITS-1:0] place_data [PLACES];
  logic [PLACES-1:0]    land_toggle;

  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      land_toggle <= '0;
    end else if (land_valid) begin
      land_toggle <= land_toggle ^ land_select;
    end
  end

  always_ff @(posedge fclk) begin
    for (int p = 0; p < PLACES; p++) begin
      if (land_valid && land_select[p]) begin
        place_data[p] <= wr_data_q;
      end
    end
  end

  // RESERVATION
  // A place is free when its last half has been read and the line of its last use has
  // landed, which is when the synchronized toggle equals the use parity.
  logic [PLACES-1:0] toggle_sync;
  logic [PLACES-1:0] busy;
  logic [PLACES-1:0] use_parity;
  logic [PLACES-1:0] landed;
  logic [PLACES-1:0] free;

  mcdp_sync #(.WIDTH(PLACES)) u_land_toggle (
    .clk (dclk),
    .d   (land_toggle),
    .q   (toggle_sync)
  );

  assign landed = ~(toggle_sync ^ use_parity);
  assign free = ~busy & landed;

  always_comb begin
    reserve_place = '0;
    reserve_has_place = 1'b0;
    for (int p = PLACES - 1; p >= 0; p--) begin
      if (free[p]) begin
        reserve_place = PLACE_W'(p);
        reserve_has_place = 1'b1;
      end
    end
  end

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      busy <= '0;
      use_parity <= '0;
    end else begin
      for (int p = 0; p < PLACES; p++) begin
        if (reserve && reserve_has_place && reserve_place == PLACE_W'(p)) begin
          busy[p] <= 1'b1;
          use_parity[p] <= !use_parity[p];
        end else if ((consume_valid && consume_place == PLACE_W'(p))
                     || (consume_extra_valid && consume_extra_place == PLACE_W'(p))) begin
          busy[p] <= 1'b0;
        end
      end
    end
  end

  // READ
  // The select is registered at the edge whose first synchronizer stage shows the toggle,
  // and the line is taken one edge later, so the place data has one dclk period less skew
  // and capture window to settle (its own bound in the constraints). A place that had not
  // landed by the select's edge is replaced by the poison pattern downstream.
  always_comb begin
    read_data = '0;
    for (int w = 0; w < 2 * PLACES; w++) begin
      read_data = read_data | (place_data[w/2][HALF_BITS*(w%2) +: HALF_BITS] & {HALF_BITS{read_select[w]}});
    end
  end
  assign check_landed = landed[check_place];

endmodule
