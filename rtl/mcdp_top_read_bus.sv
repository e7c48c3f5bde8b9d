// Read bus of one half: collects the granted line per pair of partitions and carries it to either reorder bank.
module mcdp_top_read_bus
  import mcdp_pkg::*;
#(
  parameter int HALF = 0
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // PARTITIONS OF THIS HALF
  input  logic [3:0]                       rd_valid,
  input  logic [3:0]                       rd_port,
  input  logic [3:0][RSLOT_W-1:0]          rd_slot,
  input  logic [3:0]                       rd_error,
  input  logic [3:0][LINE_BITS-1:0]        rd_data,
  input  logic [3:0]                       expected,

  // COLLECTED LINE
  output logic                             collect_valid,
  output logic                             collect_port,
  output logic [2:0]                       collect_subch,

  // TO THE REORDER BANK OF THIS HALF
  output logic                             near_valid,
  output logic [RSLOT_W-1:0]               near_slot,
  output logic                             near_error,
  output logic [LINE_BITS-1:0]             near_data,

  // TO THE REORDER BANK OF THE OTHER HALF
  output logic                             far_valid,
  output logic [RSLOT_W-1:0]               far_slot,
  output logic                             far_error,
  output logic [LINE_BITS-1:0]             far_data
);

  // COLLECT
  // Only the granted partition's output is taken, so a read output left
  // standing behind a closed gate is never seen twice. The line itself is
  // collected in one register per pair of partitions, near the pair. A pair
  // register holds zeros unless it took a line, so the two are ORed on their
  // way to the banks.
  logic                      any;
  logic                      port;
  logic [RSLOT_W-1:0]        slot;
  logic                      error;
  logic [1:0]                source;
  logic [1:0][LINE_BITS-1:0] pair_data;

  always_comb begin
    any    = |(expected & rd_valid);
    port   = 1'b0;
    slot   = '0;
    error  = 1'b0;
    source = '0;
    for (int k = 0; k < 4; k++) begin
      if (expected[k]) begin
        port   = port | rd_port[k];
        slot   = slot | rd_slot[k];
        error  = error | rd_error[k];
        source = source | 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_data[pair] <= ({LINE_BITS{expected[2 * pair]}} & rd_data[2 * pair])
                       | ({LINE_BITS{expected[2 * pair + 1]}} & rd_data[2 * pair + 1]);
    end
  end

  logic                 line_port;
  logic [RSLOT_W-1:0]   line_slot;
  logic                 line_error;
  logic [LINE_BITS-1:0] line_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_valid <= 1'b0;
    end else begin
      collect_valid <= any;
    end
  end

  // collect_port is a copy of line_port, which drives the wide line
  // selects in the reorder banks.
  always_ff @(posedge clk) begin
    line_port     <= port;
    collect_port  <= port;
    line_slot     <= slot;
    line_error    <= error;
    collect_subch <= {1'(HALF), source};
  end

  assign line_data = pair_data[0] | pair_data[1];

  assign near_valid = collect_valid && line_port == 1'(HALF);
  assign near_slot  = line_slot;
  assign near_error = line_error;
  assign near_data  = line_data;

  // FAR STAGES
  // A line for the other half's bank crosses the whole row, from the pair
  // registers at one end to the bank at the other (about 650 um), so it has
  // two stages: one in the middle of the row and one at the far bank.
  logic                 middle_valid;
  logic [RSLOT_W-1:0]   middle_slot;
  logic                 middle_error;
  logic [LINE_BITS-1:0] middle_data;
  logic                 entry_valid;
  logic [RSLOT_W-1:0]   entry_slot;
  logic                 entry_error;
  logic [LINE_BITS-1:0] entry_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      entry_valid  <= 1'b0;
    end else begin
      middle_valid <= collect_valid && line_port != 1'(HALF);
      entry_valid  <= middle_valid;
    end
  end

  always_ff @(posedge clk) begin
    middle_slot  <= line_slot;
    middle_error <= line_error;
    middle_data  <= line_data;
    entry_slot   <= middle_slot;
    entry_error  <= middle_error;
    entry_data   <= middle_data;
  end

  assign far_valid = entry_valid;
  assign far_slot  = entry_slot;
  assign far_error = entry_error;
  assign far_data  = entry_data;

endmodule
