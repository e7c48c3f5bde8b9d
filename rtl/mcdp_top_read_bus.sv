// Read bus of one half: collects the granted line and carries it to either reorder bank.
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
  // standing behind a closed gate is never seen twice.
  logic                 any;
  logic                 port;
  logic [RSLOT_W-1:0]   slot;
  logic                 error;
  logic [LINE_BITS-1:0] data;
  logic [1:0]           source;

  always_comb begin
    any    = |(expected & rd_valid);
    port   = 1'b0;
    slot   = '0;
    error  = 1'b0;
    data   = '0;
    source = '0;
    for (int k = 0; k < 4; k++) begin
      if (expected[k]) begin
        port   = port | rd_port[k];
        slot   = slot | rd_slot[k];
        error  = error | rd_error[k];
        data   = data | rd_data[k];
        source = source | 2'(k);
      end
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
    line_data     <= data;
    collect_subch <= {1'(HALF), source};
  end

  assign near_valid = collect_valid && line_port == 1'(HALF);
  assign near_slot  = line_slot;
  assign near_error = line_error;
  assign near_data  = line_data;

  // FAR STAGE
  // One stage in the other half of the row.
  logic                 stage_valid;
  logic [RSLOT_W-1:0]   stage_slot;
  logic                 stage_error;
  logic [LINE_BITS-1:0] stage_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= collect_valid && line_port != 1'(HALF);
    end
  end

  always_ff @(posedge clk) begin
    stage_slot  <= line_slot;
    stage_error <= line_error;
    stage_data  <= line_data;
  end

  assign far_valid = stage_valid;
  assign far_slot  = stage_slot;
  assign far_error = stage_error;
  assign far_data  = stage_data;

endmodule
