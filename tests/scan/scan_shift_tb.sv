// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;
  `include "chains.svh"

  // Shift clock of 100 MHz
  localparam real HALF_PERIOD_NS = 5.0;

  // Bits compared on each chain once it is full
  localparam int COMPARED = 256;

  logic clock = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "design.svh"

  always #(HALF_PERIOD_NS) clock = ~clock;

  // Pseudo-random bit of one chain at one cycle, the same on both sides of the chain
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] mix;
    mix = 32'(cycle) * 32'h9e3779b1 ^ 32'(chain + 1) * 32'h85ebca6b;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2c1b3c6d;
    mix = mix ^ (mix >> 12);
    return mix[7];
  endfunction

  int longest;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_cycle [CHAINS];
  logic first_seen [CHAINS];
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_cycle[chain] = -1;
    end
    $display("scan-shift: %0d chains, longest %0d registers, %0d cycles", CHAINS, longest, longest + COMPARED);

    // Assert scan_en with the clock low, then present one bit a cycle on the falling edge
    @(negedge clock);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] == 0 || cycle < LENGTH[chain]) continue;
        compared[chain]++;
        if (scan_out[chain] !== (pattern(chain, cycle - LENGTH[chain]) ^ INVERTING[chain])) begin
          mismatches[chain]++;
          if (first_cycle[chain] < 0) begin
            first_cycle[chain] = cycle;
            first_seen[chain] = scan_out[chain];
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, cycle);
      @(negedge clock);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] == 0) begin
        $display("scan-shift: FAIL chain %0d: no chain traced", chain);
        failed++;
      end else if (mismatches[chain] != 0) begin
        $display("scan-shift: FAIL chain %0d, %0d registers: %0d of %0d bits wrong, first at cycle %0d (read %b)",
                 chain, LENGTH[chain], mismatches[chain], compared[chain], first_cycle[chain], first_seen[chain]);
        failed++;
      end else begin
        $display("scan-shift: PASS chain %0d, %0d registers%s: %0d bits", chain, LENGTH[chain],
                 INVERTING[chain] ? ", inverting" : "", compared[chain]);
      end
    end
    $display("scan-shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $error("scan-shift: %0d chains failed", failed);
    $finish;
  end
endmodule
