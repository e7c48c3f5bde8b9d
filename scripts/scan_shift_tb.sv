// Shifts a pseudo-random pattern through both scan chains of the partition netlist and compares what leaves them.
module scan_shift_tb;

  localparam int EXTRA = 256;  // bits compared after the first one leaves a chain

  logic fclk = 1'b0;
  logic dclk = 1'b0;
  logic scan_en = 1'b1;
  logic [1:0] scan_in = 2'b00;
  wire [1:0] scan_out;

  // Functional inputs stay open: in shift every flop takes its scan input.
  mcdp_subch dut (
    .fclk(fclk),
    .dclk(dclk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [2];
  int cycles;
  int errors = 0;
  int compared [2] = '{0, 0};
  logic [31:0] state [2] = '{32'h1234_5678, 32'h9abc_def0};
  logic sent [2][$];

  // Both chains shift on a common 10 ns period; inputs change on the falling edge.
  always #5 fclk = ~fclk;
  always #5 dclk = ~dclk;

  function automatic logic next_bit(int chain);
    logic feedback;
    feedback = state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0];
    state[chain] = {state[chain][30:0], feedback};
    return feedback;
  endfunction

  initial begin
    if (!$value$plusargs("length0=%d", length[0]) || !$value$plusargs("length1=%d", length[1])) begin
      $fatal(1, "scan: chain lengths +length0= and +length1= are needed");
    end
    cycles = (length[0] > length[1] ? length[0] : length[1]) + EXTRA;

    repeat (cycles) begin
      @(negedge fclk);
      for (int chain = 0; chain < 2; chain++) begin
        // The bit that went in length[chain] edges ago stands at the output now.
        if (sent[chain].size() == length[chain] && compared[chain] < EXTRA) begin
          if (scan_out[chain] !== sent[chain][0]) begin
            if (errors < 10) begin
              $display("scan: chain %0d bit %0d: got %b, expected %b", chain, compared[chain], scan_out[chain], sent[chain][0]);
            end
            errors++;
          end
          compared[chain]++;
          void'(sent[chain].pop_front());
        end
        scan_in[chain] = next_bit(chain);
        sent[chain].push_back(scan_in[chain]);
      end
    end

    for (int chain = 0; chain < 2; chain++) begin
      $display("scan: chain %0d of %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
      if (compared[chain] != EXTRA) begin
        errors++;
      end
    end
    if (errors != 0) begin
      $fatal(1, "scan: FAIL, %0d mismatches", errors);
    end
    $display("scan: PASS");
    $finish;
  end

endmodule
