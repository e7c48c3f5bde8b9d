// Release timing of the block and channel resets, swept over clock phases.
`timescale 1ns / 1ps

`define SUBCHANNEL_PORTS(s) \
  .sch``s``_ntc_valid(), .sch``s``_ntc_tag(), .sch``s``_ntc_write(), .sch``s``_ntc_addr(), \
  .sch``s``_ntc_sector(), .sch``s``_ntc_bank(), .sch``s``_call_valid(1'b0), .sch``s``_call_tag(6'd0), \
  .sch``s``_rd_permit(), .sch``s``_flush_req(flush_req[s]), .sch``s``_flush_ack(flush_ack[s]), \
  .dfi``s``_wrdata_en(), .dfi``s``_wrdata(), .dfi``s``_rddata_valid(1'b0), .dfi``s``_rddata(320'd0)

`define MESH_PORTS(p) \
  .mesh``p``_req_valid(1'b0), .mesh``p``_req_ready(req_ready[p]), .mesh``p``_req_write(1'b0), \
  .mesh``p``_req_id(8'd0), .mesh``p``_req_addr(34'd0), .mesh``p``_req_sector(2'b11), \
  .mesh``p``_req_data(512'd0), .mesh``p``_rsp_valid(rsp_valid[p]), .mesh``p``_rsp_ready(1'b1), \
  .mesh``p``_rsp_id(), .mesh``p``_rsp_data(), .mesh``p``_rsp_error()

module reset_timing_tb;

  // CLOCK PERIODS
  // The channel clocks differ slightly, so their phases against fclk drift from trial to trial.
  localparam realtime FCLK_NS = 0.6666;
  localparam realtime DCLK_NS [4] = '{1.4285, 1.4280, 1.4291, 1.4283};
  localparam realtime DCLK_PHASE_NS [4] = '{0.113, 0.471, 0.829, 1.187};

  // RESET LENGTHS
  localparam realtime BLOCK_RESET_NS = 2.86;
  localparam realtime CHANNEL_RESET_NS = 4.29;
  localparam realtime SHORT_RESET_NS = 0.3;
  localparam realtime LONG_RESET_NS = 40.0;
  localparam int PHASES = 16;

  // STATED LIMITS
  // Worst cases with one edge for metastability at each synchronizer, which a simulation
  // never shows, so the measured figures must stay within them.
  localparam realtime READY_AFTER_BLOCK_NS = 17.34;
  localparam int FIRST_AHB_EDGE = 4;
  localparam int CLEANUP_EDGES = 19;
  localparam realtime READY_AFTER_CHANNEL_NS = 15.72;
  localparam realtime READY_AFTER_SHORT_CHANNEL_NS = 20.0;  // from the assertion
  localparam int FORCE_TAIL_EDGES = 8;
  localparam int BLOCK_RESET_STATE_EDGE = 2;   // mesh ports in reset, loaded by this edge of a block reset
  localparam int CHANNEL_NOT_READY_EDGE = 11;  // req_ready low, loaded by this edge of a channel reset
  localparam int WATCH_EDGES = 400;

  // CLOCKS AND RESETS
  logic fclk;
  logic dclk [4];
  logic fclk_rst_n = 1'b1;
  logic dclk_rst_n [4] = '{default: 1'b1};

  initial begin
    fclk = 1'b0;
    forever #(FCLK_NS / 2.0) fclk = ~fclk;
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_dclk
    initial begin
      dclk[channel] = 1'b0;
      #(DCLK_PHASE_NS[channel]);
      forever #(DCLK_NS[channel] / 2.0) dclk[channel] = ~dclk[channel];
    end
  end

  // PORTS
  logic        req_ready [2];
  logic        rsp_valid [2];
  logic        flush_req [8];
  logic        flush_ack [8] = '{default: 1'b0};
  logic [11:0] scan_out;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  mcdp dut (
    .fclk(fclk), .fclk_rst_n(fclk_rst_n),
    .dclk0(dclk[0]), .dclk1(dclk[1]), .dclk2(dclk[2]), .dclk3(dclk[3]),
    .dclk0_rst_n(dclk_rst_n[0]), .dclk1_rst_n(dclk_rst_n[1]), .dclk2_rst_n(dclk_rst_n[2]), .dclk3_rst_n(dclk_rst_n[3]),
    .scan_en(1'b0), .scan_in(12'h000), .scan_out(scan_out),
    `MESH_PORTS(0), `MESH_PORTS(1),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'b010), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(ahb_hrdata), .ahb_hresp(ahb_hresp),
    `SUBCHANNEL_PORTS(0), `SUBCHANNEL_PORTS(1), `SUBCHANNEL_PORTS(2), `SUBCHANNEL_PORTS(3),
    `SUBCHANNEL_PORTS(4), `SUBCHANNEL_PORTS(5), `SUBCHANNEL_PORTS(6), `SUBCHANNEL_PORTS(7)
  );

  // SCHEDULERS
  // Each acknowledges its flush at the next edge.
  for (genvar subchannel = 0; subchannel < 8; subchannel++) begin : g_scheduler
    always @(posedge dclk[subchannel / 2]) begin
      #0.1;
      flush_ack[subchannel] = flush_req[subchannel] === 1'b1;
    end
  end

  // OBSERVED SIGNALS
  // Sampled just after every fclk edge, so that a register's new value counts at the edge
  // that loaded it.
  int          edge_count = 0;
  realtime     edge_time = 0.0;
  logic        frst_n;
  logic [7:0]  in_reset;
  logic        hold;
  logic        cleanup;
  logic        force_on;
  logic [7:0]  subch_enable;
  logic [7:0]  cleanup_done;
  logic        ready;
  logic        not_ready;

  always @(posedge fclk) begin
    edge_count++;
    edge_time = $realtime;
    #0.05;
    frst_n       = dut.frst_n;
    in_reset     = dut.in_reset;
    hold         = dut.hold;
    cleanup      = dut.cleanup;
    force_on     = dut.force_on;
    subch_enable = dut.subch_gate_enable;
    cleanup_done = dut.u_ahb.err[15:8];
    ready        = req_ready[0] === 1'b1 && req_ready[1] === 1'b1;
    not_ready    = req_ready[0] === 1'b0 && req_ready[1] === 1'b0;
  end

  // RESULTS
  int failures = 0;

  task automatic fail(string what);
    failures++;
    if (failures <= 30) $display("FAIL at %0.3f ns: %s", $realtime, what);
  endtask

  // Smallest and largest value of a figure over the trials.
  typedef struct {
    string   name;
    realtime low;
    realtime high;
    int      count;
  } range_t;

  range_t ranges [string];
  string  range_order [$];

  function automatic void note(string name, realtime value);
    if (!ranges.exists(name)) begin
      ranges[name] = '{name, value, value, 0};
      range_order.push_back(name);
    end
    if (value < ranges[name].low) ranges[name].low = value;
    if (value > ranges[name].high) ranges[name].high = value;
    ranges[name].count++;
  endfunction

  // AHB-LITE
  // Called 0.1 ns after an edge; the address phase is taken at the next edge.
  task automatic ahb_access(bit write, bit [11:0] address, bit [31:0] write_data, output bit [31:0] read_data,
                            output bit response);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    do @(posedge fclk); while (ahb_hreadyout !== 1'b1);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    do @(posedge fclk); while (ahb_hreadyout !== 1'b1);
    read_data = ahb_hrdata;
    response = ahb_hresp;
    #0.1;
  endtask

  // BLOCK RESET
  // fclk_rst_n goes low at an offset past an fclk edge. After the release a CTRL read has
  // its address phase at edge ahb_edge, and the watch counts edges until the ports are ready,
  // the force on the gate enables has ended and the partition gates have closed.
  task automatic block_trial(realtime length_ns, realtime offset_ns, int ahb_edge, string label);
    int      release_edge;
    realtime release_time;
    int      frst_edge = -1;
    bit      all_in_reset = 0;
    int      in_reset_edge = -1;
    int      hold_edge = -1;
    int      ready_edge = -1;
    realtime ready_time;
    int      force_edge = -1;
    int      enable_edge = -1;
    bit      gates_open;
    int      reset_state_edge = -1;
    bit [31:0] value;
    bit      response;

    // ID leaves a value in hrdata that CTRL's read must replace. At power-on the slave
    // cannot answer yet.
    @(posedge fclk);
    #0.1;
    if (ahb_hreadyout === 1'b1) ahb_access(1'b0, 12'h000, 32'h0, value, response);
    @(posedge fclk);
    #(offset_ns);
    fclk_rst_n = 1'b0;

    // Every gate opens with the fall, through its own synchronizer's clear, and the mesh
    // ports hold their reset values from the edge that the interface gives, while the reset
    // is still low.
    fork
      begin
        #0.01;
        gates_open = dut.g_group_gate[0].u_gate.enable === 1'b1 && dut.g_group_gate[1].u_gate.enable === 1'b1
                  && dut.g_group_gate[2].u_gate.enable === 1'b1 && dut.g_group_gate[3].u_gate.enable === 1'b1
                  && dut.g_subch_gate[0].u_gate.enable === 1'b1 && dut.g_subch_gate[1].u_gate.enable === 1'b1
                  && dut.g_subch_gate[2].u_gate.enable === 1'b1 && dut.g_subch_gate[3].u_gate.enable === 1'b1
                  && dut.g_subch_gate[4].u_gate.enable === 1'b1 && dut.g_subch_gate[5].u_gate.enable === 1'b1
                  && dut.g_subch_gate[6].u_gate.enable === 1'b1 && dut.g_subch_gate[7].u_gate.enable === 1'b1;
      end
      for (int edge_index = 1; edge_index <= BLOCK_RESET_STATE_EDGE + 1; edge_index++) begin
        @(posedge fclk);
        #0.06;
        if (fclk_rst_n !== 1'b0) break;
        if (reset_state_edge < 0 && not_ready && rsp_valid[0] === 1'b0 && rsp_valid[1] === 1'b0) reset_state_edge = edge_index;
      end
    join_none

    #(length_ns);
    fclk_rst_n = 1'b1;
    release_edge = edge_count;
    release_time = $realtime;
    if (length_ns >= BLOCK_RESET_NS) begin
      note({label, " block: mesh ports in reset, fclk edge after assertion"}, reset_state_edge);
      if (!gates_open) fail($sformatf("%s block reset: a regional gate's enable is 0 just after the assertion", label));
      if (reset_state_edge < 0 || reset_state_edge > BLOCK_RESET_STATE_EDGE) begin
        fail($sformatf("%s block reset: mesh ports in reset at edge %0d of the reset", label, reset_state_edge));
      end
    end

    fork
      begin
        repeat (ahb_edge - 1) @(posedge fclk);
        #0.1;
        ahb_access(1'b0, 12'h004, 32'h0, value, response);
      end
      for (int edge_index = 1; edge_index <= WATCH_EDGES && enable_edge < 0; edge_index++) begin
        @(posedge fclk);
        #0.06;
        if (frst_edge < 0 && frst_n === 1'b1) frst_edge = edge_index;
        if (in_reset === 8'hFF) all_in_reset = 1;
        if (in_reset_edge < 0 && all_in_reset && in_reset === 8'h00) in_reset_edge = edge_index;
        if (hold_edge < 0 && hold === 1'b0) hold_edge = edge_index;
        if (ready_edge < 0 && hold_edge > 0 && ready) begin
          ready_edge = edge_index;
          ready_time = edge_time - release_time;
        end
        if (force_edge < 0 && hold_edge > 0 && force_on === 1'b0) force_edge = edge_index;
        if (enable_edge < 0 && force_edge > 0 && subch_enable === 8'h00) enable_edge = edge_index;
      end
    join

    if (enable_edge < 0) begin
      fail($sformatf("%s block reset: the partition gates never closed (ready at edge %0d, force off at %0d)",
                     label, ready_edge, force_edge));
      return;
    end

    note({label, " block: frst_n high, fclk edge"}, frst_edge);
    note({label, " block: all in_reset low, fclk edge"}, in_reset_edge);
    note({label, " block: req_ready, fclk edge"}, ready_edge);
    note({label, " block: req_ready, ns"}, ready_time);
    note({label, " block: force off, fclk edge"}, force_edge);
    note({label, " block: force off after hold falls, edges"}, force_edge - hold_edge);
    note({label, " block: partition gates closed after force off, edges"}, enable_edge - force_edge);
    if (length_ns >= BLOCK_RESET_NS && ready_time > READY_AFTER_BLOCK_NS) begin
      fail($sformatf("%s block reset: req_ready %0.3f ns after the release", label, ready_time));
    end
    if (ready_edge != hold_edge + 1) begin
      fail($sformatf("%s block reset: req_ready at edge %0d, hold fell at %0d", label, ready_edge, hold_edge));
    end
    if (force_edge - hold_edge != FORCE_TAIL_EDGES) begin
      fail($sformatf("%s block reset: force ended %0d edges after hold", label, force_edge - hold_edge));
    end

    // The read is taken from the edge after frst_n rises, and never earlier.
    if (response !== 1'b0) fail($sformatf("%s block reset: CTRL read at edge %0d got an ERROR response", label, ahb_edge));
    if (value === 32'h0000_FF03) begin
      note({label, " block: CTRL read taken, address phase edge"}, ahb_edge);
      if (ahb_edge <= frst_edge) fail($sformatf("%s block reset: CTRL read taken at edge %0d, frst_n rose at %0d", label, ahb_edge, frst_edge));
    end else begin
      note({label, " block: CTRL read dropped, address phase edge"}, ahb_edge);
      if (ahb_edge >= FIRST_AHB_EDGE || ahb_edge > frst_edge) begin
        fail($sformatf("%s block reset: CTRL read at edge %0d read %08h", label, ahb_edge, value));
      end
    end
    repeat (40) @(posedge fclk);
  endtask

  // CHANNEL RESET
  // dclk<c>_rst_n goes low at an offset past an fclk edge. The watch runs from the
  // assertion until both partitions are out of reset, the cleanup is done, the ports are
  // ready again and the force has ended. ERR.cleanup_done is then read and cleared.
  task automatic channel_trial(int channel, realtime length_ns, realtime offset_ns, bit gate_open, string label);
    int      assert_edge;
    realtime assert_time;
    int      release_edge = -1;
    realtime release_time;
    int      report_edge [2] = '{-1, -1};
    realtime report_time [2];
    int      not_ready_edge = -1;
    int      cleanup_edge = -1;
    int      done_edge = -1;
    int      in_reset_edge = -1;
    int      hold_edge = -1;
    int      ready_edge = -1;
    realtime ready_time;
    realtime ready_from_assertion;
    int      force_edge = -1;
    int      last_report;
    realtime last_report_time;
    bit [1:0] pair;
    bit [31:0] value;
    bit      response;

    pair = 2'b11;
    if (!gate_open && subch_enable[2 * channel +: 2] !== 2'b00) begin
      fail($sformatf("%s channel %0d: partition gates open before an idle trial", label, channel));
    end

    @(posedge fclk);
    #(offset_ns);
    dclk_rst_n[channel] = 1'b0;
    assert_edge = edge_count;
    assert_time = $realtime;

    fork
      begin
        #(length_ns);
        dclk_rst_n[channel] = 1'b1;
        release_edge = edge_count;
        release_time = $realtime;
      end
      for (int edge_index = 1; edge_index <= WATCH_EDGES && force_edge < 0; edge_index++) begin
        @(posedge fclk);
        #0.06;
        for (int side = 0; side < 2; side++) begin
          if (report_edge[side] < 0 && in_reset[2 * channel + side] === 1'b1) begin
            report_edge[side] = edge_index;
            report_time[side] = edge_time - assert_time;
          end
        end
        if (not_ready_edge < 0 && not_ready) not_ready_edge = edge_index;
        if (cleanup_edge < 0 && cleanup === 1'b1) cleanup_edge = edge_index;
        if (done_edge < 0 && cleanup_done[2 * channel +: 2] === pair) done_edge = edge_index;
        if (in_reset_edge < 0 && report_edge[0] > 0 && report_edge[1] > 0 && release_edge >= 0
            && in_reset[2 * channel +: 2] === 2'b00) begin
          in_reset_edge = edge_index;
        end
        if (hold_edge < 0 && done_edge > 0 && in_reset_edge > 0 && hold === 1'b0) hold_edge = edge_index;
        if (ready_edge < 0 && hold_edge > 0 && ready) begin
          ready_edge = edge_index;
          ready_time = edge_time - release_time;
          ready_from_assertion = edge_time - assert_time;
        end
        if (force_edge < 0 && ready_edge > 0 && force_on === 1'b0) force_edge = edge_index;
      end
    join

    if (force_edge < 0) begin
      fail($sformatf("%s channel %0d: incomplete (reports %0d %0d, cleanup %0d, in_reset low %0d, ready %0d)",
                     label, channel, report_edge[0], report_edge[1], cleanup_edge, in_reset_edge, ready_edge));
      return;
    end

    // Edges from the assertion are converted to edges from the release where noted.
    last_report = report_edge[0] > report_edge[1] ? report_edge[0] : report_edge[1];
    last_report_time = report_time[0] > report_time[1] ? report_time[0] : report_time[1];
    release_edge -= assert_edge;
    note($sformatf("%s channel: in_reset rises, fclk edge after assertion", label), last_report);
    note($sformatf("%s channel: in_reset rises, ns after assertion", label), last_report_time);
    note($sformatf("%s channel: cleanup pulse after in_reset rises, edges", label), cleanup_edge - last_report);
    note($sformatf("%s channel: cleanup_done after in_reset rises, edges", label), done_edge - last_report);
    note($sformatf("%s channel: in_reset falls, fclk edge after release", label), in_reset_edge - release_edge);
    note($sformatf("%s channel: req_ready, fclk edge after release", label), ready_edge - release_edge);
    note($sformatf("%s channel: req_ready, ns after release", label), ready_time);
    note($sformatf("%s channel: req_ready, ns after assertion", label), ready_from_assertion);
    note($sformatf("%s channel: force off, fclk edge after release", label), force_edge - release_edge);
    note($sformatf("%s channel: force off after hold falls, edges", label), force_edge - hold_edge);

    if (report_edge[0] != report_edge[1]) begin
      note($sformatf("%s channel: partitions reporting apart, edges", label), report_edge[1] - report_edge[0]);
    end
    note($sformatf("%s channel: req_ready low, fclk edge after assertion", label), not_ready_edge);
    if (not_ready_edge < 0 || not_ready_edge > last_report + 3 || not_ready_edge > CHANNEL_NOT_READY_EDGE) begin
      fail($sformatf("%s channel %0d: req_ready low at edge %0d, in_reset at %0d", label, channel, not_ready_edge, last_report));
    end
    if (done_edge - last_report != CLEANUP_EDGES) begin
      fail($sformatf("%s channel %0d: cleanup done %0d edges after in_reset", label, channel, done_edge - last_report));
    end
    if (length_ns >= CHANNEL_RESET_NS && ready_time > READY_AFTER_CHANNEL_NS) begin
      fail($sformatf("%s channel %0d: req_ready %0.3f ns after the release", label, channel, ready_time));
    end
    if (length_ns < CHANNEL_RESET_NS && ready_from_assertion > READY_AFTER_SHORT_CHANNEL_NS) begin
      fail($sformatf("%s channel %0d: req_ready %0.3f ns after the assertion", label, channel, ready_from_assertion));
    end
    if (ready_edge != hold_edge + 1) begin
      fail($sformatf("%s channel %0d: req_ready at edge %0d, hold fell at %0d", label, channel, ready_edge, hold_edge));
    end
    if (force_edge - hold_edge != FORCE_TAIL_EDGES) begin
      fail($sformatf("%s channel %0d: force ended %0d edges after hold", label, channel, force_edge - hold_edge));
    end

    ahb_access(1'b0, 12'h010, 32'h0, value, response);
    if (value[9 + 2 * channel -: 2] !== 2'b11 || response !== 1'b0) begin
      fail($sformatf("%s channel %0d: ERR reads %08h after the cleanup", label, channel, value));
    end
    ahb_access(1'b1, 12'h010, 32'h0000_FF00, value, response);
  endtask

  // Waits until every partition gate has closed, so that a channel reset meets an idle
  // partition whose fclk side sees the reset only once the force has opened its gate.
  task automatic wait_gates_closed();
    int waited = 0;
    while (subch_enable !== 8'h00 && waited < 2000) begin
      @(posedge fclk);
      waited++;
    end
    #0.1;
  endtask

  // TRIALS
  initial begin
    realtime offset;

    // Power-on from unknown contents with a short pulse, then the block reset at its
    // minimum length and at the short pulse, each over sixteen phases of fclk. The CTRL read
    // goes at the second to fifth edge in turn.
    #10.0;
    block_trial(SHORT_RESET_NS, 0.2, 5, "power-on");
    for (int step = 0; step < 4 * PHASES; step++) begin
      offset = (step % PHASES) * FCLK_NS / PHASES;
      wait_gates_closed();
      #((step % 7) * DCLK_NS[0] / 7.0);
      block_trial(step < 2 * PHASES ? BLOCK_RESET_NS : SHORT_RESET_NS, offset, 2 + step % 4,
                  step < 2 * PHASES ? "minimum" : "short");
    end

    // Channel resets on idle partitions at the minimum, short and long lengths, and at the
    // minimum length again while the gates are still open after the previous cleanup.
    for (int step = 0; step < 4 * PHASES; step++) begin
      offset = (step % PHASES) * FCLK_NS / PHASES;
      wait_gates_closed();
      #((step % 5) * DCLK_NS[0] / 5.0);
      channel_trial(step % 4, CHANNEL_RESET_NS, offset, 1'b0, "minimum");
      #3.0;
      channel_trial(step % 4, CHANNEL_RESET_NS, offset, 1'b1, "open gate");
    end
    for (int step = 0; step < PHASES; step++) begin
      offset = step * FCLK_NS / PHASES;
      wait_gates_closed();
      channel_trial(step % 4, SHORT_RESET_NS, offset, 1'b0, "short");
      wait_gates_closed();
      channel_trial(step % 4, LONG_RESET_NS, offset, 1'b0, "long");
    end

    // VERDICT
    foreach (range_order[index]) begin
      $display("FIGURE %s: %0.3f to %0.3f over %0d", range_order[index], ranges[range_order[index]].low,
               ranges[range_order[index]].high, ranges[range_order[index]].count);
    end
    if (failures == 0) begin
      $display("RESET-TIMING PASS");
    end else begin
      $error("%0d failed checks", failures);
      $display("RESET-TIMING FAIL");
    end
    $finish;
  end

  initial begin
    #200000.0;
    $error("time limit reached");
    $display("RESET-TIMING FAIL");
    $finish;
  end

endmodule
