// Write bank SRAM with its read data register.
module mcdp_sram_wb
  import mcdp_pkg::*;
(
  input  logic               clk,
  input  logic               wen,
  input  logic [WSLOT_W-1:0] waddr,
  input  logic [63:0]        wdata,
  input  logic               ren,
  input  logic [WSLOT_W-1:0] raddr,
  output logic [63:0]        rdata
);

  logic [63:0] rdata_out;

  // MACRO
  // Write masks are tied high: a half-line write uses the write enables.
  fakeregfile_64x64 u_macro (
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
  always_ff @(posedge clk) begin
    rdata <= rdata_out;
  end

endmodule
