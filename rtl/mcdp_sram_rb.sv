// Reorder bank SRAM with a response data register and a skid register behind it.
module mcdp_sram_rb
  import mcdp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               wen,
  input  logic [RSLOT_W-1:0] waddr,
  input  logic [63:0]        wdata,
  input  logic               ren,
  input  logic [RSLOT_W-1:0] raddr,
  input  logic               rsp_ready,
  input  logic               rsp_next,       // the response registers hold a line after a load
  input  logic               rdata_clear,    // take 0 instead of the macro output
  input  logic               skid_next,      // the skid register holds a line from the next edge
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

  // SKID REGISTER
  // It takes the macro output while it is empty, and holds a line that found the response
  // register waiting for ready. Each SRAM keeps its own copy of the full flag, which would
  // otherwise drive the selects of the whole line.
  logic [63:0] line;
  logic [63:0] skid;
  logic        skid_full;

  assign line = rdata_clear ? '0 : rdata_out;

  always_ff @(posedge clk) begin
    skid_full <= skid_next;
  end

  always_ff @(posedge clk) begin
    if (!skid_full) begin
      skid <= line;
    end
  end

  // RESPONSE DATA REGISTER
  // It drives the mesh response data directly, so it holds while the
  // response waits for ready. Each SRAM keeps its own copy of rsp_valid, so
  // that rsp_ready, which comes from a pin far from the bank, reaches the
  // load enables through one gate.
  logic rsp_full;
  logic load;

  assign load = !rsp_full || rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_full <= 1'b0;
    end else if (load) begin
      rsp_full <= rsp_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rdata <= skid_full ? skid : line;
    end
  end

endmodule
