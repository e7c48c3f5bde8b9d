// AHB-Lite master of the configuration port, pipelined over a list of accesses.
module mcdp_tb_ahb
  import mcdp_ref::*;
  import mcdp_tb_env::*;
(
  input  logic        clock,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
  end

  // An access queued before an edge has its address phase sampled at the next edge.
  initial begin
    forever begin
      @(posedge clock);
      #(DRIVE_SKEW_NS);
      if (ahb_queue.size() > 0) run();
    end
  end

  // RUN THE QUEUED ACCESSES
  // Each access's address phase overlaps the data phase of the one before.
  task automatic run();
    AhbAccess address_phase = null;
    AhbAccess data_phase = null;
    bit error_first = 0;
    int wait_cycles = 0;

    address_phase = ahb_queue.pop_front();
    drive(address_phase, data_phase);

    while (address_phase != null || data_phase != null) begin
      @(posedge clock);

      if (hreadyout) begin
        if (data_phase != null) begin
          if (hresp && !error_first) mismatch($sformatf("AHB: ERROR response to %03h without its first cycle", data_phase.address));
          data_phase.rdata = hrdata;
          data_phase.error = hresp;
          check_wait_states(data_phase, wait_cycles);
          data_phase.finish();
        end else if (hresp) begin
          mismatch("AHB: hresp is 1 with no transfer in its data phase");
        end
        error_first = 0;
        data_phase = address_phase;
        address_phase = (ahb_queue.size() > 0) ? ahb_queue.pop_front() : null;
        wait_cycles = 0;
      end else begin
        if (error_first) mismatch("AHB: ERROR response longer than two cycles");
        if (hresp) begin
          if (data_phase == null) mismatch("AHB: ERROR response with no transfer in its data phase");
          error_first = 1;
        end
        wait_cycles++;
        if (wait_cycles > 200) begin
          mismatch($sformatf("AHB: more than 200 wait states at %03h", data_phase == null ? 12'h0 : data_phase.address));
          if (data_phase != null) data_phase.finish();
          if (address_phase != null) address_phase.finish();
          data_phase = null;
          address_phase = null;
        end
      end

      #(DRIVE_SKEW_NS);
      drive(address_phase, data_phase);
    end
  endtask


  // Top registers take at most one wait state, subchannel registers 21, so that
  // they end 22 cycles after the address phase.
  localparam int TOP_WAIT_STATES = 1;
  localparam int SUBCHANNEL_WAIT_STATES = 21;

  function automatic void check_wait_states(AhbAccess access, int waits);
    if (access.error) return;
    if (access.address < 12'h100 && waits > TOP_WAIT_STATES) begin
      mismatch($sformatf("AHB: access to top register %03h took %0d wait states", access.address, waits));
    end else if (access.address >= 12'h100 && waits > SUBCHANNEL_WAIT_STATES) begin
      mismatch($sformatf("AHB: access to subchannel register %03h took %0d wait states", access.address, waits));
    end
  endfunction

  task automatic drive(AhbAccess address_phase, AhbAccess data_phase);
    if (address_phase != null) begin
      hsel = 1'b1;
      haddr = address_phase.address;
      htrans = NONSEQ;
      hwrite = address_phase.write;
      hsize = address_phase.size;
    end else begin
      hsel = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
    end
    hwdata = 32'h0;
    if (data_phase != null) begin
      if (data_phase.write) hwdata = data_phase.wdata;
    end
  endtask

endmodule
