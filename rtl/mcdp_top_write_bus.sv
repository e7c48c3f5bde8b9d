// Write bus of one half: bank select and a register stage for each pair of partitions.
module mcdp_top_write_bus
  import mcdp_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [PORT_COUNT-1:0][LINE_BITS-1:0] bank_data,
  input  logic                                 line_valid,
  input  logic                                 line_bank,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                           line_subch,   // bit 2 is the half
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TAG_W-1:0]                     line_tag,

  // PARTITIONS OF THIS HALF
  output logic [3:0]                           wr_valid,
  output logic [3:0][TAG_W-1:0]                wr_tag,
  output logic [3:0][LINE_BITS-1:0]            wr_data
);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        wr_valid[k] <= 1'b0;
      end else begin
        wr_valid[k] <= line_valid && line_subch[1:0] == 2'(k);
      end
    end
  end

  // PAIR STAGES
  // Each pair of partitions has its own copy of the stage, so that no
  // register drives the line to all four partitions across the half.
  logic [1:0][TAG_W-1:0]     stage_tag;
  logic [1:0][LINE_BITS-1:0] stage_data;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      stage_tag[pair]  <= line_tag;
      stage_data[pair] <= bank_data[line_bank];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      wr_tag[k]  = stage_tag[k / 2];
      wr_data[k] = stage_data[k / 2];
    end
  end

endmodule
