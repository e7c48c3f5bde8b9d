// Reorder bank SRAM with a read data register that can hold or load zero.
module mcdp_sram_rb
  import mcdp_pkg::*;
(
  input  logic               clk,
  input  logic               wen,
  input  logic [RSLOT_W-1:0] waddr,
  input  logic [63:0]        wdata,
  input  logic               ren,
  input  logic [RSLOT_W-1:0] raddr,
  input  logic               rdata_load,
  input  logic               rdata_clear,    // load 0 instead of the macro output
  output logic [63:0]        rdata
);

  logic [63:0] rdata_out;

  // MACRO
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata_out)
  );

  // READ DATA REGISTER
  // It drives the mesh response data directly, so it holds while the
  // response waits for ready.
  always_ff @(posedge clk) begin
    if (rdata_load) begin
      rdata <= rdata_clear ? '0 : rdata_out;
    end
  end

endmodule
