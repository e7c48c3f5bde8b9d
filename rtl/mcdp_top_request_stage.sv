// Request bus register stage for one half of the partition row.
module mcdp_top_request_stage
  import mcdp_pkg::*;
#(
  parameter int HALF = 0
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [PORT_COUNT-1:0]                  in_valid,
  input  logic [PORT_COUNT-1:0][2:0]             in_subch,
  input  logic [PORT_COUNT-1:0]                  in_write,
  input  logic [PORT_COUNT-1:0][RSLOT_W-1:0]     in_slot,
  input  logic [PORT_COUNT-1:0][LINE_ADDR_W-1:0] in_addr,
  input  logic [PORT_COUNT-1:0][SECTOR_W-1:0]    in_sector,
  output logic [PORT_COUNT-1:0][3:0]             out_push,      // per subchannel of this half
  output logic [PORT_COUNT-1:0]                  out_write,
  output logic [PORT_COUNT-1:0][RSLOT_W-1:0]     out_slot,
  output logic [PORT_COUNT-1:0][LINE_ADDR_W-1:0] out_addr,
  output logic [PORT_COUNT-1:0][SECTOR_W-1:0]    out_sector
);

  // The subchannel is decoded here so that each merge queue sees its own
  // push flag straight from a register.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORT_COUNT; p++) begin
      for (int k = 0; k < 4; k++) begin
        if (!rst_n) begin
          out_push[p][k] <= 1'b0;
        end else begin
          out_push[p][k] <= in_valid[p] && in_subch[p] == 3'(4 * HALF + k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    out_write  <= in_write;
    out_slot   <= in_slot;
    out_addr   <= in_addr;
    out_sector <= in_sector;
  end

endmodule
