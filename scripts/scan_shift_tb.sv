// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "dut.svh"
  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int REPORT_LIMIT = 5;

  function automatic int longest();
    int result = 0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      if (CHAIN_LENGTH[c] > result) begin
        result = CHAIN_LENGTH[c];
      end
    end
    return result;
  endfunction

  localparam int LONGEST = longest();

  // Both clocks at the shift rate, fabric_clk a quarter period behind
  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #(PERIOD / 4);
    forever #(PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // Build three patterns per chain, each as long as the chain: a walking
  // one, alternating bits and pseudo-random bits
  bit pattern [CHAIN_COUNT][];
  int checked [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];

  initial begin
    int unsigned lfsr;
    if (!$value$plusargs("seed=%d", lfsr)) begin
      lfsr = 1;
    end
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      automatic int length = CHAIN_LENGTH[c];
      pattern[c] = new[3 * length];
      lfsr = lfsr ^ (32'h9E37_79B9 * (c + 1));
      if (lfsr == 0) begin
        lfsr = 1;
      end
      for (int i = 0; i < 3 * length; i++) begin
        if (i < length) begin
          pattern[c][i] = (i == 0);
        end else if (i < 2 * length) begin
          pattern[c][i] = (i - length) % 2;
        end else begin
          lfsr = (lfsr >> 1) ^ ((lfsr & 1) ? 32'h8020_0003 : 32'h0);
          pattern[c][i] = lfsr[0];
        end
      end
    end
  end

  // Shift every chain of one clock: drive on the falling edge, and compare
  // the output of edge n with bit n - length of the pattern
  task automatic shift(input bit fabric);
    int cycles = 4 * LONGEST + 2;
    if (fabric) begin
      @(negedge fabric_clk);
    end else begin
      @(negedge core_clk);
    end
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      if (CHAIN_FABRIC[c] == fabric) begin
        scan_in[CHAIN_PORT[c]] = pattern[c][0];
      end
    end
    for (int n = 1; n <= cycles; n++) begin
      if (fabric) begin
        @(negedge fabric_clk);
      end else begin
        @(negedge core_clk);
      end
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        int length = CHAIN_LENGTH[c];
        int port = CHAIN_PORT[c];
        int index = n - length;
        logic expected;
        if (CHAIN_FABRIC[c] != fabric) begin
          continue;
        end
        if (index >= 0 && index < 3 * length) begin
          expected = pattern[c][index] ^ CHAIN_INVERT[c];
          checked[c]++;
          if (scan_out[port] !== expected) begin
            mismatches[c]++;
            if (mismatches[c] <= REPORT_LIMIT) begin
              $display("MISMATCH chain %0d: edge %0d, pattern bit %0d, expected %b, got %b",
                       port, n, index, expected, scan_out[port]);
            end
          end
        end
        scan_in[port] = (n < 3 * length) ? pattern[c][n] : 1'b0;
      end
    end
  endtask

  initial begin
    automatic int failed = 0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    $display("scan shift: %0d chains, longest %0d, %0d shift cycles", CHAIN_COUNT, LONGEST, 4 * LONGEST + 2);

    // Release the resets, which shift mode does not need, before shifting
    #(3 * PERIOD + 1);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    fork
      shift(1'b0);
      shift(1'b1);
    join

    for (int c = 0; c < CHAIN_COUNT; c++) begin
      $display("chain %2d: length %4d, %0d bits checked, %0d mismatches", CHAIN_PORT[c], CHAIN_LENGTH[c],
               checked[c], mismatches[c]);
      if (checked[c] != 3 * CHAIN_LENGTH[c] || mismatches[c] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan shift failed on %0d of %0d chains", failed, CHAIN_COUNT);
    end else begin
      $display("scan shift passed: %0d chains", CHAIN_COUNT);
    end
    $finish;
  end

endmodule
