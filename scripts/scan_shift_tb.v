`timescale 1ns/1ps
module scan_shift_tb;

  parameter CHAINS = 8;
  parameter SIGNATURE = 24;            // alternating byte, chain number, its complement
  parameter TAIL = 8;                  // background bits checked after the signature

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // Functional inputs float, because shift must not depend on them.
  `DESIGN dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #5 clk = ~clk;

  // STIMULUS
  // A chain sees its signature from the first edge on and zero after it. Each
  // flop inverts, so the output of a chain of L flops at cycle t is the input
  // of cycle t - L, inverted when L is odd, and unknown before cycle L.
  function stimulus;
    input integer chain;
    input integer cycle;
    reg [SIGNATURE-1:0] signature;
    begin
      signature = {~chain[7:0], chain[7:0], 8'b01010101};
      stimulus = cycle < SIGNATURE ? signature[cycle] : 1'b0;
    end
  endfunction

  integer cycles;
  integer flops;
  integer length [0:CHAINS-1];
  reg done [0:CHAINS-1];
  integer failures = 0;
  integer finished = 0;
  integer total = 0;
  integer shortest;
  integer longest;
  integer cycle;
  integer chain;
  reg expected;

  // SHIFT
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("flops=%d", flops)) begin
      $display("FAIL scan_shift: +cycles and +flops are needed");
      $fatal(1);
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = -1;
      done[chain] = 1'b0;
    end

    for (cycle = 0; cycle < cycles && finished < CHAINS; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = stimulus(chain, cycle);
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (!done[chain] && length[chain] < 0 && scan_out[chain] !== 1'bx && scan_out[chain] !== 1'bz)
          length[chain] = cycle;
        if (!done[chain] && length[chain] >= 0) begin
          expected = stimulus(chain, cycle - length[chain]) ^ (length[chain] % 2 == 1);
          if (scan_out[chain] !== expected) begin
            $display("FAIL chain %0d: scan_out is %b at cycle %0d, expected %b for %0d flops",
                     chain, scan_out[chain], cycle, expected, length[chain]);
            failures = failures + 1;
            done[chain] = 1'b1;
            finished = finished + 1;
          end else if (cycle - length[chain] == SIGNATURE + TAIL - 1) begin
            $display("chain %2d: %0d flops", chain, length[chain]);
            total = total + length[chain];
            done[chain] = 1'b1;
            finished = finished + 1;
          end
        end
      end
      @(posedge clk);
      #1;
    end

    // RESULT
    shortest = cycles;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!done[chain]) begin
        $display("FAIL chain %0d: no signature at scan_out within %0d cycles", chain, cycles);
        failures = failures + 1;
      end else if (length[chain] < shortest)
        shortest = length[chain];
      if (done[chain] && length[chain] > longest)
        longest = length[chain];
    end
    if (failures == 0 && total != flops) begin
      $display("FAIL scan_shift: the chains hold %0d flops of %0d", total, flops);
      failures = failures + 1;
    end
    if (failures > 0) begin
      $display("scan_shift: FAILED with %0d faults", failures);
      $fatal(1);
    end
    $display("scan_shift: passed, %0d chains of %0d to %0d flops, %0d in all", CHAINS, shortest, longest, total);
    $finish;
  end

endmodule
