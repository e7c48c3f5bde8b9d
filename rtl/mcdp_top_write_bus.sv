// Write bus of one half: bank select and a register stage in the middle of the half.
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

  logic [TAG_W-1:0]     stage_tag;
  logic [LINE_BITS-1:0] stage_data;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        wr_valid[k] <= 1'b0;
      end else begin
        wr_valid[k] <= line_valid && line_subch[1:0] == 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_tag  <= line_tag;
    stage_data <= bank_data[line_bank];
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      wr_tag[k]  = stage_tag;
      wr_data[k] = stage_data;
    end
  end

endmodule
