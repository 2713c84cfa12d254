// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CHAINS = 19;
  localparam int PATTERN_BITS = 512;
  localparam time HALF_PERIOD = 5ns;

  logic                  clock = 1'b0;
  logic                  scan_en = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  wire  [MAX_CHAINS-1:0] scan_out;

  int chains;
  int length [MAX_CHAINS];
  int longest;
  int cycles;
  bit pattern [MAX_CHAINS][];
  int checked [MAX_CHAINS];
  int wrong [MAX_CHAINS];
  int unknown [MAX_CHAINS];
  int first_wrong [MAX_CHAINS];
  int failed_chains;

  scan_shift_dut dut (
    .clock    (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clocks run at the shift period
  always #(HALF_PERIOD) clock = ~clock;

  initial begin
    // Read the chain lengths
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $fatal(1, "SCAN FAIL no valid +chains= given");
    end
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $fatal(1, "SCAN FAIL no valid +length%0d= given", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = longest + PATTERN_BITS;
    $display("SCAN %0d chains, longest %0d flops, %0d shift cycles", chains, longest, cycles);

    // Draw a pattern for every chain, different in each
    void'($urandom(20261220));
    for (int chain = 0; chain < chains; chain++) begin
      pattern[chain] = new[cycles];
      foreach (pattern[chain][bit_index]) begin
        pattern[chain][bit_index] = $urandom_range(1, 0);
      end
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_wrong[chain] = -1;
    end

    // Shift: drive at the falling edge, and read scan_out there before the next rising edge.
    // A bit driven in cycle t leaves chain c at the falling edge of cycle t + length, inverted
    // once for each flop, because the scan flops have only an inverting output.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < chains; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ length[chain][0];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 1000 == 0) begin
        $display("SCAN cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (wrong[chain] == 0 && checked[chain] == cycles - length[chain]) begin
        $display("SCAN chain %0d pass: %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
      end else begin
        failed_chains++;
        $display("SCAN chain %0d FAIL: %0d flops, %0d of %0d bits wrong (%0d unknown), first at cycle %0d",
                 chain, length[chain], wrong[chain], checked[chain], unknown[chain], first_wrong[chain]);
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL %0d of %0d chains", failed_chains, chains);
    end
    $finish;
  end

endmodule
