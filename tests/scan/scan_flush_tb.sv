// Scan chain flush bench
module scan_flush_tb;

  // Netlist, chain table and held test inputs
  `include "scan_flush_dut.svh"

  int longest;
  int cycles;
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int failed_chains;

  // Bit t of the pattern for a chain of length n: 0011 repeated for n bits, n zeros, a single one,
  // then zeros; the lone one fixes the length exactly, the 0011 part moves every flop both ways
  function automatic logic pattern(int t, int length);
    if (t < length) begin
      return (t % 4) >= 2;
    end
    return t == 2 * length;
  endfunction

  // Clock, first falling edge at 5
  initial begin
    scan_clock = 1'b1;
    forever #5 scan_clock = ~scan_clock;
  end

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    cycles = 4 * longest + 1;
    scan_in = '0;
    $display("scan_flush: %0d chains, longest %0d flops, shifting %0d cycles", CHAINS, longest, cycles);

    // Check each output against the pattern n cycles back, then drive the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int length = CHAIN_LENGTH[chain];
        automatic logic expected;
        automatic logic actual;
        if (cycle >= length && cycle < 4 * length + 1) begin
          expected = pattern(cycle - length, length) ^ CHAIN_PARITY[chain][0];
          actual = scan_out[CHAIN_INDEX[chain]];
          checked[chain]++;
          if (actual !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
            end
            errors[chain]++;
          end
        end
        scan_in[CHAIN_INDEX[chain]] = pattern(cycle, length);
      end
      if (cycle % 2000 == 0) begin
        $display("scan_flush: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] == 0) begin
        failed_chains++;
        $display("scan_flush: chain %0d FAIL, %0d flops, parity %0d: %0d of %0d bits wrong, first at cycle %0d",
                 CHAIN_INDEX[chain], CHAIN_LENGTH[chain], CHAIN_PARITY[chain], errors[chain], checked[chain],
                 first_error[chain]);
      end else begin
        $display("scan_flush: chain %0d pass, %0d flops, parity %0d, %0d bits checked",
                 CHAIN_INDEX[chain], CHAIN_LENGTH[chain], CHAIN_PARITY[chain], checked[chain]);
      end
    end
    if (failed_chains != 0) begin
      $display("SCAN FLUSH FAIL %0d of %0d chains broken", failed_chains, CHAINS);
    end else begin
      $display("SCAN FLUSH PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
