// Request driver and response monitor of one mesh port.
module mcdp_tb_mesh
  import mcdp_ref::*;
  import mcdp_tb_env::*;
#(
  parameter int PORT = 0
) (
  input  logic         clock,
  input  logic         reset_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [7:0]   req_id,
  output logic [33:0]  req_addr,
  output logic [1:0]   req_sector,
  output logic [511:0] req_data,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [7:0]   rsp_id,
  input  logic [511:0] rsp_data,
  input  logic         rsp_error
);

  Request current = null;
  longint cycle = 0;
  int reset_low_edges = 0;          // edges before this one with the block reset low

  initial begin
    req_valid = 1'b0;
    req_write = 1'b0;
    req_id = '0;
    req_addr = '0;
    req_sector = 2'b11;
    req_data = '0;
    rsp_ready = 1'b1;
  end

  // EDGE: transfers and checks
  initial begin
    forever begin
      @(posedge clock);
      cycle++;

      if (req_valid) offered_cycles[PORT]++;
      if (req_ready) check_ready_allowed();

      if (req_valid && req_ready) begin
        if (block_reset_low) begin
          $display("NOTE %0.3f ns: port %0d took a request in the edge the block reset was asserted; it is lost", $realtime, PORT);
        end else begin
          board.accept(current, $realtime);
        end
        current = null;
      end

      if (rsp_valid && reset_settled()) mismatch($sformatf("port %0d: rsp_valid is 1 during the block reset", PORT));
      if (rsp_valid && rsp_ready) begin
        if (block_reset_low) $display("NOTE %0.3f ns: port %0d gave a response in the edge the block reset was asserted", $realtime, PORT);
        else board.response(PORT, rsp_id, rsp_data, rsp_error, $realtime);
      end

      reset_low_edges = reset_n ? 0 : reset_low_edges + 1;

      #(DRIVE_SKEW_NS);
      drive();
    end
  end

  // READY DURING RESETS
  // The reset reaches the registers through the synchronizers' last stage, which may change
  // too close to the first edge, so the ports are judged from the third edge of a reset.
  function automatic bit reset_settled();
    return !reset_n && reset_low_edges >= 2;
  endfunction

  task automatic check_ready_allowed();
    if (reset_settled()) begin
      mismatch($sformatf("port %0d: ready is 1 while the block reset is asserted", PORT));
    end
    if (port_disabled_at[PORT] >= 0 && $realtime - port_disabled_at[PORT] > 4.5 * fclk_period_ns) begin
      mismatch($sformatf("port %0d: ready is 1 while the port is disabled", PORT));
    end
    for (int channel = 0; channel < 4; channel++) begin
      if (channel_reset_low[channel] && $realtime - channel_reset_at[channel] > READY_LAG_EDGES * fclk_period_ns) begin
        mismatch($sformatf("port %0d: ready is 1 while channel %0d is in reset", PORT, channel));
      end
    end
  endtask

  // DRIVE
  task automatic drive();
    if (current == null && stimulus[PORT].size() > 0) begin
      current = stimulus[PORT].pop_front();
      current.port = PORT;
    end
    presenting[PORT] = (current != null);
    if (current != null) begin
      req_valid = 1'b1;
      req_write = current.write;
      req_id = current.id;
      req_addr = current.address;
      req_sector = current.sector;
      req_data = current.write ? current.data : random_line();
    end else begin
      req_valid = 1'b0;
    end
    rsp_ready = (random_below(100) < response_ready_pct[PORT]);
  endtask

endmodule
