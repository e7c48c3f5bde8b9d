// Four-state reset check of the block from unknown register contents.
`timescale 1ns / 1ps

`define SUBCHANNEL_PORTS(s) \
  .sch``s``_ntc_valid(ntc_valid[s]), .sch``s``_ntc_tag(ntc_tag[s]), .sch``s``_ntc_write(ntc_write[s]), \
  .sch``s``_ntc_addr(ntc_addr[s]), .sch``s``_ntc_sector(ntc_sector[s]), .sch``s``_ntc_bank(ntc_bank[s]), \
  .sch``s``_call_valid(call_valid[s]), .sch``s``_call_tag(call_tag[s]), .sch``s``_rd_permit(rd_permit[s]), \
  .sch``s``_flush_req(flush_req[s]), .sch``s``_flush_ack(flush_ack[s]), \
  .dfi``s``_wrdata_en(wrdata_en[s]), .dfi``s``_wrdata(wrdata[s]), \
  .dfi``s``_rddata_valid(rddata_valid[s]), .dfi``s``_rddata(rddata[s])

`define MESH_PORTS(p) \
  .mesh``p``_req_valid(req_valid[p]), .mesh``p``_req_ready(req_ready[p]), .mesh``p``_req_write(req_write[p]), \
  .mesh``p``_req_id(req_id[p]), .mesh``p``_req_addr(req_addr[p]), .mesh``p``_req_sector(req_sector[p]), \
  .mesh``p``_req_data(req_data[p]), .mesh``p``_rsp_valid(rsp_valid[p]), .mesh``p``_rsp_ready(rsp_ready[p]), \
  .mesh``p``_rsp_id(rsp_id[p]), .mesh``p``_rsp_data(rsp_data[p]), .mesh``p``_rsp_error(rsp_error[p])

module reset_x_tb;

  // CLOCK PERIODS
  localparam realtime FCLK_NS = 0.6666;
  localparam realtime DCLK_NS = 1.4285;
  localparam realtime DCLK_PHASE_NS [4] = '{0.113, 0.471, 0.829, 1.187};

  // MINIMUM LENGTHS AND DELAYS
  localparam realtime BLOCK_RESET_NS = 2.86;    // 2 dclk periods
  localparam realtime CHANNEL_RESET_NS = 4.29;  // 3 dclk periods
  localparam realtime RESET_START_NS = 10.0;
  localparam int FCLK_SETTLE_EDGES = 5;         // first AHB-Lite address phase after the block reset
  localparam int DCLK_SETTLE_EDGES = 2;         // reset values at the scheduler and DFI ports
  localparam int FCLK_RESET_EDGE = 3;           // first edge of a reset that sees the mesh and AHB-Lite reset values
  localparam int SCHEDULER_RESET_EDGE = 3;      // the same for the scheduler ports
  localparam int DFI_RESET_EDGE = 4;            // the same for the DFI write enable
  localparam int READ_LATENCY = 14;             // read call to first read word
  localparam int REQUESTS_PER_PORT = 8;         // writes and reads alternate
  localparam int READ_COUNT = REQUESTS_PER_PORT;
  localparam int WRITE_WORD_COUNT = 2 * REQUESTS_PER_PORT;
  localparam realtime END_NS = 2000.0;

  // CLOCKS AND RESETS
  logic fclk;
  logic dclk [4];
  // Low from time zero, so that +reset=start shows the simulator no falling edge.
  logic fclk_rst_n = 1'b0;
  logic dclk_rst_n [4] = '{default: 1'b0};

  initial begin
    fclk = 1'b0;
    forever #(FCLK_NS / 2.0) fclk = ~fclk;
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_dclk
    initial begin
      dclk[channel] = 1'b0;
      #(DCLK_PHASE_NS[channel]);
      forever #(DCLK_NS / 2.0) dclk[channel] = ~dclk[channel];
    end
  end

  // PORTS
  logic [11:0]  scan_out;
  logic         req_valid [2] = '{default: 1'b0};
  logic         req_ready [2];
  logic         req_write [2] = '{default: 1'b0};
  logic [7:0]   req_id [2] = '{default: '0};
  logic [33:0]  req_addr [2] = '{default: '0};
  logic [1:0]   req_sector [2] = '{default: 2'b11};
  logic [511:0] req_data [2] = '{default: '0};
  logic         rsp_valid [2];
  logic         rsp_ready [2] = '{default: 1'b1};
  logic [7:0]   rsp_id [2];
  logic [511:0] rsp_data [2];
  logic         rsp_error [2];

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic         ntc_valid [8];
  logic [5:0]   ntc_tag [8];
  logic         ntc_write [8];
  logic [33:0]  ntc_addr [8];
  logic [1:0]   ntc_sector [8];
  logic         ntc_bank [8];
  logic         call_valid [8] = '{default: 1'b0};
  logic [5:0]   call_tag [8] = '{default: '0};
  logic         rd_permit [8];
  logic         flush_req [8];
  logic         flush_ack [8] = '{default: 1'b0};
  logic         wrdata_en [8];
  logic [319:0] wrdata [8];
  logic         rddata_valid [8] = '{default: 1'b0};
  logic [319:0] rddata [8] = '{default: '0};

  // The bench is the only slave on its bus.
  assign ahb_hready = ahb_hreadyout;

  mcdp dut (
    .fclk(fclk), .fclk_rst_n(fclk_rst_n),
    .dclk0(dclk[0]), .dclk1(dclk[1]), .dclk2(dclk[2]), .dclk3(dclk[3]),
    .dclk0_rst_n(dclk_rst_n[0]), .dclk1_rst_n(dclk_rst_n[1]), .dclk2_rst_n(dclk_rst_n[2]), .dclk3_rst_n(dclk_rst_n[3]),
    .scan_en(1'b0), .scan_in(12'h000), .scan_out(scan_out),
    `MESH_PORTS(0), `MESH_PORTS(1),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(ahb_hrdata), .ahb_hresp(ahb_hresp),
    `SUBCHANNEL_PORTS(0), `SUBCHANNEL_PORTS(1), `SUBCHANNEL_PORTS(2), `SUBCHANNEL_PORTS(3),
    `SUBCHANNEL_PORTS(4), `SUBCHANNEL_PORTS(5), `SUBCHANNEL_PORTS(6), `SUBCHANNEL_PORTS(7)
  );

  // RESULTS
  int unknown_count = 0;
  int fclk_checks = 0;
  int dclk_checks = 0;
  int responses = 0;
  int bad_responses = 0;
  int write_words = 0;
  int notices = 0;

  task automatic report_unknown(string what);
    unknown_count++;
    if (unknown_count <= 20) $display("%0.3f ns: %s is unknown", $realtime, what);
  endtask

  // RESET SEQUENCE
  // The registers start unknown with the resets released and the clocks running, as at
  // power-on. The block reset alone is the harder case, since it must clear the dclk
  // sides too. +reset=all also holds the four channel resets, each at its own minimum.
  // +reset=start holds every reset from time zero, where the synchronizers see no fall
  // and are cleared by their first clock edge.
  string reset_mode = "block";
  bit fclk_judged = 0;
  bit dclk_judged [4] = '{default: 1'b0};

  int unknown_at_start = 0;

  initial begin
    void'($value$plusargs("reset=%s", reset_mode));
    if (reset_mode != "block" && reset_mode != "all" && reset_mode != "start") $fatal(1, "+reset must be block, all or start");
    if (reset_mode != "start") begin
      fclk_rst_n = 1'b1;
      dclk_rst_n = '{default: 1'b1};
    end

    if (reset_mode == "start") begin
      #0.1;
      for (int port = 0; port < 2; port++) unknown_at_start += $isunknown({req_ready[port], rsp_valid[port]});
      #(RESET_START_NS - 0.1);
      fclk_rst_n = 1'b1;
      #(CHANNEL_RESET_NS - BLOCK_RESET_NS);
      dclk_rst_n = '{default: 1'b1};
    end else begin
      #(RESET_START_NS);
      for (int port = 0; port < 2; port++) unknown_at_start += $isunknown({req_ready[port], rsp_valid[port]});
      for (int subchannel = 0; subchannel < 8; subchannel++) begin
        unknown_at_start += $isunknown({ntc_valid[subchannel], rd_permit[subchannel], flush_req[subchannel], wrdata_en[subchannel]});
      end
      fclk_rst_n = 1'b0;
      if (reset_mode == "all") dclk_rst_n = '{default: 1'b0};
      #(BLOCK_RESET_NS);
      fclk_rst_n = 1'b1;
      if (reset_mode == "all") begin
        #(CHANNEL_RESET_NS - BLOCK_RESET_NS);
        dclk_rst_n = '{default: 1'b1};
      end
    end
  end

  initial begin
    if (reset_mode != "start") begin
      wait (fclk_rst_n === 1'b1);
      wait (fclk_rst_n === 1'b0);
    end
    wait (fclk_rst_n === 1'b1);
    repeat (FCLK_SETTLE_EDGES) @(posedge fclk);
    fclk_judged = 1;
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel_start
    initial begin
      if (reset_mode != "start") begin
        wait (fclk_rst_n === 1'b1);
        wait (fclk_rst_n === 1'b0);
      end
      wait (fclk_rst_n === 1'b1 && dclk_rst_n[channel] === 1'b1);
      repeat (DCLK_SETTLE_EDGES) @(posedge dclk[channel]);
      dclk_judged[channel] = 1;
    end
  end

  // RESET STATE
  // Edges are counted from the reset's fall, or from time zero with +reset=start, and the
  // values sampled at an edge are those loaded at the edge before.
  int fclk_reset_edges = 0;
  int dclk_reset_edges [4] = '{default: 0};
  int reset_state_checks = 0;

  task automatic report_reset_value(string what);
    unknown_count++;
    if (unknown_count <= 20) $display("%0.3f ns: %s does not hold its reset value", $realtime, what);
  endtask

  always @(posedge fclk) begin
    fclk_reset_edges = fclk_rst_n === 1'b0 ? fclk_reset_edges + 1 : 0;
    if (fclk_reset_edges >= FCLK_RESET_EDGE) begin
      reset_state_checks++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) report_reset_value("ahb_hreadyout or ahb_hresp");
      for (int port = 0; port < 2; port++) begin
        if (req_ready[port] !== 1'b0) report_reset_value($sformatf("mesh%0d_req_ready", port));
        if (rsp_valid[port] !== 1'b0) report_reset_value($sformatf("mesh%0d_rsp_valid", port));
      end
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel_reset_state
    always @(posedge dclk[channel]) begin
      dclk_reset_edges[channel] = fclk_rst_n === 1'b0 || dclk_rst_n[channel] === 1'b0 ? dclk_reset_edges[channel] + 1 : 0;
      for (int subchannel = 2 * channel; subchannel < 2 * channel + 2; subchannel++) begin
        if (dclk_reset_edges[channel] >= SCHEDULER_RESET_EDGE) begin
          reset_state_checks++;
          if (ntc_valid[subchannel] !== 1'b0 || rd_permit[subchannel] !== 1'b0 || flush_req[subchannel] !== 1'b1) begin
            report_reset_value($sformatf("sch%0d_ntc_valid, _rd_permit or _flush_req", subchannel));
          end
        end
        if (dclk_reset_edges[channel] >= DFI_RESET_EDGE && wrdata_en[subchannel] !== 1'b0) begin
          report_reset_value($sformatf("dfi%0d_wrdata_en", subchannel));
        end
      end
    end
  end

  // CONTROL OUTPUTS ON FCLK
  // Data outputs are judged only at edges where their valid is 1.
  always @(posedge fclk) begin
    if (fclk_judged) begin
      fclk_checks++;
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout");
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp");
      if ($isunknown(scan_out)) report_unknown("scan_out");
      for (int port = 0; port < 2; port++) begin
        if ($isunknown(req_ready[port])) report_unknown($sformatf("mesh%0d_req_ready", port));
        if ($isunknown(rsp_valid[port])) report_unknown($sformatf("mesh%0d_rsp_valid", port));
        if (rsp_valid[port] === 1'b1 && $isunknown({rsp_id[port], rsp_error[port], rsp_data[port]})) begin
          report_unknown($sformatf("mesh%0d_rsp_id, _error or _data with rsp_valid", port));
        end
      end
    end
  end

  // CONTROL OUTPUTS ON DCLK
  for (genvar subchannel = 0; subchannel < 8; subchannel++) begin : g_subchannel_outputs
    always @(posedge dclk[subchannel / 2]) begin
      if (dclk_judged[subchannel / 2]) begin
        dclk_checks++;
        if ($isunknown(ntc_valid[subchannel])) report_unknown($sformatf("sch%0d_ntc_valid", subchannel));
        if ($isunknown(rd_permit[subchannel])) report_unknown($sformatf("sch%0d_rd_permit", subchannel));
        if ($isunknown(flush_req[subchannel])) report_unknown($sformatf("sch%0d_flush_req", subchannel));
        if ($isunknown(wrdata_en[subchannel])) report_unknown($sformatf("dfi%0d_wrdata_en", subchannel));
        if (ntc_valid[subchannel] === 1'b1 && $isunknown({ntc_tag[subchannel], ntc_write[subchannel],
            ntc_addr[subchannel], ntc_sector[subchannel], ntc_bank[subchannel]})) begin
          report_unknown($sformatf("sch%0d_ntc fields with ntc_valid", subchannel));
        end
        if (wrdata_en[subchannel] === 1'b1 && $isunknown(wrdata[subchannel])) begin
          report_unknown($sformatf("dfi%0d_wrdata with wrdata_en", subchannel));
        end
      end
    end
  end

  // SCHEDULER AND PHY
  // Each noticed tag is called a few edges later, one call every eight edges, which keeps
  // the spacing rule. A read call needs rd_permit, and the PHY answers it with an all-zero
  // half-line, a codeword, at the read latency and the edge after it.
  for (genvar subchannel = 0; subchannel < 8; subchannel++) begin : g_scheduler
    int edge_count = 0;
    int last_call = -100;
    int tags [$];
    bit writes [$];
    int noticed_at [$];
    int read_words [$];

    always @(posedge dclk[subchannel / 2]) begin
      edge_count++;

      if (ntc_valid[subchannel] === 1'b1) begin
        notices++;
        tags.push_back(ntc_tag[subchannel]);
        writes.push_back(ntc_write[subchannel]);
        noticed_at.push_back(edge_count);
      end
      if (wrdata_en[subchannel] === 1'b1) write_words++;

      #0.1;
      call_valid[subchannel] = 1'b0;
      rddata_valid[subchannel] = 1'b0;

      if (flush_req[subchannel] === 1'b1) begin
        tags.delete();
        writes.delete();
        noticed_at.delete();
        flush_ack[subchannel] = 1'b1;
      end else if (flush_req[subchannel] === 1'b0) begin
        flush_ack[subchannel] = 1'b0;
      end

      if (tags.size() > 0 && flush_req[subchannel] === 1'b0 && flush_ack[subchannel] === 1'b0
          && edge_count - noticed_at[0] >= 4 && edge_count - last_call >= 8
          && (writes[0] || rd_permit[subchannel] === 1'b1)) begin
        call_valid[subchannel] = 1'b1;
        call_tag[subchannel] = 6'(tags[0]);
        if (!writes[0]) begin
          read_words.push_back(edge_count + 1 + READ_LATENCY);
          read_words.push_back(edge_count + 2 + READ_LATENCY);
        end
        void'(tags.pop_front());
        void'(writes.pop_front());
        void'(noticed_at.pop_front());
        last_call = edge_count;
      end

      if (read_words.size() > 0 && read_words[0] == edge_count + 1) begin
        rddata_valid[subchannel] = 1'b1;
        void'(read_words.pop_front());
      end
    end
  end

  // MESH REQUESTS
  // Writes and reads go to different lines, so every read returns the PHY's zero line.
  for (genvar port = 0; port < 2; port++) begin : g_mesh
    initial begin
      wait (fclk_judged);
      for (int index = 0; index < REQUESTS_PER_PORT; index++) begin
        @(posedge fclk);
        #0.1;
        req_valid[port] = 1'b1;
        req_write[port] = index % 2 == 0;
        req_id[port] = 8'(index);
        req_addr[port] = 34'(1000 * port + 37 * index + 5);
        req_sector[port] = 2'b11;
        req_data[port] = {16{32'(index * 7919 + port)}};
        do @(posedge fclk); while (req_ready[port] !== 1'b1);
        #0.1;
        req_valid[port] = 1'b0;
      end
    end

    always @(posedge fclk) begin
      if (rsp_valid[port] === 1'b1 && rsp_ready[port] === 1'b1) begin
        responses++;
        $display("%0.3f ns: port %0d response id %0d error %b", $realtime, port, rsp_id[port], rsp_error[port]);
        if (rsp_error[port] !== 1'b0 || rsp_data[port] !== '0) bad_responses++;
      end
    end
  end

  // AHB-LITE
  // The first address phase comes at the fifth edge after the block reset.
  task automatic ahb_read(bit [11:0] address);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    do @(posedge fclk); while (ahb_hreadyout !== 1'b1);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do @(posedge fclk); while (ahb_hreadyout !== 1'b1);
    $display("%0.3f ns: AHB-Lite read of %03h gives %08h, hresp %b", $realtime, address, ahb_hrdata, ahb_hresp);
    #0.1;
  endtask

  initial begin
    wait (fclk_rst_n === 1'b0);
    wait (fclk_rst_n === 1'b1);
    repeat (FCLK_SETTLE_EDGES - 1) @(posedge fclk);
    #0.1;
    ahb_read(12'h000);
    ahb_read(12'h00C);
    #500;
    ahb_read(12'h114);
  end

  // VERDICT
  initial begin
    #(END_NS);
    $display("reset %s: %0d of 36 control outputs unknown before the reset", reset_mode, unknown_at_start);
    $display("reset %s: %0d fclk edges and %0d subchannel edges judged, %0d reset state checks, %0d notices, %0d write words, %0d responses",
             reset_mode, fclk_checks, dclk_checks, reset_state_checks, notices, write_words, responses);
    if (unknown_at_start == 0) begin
      $error("no control output was unknown before the reset, so the simulation did not start unknown");
      $display("RESET-X FAIL");
    end else if (fclk_checks == 0 || dclk_checks == 0 || reset_state_checks == 0) begin
      $error("no output was judged");
      $display("RESET-X FAIL");
    end else if (unknown_count != 0) begin
      $error("%0d control outputs unknown after reset or not at their reset values in it", unknown_count);
      $display("RESET-X FAIL");
    end else if (responses != READ_COUNT || bad_responses != 0 || write_words != WRITE_WORD_COUNT) begin
      $error("traffic after reset did not complete: %0d responses (%0d bad) of %0d, %0d write words of %0d",
             responses, bad_responses, READ_COUNT, write_words, WRITE_WORD_COUNT);
      $display("RESET-X FAIL");
    end else begin
      $display("RESET-X PASS");
    end
    $finish;
  end

endmodule
