// Top reset check in four states

`timescale 1ns/1ps

module bolson_hvx_xcheck_tb;
  import hvx_pkg::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 200;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic hv_in_hold;
  logic hv_out_valid;
  logic [HV_BITS-1:0] hv_out_data;
  logic [BYTES-1:0] hv_out_parity;
  logic [15:0] flag [TILES];
  logic ring_req_ready;
  logic ring_rsp_valid;
  logic ring_rsp_error;
  logic [31:0] ring_rsp_rdata;
  logic [SLOTS*ACT_BITS-1:0] act = '0;
  int errors = 0;

  always #0.34 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  bolson_hvx dut (
    .clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out),
    .hv_in_valid(1'b0), .hv_in_data('0), .hv_in_parity('0), .hv_in_hold(hv_in_hold),
    .hv_out_valid(hv_out_valid), .hv_out_data(hv_out_data), .hv_out_parity(hv_out_parity),
    .act_t0(act), .act_t1(act), .act_t2(act), .act_t3(act),
    .act_t4(act), .act_t5(act), .act_t6(act), .act_t7(act),
    .flag_t0(flag[0]), .flag_t1(flag[1]), .flag_t2(flag[2]), .flag_t3(flag[3]),
    .flag_t4(flag[4]), .flag_t5(flag[5]), .flag_t6(flag[6]), .flag_t7(flag[7]),
    .ring_req_valid(1'b0), .ring_req_ready(ring_req_ready), .ring_req_op(2'd0),
    .ring_req_tile(3'd0), .ring_req_addr(5'd0), .ring_req_wdata(32'd0),
    .ring_rsp_valid(ring_rsp_valid), .ring_rsp_error(ring_rsp_error), .ring_rsp_rdata(ring_rsp_rdata)
  );

  // Report an unknown control output
  task automatic expect_known(input string name, input logic [15:0] value, input int cycle);
    if ($isunknown(value)) begin
      $error("cycle %0d: %s is unknown (%b)", cycle, name, value);
      errors++;
    end
  endtask

  initial begin
    $display("xcheck: top, rst_n for %0d clk cycles and ring_rst_n for %0d ring_clk cycles from an unknown start",
             CORE_RESET_CYCLES, RING_RESET_CYCLES);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    // Wait out the synchronizers
    repeat (4) @(posedge ring_clk);
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      expect_known("hv_in_hold", {15'd0, hv_in_hold}, cycle);
      expect_known("hv_out_valid", {15'd0, hv_out_valid}, cycle);
      expect_known("ring_req_ready", {15'd0, ring_req_ready}, cycle);
      expect_known("ring_rsp_valid", {15'd0, ring_rsp_valid}, cycle);
      expect_known("ring_rsp_error", {15'd0, ring_rsp_error}, cycle);
      expect_known("scan_out", {3'd0, scan_out}, cycle);
      for (int tile = 0; tile < TILES; tile++) begin
        expect_known($sformatf("flag_t%0d", tile), flag[tile], cycle);
      end
    end
    if (hv_in_hold !== 1'b1) begin
      $error("hv_in_hold is %b after both resets, expected 1 (drained until released)", hv_in_hold);
      errors++;
    end
    $display("xcheck: top, %0d cycles watched, %0d unknown or wrong control outputs", WATCH_CYCLES, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end
endmodule
