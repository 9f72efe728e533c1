// Feeders in their reset environment
module lmm_feeder_reset_env #(
  parameter bit HOLD_STALL = 1'b1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              stall,
  input  logic              patch_wr_valid,
  input  logic              patch_wr_bank,
  input  logic [6:0]        patch_wr_addr,
  input  logic [47:0]       patch_wr_data,
  input  logic              map_wr_valid,
  input  logic [1:0]        map_wr_pair,
  input  logic [7:0]        map_wr_addr,
  input  logic [95:0]       map_wr_data,
  input  logic              rd_map_valid,
  input  logic [6:0]        rd_map_row,
  input  logic [4:0]        rd_map_word,
  input  logic              rd_map_odd,
  input  logic              rd_patch_valid,
  input  logic              rd_patch_bank,
  input  logic [6:0]        rd_patch_addr,
  input  logic              rd_patch_swap,
  input  logic              rd_patch_pass_start,
  input  logic              rd_patch_pass_end,
  input  logic              rd_patch_search_start,
  input  logic              rd_patch_search_end,
  output logic [3:0]        map_valid,
  output logic [3:0]        map_odd,
  output logic [3:0][95:0]  map_code,
  output logic              patch_valid,
  output logic [47:0]       patch_code,
  output logic              patch_swap,
  output logic              patch_pass_start,
  output logic              patch_pass_end,
  output logic              patch_search_start,
  output logic              patch_search_end
);

  logic core_rst_n;

  // Reset the feeders through the core's reset synchronizer, as in the top,
  // so that every reset spans at least two clock edges
  lmm_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  // Hold stall at 0 during the reset. In the top it comes from the
  // sequencer's stall register, which the same reset clears. Without the
  // hold, a stall may last through a reset.
  lmm_feeder u_feeder (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (1'b0),
    .stall                 (stall & (core_rst_n | !HOLD_STALL)),
    .patch_wr_valid        (patch_wr_valid),
    .patch_wr_bank         (patch_wr_bank),
    .patch_wr_addr         (patch_wr_addr),
    .patch_wr_data         (patch_wr_data),
    .map_wr_valid          (map_wr_valid),
    .map_wr_pair           (map_wr_pair),
    .map_wr_addr           (map_wr_addr),
    .map_wr_data           (map_wr_data),
    .rd_map_valid          (rd_map_valid),
    .rd_map_row            (rd_map_row),
    .rd_map_word           (rd_map_word),
    .rd_map_odd            (rd_map_odd),
    .rd_patch_valid        (rd_patch_valid),
    .rd_patch_bank         (rd_patch_bank),
    .rd_patch_addr         (rd_patch_addr),
    .rd_patch_swap         (rd_patch_swap),
    .rd_patch_pass_start   (rd_patch_pass_start),
    .rd_patch_pass_end     (rd_patch_pass_end),
    .rd_patch_search_start (rd_patch_search_start),
    .rd_patch_search_end   (rd_patch_search_end),
    .map_valid             (map_valid),
    .map_odd               (map_odd),
    .map_code              (map_code),
    .patch_valid           (patch_valid),
    .patch_code            (patch_code),
    .patch_swap            (patch_swap),
    .patch_pass_start      (patch_pass_start),
    .patch_pass_end        (patch_pass_end),
    .patch_search_start    (patch_search_start),
    .patch_search_end      (patch_search_end)
  );

endmodule
