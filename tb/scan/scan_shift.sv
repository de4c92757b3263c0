// Shift driver and checker that flushes a walking one and an alternating pattern through every chain.
`timescale 1ns/1ps
module scan_shift #(
  parameter int CHAINS = 8
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  `include "chains.svh"

  localparam real HALF_PERIOD_NS = 5.0;   // 10 ns shift clock

  int longest;
  int cycles;
  int failures;
  int measured_length [CHAINS];
  bit measured_parity [CHAINS];
  bit driven [$];

  initial begin
    clock = 1'b0;
    forever #(HALF_PERIOD_NS) clock = ~clock;
  end

  // One shift cycle: scan_in changes on the falling edge and scan_out is
  // read on the next falling edge, after the rising edge has shifted.
  task automatic shift(input bit value);
    scan_in = {CHAINS{value}};
    driven.push_back(value);
    @(negedge clock);
  endtask

  initial begin
    longest = 0;
    failures = 0;
    if (TRACED != CHAINS) begin
      $display("SCAN SHIFT FAIL: %0d chains traced for %0d scan ports", TRACED, CHAINS);
      $fatal(1, "scan shift failed");
    end
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
      measured_length[chain] = -1;
    end
    cycles = longest + 8;
    scan_in = '0;
    @(negedge clock);

    // FILL WITH ZEROS
    repeat (cycles) shift(1'b0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(scan_out[chain])) begin
        $display("scan_shift: chain %0d: scan_out unknown after %0d zeros", chain, cycles);
        failures++;
      end
      measured_parity[chain] = scan_out[chain];
    end

    // WALKING ONE
    shift(1'b1);
    for (int step = 1; step <= cycles; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (scan_out[chain] !== measured_parity[chain]) begin
          if (measured_length[chain] < 0 && scan_out[chain] === !measured_parity[chain]) begin
            measured_length[chain] = step;
          end else begin
            $display("scan_shift: chain %0d: unexpected %b after step %0d of the walking one", chain, scan_out[chain], step);
            failures++;
          end
        end
      end
      shift(1'b0);
    end

    // ALTERNATING PATTERN
    // Pairs of zeros and ones, because a plain 0101 pattern passes a chain
    // that is one flop short with its parity inverted. The pattern runs twice
    // the longest chain, so that every bit that filled a chain also leaves it.
    driven.delete();
    for (int step = 0; step < 2 * cycles; step++) begin
      shift(step[1]);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (driven.size() >= LENGTH[chain]
            && scan_out[chain] !== (driven[driven.size() - LENGTH[chain]] ^ PARITY[chain])) begin
          $display("scan_shift: chain %0d: %b at step %0d of the alternating pattern", chain, scan_out[chain], step);
          failures++;
        end
      end
    end

    // RESULT
    $display("scan_shift: chain  length  expected  parity  expected");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: %5d  %6d  %8d  %6d  %8d%s", chain, measured_length[chain], LENGTH[chain],
        measured_parity[chain], PARITY[chain],
        (measured_length[chain] == LENGTH[chain] && measured_parity[chain] == PARITY[chain]) ? "" : "  MISMATCH");
      if (measured_length[chain] != LENGTH[chain] || measured_parity[chain] != PARITY[chain]) failures++;
    end
    if (failures > 0) begin
      $display("SCAN SHIFT FAIL: %0d mismatches", failures);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, 4 * cycles + 2);
    $finish;
  end

endmodule
