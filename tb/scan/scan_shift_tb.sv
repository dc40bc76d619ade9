`timescale 1ns / 1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  // the specification's scan limits
  localparam int MAX_LENGTH = 800;
  localparam real BALANCE = 0.05;

  // Each chain's single 1 enters after a fill of zeros that is long enough
  // for any chain within the length limit, so that a chain of the wrong
  // length is still measured. Chain k takes its 1 k cycles after chain 0,
  // and its walking pattern and random bits are its own, so that crossed
  // chains of equal length are told apart.
  localparam int FILL = LONGEST > MAX_LENGTH ? LONGEST : MAX_LENGTH;
  localparam int WALK = FILL + CHAINS + 1;
  localparam int RANDOM = WALK + LONGEST + 4;
  localparam int FLUSH = RANDOM + LONGEST;
  localparam int CYCLES = FLUSH + LONGEST + 1;
  localparam int SHOWN = 4;

  // Every flop is compared with its place in the chains file in the first
  // cycles of the flush. Two flops listed in each other's place hold equal
  // values in a given cycle about half the time, so one look is not enough.
  localparam int LOOKS = 8;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  wire [LONGEST-1:0] state [CHAINS];

  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] response [CYCLES];
  int errors [CHAINS];

  scan_dut u_dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .state    (state)
  );

  function automatic void miss(int chain, string text, bit always_shown = 1'b0);
    if (errors[chain] < SHOWN || always_shown) begin
      $display("chain %0d: %s", chain, text);
    end
    errors[chain]++;
  endfunction

  initial begin
    logic [31:0] random [CHAINS];
    int shortest;
    int failed;

    // stimulus
    for (int chain = 0; chain < CHAINS; chain++) begin
      random[chain] = 32'h9e3779b9 * (chain + 1);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic value;
        value = 1'b0;
        if (cycle == FILL + chain) begin
          value = 1'b1;
        end else if (cycle >= WALK && cycle < RANDOM) begin
          value = ((cycle - WALK + chain) >> 1) & 1;
        end else if (cycle >= RANDOM && cycle < FLUSH) begin
          random[chain] ^= random[chain] << 13;
          random[chain] ^= random[chain] >> 17;
          random[chain] ^= random[chain] << 5;
          value = random[chain][0];
        end
        stimulus[cycle][chain] = value;
      end
    end

    // shift, with scan_en high throughout
    $display("scan shift: %0d chains, %0d cycles at %0.1f ns", CHAINS, CYCLES, SHIFT_PERIOD_NS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(SHIFT_PERIOD_NS / 4);
      response[cycle] = scan_out;
      scan_in = stimulus[cycle];

      // every flop against its place in the chains file
      if (cycle >= FLUSH && cycle < FLUSH + LOOKS) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < LENGTH[chain]; position++) begin
            logic expected;
            expected = stimulus[cycle - 1 - position][chain] ^ FLOP_INVERT[chain][position];
            if (state[chain][position] !== expected) begin
              miss(chain, $sformatf("position %0d holds %b after %0d shifts, expected %b",
                                    position, state[chain][position], cycle, expected));
            end
          end
        end
      end

      #(SHIFT_PERIOD_NS / 4);
      clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2);
      clk = 1'b0;
    end

    // scan_out against scan_in, one chain length earlier
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        logic expected;
        expected = stimulus[cycle - LENGTH[chain]][chain] ^ CHAIN_INVERT[chain];
        if (response[cycle][chain] !== expected) begin
          miss(chain, $sformatf("scan_out %b in cycle %0d, expected %b", response[cycle][chain], cycle, expected));
        end
      end
    end

    // lengths seen and limits
    shortest = LONGEST;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic baseline;
      int seen;
      string verdict;
      baseline = response[FILL + chain][chain];
      seen = -1;
      if (!$isunknown(baseline)) begin
        for (int cycle = FILL + chain + 1; cycle < CYCLES; cycle++) begin
          if (response[cycle][chain] !== baseline) begin
            if (!$isunknown(response[cycle][chain])) begin
              seen = cycle - FILL - chain;
            end
            break;
          end
        end
      end
      if (seen < 0) begin
        miss(chain, $sformatf("the single 1 never came out, chains file gives %0d flops", LENGTH[chain]), 1'b1);
      end else if (seen != LENGTH[chain]) begin
        miss(chain, $sformatf("the single 1 came out after %0d shifts, chains file gives %0d flops",
                              seen, LENGTH[chain]), 1'b1);
      end
      if (LENGTH[chain] > MAX_LENGTH) begin
        miss(chain, $sformatf("%0d flops, more than %0d", LENGTH[chain], MAX_LENGTH), 1'b1);
      end
      if (LENGTH[chain] < shortest) begin
        shortest = LENGTH[chain];
      end
      verdict = errors[chain] == 0 ? "pass" : $sformatf("FAIL (%0d errors)", errors[chain]);
      $display("chain %2d  length %4d  seen %4s  %s  %s", chain, LENGTH[chain],
               seen < 0 ? "-" : $sformatf("%0d", seen), CHAIN_INVERT[chain] ? "inverting    " : "non-inverting", verdict);
      if (errors[chain] != 0) begin
        failed++;
      end
    end
    $display("chains of %0d to %0d flops", shortest, LONGEST);
    if (LONGEST - shortest > BALANCE * LONGEST) begin
      $display("chain lengths %0d to %0d differ by more than %0.0f%%", shortest, LONGEST, 100 * BALANCE);
      failed++;
    end

    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("%0d scan checks failed", failed);
    end
    $finish;
  end

endmodule
