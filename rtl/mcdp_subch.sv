// Subchannel partition: request tracking, write and read data paths and their clock crossings.
module mcdp_subch
  import mcdp_pkg::*;
#(
  /* verilator lint_off VARHIDDEN */
  parameter int TRACKER_DEPTH = mcdp_pkg::TRACKER_DEPTH
  /* verilator lint_on VARHIDDEN */
) (
  // FCLK SIDE
  input  logic                   fclk,
  input  logic                   frst_n,
  input  logic                   req_valid,
  input  logic                   req_write,
  input  logic                   req_port,
  input  logic [RSLOT_W-1:0]     req_slot,
  input  logic [LINE_ADDR_W-1:0] req_addr,
  input  logic [SECTOR_W-1:0]    req_sector,
  output logic                   credit_return,
  output logic                   bank0_req_valid,
  output logic [WSLOT_W-1:0]     bank0_req_slot,
  output logic [TAG_W-1:0]       bank0_req_tag,
  input  logic                   bank0_req_grant,
  output logic                   bank1_req_valid,
  output logic [WSLOT_W-1:0]     bank1_req_slot,
  output logic [TAG_W-1:0]       bank1_req_tag,
  input  logic                   bank1_req_grant,
  input  logic                   wr_valid,
  input  logic [TAG_W-1:0]       wr_tag,
  input  logic [LINE_BITS-1:0]   wr_data,
  output logic                   rd_req,
  output logic                   rd_req_port,
  input  logic                   rd_grant,
  output logic                   rd_valid,
  output logic                   rd_port,
  output logic [RSLOT_W-1:0]     rd_slot,
  output logic                   rd_error,
  output logic [LINE_BITS-1:0]   rd_data,
  input  logic                   cfg_sel,
  input  logic                   cfg_write,
  input  logic [2:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic [31:0]            cfg_rdata,
  output logic                   in_reset,

  // SCAN
  // Chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  input  logic [1:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]             scan_out,

  // DCLK SIDE
  input  logic                   dclk,
  input  logic                   drst_n,
  output logic                   sch_ntc_valid,
  output logic [TAG_W-1:0]       sch_ntc_tag,
  output logic                   sch_ntc_write,
  output logic [LINE_ADDR_W-1:0] sch_ntc_addr,
  output logic [SECTOR_W-1:0]    sch_ntc_sector,
  output logic                   sch_ntc_bank,
  input  logic                   sch_call_valid,
  input  logic [TAG_W-1:0]       sch_call_tag,
  output logic                   sch_rd_permit,
  output logic                   sch_flush_req,
  input  logic                   sch_flush_ack,
  output logic                   dfi_wrdata_en,
  output logic [DFI_BITS-1:0]    dfi_wrdata,
  input  logic                   dfi_rddata_valid,
  input  logic [DFI_BITS-1:0]    dfi_rddata
);

  localparam int PLACES = 8;
  localparam int PLACE_W = $clog2(PLACES);

  assign scan_out = '0;

  // RESETS
  logic f_rst_n;
  logic d_rst_n;

  mcdp_subch_reset u_reset (
    .fclk    (fclk),
    .frst_n  (frst_n),
    .dclk    (dclk),
    .drst_n  (drst_n),
    .f_rst_n (f_rst_n),
    .d_rst_n (d_rst_n)
  );

  assign in_reset = !f_rst_n;

  // REQUEST CROSSING
  logic                   head_valid;
  logic                   head_write;
  logic                   head_port;
  logic [RSLOT_W-1:0]     head_slot;
  logic [LINE_ADDR_W-1:0] head_addr;
  logic [SECTOR_W-1:0]    head_sector;
  logic                   head_pop;
  logic [2:0]             release_count;

  mcdp_subch_req_cdc #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_req_cdc (
    .fclk          (fclk),
    .f_rst_n       (f_rst_n),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_port      (req_port),
    .req_slot      (req_slot),
    .req_addr      (req_addr),
    .req_sector    (req_sector),
    .credit_return (credit_return),
    .dclk          (dclk),
    .d_rst_n       (d_rst_n),
    .head_valid    (head_valid),
    .head_write    (head_write),
    .head_port     (head_port),
    .head_slot     (head_slot),
    .head_addr     (head_addr),
    .head_sector   (head_sector),
    .pop           (head_pop),
    .release_count (release_count)
  );

  // TRACKER
  logic [1:0]          write_call_room;
  logic [1:0]          write_call_spare;
  logic                queue_push;
  logic                queue_direct;
  logic                queue_bank;
  logic [WSLOT_W-1:0]  queue_slot;
  logic [TAG_W-1:0]    queue_tag;
  logic                write_call_valid;
  logic [TAG_W-1:0]    write_call_tag;
  logic [SECTOR_W-1:0] write_call_sector;
  logic                read_call_valid;
  logic [TAG_W-1:0]    read_call_tag;
  logic [SECTOR_W-1:0] read_call_sector;
  logic                read_call_port;
  logic [RSLOT_W-1:0]  read_call_slot;
  logic                write_release_valid;
  logic [TAG_W-1:0]    write_release_tag;
  logic                write_extra_release_valid;
  logic [TAG_W-1:0]    write_extra_release_tag;
  logic                read_release_valid;
  logic [TAG_W-1:0]    read_release_tag;
  logic                bad_call;
  logic                spacing_breach;
  logic [TAG_W-1:0]    entries_in_use;
  logic                flush_active;

  mcdp_subch_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .dclk                      (dclk),
    .d_rst_n                   (d_rst_n),
    .head_valid                (head_valid),
    .head_write                (head_write),
    .head_port                 (head_port),
    .head_slot                 (head_slot),
    .head_addr                 (head_addr),
    .head_sector               (head_sector),
    .pop                       (head_pop),
    .sch_ntc_valid             (sch_ntc_valid),
    .sch_ntc_tag               (sch_ntc_tag),
    .sch_ntc_write             (sch_ntc_write),
    .sch_ntc_addr              (sch_ntc_addr),
    .sch_ntc_sector            (sch_ntc_sector),
    .sch_ntc_bank              (sch_ntc_bank),
    .sch_call_valid            (sch_call_valid),
    .sch_call_tag              (sch_call_tag),
    .sch_flush_req             (sch_flush_req),
    .sch_flush_ack             (sch_flush_ack),
    .write_call_room           (write_call_room),
    .write_call_spare          (write_call_spare),
    .write_call_valid          (write_call_valid),
    .write_call_tag            (write_call_tag),
    .write_call_sector         (write_call_sector),
    .queue_push                (queue_push),
    .queue_direct              (queue_direct),
    .queue_bank                (queue_bank),
    .queue_slot                (queue_slot),
    .queue_tag                 (queue_tag),
    .read_call_valid           (read_call_valid),
    .read_call_tag             (read_call_tag),
    .read_call_sector          (read_call_sector),
    .read_call_port            (read_call_port),
    .read_call_slot            (read_call_slot),
    .write_release_valid       (write_release_valid),
    .write_release_tag         (write_release_tag),
    .write_extra_release_valid (write_extra_release_valid),
    .write_extra_release_tag   (write_extra_release_tag),
    .read_release_valid        (read_release_valid),
    .read_release_tag          (read_release_tag),
    .release_count             (release_count),
    .bad_call                  (bad_call),
    .spacing_breach            (spacing_breach),
    .entries_in_use            (entries_in_use),
    .flush_active              (flush_active)
  );

  // WRITE CALL CROSSING
  logic               reserve_has_place;
  logic [PLACE_W-1:0] reserve_place;
  logic [PLACES-1:0]  land_select;

  mcdp_subch_call_cdc #(
    .PLACES  (PLACES),
    .PLACE_W (PLACE_W)
  ) u_call_cdc (
    .dclk           (dclk),
    .d_rst_n        (d_rst_n),
    .push           (queue_push),
    .push_bank      (queue_bank),
    .push_slot      (queue_slot),
    .push_tag       (queue_tag),
    .push_place     (reserve_place),
    .push_has_place (reserve_has_place && queue_direct),
    .push_room      (write_call_room),
    .push_spare     (write_call_spare),
    .fclk           (fclk),
    .f_rst_n        (f_rst_n),
    .bank_req_valid ({bank1_req_valid, bank0_req_valid}),
    .bank_req_slot  ({bank1_req_slot, bank0_req_slot}),
    .bank_req_tag   ({bank1_req_tag, bank0_req_tag}),
    .bank_req_grant ({bank1_req_grant, bank0_req_grant}),
    .wr_valid       (wr_valid),
    .wr_tag         (wr_tag),
    .land_select    (land_select)
  );

  // LANDING BUFFER
  logic                 consume_valid;
  logic [PLACE_W-1:0]   consume_place;
  logic                 consume_extra_valid;
  logic [PLACE_W-1:0]   consume_extra_place;
  logic [2*PLACES-1:0]  read_select;
  logic [HALF_BITS-1:0] read_data;
  logic [PLACE_W-1:0]   check_place;
  logic                 check_landed;

  mcdp_subch_landing #(
    .PLACES  (PLACES),
    .PLACE_W (PLACE_W)
  ) u_landing (
    .fclk                (fclk),
    .f_rst_n             (f_rst_n),
    .wr_valid            (wr_valid),
    .wr_data             (wr_data),
    .land_select         (land_select),
    .dclk                (dclk),
    .d_rst_n             (d_rst_n),
    .reserve             (queue_direct),
    .reserve_place       (reserve_place),
    .reserve_has_place   (reserve_has_place),
    .consume_valid       (consume_valid),
    .consume_place       (consume_place),
    .consume_extra_valid (consume_extra_valid),
    .consume_extra_place (consume_extra_place),
    .read_select         (read_select),
    .read_data           (read_data),
    .check_place         (check_place),
    .check_landed        (check_landed)
  );

  // WRITE PATH
  logic late_write;

  mcdp_subch_write_path #(
    .PLACES  (PLACES),
    .PLACE_W (PLACE_W)
  ) u_write_path (
    .dclk                (dclk),
    .d_rst_n             (d_rst_n),
    .call_valid          (write_call_valid),
    .call_tag            (write_call_tag),
    .call_sector         (write_call_sector),
    .call_place          (reserve_place),
    .call_has_place      (reserve_has_place && queue_direct),
    .read_select         (read_select),
    .read_data           (read_data),
    .check_place         (check_place),
    .check_landed        (check_landed),
    .consume_valid       (consume_valid),
    .consume_place       (consume_place),
    .consume_extra_valid (consume_extra_valid),
    .consume_extra_place (consume_extra_place),
    .dfi_wrdata_en       (dfi_wrdata_en),
    .dfi_wrdata          (dfi_wrdata),
    .release_valid       (write_release_valid),
    .release_tag         (write_release_tag),
    .extra_release_valid (write_extra_release_valid),
    .extra_release_tag   (write_extra_release_tag),
    .late_write          (late_write)
  );

  // READ PATH
  logic                 read_call_has_data;
  logic                 read_call_without_permit;
  logic [3:0]           lines_reserved;
  logic                 line_valid;
  logic                 line_has_data;
  logic                 line_port;
  logic [RSLOT_W-1:0]   line_slot;
  logic                 line_error;
  logic [LINE_BITS-1:0] line_data;
  logic                 corrected;
  logic                 uncorrectable;

  mcdp_subch_read_path u_read_path (
    .dclk             (dclk),
    .d_rst_n          (d_rst_n),
    .flush_active     (flush_active),
    .call_valid       (read_call_valid),
    .call_tag         (read_call_tag),
    .call_sector      (read_call_sector),
    .call_port        (read_call_port),
    .call_slot        (read_call_slot),
    .call_has_data    (read_call_has_data),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_rddata       (dfi_rddata),
    .line_valid       (line_valid),
    .line_has_data    (line_has_data),
    .line_port        (line_port),
    .line_slot        (line_slot),
    .line_error       (line_error),
    .line_data        (line_data),
    .release_valid    (read_release_valid),
    .release_tag      (read_release_tag),
    .corrected        (corrected),
    .uncorrectable    (uncorrectable)
  );

  // RETURN BUFFER
  mcdp_subch_return_buf u_return_buf (
    .dclk                (dclk),
    .d_rst_n             (d_rst_n),
    .flush_active        (flush_active),
    .call_valid          (read_call_valid),
    .call_has_data       (read_call_has_data),
    .call_without_permit (read_call_without_permit),
    .sch_rd_permit       (sch_rd_permit),
    .lines_reserved      (lines_reserved),
    .line_valid          (line_valid),
    .line_has_data       (line_has_data),
    .line_port           (line_port),
    .line_slot           (line_slot),
    .line_error          (line_error),
    .line_data           (line_data),
    .fclk                (fclk),
    .f_rst_n             (f_rst_n),
    .rd_req              (rd_req),
    .rd_req_port         (rd_req_port),
    .rd_grant            (rd_grant),
    .rd_valid            (rd_valid),
    .rd_port             (rd_port),
    .rd_slot             (rd_slot),
    .rd_error            (rd_error),
    .rd_data             (rd_data)
  );

  // ERRORS AND STATUS
  mcdp_subch_errors u_errors (
    .dclk                (dclk),
    .d_rst_n             (d_rst_n),
    .late_write          (late_write),
    .spacing_breach      (spacing_breach),
    .bad_call            (bad_call),
    .call_without_permit (read_call_without_permit),
    .corrected           (corrected),
    .uncorrectable       (uncorrectable),
    .entries_in_use      (entries_in_use),
    .flush_req           (sch_flush_req),
    .lines_reserved      (lines_reserved),
    .fclk                (fclk),
    .f_rst_n             (f_rst_n),
    .cfg_sel             (cfg_sel),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rdata           (cfg_rdata)
  );

endmodule
