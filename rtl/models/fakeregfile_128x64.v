// Behavioural model of the kit's 128-word by 64-bit two-clock register file.
module fakeregfile_128x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input         wen_in,
  input  [6:0]  raddr_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  output [63:0] rdata_out
);

  reg [63:0] mem [0:127];
  reg [63:0] rdata;

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read at the same edge as a write returns the old contents
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata <= mem[raddr_in];
    end
  end

  assign rdata_out = rdata;

endmodule
