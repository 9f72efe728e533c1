// Two tiles as the minimum unit sees them
module lmm_tile_pair_view #(
  parameter int ENGINES = 27
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        map_valid,
  input  logic        map_odd,
  input  logic [95:0] map_code_first,
  input  logic [95:0] map_code_second,
  input  logic        patch_valid,
  input  logic [47:0] patch_code,
  input  logic        patch_swap,
  input  logic        patch_pass_start,
  input  logic        patch_pass_end,
  input  logic        patch_search_start,
  input  logic        patch_search_end,
  output logic        cost_valid,
  output logic        cost_first,
  output logic        cost_last,
  output logic [12:0] cost_data,
  output logic [12:0] cost_data_second
);

  logic        core_rst_n;
  logic [12:0] second_data;
  logic        unused_valid;
  logic        unused_first;
  logic        unused_last;
  logic [4:0]  unused_scan_first;
  logic [4:0]  unused_scan_second;

  // Reset both tiles through the core's reset synchronizer, as in the top
  lmm_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  // The first tile stands for u_tile0, whose stream flags reach the
  // minimum unit. Both tiles get the same control, as in the top.
  lmm_tile #(
    .ENGINES(ENGINES)
  ) u_first (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (unused_scan_first),
    .stall             (stall),
    .map_valid         (map_valid),
    .map_odd           (map_odd),
    .map_code          (map_code_first),
    .patch_valid       (patch_valid),
    .patch_code        (patch_code),
    .patch_swap        (patch_swap),
    .patch_pass_start  (patch_pass_start),
    .patch_pass_end    (patch_pass_end),
    .patch_search_start(patch_search_start),
    .patch_search_end  (patch_search_end),
    .cost_valid        (cost_valid),
    .cost_first        (cost_first),
    .cost_last         (cost_last),
    .cost_data         (cost_data)
  );

  // The second tile stands for u_tile1 to u_tile3, whose flags are unused
  lmm_tile_second #(
    .ENGINES(ENGINES)
  ) u_second (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (unused_scan_second),
    .stall             (stall),
    .map_valid         (map_valid),
    .map_odd           (map_odd),
    .map_code          (map_code_second),
    .patch_valid       (patch_valid),
    .patch_code        (patch_code),
    .patch_swap        (patch_swap),
    .patch_pass_start  (patch_pass_start),
    .patch_pass_end    (patch_pass_end),
    .patch_search_start(patch_search_start),
    .patch_search_end  (patch_search_end),
    .cost_valid        (unused_valid),
    .cost_first        (unused_first),
    .cost_last         (unused_last),
    .cost_data         (second_data)
  );

  // Show the second tile's cost only where the minimum unit loads it
  assign cost_data_second = cost_valid ? second_data : '0;

endmodule
