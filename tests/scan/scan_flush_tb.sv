// Scan chain flush testbench
`timescale 1ns / 1ps

module scan_flush_tb;

  `include "scan_chains.svh"
  `include "scan_ports.svh"

  localparam int SEGMENT = LONGEST + 16;
  localparam int CYCLES = 3 * SEGMENT + LONGEST;

  wve dut (.*);

  // Shift mode, resets released
  initial begin
    scan_en = 1'b1;
    scan_mode = 1'b1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    scan_in = '0;
    clk = 1'b0;
    hclk = 1'b0;
  end

  // Pattern streams: random, all zeros, all ones, then random again to push the ones out
  logic [CHAIN_COUNT-1:0] stream [CYCLES];
  string segment_name [4] = '{"random", "zeros", "ones", "tail"};

  function automatic int segment_of(int bit_index);
    return bit_index < 3 * SEGMENT ? bit_index / SEGMENT : 3;
  endfunction

  int unsigned seed = 32'h2f6e_5a11;
  int errors [CHAIN_COUNT];
  int checked [CHAIN_COUNT];
  int first_error [CHAIN_COUNT];

  initial begin
    int unsigned state;
    int passed;
    int failed;

    void'($value$plusargs("seed=%d", seed));
    state = seed == 0 ? 1 : seed;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Draw the random segments from a xorshift generator
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      case (segment_of(cycle))
        1: stream[cycle] = '0;
        2: stream[cycle] = '1;
        default: stream[cycle] = state[CHAIN_COUNT-1:0];
      endcase
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
    end
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles of 40 ns, seed %0d",
             CHAIN_COUNT, LONGEST, CYCLES, seed);

    // Shift one bit into every chain each 40 ns
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #5;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int length;
        logic expected;
        length = CHAIN_LENGTH[chain];
        if (!CHAIN_TRACED[chain] || cycle < length) continue;
        expected = stream[cycle - length][chain] ^ CHAIN_INVERT[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0) first_error[chain] = cycle;
          errors[chain]++;
        end
      end
      scan_in = stream[cycle];
      #5 clk = 1'b1;
      #10 hclk = 1'b1;
      #10 clk = 1'b0;
      #10 hclk = 1'b0;
      if (cycle % 500 == 499) $display("scan: %0d of %0d cycles shifted", cycle + 1, CYCLES);
    end

    // Report each chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      string clock;
      clock = chain == HCLK_CHAIN ? "hclk" : "clk";
      if (!CHAIN_TRACED[chain]) begin
        $display("scan: chain %0d (%s): FAIL, not traced", chain, clock);
        failed++;
      end else if (errors[chain] != 0 || checked[chain] == 0) begin
        $display("scan: chain %0d (%s, %0d flops): FAIL, %0d of %0d bits wrong, first at cycle %0d (%s bit %0d)",
                 chain, clock, CHAIN_LENGTH[chain], errors[chain], checked[chain], first_error[chain],
                 segment_name[segment_of(first_error[chain] - CHAIN_LENGTH[chain])],
                 first_error[chain] - CHAIN_LENGTH[chain]);
        failed++;
      end else begin
        $display("scan: chain %0d (%s, %0d flops): pass, %0d bits checked", chain, clock, CHAIN_LENGTH[chain],
                 checked[chain]);
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "scan flush failed");
    $finish;
  end

endmodule
