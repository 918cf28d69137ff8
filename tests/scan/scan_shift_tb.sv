// Scan shift through every chain of a stitched netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths and polarities as traced from the netlist's SI pins
  import scan_chains::*;

  localparam real PERIOD = 10.0;   // clk_scan, 100 MHz
  localparam int WALK = 16;        // walking-one start of every pattern
  localparam int MARGIN = 64;

  logic shift_clock = 1'b0;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  scan_design netlist (
    .shift_clock (shift_clock),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  bit pattern [CHAINS][$];
  int longest = 0;
  int seed = 1;
  int position;
  logic expected;
  bit pass;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int early [CHAINS];

  initial begin

    // PATTERNS
    // A walking one, then random bits, for the chain's length plus the margin.
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < LENGTH[chain] + MARGIN; bit_index++)
        pattern[chain].push_back(bit_index < WALK ? bit_index == WALK / 2 : $urandom_range(1));
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
      scan_in[chain] = pattern[chain][0];
    end

    // SHIFT
    // Bit k is driven ahead of rising edge k, so after n edges the chain's
    // output holds bit n - LENGTH, inverted when the chain has an odd number
    // of inverting stages.
    for (int edges = 1; edges <= 2 * longest + MARGIN; edges++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = edges - LENGTH[chain];
        if (position < 0) begin
          // The flops start unknown, so one edge before the first bit can
          // arrive the output must still be unknown. A chain shorter than
          // its trace shows a known bit here.
          if (position == -1 && scan_out[chain] !== 1'bx) begin
            early[chain]++;
            $display("MISMATCH chain %0d: output %b after %0d edges, before the pattern can arrive",
                     chain, scan_out[chain], edges);
          end
        end else if (position < pattern[chain].size()) begin
          expected = pattern[chain][position] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 5)
              $display("MISMATCH chain %0d: output %b after %0d edges, expected %b (bit %0d)",
                       chain, scan_out[chain], edges, expected, position);
          end
        end
        scan_in[chain] = edges < pattern[chain].size() ? pattern[chain][edges] : 1'b0;
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      pass = compared[chain] == LENGTH[chain] + MARGIN && mismatches[chain] == 0 && early[chain] == 0;
      $display("SCAN chain %0d length %0d %s: %0d bits compared, %0d mismatches, %s",
               chain, LENGTH[chain], INVERTED[chain] ? "inverted" : "true", compared[chain],
               mismatches[chain] + early[chain], pass ? "PASS" : "FAIL");
      if (!pass)
        $error("chain %0d does not shift its pattern in %0d cycles", chain, LENGTH[chain]);
    end
    $finish;
  end

endmodule
