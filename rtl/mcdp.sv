// Top level of the subchannel splitter: mesh ports, banks, buses, gates and eight partitions.
module mcdp
  import mcdp_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   fclk,
  input  logic                   fclk_rst_n,
  input  logic                   dclk0,
  input  logic                   dclk1,
  input  logic                   dclk2,
  input  logic                   dclk3,
  input  logic                   dclk0_rst_n,
  input  logic                   dclk1_rst_n,
  input  logic                   dclk2_rst_n,
  input  logic                   dclk3_rst_n,

  // SCAN
  input  logic                   scan_en,
  input  logic [11:0]            scan_in,
  output logic [11:0]            scan_out,

  // MESH PORT 0
  input  logic                   mesh0_req_valid,
  output logic                   mesh0_req_ready,
  input  logic                   mesh0_req_write,
  input  logic [ID_W-1:0]        mesh0_req_id,
  input  logic [LINE_ADDR_W-1:0] mesh0_req_addr,
  input  logic [SECTOR_W-1:0]    mesh0_req_sector,
  input  logic [LINE_BITS-1:0]   mesh0_req_data,
  output logic                   mesh0_rsp_valid,
  input  logic                   mesh0_rsp_ready,
  output logic [ID_W-1:0]        mesh0_rsp_id,
  output logic [LINE_BITS-1:0]   mesh0_rsp_data,
  output logic                   mesh0_rsp_error,

  // MESH PORT 1
  input  logic                   mesh1_req_valid,
  output logic                   mesh1_req_ready,
  input  logic                   mesh1_req_write,
  input  logic [ID_W-1:0]        mesh1_req_id,
  input  logic [LINE_ADDR_W-1:0] mesh1_req_addr,
  input  logic [SECTOR_W-1:0]    mesh1_req_sector,
  input  logic [LINE_BITS-1:0]   mesh1_req_data,
  output logic                   mesh1_rsp_valid,
  input  logic                   mesh1_rsp_ready,
  output logic [ID_W-1:0]        mesh1_rsp_id,
  output logic [LINE_BITS-1:0]   mesh1_rsp_data,
  output logic                   mesh1_rsp_error,

  // AHB-LITE
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  // SUBCHANNEL 0
  output logic                   sch0_ntc_valid,
  output logic [TAG_W-1:0]       sch0_ntc_tag,
  output logic                   sch0_ntc_write,
  output logic [LINE_ADDR_W-1:0] sch0_ntc_addr,
  output logic [SECTOR_W-1:0]    sch0_ntc_sector,
  output logic                   sch0_ntc_bank,
  input  logic                   sch0_call_valid,
  input  logic [TAG_W-1:0]       sch0_call_tag,
  output logic                   sch0_rd_permit,
  output logic                   sch0_flush_req,
  input  logic                   sch0_flush_ack,
  output logic                   dfi0_wrdata_en,
  output logic [DFI_BITS-1:0]    dfi0_wrdata,
  input  logic                   dfi0_rddata_valid,
  input  logic [DFI_BITS-1:0]    dfi0_rddata,

  // SUBCHANNEL 1
  output logic                   sch1_ntc_valid,
  output logic [TAG_W-1:0]       sch1_ntc_tag,
  output logic                   sch1_ntc_write,
  output logic [LINE_ADDR_W-1:0] sch1_ntc_addr,
  output logic [SECTOR_W-1:0]    sch1_ntc_sector,
  output logic                   sch1_ntc_bank,
  input  logic                   sch1_call_valid,
  input  logic [TAG_W-1:0]       sch1_call_tag,
  output logic                   sch1_rd_permit,
  output logic                   sch1_flush_req,
  input  logic                   sch1_flush_ack,
  output logic                   dfi1_wrdata_en,
  output logic [DFI_BITS-1:0]    dfi1_wrdata,
  input  logic                   dfi1_rddata_valid,
  input  logic [DFI_BITS-1:0]    dfi1_rddata,

  // SUBCHANNEL 2
  output logic                   sch2_ntc_valid,
  output logic [TAG_W-1:0]       sch2_ntc_tag,
  output logic                   sch2_ntc_write,
  output logic [LINE_ADDR_W-1:0] sch2_ntc_addr,
  output logic [SECTOR_W-1:0]    sch2_ntc_sector,
  output logic                   sch2_ntc_bank,
  input  logic                   sch2_call_valid,
  input  logic [TAG_W-1:0]       sch2_call_tag,
  output logic                   sch2_rd_permit,
  output logic                   sch2_flush_req,
  input  logic                   sch2_flush_ack,
  output logic                   dfi2_wrdata_en,
  output logic [DFI_BITS-1:0]    dfi2_wrdata,
  input  logic                   dfi2_rddata_valid,
  input  logic [DFI_BITS-1:0]    dfi2_rddata,

  // SUBCHANNEL 3
  output logic                   sch3_ntc_valid,
  output logic [TAG_W-1:0]       sch3_ntc_tag,
  output logic                   sch3_ntc_write,
  output logic [LINE_ADDR_W-1:0] sch3_ntc_addr,
  output logic [SECTOR_W-1:0]    sch3_ntc_sector,
  output logic                   sch3_ntc_bank,
  input  logic                   sch3_call_valid,
  input  logic [TAG_W-1:0]       sch3_call_tag,
  output logic                   sch3_rd_permit,
  output logic                   sch3_flush_req,
  input  logic                   sch3_flush_ack,
  output logic                   dfi3_wrdata_en,
  output logic [DFI_BITS-1:0]    dfi3_wrdata,
  input  logic                   dfi3_rddata_valid,
  input  logic [DFI_BITS-1:0]    dfi3_rddata,

  // SUBCHANNEL 4
  output logic                   sch4_ntc_valid,
  output logic [TAG_W-1:0]       sch4_ntc_tag,
  output logic                   sch4_ntc_write,
  output logic [LINE_ADDR_W-1:0] sch4_ntc_addr,
  output logic [SECTOR_W-1:0]    sch4_ntc_sector,
  output logic                   sch4_ntc_bank,
  input  logic                   sch4_call_valid,
  input  logic [TAG_W-1:0]       sch4_call_tag,
  output logic                   sch4_rd_permit,
  output logic                   sch4_flush_req,
  input  logic                   sch4_flush_ack,
  output logic                   dfi4_wrdata_en,
  output logic [DFI_BITS-1:0]    dfi4_wrdata,
  input  logic                   dfi4_rddata_valid,
  input  logic [DFI_BITS-1:0]    dfi4_rddata,

  // SUBCHANNEL 5
  output logic                   sch5_ntc_valid,
  output logic [TAG_W-1:0]       sch5_ntc_tag,
  output logic                   sch5_ntc_write,
  output logic [LINE_ADDR_W-1:0] sch5_ntc_addr,
  output logic [SECTOR_W-1:0]    sch5_ntc_sector,
  output logic                   sch5_ntc_bank,
  input  logic                   sch5_call_valid,
  input  logic [TAG_W-1:0]       sch5_call_tag,
  output logic                   sch5_rd_permit,
  output logic                   sch5_flush_req,
  input  logic                   sch5_flush_ack,
  output logic                   dfi5_wrdata_en,
  output logic [DFI_BITS-1:0]    dfi5_wrdata,
  input  logic                   dfi5_rddata_valid,
  input  logic [DFI_BITS-1:0]    dfi5_rddata,

  // SUBCHANNEL 6
  output logic                   sch6_ntc_valid,
  output logic [TAG_W-1:0]       sch6_ntc_tag,
  output logic                   sch6_ntc_write,
  output logic [LINE_ADDR_W-1:0] sch6_ntc_addr,
  output logic [SECTOR_W-1:0]    sch6_ntc_sector,
  output logic                   sch6_ntc_bank,
  input  logic                   sch6_call_valid,
  input  logic [TAG_W-1:0]       sch6_call_tag,
  output logic                   sch6_rd_permit,
  output logic                   sch6_flush_req,
  input  logic                   sch6_flush_ack,
  output logic                   dfi6_wrdata_en,
  output logic [DFI_BITS-1:0]    dfi6_wrdata,
  input  logic                   dfi6_rddata_valid,
  input  logic [DFI_BITS-1:0]    dfi6_rddata,

  // SUBCHANNEL 7
  output logic                   sch7_ntc_valid,
  output logic [TAG_W-1:0]       sch7_ntc_tag,
  output logic                   sch7_ntc_write,
  output logic [LINE_ADDR_W-1:0] sch7_ntc_addr,
  output logic [SECTOR_W-1:0]    sch7_ntc_sector,
  output logic                   sch7_ntc_bank,
  input  logic                   sch7_call_valid,
  input  logic [TAG_W-1:0]       sch7_call_tag,
  output logic                   sch7_rd_permit,
  output logic                   sch7_flush_req,
  input  logic                   sch7_flush_ack,
  output logic                   dfi7_wrdata_en,
  output logic [DFI_BITS-1:0]    dfi7_wrdata,
  input  logic                   dfi7_rddata_valid,
  input  logic [DFI_BITS-1:0]    dfi7_rddata
);

  localparam int GROUP_RB0 = 0;
  localparam int GROUP_WB0 = 1;
  localparam int GROUP_WB1 = 2;
  localparam int GROUP_RB1 = 3;

  // RESETS
  logic [CHANNEL_COUNT-1:0] dclk;
  logic [CHANNEL_COUNT-1:0] dclk_rst_n;
  logic                     frst_n;
  logic [CHANNEL_COUNT-1:0] drst_n;
  logic [SUBCH_COUNT-1:0]   in_reset;
  logic [SUBCH_COUNT-1:0]   blocked;
  logic                     hold;
  logic                     cleanup;
  logic [SUBCH_COUNT-1:0]   cleanup_mask;
  logic                     force_on;

  assign dclk       = {dclk3, dclk2, dclk1, dclk0};
  assign dclk_rst_n = {dclk3_rst_n, dclk2_rst_n, dclk1_rst_n, dclk0_rst_n};

  mcdp_top_reset u_reset (
    .fclk         (fclk),
    .fclk_rst_n   (fclk_rst_n),
    .dclk         (dclk),
    .dclk_rst_n   (dclk_rst_n),
    .frst_n       (frst_n),
    .drst_n       (drst_n),
    .in_reset     (in_reset),
    .blocked      (blocked),
    .hold         (hold),
    .cleanup      (cleanup),
    .cleanup_mask (cleanup_mask),
    .force_on     (force_on)
  );

  // CLOCK GATES
  logic [3:0]             group_enable;
  logic [SUBCH_COUNT-1:0] subch_gate_enable;
  logic [3:0]             group_clk;
  logic [SUBCH_COUNT-1:0] subch_clk;
  logic                   group_need;
  logic [SUBCH_COUNT-1:0] subch_need;

  mcdp_top_gate_ctrl u_gate_ctrl (
    .clk          (fclk),
    .rst_n        (frst_n),
    .force_on     (force_on),
    .group_need   (group_need),
    .subch_need   (subch_need),
    .group_enable (group_enable),
    .subch_enable (subch_gate_enable)
  );

  // Each gate is also opened by a reset synchronizer of its own, placed by the gate, so that
  // the gated registers and the partitions' own synchronizers are clocked while the block
  // reset is held, before the enable registers have been reset. A shared one missed setup to
  // the far gates (runs/035). Its release with frst_n's is harmless: the enable registers are
  // reset to 1 by then, and force_on keeps them there until 8 cycles after frst_n rises.
  logic [3:0]             group_rst_n;
  logic [SUBCH_COUNT-1:0] subch_rst_n;

  for (genvar g = 0; g < 4; g++) begin : g_group_gate
    mcdp_reset_sync u_reset_sync (
      .clk       (fclk),
      .rst_n_in  (fclk_rst_n),
      .rst_n_out (group_rst_n[g])
    );

    mcdp_clock_gate u_gate (
      .clk         (fclk),
      .enable      (group_enable[g] || !group_rst_n[g]),
      .test_enable (scan_en),
      .gclk        (group_clk[g])
    );
  end

  for (genvar s = 0; s < SUBCH_COUNT; s++) begin : g_subch_gate
    mcdp_reset_sync u_reset_sync (
      .clk       (fclk),
      .rst_n_in  (fclk_rst_n),
      .rst_n_out (subch_rst_n[s])
    );

    mcdp_clock_gate u_gate (
      .clk         (fclk),
      .enable      (subch_gate_enable[s] || !subch_rst_n[s]),
      .test_enable (scan_en),
      .gclk        (subch_clk[s])
    );
  end

  // CONFIGURATION
  logic [PORT_COUNT-1:0]        port_enable;
  logic [SUBCH_COUNT-1:0]       subch_enable;
  logic [11:0]                  fold;
  logic [SUBCH_COUNT-1:0]       subch_drained;
  logic [PORT_COUNT-1:0]        port_drained;
  logic [PORT_COUNT-1:0]        event_illegal;
  logic [PORT_COUNT-1:0]        event_write_disabled;
  logic [PORT_COUNT-1:0]        event_read_disabled;
  logic [SUBCH_COUNT-1:0]       cfg_sel;
  logic [SUBCH_COUNT-1:0]       cfg_write;
  logic [SUBCH_COUNT-1:0][2:0]  cfg_addr;
  logic [SUBCH_COUNT-1:0][31:0] cfg_wdata;
  logic [SUBCH_COUNT-1:0][31:0] cfg_rdata;
  logic [SUBCH_COUNT-1:0]       cfg_pending;

  mcdp_top_ahb u_ahb (
    .clk                  (fclk),
    .rst_n                (frst_n),
    .hsel                 (ahb_hsel),
    .haddr                (ahb_haddr),
    .htrans               (ahb_htrans),
    .hwrite               (ahb_hwrite),
    .hsize                (ahb_hsize),
    .hwdata               (ahb_hwdata),
    .hready               (ahb_hready),
    .hreadyout            (ahb_hreadyout),
    .hrdata               (ahb_hrdata),
    .hresp                (ahb_hresp),
    .port_enable          (port_enable),
    .subch_enable         (subch_enable),
    .fold                 (fold),
    .subch_drained        (subch_drained),
    .subch_blocked        (blocked),
    .port_drained         (port_drained),
    .event_illegal        (event_illegal),
    .event_write_disabled (event_write_disabled),
    .event_read_disabled  (event_read_disabled),
    .event_cleanup        (cleanup),
    .event_cleanup_mask   (cleanup_mask),
    .cfg_sel              (cfg_sel),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_rdata            (cfg_rdata),
    .cfg_pending          (cfg_pending)
  );

  // MESH PORT SIGNALS
  logic [PORT_COUNT-1:0]                  req_valid;
  logic [PORT_COUNT-1:0]                  req_ready;
  logic [PORT_COUNT-1:0]                  req_write;
  logic [PORT_COUNT-1:0][ID_W-1:0]        req_id;
  logic [PORT_COUNT-1:0][LINE_ADDR_W-1:0] req_addr;
  logic [PORT_COUNT-1:0][SECTOR_W-1:0]    req_sector;
  logic [PORT_COUNT-1:0][LINE_BITS-1:0]   req_data;
  logic [PORT_COUNT-1:0]                  rsp_valid;
  logic [PORT_COUNT-1:0]                  rsp_ready;
  logic [PORT_COUNT-1:0][ID_W-1:0]        rsp_id;
  logic [PORT_COUNT-1:0][LINE_BITS-1:0]   rsp_data;
  logic [PORT_COUNT-1:0]                  rsp_error;

  assign req_valid  = {mesh1_req_valid, mesh0_req_valid};
  assign req_write  = {mesh1_req_write, mesh0_req_write};
  assign req_id     = {mesh1_req_id, mesh0_req_id};
  assign req_addr   = {mesh1_req_addr, mesh0_req_addr};
  assign req_sector = {mesh1_req_sector, mesh0_req_sector};
  assign req_data   = {mesh1_req_data, mesh0_req_data};
  assign rsp_ready  = {mesh1_rsp_ready, mesh0_rsp_ready};

  assign mesh0_req_ready = req_ready[0];
  assign mesh1_req_ready = req_ready[1];
  assign mesh0_rsp_valid = rsp_valid[0];
  assign mesh1_rsp_valid = rsp_valid[1];
  assign mesh0_rsp_id    = rsp_id[0];
  assign mesh1_rsp_id    = rsp_id[1];
  assign mesh0_rsp_data  = rsp_data[0];
  assign mesh1_rsp_data  = rsp_data[1];
  assign mesh0_rsp_error = rsp_error[0];
  assign mesh1_rsp_error = rsp_error[1];

  // PORT UNITS
  logic [PORT_COUNT-1:0]                  transfer;
  logic [PORT_COUNT-1:0]                  slot_ready;
  logic [PORT_COUNT-1:0][WSLOT_W-1:0]     slot_offer;
  logic [PORT_COUNT-1:0]                  head_valid;
  logic [PORT_COUNT-1:0]                  head_write;
  logic [PORT_COUNT-1:0][ID_W-1:0]        head_id;
  logic [PORT_COUNT-1:0][LINE_ADDR_W-1:0] head_addr;
  logic [PORT_COUNT-1:0][SECTOR_W-1:0]    head_sector;
  logic [PORT_COUNT-1:0][WSLOT_W-1:0]     head_wslot;
  logic [PORT_COUNT-1:0][2:0]             head_subch;
  logic [PORT_COUNT-1:0]                  head_disabled;
  logic [PORT_COUNT-1:0]                  head_blocked;
  logic [PORT_COUNT-1:0]                  head_pop;
  logic [PORT_COUNT-1:0][SUBCH_COUNT-1:0] queued;
  logic [PORT_COUNT-1:0]                  entry_valid;
  logic [PORT_COUNT-1:0][LINE_ADDR_W-1:0] entry_addr;
  logic [PORT_COUNT-1:0][3:0]             entry_slot;
  logic [PORT_COUNT-1:0][3:0]             queue_filled;
  logic [PORT_COUNT-1:0][3:0][LINE_ADDR_W-1:0] queue_addr;
  logic [PORT_COUNT-1:0][3:0]             queue_popped;
  logic [PORT_COUNT-1:0]                  port_busy;
  logic [PORT_COUNT-1:0]                  commit_valid;
  logic [PORT_COUNT-1:0]                  commit_keep;
  logic [PORT_COUNT-1:0][WSLOT_W-1:0]     commit_slot;
  logic [PORT_COUNT-1:0][2:0]             commit_subch;
  logic [PORT_COUNT-1:0]                  bank_read_valid;
  logic [PORT_COUNT-1:0][WSLOT_W-1:0]     bank_read_slot;
  logic [PORT_COUNT-1:0][LINE_BITS-1:0]   bank_data;
  logic [PORT_COUNT-1:0]                  write_busy;
  logic [PORT_COUNT-1:0]                  link_valid;
  logic [PORT_COUNT-1:0][RSLOT_W-1:0]     link_slot;
  logic [PORT_COUNT-1:0][ID_W-1:0]        link_id;
  logic [PORT_COUNT-1:0][2:0]             link_subch;
  logic [PORT_COUNT-1:0]                  link_error;
  logic [1:0]                             near_valid;
  logic [1:0][RSLOT_W-1:0]                near_slot;
  logic [1:0]                             near_error;
  logic [1:0][LINE_BITS-1:0]              near_data;
  logic [1:0]                             far_valid;
  logic [1:0][RSLOT_W-1:0]                far_slot;
  logic [1:0]                             far_error;
  logic [1:0][LINE_BITS-1:0]              far_data;
  logic [PORT_COUNT-1:0]                  rslot_valid;
  logic [PORT_COUNT-1:0][RSLOT_W-1:0]     rslot_offer;
  logic [PORT_COUNT-1:0]                  rslot_take;
  logic [PORT_COUNT-1:0]                  reorder_used;
  logic [PORT_COUNT-1:0]                  reorder_busy;

  for (genvar p = 0; p < PORT_COUNT; p++) begin : g_port
    localparam int RB_GROUP = p == 0 ? GROUP_RB0 : GROUP_RB1;
    localparam int WB_GROUP = p == 0 ? GROUP_WB0 : GROUP_WB1;

    mcdp_top_mesh_port #(
      .FIRST (p == 0),
      .DEPTH (4)
    ) u_mesh_port (
      .clk           (group_clk[RB_GROUP]),
      .rst_n         (frst_n),
      .req_valid     (req_valid[p]),
      .req_ready     (req_ready[p]),
      .req_write     (req_write[p]),
      .req_id        (req_id[p]),
      .req_addr      (req_addr[p]),
      .req_sector    (req_sector[p]),
      .accept        (port_enable[p] && !hold),
      .fold          (fold),
      .subch_enable  (subch_enable),
      .slot_ready    (slot_ready[p]),
      .slot_offer    (slot_offer[p]),
      .transfer      (transfer[p]),
      .head_valid    (head_valid[p]),
      .head_write    (head_write[p]),
      .head_id       (head_id[p]),
      .head_addr     (head_addr[p]),
      .head_sector   (head_sector[p]),
      .head_wslot    (head_wslot[p]),
      .head_subch    (head_subch[p]),
      .head_disabled (head_disabled[p]),
      .head_blocked  (head_blocked[p]),
      .head_pop      (head_pop[p]),
      .queued        (queued[p]),
      .busy          (port_busy[p]),
      .entry_valid   (entry_valid[p]),
      .entry_addr    (entry_addr[p]),
      .entry_slot    (entry_slot[p]),
      .queue_filled  (queue_filled[p]),
      .queue_addr    (queue_addr[p]),
      .queue_popped  (queue_popped[p]),
      .peer_entry_valid (entry_valid[1 - p]),
      .peer_entry_addr  (entry_addr[1 - p]),
      .peer_entry_slot  (entry_slot[1 - p]),
      .peer_filled      (queue_filled[1 - p]),
      .peer_addr        (queue_addr[1 - p]),
      .peer_popped      (queue_popped[1 - p])
    );

    mcdp_top_write_bank u_write_bank (
      .clk          (group_clk[WB_GROUP]),
      .rst_n        (frst_n),
      .transfer     (transfer[p]),
      .req_write    (req_write[p]),
      .req_sector   (req_sector[p]),
      .req_data     (req_data[p]),
      .slot_ready   (slot_ready[p]),
      .slot_offer   (slot_offer[p]),
      .commit_valid (commit_valid[p]),
      .commit_keep  (commit_keep[p]),
      .commit_slot  (commit_slot[p]),
      .commit_subch (commit_subch[p]),
      .read_valid   (bank_read_valid[p]),
      .read_slot    (bank_read_slot[p]),
      .read_data    (bank_data[p]),
      .cleanup      (cleanup),
      .cleanup_mask (cleanup_mask),
      .busy         (write_busy[p])
    );

    // Port p's bank is the near one for half p's read bus.
    mcdp_top_reorder_bank u_reorder_bank (
      .clk          (group_clk[RB_GROUP]),
      .rst_n        (frst_n),
      .slot_valid   (rslot_valid[p]),
      .slot_offer   (rslot_offer[p]),
      .slot_take    (rslot_take[p]),
      .link_valid   (link_valid[p]),
      .link_slot    (link_slot[p]),
      .link_id      (link_id[p]),
      .link_subch   (link_subch[p]),
      .link_error   (link_error[p]),
      .near_valid   (near_valid[p]),
      .near_slot    (near_slot[p]),
      .near_error   (near_error[p]),
      .near_data    (near_data[p]),
      .far_valid    (far_valid[1 - p]),
      .far_slot     (far_slot[1 - p]),
      .far_error    (far_error[1 - p]),
      .far_data     (far_data[1 - p]),
      .cleanup      (cleanup),
      .cleanup_mask (cleanup_mask),
      .rsp_valid    (rsp_valid[p]),
      .rsp_ready    (rsp_ready[p]),
      .rsp_id       (rsp_id[p]),
      .rsp_data     (rsp_data[p]),
      .rsp_error    (rsp_error[p]),
      .used         (reorder_used[p]),
      .busy         (reorder_busy[p])
    );
  end

  // ALLOCATION
  logic [PORT_COUNT-1:0]                  dispatch_valid;
  logic [PORT_COUNT-1:0][2:0]             dispatch_subch;
  logic [PORT_COUNT-1:0]                  dispatch_write;
  logic [PORT_COUNT-1:0][RSLOT_W-1:0]     dispatch_slot;
  logic [PORT_COUNT-1:0][LINE_ADDR_W-1:0] dispatch_addr;
  logic [PORT_COUNT-1:0][SECTOR_W-1:0]    dispatch_sector;
  logic [SUBCH_COUNT-1:0]                 credit_return;
  logic [1:0]                             collect_valid;
  logic [1:0]                             collect_port;
  logic [1:0][2:0]                        collect_subch;
  logic [SUBCH_COUNT-1:0]                 subch_busy;

  mcdp_top_alloc u_alloc (
    .clk                  (group_clk[GROUP_WB0]),
    .rst_n                (frst_n),
    .head_valid           (head_valid),
    .head_write           (head_write),
    .head_id              (head_id),
    .head_addr            (head_addr),
    .head_sector          (head_sector),
    .head_wslot           (head_wslot),
    .head_subch           (head_subch),
    .head_disabled        (head_disabled),
    .head_blocked         (head_blocked),
    .head_pop             (head_pop),
    .queued               (queued),
    .hold                 (hold),
    .credit_return        (credit_return),
    .collect_valid        (collect_valid),
    .collect_port         (collect_port),
    .collect_subch        (collect_subch),
    .rslot_valid          (rslot_valid),
    .rslot_offer          (rslot_offer),
    .rslot_take           (rslot_take),
    .cleanup              (cleanup),
    .cleanup_mask         (cleanup_mask),
    .dispatch_valid       (dispatch_valid),
    .dispatch_subch       (dispatch_subch),
    .dispatch_write       (dispatch_write),
    .dispatch_slot        (dispatch_slot),
    .dispatch_addr        (dispatch_addr),
    .dispatch_sector      (dispatch_sector),
    .link_valid           (link_valid),
    .link_slot            (link_slot),
    .link_id              (link_id),
    .link_subch           (link_subch),
    .link_error           (link_error),
    .commit_valid         (commit_valid),
    .commit_keep          (commit_keep),
    .commit_slot          (commit_slot),
    .commit_subch         (commit_subch),
    .event_illegal        (event_illegal),
    .event_write_disabled (event_write_disabled),
    .event_read_disabled  (event_read_disabled),
    .subch_busy           (subch_busy)
  );

  // REQUEST STAGES
  logic [1:0][PORT_COUNT-1:0][3:0]             stage_push;
  logic [1:0][PORT_COUNT-1:0]                  stage_write;
  logic [1:0][PORT_COUNT-1:0][RSLOT_W-1:0]     stage_slot;
  logic [1:0][PORT_COUNT-1:0][LINE_ADDR_W-1:0] stage_addr;
  logic [1:0][PORT_COUNT-1:0][SECTOR_W-1:0]    stage_sector;

  for (genvar h = 0; h < 2; h++) begin : g_request_stage
    mcdp_top_request_stage #(
      .HALF (h)
    ) u_request_stage (
      .clk        (group_clk[h == 0 ? GROUP_RB0 : GROUP_RB1]),
      .rst_n      (frst_n),
      .in_valid   (dispatch_valid),
      .in_subch   (dispatch_subch),
      .in_write   (dispatch_write),
      .in_slot    (dispatch_slot),
      .in_addr    (dispatch_addr),
      .in_sector  (dispatch_sector),
      .out_push   (stage_push[h]),
      .out_write  (stage_write[h]),
      .out_slot   (stage_slot[h]),
      .out_addr   (stage_addr[h]),
      .out_sector (stage_sector[h])
    );
  end

  // PARTITION FCLK SIDE SIGNALS
  logic [SUBCH_COUNT-1:0]                  part_req_valid;
  logic [SUBCH_COUNT-1:0]                  part_req_write;
  logic [SUBCH_COUNT-1:0]                  part_req_port;
  logic [SUBCH_COUNT-1:0][RSLOT_W-1:0]     part_req_slot;
  logic [SUBCH_COUNT-1:0][LINE_ADDR_W-1:0] part_req_addr;
  logic [SUBCH_COUNT-1:0][SECTOR_W-1:0]    part_req_sector;
  logic [SUBCH_COUNT-1:0]                  merge_busy;
  logic [SUBCH_COUNT-1:0][PORT_COUNT-1:0]              bank_req_valid;
  logic [SUBCH_COUNT-1:0][PORT_COUNT-1:0][WSLOT_W-1:0] bank_req_slot;
  logic [SUBCH_COUNT-1:0][PORT_COUNT-1:0][TAG_W-1:0]   bank_req_tag;
  logic [SUBCH_COUNT-1:0][PORT_COUNT-1:0]              bank_req_grant;
  logic [SUBCH_COUNT-1:0]                  wr_valid;
  logic [SUBCH_COUNT-1:0][TAG_W-1:0]       wr_tag;
  logic [SUBCH_COUNT-1:0][LINE_BITS-1:0]   wr_data;
  logic [SUBCH_COUNT-1:0]                  rd_req;
  logic [SUBCH_COUNT-1:0]                  rd_req_port;
  logic [SUBCH_COUNT-1:0]                  rd_grant;
  logic [SUBCH_COUNT-1:0]                  rd_valid;
  logic [SUBCH_COUNT-1:0]                  rd_port;
  logic [SUBCH_COUNT-1:0][RSLOT_W-1:0]     rd_slot;
  logic [SUBCH_COUNT-1:0]                  rd_error;
  logic [SUBCH_COUNT-1:0][LINE_BITS-1:0]   rd_data;
  logic [SUBCH_COUNT-1:0]                  line_expected;

  // MERGE QUEUES
  for (genvar s = 0; s < SUBCH_COUNT; s++) begin : g_merge
    mcdp_top_merge_queue #(
      .SUBCH (s)
    ) u_merge_queue (
      .clk        (subch_clk[s]),
      .rst_n      (frst_n),
      .in_push    ({stage_push[s / 4][1][s % 4], stage_push[s / 4][0][s % 4]}),
      .in_write   (stage_write[s / 4]),
      .in_slot    (stage_slot[s / 4]),
      .in_addr    (stage_addr[s / 4]),
      .in_sector  (stage_sector[s / 4]),
      .discard    (blocked[s]),
      .req_valid  (part_req_valid[s]),
      .req_write  (part_req_write[s]),
      .req_port   (part_req_port[s]),
      .req_slot   (part_req_slot[s]),
      .req_addr   (part_req_addr[s]),
      .req_sector (part_req_sector[s]),
      .busy       (merge_busy[s])
    );
  end

  // WRITE CALLS
  logic [1:0]             line_valid;
  logic [1:0]             line_bank;
  logic [1:0][2:0]        line_subch;
  logic [1:0][TAG_W-1:0]  line_tag;

  mcdp_top_call_arbiter u_call_arbiter (
    .clk            (group_clk[GROUP_WB0]),
    .rst_n          (frst_n),
    .bank_req_valid (bank_req_valid),
    .bank_req_slot  (bank_req_slot),
    .bank_req_tag   (bank_req_tag),
    .blocked        (blocked),
    .bank_req_grant (bank_req_grant),
    .read_valid     (bank_read_valid),
    .read_slot      (bank_read_slot),
    .line_valid     (line_valid),
    .line_bank      (line_bank),
    .line_subch     (line_subch),
    .line_tag       (line_tag)
  );

  for (genvar h = 0; h < 2; h++) begin : g_write_bus
    mcdp_top_write_bus u_write_bus (
      .clk        (group_clk[h == 0 ? GROUP_WB0 : GROUP_WB1]),
      .rst_n      (frst_n),
      .bank_data  (bank_data),
      .line_valid (line_valid[h]),
      .line_bank  (line_bank[h]),
      .line_subch (line_subch[h]),
      .line_tag   (line_tag[h]),
      .wr_valid   (wr_valid[4*h +: 4]),
      .wr_tag     (wr_tag[4*h +: 4]),
      .wr_data    (wr_data[4*h +: 4])
    );
  end

  // READ RETURNS
  mcdp_top_return_arbiter u_return_arbiter (
    .clk           (group_clk[GROUP_RB0]),
    .rst_n         (frst_n),
    .rd_req        (rd_req),
    .rd_req_port   (rd_req_port),
    .blocked       (blocked),
    .rd_grant      (rd_grant),
    .line_expected (line_expected)
  );

  for (genvar h = 0; h < 2; h++) begin : g_read_bus
    mcdp_top_read_bus #(
      .HALF (h)
    ) u_read_bus (
      .clk           (group_clk[h == 0 ? GROUP_RB0 : GROUP_RB1]),
      .rst_n         (frst_n),
      .rd_valid      (rd_valid[4*h +: 4]),
      .rd_port       (rd_port[4*h +: 4]),
      .rd_slot       (rd_slot[4*h +: 4]),
      .rd_error      (rd_error[4*h +: 4]),
      .rd_data       (rd_data[4*h +: 4]),
      .expected      (line_expected[4*h +: 4]),
      .collect_valid (collect_valid[h]),
      .collect_port  (collect_port[h]),
      .collect_subch (collect_subch[h]),
      .near_valid    (near_valid[h]),
      .near_slot     (near_slot[h]),
      .near_error    (near_error[h]),
      .near_data     (near_data[h]),
      .far_valid     (far_valid[h]),
      .far_slot      (far_slot[h]),
      .far_error     (far_error[h]),
      .far_data      (far_data[h])
    );
  end

  // GATE CONDITIONS AND STATUS
  // A partition's gate stays open while it holds credits or reads of
  // either port, which covers every request, call and line still on its way.
  assign subch_need = subch_busy | cfg_pending;
  assign group_need = |port_enable || |port_busy || |write_busy || |reorder_busy
                   || |reorder_used || |subch_busy || |merge_busy;

  assign subch_drained = ~subch_enable & ~subch_busy;
  assign port_drained  = ~port_enable & ~port_busy & ~write_busy & ~reorder_busy & ~reorder_used;

  // SCHEDULER PORT SIGNALS
  logic [SUBCH_COUNT-1:0]                  part_ntc_valid;
  logic [SUBCH_COUNT-1:0][TAG_W-1:0]       part_ntc_tag;
  logic [SUBCH_COUNT-1:0]                  part_ntc_write;
  logic [SUBCH_COUNT-1:0][LINE_ADDR_W-1:0] part_ntc_addr;
  logic [SUBCH_COUNT-1:0][SECTOR_W-1:0]    part_ntc_sector;
  logic [SUBCH_COUNT-1:0]                  part_ntc_bank;
  logic [SUBCH_COUNT-1:0]                  part_rd_permit;
  logic [SUBCH_COUNT-1:0]                  part_flush_req;
  logic [SUBCH_COUNT-1:0]                  part_call_valid;
  logic [SUBCH_COUNT-1:0][TAG_W-1:0]       part_call_tag;
  logic [SUBCH_COUNT-1:0]                  part_flush_ack;

  // SCAN
  // Chains 8 to 11 run through both partitions of a channel.
  logic [SUBCH_COUNT-1:0][1:0] part_scan_in;
  logic [SUBCH_COUNT-1:0][1:0] part_scan_out;

  for (genvar c = 0; c < CHANNEL_COUNT; c++) begin : g_scan
    assign part_scan_in[2*c]       = {scan_in[8 + c], scan_in[2*c]};
    assign part_scan_in[2*c + 1]   = {part_scan_out[2*c][1], scan_in[2*c + 1]};
    assign scan_out[2*c]           = part_scan_out[2*c][0];
    assign scan_out[2*c + 1]       = part_scan_out[2*c + 1][0];
    assign scan_out[8 + c]         = part_scan_out[2*c + 1][1];
  end


  // SUBCHANNEL 0
  mcdp_top_sched_port u_sched_port0 (
    .clk             (dclk0),
    .rst_n           (drst_n[0]),
    .part_ntc_valid  (part_ntc_valid[0]),
    .part_ntc_tag    (part_ntc_tag[0]),
    .part_ntc_write  (part_ntc_write[0]),
    .part_ntc_addr   (part_ntc_addr[0]),
    .part_ntc_sector (part_ntc_sector[0]),
    .part_ntc_bank   (part_ntc_bank[0]),
    .part_rd_permit  (part_rd_permit[0]),
    .part_flush_req  (part_flush_req[0]),
    .part_call_valid (part_call_valid[0]),
    .part_call_tag   (part_call_tag[0]),
    .part_flush_ack  (part_flush_ack[0]),
    .ntc_valid       (sch0_ntc_valid),
    .ntc_tag         (sch0_ntc_tag),
    .ntc_write       (sch0_ntc_write),
    .ntc_addr        (sch0_ntc_addr),
    .ntc_sector      (sch0_ntc_sector),
    .ntc_bank        (sch0_ntc_bank),
    .rd_permit       (sch0_rd_permit),
    .flush_req       (sch0_flush_req),
    .call_valid      (sch0_call_valid),
    .call_tag        (sch0_call_tag),
    .flush_ack       (sch0_flush_ack)
  );

  mcdp_subch u_subch0 (
    .fclk             (subch_clk[0]),
    .frst_n           (frst_n),
    .req_valid        (part_req_valid[0]),
    .req_write        (part_req_write[0]),
    .req_port         (part_req_port[0]),
    .req_slot         (part_req_slot[0]),
    .req_addr         (part_req_addr[0]),
    .req_sector       (part_req_sector[0]),
    .credit_return    (credit_return[0]),
    .bank0_req_valid  (bank_req_valid[0][0]),
    .bank0_req_slot   (bank_req_slot[0][0]),
    .bank0_req_tag    (bank_req_tag[0][0]),
    .bank0_req_grant  (bank_req_grant[0][0]),
    .bank1_req_valid  (bank_req_valid[0][1]),
    .bank1_req_slot   (bank_req_slot[0][1]),
    .bank1_req_tag    (bank_req_tag[0][1]),
    .bank1_req_grant  (bank_req_grant[0][1]),
    .wr_valid         (wr_valid[0]),
    .wr_tag           (wr_tag[0]),
    .wr_data          (wr_data[0]),
    .rd_req           (rd_req[0]),
    .rd_req_port      (rd_req_port[0]),
    .rd_grant         (rd_grant[0]),
    .rd_valid         (rd_valid[0]),
    .rd_port          (rd_port[0]),
    .rd_slot          (rd_slot[0]),
    .rd_error         (rd_error[0]),
    .rd_data          (rd_data[0]),
    .cfg_sel          (cfg_sel[0]),
    .cfg_write        (cfg_write[0]),
    .cfg_addr         (cfg_addr[0]),
    .cfg_wdata        (cfg_wdata[0]),
    .cfg_rdata        (cfg_rdata[0]),
    .in_reset         (in_reset[0]),
    .scan_en          (scan_en),
    .scan_in          (part_scan_in[0]),
    .scan_out         (part_scan_out[0]),
    .dclk             (dclk0),
    .drst_n           (drst_n[0]),
    .sch_ntc_valid    (part_ntc_valid[0]),
    .sch_ntc_tag      (part_ntc_tag[0]),
    .sch_ntc_write    (part_ntc_write[0]),
    .sch_ntc_addr     (part_ntc_addr[0]),
    .sch_ntc_sector   (part_ntc_sector[0]),
    .sch_ntc_bank     (part_ntc_bank[0]),
    .sch_call_valid   (part_call_valid[0]),
    .sch_call_tag     (part_call_tag[0]),
    .sch_rd_permit    (part_rd_permit[0]),
    .sch_flush_req    (part_flush_req[0]),
    .sch_flush_ack    (part_flush_ack[0]),
    .dfi_wrdata_en    (dfi0_wrdata_en),
    .dfi_wrdata       (dfi0_wrdata),
    .dfi_rddata_valid (dfi0_rddata_valid),
    .dfi_rddata       (dfi0_rddata)
  );

  // SUBCHANNEL 1
  mcdp_top_sched_port u_sched_port1 (
    .clk             (dclk0),
    .rst_n           (drst_n[0]),
    .part_ntc_valid  (part_ntc_valid[1]),
    .part_ntc_tag    (part_ntc_tag[1]),
    .part_ntc_write  (part_ntc_write[1]),
    .part_ntc_addr   (part_ntc_addr[1]),
    .part_ntc_sector (part_ntc_sector[1]),
    .part_ntc_bank   (part_ntc_bank[1]),
    .part_rd_permit  (part_rd_permit[1]),
    .part_flush_req  (part_flush_req[1]),
    .part_call_valid (part_call_valid[1]),
    .part_call_tag   (part_call_tag[1]),
    .part_flush_ack  (part_flush_ack[1]),
    .ntc_valid       (sch1_ntc_valid),
    .ntc_tag         (sch1_ntc_tag),
    .ntc_write       (sch1_ntc_write),
    .ntc_addr        (sch1_ntc_addr),
    .ntc_sector      (sch1_ntc_sector),
    .ntc_bank        (sch1_ntc_bank),
    .rd_permit       (sch1_rd_permit),
    .flush_req       (sch1_flush_req),
    .call_valid      (sch1_call_valid),
    .call_tag        (sch1_call_tag),
    .flush_ack       (sch1_flush_ack)
  );

  mcdp_subch u_subch1 (
    .fclk             (subch_clk[1]),
    .frst_n           (frst_n),
    .req_valid        (part_req_valid[1]),
    .req_write        (part_req_write[1]),
    .req_port         (part_req_port[1]),
    .req_slot         (part_req_slot[1]),
    .req_addr         (part_req_addr[1]),
    .req_sector       (part_req_sector[1]),
    .credit_return    (credit_return[1]),
    .bank0_req_valid  (bank_req_valid[1][0]),
    .bank0_req_slot   (bank_req_slot[1][0]),
    .bank0_req_tag    (bank_req_tag[1][0]),
    .bank0_req_grant  (bank_req_grant[1][0]),
    .bank1_req_valid  (bank_req_valid[1][1]),
    .bank1_req_slot   (bank_req_slot[1][1]),
    .bank1_req_tag    (bank_req_tag[1][1]),
    .bank1_req_grant  (bank_req_grant[1][1]),
    .wr_valid         (wr_valid[1]),
    .wr_tag           (wr_tag[1]),
    .wr_data          (wr_data[1]),
    .rd_req           (rd_req[1]),
    .rd_req_port      (rd_req_port[1]),
    .rd_grant         (rd_grant[1]),
    .rd_valid         (rd_valid[1]),
    .rd_port          (rd_port[1]),
    .rd_slot          (rd_slot[1]),
    .rd_error         (rd_error[1]),
    .rd_data          (rd_data[1]),
    .cfg_sel          (cfg_sel[1]),
    .cfg_write        (cfg_write[1]),
    .cfg_addr         (cfg_addr[1]),
    .cfg_wdata        (cfg_wdata[1]),
    .cfg_rdata        (cfg_rdata[1]),
    .in_reset         (in_reset[1]),
    .scan_en          (scan_en),
    .scan_in          (part_scan_in[1]),
    .scan_out         (part_scan_out[1]),
    .dclk             (dclk0),
    .drst_n           (drst_n[0]),
    .sch_ntc_valid    (part_ntc_valid[1]),
    .sch_ntc_tag      (part_ntc_tag[1]),
    .sch_ntc_write    (part_ntc_write[1]),
    .sch_ntc_addr     (part_ntc_addr[1]),
    .sch_ntc_sector   (part_ntc_sector[1]),
    .sch_ntc_bank     (part_ntc_bank[1]),
    .sch_call_valid   (part_call_valid[1]),
    .sch_call_tag     (part_call_tag[1]),
    .sch_rd_permit    (part_rd_permit[1]),
    .sch_flush_req    (part_flush_req[1]),
    .sch_flush_ack    (part_flush_ack[1]),
    .dfi_wrdata_en    (dfi1_wrdata_en),
    .dfi_wrdata       (dfi1_wrdata),
    .dfi_rddata_valid (dfi1_rddata_valid),
    .dfi_rddata       (dfi1_rddata)
  );

  // SUBCHANNEL 2
  mcdp_top_sched_port u_sched_port2 (
    .clk             (dclk1),
    .rst_n           (drst_n[1]),
    .part_ntc_valid  (part_ntc_valid[2]),
    .part_ntc_tag    (part_ntc_tag[2]),
    .part_ntc_write  (part_ntc_write[2]),
    .part_ntc_addr   (part_ntc_addr[2]),
    .part_ntc_sector (part_ntc_sector[2]),
    .part_ntc_bank   (part_ntc_bank[2]),
    .part_rd_permit  (part_rd_permit[2]),
    .part_flush_req  (part_flush_req[2]),
    .part_call_valid (part_call_valid[2]),
    .part_call_tag   (part_call_tag[2]),
    .part_flush_ack  (part_flush_ack[2]),
    .ntc_valid       (sch2_ntc_valid),
    .ntc_tag         (sch2_ntc_tag),
    .ntc_write       (sch2_ntc_write),
    .ntc_addr        (sch2_ntc_addr),
    .ntc_sector      (sch2_ntc_sector),
    .ntc_bank        (sch2_ntc_bank),
    .rd_permit       (sch2_rd_permit),
    .flush_req       (sch2_flush_req),
    .call_valid      (sch2_call_valid),
    .call_tag        (sch2_call_tag),
    .flush_ack       (sch2_flush_ack)
  );

  mcdp_subch u_subch2 (
    .fclk             (subch_clk[2]),
    .frst_n           (frst_n),
    .req_valid        (part_req_valid[2]),
    .req_write        (part_req_write[2]),
    .req_port         (part_req_port[2]),
    .req_slot         (part_req_slot[2]),
    .req_addr         (part_req_addr[2]),
    .req_sector       (part_req_sector[2]),
    .credit_return    (credit_return[2]),
    .bank0_req_valid  (bank_req_valid[2][0]),
    .bank0_req_slot   (bank_req_slot[2][0]),
    .bank0_req_tag    (bank_req_tag[2][0]),
    .bank0_req_grant  (bank_req_grant[2][0]),
    .bank1_req_valid  (bank_req_valid[2][1]),
    .bank1_req_slot   (bank_req_slot[2][1]),
    .bank1_req_tag    (bank_req_tag[2][1]),
    .bank1_req_grant  (bank_req_grant[2][1]),
    .wr_valid         (wr_valid[2]),
    .wr_tag           (wr_tag[2]),
    .wr_data          (wr_data[2]),
    .rd_req           (rd_req[2]),
    .rd_req_port      (rd_req_port[2]),
    .rd_grant         (rd_grant[2]),
    .rd_valid         (rd_valid[2]),
    .rd_port          (rd_port[2]),
    .rd_slot          (rd_slot[2]),
    .rd_error         (rd_error[2]),
    .rd_data          (rd_data[2]),
    .cfg_sel          (cfg_sel[2]),
    .cfg_write        (cfg_write[2]),
    .cfg_addr         (cfg_addr[2]),
    .cfg_wdata        (cfg_wdata[2]),
    .cfg_rdata        (cfg_rdata[2]),
    .in_reset         (in_reset[2]),
    .scan_en          (scan_en),
    .scan_in          (part_scan_in[2]),
    .scan_out         (part_scan_out[2]),
    .dclk             (dclk1),
    .drst_n           (drst_n[1]),
    .sch_ntc_valid    (part_ntc_valid[2]),
    .sch_ntc_tag      (part_ntc_tag[2]),
    .sch_ntc_write    (part_ntc_write[2]),
    .sch_ntc_addr     (part_ntc_addr[2]),
    .sch_ntc_sector   (part_ntc_sector[2]),
    .sch_ntc_bank     (part_ntc_bank[2]),
    .sch_call_valid   (part_call_valid[2]),
    .sch_call_tag     (part_call_tag[2]),
    .sch_rd_permit    (part_rd_permit[2]),
    .sch_flush_req    (part_flush_req[2]),
    .sch_flush_ack    (part_flush_ack[2]),
    .dfi_wrdata_en    (dfi2_wrdata_en),
    .dfi_wrdata       (dfi2_wrdata),
    .dfi_rddata_valid (dfi2_rddata_valid),
    .dfi_rddata       (dfi2_rddata)
  );

  // SUBCHANNEL 3
  mcdp_top_sched_port u_sched_port3 (
    .clk             (dclk1),
    .rst_n           (drst_n[1]),
    .part_ntc_valid  (part_ntc_valid[3]),
    .part_ntc_tag    (part_ntc_tag[3]),
    .part_ntc_write  (part_ntc_write[3]),
    .part_ntc_addr   (part_ntc_addr[3]),
    .part_ntc_sector (part_ntc_sector[3]),
    .part_ntc_bank   (part_ntc_bank[3]),
    .part_rd_permit  (part_rd_permit[3]),
    .part_flush_req  (part_flush_req[3]),
    .part_call_valid (part_call_valid[3]),
    .part_call_tag   (part_call_tag[3]),
    .part_flush_ack  (part_flush_ack[3]),
    .ntc_valid       (sch3_ntc_valid),
    .ntc_tag         (sch3_ntc_tag),
    .ntc_write       (sch3_ntc_write),
    .ntc_addr        (sch3_ntc_addr),
    .ntc_sector      (sch3_ntc_sector),
    .ntc_bank        (sch3_ntc_bank),
    .rd_permit       (sch3_rd_permit),
    .flush_req       (sch3_flush_req),
    .call_valid      (sch3_call_valid),
    .call_tag        (sch3_call_tag),
    .flush_ack       (sch3_flush_ack)
  );

  mcdp_subch u_subch3 (
    .fclk             (subch_clk[3]),
    .frst_n           (frst_n),
    .req_valid        (part_req_valid[3]),
    .req_write        (part_req_write[3]),
    .req_port         (part_req_port[3]),
    .req_slot         (part_req_slot[3]),
    .req_addr         (part_req_addr[3]),
    .req_sector       (part_req_sector[3]),
    .credit_return    (credit_return[3]),
    .bank0_req_valid  (bank_req_valid[3][0]),
    .bank0_req_slot   (bank_req_slot[3][0]),
    .bank0_req_tag    (bank_req_tag[3][0]),
    .bank0_req_grant  (bank_req_grant[3][0]),
    .bank1_req_valid  (bank_req_valid[3][1]),
    .bank1_req_slot   (bank_req_slot[3][1]),
    .bank1_req_tag    (bank_req_tag[3][1]),
    .bank1_req_grant  (bank_req_grant[3][1]),
    .wr_valid         (wr_valid[3]),
    .wr_tag           (wr_tag[3]),
    .wr_data          (wr_data[3]),
    .rd_req           (rd_req[3]),
    .rd_req_port      (rd_req_port[3]),
    .rd_grant         (rd_grant[3]),
    .rd_valid         (rd_valid[3]),
    .rd_port          (rd_port[3]),
    .rd_slot          (rd_slot[3]),
    .rd_error         (rd_error[3]),
    .rd_data          (rd_data[3]),
    .cfg_sel          (cfg_sel[3]),
    .cfg_write        (cfg_write[3]),
    .cfg_addr         (cfg_addr[3]),
    .cfg_wdata        (cfg_wdata[3]),
    .cfg_rdata        (cfg_rdata[3]),
    .in_reset         (in_reset[3]),
    .scan_en          (scan_en),
    .scan_in          (part_scan_in[3]),
    .scan_out         (part_scan_out[3]),
    .dclk             (dclk1),
    .drst_n           (drst_n[1]),
    .sch_ntc_valid    (part_ntc_valid[3]),
    .sch_ntc_tag      (part_ntc_tag[3]),
    .sch_ntc_write    (part_ntc_write[3]),
    .sch_ntc_addr     (part_ntc_addr[3]),
    .sch_ntc_sector   (part_ntc_sector[3]),
    .sch_ntc_bank     (part_ntc_bank[3]),
    .sch_call_valid   (part_call_valid[3]),
    .sch_call_tag     (part_call_tag[3]),
    .sch_rd_permit    (part_rd_permit[3]),
    .sch_flush_req    (part_flush_req[3]),
    .sch_flush_ack    (part_flush_ack[3]),
    .dfi_wrdata_en    (dfi3_wrdata_en),
    .dfi_wrdata       (dfi3_wrdata),
    .dfi_rddata_valid (dfi3_rddata_valid),
    .dfi_rddata       (dfi3_rddata)
  );

  // SUBCHANNEL 4
  mcdp_top_sched_port u_sched_port4 (
    .clk             (dclk2),
    .rst_n           (drst_n[2]),
    .part_ntc_valid  (part_ntc_valid[4]),
    .part_ntc_tag    (part_ntc_tag[4]),
    .part_ntc_write  (part_ntc_write[4]),
    .part_ntc_addr   (part_ntc_addr[4]),
    .part_ntc_sector (part_ntc_sector[4]),
    .part_ntc_bank   (part_ntc_bank[4]),
    .part_rd_permit  (part_rd_permit[4]),
    .part_flush_req  (part_flush_req[4]),
    .part_call_valid (part_call_valid[4]),
    .part_call_tag   (part_call_tag[4]),
    .part_flush_ack  (part_flush_ack[4]),
    .ntc_valid       (sch4_ntc_valid),
    .ntc_tag         (sch4_ntc_tag),
    .ntc_write       (sch4_ntc_write),
    .ntc_addr        (sch4_ntc_addr),
    .ntc_sector      (sch4_ntc_sector),
    .ntc_bank        (sch4_ntc_bank),
    .rd_permit       (sch4_rd_permit),
    .flush_req       (sch4_flush_req),
    .call_valid      (sch4_call_valid),
    .call_tag        (sch4_call_tag),
    .flush_ack       (sch4_flush_ack)
  );

  mcdp_subch u_subch4 (
    .fclk             (subch_clk[4]),
    .frst_n           (frst_n),
    .req_valid        (part_req_valid[4]),
    .req_write        (part_req_write[4]),
    .req_port         (part_req_port[4]),
    .req_slot         (part_req_slot[4]),
    .req_addr         (part_req_addr[4]),
    .req_sector       (part_req_sector[4]),
    .credit_return    (credit_return[4]),
    .bank0_req_valid  (bank_req_valid[4][0]),
    .bank0_req_slot   (bank_req_slot[4][0]),
    .bank0_req_tag    (bank_req_tag[4][0]),
    .bank0_req_grant  (bank_req_grant[4][0]),
    .bank1_req_valid  (bank_req_valid[4][1]),
    .bank1_req_slot   (bank_req_slot[4][1]),
    .bank1_req_tag    (bank_req_tag[4][1]),
    .bank1_req_grant  (bank_req_grant[4][1]),
    .wr_valid         (wr_valid[4]),
    .wr_tag           (wr_tag[4]),
    .wr_data          (wr_data[4]),
    .rd_req           (rd_req[4]),
    .rd_req_port      (rd_req_port[4]),
    .rd_grant         (rd_grant[4]),
    .rd_valid         (rd_valid[4]),
    .rd_port          (rd_port[4]),
    .rd_slot          (rd_slot[4]),
    .rd_error         (rd_error[4]),
    .rd_data          (rd_data[4]),
    .cfg_sel          (cfg_sel[4]),
    .cfg_write        (cfg_write[4]),
    .cfg_addr         (cfg_addr[4]),
    .cfg_wdata        (cfg_wdata[4]),
    .cfg_rdata        (cfg_rdata[4]),
    .in_reset         (in_reset[4]),
    .scan_en          (scan_en),
    .scan_in          (part_scan_in[4]),
    .scan_out         (part_scan_out[4]),
    .dclk             (dclk2),
    .drst_n           (drst_n[2]),
    .sch_ntc_valid    (part_ntc_valid[4]),
    .sch_ntc_tag      (part_ntc_tag[4]),
    .sch_ntc_write    (part_ntc_write[4]),
    .sch_ntc_addr     (part_ntc_addr[4]),
    .sch_ntc_sector   (part_ntc_sector[4]),
    .sch_ntc_bank     (part_ntc_bank[4]),
    .sch_call_valid   (part_call_valid[4]),
    .sch_call_tag     (part_call_tag[4]),
    .sch_rd_permit    (part_rd_permit[4]),
    .sch_flush_req    (part_flush_req[4]),
    .sch_flush_ack    (part_flush_ack[4]),
    .dfi_wrdata_en    (dfi4_wrdata_en),
    .dfi_wrdata       (dfi4_wrdata),
    .dfi_rddata_valid (dfi4_rddata_valid),
    .dfi_rddata       (dfi4_rddata)
  );

  // SUBCHANNEL 5
  mcdp_top_sched_port u_sched_port5 (
    .clk             (dclk2),
    .rst_n           (drst_n[2]),
    .part_ntc_valid  (part_ntc_valid[5]),
    .part_ntc_tag    (part_ntc_tag[5]),
    .part_ntc_write  (part_ntc_write[5]),
    .part_ntc_addr   (part_ntc_addr[5]),
    .part_ntc_sector (part_ntc_sector[5]),
    .part_ntc_bank   (part_ntc_bank[5]),
    .part_rd_permit  (part_rd_permit[5]),
    .part_flush_req  (part_flush_req[5]),
    .part_call_valid (part_call_valid[5]),
    .part_call_tag   (part_call_tag[5]),
    .part_flush_ack  (part_flush_ack[5]),
    .ntc_valid       (sch5_ntc_valid),
    .ntc_tag         (sch5_ntc_tag),
    .ntc_write       (sch5_ntc_write),
    .ntc_addr        (sch5_ntc_addr),
    .ntc_sector      (sch5_ntc_sector),
    .ntc_bank        (sch5_ntc_bank),
    .rd_permit       (sch5_rd_permit),
    .flush_req       (sch5_flush_req),
    .call_valid      (sch5_call_valid),
    .call_tag        (sch5_call_tag),
    .flush_ack       (sch5_flush_ack)
  );

  mcdp_subch u_subch5 (
    .fclk             (subch_clk[5]),
    .frst_n           (frst_n),
    .req_valid        (part_req_valid[5]),
    .req_write        (part_req_write[5]),
    .req_port         (part_req_port[5]),
    .req_slot         (part_req_slot[5]),
    .req_addr         (part_req_addr[5]),
    .req_sector       (part_req_sector[5]),
    .credit_return    (credit_return[5]),
    .bank0_req_valid  (bank_req_valid[5][0]),
    .bank0_req_slot   (bank_req_slot[5][0]),
    .bank0_req_tag    (bank_req_tag[5][0]),
    .bank0_req_grant  (bank_req_grant[5][0]),
    .bank1_req_valid  (bank_req_valid[5][1]),
    .bank1_req_slot   (bank_req_slot[5][1]),
    .bank1_req_tag    (bank_req_tag[5][1]),
    .bank1_req_grant  (bank_req_grant[5][1]),
    .wr_valid         (wr_valid[5]),
    .wr_tag           (wr_tag[5]),
    .wr_data          (wr_data[5]),
    .rd_req           (rd_req[5]),
    .rd_req_port      (rd_req_port[5]),
    .rd_grant         (rd_grant[5]),
    .rd_valid         (rd_valid[5]),
    .rd_port          (rd_port[5]),
    .rd_slot          (rd_slot[5]),
    .rd_error         (rd_error[5]),
    .rd_data          (rd_data[5]),
    .cfg_sel          (cfg_sel[5]),
    .cfg_write        (cfg_write[5]),
    .cfg_addr         (cfg_addr[5]),
    .cfg_wdata        (cfg_wdata[5]),
    .cfg_rdata        (cfg_rdata[5]),
    .in_reset         (in_reset[5]),
    .scan_en          (scan_en),
    .scan_in          (part_scan_in[5]),
    .scan_out         (part_scan_out[5]),
    .dclk             (dclk2),
    .drst_n           (drst_n[2]),
    .sch_ntc_valid    (part_ntc_valid[5]),
    .sch_ntc_tag      (part_ntc_tag[5]),
    .sch_ntc_write    (part_ntc_write[5]),
    .sch_ntc_addr     (part_ntc_addr[5]),
    .sch_ntc_sector   (part_ntc_sector[5]),
    .sch_ntc_bank     (part_ntc_bank[5]),
    .sch_call_valid   (part_call_valid[5]),
    .sch_call_tag     (part_call_tag[5]),
    .sch_rd_permit    (part_rd_permit[5]),
    .sch_flush_req    (part_flush_req[5]),
    .sch_flush_ack    (part_flush_ack[5]),
    .dfi_wrdata_en    (dfi5_wrdata_en),
    .dfi_wrdata       (dfi5_wrdata),
    .dfi_rddata_valid (dfi5_rddata_valid),
    .dfi_rddata       (dfi5_rddata)
  );

  // SUBCHANNEL 6
  mcdp_top_sched_port u_sched_port6 (
    .clk             (dclk3),
    .rst_n           (drst_n[3]),
    .part_ntc_valid  (part_ntc_valid[6]),
    .part_ntc_tag    (part_ntc_tag[6]),
    .part_ntc_write  (part_ntc_write[6]),
    .part_ntc_addr   (part_ntc_addr[6]),
    .part_ntc_sector (part_ntc_sector[6]),
    .part_ntc_bank   (part_ntc_bank[6]),
    .part_rd_permit  (part_rd_permit[6]),
    .part_flush_req  (part_flush_req[6]),
    .part_call_valid (part_call_valid[6]),
    .part_call_tag   (part_call_tag[6]),
    .part_flush_ack  (part_flush_ack[6]),
    .ntc_valid       (sch6_ntc_valid),
    .ntc_tag         (sch6_ntc_tag),
    .ntc_write       (sch6_ntc_write),
    .ntc_addr        (sch6_ntc_addr),
    .ntc_sector      (sch6_ntc_sector),
    .ntc_bank        (sch6_ntc_bank),
    .rd_permit       (sch6_rd_permit),
    .flush_req       (sch6_flush_req),
    .call_valid      (sch6_call_valid),
    .call_tag        (sch6_call_tag),
    .flush_ack       (sch6_flush_ack)
  );

  mcdp_subch u_subch6 (
    .fclk             (subch_clk[6]),
    .frst_n           (frst_n),
    .req_valid        (part_req_valid[6]),
    .req_write        (part_req_write[6]),
    .req_port         (part_req_port[6]),
    .req_slot         (part_req_slot[6]),
    .req_addr         (part_req_addr[6]),
    .req_sector       (part_req_sector[6]),
    .credit_return    (credit_return[6]),
    .bank0_req_valid  (bank_req_valid[6][0]),
    .bank0_req_slot   (bank_req_slot[6][0]),
    .bank0_req_tag    (bank_req_tag[6][0]),
    .bank0_req_grant  (bank_req_grant[6][0]),
    .bank1_req_valid  (bank_req_valid[6][1]),
    .bank1_req_slot   (bank_req_slot[6][1]),
    .bank1_req_tag    (bank_req_tag[6][1]),
    .bank1_req_grant  (bank_req_grant[6][1]),
    .wr_valid         (wr_valid[6]),
    .wr_tag           (wr_tag[6]),
    .wr_data          (wr_data[6]),
    .rd_req           (rd_req[6]),
    .rd_req_port      (rd_req_port[6]),
    .rd_grant         (rd_grant[6]),
    .rd_valid         (rd_valid[6]),
    .rd_port          (rd_port[6]),
    .rd_slot          (rd_slot[6]),
    .rd_error         (rd_error[6]),
    .rd_data          (rd_data[6]),
    .cfg_sel          (cfg_sel[6]),
    .cfg_write        (cfg_write[6]),
    .cfg_addr         (cfg_addr[6]),
    .cfg_wdata        (cfg_wdata[6]),
    .cfg_rdata        (cfg_rdata[6]),
    .in_reset         (in_reset[6]),
    .scan_en          (scan_en),
    .scan_in          (part_scan_in[6]),
    .scan_out         (part_scan_out[6]),
    .dclk             (dclk3),
    .drst_n           (drst_n[3]),
    .sch_ntc_valid    (part_ntc_valid[6]),
    .sch_ntc_tag      (part_ntc_tag[6]),
    .sch_ntc_write    (part_ntc_write[6]),
    .sch_ntc_addr     (part_ntc_addr[6]),
    .sch_ntc_sector   (part_ntc_sector[6]),
    .sch_ntc_bank     (part_ntc_bank[6]),
    .sch_call_valid   (part_call_valid[6]),
    .sch_call_tag     (part_call_tag[6]),
    .sch_rd_permit    (part_rd_permit[6]),
    .sch_flush_req    (part_flush_req[6]),
    .sch_flush_ack    (part_flush_ack[6]),
    .dfi_wrdata_en    (dfi6_wrdata_en),
    .dfi_wrdata       (dfi6_wrdata),
    .dfi_rddata_valid (dfi6_rddata_valid),
    .dfi_rddata       (dfi6_rddata)
  );

  // SUBCHANNEL 7
  mcdp_top_sched_port u_sched_port7 (
    .clk             (dclk3),
    .rst_n           (drst_n[3]),
    .part_ntc_valid  (part_ntc_valid[7]),
    .part_ntc_tag    (part_ntc_tag[7]),
    .part_ntc_write  (part_ntc_write[7]),
    .part_ntc_addr   (part_ntc_addr[7]),
    .part_ntc_sector (part_ntc_sector[7]),
    .part_ntc_bank   (part_ntc_bank[7]),
    .part_rd_permit  (part_rd_permit[7]),
    .part_flush_req  (part_flush_req[7]),
    .part_call_valid (part_call_valid[7]),
    .part_call_tag   (part_call_tag[7]),
    .part_flush_ack  (part_flush_ack[7]),
    .ntc_valid       (sch7_ntc_valid),
    .ntc_tag         (sch7_ntc_tag),
    .ntc_write       (sch7_ntc_write),
    .ntc_addr        (sch7_ntc_addr),
    .ntc_sector      (sch7_ntc_sector),
    .ntc_bank        (sch7_ntc_bank),
    .rd_permit       (sch7_rd_permit),
    .flush_req       (sch7_flush_req),
    .call_valid      (sch7_call_valid),
    .call_tag        (sch7_call_tag),
    .flush_ack       (sch7_flush_ack)
  );

  mcdp_subch u_subch7 (
    .fclk             (subch_clk[7]),
    .frst_n           (frst_n),
    .req_valid        (part_req_valid[7]),
    .req_write        (part_req_write[7]),
    .req_port         (part_req_port[7]),
    .req_slot         (part_req_slot[7]),
    .req_addr         (part_req_addr[7]),
    .req_sector       (part_req_sector[7]),
    .credit_return    (credit_return[7]),
    .bank0_req_valid  (bank_req_valid[7][0]),
    .bank0_req_slot   (bank_req_slot[7][0]),
    .bank0_req_tag    (bank_req_tag[7][0]),
    .bank0_req_grant  (bank_req_grant[7][0]),
    .bank1_req_valid  (bank_req_valid[7][1]),
    .bank1_req_slot   (bank_req_slot[7][1]),
    .bank1_req_tag    (bank_req_tag[7][1]),
    .bank1_req_grant  (bank_req_grant[7][1]),
    .wr_valid         (wr_valid[7]),
    .wr_tag           (wr_tag[7]),
    .wr_data          (wr_data[7]),
    .rd_req           (rd_req[7]),
    .rd_req_port      (rd_req_port[7]),
    .rd_grant         (rd_grant[7]),
    .rd_valid         (rd_valid[7]),
    .rd_port          (rd_port[7]),
    .rd_slot          (rd_slot[7]),
    .rd_error         (rd_error[7]),
    .rd_data          (rd_data[7]),
    .cfg_sel          (cfg_sel[7]),
    .cfg_write        (cfg_write[7]),
    .cfg_addr         (cfg_addr[7]),
    .cfg_wdata        (cfg_wdata[7]),
    .cfg_rdata        (cfg_rdata[7]),
    .in_reset         (in_reset[7]),
    .scan_en          (scan_en),
    .scan_in          (part_scan_in[7]),
    .scan_out         (part_scan_out[7]),
    .dclk             (dclk3),
    .drst_n           (drst_n[3]),
    .sch_ntc_valid    (part_ntc_valid[7]),
    .sch_ntc_tag      (part_ntc_tag[7]),
    .sch_ntc_write    (part_ntc_write[7]),
    .sch_ntc_addr     (part_ntc_addr[7]),
    .sch_ntc_sector   (part_ntc_sector[7]),
    .sch_ntc_bank     (part_ntc_bank[7]),
    .sch_call_valid   (part_call_valid[7]),
    .sch_call_tag     (part_call_tag[7]),
    .sch_rd_permit    (part_rd_permit[7]),
    .sch_flush_req    (part_flush_req[7]),
    .sch_flush_ack    (part_flush_ack[7]),
    .dfi_wrdata_en    (dfi7_wrdata_en),
    .dfi_wrdata       (dfi7_wrdata),
    .dfi_rddata_valid (dfi7_rddata_valid),
    .dfi_rddata       (dfi7_rddata)
  );

  // CHECKS
`ifndef SYNTHESIS
  // The functional constraints remove the setup checks of the scan ports, which holds only
  // while scan_en stays 0 outside shift.
  always_ff @(posedge fclk) begin
    if (frst_n) begin
      assert (scan_en == 1'b0)
        else $error("scan_en is 1 in functional operation");
    end
  end
`endif

endmodule
