// Release timing of the block and channel resets and the clock gates around them, swept over clock phases.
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

// REGIONAL GATE ENABLES
// Gate g (0 to 3) is a group gate and gate 4 + s the gate of partition s.
package reset_timing_gates;
  logic enable [12];
  int   watched = 0;
endpackage

// Bound to each of the kit's gating cells. The top can be a flattened netlist in which only
// the cells keep their names, so the enables are copied from there, and each gate is told
// by the group_gate or subch_gate index in its instance path.
module reset_timing_gate_watch (
  input logic enable
);

  int index = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int position = 0; position + 11 < path.len(); position++) begin
      if (path.substr(position, position + 10) == "group_gate[") index = path.substr(position + 11, position + 11).atoi();
      if (path.substr(position, position + 10) == "subch_gate[") index = 4 + path.substr(position + 11, position + 11).atoi();
    end
    if (index >= 0) begin
      reset_timing_gates::watched++;
      forever begin
        reset_timing_gates::enable[index] = enable;
        @(enable);
      end
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R reset_timing_gate_watch u_gate_watch (.enable(ENA));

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

  // STATED LIMITS
  // Worst cases with one edge for metastability at each synchronizer, which a simulation
  // never shows, so the measured figures must stay within them.
  localparam realtime READY_AFTER_BLOCK_NS = 17.34;
  localparam int FIRST_TAKEN_AHB_EDGE = 3;     // frst_n rises at the second edge in simulation
  localparam realtime READY_AFTER_CHANNEL_NS = 15.72;
  localparam realtime READY_AFTER_SHORT_CHANNEL_NS = 20.0;  // from the assertion
  localparam int BLOCK_RESET_STATE_EDGE = 2;   // mesh ports in reset, loaded by this edge of a block reset
  localparam int CHANNEL_NOT_READY_EDGE = 11;  // req_ready low, loaded by this edge of a channel reset
  localparam int CLEANUP_READY_EDGES = 18;     // req_ready low 3 edges after the report, back 2 after the cleanup
  localparam realtime FORCE_AFTER_CHANNEL_NS = 20.4;  // from the release

  // GATE TIMING
  // The force ends 7 edges after req_ready rises, the enable registers follow one edge
  // later, and a partition gate then runs its own tail.
  localparam int FORCE_AFTER_READY_EDGES = 7;
  localparam int PARTITION_TAIL = 31;
  localparam int PARTITION_CLOSE_EDGES = FORCE_AFTER_READY_EDGES + 1 + PARTITION_TAIL;
  localparam int CHANNEL_FORCED_EDGE = 4;      // every enable high, loaded by this edge of a channel reset
  localparam int GROUP_CLOSE_EDGES = 6;        // after the data phase of the CTRL write that disables both ports
  localparam int IDLE_EDGES = 24;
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
  logic [3:0]  group_enable;
  logic [7:0]  partition_enable;
  logic        ready;
  logic        not_ready;

  always @(posedge fclk) begin
    edge_count++;
    edge_time = $realtime;
    #0.05;
    for (int gate = 0; gate < 4; gate++) group_enable[gate] = reset_timing_gates::enable[gate];
    for (int subchannel = 0; subchannel < 8; subchannel++) begin
      partition_enable[subchannel] = reset_timing_gates::enable[4 + subchannel];
    end
    ready     = req_ready[0] === 1'b1 && req_ready[1] === 1'b1;
    not_ready = req_ready[0] === 1'b0 && req_ready[1] === 1'b0;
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

  // A trial keeps the first edge at which the enables differ from the stated ones and
  // reports it once. The sign-off simulates in two states, so the enables that a trial
  // leaves open at an edge are given by a mask of their own, not by X.
  function automatic string check_gates(string first, bit [3:0] group, bit [7:0] partition, string where,
                                        bit [3:0] group_checked = 4'hF, bit [7:0] partition_checked = 8'hFF);
    bit differs = 0;
    if (first != "") return first;
    for (int gate = 0; gate < 4; gate++) begin
      if (group_checked[gate] && group_enable[gate] !== group[gate]) differs = 1;
    end
    for (int subchannel = 0; subchannel < 8; subchannel++) begin
      if (partition_checked[subchannel] && partition_enable[subchannel] !== partition[subchannel]) differs = 1;
    end
    if (!differs) return "";
    return $sformatf("group gate enables %b and partition gate enables %b %s, expected %b and %b",
                     group_enable, partition_enable, where, group, partition);
  endfunction

  // AHB-LITE
  // Called 0.1 ns after an edge; the address phase is taken at the next edge. Returns 0.1 ns
  // after the edge that ends the data phase.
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
  // fclk_rst_n goes low at an offset past an fclk edge. Every gate must open with the fall,
  // through its own synchronizer's clear, also where it was closed. After the release a CTRL
  // read has its address phase at edge ahb_edge, and the watch follows the partition gates
  // through their tail until they have stayed closed for a while. The reset enables both
  // ports, so the group gates stay open.
  task automatic block_trial(realtime length_ns, realtime offset_ns, int ahb_edge, string label);
    int      release_edge;
    realtime release_time;
    int      ready_edge = -1;
    realtime ready_time;
    int      close_edge = -1;
    bit      gates_open;
    bit      gates_held = 1;
    int      reset_state_edge = -1;
    string   gate_error = "";
    bit [7:0] partition_expected;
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

    fork
      begin
        #0.01;
        gates_open = 1;
        foreach (reset_timing_gates::enable[gate]) if (reset_timing_gates::enable[gate] !== 1'b1) gates_open = 0;
      end
      for (int edge_index = 1; edge_index <= BLOCK_RESET_STATE_EDGE + 1; edge_index++) begin
        @(posedge fclk);
        #0.06;
        if (fclk_rst_n !== 1'b0) break;
        if (group_enable !== 4'hF || partition_enable !== 8'hFF) gates_held = 0;
        if (reset_state_edge < 0 && not_ready && rsp_valid[0] === 1'b0 && rsp_valid[1] === 1'b0) reset_state_edge = edge_index;
      end
    join_none

    #(length_ns);
    fclk_rst_n = 1'b1;
    release_edge = edge_count;
    release_time = $realtime;
    if (!gates_open) fail($sformatf("%s block reset: a gate enable is not 1 just after the assertion", label));
    if (!gates_held) fail($sformatf("%s block reset: a gate enable is not 1 during the reset", label));
    if (length_ns >= BLOCK_RESET_NS) begin
      note({label, " block: mesh ports in reset, fclk edge after assertion"}, reset_state_edge);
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
      for (int edge_index = 1; edge_index <= WATCH_EDGES; edge_index++) begin
        @(posedge fclk);
        #0.06;
        if (ready_edge < 0 && ready) begin
          ready_edge = edge_index;
          ready_time = edge_time - release_time;
        end
        partition_expected = ready_edge > 0 && edge_index >= ready_edge + PARTITION_CLOSE_EDGES ? 8'h00 : 8'hFF;
        if (close_edge < 0 && ready_edge > 0 && partition_enable === 8'h00) close_edge = edge_index;
        gate_error = check_gates(gate_error, 4'hF, partition_expected,
                                 $sformatf("at edge %0d after the release (req_ready at %0d)", edge_index, ready_edge));
        if (ready_edge > 0 && edge_index >= ready_edge + PARTITION_CLOSE_EDGES + IDLE_EDGES) break;
      end
    join

    if (ready_edge < 0) begin
      fail($sformatf("%s block reset: req_ready never returned", label));
      return;
    end
    if (gate_error != "") fail($sformatf("%s block reset: %s", label, gate_error));

    note({label, " block: req_ready, fclk edge"}, ready_edge);
    note({label, " block: req_ready, ns"}, ready_time);
    note({label, " block: partition gates closed after req_ready, edges"}, close_edge - ready_edge);
    if (length_ns >= BLOCK_RESET_NS && ready_time > READY_AFTER_BLOCK_NS) begin
      fail($sformatf("%s block reset: req_ready %0.3f ns after the release", label, ready_time));
    end

    // A read before frst_n has risen is dropped. The address phase is taken from the edge
    // after its rise, and never earlier.
    if (response !== 1'b0) fail($sformatf("%s block reset: CTRL read at edge %0d got an ERROR response", label, ahb_edge));
    if (value === 32'h0000_FF03) begin
      note({label, " block: CTRL read taken, address phase edge"}, ahb_edge);
      if (ahb_edge < FIRST_TAKEN_AHB_EDGE) fail($sformatf("%s block reset: CTRL read taken at edge %0d", label, ahb_edge));
    end else begin
      note({label, " block: CTRL read dropped, address phase edge"}, ahb_edge);
      if (ahb_edge >= FIRST_TAKEN_AHB_EDGE) begin
        fail($sformatf("%s block reset: CTRL read at edge %0d read %08h", label, ahb_edge, value));
      end
    end
  endtask

  // CHANNEL RESET
  // dclk<c>_rst_n goes low at an offset past an fclk edge. The watch runs from the
  // assertion until the ports are ready again and the partition gates have closed after
  // their tail, or with follow set until the force ends, so that the next trial meets the
  // gates still open. ERR.cleanup_done is then read and cleared.
  task automatic channel_trial(int channel, realtime length_ns, realtime offset_ns, bit gate_open, bit follow,
                               string label);
    int      assert_edge;
    realtime assert_time;
    int      release_edge = -1;
    realtime release_time;
    int      not_ready_edge = -1;
    int      ready_edge = -1;
    realtime ready_time;
    realtime ready_from_assertion;
    int      close_edge = -1;
    string   gate_error = "";
    bit [7:0] partition_expected;
    bit      partition_checked;
    bit [31:0] value;
    bit      response;

    if (partition_enable !== (gate_open ? 8'hFF : 8'h00)) begin
      fail($sformatf("%s channel %0d: partition gate enables %b before the trial", label, channel, partition_enable));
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
      for (int edge_index = 1; edge_index <= WATCH_EDGES; edge_index++) begin
        @(posedge fclk);
        #0.06;
        if (not_ready_edge < 0 && not_ready) not_ready_edge = edge_index;
        if (ready_edge < 0 && not_ready_edge > 0 && release_edge >= 0 && ready) begin
          ready_edge = edge_index;
          ready_time = edge_time - release_time;
          ready_from_assertion = edge_time - assert_time;
        end
        partition_expected = ready_edge > 0 && edge_index >= ready_edge + PARTITION_CLOSE_EDGES ? 8'h00 : 8'hFF;
        partition_checked = gate_open || edge_index >= CHANNEL_FORCED_EDGE;
        if (close_edge < 0 && ready_edge > 0 && partition_enable === 8'h00) close_edge = edge_index;
        gate_error = check_gates(gate_error, 4'hF, partition_expected,
                                 $sformatf("at edge %0d after the assertion (req_ready at %0d)", edge_index, ready_edge),
                                 4'hF, {8{partition_checked}});
        if (follow && ready_edge > 0 && edge_index >= ready_edge + FORCE_AFTER_READY_EDGES) break;
        if (ready_edge > 0 && edge_index >= ready_edge + PARTITION_CLOSE_EDGES + IDLE_EDGES) break;
      end
    join

    if (ready_edge < 0) begin
      fail($sformatf("%s channel %0d: incomplete (req_ready low at %0d, never back)", label, channel, not_ready_edge));
      return;
    end
    if (gate_error != "") fail($sformatf("%s channel %0d: %s", label, channel, gate_error));

    // Edges from the assertion are converted to edges from the release where noted.
    release_edge -= assert_edge;
    note($sformatf("%s channel: req_ready low, fclk edge after assertion", label), not_ready_edge);
    note($sformatf("%s channel: req_ready back after it fell, edges", label), ready_edge - not_ready_edge);
    note($sformatf("%s channel: req_ready, fclk edge after release", label), ready_edge - release_edge);
    note($sformatf("%s channel: req_ready, ns after release", label), ready_time);
    note($sformatf("%s channel: req_ready, ns after assertion", label), ready_from_assertion);
    if (!follow) note($sformatf("%s channel: partition gates closed after req_ready, edges", label), close_edge - ready_edge);

    if (not_ready_edge > CHANNEL_NOT_READY_EDGE) begin
      fail($sformatf("%s channel %0d: req_ready low at edge %0d", label, channel, not_ready_edge));
    end
    // Up to the minimum length the partitions leave reset before the cleanup, which alone
    // then sets the return. After a longer reset the release can come later.
    if (length_ns <= CHANNEL_RESET_NS ? ready_edge - not_ready_edge != CLEANUP_READY_EDGES
                                      : ready_edge - not_ready_edge < CLEANUP_READY_EDGES) begin
      fail($sformatf("%s channel %0d: req_ready back %0d edges after it fell", label, channel, ready_edge - not_ready_edge));
    end
    if (length_ns >= CHANNEL_RESET_NS && ready_time > READY_AFTER_CHANNEL_NS) begin
      fail($sformatf("%s channel %0d: req_ready %0.3f ns after the release", label, channel, ready_time));
    end
    if (length_ns < CHANNEL_RESET_NS && ready_from_assertion > READY_AFTER_SHORT_CHANNEL_NS) begin
      fail($sformatf("%s channel %0d: req_ready %0.3f ns after the assertion", label, channel, ready_from_assertion));
    end

    read_cleanup(channel, label);
  endtask

  task automatic read_cleanup(int channel, string label);
    bit [31:0] value;
    bit        response;
    ahb_access(1'b0, 12'h010, 32'h0, value, response);
    if (value[9 + 2 * channel -: 2] !== 2'b11 || response !== 1'b0) begin
      fail($sformatf("%s channel %0d: ERR reads %08h after the cleanup", label, channel, value));
    end
    ahb_access(1'b1, 12'h010, 32'h0000_FF00, value, response);
  endtask

  // CLOSED GATES
  // With both ports disabled and nothing outstanding the group gates close after their own
  // tail and stay closed.
  task automatic close_gates(string label);
    int      write_edge;
    int      close_edge = -1;
    string   gate_error = "";
    bit [31:0] value;
    bit      response;

    @(posedge fclk);
    #0.1;
    ahb_access(1'b1, 12'h004, 32'h0000_FF00, value, response);
    write_edge = edge_count;
    for (int edge_index = 1; edge_index <= GROUP_CLOSE_EDGES + IDLE_EDGES; edge_index++) begin
      @(posedge fclk);
      #0.06;
      if (close_edge < 0 && group_enable === 4'h0) close_edge = edge_index;
      gate_error = check_gates(gate_error, edge_index < GROUP_CLOSE_EDGES ? 4'hF : 4'h0, 8'h00,
                               $sformatf("at edge %0d after the write disabling both ports", edge_index));
    end
    if (gate_error != "") fail($sformatf("%s: %s", label, gate_error));
    note({label, ": group gates closed after the CTRL write, edges"}, close_edge);
  endtask

  // Channel reset with every gate closed and both ports disabled. The force must open all
  // twelve gates and hold them until it ends. The group gates then close at the next edge,
  // their tail having run out before, and the partition gates after their own tail.
  task automatic idle_channel_trial(int channel, realtime offset_ns, string label);
    int      assert_edge;
    realtime assert_time;
    int      release_edge = -1;
    realtime release_time;
    int      forced_edge = -1;
    int      group_close_edge = -1;
    realtime group_close_time;
    int      close_edge = -1;
    string   gate_error = "";
    bit [3:0] group_expected;
    bit [7:0] partition_expected;
    bit      forced;

    if (group_enable !== 4'h0 || partition_enable !== 8'h00) begin
      fail($sformatf("%s channel %0d: gate enables %b %b before the trial", label, channel, group_enable, partition_enable));
    end

    @(posedge fclk);
    #(offset_ns);
    dclk_rst_n[channel] = 1'b0;
    assert_edge = edge_count;
    assert_time = $realtime;

    fork
      begin
        #(CHANNEL_RESET_NS);
        dclk_rst_n[channel] = 1'b1;
        release_edge = edge_count;
        release_time = $realtime;
      end
      for (int edge_index = 1; edge_index <= WATCH_EDGES; edge_index++) begin
        @(posedge fclk);
        #0.06;
        if (forced_edge < 0 && group_enable === 4'hF && partition_enable === 8'hFF) forced_edge = edge_index;
        if (group_close_edge < 0 && edge_index > CHANNEL_FORCED_EDGE && group_enable !== 4'hF) begin
          group_close_edge = edge_index;
          group_close_time = edge_time;
        end
        if (close_edge < 0 && group_close_edge > 0 && partition_enable === 8'h00) close_edge = edge_index;
        forced = edge_index >= CHANNEL_FORCED_EDGE;
        group_expected = group_close_edge > 0 ? 4'h0 : 4'hF;
        partition_expected = group_close_edge > 0 && edge_index >= group_close_edge + PARTITION_TAIL ? 8'h00 : 8'hFF;
        gate_error = check_gates(gate_error, group_expected, partition_expected,
                                 $sformatf("at edge %0d after the assertion (group gates closed at %0d)",
                                           edge_index, group_close_edge), {4{forced}}, {8{forced}});
        if (group_close_edge > 0 && edge_index >= group_close_edge + PARTITION_TAIL + IDLE_EDGES) break;
      end
    join

    if (group_close_edge < 0) begin
      fail($sformatf("%s channel %0d: the group gates never closed", label, channel));
      return;
    end
    if (gate_error != "") fail($sformatf("%s channel %0d: %s", label, channel, gate_error));

    note({label, " channel: every gate open, fclk edge after assertion"}, forced_edge);
    note({label, " channel: group gates closed, ns after release"}, group_close_time - release_time);
    note({label, " channel: partition gates closed after the group gates, edges"}, close_edge - group_close_edge);
    if (group_close_time - release_time > FORCE_AFTER_CHANNEL_NS + FCLK_NS) begin
      fail($sformatf("%s channel %0d: group gates closed %0.3f ns after the release", label, channel,
                     group_close_time - release_time));
    end

    read_cleanup(channel, label);
  endtask

  // Waits until every partition gate has closed, so that a channel reset meets an idle
  // partition whose fclk side sees the reset only once the force has opened its gate.
  task automatic wait_gates_closed();
    int waited = 0;
    while (partition_enable !== 8'h00 && waited < 2000) begin
      @(posedge fclk);
      waited++;
    end
    #0.1;
  endtask

  // TRIALS
  // Each sweep applies its resets at this many phases of fclk (+phases=N).
  int phases = 16;

  initial begin
    realtime offset;

    void'($value$plusargs("phases=%d", phases));

    // Every gate must have its watch, or the gate checks would pass unseen.
    #1.0;
    if (reset_timing_gates::watched != 12) fail($sformatf("%0d of 12 regional gates watched", reset_timing_gates::watched));

    // Power-on from unknown contents with a short pulse, then the block reset at its
    // minimum length and at the short pulse, each over the phases of fclk. The CTRL read
    // goes at the second to fifth edge in turn.
    #9.0;
    block_trial(SHORT_RESET_NS, 0.2, 5, "power-on");
    for (int step = 0; step < 4 * phases; step++) begin
      offset = (step % phases) * FCLK_NS / phases;
      wait_gates_closed();
      #((step % 7) * DCLK_NS[0] / 7.0);
      block_trial(step < 2 * phases ? BLOCK_RESET_NS : SHORT_RESET_NS, offset, 2 + step % 4,
                  step < 2 * phases ? "minimum" : "short");
    end

    // With both ports disabled every gate closes. A channel reset then opens them all until
    // the force ends, and a block reset opens them at its fall.
    for (int step = 0; step < phases; step++) begin
      offset = step * FCLK_NS / phases;
      wait_gates_closed();
      close_gates("ports disabled");
      idle_channel_trial(step % 4, offset, "closed gate");
      block_trial(BLOCK_RESET_NS, offset, 2 + step % 4, "closed gate");
    end

    // Channel resets on idle partitions at the minimum, short and long lengths, and at the
    // minimum length again while the gates are still open after the previous cleanup.
    for (int step = 0; step < 4 * phases; step++) begin
      offset = (step % phases) * FCLK_NS / phases;
      wait_gates_closed();
      #((step % 5) * DCLK_NS[0] / 5.0);
      channel_trial(step % 4, CHANNEL_RESET_NS, offset, 1'b0, 1'b1, "minimum");
      #3.0;
      channel_trial(step % 4, CHANNEL_RESET_NS, offset, 1'b1, 1'b0, "open gate");
    end
    for (int step = 0; step < phases; step++) begin
      offset = step * FCLK_NS / phases;
      wait_gates_closed();
      channel_trial(step % 4, SHORT_RESET_NS, offset, 1'b0, 1'b0, "short");
      wait_gates_closed();
      channel_trial(step % 4, LONG_RESET_NS, offset, 1'b0, 1'b0, "long");
    end

    // VERDICT
    foreach (range_order[index]) begin
      $display("FIGURE %s: %0.3f to %0.3f over %0d", range_order[index], ranges[range_order[index]].low,
               ranges[range_order[index]].high, ranges[range_order[index]].count);
    end
    $display("%0d failed checks at %0.1f ns", failures, $realtime);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d failed checks", failures);
    end
    $finish;
  end

  initial begin
    #200000.0;
    $display("BENCH FAIL");
    $error("time limit reached");
    $finish;
  end

endmodule
