`timescale 1ns / 1ps

module scan_shift_tb;

  `include "ports.svh"
  `include "chains.svh"

  cdu dut (.*);

  // both clocks shift together at 100 MHz
  always #5 begin
    clk_mesh = ~clk_mesh;
    clk_fabric = ~clk_fabric;
  end

  localparam int EXTRA = 64;

  int longest;
  int cycles;
  bit pattern [CHAINS][];
  bit observed [CHAINS][];
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    cycles = longest + EXTRA;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      observed[chain] = new[cycles];
      foreach (pattern[chain][t]) pattern[chain][t] = 1'($urandom);
    end

    rst_mesh_n = 1'b1;
    rst_fabric_n = 1'b1;
    scan_en = 1'b1;

    // sample each output before driving the next input bit, both on the falling edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk_mesh);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][t] = scan_out[chain];
        scan_in[chain] = pattern[chain][t];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int found;
      mismatches = 0;
      for (int t = LENGTH[chain]; t < cycles; t++) begin
        if (observed[chain][t] != (pattern[chain][t - LENGTH[chain]] ^ INVERTS[chain])) mismatches++;
      end
      if (mismatches == 0) begin
        $display("chain %0d: %0d flops on %s, pattern out after %0d cycles", chain, LENGTH[chain], CLOCK[chain],
                 LENGTH[chain]);
        continue;
      end
      // name the delay and polarity at which the pattern does come out, if any
      found = -1;
      for (int delay = 0; delay <= longest && found < 0; delay++) begin
        for (int inverts = 0; inverts < 2 && found < 0; inverts++) begin
          int wrong;
          wrong = 0;
          for (int t = delay; t < cycles; t++) begin
            if (observed[chain][t] != (pattern[chain][t - delay] ^ 1'(inverts))) wrong++;
          end
          if (wrong == 0) found = 2 * delay + inverts;
        end
      end
      failed++;
      if (found < 0) begin
        $display("FAIL: chain %0d: %0d of %0d bits wrong, and the pattern comes out at no delay", chain,
                 mismatches, cycles - LENGTH[chain]);
      end else begin
        $display("FAIL: chain %0d: pattern out after %0d cycles%s, expected %0d%s", chain, found / 2,
                 found % 2 ? " inverted" : "", LENGTH[chain], INVERTS[chain] ? " inverted" : "");
      end
    end

    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $fatal(1, "scan shift failed");
    $finish;
  end

endmodule
