// Scan shift testbench; the chain table and the level come from scan_shift_dut.svh
`timescale 1ns/1ps

module scan_shift_tb;
  logic clock = 1'b0;
  always #5 clock = ~clock;

  `include "scan_shift_dut.svh"

  // pattern: a walking one, then a PRBS-31 of its own for each chain
  localparam int WALK = 24;
  bit pattern [CHAINS][CYCLES];
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [30:0] prbs = 31'h2545F491 ^ (31'(chain + 1) * 31'h9E3779B);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < WALK) begin
          pattern[chain][cycle] = (cycle == WALK / 2);
        end else begin
          prbs = {prbs[29:0], prbs[30] ^ prbs[27]};
          pattern[chain][cycle] = prbs[0];
        end
      end
    end
  end

  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int toggles [CHAINS];
  logic last [CHAINS];

  // Inputs change on the falling edge, and scan_out is sampled there too,
  // after the rising edge number `cycle` has shifted every chain.
  initial begin
    automatic int errors = 0;
    scan_in = '0;
    #1;
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          automatic int sent = cycle - LENGTH[chain];
          if (sent >= 0) begin
            automatic logic expected = pattern[chain][sent] ^ INVERT[chain];
            compared[chain]++;
            if ($isunknown(scan_out[chain])) begin
              unknowns[chain]++;
            end else if (scan_out[chain] !== expected) begin
              if (mismatches[chain] < 3)
                $display("scan_shift: chain %0d cycle %0d bit %0d: scan_out %b, expected %b",
                         chain, cycle, sent, scan_out[chain], expected);
              mismatches[chain]++;
            end
            if (compared[chain] > 1 && scan_out[chain] !== last[chain]) toggles[chain]++;
            last[chain] = scan_out[chain];
          end
        end
      end
      if (cycle < CYCLES) begin
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      end
      @(negedge clock);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string verdict = "PASS";
      if (mismatches[chain] || unknowns[chain] || toggles[chain] == 0 || compared[chain] < WALK) begin
        verdict = "FAIL";
        errors++;
      end
      $display("scan_shift: chain %0d length %0d invert %0d: %0d bits, %0d mismatches, %0d unknown, %0d toggles %s",
               chain, LENGTH[chain], INVERT[chain], compared[chain], mismatches[chain], unknowns[chain],
               toggles[chain], verdict);
    end
    if (errors) begin
      $display("scan_shift: FAIL, %0d chains", errors);
      $fatal(1);
    end
    $display("scan_shift: PASS");
    $finish;
  end
endmodule
