// Tile reset check in four states

`timescale 1ns/1ps

module hvx_tile_xcheck_tb;
  import hvx_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int WATCH_CYCLES = 64;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [TILE_CHAINS-1:0] scan_in = '0;
  logic [TILE_CHAINS-1:0] scan_out;
  logic hv_in_valid = 1'b0;
  logic [HV_BITS-1:0] hv_in_data = '0;
  logic hv_out_valid;
  logic [HV_BITS-1:0] hv_out_data;
  logic [SLOTS*ACT_BITS-1:0] act_in = '0;
  logic [15:0] flag_out;
  logic ring_out_valid;
  logic [1:0] ring_out_op;
  logic [HOP_BITS-1:0] ring_out_hop;
  logic ring_out_rsp;
  logic [CFG_ADDR_BITS-1:0] ring_out_addr;
  logic [31:0] ring_out_data;
  int errors = 0;

  always #0.34 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  hvx_tile dut (
    .clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(scan_in), .scan_out(scan_out),
    .hv_in_valid(hv_in_valid), .hv_in_data(hv_in_data),
    .hv_out_valid(hv_out_valid), .hv_out_data(hv_out_data),
    .act_in(act_in), .flag_out(flag_out),
    .ring_in_valid(1'b0), .ring_in_op(2'd0), .ring_in_hop(3'd0), .ring_in_rsp(1'b0),
    .ring_in_addr(5'd0), .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid), .ring_out_op(ring_out_op), .ring_out_hop(ring_out_hop),
    .ring_out_rsp(ring_out_rsp), .ring_out_addr(ring_out_addr), .ring_out_data(ring_out_data)
  );

  // Check the control outputs
  task automatic check_controls(input int cycle);
    if ($isunknown(hv_out_valid)) begin
      $error("cycle %0d: hv_out_valid is unknown", cycle);
      errors++;
    end
    if ($isunknown(flag_out)) begin
      $error("cycle %0d: flag_out is unknown (%b)", cycle, flag_out);
      errors++;
    end
    if ($isunknown(ring_out_valid)) begin
      $error("cycle %0d: ring_out_valid is unknown", cycle);
      errors++;
    end
    if ($isunknown(scan_out)) begin
      $error("cycle %0d: scan_out is unknown", cycle);
      errors++;
    end
  endtask

  initial begin
    $display("xcheck: tile, both resets held for %0d ring_clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Release, then watch
    repeat (2) @(posedge clk);
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      check_controls(cycle);
    end
    $display("xcheck: tile, %0d cycles watched, %0d unknown control outputs", WATCH_CYCLES, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end
endmodule
