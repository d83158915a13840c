// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int PATTERN_BITS = 96;

  logic clock = 1'b0;

  // Chains with their lengths and polarity, and the design in shift mode
  `include "scan_design.svh"

  always #5 clock = ~clock;

  bit pattern [CHAINS][PATTERN_BITS];
  int longest;
  int errors;
  int first_miss [CHAINS];

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      first_miss[chain] = -1;
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1);
      end
    end
    scan_in = '0;
    errors = 0;

    // Each cycle, look at what the last edge shifted out, then offer the next bit.
    // A bit offered in cycle j leaves the chain in cycle j + LENGTH.
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int offered;
        offered = cycle - LENGTH[chain];
        if (offered >= 0 && offered < PATTERN_BITS) begin
          if (scan_out[chain] !== (pattern[chain][offered] ^ INVERTS[chain])) begin
            errors++;
            if (first_miss[chain] < 0) begin
              first_miss[chain] = offered;
              $display("chain %0d: bit %0d came out as %b, expected %b", chain, offered,
                       scan_out[chain], pattern[chain][offered] ^ INVERTS[chain]);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
    end

    if (errors == 0) begin
      $display("PASS scan shift: %0d chains, %0d flops on the longest, %0d bits each", CHAINS, longest, PATTERN_BITS);
    end else begin
      $display("FAIL scan shift: %0d wrong bits", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
