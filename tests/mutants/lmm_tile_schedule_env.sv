// Tile behind the sequencer and the feeders
module lmm_tile_schedule_env #(
  parameter int ENGINES = 27
) (
  input  logic        clk,
  input  logic        rst_n,

  // Job FIFO, census and east band, as free inputs
  input  logic        job_valid,
  input  logic [20:0] job_data,
  input  logic [1:0]  patch_full,
  input  logic [1:0]  patch_error,
  input  logic        strip_done,
  input  logic        strip_bad,
  input  logic        order_full,
  input  logic        east_idle,
  input  logic        res_valid,
  input  logic        res_full,
  input  logic        patch_wr_valid,
  input  logic        patch_wr_bank,
  input  logic [6:0]  patch_wr_addr,
  input  logic [47:0] patch_wr_data,
  input  logic        map_wr_valid,
  input  logic [1:0]  map_wr_pair,
  input  logic [7:0]  map_wr_addr,
  input  logic [95:0] map_wr_data,

  // Costs of tile 0
  output logic        cost_valid,
  output logic        cost_first,
  output logic        cost_last,
  output logic [12:0] cost_data
);

  logic             core_rst_n;
  logic             rd_map_valid;
  logic [6:0]       rd_map_row;
  logic [4:0]       rd_map_word;
  logic             rd_map_odd;
  logic             rd_patch_valid;
  logic             rd_patch_bank;
  logic [6:0]       rd_patch_addr;
  logic             rd_patch_swap;
  logic             rd_patch_pass_start;
  logic             rd_patch_pass_end;
  logic             rd_patch_search_start;
  logic             rd_patch_search_end;
  logic [3:0]       stall_tile;
  logic             stall_feeder;
  logic [3:0]       map_valid;
  logic [3:0]       map_odd;
  logic [3:0][95:0] map_code;
  logic             patch_valid;
  logic [47:0]      patch_code;
  logic             patch_swap;
  logic             patch_pass_start;
  logic             patch_pass_end;
  logic             patch_search_start;
  logic             patch_search_end;
  logic             unused_job_pop;
  logic [1:0]       unused_patch_release;
  logic             unused_strip_start;
  logic             unused_order_push;
  logic [11:0]      unused_order_data;
  logic             unused_stall_east;
  logic             unused_strip_flag;
  logic             unused_idle;
  logic [4:0]       unused_scan_out;

  // Reset through the core's reset synchronizer, as in the top
  lmm_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  // Sequencer and feeders as in the top, with scan held off. Free inputs
  // let the stall rise in any cycle, as the tile's port allows.
  lmm_sequencer #(
    .ENGINES(ENGINES)
  ) u_sequencer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .job_valid            (job_valid),
    .job_data             (job_data),
    .job_pop              (unused_job_pop),
    .patch_full           (patch_full),
    .patch_error          (patch_error),
    .patch_release        (unused_patch_release),
    .strip_start          (unused_strip_start),
    .strip_done           (strip_done),
    .strip_bad            (strip_bad),
    .order_push           (unused_order_push),
    .order_data           (unused_order_data),
    .order_full           (order_full),
    .east_idle            (east_idle),
    .res_valid            (res_valid),
    .res_full             (res_full),
    .rd_map_valid         (rd_map_valid),
    .rd_map_row           (rd_map_row),
    .rd_map_word          (rd_map_word),
    .rd_map_odd           (rd_map_odd),
    .rd_patch_valid       (rd_patch_valid),
    .rd_patch_bank        (rd_patch_bank),
    .rd_patch_addr        (rd_patch_addr),
    .rd_patch_swap        (rd_patch_swap),
    .rd_patch_pass_start  (rd_patch_pass_start),
    .rd_patch_pass_end    (rd_patch_pass_end),
    .rd_patch_search_start(rd_patch_search_start),
    .rd_patch_search_end  (rd_patch_search_end),
    .stall_tile           (stall_tile),
    .stall_feeder         (stall_feeder),
    .stall_east           (unused_stall_east),
    .strip_flag           (unused_strip_flag),
    .idle                 (unused_idle)
  );

  lmm_feeder u_feeder (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (1'b0),
    .stall                (stall_feeder),
    .patch_wr_valid       (patch_wr_valid),
    .patch_wr_bank        (patch_wr_bank),
    .patch_wr_addr        (patch_wr_addr),
    .patch_wr_data        (patch_wr_data),
    .map_wr_valid         (map_wr_valid),
    .map_wr_pair          (map_wr_pair),
    .map_wr_addr          (map_wr_addr),
    .map_wr_data          (map_wr_data),
    .rd_map_valid         (rd_map_valid),
    .rd_map_row           (rd_map_row),
    .rd_map_word          (rd_map_word),
    .rd_map_odd           (rd_map_odd),
    .rd_patch_valid       (rd_patch_valid),
    .rd_patch_bank        (rd_patch_bank),
    .rd_patch_addr        (rd_patch_addr),
    .rd_patch_swap        (rd_patch_swap),
    .rd_patch_pass_start  (rd_patch_pass_start),
    .rd_patch_pass_end    (rd_patch_pass_end),
    .rd_patch_search_start(rd_patch_search_start),
    .rd_patch_search_end  (rd_patch_search_end),
    .map_valid            (map_valid),
    .map_odd              (map_odd),
    .map_code             (map_code),
    .patch_valid          (patch_valid),
    .patch_code           (patch_code),
    .patch_swap           (patch_swap),
    .patch_pass_start     (patch_pass_start),
    .patch_pass_end       (patch_pass_end),
    .patch_search_start   (patch_search_start),
    .patch_search_end     (patch_search_end)
  );

  // Tile 0
  lmm_tile u_tile0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (unused_scan_out),
    .stall             (stall_tile[0]),
    .map_valid         (map_valid[0]),
    .map_odd           (map_odd[0]),
    .map_code          (map_code[0]),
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

endmodule
