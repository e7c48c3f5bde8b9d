// Scheduler port registers of one subchannel, one dclk stage each way.
module mcdp_top_sched_port
  import mcdp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // PARTITION SIDE
  input  logic                   part_ntc_valid,
  input  logic [TAG_W-1:0]       part_ntc_tag,
  input  logic                   part_ntc_write,
  input  logic [LINE_ADDR_W-1:0] part_ntc_addr,
  input  logic [SECTOR_W-1:0]    part_ntc_sector,
  input  logic                   part_ntc_bank,
  input  logic                   part_rd_permit,
  input  logic                   part_flush_req,
  output logic                   part_call_valid,
  output logic [TAG_W-1:0]       part_call_tag,
  output logic                   part_flush_ack,

  // SCHEDULER SIDE
  output logic                   ntc_valid,
  output logic [TAG_W-1:0]       ntc_tag,
  output logic                   ntc_write,
  output logic [LINE_ADDR_W-1:0] ntc_addr,
  output logic [SECTOR_W-1:0]    ntc_sector,
  output logic                   ntc_bank,
  output logic                   rd_permit,
  output logic                   flush_req,
  input  logic                   call_valid,
  input  logic [TAG_W-1:0]       call_tag,
  input  logic                   flush_ack
);

  // CONTROL
  // flush_req stays 1 through a reset, as the scheduler expects.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ntc_valid       <= 1'b0;
      rd_permit       <= 1'b0;
      flush_req       <= 1'b1;
      part_call_valid <= 1'b0;
      part_flush_ack  <= 1'b0;
    end else begin
      ntc_valid       <= part_ntc_valid;
      rd_permit       <= part_rd_permit;
      flush_req       <= part_flush_req;
      part_call_valid <= call_valid;
      part_flush_ack  <= flush_ack;
    end
  end

  // FIELDS
  always_ff @(posedge clk) begin
    ntc_tag       <= part_ntc_tag;
    ntc_write     <= part_ntc_write;
    ntc_addr      <= part_ntc_addr;
    ntc_sector    <= part_ntc_sector;
    ntc_bank      <= part_ntc_bank;
    part_call_tag <= call_tag;
  end

endmodule
