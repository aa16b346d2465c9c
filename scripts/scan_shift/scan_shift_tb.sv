// Shifts a random pattern through every scan chain of the netlist and compares what comes out.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CYCLES = 2 * LONGEST + 16;

  logic              clk_core = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] unloaded [CYCLES];
  int                failed_chains = 0;
  int                flops;
  int                errors;
  int                unknown;
  logic              bit_out;
  bit                found;

  // Every other input floats, so that no chain can depend on one.
  ilkn_tx dut (
    .clk_core   (clk_core),
    .ring_clk   (1'b0),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 clk_core = ~clk_core;

  // Bit t - length + 1 of the pattern reaches scan_out in cycle t.
  function automatic int mismatches(int chain, int length, bit invert);
    int count = 0;
    for (int t = length - 1; t < CYCLES; t++) begin
      if (unloaded[t][chain] !== (pattern[t - length + 1][chain] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit shifts_like(int chain, int length, bit invert);
    for (int t = length - 1; t < CYCLES; t++) begin
      if (unloaded[t][chain] !== (pattern[t - length + 1][chain] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // SHIFT
  // The pattern changes while the clock is low, and scan_out is read while
  // it is high, so no edge meets a change.
  initial begin
    for (int t = 0; t < CYCLES; t++) begin
      pattern[t] = CHAINS'({$urandom, $urandom});
    end
    for (int t = 0; t < CYCLES; t++) begin
      #2;
      scan_in = pattern[t];
      #5;
      unloaded[t] = scan_out;
      #3;
    end

    // COMPARE
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops = chain_length[chain];
      unknown = 0;
      if (flops == 0) begin
        $display("scan_shift: chain %0d: FAIL, no length from the netlist", chain);
        failed_chains++;
        continue;
      end
      // Icarus misreads $isunknown on a variable bit of an array element,
      // so each bit is copied out first.
      for (int t = flops - 1; t < CYCLES; t++) begin
        bit_out = unloaded[t][chain];
        if ($isunknown(bit_out)) begin
          unknown++;
        end
      end
      errors = mismatches(chain, flops, chain_invert[chain]);
      $display("scan_shift: chain %0d: %0d flops, %0d bits unloaded, %0d mismatches, %0d unknown",
               chain, flops, CYCLES - flops + 1, errors, unknown);
      if (errors > 0) begin
        failed_chains++;
        // Say which length and polarity the chain really shifts with, if any.
        found = 0;
        for (int guess = 1; guess <= CYCLES / 2; guess++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            if (shifts_like(chain, guess, polarity[0])) begin
              $display("scan_shift: chain %0d shifts like %0d flops, %s", chain, guess,
                       polarity ? "inverting" : "not inverting");
              found = 1;
            end
          end
        end
        if (!found) begin
          $display("scan_shift: chain %0d does not carry its own scan_in pattern", chain);
        end
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
