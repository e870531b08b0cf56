// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps
module scan_shift_tb;
  import scan_chain_pkg::*;

  localparam int PATTERN_BITS = 128;
  localparam realtime SHIFT_PERIOD = 5.0;

  logic              shift_clock = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int                      longest = 0;
  int                      mismatches [CHAINS];
  int                      errors = 0;

  scan_dut dut (.*);

  always #(SHIFT_PERIOD / 2) shift_clock = ~shift_clock;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index += 32)
        pattern[chain][bit_index +: 32] = $urandom;
      mismatches[chain] = 0;
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    end

    // Bit b enters at cycle b and leaves a chain of length L at cycle b + L, inverted if the chain
    // holds an odd number of inverting stages.
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        logic expected;
        bit_index = cycle - CHAIN_LENGTH[chain];
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          expected = pattern[chain][bit_index] ^ CHAIN_INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4)
              $error("chain %0d: bit %0d of the pattern leaves as %b, expected %b", chain, bit_index,
                     scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, CHAIN_LENGTH[chain], mismatches[chain],
                 PATTERN_BITS);
        errors++;
      end
    end
    if (errors == 0)
      $display("SCAN PASS %s: %0d chains, %0d bits through each", DESIGN, CHAINS, PATTERN_BITS);
    else
      $fatal(1, "SCAN FAIL %s: %0d of %0d chains broken", DESIGN, errors, CHAINS);
    $finish;
  end

endmodule
