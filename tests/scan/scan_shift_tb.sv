// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int CHECKED = 128;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Leave the functional inputs open, since every flop takes its scan input in shift
  `SCAN_DUT dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int longest;
  int cycles;
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int misses [CHAINS];

  initial begin
    longest = 0;
    foreach (LENGTH[chain]) longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
    cycles = longest + CHECKED;

    // Draw a pattern for each chain
    foreach (pattern[chain]) begin
      pattern[chain] = new[cycles];
      for (int bit_index = 0; bit_index < cycles; bit_index++) pattern[chain][bit_index] = 1'($urandom);
      $display("scan: chain %0d on %s, %0d flops, %s", chain, CLOCK[chain], LENGTH[chain],
               LENGTH[chain] % 2 ? "inverting" : "not inverting");
    end

    // Shift, both clocks in phase
    // After clock edge n, scan_out shows the bit that entered at edge n - length, inverted
    // once for each flop.
    #(PERIOD_NS);
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][edge_count - 1];
      #(PERIOD_NS / 2);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      ring_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int offset;
        logic expected;
        offset = edge_count - LENGTH[chain];
        if (offset < 0 || checked[chain] == CHECKED) continue;
        expected = pattern[chain][offset] ^ LENGTH[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          misses[chain]++;
          if (misses[chain] <= 4)
            $display("scan: chain %0d after edge %0d reads %b, expected %b", chain, edge_count,
                     scan_out[chain], expected);
        end
      end
      if (edge_count % 1000 == 0) $display("scan: %0d of %0d edges", edge_count, cycles);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d bits checked at edge %0d on, %0d wrong", chain, checked[chain],
               LENGTH[chain], misses[chain]);
      if (checked[chain] != CHECKED || misses[chain] != 0)
        $error("scan: chain %0d failed", chain);
    end
    if (misses.sum() == 0 && checked.sum() == CHAINS * CHECKED) $display("SCAN PASS: %0d chains", CHAINS);
    else $display("SCAN FAIL: %0d wrong bits", misses.sum());
    $finish;
  end

endmodule
