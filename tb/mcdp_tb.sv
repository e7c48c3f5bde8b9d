// Self-checking top-level testbench of the subchannel splitter.
module mcdp_tb;
  import mcdp_ref::*;
  import mcdp_tb_env::*;

  // RESET LENGTHS AND TARGETS
  // The minimum lengths and the first AHB-Lite edge can be given as plusargs
  // (+block_reset_ns, +channel_reset_ns, +first_ahb_edge), so that the runs
  // follow the interface when its figures change.
  realtime block_reset_ns = 2.86;               // minimum block reset, 2 dclk periods
  realtime channel_reset_ns = 4.29;             // minimum channel reset, 3 dclk periods
  int first_ahb_edge = 5;                       // first address phase after the block reset
  localparam realtime LONG_RESET_NS = 40.0;
  localparam realtime TARGET_LATENCY_NS = 110.0;
  localparam int NOTICE_DELAY_EDGES = 3;        // allocation to notice at the scheduler port
  localparam int DEC_LATENCY = 2;               // decoder, sampled read word to its output
  localparam realtime STALL_LIMIT_NS = 3000.0;

  // top registers
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_HASH = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_ERR = 12'h010;

  // partition registers
  localparam int SUB_ERR = 0;
  localparam int SUB_LATE = 1;
  localparam int SUB_CORRECTED = 2;
  localparam int SUB_UNCORRECTABLE = 3;
  localparam int SUB_CALL_ERR = 4;
  localparam int SUB_STATUS = 5;

  // traffic addresses
  localparam int ADDRESS_RANDOM = 0;
  localparam int ADDRESS_POOL = 1;

  // CLOCKS AND RESETS
  logic fclk;
  logic fclk_rst_n = 1'b0;
  logic dclk [4];
  logic dclk_rst_n [4];

  // Channel clocks differ by under 0.05% so that their phases drift.
  localparam real DCLK0_NS = 1.4285;
  localparam real DCLK1_NS = 1.4280;
  localparam real DCLK2_NS = 1.4291;
  localparam real DCLK3_NS = 1.4283;

  mcdp_tb_clock #(.PERIOD_NS(0.6666), .PHASE_NS(0.0), .PERIOD_PLUSARG("period_ns")) u_fclk (.clock(fclk));
  mcdp_tb_clock #(.PERIOD_NS(DCLK0_NS), .PHASE_NS(0.113)) u_dclk0 (.clock(dclk[0]));
  mcdp_tb_clock #(.PERIOD_NS(DCLK1_NS), .PHASE_NS(0.471)) u_dclk1 (.clock(dclk[1]));
  mcdp_tb_clock #(.PERIOD_NS(DCLK2_NS), .PHASE_NS(0.829)) u_dclk2 (.clock(dclk[2]));
  mcdp_tb_clock #(.PERIOD_NS(DCLK3_NS), .PHASE_NS(1.187)) u_dclk3 (.clock(dclk[3]));

  // A channel clock may change its rate between phases, while its subchannels are idle.
  task automatic set_dclk_period(int channel, real period);
    case (channel)
      0: u_dclk0.period_ns = period;
      1: u_dclk1.period_ns = period;
      2: u_dclk2.period_ns = period;
      default: u_dclk3.period_ns = period;
    endcase
    dclk_period_ns[channel] = period;
    @(posedge dclk[channel]);
    @(posedge dclk[channel]);
  endtask

  // DEVICE UNDER TEST
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  logic         mesh_req_valid [2];
  logic         mesh_req_ready [2];
  logic         mesh_req_write [2];
  logic [7:0]   mesh_req_id [2];
  logic [33:0]  mesh_req_addr [2];
  logic [1:0]   mesh_req_sector [2];
  logic [511:0] mesh_req_data [2];
  logic         mesh_rsp_valid [2];
  logic         mesh_rsp_ready [2];
  logic [7:0]   mesh_rsp_id [2];
  logic [511:0] mesh_rsp_data [2];
  logic         mesh_rsp_error [2];

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic         sch_ntc_valid [8];
  logic [5:0]   sch_ntc_tag [8];
  logic         sch_ntc_write [8];
  logic [33:0]  sch_ntc_addr [8];
  logic [1:0]   sch_ntc_sector [8];
  logic         sch_ntc_bank [8];
  logic         sch_call_valid [8];
  logic [5:0]   sch_call_tag [8];
  logic         sch_rd_permit [8];
  logic         sch_flush_req [8];
  logic         sch_flush_ack [8];

  logic         dfi_wrdata_en [8];
  logic [319:0] dfi_wrdata [8];
  logic         dfi_rddata_valid [8];
  logic [319:0] dfi_rddata [8];

  // The bench is the only AHB-Lite slave's bus, so HREADY is its own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  mcdp dut (
    .fclk(fclk),
    .fclk_rst_n(fclk_rst_n),
    .dclk0(dclk[0]),
    .dclk1(dclk[1]),
    .dclk2(dclk[2]),
    .dclk3(dclk[3]),
    .dclk0_rst_n(dclk_rst_n[0]),
    .dclk1_rst_n(dclk_rst_n[1]),
    .dclk2_rst_n(dclk_rst_n[2]),
    .dclk3_rst_n(dclk_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mesh0_req_valid(mesh_req_valid[0]),
    .mesh0_req_ready(mesh_req_ready[0]),
    .mesh0_req_write(mesh_req_write[0]),
    .mesh0_req_id(mesh_req_id[0]),
    .mesh0_req_addr(mesh_req_addr[0]),
    .mesh0_req_sector(mesh_req_sector[0]),
    .mesh0_req_data(mesh_req_data[0]),
    .mesh0_rsp_valid(mesh_rsp_valid[0]),
    .mesh0_rsp_ready(mesh_rsp_ready[0]),
    .mesh0_rsp_id(mesh_rsp_id[0]),
    .mesh0_rsp_data(mesh_rsp_data[0]),
    .mesh0_rsp_error(mesh_rsp_error[0]),
    .mesh1_req_valid(mesh_req_valid[1]),
    .mesh1_req_ready(mesh_req_ready[1]),
    .mesh1_req_write(mesh_req_write[1]),
    .mesh1_req_id(mesh_req_id[1]),
    .mesh1_req_addr(mesh_req_addr[1]),
    .mesh1_req_sector(mesh_req_sector[1]),
    .mesh1_req_data(mesh_req_data[1]),
    .mesh1_rsp_valid(mesh_rsp_valid[1]),
    .mesh1_rsp_ready(mesh_rsp_ready[1]),
    .mesh1_rsp_id(mesh_rsp_id[1]),
    .mesh1_rsp_data(mesh_rsp_data[1]),
    .mesh1_rsp_error(mesh_rsp_error[1]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .sch0_ntc_valid(sch_ntc_valid[0]),
    .sch0_ntc_tag(sch_ntc_tag[0]),
    .sch0_ntc_write(sch_ntc_write[0]),
    .sch0_ntc_addr(sch_ntc_addr[0]),
    .sch0_ntc_sector(sch_ntc_sector[0]),
    .sch0_ntc_bank(sch_ntc_bank[0]),
    .sch0_call_valid(sch_call_valid[0]),
    .sch0_call_tag(sch_call_tag[0]),
    .sch0_rd_permit(sch_rd_permit[0]),
    .sch0_flush_req(sch_flush_req[0]),
    .sch0_flush_ack(sch_flush_ack[0]),
    .sch1_ntc_valid(sch_ntc_valid[1]),
    .sch1_ntc_tag(sch_ntc_tag[1]),
    .sch1_ntc_write(sch_ntc_write[1]),
    .sch1_ntc_addr(sch_ntc_addr[1]),
    .sch1_ntc_sector(sch_ntc_sector[1]),
    .sch1_ntc_bank(sch_ntc_bank[1]),
    .sch1_call_valid(sch_call_valid[1]),
    .sch1_call_tag(sch_call_tag[1]),
    .sch1_rd_permit(sch_rd_permit[1]),
    .sch1_flush_req(sch_flush_req[1]),
    .sch1_flush_ack(sch_flush_ack[1]),
    .sch2_ntc_valid(sch_ntc_valid[2]),
    .sch2_ntc_tag(sch_ntc_tag[2]),
    .sch2_ntc_write(sch_ntc_write[2]),
    .sch2_ntc_addr(sch_ntc_addr[2]),
    .sch2_ntc_sector(sch_ntc_sector[2]),
    .sch2_ntc_bank(sch_ntc_bank[2]),
    .sch2_call_valid(sch_call_valid[2]),
    .sch2_call_tag(sch_call_tag[2]),
    .sch2_rd_permit(sch_rd_permit[2]),
    .sch2_flush_req(sch_flush_req[2]),
    .sch2_flush_ack(sch_flush_ack[2]),
    .sch3_ntc_valid(sch_ntc_valid[3]),
    .sch3_ntc_tag(sch_ntc_tag[3]),
    .sch3_ntc_write(sch_ntc_write[3]),
    .sch3_ntc_addr(sch_ntc_addr[3]),
    .sch3_ntc_sector(sch_ntc_sector[3]),
    .sch3_ntc_bank(sch_ntc_bank[3]),
    .sch3_call_valid(sch_call_valid[3]),
    .sch3_call_tag(sch_call_tag[3]),
    .sch3_rd_permit(sch_rd_permit[3]),
    .sch3_flush_req(sch_flush_req[3]),
    .sch3_flush_ack(sch_flush_ack[3]),
    .sch4_ntc_valid(sch_ntc_valid[4]),
    .sch4_ntc_tag(sch_ntc_tag[4]),
    .sch4_ntc_write(sch_ntc_write[4]),
    .sch4_ntc_addr(sch_ntc_addr[4]),
    .sch4_ntc_sector(sch_ntc_sector[4]),
    .sch4_ntc_bank(sch_ntc_bank[4]),
    .sch4_call_valid(sch_call_valid[4]),
    .sch4_call_tag(sch_call_tag[4]),
    .sch4_rd_permit(sch_rd_permit[4]),
    .sch4_flush_req(sch_flush_req[4]),
    .sch4_flush_ack(sch_flush_ack[4]),
    .sch5_ntc_valid(sch_ntc_valid[5]),
    .sch5_ntc_tag(sch_ntc_tag[5]),
    .sch5_ntc_write(sch_ntc_write[5]),
    .sch5_ntc_addr(sch_ntc_addr[5]),
    .sch5_ntc_sector(sch_ntc_sector[5]),
    .sch5_ntc_bank(sch_ntc_bank[5]),
    .sch5_call_valid(sch_call_valid[5]),
    .sch5_call_tag(sch_call_tag[5]),
    .sch5_rd_permit(sch_rd_permit[5]),
    .sch5_flush_req(sch_flush_req[5]),
    .sch5_flush_ack(sch_flush_ack[5]),
    .sch6_ntc_valid(sch_ntc_valid[6]),
    .sch6_ntc_tag(sch_ntc_tag[6]),
    .sch6_ntc_write(sch_ntc_write[6]),
    .sch6_ntc_addr(sch_ntc_addr[6]),
    .sch6_ntc_sector(sch_ntc_sector[6]),
    .sch6_ntc_bank(sch_ntc_bank[6]),
    .sch6_call_valid(sch_call_valid[6]),
    .sch6_call_tag(sch_call_tag[6]),
    .sch6_rd_permit(sch_rd_permit[6]),
    .sch6_flush_req(sch_flush_req[6]),
    .sch6_flush_ack(sch_flush_ack[6]),
    .sch7_ntc_valid(sch_ntc_valid[7]),
    .sch7_ntc_tag(sch_ntc_tag[7]),
    .sch7_ntc_write(sch_ntc_write[7]),
    .sch7_ntc_addr(sch_ntc_addr[7]),
    .sch7_ntc_sector(sch_ntc_sector[7]),
    .sch7_ntc_bank(sch_ntc_bank[7]),
    .sch7_call_valid(sch_call_valid[7]),
    .sch7_call_tag(sch_call_tag[7]),
    .sch7_rd_permit(sch_rd_permit[7]),
    .sch7_flush_req(sch_flush_req[7]),
    .sch7_flush_ack(sch_flush_ack[7]),
    .dfi0_wrdata_en(dfi_wrdata_en[0]),
    .dfi0_wrdata(dfi_wrdata[0]),
    .dfi0_rddata_valid(dfi_rddata_valid[0]),
    .dfi0_rddata(dfi_rddata[0]),
    .dfi1_wrdata_en(dfi_wrdata_en[1]),
    .dfi1_wrdata(dfi_wrdata[1]),
    .dfi1_rddata_valid(dfi_rddata_valid[1]),
    .dfi1_rddata(dfi_rddata[1]),
    .dfi2_wrdata_en(dfi_wrdata_en[2]),
    .dfi2_wrdata(dfi_wrdata[2]),
    .dfi2_rddata_valid(dfi_rddata_valid[2]),
    .dfi2_rddata(dfi_rddata[2]),
    .dfi3_wrdata_en(dfi_wrdata_en[3]),
    .dfi3_wrdata(dfi_wrdata[3]),
    .dfi3_rddata_valid(dfi_rddata_valid[3]),
    .dfi3_rddata(dfi_rddata[3]),
    .dfi4_wrdata_en(dfi_wrdata_en[4]),
    .dfi4_wrdata(dfi_wrdata[4]),
    .dfi4_rddata_valid(dfi_rddata_valid[4]),
    .dfi4_rddata(dfi_rddata[4]),
    .dfi5_wrdata_en(dfi_wrdata_en[5]),
    .dfi5_wrdata(dfi_wrdata[5]),
    .dfi5_rddata_valid(dfi_rddata_valid[5]),
    .dfi5_rddata(dfi_rddata[5]),
    .dfi6_wrdata_en(dfi_wrdata_en[6]),
    .dfi6_wrdata(dfi_wrdata[6]),
    .dfi6_rddata_valid(dfi_rddata_valid[6]),
    .dfi6_rddata(dfi_rddata[6]),
    .dfi7_wrdata_en(dfi_wrdata_en[7]),
    .dfi7_wrdata(dfi_wrdata[7]),
    .dfi7_rddata_valid(dfi_rddata_valid[7]),
    .dfi7_rddata(dfi_rddata[7])
  );

  // BENCH COMPONENTS
  mcdp_tb_mesh #(.PORT(0)) u_mesh0 (
    .clock(fclk), .reset_n(fclk_rst_n),
    .req_valid(mesh_req_valid[0]), .req_ready(mesh_req_ready[0]), .req_write(mesh_req_write[0]),
    .req_id(mesh_req_id[0]), .req_addr(mesh_req_addr[0]), .req_sector(mesh_req_sector[0]), .req_data(mesh_req_data[0]),
    .rsp_valid(mesh_rsp_valid[0]), .rsp_ready(mesh_rsp_ready[0]), .rsp_id(mesh_rsp_id[0]),
    .rsp_data(mesh_rsp_data[0]), .rsp_error(mesh_rsp_error[0])
  );

  mcdp_tb_mesh #(.PORT(1)) u_mesh1 (
    .clock(fclk), .reset_n(fclk_rst_n),
    .req_valid(mesh_req_valid[1]), .req_ready(mesh_req_ready[1]), .req_write(mesh_req_write[1]),
    .req_id(mesh_req_id[1]), .req_addr(mesh_req_addr[1]), .req_sector(mesh_req_sector[1]), .req_data(mesh_req_data[1]),
    .rsp_valid(mesh_rsp_valid[1]), .rsp_ready(mesh_rsp_ready[1]), .rsp_id(mesh_rsp_id[1]),
    .rsp_data(mesh_rsp_data[1]), .rsp_error(mesh_rsp_error[1])
  );

  mcdp_tb_ahb u_ahb (
    .clock(fclk), .hsel(ahb_hsel), .haddr(ahb_haddr), .htrans(ahb_htrans), .hwrite(ahb_hwrite),
    .hsize(ahb_hsize), .hwdata(ahb_hwdata), .hreadyout(ahb_hreadyout), .hrdata(ahb_hrdata), .hresp(ahb_hresp)
  );

  for (genvar subchannel = 0; subchannel < 8; subchannel++) begin : g_subchannel
    mcdp_tb_scheduler #(.SUBCH(subchannel)) u_scheduler (
      .clock(dclk[subchannel / 2]),
      .ntc_valid(sch_ntc_valid[subchannel]), .ntc_tag(sch_ntc_tag[subchannel]), .ntc_write(sch_ntc_write[subchannel]),
      .ntc_addr(sch_ntc_addr[subchannel]), .ntc_sector(sch_ntc_sector[subchannel]), .ntc_bank(sch_ntc_bank[subchannel]),
      .call_valid(sch_call_valid[subchannel]), .call_tag(sch_call_tag[subchannel]),
      .rd_permit(sch_rd_permit[subchannel]), .flush_req(sch_flush_req[subchannel]), .flush_ack(sch_flush_ack[subchannel])
    );

    mcdp_tb_phy #(.SUBCH(subchannel)) u_phy (
      .clock(dclk[subchannel / 2]),
      .wrdata_en(dfi_wrdata_en[subchannel]), .wrdata(dfi_wrdata[subchannel]),
      .rddata_valid(dfi_rddata_valid[subchannel]), .rddata(dfi_rddata[subchannel])
    );
  end

  // UNKNOWN CONTROL OUTPUTS
  // Only a four-state simulator can see them; a two-state one never fails here.
  bit outputs_judged = 0;

  always @(posedge fclk) begin
    if (outputs_judged && !block_reset_low) begin
      if ($isunknown({mesh_req_ready[0], mesh_req_ready[1], mesh_rsp_valid[0], mesh_rsp_valid[1], ahb_hreadyout, ahb_hresp})) begin
        mismatch("a mesh or AHB control output is unknown after reset");
      end
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel_outputs
    always @(posedge dclk[channel]) begin
      if (outputs_judged && !channel_in_reset(channel, $realtime)) begin
        if ($isunknown({sch_ntc_valid[2*channel], sch_ntc_valid[2*channel+1], sch_rd_permit[2*channel], sch_rd_permit[2*channel+1],
                        sch_flush_req[2*channel], sch_flush_req[2*channel+1], dfi_wrdata_en[2*channel], dfi_wrdata_en[2*channel+1]})) begin
          mismatch($sformatf("a scheduler or DFI control output of channel %0d is unknown after reset", channel));
        end
      end
    end
  end

  // AHB ACCESS TASKS
  task automatic ahb_do(AhbAccess access);
    ahb_queue.push_back(access);
    while (!access.done) @(posedge fclk);
  endtask

  task automatic ahb_access(bit write, bit [11:0] address, bit [31:0] wdata, bit [2:0] size,
                            output bit [31:0] rdata, output bit error);
    AhbAccess access = new(write, address, wdata, size);
    access.expectation = EXPECT_ANY;
    ahb_do(access);
    rdata = access.rdata;
    error = access.error;
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] value);
    AhbAccess access = new(1, address, value, 3'b010);
    ahb_do(access);
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] value);
    AhbAccess access = new(0, address, 32'h0, 3'b010);
    ahb_do(access);
    value = access.rdata;
  endtask

  task automatic ahb_expect(bit [11:0] address, bit [31:0] mask, bit [31:0] expected, string name);
    AhbAccess access = new(0, address, 32'h0, 3'b010);
    access.expectation = EXPECT_VALUE;
    access.mask = mask;
    access.expected = expected;
    access.name = name;
    ahb_do(access);
  endtask

  task automatic ahb_expect_error(bit write, bit [11:0] address, bit [2:0] size, string name);
    AhbAccess access = new(write, address, 32'hFFFF_FFFF, size);
    access.expectation = EXPECT_ERROR;
    access.name = name;
    ahb_do(access);
  endtask

  function automatic bit [11:0] partition_register(int subchannel, int index);
    return 12'h100 + 12'(32 * subchannel) + 12'(4 * index);
  endfunction

  task automatic write_control(bit [1:0] ports, bit [7:0] subchannels);
    bit [31:0] value = {16'h0, subchannels, 6'h0, ports};
    board.control_write_started(value);
    ahb_write(REG_CTRL, value);
    board.set_control(value, $realtime);
    for (int port = 0; port < PORT_COUNT; port++) port_disabled_at[port] = ports[port] ? -1.0 : $realtime;
  endtask

  // The fold may change only while both ports are disabled and drained.
  task automatic write_hash(bit [11:0] fold);
    bit [1:0] ports = board.port_enable;
    write_control(2'b00, board.subchannel_enable);
    wait_status(32'h0003_0000, 32'h0003_0000, 2000.0, "both ports drained");
    ahb_write(REG_HASH, {20'h0, fold});
    board.hash_fold = fold;
    write_control(ports, board.subchannel_enable);
  endtask

  task automatic wait_status(bit [31:0] mask, bit [31:0] expected, realtime limit_ns, string what);
    bit [31:0] value;
    realtime start = $realtime;
    do begin
      ahb_read(REG_STATUS, value);
      if ($realtime - start > limit_ns) begin
        mismatch($sformatf("STATUS %08h: %s not shown within %0.0f ns", value, what, limit_ns));
        return;
      end
    end while ((value & mask) != expected);
  endtask

  // REQUESTS
  function automatic Request make_request(bit write, address_t address, bit [1:0] sector, bit [7:0] id);
    Request request = new();
    request.write = write;
    request.address = address;
    request.sector = sector;
    request.id = id;
    request.data = random_line();
    return request;
  endfunction

  task automatic send(int port, Request request);
    request.port = port;
    stimulus[port].push_back(request);
  endtask

  // Sends a request on each port so that both are presented in the same cycle.
  task automatic send_pair(Request first, Request second);
    do @(posedge fclk);
    while (stimulus[0].size() != 0 || stimulus[1].size() != 0 || presenting[0] || presenting[1]);
    send(0, first);
    send(1, second);
  endtask

  // TRAFFIC GENERATOR
  bit traffic_on [2];
  int traffic_read_pct = 67;
  int traffic_chop_pct = 0;
  int traffic_illegal_pct = 0;
  int traffic_ids = 64;
  int traffic_address_mode = ADDRESS_RANDOM;
  bit [7:0] traffic_subchannels = 8'hFF;
  address_t traffic_pool [$];

  function automatic address_t traffic_address();
    address_t address;
    if (traffic_address_mode == ADDRESS_POOL) return traffic_pool[random_below(traffic_pool.size())];
    for (int attempt = 0; attempt < 200; attempt++) begin
      address = random_address();
      if (traffic_subchannels[subchannel_of(address, board.hash_fold)]) return address;
    end
    return address;
  endfunction

  function automatic Request traffic_request();
    bit write = random_below(100) >= traffic_read_pct;
    bit [1:0] sector = 2'b11;
    if (random_below(100) < traffic_chop_pct) sector = random_below(2) == 0 ? 2'b01 : 2'b10;
    if (random_below(100) < traffic_illegal_pct) sector = 2'b00;
    return make_request(write, traffic_address(), sector, 8'(random_below(traffic_ids)));
  endfunction

  initial begin
    traffic_on[0] = 0;
    traffic_on[1] = 0;
    forever begin
      @(posedge fclk);
      for (int port = 0; port < PORT_COUNT; port++) begin
        while (traffic_on[port] && stimulus[port].size() < 3) send(port, traffic_request());
      end
    end
  end

  task automatic traffic(bit port0, bit port1);
    traffic_on[0] = port0;
    traffic_on[1] = port1;
  endtask

  // SCHEDULER SETTINGS
  task automatic schedule_all(int mode);
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) schedule_mode[subchannel] = mode;
  endtask

  task automatic schedule_timed();
    int target;
    int write_hold;
    int read_hold;
    void'($value$plusargs("lead_gain=%f", lead_gain));
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      // Entry lifetime of a full line, in edges: allocation to notice, the
      // hold, then the call to its last half in the DFI register (write) or
      // to its line in the return buffer (read).
      target = int'(TARGET_LATENCY_NS / dclk_period_ns[subchannel / 2]);
      write_hold = target - NOTICE_DELAY_EDGES - (WRITE_WINDOW - 1) - 1;
      read_hold = target - NOTICE_DELAY_EDGES - READ_LATENCY - 1 - (DEC_LATENCY + 1);
      void'($value$plusargs("hold_write=%d", write_hold));
      void'($value$plusargs("hold_read=%d", read_hold));
      schedule_mode[subchannel] = SCHEDULE_TIMED;
      hold_write[subchannel] = write_hold;
      hold_read[subchannel] = read_hold;
    end
    $display("timed scheduler: full writes called %0d edges and full reads %0d edges after their notice", write_hold, read_hold);
  endtask

  // WAITING
  function automatic bit bench_idle();
    if (stimulus[0].size() != 0 || stimulus[1].size() != 0 || presenting[0] || presenting[1]) return 0;
    if (board.outstanding() != 0) return 0;
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      if (board.write_due[subchannel].size() != 0 || board.read_due[subchannel].size() != 0) return 0;
    end
    return 1;
  endfunction

  task automatic wait_idle(realtime limit_ns, string what);
    realtime start = $realtime;
    while (!bench_idle()) begin
      @(posedge fclk);
      if ($realtime - start > limit_ns) begin
        mismatch($sformatf("%s: still busy after %0.0f ns", what, limit_ns));
        board.report_outstanding(12);
        return;
      end
    end
    repeat (8) @(posedge fclk);
  endtask

  task automatic wait_ns(realtime delay);
    #(delay);
  endtask

  // Waits until every subchannel's scheduler has acknowledged its flush.
  task automatic wait_flushes(realtime limit_ns);
    realtime start = $realtime;
    bit busy = 1;
    while (busy) begin
      @(posedge fclk);
      busy = 0;
      for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) if (sch_flush_req[subchannel] !== 1'b0) busy = 1;
      if ($realtime - start > limit_ns) begin
        mismatch($sformatf("flush handshake not finished %0.0f ns after reset", limit_ns));
        return;
      end
    end
  endtask

  // RESETS
  // A reset starts at any time; this one after a chosen delay past an fclk edge.
  task automatic block_reset(realtime length_ns, realtime offset_ns);
    @(posedge fclk);
    #(offset_ns);
    block_reset_now(length_ns);
    first_access_after_reset();
  endtask

  task automatic block_reset_now(realtime length_ns);
    fclk_rst_n = 1'b0;
    block_reset_low = 1;
    block_reset_at = $realtime;
    board.block_reset($realtime);
    #(length_ns);
    fclk_rst_n = 1'b1;
    block_reset_low = 0;
  endtask

  // An ID read whose address phase is sampled at the first edge the slave may take it.
  task automatic first_access_after_reset();
    AhbAccess access = new(0, REG_ID, 32'h0, 3'b010);
    access.expectation = EXPECT_VALUE;
    access.mask = '1;
    access.expected = 32'h4D43_4450;
    access.name = "ID in the first access after the block reset";
    repeat (first_ahb_edge - 1) @(posedge fclk);
    if (ahb_queue.size() != 0) mismatch("bench: AHB queue busy at the first access after reset");
    ahb_do(access);
  endtask

  task automatic channel_reset_start(int channel);
    if (trace) $display("TRACE %0.3f channel %0d reset asserted", $realtime, channel);
    dclk_rst_n[channel] = 1'b0;
    channel_reset_low[channel] = 1;
    channel_reset_at[channel] = $realtime;
    board.partition_reset(2 * channel, $realtime);
    board.partition_reset(2 * channel + 1, $realtime);
  endtask

  task automatic channel_reset_end(int channel);
    if (trace) $display("TRACE %0.3f channel %0d reset released", $realtime, channel);
    dclk_rst_n[channel] = 1'b1;
    channel_reset_low[channel] = 0;
    channel_release_at[channel] = $realtime;
    board.error_must[8 + 2 * channel] = 1;
    board.error_must[9 + 2 * channel] = 1;
  endtask

  task automatic channel_reset(int channel, realtime length_ns, realtime offset_ns);
    @(posedge fclk);
    #(offset_ns);
    channel_reset_start(channel);
    #(length_ns);
    channel_reset_end(channel);
  endtask

  task automatic channel_reset_now(int channel, realtime length_ns);
    channel_reset_start(channel);
    #(length_ns);
    channel_reset_end(channel);
  endtask

  // Power-on: every reset together, then the bench waits for the flushes.
  // The reset runs start from random register contents with each reset at
  // its minimum length: reset_f with the block reset alone, reset_d with all
  // five together.
  task automatic power_on_reset();
    realtime block_length = block_reset_ns + 5.0;
    realtime channel_length = block_reset_ns + 5.0;
    bit channels = 1;

    if (test_name == "reset_f") begin
      block_length = block_reset_ns;
      channels = 0;
    end else if (test_name == "reset_d") begin
      block_length = block_reset_ns;
      channel_length = channel_reset_ns;
    end

    fclk_rst_n = 1'b0;
    for (int channel = 0; channel < 4; channel++) begin
      dclk_rst_n[channel] = !channels;
      channel_reset_low[channel] = channels;
      channel_reset_at[channel] = 0;
    end
    block_reset_low = 1;
    block_reset_at = 0;
    board.block_reset(0);

    // Both releases in time order, without a fork: the coverage build of the
    // bench's simulator splits the initial process between a fork's
    // declaration and its use here and does not compile.
    begin
      realtime first = block_length < channel_length ? block_length : channel_length;
      realtime last = block_length < channel_length ? channel_length : block_length;
      bit block_done = 0;
      bit channels_done = 0;

      #(first);
      for (int step = 0; step < 2; step++) begin
        if (!block_done && block_length <= (step == 0 ? first : last)) begin
          fclk_rst_n = 1'b1;
          block_reset_low = 0;
          block_done = 1;
        end
        if (!channels_done && channel_length <= (step == 0 ? first : last)) begin
          for (int channel = 0; channel < 4; channel++) begin
            dclk_rst_n[channel] = 1'b1;
            channel_reset_low[channel] = 0;
            channel_release_at[channel] = $realtime;
          end
          channels_done = 1;
        end
        if (step == 0) #(last - first);
      end
    end
    repeat (4) @(posedge fclk);
    outputs_judged = 1;
    wait_flushes(2000.0);
  endtask

  // REGISTER CHECKS
  task automatic check_top_errors();
    bit [31:0] value;
    ahb_read(REG_ERR, value);
    if (value[31:16] != 0 || value[7:6] != 0) mismatch($sformatf("ERR %08h: unused bits are not 0", value));
    for (int position = 0; position < 16; position++) begin
      if (board.error_must[position] && !value[position]) begin
        mismatch($sformatf("ERR bit %0d is 0 but its event happened (ERR %08h)", position, value));
      end else if (!board.error_must[position] && !board.error_may[position] && value[position]) begin
        mismatch($sformatf("ERR bit %0d is 1 with no event for it (ERR %08h)", position, value));
      end
    end
  endtask

  task automatic clear_top_errors();
    ahb_write(REG_ERR, 32'h0000_FFFF);
    board.error_must = '0;
    board.error_may = '0;
    ahb_expect(REG_ERR, 32'h0000_FFFF, 32'h0, "ERR after write-1-to-clear");
  endtask

  function automatic int saturated(int count);
    return count > 65535 ? 65535 : count;
  endfunction

  task automatic check_partition_counts(int subchannel);
    bit [31:0] value;
    bit [5:0] expected_err;
    int call_errors;

    ahb_read(partition_register(subchannel, SUB_STATUS), value);
    if (value != 0) begin
      mismatch($sformatf("subchannel %0d STATUS %08h when idle: expected no entries, no flush, no reserved lines", subchannel, value));
    end
    if (board.counts_uncertain[subchannel]) return;

    expected_err[0] = board.late_lines[subchannel] > 0;
    expected_err[1] = board.breaches[subchannel] > 0;
    expected_err[2] = board.bad_calls[subchannel] > 0;
    expected_err[3] = board.calls_without_permit[subchannel] > 0;
    expected_err[4] = board.corrected[subchannel] > 0;
    expected_err[5] = board.uncorrectable[subchannel] > 0;
    ahb_expect(partition_register(subchannel, SUB_ERR), '1, {26'h0, expected_err}, $sformatf("subchannel %0d ERR", subchannel));
    ahb_expect(partition_register(subchannel, SUB_LATE), '1, saturated(board.late_lines[subchannel]),
               $sformatf("subchannel %0d LATE_COUNT", subchannel));
    ahb_expect(partition_register(subchannel, SUB_CORRECTED), '1, saturated(board.corrected[subchannel]),
               $sformatf("subchannel %0d CORRECTED_COUNT", subchannel));
    ahb_expect(partition_register(subchannel, SUB_UNCORRECTABLE), '1, saturated(board.uncorrectable[subchannel]),
               $sformatf("subchannel %0d UNCORRECTABLE_COUNT", subchannel));
    call_errors = board.bad_calls[subchannel] + board.breaches[subchannel] + board.calls_without_permit[subchannel];
    ahb_expect(partition_register(subchannel, SUB_CALL_ERR), '1, saturated(call_errors),
               $sformatf("subchannel %0d CALL_ERR_COUNT", subchannel));
  endtask

  task automatic clear_partition_counts(int subchannel);
    ahb_write(partition_register(subchannel, SUB_ERR), 32'h3F);
    for (int index = SUB_LATE; index <= SUB_CALL_ERR; index++) ahb_write(partition_register(subchannel, index), 32'(random64()));
    for (int index = SUB_ERR; index <= SUB_CALL_ERR; index++) begin
      ahb_expect(partition_register(subchannel, index), '1, 32'h0, $sformatf("subchannel %0d register %0d after clearing", subchannel, index));
    end
    board.late_lines[subchannel] = 0;
    board.breaches[subchannel] = 0;
    board.bad_calls[subchannel] = 0;
    board.calls_without_permit[subchannel] = 0;
    board.corrected[subchannel] = 0;
    board.uncorrectable[subchannel] = 0;
    board.counts_uncertain[subchannel] = 0;
  endtask

  task automatic check_status_idle();
    bit [31:0] expected = {14'h0, ~board.port_enable, 8'h00, ~board.subchannel_enable};
    ahb_expect(REG_STATUS, '1, expected, "STATUS when idle");
  endtask

  task automatic check_registers();
    check_top_errors();
    check_status_idle();
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) check_partition_counts(subchannel);
  endtask

  // NOTICE WAITS
  function automatic bit all_noticed();
    if (stimulus[0].size() != 0 || stimulus[1].size() != 0 || presenting[0] || presenting[1]) return 0;
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      for (int index = 0; index < board.trackers[subchannel].waiting.size(); index++) begin
        if (board.trackers[subchannel].waiting[index].kind == KIND_NORMAL) return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_noticed(realtime limit_ns, string what);
    realtime start = $realtime;
    while (!all_noticed()) begin
      @(posedge fclk);
      if ($realtime - start > limit_ns) begin
        mismatch($sformatf("%s: requests still not noticed after %0.0f ns", what, limit_ns));
        board.report_outstanding(12);
        return;
      end
    end
    repeat (4) @(posedge fclk);
  endtask

  // WORKLOAD
  task automatic test_workload();
    realtime window_ns = 2000.0;
    realtime start;
    realtime elapsed;
    real occupancy [SUBCH_COUNT];
    int samples [SUBCH_COUNT];
    bit [31:0] value;
    longint busy = 0;
    longint edges = 0;
    real entries = 0.0;
    real allocation_rate = 0.0;
    int accepted_before [PORT_COUNT];

    schedule_timed();
    traffic_read_pct = 67;
    traffic_ids = 256;
    void'($value$plusargs("ids=%d", traffic_ids));
    traffic(1, 1);
    wait_ns(700.0);

    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      dfi_busy[subchannel] = 0;
      dfi_edges[subchannel] = 0;
      window_notices[subchannel] = 0;
      occupancy[subchannel] = 0.0;
      samples[subchannel] = 0;
    end
    for (int port = 0; port < PORT_COUNT; port++) accepted_before[port] = board.accepted[port];
    measuring = 1;
    start = $realtime;

    // Tracker occupancy over the window gives the loaded latency by Little's law.
    while ($realtime - start < window_ns) begin
      for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
        ahb_read(partition_register(subchannel, SUB_STATUS), value);
        occupancy[subchannel] += real'(value[7:0]);
        samples[subchannel]++;
      end
    end
    measuring = 0;
    elapsed = $realtime - start;
    traffic(0, 0);

    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      busy += dfi_busy[subchannel];
      edges += dfi_edges[subchannel];
      entries += occupancy[subchannel] / real'(samples[subchannel]);
      allocation_rate += real'(window_notices[subchannel]) / elapsed;
      $display("subchannel %0d: DFI busy %0d of %0d edges, mean entries %0.1f, rd_permit low %0d edges", subchannel,
               dfi_busy[subchannel], dfi_edges[subchannel], occupancy[subchannel] / real'(samples[subchannel]), permit_low_edges[subchannel]);
    end
    for (int write = 1; write >= 0; write--) begin
      longint lateness = 0;
      longint calls = 0;
      for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
        lateness += lateness_sum[subchannel][write];
        calls += lateness_calls[subchannel][write];
      end
      $display("%s calls: %0d, on average %0.2f edges after their target", write ? "write" : "read", calls,
               calls > 0 ? real'(lateness) / real'(calls) : 0.0);
    end
    $display("ports accepted %0d and %0d lines in %0.0f ns", board.accepted[0] - accepted_before[0],
             board.accepted[1] - accepted_before[1], elapsed);
    $display("FIGURE rate_pct %0.1f", 100.0 * real'(busy) / real'(edges));
    $display("FIGURE loaded_latency_ns %0.1f", allocation_rate > 0.0 ? entries / allocation_rate : 0.0);

    wait_idle(6000.0, "workload drain");
    check_registers();
  endtask

  // BURST FROM IDLE
  task automatic test_burst();
    real lowest = 100.0;
    real percent;
    int accepted_before [PORT_COUNT];
    realtime start;

    schedule_all(SCHEDULE_EARLY);
    for (int round = 0; round < 2; round++) begin
      wait_ns(400.0);
      for (int port = 0; port < PORT_COUNT; port++) begin
        offered_cycles[port] = 0;
        accepted_before[port] = board.accepted[port];
      end
      @(posedge fclk);
      for (int count = 0; count < 64; count++) begin
        for (int port = 0; port < PORT_COUNT; port++) begin
          send(port, make_request(random_below(3) == 0, random_address(), 2'b11, 8'(random_below(16))));
        end
      end
      start = $realtime;
      while (board.accepted[0] - accepted_before[0] < 64 || board.accepted[1] - accepted_before[1] < 64) begin
        @(posedge fclk);
        if ($realtime - start > 2000.0) begin
          mismatch("burst: 64 requests per port not accepted within 2 us");
          break;
        end
      end
      percent = 100.0 * 128.0 / real'(offered_cycles[0] + offered_cycles[1]);
      $display("burst %0d: 128 lines in %0d + %0d offered cycles, %0.1f%%", round, offered_cycles[0], offered_cycles[1], percent);
      if (percent < lowest) lowest = percent;
      wait_idle(3000.0, "burst drain");
    end
    $display("FIGURE mesh_peak_pct %0.1f", lowest);

    // every line on subchannel 0, both ports at full rate, to fill its request crossing
    write_hash(12'h000);
    @(posedge fclk);
    for (int count = 0; count < 64; count++) begin
      for (int port = 0; port < PORT_COUNT; port++) begin
        send(port, make_request(random_below(3) == 0, random_address(), 2'b11, 8'(random_below(16))));
      end
    end
    wait_idle(4000.0, "burst on one subchannel");
    write_hash(12'hFFF);
    fill_each_subchannel();
    check_registers();
    burst_crossing();
  endtask

  // Each subchannel in turn fills its tracker while the scheduler holds. Calls of every
  // fourth tag then leave three entries in each group of four. More requests than the 72
  // credits follow, so the ports wait. The ports must take every credit's worth, and no
  // more than that and what their port stages hold. The drain makes every call twice, and
  // the second call of a called tag must be ignored and counted.
  task automatic fill_each_subchannel();
    localparam int TRACKER_ENTRIES = 40;
    localparam int CREDITS = TRACKER_ENTRIES + 32;
    localparam int RELEASED = TRACKER_ENTRIES / 4;
    localparam int PORT_STAGE_ENTRIES = 4;   // request register and queue of one port
    int counts [4] = '{27, TRACKER_ENTRIES, TRACKER_ENTRIES - RELEASED, TRACKER_ENTRIES};
    int sent;
    int accepted_before;
    int taken;

    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      schedule_all(SCHEDULE_HOLD);
      sent = 0;
      accepted_before = board.accepted[0] + board.accepted[1];
      for (int step = 0; step < 4; step++) begin
        int total = step == 3 ? CREDITS + RELEASED + 2 * PORT_STAGE_ENTRIES + 8 : counts[step];
        if (step == 2) begin
          call_stride[subchannel] = 4;
          schedule_mode[subchannel] = SCHEDULE_EARLY;
          wait_ns(300.0);
          schedule_mode[subchannel] = SCHEDULE_HOLD;
          call_stride[subchannel] = 0;
        end
        for (; sent < total; sent++) begin
          send(sent % 2, make_request(sent % 3 != 2, address_for(subchannel, board.hash_fold), 2'b11, 8'(sent % 16)));
        end
        if (step == 3) wait_ns(400.0);
        else wait_noticed(2000.0, "fill of a subchannel");
        ahb_expect(partition_register(subchannel, SUB_STATUS), 32'h1FF, counts[step],
                   $sformatf("subchannel %0d STATUS at step %0d of the fill", subchannel, step));
      end

      // Banksia-MCDP interface, Requests (72 credits a subchannel), and plan, Top level,
      // Request path (four entries in a port's stage)
      taken = board.accepted[0] + board.accepted[1] - accepted_before;
      if (taken < CREDITS + RELEASED || taken > CREDITS + RELEASED + 2 * PORT_STAGE_ENTRIES) begin
        mismatch($sformatf("subchannel %0d: %0d requests taken with the scheduler holding and %0d released, against %0d credits",
                           subchannel, taken, RELEASED, CREDITS));
      end

      repeat_calls[subchannel] = 1;
      schedule_mode[subchannel] = SCHEDULE_EARLY;
      wait_idle(3000.0, "filled subchannel");
      repeat_calls[subchannel] = 0;
    end
    schedule_all(SCHEDULE_EARLY);
  endtask

  // REQUEST CROSSING UNDER LOAD
  // Every request goes to one subchannel on a line of its own, so the crossing runs as
  // full as the credits allow. Each accepted request must be noticed once, and each port's
  // notices must keep its acceptance order. The clock rates stay within the interface
  // (Clocks), and the PHY's read latency is shorter than elsewhere.
  localparam int CROSSING_LOAD_SUBCH = 6;
  localparam int CROSSING_BURST = 100;
  bit crossing_lines [address_t];

  function automatic Request crossing_request(int subchannel, int write_pct, bit chopped = 0);
    bit [1:0] masks [3] = '{2'b01, 2'b10, 2'b11};
    address_t line;
    do line = address_for(subchannel, board.hash_fold); while (crossing_lines.exists(line));
    crossing_lines[line] = 1;
    return make_request(random_below(100) < write_pct, line, masks[random_below(chopped ? 2 : 3)], 8'(random_below(16)));
  endfunction

  task automatic crossing_burst(int subchannel, int write_pct, string what, bit chopped = 0);
    for (int count = 0; count < CROSSING_BURST; count++) send(count % 2, crossing_request(subchannel, write_pct, chopped));
    wait_idle(3000.0, what);
  endtask

  task automatic burst_crossing();
    int subchannel = CROSSING_LOAD_SUBCH;
    int channel = CROSSING_LOAD_SUBCH / 2;
    real rated = dclk_period_ns[channel];
    realtime start;
    int accepted_before = board.accepted[0] + board.accepted[1];

    schedule_all(SCHEDULE_EARLY);
    crossing_lines.delete();
    notice_order[subchannel] = 1;
    read_latency[subchannel] = 8;

    // rated clocks, both ports on every cycle, calls at the edge after the notice, read
    // data 8 edges after the call; a stream, then bursts of chopped lines from idle
    $display("burst: crossing of subchannel %0d at the rated clocks from %0.0f ns", subchannel, $realtime);
    start = $realtime;
    while ($realtime - start < 800.0) begin
      @(posedge fclk);
      for (int port = 0; port < PORT_COUNT; port++) begin
        while (stimulus[port].size() < 3) send(port, crossing_request(subchannel, 30));
      end
    end
    wait_idle(3000.0, "crossing stream at the rated clocks");
    for (int round = 0; round < 4; round++) crossing_burst(subchannel, 30, "crossing bursts at the rated clocks", 1);

    // 570 MHz, bursts to an idle subchannel called 1 to 4 edges after their notices
    $display("burst: crossing bursts at 570 MHz from %0.0f ns", $realtime);
    set_dclk_period(channel, 1.754);
    call_delay[subchannel] = 4;
    for (int round = 0; round < 2; round++) crossing_burst(subchannel, 30, "crossing bursts at 570 MHz");
    crossing_burst(subchannel, 100, "crossing write bursts at 570 MHz");
    call_delay[subchannel] = 0;

    // 600 and 650 MHz, read data 8 to 10 edges after the call
    $display("burst: crossing bursts at 600 and 650 MHz from %0.0f ns", $realtime);
    for (int round = 0; round < 6; round++) begin
      if (round % 3 == 0) set_dclk_period(channel, round == 0 ? 1.666 : 1.538);
      read_latency[subchannel] = 8 + round % 3;
      crossing_burst(subchannel, 30, "crossing bursts at 600 and 650 MHz");
    end

    set_dclk_period(channel, rated);
    read_latency[subchannel] = READ_LATENCY;
    notice_order[subchannel] = 0;
    $display("burst: %0d requests through the request crossing of subchannel %0d", board.accepted[0] + board.accepted[1] - accepted_before,
             subchannel);
  endtask

  // SAME LINE AND SAME CYCLE
  address_t lines [SUBCH_COUNT];
  int same_cycle = 0;
  int pairs = 0;

  task automatic pick_lines();
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) lines[subchannel] = address_for(subchannel, board.hash_fold);
  endtask

  function automatic Request expect_read(address_t address, bit [1:0] sector, bit [7:0] id, line_t expected);
    Request request = make_request(0, address, sector, id);
    request.has_expected = 1;
    request.expected_data = expected;
    return request;
  endfunction

  function automatic Request write_with(address_t address, bit [1:0] sector, line_t data);
    Request request = make_request(1, address, sector, 8'(random_below(256)));
    request.data = data;
    return request;
  endfunction

  function automatic line_t merge_halves(line_t old_line, line_t new_line, bit [1:0] sector);
    line_t result = old_line;
    if (sector[0]) result[255:0] = new_line[255:0];
    if (sector[1]) result[511:256] = new_line[511:256];
    return result;
  endfunction

  task automatic test_collide();
    line_t current [SUBCH_COUNT];
    line_t first_data;
    line_t second_data;
    Request first;
    Request second;
    Request first_writes [SUBCH_COUNT];
    Request second_writes [SUBCH_COUNT];

    schedule_all(SCHEDULE_EARLY);
    pick_lines();
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) current[subchannel] = board.line_now(subchannel, lines[subchannel]);

    // write on port 0 and read on port 1 in one cycle
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      first_data = random_line();
      first = write_with(lines[subchannel], 2'b11, first_data);
      second = expect_read(lines[subchannel], 2'b11, 8'h11, first_data);
      send_pair(first, second);
      count_pair(first, second, current[subchannel]);
      current[subchannel] = first_data;
    end
    wait_idle(3000.0, "write and read in one cycle");

    // read on port 0 and write on port 1 in one cycle, then read again
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      second_data = random_line();
      first = expect_read(lines[subchannel], 2'b11, 8'h12, current[subchannel]);
      second = write_with(lines[subchannel], 2'b11, second_data);
      send_pair(first, second);
      count_pair(first, second, current[subchannel]);
      current[subchannel] = second_data;
      send(0, expect_read(lines[subchannel], 2'b11, 8'h13, second_data));
    end
    wait_idle(3000.0, "read and write in one cycle");

    // read after write and write after read on one port
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      int port = subchannel % 2;
      first_data = random_line();
      send(port, write_with(lines[subchannel], 2'b11, first_data));
      send(port, expect_read(lines[subchannel], 2'b11, 8'h14, first_data));
      second_data = random_line();
      send(port, expect_read(lines[subchannel], 2'b11, 8'h15, first_data));
      send(port, write_with(lines[subchannel], 2'b11, second_data));
      current[subchannel] = second_data;
    end
    wait_idle(3000.0, "read after write");
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      send(1 - subchannel % 2, expect_read(lines[subchannel], 2'b11, 8'h15, current[subchannel]));
    end
    wait_idle(3000.0, "write after read");

    // write after write on both ports in one cycle; the younger write's data stays
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      first_writes[subchannel] = write_with(lines[subchannel], 2'b11, random_line());
      second_writes[subchannel] = write_with(lines[subchannel], 2'b11, random_line());
      send_pair(first_writes[subchannel], second_writes[subchannel]);
      count_pair(first_writes[subchannel], second_writes[subchannel], current[subchannel]);
    end
    wait_idle(3000.0, "write after write");
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      first = first_writes[subchannel];
      second = second_writes[subchannel];
      current[subchannel] = older_request(first, second) == first ? second.data : first.data;
    end
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      // two reads of one line, in one cycle and back to back
      first = expect_read(lines[subchannel], 2'b11, 8'h16, current[subchannel]);
      second = expect_read(lines[subchannel], 2'b11, 8'h16, current[subchannel]);
      send_pair(first, second);
      count_pair(first, second, current[subchannel]);
      send(0, expect_read(lines[subchannel], 2'b11, 8'h17, current[subchannel]));
      send(0, expect_read(lines[subchannel], 2'b11, 8'h17, current[subchannel]));
    end
    wait_idle(3000.0, "two reads of one line");

    // burst chop: half writes and half reads
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      bit [1:0] written = (subchannel % 2 == 0) ? 2'b01 : 2'b10;
      int port = subchannel / 4;
      first_data = random_line();
      send(port, write_with(lines[subchannel], written, first_data));
      current[subchannel] = merge_halves(current[subchannel], first_data, written);
      send(port, expect_read(lines[subchannel], 2'b11, 8'h18, current[subchannel]));
      send(port, expect_read(lines[subchannel], 2'b01, 8'h19, current[subchannel]));
      send(port, expect_read(lines[subchannel], 2'b10, 8'h1A, current[subchannel]));
    end
    wait_idle(3000.0, "burst chop");

    collide_release_edge();
    collide_one_id();
    collide_both_banks();
    collide_illegal_sector();
    collide_random_pool();
    $display("collide: %0d of %0d pairs were accepted in one cycle", same_cycle, pairs);
    check_registers();
    collide_stage_order();
  endtask

  // ORDER OF A PAIR
  function automatic Request older_request(Request first, Request second);
    if (first.accepted_at == second.accepted_at) return first.port == 0 ? first : second;
    return first.accepted_at < second.accepted_at ? first : second;
  endfunction

  // The read of a read and a write to one line returns the line as the older leaves it.
  function automatic void expect_in_order(Request first, Request second, line_t prior);
    Request read = first.write ? second : first;
    Request write = first.write ? first : second;
    if (first.write == second.write) return;
    read.has_expected = 1;
    read.expected_data = older_request(first, second) == write ? merge_halves(prior, write.data, write.sector) : prior;
  endfunction

  // The acceptance times are known only after both transfers.
  task automatic count_pair(Request first, Request second, line_t prior);
    fork
      begin
        realtime start = $realtime;
        while ((first.accepted_at == 0 || second.accepted_at == 0) && $realtime - start < 200.0) @(posedge fclk);
        pairs++;
        if (first.accepted_at == 0 || second.accepted_at == 0) begin
          mismatch($sformatf("pair %s and %s not both accepted within 200 ns", first.describe(), second.describe()));
        end else begin
          if (first.accepted_at == second.accepted_at) same_cycle++;
          expect_in_order(first, second, prior);
        end
      end
    join_none
  endtask

  // REQUESTS WAITING IN A PORT STAGE
  // A request that waits in its port stage for a resource stays older than the other port's
  // request to its line accepted after it, and of two writes to one line accepted in one cycle
  // port 0's is older. The waiting request is a read at the port's read cap, the same on
  // port 1, a read with every reorder slot of its port taken, or a write behind a read at the
  // cap, paired in its cycle with a write of the other port. The last three cases fill the
  // stages behind the pair, so that req_ready is low between or just after the acceptances.
  localparam int STAGE_SUBCH = 7;
  localparam int STAGE_CASES = 7;
  localparam int STAGE_PLACES = 4;
  localparam int READ_CAP = 32;
  localparam int REORDER_SLOTS = 128;

  // An empty name makes the wait a trial, with no mismatch at its limit.
  task automatic wait_accepted(Request request, realtime limit_ns, string what);
    realtime start = $realtime;
    while (request.accepted_at == 0) begin
      @(posedge fclk);
      if ($realtime - start > limit_ns) begin
        if (what != "") mismatch($sformatf("%s: %s not accepted within %0.0f ns", what, request.describe(), limit_ns));
        return;
      end
    end
  endtask

  task automatic release_stage(int port);
    schedule_mode[STAGE_SUBCH] = SCHEDULE_EARLY;
    response_ready_pct[port] = 100;
  endtask

  function automatic Request stage_filler(int index);
    return make_request(1, address_for(index % STAGE_SUBCH, board.hash_fold), 2'b11, 8'hE4);
  endfunction

  // Writes to other subchannels behind a waiting request, until the port stalls one.
  task automatic fill_stage(int port, string what);
    realtime start = $realtime;
    for (int count = 0; count < STAGE_PLACES; count++) send(port, stage_filler(count));
    while (!(presenting[port] && mesh_req_ready[port] === 1'b0)) begin
      @(posedge fclk);
      if ($realtime - start > 100.0) begin
        mismatch($sformatf("%s: port %0d took every request behind the waiting one, so its stage never filled", what, port));
        return;
      end
    end
  endtask

  task automatic collide_stage_order();
    string cases [STAGE_CASES] = '{"read at the read cap of port 0", "read at the read cap of port 1",
                                   "read with every reorder slot of port 0 taken", "write behind a read at the read cap of port 0",
                                   "read at the read cap of port 0 with its stage filled behind it",
                                   "read at the read cap of port 1 with both stages filled behind the pair",
                                   "write behind a read at the read cap of port 0 with its stage filled behind it"};
    for (int variant = 0; variant < STAGE_CASES; variant++) begin
      int waiting_port = (variant == 1 || variant == 5) ? 1 : 0;
      bit paired = variant == 3 || variant == 6;
      bit fill_waiting = variant >= 4;
      bit fill_other = variant == 5;
      address_t line = address_for(STAGE_SUBCH, board.hash_fold);
      line_t prior = board.line_now(STAGE_SUBCH, line);
      Request first;
      Request second;
      Request older;
      Request blocked;

      // the missing resource
      if (variant == 2) begin
        response_ready_pct[waiting_port] = 0;
        for (int count = 0; count < REORDER_SLOTS; count++) begin
          send(waiting_port, make_request(0, address_for(count % STAGE_SUBCH, board.hash_fold), 2'b11, 8'hE0));
        end
        wait_ns(400.0);

        // A held response may have left its slot already, so reads follow until one waits.
        for (int extra = 0; extra < 8; extra++) begin
          Request filler = make_request(0, address_for(extra % STAGE_SUBCH, board.hash_fold), 2'b11, 8'hE0);
          send(waiting_port, filler);
          wait_ns(100.0);
          if (!filler.noticed) break;
        end
      end else begin
        schedule_mode[STAGE_SUBCH] = SCHEDULE_HOLD;
        for (int count = 0; count < READ_CAP; count++) send(waiting_port, make_request(0, address_for(STAGE_SUBCH, board.hash_fold), 2'b11, 8'hE1));
        wait_noticed(2000.0, cases[variant]);
      end

      // the waiting request, then the other port's request to its line
      blocked = make_request(0, paired ? address_for(STAGE_SUBCH, board.hash_fold) : line, 2'b11, 8'hE2);
      send(waiting_port, blocked);
      wait_accepted(blocked, 100.0, cases[variant]);
      if (blocked.accepted_at == 0) begin
        release_stage(waiting_port);
        wait_accepted(blocked, 2000.0, cases[variant]);
      end
      if (paired) begin
        // A write ahead of the pair fills port 0's stage two cycles after the pair's acceptance.
        if (fill_waiting) send(waiting_port, stage_filler(STAGE_SUBCH - 1));
        first = write_with(line, 2'b11, random_line());
        second = write_with(line, 2'b11, random_line());
        send_pair(first, second);
        wait_accepted(first, 2000.0, cases[variant]);
        if (fill_waiting) fill_stage(waiting_port, cases[variant]);
      end else begin
        first = blocked;
        if (fill_waiting) fill_stage(waiting_port, cases[variant]);
        second = write_with(line, 2'b11, random_line());
        send(1 - waiting_port, second);
      end
      wait_accepted(second, 2000.0, cases[variant]);
      if (blocked.noticed) mismatch($sformatf("%s: %s did not wait in its port stage", cases[variant], blocked.describe()));
      if (fill_other) fill_stage(1 - waiting_port, cases[variant]);
      expect_in_order(first, second, prior);

      // the younger may not be noticed ahead of the older
      older = older_request(first, second);
      wait_ns(300.0);
      if (older == first && second.noticed && !first.noticed) begin
        mismatch($sformatf("%s: %s noticed while the older %s, accepted %0d cycles before it (port 0 first within a cycle), is not",
                           cases[variant], second.describe(), first.describe(),
                           $rtoi((second.accepted_at - first.accepted_at) / fclk_period_ns + 0.5)));
      end else if (older == second && first.noticed && !second.noticed) begin
        mismatch($sformatf("%s: %s noticed while the older %s is not", cases[variant], first.describe(), second.describe()));
      end
      release_stage(waiting_port);
      wait_idle(3000.0, cases[variant]);

      // the line holds the younger write's data
      send(1, expect_read(line, 2'b11, 8'hE3, first.write && older == second ? first.data : second.data));
      wait_idle(3000.0, cases[variant]);
    end
  endtask

  // A write, a read waiting on it, and a second read swept around the
  // write's release edge, then a younger write to the same line.
  task automatic collide_release_edge();
    Request writes [SUBCH_COUNT];
    line_t current [SUBCH_COUNT];
    realtime called_at [SUBCH_COUNT];
    realtime release_ns = (WRITE_WINDOW + 1) * dclk_period_ns[0];

    for (int round = 0; round < 3; round++) begin
      schedule_all(SCHEDULE_HOLD);
      pick_lines();
      for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
        current[subchannel] = random_line();
        writes[subchannel] = write_with(lines[subchannel], 2'b11, current[subchannel]);
        send(0, writes[subchannel]);
        send(0, expect_read(lines[subchannel], 2'b11, 8'h40, current[subchannel]));
      end
      for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
        realtime start = $realtime;
        while (!writes[subchannel].noticed && $realtime - start < 2000.0) @(posedge fclk);
        if (!writes[subchannel].noticed) mismatch($sformatf("release sweep: %s not noticed", writes[subchannel].describe()));
      end
      schedule_all(SCHEDULE_EARLY);
      for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) called_at[subchannel] = 0;
      while (called_at[0] == 0 || called_at[1] == 0 || called_at[2] == 0 || called_at[3] == 0 ||
             called_at[4] == 0 || called_at[5] == 0 || called_at[6] == 0 || called_at[7] == 0) begin
        @(posedge fclk);
        for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
          if (called_at[subchannel] == 0 && writes[subchannel].called) called_at[subchannel] = $realtime;
        end
      end
      for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
        automatic int which = subchannel;
        automatic realtime due = called_at[which] + release_ns - (round * SUBCH_COUNT + which) * fclk_period_ns;
        fork
          begin
            if (due > $realtime) #(due - $realtime);
            send(1, expect_read(lines[which], 2'b11, 8'h41, current[which]));
            send(1, write_with(lines[which], 2'b11, random_line()));
          end
        join_none
      end
      wait_ns(release_ns + 5.0);
      wait_idle(3000.0, "reads at the release edge");
    end
  endtask

  // One ID on port 0 spread over every subchannel, called newest first.
  task automatic collide_one_id();
    Request reads [$];
    schedule_all(SCHEDULE_HOLD);
    for (int round = 0; round < 2; round++) begin
      for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
        Request request = make_request(0, address_for(subchannel, board.hash_fold), 2'b11, 8'h5A);
        send(0, request);
        send(1, make_request(0, address_for(subchannel, board.hash_fold), 2'b11, 8'(subchannel)));
      end
    end
    wait_noticed(2000.0, "one id");
    for (int subchannel = SUBCH_COUNT - 1; subchannel >= 0; subchannel--) begin
      newest_first[subchannel] = 1;
      schedule_mode[subchannel] = SCHEDULE_EARLY;
      wait_ns(40.0);
    end
    wait_idle(3000.0, "one id over subchannels");
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) newest_first[subchannel] = 0;
  endtask

  // A line from each write bank for one subchannel, called two edges apart.
  task automatic collide_both_banks();
    schedule_all(SCHEDULE_HOLD);
    for (int round = 0; round < 3; round++) begin
      for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
        send_pair(make_request(1, address_for(subchannel, board.hash_fold), 2'b11, 8'h20),
                  make_request(1, address_for(subchannel, board.hash_fold), 2'b11, 8'h21));
      end
    end
    wait_noticed(2000.0, "both banks");
    schedule_all(SCHEDULE_EARLY);
    wait_idle(3000.0, "both write banks");
  endtask

  task automatic collide_illegal_sector();
    for (int port = 0; port < PORT_COUNT; port++) begin
      send(port, make_request(0, random_address(), 2'b00, 8'h30));
      send(port, make_request(1, random_address(), 2'b00, 8'h31));
      send(port, make_request(0, random_address(), 2'b11, 8'h30));
    end
    wait_idle(3000.0, "illegal sector");
    check_top_errors();
    clear_top_errors();
  endtask

  // Random mix on two lines per subchannel, with response back-pressure.
  task automatic collide_random_pool();
    int sent_before = board.accepted[0] + board.accepted[1];
    traffic_pool.delete();
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      traffic_pool.push_back(address_for(subchannel, board.hash_fold));
      traffic_pool.push_back(address_for(subchannel, board.hash_fold));
      read_gap[subchannel] = (subchannel % 2) == 1;
    end
    traffic_address_mode = ADDRESS_POOL;
    traffic_read_pct = 50;
    traffic_chop_pct = 20;
    traffic_ids = 4;
    response_ready_pct[0] = 70;
    response_ready_pct[1] = 50;
    traffic(1, 1);
    while (board.accepted[0] + board.accepted[1] - sent_before < 600) @(posedge fclk);
    traffic(0, 0);
    wait_idle(4000.0, "random same-line mix");
    traffic_address_mode = ADDRESS_RANDOM;
    traffic_chop_pct = 0;
    response_ready_pct[0] = 100;
    response_ready_pct[1] = 100;
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) read_gap[subchannel] = 0;
  endtask

  // DEVICE ERRORS
  function automatic beats_t symbol_error(int device, int symbol);
    beats_t pattern = '0;
    symbol_t value = symbol_t'(1 + random_below(255));
    return put_symbol(pattern, device, symbol, value);
  endfunction

  function automatic beats_t device_error(int device);
    beats_t pattern = '0;
    for (int symbol = 0; symbol < 4; symbol++) pattern = put_symbol(pattern, device, symbol, symbol_t'(random_below(256)));
    if (pattern == '0) pattern = put_symbol(pattern, device, 0, 8'h5A);
    return pattern;
  endfunction

  // kind 0 one symbol, 1 whole device, 2 stuck at 0, 3 stuck at 1
  function automatic Injection single_device(int device, int kind);
    Injection injection = new();
    for (int half = 0; half < 2; half++) begin
      case (kind)
        0: injection.xor_mask[half] = symbol_error(device, random_below(4));
        1: injection.xor_mask[half] = device_error(device);
        2: injection.and_mask[half] = ~device_mask(device);
        default: injection.or_mask[half] = device_mask(device);
      endcase
    end
    return injection;
  endfunction

  function automatic Injection two_devices(int first_device, int second_device);
    Injection injection = new();
    for (int half = 0; half < 2; half++) begin
      injection.xor_mask[half] = device_error(first_device) | device_error(second_device);
    end
    return injection;
  endfunction

  task automatic test_ecc();
    address_t targets [$];
    int subchannels [$];
    int case_index = 0;
    int corrected_cases = 0;
    int flagged_cases = 0;
    int miscorrected_cases = 0;
    Injection injection;
    decode_t outcome;
    beats_t clean;

    schedule_all(SCHEDULE_EARLY);
    for (int count = 0; count < 16; count++) begin
      int subchannel = count % SUBCH_COUNT;
      address_t address = address_for(subchannel, board.hash_fold);
      targets.push_back(address);
      subchannels.push_back(subchannel);
      send(count % 2, make_request(1, address, 2'b11, 8'h40));
    end
    wait_idle(3000.0, "ecc line writes");

    // every device with each single-device pattern
    while (case_index < DEVICE_COUNT * 4) begin
      for (int line = 0; line < targets.size() && case_index < DEVICE_COUNT * 4; line++) begin
        int device = case_index / 4;
        injection = single_device(device, case_index % 4);
        clean = board.stored(subchannels[line], targets[line], 0);
        outcome = rs_decode(injection.apply(clean, 0));
        if (outcome.uncorrectable) mismatch($sformatf("reference decoder cannot correct device %0d alone", device));
        board.injections[subchannels[line]][targets[line]] = injection;
        send(line % 2, make_request(0, targets[line], line % 3 == 0 ? 2'b01 : 2'b11, 8'(case_index)));
        case_index++;
        corrected_cases++;
      end
      wait_idle(3000.0, "single-device errors");
      for (int line = 0; line < targets.size(); line++) board.injections[subchannels[line]].delete(targets[line]);
    end

    // every device on every line with a random error in each of its symbols
    for (int device = 0; device < DEVICE_COUNT; device++) begin
      for (int line = 0; line < targets.size(); line++) begin
        injection = single_device(device, 1);
        board.injections[subchannels[line]][targets[line]] = injection;
        send(line % 2, make_request(0, targets[line], 2'b11, 8'h48));
        corrected_cases++;
      end
      wait_idle(3000.0, "device errors on every line");
      for (int line = 0; line < targets.size(); line++) board.injections[subchannels[line]].delete(targets[line]);
    end

    // two devices: flagged, or corrected to another codeword, as the code allows
    for (int round = 0; round < 3; round++) begin
      for (int line = 0; line < targets.size(); line++) begin
        int first_device = random_below(DEVICE_COUNT);
        int second_device = (first_device + 1 + random_below(DEVICE_COUNT - 1)) % DEVICE_COUNT;
        injection = two_devices(first_device, second_device);
        outcome = rs_decode(injection.apply(board.stored(subchannels[line], targets[line], 1), 1));
        if (outcome.uncorrectable) flagged_cases++;
        else miscorrected_cases++;
        board.injections[subchannels[line]][targets[line]] = injection;
        send(line % 2, make_request(0, targets[line], 2'b10, 8'h50));
      end
      wait_idle(3000.0, "two-device errors");
      for (int line = 0; line < targets.size(); line++) board.injections[subchannels[line]].delete(targets[line]);
    end

    $display("ecc: %0d single-device cases, %0d two-device cases flagged, %0d corrected to another codeword",
             corrected_cases, flagged_cases, miscorrected_cases);
    check_registers();
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) clear_partition_counts(subchannel);
  endtask

  // LATE WRITE DATA
  task automatic test_late();
    address_t written [$];
    int written_subchannel [$];
    int total_late = 0;
    int poisoned_lines [$];

    allow_poison = 1;
    schedule_all(SCHEDULE_HOLD);
    for (int count = 0; count < 6; count++) begin
      for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
        address_t address = address_for(subchannel, board.hash_fold);
        written.push_back(address);
        written_subchannel.push_back(subchannel);
        send(0, make_request(1, address, 2'b11, 8'h60));
      end
    end
    wait_noticed(2000.0, "late writes");

    // Six writes per subchannel, all from bank 0, two edges apart.
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      write_spacing[subchannel] = 1;
      schedule_mode[subchannel] = SCHEDULE_EARLY;
    end
    wait_idle(3000.0, "late writes");
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      total_late += board.late_lines[subchannel];
      write_spacing[subchannel] = WRITE_SPACING;
    end
    $display("late: %0d lines poisoned after %0d spacing breaches", total_late,
             board.breaches[0] + board.breaches[1] + board.breaches[2] + board.breaches[3] +
             board.breaches[4] + board.breaches[5] + board.breaches[6] + board.breaches[7]);
    if (total_late == 0) mismatch("late: no write line missed its deadline, so the late case was not reached");
    allow_poison = 0;

    // following writes keep their own data
    for (int count = 0; count < 4; count++) begin
      for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
        address_t address = address_for(subchannel, board.hash_fold);
        written.push_back(address);
        written_subchannel.push_back(subchannel);
        send(count % 2, make_request(1, address, 2'b11, 8'h61));
      end
    end
    wait_idle(3000.0, "writes after the late ones");

    // read everything back; poisoned lines come back flagged
    foreach (written[index]) send(index % 2, make_request(0, written[index], 2'b11, 8'h62));
    wait_idle(3000.0, "read back");

    foreach (written[index]) begin
      beats_t stored_half = board.stored(written_subchannel[index], written[index], 0);
      if (board.poison_known && stored_half == board.poison_word) poisoned_lines.push_back(index);
    end

    // a stuck device on a poisoned line keeps it flagged
    for (int count = 0; count < poisoned_lines.size() && count < 20; count++) begin
      int index = poisoned_lines[count];
      Injection injection = new();
      int device = count % DEVICE_COUNT;
      for (int half = 0; half < 2; half++) begin
        if (count / DEVICE_COUNT == 0) injection.and_mask[half] = ~device_mask(device);
        else injection.or_mask[half] = device_mask(device);
      end
      board.injections[written_subchannel[index]][written[index]] = injection;
      send(count % 2, make_request(0, written[index], 2'b11, 8'h63));
    end
    wait_idle(3000.0, "stuck device on poisoned lines");
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) board.injections[subchannel].delete();
    late_chopped();
    late_deferred();
    late_overlap();
    check_registers();
  endtask

  // Chopped writes called on every edge, banks in turn, one subchannel at a time. More
  // lines are in flight than there are landing places, so every place carries data, and
  // lines that find none, or land late, are poisoned. Seven per bank stay within the
  // 8-entry call crossing of each bank (+chopped_writes changes the count). Each sequence
  // is sent once with random lines and once with their complements, for each half. Then
  // once more with one random line in every write and once with its complement: which
  // calls take which places, and which lines are late, varies from run to run, so only
  // these rounds drive every data bit of every place through the landing buffer at 0
  // and at 1 for certain.
  task automatic late_chopped();
    int writes = 14;
    line_t sent [$];
    void'($value$plusargs("chopped_writes=%d", writes));
    allow_poison = 1;
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      for (int round = 0; round < 8; round++) begin
        bit [1:0] sector = round % 4 < 2 ? 2'b10 : 2'b01;
        schedule_all(SCHEDULE_HOLD);
        if (round % 2 == 0) begin
          line_t pattern = random_line();
          sent.delete();
          for (int count = 0; count < writes; count++) sent.push_back(round < 4 ? random_line() : pattern);
        end
        for (int count = 0; count < writes; count++) begin
          send(count % 2, write_with(address_for(subchannel, board.hash_fold), sector, round % 2 == 0 ? sent[count] : ~sent[count]));
        end
        wait_noticed(2000.0, "chopped writes");
        write_spacing[subchannel] = 1;
        schedule_mode[subchannel] = SCHEDULE_EARLY;
        wait_idle(2000.0, "chopped writes");
        write_spacing[subchannel] = WRITE_SPACING;
      end
    end
    schedule_all(SCHEDULE_EARLY);
    allow_poison = 0;
  endtask

  // Every entry of the tracker takes a chopped write of one bank, called on every edge, so
  // that the bank's call queue fills and later calls wait in the tracker (interface, Spacing
  // rule). More writes follow into the entries as they free, and each bank is called oldest
  // first and then newest first, which spreads the waiting calls over the tags. The
  // subchannel must then have its whole tracker and all its credits back, and each port
  // every write slot.
  task automatic late_deferred();
    localparam int WRITES = 40;
    localparam int REFILL = 36;
    allow_poison = 1;
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      for (int round = 0; round < 4; round++) begin
        int bank = round / 2;
        schedule_all(SCHEDULE_HOLD);
        for (int count = 0; count < WRITES; count++) begin
          send(bank, write_with(address_for(subchannel, board.hash_fold), random_below(2) == 0 ? 2'b01 : 2'b10, random_line()));
        end
        wait_noticed(2000.0, "deferred writes");
        write_spacing[subchannel] = 1;
        newest_first[subchannel] = round % 2;
        schedule_mode[subchannel] = SCHEDULE_EARLY;
        for (int count = 0; count < REFILL; count++) begin
          send(bank, write_with(address_for(subchannel, board.hash_fold), random_below(2) == 0 ? 2'b01 : 2'b10, random_line()));
        end
        wait_idle(2000.0, "deferred writes");
        write_spacing[subchannel] = WRITE_SPACING;
        newest_first[subchannel] = 0;
      end
      wait_entries_free(subchannel, 1000.0, "deferred write calls");
      count_credits(subchannel, "after deferred write calls");
    end
    schedule_all(SCHEDULE_EARLY);
    allow_poison = 0;

    // every write slot freed by its own bank
    write_control(2'b00, board.subchannel_enable);
    wait_status(32'h0003_0000, 32'h0003_0000, 2000.0, "both ports drained after deferred write calls");
    write_control(2'b11, board.subchannel_enable);
  endtask

  // A deferred entry may outlast its poisoned DFI edges until its call has entered the queue.
  task automatic wait_entries_free(int subchannel, realtime limit_ns, string what);
    bit [31:0] value;
    realtime start = $realtime;
    do begin
      ahb_read(partition_register(subchannel, SUB_STATUS), value);
      if ($realtime - start > limit_ns) begin
        mismatch($sformatf("subchannel %0d STATUS %08h: tracker entries still in use %0.0f ns after %s", subchannel, value,
                           limit_ns, what));
        return;
      end
    end while (value[7:0] != 0);
  endtask

  // With the scheduler holding, the ports must take every credit of the subchannel and
  // at most what their port stages hold beyond that (interface, Requests; plan, Top level,
  // Request path).
  task automatic count_credits(int subchannel, string what);
    localparam int CREDITS = 72;
    localparam int PORT_STAGE_ENTRIES = 4;
    int accepted_before = board.accepted[0] + board.accepted[1];
    int taken;

    schedule_all(SCHEDULE_HOLD);
    for (int count = 0; count < CREDITS + 2 * PORT_STAGE_ENTRIES + 8; count++) begin
      send(count % 2, make_request(count % 3 != 2, address_for(subchannel, board.hash_fold), 2'b11, 8'(count % 16)));
    end
    wait_ns(400.0);
    taken = board.accepted[0] + board.accepted[1] - accepted_before;
    if (taken < CREDITS || taken > CREDITS + 2 * PORT_STAGE_ENTRIES) begin
      mismatch($sformatf("subchannel %0d: %0d requests taken with the scheduler holding %s, against %0d credits",
                         subchannel, taken, what, CREDITS));
    end
    schedule_all(SCHEDULE_EARLY);
    wait_idle(3000.0, $sformatf("subchannel %0d credit count", subchannel));
  endtask

  // A full write called one edge after another of its bank, so that both claim one DFI
  // edge, while reads fill the rest of the tracker, one subchannel at a time. The first
  // write is cut short and released with the second; the reads are called only after
  // that and must be untouched by it.
  task automatic late_overlap();
    allow_poison = 1;
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      schedule_all(SCHEDULE_HOLD);
      send(0, make_request(1, address_for(subchannel, board.hash_fold), 2'b11, 8'h64));
      send(0, make_request(1, address_for(subchannel, board.hash_fold), 2'b11, 8'h64));
      for (int count = 0; count < 38; count++) send(count % 2, make_request(0, address_for(subchannel, board.hash_fold), 2'b11, 8'h65));
      wait_noticed(2000.0, "overlapping writes");

      overlap_next[subchannel] = 1;
      wait_ns(20.0);
      if (overlap_next[subchannel]) mismatch($sformatf("bench: subchannel %0d did not call its overlapping writes", subchannel));
      wait_ns(40.0);
      schedule_mode[subchannel] = SCHEDULE_EARLY;
      wait_idle(3000.0, "overlapping writes");
    end
    schedule_all(SCHEDULE_EARLY);
    allow_poison = 0;
  endtask

  // RESETS IN TRAFFIC
  task automatic mixed_traffic();
    schedule_all(SCHEDULE_EARLY);
    traffic_read_pct = 60;
    traffic_chop_pct = 10;
    traffic_ids = 16;
    response_ready_pct[0] = 90;
    response_ready_pct[1] = 100;
    traffic(1, 1);
  endtask

  task automatic test_reset_block();
    realtime offset;
    bit [31:0] value;
    bit error;

    mixed_traffic();
    wait_ns(400.0);

    // alone in mid-traffic; an AHB write during it is ignored
    fork
      block_reset(LONG_RESET_NS, 0.05);
      begin
        wait_ns(10.0);
        ahb_access(1, REG_HASH, 32'h0000_0123, 3'b010, value, error);
        if (error) mismatch("AHB write during the block reset got an ERROR response");
      end
    join
    wait_flushes(2000.0);
    ahb_expect(REG_HASH, '1, 32'h0000_0FFF, "HASH after a write during the block reset");
    wait_ns(250.0);

    // noticed and uncalled tags of both kinds held by the scheduler at the
    // reset, three of which it calls while flush_req is still 1
    schedule_all(SCHEDULE_HOLD);
    wait_ns(150.0);
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) stale_calls[subchannel] = 3;
    block_reset(block_reset_ns, 0.3);
    schedule_all(SCHEDULE_EARLY);
    wait_flushes(2000.0);
    check_old_tag_calls();
    wait_ns(250.0);

    // minimum length, swept over an fclk cycle and a dclk cycle
    for (int step = 0; step < 8; step++) begin
      offset = step * fclk_period_ns / 8.0;
      block_reset(block_reset_ns + (step % 2) * 0.45, offset);
      wait_flushes(2000.0);
      wait_ns(150.0 + step * dclk_period_ns[0] / 8.0);
    end

    // every reset together at the channel minimum
    @(posedge fclk);
    #(0.21);
    for (int channel = 0; channel < 4; channel++) channel_reset_start(channel);
    fclk_rst_n = 1'b0;
    block_reset_low = 1;
    block_reset_at = $realtime;
    board.block_reset($realtime);
    #(channel_reset_ns);
    for (int channel = 0; channel < 4; channel++) channel_reset_end(channel);
    fclk_rst_n = 1'b1;
    block_reset_low = 0;

    // The block reset clears ERR, so the cleanup bits may or may not be set.
    board.error_must = '0;
    board.error_may[15:8] = 8'hFF;
    first_access_after_reset();
    wait_flushes(2000.0);
    wait_ns(300.0);

    traffic(0, 0);
    wait_idle(4000.0, "traffic after block resets");
    reset_across_crossings(1);
    check_registers();
  endtask

  // Calls of old tags during the flush are ignored and counted, and the
  // traffic around them keeps the rule, so they are the only call errors.
  task automatic check_old_tag_calls();
    int calls = 0;
    wait_ns(30.0);
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      if (stale_calls[subchannel] != 0) mismatch($sformatf("bench: subchannel %0d made no call of an old tag", subchannel));
      stale_calls[subchannel] = 0;
      calls += board.bad_calls[subchannel];
      ahb_expect(partition_register(subchannel, SUB_ERR), 32'h4, board.bad_calls[subchannel] > 0 ? 32'h4 : 32'h0,
                 $sformatf("subchannel %0d ERR.bad_call after old tags were called in the flush", subchannel));
      ahb_expect(partition_register(subchannel, SUB_CALL_ERR), '1,
                 saturated(board.bad_calls[subchannel] + board.breaches[subchannel] + board.calls_without_permit[subchannel]),
                 $sformatf("subchannel %0d CALL_ERR_COUNT after old tags were called in the flush", subchannel));
    end
    $display("reset_f: %0d calls of old tags while flush_req was 1", calls);
    if (calls == 0) mismatch("reset_f: the scheduler held no old tag to call in the flush");
  endtask

  // RESETS ACROSS THE CLOCK CROSSINGS
  // One request at a time goes to subchannel 2, and a reset of minimum length
  // starts a given number of cycles after the request was accepted, after its
  // write call or after its read call. The steps cover the request crossing,
  // the call crossing and landing, the return crossing and the credit return.
  // The reset's phase within the cycle moves by 0.37 of a cycle from step to
  // step. Right after each release, a read and a write to the same
  // subchannel are offered on the two ports.
  localparam int CROSSING_SUBCH = 2;
  localparam int REQUEST_STEPS = 16;   // fclk cycles after acceptance
  localparam int WRITE_STEPS = 18;     // dclk cycles after the write call
  localparam int READ_STEPS = 28;      // dclk cycles after the read call

  task automatic reset_across_crossings(bit block);
    int channel = CROSSING_SUBCH / 2;
    int trials = 0;
    int steps;
    real period;
    real phase;
    realtime start;
    Request request;

    schedule_all(SCHEDULE_EARLY);
    for (int kind = 0; kind < 3; kind++) begin
      steps = kind == 0 ? REQUEST_STEPS : kind == 1 ? WRITE_STEPS : READ_STEPS;
      period = kind == 0 ? fclk_period_ns : dclk_period_ns[channel];
      for (int step = 0; step < steps; step++) begin
        bit write = kind == 0 ? step % 2 == 0 : kind == 1;
        request = make_request(write, address_for(CROSSING_SUBCH, board.hash_fold), 2'b11, 8'(step));
        send(step % 2, request);

        // the edge that starts the transfer
        start = $realtime;
        if (kind == 0) begin
          do begin
            @(posedge fclk);
            #(0.01);
          end while (request.accepted_at <= start && $realtime - start < 500.0);
          repeat (step) @(posedge fclk);
        end else begin
          do begin
            @(posedge dclk[channel]);
            #(DRIVE_SKEW_NS + 0.05);
          end while (!request.called && $realtime - start < 500.0);
          @(posedge dclk[channel]);
          repeat (step) @(posedge dclk[channel]);
        end
        if ($realtime - start >= 500.0) begin
          mismatch($sformatf("reset across crossings: request of step %0d never %s", step, kind == 0 ? "accepted" : "called"));
          return;
        end

        phase = 0.05 + 0.9 * (real'(step) * 0.37 - $floor(real'(step) * 0.37));
        #(phase * period);
        if (block) block_reset_now(block_reset_ns);
        else channel_reset_now(channel, channel_reset_ns);

        // an access in the first cycle after the release
        send(0, make_request(0, address_for(CROSSING_SUBCH, board.hash_fold), 2'b11, 8'h40));
        send(1, make_request(1, address_for(CROSSING_SUBCH, board.hash_fold), 2'b11, 8'h41));
        if (block) begin
          first_access_after_reset();
          wait_flushes(2000.0);
        end else begin
          ahb_expect(partition_register(CROSSING_SUBCH, SUB_STATUS), 32'hFFFF_FEFF, 32'h0,
                     "partition STATUS in the first cycle after its channel reset");
          wait_cleanup(channel, 2000.0);
        end
        wait_idle(2000.0, "reset across crossings");
        trials++;
      end
    end
    $display("%s: %0d resets across the request, call, landing and return crossings", test_name, trials);
  endtask

  task automatic test_reset_channel();
    bit [31:0] value;

    mixed_traffic();
    wait_ns(400.0);

    // each channel alone in mid-traffic, with status read during the reset
    for (int channel = 0; channel < 4; channel++) begin
      fork
        channel_reset(channel, LONG_RESET_NS, 0.07 * channel);
        begin
          wait_ns(20.0);
          ahb_read(REG_STATUS, value);
          if (value[9 + 2 * channel -: 2] != 2'b11) begin
            mismatch($sformatf("STATUS %08h during the reset of channel %0d: subchannels %0d and %0d not shown in reset",
                               value, channel, 2 * channel, 2 * channel + 1));
          end
          ahb_read(partition_register(2 * channel, SUB_STATUS), value);
          if (value != 0) mismatch($sformatf("subchannel %0d STATUS reads %08h during its reset", 2 * channel, value));
        end
      join
      wait_cleanup(channel, 2000.0);
      wait_ns(200.0);
    end

    // noticed and uncalled tags of both kinds held by the scheduler at the reset
    schedule_all(SCHEDULE_HOLD);
    wait_ns(150.0);
    channel_reset(2, channel_reset_ns, 0.2);
    schedule_all(SCHEDULE_EARLY);
    wait_cleanup(2, 2000.0);
    wait_ns(200.0);

    // a second reset while the scheduler still holds flush_ack after the first
    for (int channel = 0; channel < 4; channel++) begin
      ack_delay[2 * channel] = 40;
      ack_delay[2 * channel + 1] = 40;
      channel_reset(channel, channel_reset_ns, 0.1);
      wait_flush_fall(2 * channel, 2000.0);
      wait_ns(5.0 + 5.0 * channel);
      channel_reset(channel, channel_reset_ns, 0.0);
      ack_delay[2 * channel] = 0;
      ack_delay[2 * channel + 1] = 0;
      wait_cleanup(channel, 2000.0);
      wait_ns(150.0);
    end

    // minimum length, swept over a dclk cycle
    for (int step = 0; step < 8; step++) begin
      channel_reset(step % 4, channel_reset_ns + (step / 4) * 0.6, step * dclk_period_ns[step % 4] / 8.0);
      wait_cleanup(step % 4, 2000.0);
      wait_ns(150.0);
    end

    // two channels overlapping, then all four together
    fork
      channel_reset(1, channel_reset_ns + 10.0, 0.0);
      begin
        wait_ns(8.0);
        channel_reset(2, channel_reset_ns, 0.3);
      end
    join
    wait_cleanup(1, 2000.0);
    wait_cleanup(2, 2000.0);
    wait_ns(200.0);
    @(posedge fclk);
    for (int channel = 0; channel < 4; channel++) channel_reset_start(channel);
    #(channel_reset_ns);
    for (int channel = 0; channel < 4; channel++) channel_reset_end(channel);
    for (int channel = 0; channel < 4; channel++) wait_cleanup(channel, 2000.0);
    wait_ns(300.0);

    traffic(0, 0);
    wait_idle(4000.0, "traffic after channel resets");

    // minimum length on idle channels, whose partition gates have closed, so that the fclk
    // sides see the reset late; then traffic again through every subchannel
    for (int step = 0; step < 8; step++) begin
      wait_ns(100.0);
      channel_reset(step % 4, channel_reset_ns, step * dclk_period_ns[step % 4] / 8.0);
      wait_cleanup(step % 4, 2000.0);
    end
    wait_ns(100.0);
    traffic(1, 1);
    wait_ns(300.0);
    traffic(0, 0);
    wait_idle(4000.0, "traffic after resets of idle channels");
    reset_across_crossings(0);
    $display("reset_d: %0d and %0d error responses on ports 0 and 1", board.error_responses[0], board.error_responses[1]);
    check_registers();
    clear_top_errors();
  endtask

  task automatic wait_flush_fall(int subchannel, realtime limit_ns);
    realtime start = $realtime;
    while (sch_flush_req[subchannel] !== 1'b0) begin
      @(posedge dclk[subchannel / 2]);
      if ($realtime - start > limit_ns) begin
        mismatch($sformatf("subchannel %0d: flush_req still 1 %0.0f ns after its reset", subchannel, limit_ns));
        return;
      end
    end
  endtask

  // The subchannels of the channel leave the in-reset-or-cleanup status.
  task automatic wait_cleanup(int channel, realtime limit_ns);
    bit [31:0] value;
    realtime start = $realtime;
    do begin
      ahb_read(REG_STATUS, value);
      if ($realtime - start > limit_ns) begin
        mismatch($sformatf("channel %0d still in reset or cleanup %0.0f ns after its reset (STATUS %08h)", channel, limit_ns, value));
        return;
      end
    end while (value[9 + 2 * channel -: 2] != 2'b00);
  endtask

  // REGISTERS
  function automatic void pipelined_access(ref AhbAccess list [$], input bit write, input bit [11:0] address, input bit [31:0] value);
    AhbAccess access = new(write, address, value, 3'b010);
    list.push_back(access);
  endfunction

  task automatic test_ahb();
    bit [31:0] value;
    bit error;
    bit [11:0] folds [4] = '{12'h000, 12'hA5A, 12'h5A5, 12'hFFF};
    bit [11:0] unmapped [8] = '{12'h014, 12'h018, 12'h0FC, 12'h118, 12'h11C, 12'h200, 12'h7FC, 12'hFFC};
    AhbAccess pipelined [$];

    // reset values
    ahb_expect(REG_ID, '1, 32'h4D43_4450, "ID");
    ahb_expect(REG_CTRL, '1, 32'h0000_FF03, "CTRL reset value");
    ahb_expect(REG_HASH, '1, 32'h0000_0FFF, "HASH reset value");
    check_status_idle();
    check_top_errors();
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      for (int index = SUB_ERR; index <= SUB_CALL_ERR; index++) begin
        ahb_expect(partition_register(subchannel, index), '1, 32'h0, $sformatf("subchannel %0d register %0d reset value", subchannel, index));
      end
      ahb_expect(partition_register(subchannel, SUB_STATUS), '1, 32'h0, $sformatf("subchannel %0d STATUS after the flush", subchannel));
    end

    // read and write, with traffic routed by each fold
    schedule_all(SCHEDULE_EARLY);
    foreach (folds[index]) begin
      write_hash(folds[index]);
      ahb_expect(REG_HASH, '1, {20'h0, folds[index]}, "HASH after write");
      for (int count = 0; count < 24; count++) send(count % 2, make_request(random_below(2) == 1, random_address(), 2'b11, 8'h70));
      wait_idle(3000.0, "traffic under a new fold");
    end
    write_control(2'b11, 8'h5A);
    ahb_expect(REG_CTRL, '1, 32'h0000_5A03, "CTRL after write");
    ahb_write(REG_CTRL, 32'hFFFF_00FF);
    board.set_control(32'h0000_0003, $realtime);
    ahb_expect(REG_CTRL, '1, 32'h0000_0003, "CTRL after a write to unused bits");
    write_control(2'b11, 8'hFF);
    ahb_expect(REG_CTRL, '1, 32'h0000_FF03, "CTRL after write");

    // read-only registers ignore writes
    ahb_write(REG_ID, 32'h1234_5678);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(partition_register(4, SUB_STATUS), 32'hFFFF_FFFF);
    ahb_expect(REG_ID, '1, 32'h4D43_4450, "ID after a write");
    check_status_idle();
    ahb_expect(partition_register(4, SUB_STATUS), '1, 32'h0, "subchannel 4 STATUS after a write");

    // sizes other than 32 bits and unmapped addresses
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_expect_error(1, REG_CTRL, 3'(size), "bad size");
        ahb_expect_error(0, REG_HASH, 3'(size), "bad size");
      end
    end
    ahb_expect(REG_CTRL, '1, 32'h0000_FF03, "CTRL after writes of bad size");
    foreach (unmapped[index]) begin
      ahb_expect_error(0, unmapped[index], 3'b010, "unmapped");
      ahb_expect_error(1, unmapped[index], 3'b010, "unmapped");
    end

    // back-to-back accesses with an error among them, ports off for the fold
    write_control(2'b00, 8'hFF);
    wait_status(32'h0003_0000, 32'h0003_0000, 2000.0, "both ports drained");
    pipelined_access(pipelined, 0, REG_ID, 32'h0);
    pipelined_access(pipelined, 1, REG_HASH, 32'h0000_0123);
    pipelined_access(pipelined, 0, REG_HASH, 32'h0);
    pipelined_access(pipelined, 0, 12'h0FC, 32'h0);
    pipelined_access(pipelined, 0, REG_CTRL, 32'h0);
    pipelined_access(pipelined, 1, REG_HASH, 32'h0000_0FFF);
    pipelined_access(pipelined, 0, partition_register(3, SUB_STATUS), 32'h0);
    pipelined_access(pipelined, 1, partition_register(3, SUB_LATE), 32'h0);
    pipelined_access(pipelined, 0, REG_HASH, 32'h0);
    foreach (pipelined[index]) begin
      pipelined[index].expectation = EXPECT_ANY;
      ahb_queue.push_back(pipelined[index]);
    end
    while (!pipelined[pipelined.size() - 1].done) @(posedge fclk);
    if (pipelined[0].rdata != 32'h4D43_4450 || pipelined[0].error) mismatch("pipelined ID read");
    if (pipelined[2].rdata != 32'h0000_0123 || pipelined[2].error) mismatch($sformatf("pipelined HASH read %08h right after its write", pipelined[2].rdata));
    if (!pipelined[3].error) mismatch("pipelined access to an unmapped address got OKAY");
    if (pipelined[4].rdata != 32'h0000_FF00 || pipelined[4].error) mismatch($sformatf("pipelined CTRL read %08h after an error", pipelined[4].rdata));
    if (pipelined[5].error || pipelined[6].error || pipelined[7].error) mismatch("pipelined accesses after an error failed");
    if (pipelined[6].rdata != 32'h0) mismatch($sformatf("pipelined subchannel 3 STATUS read %08h", pipelined[6].rdata));
    if (pipelined[8].rdata != 32'h0000_0FFF || pipelined[8].error) mismatch($sformatf("pipelined HASH read %08h after a subchannel access", pipelined[8].rdata));
    write_control(2'b11, 8'hFF);

    // write-1-to-clear of the top's error bits
    write_control(2'b11, 8'hFE);
    for (int port = 0; port < PORT_COUNT; port++) begin
      send(port, make_request(0, random_address(), 2'b00, 8'h71));
      send(port, make_request(1, address_for(0, board.hash_fold), 2'b11, 8'h72));
      send(port, make_request(0, address_for(0, board.hash_fold), 2'b11, 8'h73));
    end
    wait_idle(3000.0, "error events");
    write_control(2'b11, 8'hFF);
    check_top_errors();
    for (int position = 0; position < 6; position++) begin
      ahb_write(REG_ERR, 32'(1) << position);
      board.error_must[position] = 0;
      board.error_may[position] = 0;
      check_top_errors();
    end

    partition_registers();
    check_registers();
    ahb_idle_reads();
    check_registers();
  endtask

  // REGISTER READS AFTER AN IDLE PERIOD
  // Each value is read once, after the partition's gate has closed, and must be the value
  // at the access: a call error counted on the dclk side (CALL_ERR_COUNT of one subchannel,
  // ERR of another), then flush_req after a flush that the scheduler answers only once
  // every gate has closed.
  localparam int IDLE_SUBCH = 6;
  localparam int UNALLOCATED_TAG = 50;

  task automatic ahb_idle_reads();
    bit [31:0] value;

    for (int subchannel = IDLE_SUBCH; subchannel <= IDLE_SUBCH + 1; subchannel++) clear_partition_counts(subchannel);
    repeat (300) @(posedge fclk);
    for (int subchannel = IDLE_SUBCH; subchannel <= IDLE_SUBCH + 1; subchannel++) bad_call_tag[subchannel] = UNALLOCATED_TAG;
    while (bad_call_tag[IDLE_SUBCH] >= 0 || bad_call_tag[IDLE_SUBCH + 1] >= 0) @(posedge fclk);
    repeat (300) @(posedge fclk);
    ahb_read(partition_register(IDLE_SUBCH, SUB_CALL_ERR), value);
    if (value != 1) begin
      mismatch($sformatf("subchannel %0d CALL_ERR_COUNT reads %08h 300 cycles after one call of tag %0d, which is not allocated, expected 1",
                         IDLE_SUBCH, value, UNALLOCATED_TAG));
    end
    ahb_read(partition_register(IDLE_SUBCH + 1, SUB_ERR), value);
    if (value != 32'h4) begin
      mismatch($sformatf("subchannel %0d ERR reads %08h 300 cycles after one call of tag %0d, which is not allocated, expected 00000004 (bad_call)",
                         IDLE_SUBCH + 1, value, UNALLOCATED_TAG));
    end

    ack_not_before[IDLE_SUBCH] = $realtime + 600 * fclk_period_ns;
    block_reset(block_reset_ns, 0.2);
    wait_flush_fall(IDLE_SUBCH, 2000.0);
    repeat (300) @(posedge fclk);
    ahb_read(partition_register(IDLE_SUBCH, SUB_STATUS), value);
    if (value != 0) mismatch($sformatf("subchannel %0d STATUS reads %08h 300 cycles after flush_req fell, expected 0", IDLE_SUBCH, value));
    ack_not_before[IDLE_SUBCH] = 0;
  endtask

  // Every partition's error bits and counters through the top.
  task automatic partition_registers();
    Injection injection;
    address_t address;
    bit [31:0] value;

    // a call of a tag that is not allocated
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) bad_call_tag[subchannel] = 5 + subchannel;
    wait_ns(30.0);

    // one corrected and one uncorrectable half on every subchannel
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      address = address_for(subchannel, board.hash_fold);
      injection = new();
      injection.xor_mask[0] = device_error(subchannel);
      injection.xor_mask[1] = symbol_error(8, 0) | symbol_error(9, 1) | symbol_error(subchannel, 2);
      board.injections[subchannel][address] = injection;
      send(subchannel % 2, make_request(0, address, 2'b11, 8'h74));
    end
    wait_idle(3000.0, "partition error events");
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) board.injections[subchannel].delete();

    // tracker entries in use while the scheduler holds them
    schedule_all(SCHEDULE_HOLD);
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      for (int count = 0; count <= subchannel; count++) send(count % 2, make_request(count % 3 == 0, address_for(subchannel, board.hash_fold), 2'b11, 8'h75));
    end
    wait_noticed(2000.0, "held requests");
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      ahb_expect(partition_register(subchannel, SUB_STATUS), 32'h1FF, 32'(subchannel + 1), $sformatf("subchannel %0d STATUS with held requests", subchannel));
    end
    schedule_all(SCHEDULE_EARLY);
    wait_idle(3000.0, "held requests");

    // a spacing breach on one subchannel
    schedule_mode[2] = SCHEDULE_HOLD;
    allow_poison = 1;
    send(0, make_request(1, address_for(2, board.hash_fold), 2'b11, 8'h76));
    send(0, make_request(1, address_for(2, board.hash_fold), 2'b11, 8'h76));
    wait_noticed(2000.0, "spacing breach");
    write_spacing[2] = 1;
    schedule_mode[2] = SCHEDULE_EARLY;
    wait_idle(2000.0, "spacing breach");
    write_spacing[2] = WRITE_SPACING;
    allow_poison = 0;

    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) check_partition_counts(subchannel);

    // write 1 to clear, bit by bit, and counters cleared by any write
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      ahb_read(partition_register(subchannel, SUB_ERR), value);
      ahb_write(partition_register(subchannel, SUB_ERR), 32'h4);
      ahb_expect(partition_register(subchannel, SUB_ERR), 32'h3F, value & 32'h3B, $sformatf("subchannel %0d ERR after clearing bit 2", subchannel));
      ahb_write(partition_register(subchannel, SUB_CALL_ERR), 32'h1234);
      ahb_expect(partition_register(subchannel, SUB_CALL_ERR), 32'hFFFF, 32'h0, $sformatf("subchannel %0d CALL_ERR_COUNT after a write", subchannel));
      clear_partition_counts(subchannel);
    end
  endtask

  // DISABLE IN TRAFFIC
  task automatic test_disable();
    bit [31:0] value;
    int target = 3;
    realtime start;

    mixed_traffic();
    traffic_chop_pct = 0;
    wait_ns(400.0);

    // subchannel 3 off while it has work outstanding
    write_control(2'b11, 8'hFF & ~(8'(1) << target));
    if (board.trackers[target].outstanding() >= 4) begin
      ahb_read(REG_STATUS, value);
      if (value[target]) mismatch($sformatf("STATUS %08h shows subchannel %0d drained while it has work outstanding", value, target));
    end
    wait_ns(600.0);

    // drained once its own work is done, while the others keep going
    traffic_subchannels = 8'hFF & ~(8'(1) << target);
    start = $realtime;
    do begin
      ahb_read(REG_STATUS, value);
      if ($realtime - start > 2000.0) begin
        mismatch($sformatf("subchannel %0d not drained 2 us after it was disabled (STATUS %08h)", target, value));
        break;
      end
    end while (!value[target]);
    if (board.trackers[target].outstanding() != 0) begin
      mismatch($sformatf("STATUS shows subchannel %0d drained with %0d requests outstanding", target, board.trackers[target].outstanding()));
    end

    write_control(2'b11, 8'hFF);
    traffic_subchannels = 8'hFF;
    wait_ns(300.0);

    // port 1 off in traffic, then on again
    write_control(2'b01, 8'hFF);
    wait_ns(500.0);
    start = $realtime;
    do begin
      ahb_read(REG_STATUS, value);
      if ($realtime - start > 2000.0) begin
        mismatch($sformatf("port 1 not drained 2 us after it was disabled (STATUS %08h)", value));
        break;
      end
    end while (!value[17]);
    write_control(2'b11, 8'hFF);
    wait_ns(300.0);

    traffic(0, 0);
    wait_idle(4000.0, "traffic after disable");
    check_registers();
    disable_port_wait();
    disable_drained_waiting();
    disable_credit_turns();
    check_registers();
  endtask

  // PORT WAIT AGAINST A BUSY PORT
  // One port offers a request to one subchannel on every cycle, full lines, a read and two
  // writes in turn, each called 1 or 2 edges after its notice. That mix stays below the
  // read cap and the write slots, so the busy port waits for credits alone. From 500 cycles
  // on, the other port offers one read at a time to that subchannel, four in all, for
  // port 1 and then for port 0.
  localparam int WAIT_SUBCH = 5;
  localparam int WAIT_READS = 4;
  localparam int PORT_WAIT_LIMIT_CYCLES = 1000;   // fclk cycles from the offer of such a read to its notice
  bit busy_feed = 0;

  task automatic feed_busy_port(int port);
    int count = 0;
    while (busy_feed) begin
      @(posedge fclk);
      while (busy_feed && stimulus[port].size() < 3) begin
        send(port, make_request(count % 3 != 0, address_for(WAIT_SUBCH, board.hash_fold), 2'b11, 8'(count % 16)));
        count++;
      end
    end
  endtask

  task automatic disable_port_wait();
    for (int busy_port = 0; busy_port < PORT_COUNT; busy_port++) begin
      int waiting_port = 1 - busy_port;
      int longest = 0;
      bit failed = 0;

      schedule_all(SCHEDULE_EARLY);
      call_delay[WAIT_SUBCH] = 2;
      busy_feed = 1;
      fork
        begin
          feed_busy_port(busy_port);
        end
      join_none
      repeat (500) @(posedge fclk);

      for (int trial = 0; trial < WAIT_READS && !failed; trial++) begin
        Request read = make_request(0, address_for(WAIT_SUBCH, board.hash_fold), 2'b11, 8'hF0);
        int cycles = 0;
        send(waiting_port, read);
        while (!read.noticed && cycles < PORT_WAIT_LIMIT_CYCLES) begin
          @(posedge fclk);
          cycles++;
        end
        if (!read.noticed) begin
          mismatch($sformatf("port %0d: read %0d of %0d to subchannel %0d not noticed %0d cycles after it was offered, while port %0d offers a request to it on every cycle",
                             waiting_port, trial + 1, WAIT_READS, WAIT_SUBCH, PORT_WAIT_LIMIT_CYCLES, busy_port));
          failed = 1;
        end
        if (cycles > longest) longest = cycles;
        repeat (50 + 37 * trial) @(posedge fclk);
      end
      if (!failed) begin
        $display("disable: port %0d's reads noticed at most %0d cycles after their offer, against port %0d on every cycle",
                 waiting_port, longest, busy_port);
      end

      busy_feed = 0;
      wait_idle(4000.0, "port wait");
      call_delay[WAIT_SUBCH] = 0;
    end
  endtask

  // DRAINED WHILE A REQUEST WAITS IN A PORT STAGE
  // Port 0 takes every credit of one subchannel, whose calls are held, then offers one more
  // request to it, which waits for a credit, and a read or a write to a second subchannel
  // behind it. The second subchannel is disabled 20 cycles later. The request behind keeps
  // the enable it saw at acceptance, so the subchannel is not drained until it completes.
  localparam int HELD_SUBCH = 1;
  localparam int DRAINED_SUBCH = 4;
  localparam int SUBCH_CREDITS = 72;

  task automatic disable_drained_waiting();
    bit [31:0] value;
    bit [7:0] disabled = 8'hFF & ~(8'(1) << DRAINED_SUBCH);

    for (int round = 0; round < 2; round++) begin
      Request behind;

      // 30 reads stay within the read cap, and the writes within port 0's write slots
      schedule_all(SCHEDULE_EARLY);
      schedule_mode[HELD_SUBCH] = SCHEDULE_HOLD;
      for (int count = 0; count < SUBCH_CREDITS; count++) send(0, make_request(count >= 30, address_for(HELD_SUBCH, board.hash_fold), 2'b11, 8'hF1));
      wait_ns(300.0);
      send(0, make_request(0, address_for(HELD_SUBCH, board.hash_fold), 2'b11, 8'hF2));
      behind = make_request(round == 1, address_for(DRAINED_SUBCH, board.hash_fold), 2'b11, 8'hF3);
      send(0, behind);

      // A port that holds req_ready low behind a waiting request leaves nothing to judge.
      wait_accepted(behind, 300.0, "");
      if (behind.accepted_at == 0) begin
        $display("disable: port 0 took no request behind the one that waits for a credit");
        schedule_mode[HELD_SUBCH] = SCHEDULE_EARLY;
        wait_idle(3000.0, "request behind a wait for a credit");
        continue;
      end
      repeat (20) @(posedge fclk);

      write_control(2'b11, disabled);
      if (behind.kind == KIND_EITHER) behind.kind = KIND_NORMAL;
      repeat (400) @(posedge fclk);
      ahb_read(REG_STATUS, value);
      if (value[DRAINED_SUBCH] && !behind.done) begin
        mismatch($sformatf("STATUS %08h shows subchannel %0d drained 400 cycles after it was disabled, while %s, accepted before, %s",
                           value, DRAINED_SUBCH, behind.describe(), behind.noticed ? "is outstanding" : "waits in port 0's stage"));
      end

      schedule_mode[HELD_SUBCH] = SCHEDULE_EARLY;
      wait_idle(3000.0, "request behind a wait for a credit");
      if (!behind.noticed) mismatch($sformatf("%s, accepted before its subchannel was disabled, was never noticed", behind.describe()));
      wait_status(32'(1) << DRAINED_SUBCH, 32'(1) << DRAINED_SUBCH, 2000.0, "subchannel drained after its last request");
      write_control(2'b11, 8'hFF);
    end
  endtask

  // CREDIT TURNS
  // Both ports send writes to one subchannel whose calls are held, more than its credits and
  // both port stages take. Both heads want the subchannel throughout: while it fills, only
  // one can have the merge queue's next entry, and once the credits are used up, each
  // returns alone, since the calls then come one at a time. So the ports take turns
  // (interface, Requests), and in notice order, which is allocation order here, neither port
  // has three in a row while the other still has requests to come.
  localparam int TURN_SUBCH = 3;
  localparam int TURN_WRITES = 44;
  localparam int TURN_CALL_GAP = 6;

  task automatic disable_credit_turns();
    Request sent [$];
    Request ordered [$];
    int calls;
    int run;

    schedule_all(SCHEDULE_EARLY);
    schedule_mode[TURN_SUBCH] = SCHEDULE_HOLD;
    for (int count = 0; count < TURN_WRITES; count++) begin
      for (int port = 0; port < PORT_COUNT; port++) begin
        Request request = make_request(1, address_for(TURN_SUBCH, board.hash_fold), 2'b11, 8'hF4);
        sent.push_back(request);
        send(port, request);
      end
    end
    wait_ns(300.0);

    call_gap[TURN_SUBCH] = TURN_CALL_GAP;
    schedule_mode[TURN_SUBCH] = SCHEDULE_EARLY;
    do begin
      @(posedge fclk);
      calls = 0;
      foreach (sent[index]) calls += sent[index].called;
    end while (calls < sent.size() - SUBCH_CREDITS + 8);
    call_gap[TURN_SUBCH] = 0;
    wait_idle(3000.0, "credit turns");

    ordered = sent;
    ordered.sort(request) with (request.noticed ? request.notice_edge : longint'(0));
    run = 0;
    foreach (ordered[index]) begin
      bit other_later = 0;
      run = (index > 0 && ordered[index].port == ordered[index - 1].port) ? run + 1 : 1;
      for (int later = index + 1; later < ordered.size(); later++) other_later |= ordered[later].port != ordered[index].port;
      if (run == 3 && other_later) begin
        mismatch($sformatf("subchannel %0d: port %0d allocated three in a row while port %0d waited (%s)",
                           TURN_SUBCH, ordered[index].port, 1 - ordered[index].port, ordered[index].describe()));
      end
    end
  endtask

  // RETURN BACKLOG
  task automatic test_return();
    longint permit_low = 0;

    schedule_all(SCHEDULE_HOLD);
    for (int port = 0; port < PORT_COUNT; port++) begin
      for (int count = 0; count < 16; count++) begin
        for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
          send(port, make_request(0, address_for(subchannel, board.hash_fold), 2'b11, 8'(random_below(8))));
        end
      end
    end
    wait_noticed(3000.0, "return backlog");

    measuring = 1;
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      permit_low_edges[subchannel] = 0;
      bank_first[subchannel] = 0;
      schedule_mode[subchannel] = SCHEDULE_EARLY;
    end
    wait_idle(4000.0, "return backlog");
    measuring = 0;
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      permit_low += permit_low_edges[subchannel];
      bank_first[subchannel] = -1;
    end
    $display("return: 256 reads, rd_permit low for %0d subchannel edges, %0d error responses", permit_low,
             board.error_responses[0] + board.error_responses[1]);
    if (board.error_responses[0] + board.error_responses[1] != 0) mismatch("return: reads came back with an error");

    // chopped reads, so that a read call can come at every edge the permit allows
    schedule_all(SCHEDULE_HOLD);
    for (int port = 0; port < PORT_COUNT; port++) begin
      for (int count = 0; count < 16; count++) begin
        for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
          send(port, make_request(0, address_for(subchannel, board.hash_fold), count % 2 == 0 ? 2'b01 : 2'b10, 8'(random_below(8))));
        end
      end
    end
    wait_noticed(3000.0, "chopped return backlog");
    measuring = 1;
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      permit_low_edges[subchannel] = 0;
      schedule_mode[subchannel] = SCHEDULE_EARLY;
    end
    wait_idle(4000.0, "chopped return backlog");
    measuring = 0;
    permit_low = 0;
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) permit_low += permit_low_edges[subchannel];
    $display("return: 256 chopped reads, rd_permit low for %0d subchannel edges, %0d error responses", permit_low,
             board.error_responses[0] + board.error_responses[1]);
    if (board.error_responses[0] + board.error_responses[1] != 0) mismatch("return: chopped reads came back with an error");

    // read calls while rd_permit is 0: counted, and each line still returns,
    // empty with an error if it found no place
    return_without_permit();
    return_read_cap();
    return_relinked_slots();

    // read words with no call outstanding are dropped, and later reads are unaffected
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) stray_read_words[subchannel] = 3;
    wait_ns(40.0);
    for (int count = 0; count < 32; count++) send(count % 2, make_request(count % 4 == 0, random_address(), 2'b11, 8'h90));
    wait_idle(3000.0, "reads after stray read data");
    check_registers();
  endtask

  task automatic return_without_permit();
    int errors_before = board.error_responses[0] + board.error_responses[1];
    int calls = 0;

    schedule_all(SCHEDULE_HOLD);
    for (int port = 0; port < PORT_COUNT; port++) begin
      for (int count = 0; count < 16; count++) begin
        for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
          send(port, make_request(0, address_for(subchannel, board.hash_fold), count % 2 == 0 ? 2'b10 : 2'b01, 8'(random_below(8))));
        end
      end
    end
    wait_noticed(3000.0, "reads without permit");
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      call_without_permit[subchannel] = 3;
      schedule_mode[subchannel] = SCHEDULE_EARLY;
    end
    wait_idle(4000.0, "reads without permit");
    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      if (call_without_permit[subchannel] != 0) mismatch($sformatf("bench: subchannel %0d saw no rd_permit at 0 for its read calls", subchannel));
      call_without_permit[subchannel] = 0;
      calls += board.calls_without_permit[subchannel];
    end
    $display("return: %0d read calls while rd_permit was 0, %0d of them answered with an error and no data", calls,
             board.error_responses[0] + board.error_responses[1] - errors_before);
  endtask

  // A port lets 32 reads of one subchannel leave its port stage and holds the
  // 33rd there until one completes. Its port stage may take a few more.
  task automatic return_read_cap();
    localparam int CAP = 32;
    int target = 5;
    int noticed = 0;
    Request reads [$];

    schedule_all(SCHEDULE_HOLD);
    for (int count = 0; count < CAP + 12; count++) begin
      reads.push_back(make_request(0, address_for(target, board.hash_fold), 2'b11, 8'(random_below(8))));
      send(0, reads[count]);
    end
    wait_ns(500.0);
    foreach (reads[index]) noticed += reads[index].noticed;
    $display("return: port 0 offered %0d reads for subchannel %0d, %0d accepted and %0d noticed while none was called",
             reads.size(), target, board.trackers[target].pending.size(), noticed);
    if (noticed != CAP) mismatch($sformatf("%0d reads of port 0 reached subchannel %0d with none complete, the cap is %0d", noticed, target, CAP));
    if (mesh_req_ready[0] !== 1'b0) mismatch("port 0 shows req_ready with its reads at the cap and more waiting");
    schedule_all(SCHEDULE_EARLY);
    wait_idle(3000.0, "read cap");
  endtask

  // Every reorder slot of both ports in use at once, in allocation order. A first fill
  // gives all reads one ID, so that each slot points to the next. A second fill leaves
  // every other slot as the only read of its ID, and the slots between wait behind slot 0,
  // whose subchannel is held. The single reads leave first, and none may wake the slot it
  // pointed to in the first fill, which would overtake the held read of its ID. The two
  // parities cover every slot.
  task automatic return_relinked_slots();
    localparam int SLOTS = 128;
    localparam bit [7:0] SHARED_ID = 8'hC0;
    Request waiting [$];
    Request single [$];
    realtime start;
    bit busy;

    for (int parity = 0; parity < 2; parity++) begin
      schedule_all(SCHEDULE_HOLD);
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int port = 0; port < PORT_COUNT; port++) begin
          send(port, make_request(0, address_for(1 + slot % 7, board.hash_fold), 2'b11, SHARED_ID));
        end
      end
      wait_noticed(3000.0, "linked reorder slots");
      schedule_all(SCHEDULE_EARLY);
      wait_idle(3000.0, "linked reorder slots");

      schedule_all(SCHEDULE_HOLD);
      waiting.delete();
      single.delete();
      for (int slot = 0; slot < SLOTS; slot++) begin
        bit shared = slot == 0 || slot % 2 != parity;
        for (int port = 0; port < PORT_COUNT; port++) begin
          Request request = make_request(0, address_for(slot == 0 ? 0 : 1 + slot % 7, board.hash_fold), 2'b11,
                                         shared ? SHARED_ID : 8'(slot / 2));
          send(port, request);
          if (!shared) single.push_back(request);
          else if (slot != 0) waiting.push_back(request);
        end
      end
      wait_noticed(3000.0, "relinked reorder slots");
      for (int subchannel = 1; subchannel < SUBCH_COUNT; subchannel++) schedule_mode[subchannel] = SCHEDULE_EARLY;

      // the held reads' lines stay out until every other line is in and the single reads have left
      start = $realtime;
      do begin
        @(posedge fclk);
        busy = 0;
        foreach (single[index]) if (!single[index].responded) busy = 1;
        foreach (waiting[index]) if (!waiting[index].done) busy = 1;
        if ($realtime - start > 3000.0) begin
          mismatch("relinked reorder slots: the reads of free subchannels did not complete");
          break;
        end
      end while (busy);
      wait_ns(30.0);
      schedule_mode[0] = SCHEDULE_EARLY;
      wait_idle(3000.0, "relinked reorder slots");
    end
    schedule_all(SCHEDULE_EARLY);
  endtask

  // WRITE-ONLY PORT
  task automatic test_write_only();
    int accepted_before;
    realtime start;
    real rate;

    schedule_all(SCHEDULE_EARLY);
    traffic_read_pct = 0;
    traffic(1, 0);
    wait_ns(500.0);
    accepted_before = board.accepted[0];
    start = $realtime;
    wait_ns(1500.0);
    rate = real'(board.accepted[0] - accepted_before) / ($realtime - start);
    traffic(0, 0);
    $display("write_only: %0.3f G lines/s on port 0, %0.1f%% of the port, against the stated limit of about 1.4 G lines/s (93%%)",
             rate, 100.0 * rate * fclk_period_ns);
    $display("FIGURE write_only_pct %0.1f", 100.0 * rate * fclk_period_ns);
    wait_idle(4000.0, "write-only drain");
    check_registers();
    read_only_stream();
  endtask

  // READ-ONLY STREAM
  // Both ports read only, with the timed scheduler of the workload run. The
  // figure is DFI data edges over all edges, as rate_pct.
  task automatic read_only_stream();
    realtime window_ns = 2000.0;
    longint busy = 0;
    longint edges = 0;

    schedule_timed();
    traffic_read_pct = 100;
    traffic_ids = 256;
    traffic(1, 1);
    wait_ns(700.0);

    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      dfi_busy[subchannel] = 0;
      dfi_edges[subchannel] = 0;
    end
    measuring = 1;
    wait_ns(window_ns);
    measuring = 0;
    traffic(0, 0);

    for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
      busy += dfi_busy[subchannel];
      edges += dfi_edges[subchannel];
    end
    $display("read_only: both ports, %0.1f%% of DFI peak against the stated limit of about 73%% with 128 reorder slots per port",
             100.0 * real'(busy) / real'(edges));
    $display("FIGURE read_only_pct %0.1f", 100.0 * real'(busy) / real'(edges));
    wait_idle(4000.0, "read-only drain");
    check_registers();
  endtask

  // WRITE ARBITER
  task automatic test_arbiter();
    allow_poison = 0;
    for (int round = 0; round < 3; round++) begin
      schedule_all(SCHEDULE_HOLD);
      for (int count = 0; count < 6; count++) begin
        for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
          send_pair(make_request(1, address_for(subchannel, board.hash_fold), 2'b11, 8'h80),
                    make_request(1, address_for(subchannel, board.hash_fold), round == 2 ? 2'b10 : 2'b11, 8'h81));
        end
      end
      wait_noticed(3000.0, "arbiter lockstep");
      schedule_all(SCHEDULE_EARLY);
      wait_idle(3000.0, "arbiter lockstep");
    end

    arbiter_spacing_limit();
    arbiter_after_breach();

    // sustained writes on both ports
    traffic_read_pct = 0;
    traffic(1, 1);
    wait_ns(1200.0);
    traffic(0, 0);
    wait_idle(4000.0, "arbiter sustained");
    check_registers();
  endtask

  // Every subchannel calls both banks at the spacing limit, bank 1 one to
  // three edges after bank 0, with the subchannels in varied phases. A line
  // of bank 0 is chopped when bank 1 follows it by one edge, and a line of
  // bank 1 when bank 0 follows it by one edge, so that DFI cycles stay apart.
  task automatic arbiter_spacing_limit();
    localparam int CALLS = 6;
    int bank1_offsets [6] = '{2, 1, 3, 2, 1, 3};
    bit [1:0] mask [2];
    int lines = 0;

    for (int round = 0; round < 6; round++) begin
      schedule_all(SCHEDULE_HOLD);
      for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) begin
        pattern_bank1[subchannel] = round < 3 ? bank1_offsets[round] : 1 + random_below(3);
        pattern_offset[subchannel] = round < 3 ? 0 : round == 3 ? subchannel % 4 : random_below(4);
        mask[0] = pattern_bank1[subchannel] == 1 ? 2'b01 << random_below(2) : 2'b11;
        mask[1] = pattern_bank1[subchannel] == 3 ? 2'b01 << random_below(2) : 2'b11;
        for (int count = 0; count < CALLS; count++) begin
          for (int port = 0; port < PORT_COUNT; port++) send(port, make_request(1, address_for(subchannel, board.hash_fold), mask[port], 8'h82));
        end
      end
      wait_noticed(3000.0, "spacing limit");

      // Each channel starts at its first edge after this time, which moves by a sixth of fclk each round.
      pattern_start = $realtime + round * fclk_period_ns / 6.0;
      for (int subchannel = 0; subchannel < SUBCH_COUNT; subchannel++) schedule_mode[subchannel] = SCHEDULE_PATTERN;
      wait_idle(3000.0, "spacing limit");
      lines += 2 * CALLS * SUBCH_COUNT;
    end
    $display("arbiter: %0d lines called at the spacing limit on both banks, %0d late", lines,
             board.late_lines[0] + board.late_lines[1] + board.late_lines[2] + board.late_lines[3] +
             board.late_lines[4] + board.late_lines[5] + board.late_lines[6] + board.late_lines[7]);
    schedule_all(SCHEDULE_EARLY);
  endtask

  // Subchannel 2 calls 200 chopped writes of bank 0 as fast as they are noticed, which
  // takes about 300 edges, and then 75 full writes of each bank two edges apart, at the
  // spacing limit. Lines may be late during the breach and for a bounded number of edges
  // after its last call, and every line called later than that must carry its own data.
  // Some writes of each bank are noticed before the breach, so that the legal calls
  // follow it without a pause. The state that the breach leaves in the call queues moves
  // with that number, so the three rounds hold 4, 6 and 8 of each bank.
  task automatic arbiter_after_breach();
    localparam int SUBCHANNEL = 2;
    int held [3] = '{4, 6, 8};

    allow_poison = 1;
    for (int round = 0; round < 3; round++) breach_round(SUBCHANNEL, round, held[round]);
    allow_poison = 0;
    wait_entries_free(SUBCHANNEL, 1000.0, "writes after a breach");
    check_partition_counts(SUBCHANNEL);
    clear_partition_counts(SUBCHANNEL);
  endtask

  task automatic breach_round(int subchannel, int round, int held_writes);
    localparam int BREACH_WRITES = 200;
    localparam int LEGAL_WRITES = 75;                   // per bank, held ones included
    localparam int RECOVERY_EDGES = 170;                // the interface's bound after a breach (Spacing rule)
    Request phase [$];
    Request breach [$];
    longint call_edges [$];
    longint last_breach = -1;
    int breaches = 0;
    int counted = board.breaches[subchannel];
    int judged = 0;
    int late = 0;
    Request first_late = null;

    schedule_mode[subchannel] = SCHEDULE_HOLD;
    for (int count = 0; count < held_writes; count++) begin
      for (int port = 0; port < PORT_COUNT; port++) begin
        phase.push_back(make_request(1, address_for(subchannel, board.hash_fold), 2'b11, 8'h84));
        send(port, phase[phase.size() - 1]);
      end
    end
    wait_noticed(2000.0, "writes held for after a breach");

    // breach
    write_spacing[subchannel] = 1;
    bank_first[subchannel] = 0;
    newest_first[subchannel] = 1;
    schedule_mode[subchannel] = SCHEDULE_EARLY;
    for (int count = 0; count < BREACH_WRITES; count++) begin
      breach.push_back(make_request(1, address_for(subchannel, board.hash_fold), count % 2 == 0 ? 2'b01 : 2'b10, 8'h83));
      phase.push_back(breach[count]);
      send(0, breach[count]);
    end
    wait_breach_calls(subchannel, breach);

    // legal calls
    write_spacing[subchannel] = WRITE_SPACING;
    bank_first[subchannel] = -1;
    newest_first[subchannel] = 0;
    for (int count = held_writes; count < LEGAL_WRITES; count++) begin
      phase.push_back(make_request(1, address_for(subchannel, board.hash_fold), 2'b11, 8'h84));
      phase.push_back(make_request(1, address_for(subchannel, board.hash_fold), 2'b11, 8'h84));
      send_pair(phase[phase.size() - 2], phase[phase.size() - 1]);
    end
    wait_idle(3000.0, "writes after a breach");

    // last breaching call
    for (int bank = 0; bank < PORT_COUNT; bank++) begin
      call_edges.delete();
      foreach (phase[index]) if (phase[index].port == bank && phase[index].called) call_edges.push_back(phase[index].call_edge);
      call_edges.sort();
      for (int index = 1; index < call_edges.size(); index++) begin
        if (call_edges[index] - call_edges[index - 1] < WRITE_SPACING) begin
          breaches++;
          if (call_edges[index] > last_breach) last_breach = call_edges[index];
        end
      end
    end
    if (breaches < BREACH_WRITES / 2 || breaches != board.breaches[subchannel] - counted) begin
      mismatch($sformatf("bench: round %0d made %0d breaching calls on subchannel %0d, the scheduler counted %0d",
                         round, breaches, subchannel, board.breaches[subchannel] - counted));
    end

    foreach (phase[index]) begin
      if (phase[index].called && phase[index].call_edge > last_breach + RECOVERY_EDGES) begin
        judged++;
        if (phase[index].poisoned) begin
          late++;
          if (first_late == null || phase[index].call_edge < first_late.call_edge) first_late = phase[index];
        end
      end
    end
    $display("arbiter: round %0d, subchannel %0d, %0d breaching calls up to edge %0d, %0d lines called after edge %0d, %0d of them late",
             round, subchannel, breaches, last_breach, judged, last_breach + RECOVERY_EDGES, late);
    if (judged < LEGAL_WRITES / 2) begin
      mismatch($sformatf("bench: round %0d, only %0d lines of subchannel %0d called more than %0d edges after the breach",
                         round, judged, subchannel, RECOVERY_EDGES));
    end
    if (late > 0) begin
      mismatch($sformatf("subchannel %0d, round %0d: %0d of the %0d write lines called more than %0d edges after the last breaching call (edge %0d) were poisoned, the first %s at edge %0d",
                         subchannel, round, late, judged, RECOVERY_EDGES, last_breach, first_late.describe(), first_late.call_edge));
    end
  endtask

  // Returns at the edge after the scheduler has decided the last of these calls.
  task automatic wait_breach_calls(int subchannel, ref Request breach [$]);
    realtime start = $realtime;
    int called;
    do begin
      @(posedge dclk[subchannel / 2]);
      #(2 * DRIVE_SKEW_NS);
      called = 0;
      foreach (breach[index]) if (breach[index].called) called++;
      if ($realtime - start > 3000.0) begin
        mismatch($sformatf("bench: subchannel %0d called only %0d of its %0d breaching writes", subchannel, called, breach.size()));
        return;
      end
    end while (called < breach.size());
  endtask

  // WATCHDOG
  realtime run_limit_ns = 20000.0;

  task automatic finish_run(string verdict);
    if (verdict == "") begin
      $display("mismatches: %0d", mismatch_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", verdict);
      $error("%s", verdict);
    end
    $finish;
  endtask

  initial begin
    #(1.0);
    forever begin
      #(100.0);
      if (mismatch_count >= mismatch_limit) finish_run($sformatf("%0d mismatches, run stopped", mismatch_count));
      if ($realtime > run_limit_ns) begin
        board.report_outstanding(12);
        finish_run($sformatf("watchdog: test %s still running at %0.0f ns", test_name, run_limit_ns));
      end
      if (board.outstanding() > 0 && $realtime - board.last_progress > STALL_LIMIT_NS) begin
        board.report_outstanding(12);
        finish_run($sformatf("watchdog: no request moved for %0.0f ns", STALL_LIMIT_NS));
      end
    end
  end

  // RUN
  bit started = 0;

  initial begin
    settings_init();
    board = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    void'($value$plusargs("mismatch_limit=%d", mismatch_limit));
    random_seed(seed);
    if (!$value$plusargs("period_ns=%f", fclk_period_ns)) fclk_period_ns = 0.6666;
    dclk_period_ns[0] = DCLK0_NS;
    dclk_period_ns[1] = DCLK1_NS;
    dclk_period_ns[2] = DCLK2_NS;
    dclk_period_ns[3] = DCLK3_NS;
    $display("test %s, seed %0d, fclk %0.4f ns", test_name, seed, fclk_period_ns);

    void'($value$plusargs("block_reset_ns=%f", block_reset_ns));
    void'($value$plusargs("channel_reset_ns=%f", channel_reset_ns));
    void'($value$plusargs("first_ahb_edge=%d", first_ahb_edge));
    $display("minimum resets: block %0.2f ns, channel %0.2f ns; first AHB-Lite address phase at edge %0d",
             block_reset_ns, channel_reset_ns, first_ahb_edge);

    case (test_name)
      "workload", "ecc", "disable", "arbiter": run_limit_ns = 12000.0;
      "late": run_limit_ns = 25000.0;
      "reset_f": run_limit_ns = 20000.0;
      "burst": run_limit_ns = 25000.0;
      "write_only": run_limit_ns = 12000.0;
      "return": run_limit_ns = 10000.0;
      "reset_d": run_limit_ns = 25000.0;
      "ahb": run_limit_ns = 15000.0;
      "collide": run_limit_ns = 20000.0;
      default: finish_run($sformatf("unknown test %s", test_name));
    endcase

    power_on_reset();
    started = 1;
  end

  task automatic conclude();
    finish_run(mismatch_count == 0 ? "" : $sformatf("%0d mismatches", mismatch_count));
  endtask

  // Each run has its own process, which keeps the simulator's code per process small.
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (test_name == "burst") begin
      test_burst();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (test_name == "collide") begin
      test_collide();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ecc") begin
      test_ecc();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (test_name == "late") begin
      test_late();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_f") begin
      test_reset_block();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_d") begin
      test_reset_channel();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ahb") begin
      test_ahb();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (test_name == "disable") begin
      test_disable();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (test_name == "return") begin
      test_return();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (test_name == "write_only") begin
      test_write_only();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (test_name == "arbiter") begin
      test_arbiter();
      conclude();
    end
  end

endmodule
