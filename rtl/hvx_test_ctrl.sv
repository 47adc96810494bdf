// Test control

module hvx_test_ctrl
  import hvx_pkg::*;
(
  input  logic             scan_en,
  input  logic             test_mode,
  output logic [TILES-1:0] tile_scan_en,
  output logic [TILES-1:0] tile_test_mode,
  output logic             top_scan_en,
  output logic             top_test_mode
);

  // Fan out to the tiles
  assign tile_scan_en = {TILES{scan_en}};
  assign tile_test_mode = {TILES{test_mode}};

  // Fan out to the top
  assign top_scan_en = scan_en;
  assign top_test_mode = test_mode;

endmodule
