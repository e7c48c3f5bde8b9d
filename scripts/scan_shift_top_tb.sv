// Shifts a pseudo-random pattern through the twelve scan chains of the top netlist and its partitions.
module scan_shift_top_tb;

  localparam int CHAINS = 12;
  localparam int EXTRA = 256;  // bits compared after the first one leaves a chain

  logic fclk = 1'b0;
  logic [3:0] dclk = 4'b0000;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs stay open: in shift every flop takes its scan input.
  mcdp dut (
    .fclk(fclk),
    .dclk0(dclk[0]),
    .dclk1(dclk[1]),
    .dclk2(dclk[2]),
    .dclk3(dclk[3]),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int cycles = 0;
  int errors = 0;
  int compared [CHAINS];
  logic [31:0] state [CHAINS];
  logic sent [CHAINS][$];

  // Every chain shifts on a common 10 ns period; inputs change on the falling edge.
  always #5 fclk = ~fclk;
  always #5 dclk = ~dclk;

  function automatic logic next_bit(int chain);
    logic feedback;
    feedback = state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0];
    state[chain] = {state[chain][30:0], feedback};
    return feedback;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $fatal(1, "scan: chain length +length%0d= is needed", chain);
      end
      if (length[chain] + EXTRA > cycles) begin
        cycles = length[chain] + EXTRA;
      end
      compared[chain] = 0;
      state[chain] = 32'h1234_5678 + 32'(chain) * 32'h0101_0101;
    end

    repeat (cycles) begin
      @(negedge fclk);
      for (int chain = 0; chain < CHAINS; chain++) begin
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

    for (int chain = 0; chain < CHAINS; chain++) begin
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
