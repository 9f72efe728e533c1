// Sequencer and feeders with the result writes of the schedule
module lmm_map_command_env #(
  parameter bit SHAPE_RESULTS = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             job_valid,
  input  logic [20:0]      job_data,
  input  logic [1:0]       patch_full,
  input  logic [1:0]       patch_error,
  input  logic             strip_done,
  input  logic             strip_bad,
  input  logic             order_full,
  input  logic             east_idle,
  input  logic             res_valid,
  input  logic             res_full,
  input  logic             patch_wr_valid,
  input  logic             patch_wr_bank,
  input  logic [6:0]       patch_wr_addr,
  input  logic [47:0]      patch_wr_data,
  input  logic             map_wr_valid,
  input  logic [1:0]       map_wr_pair,
  input  logic [7:0]       map_wr_addr,
  input  logic [95:0]      map_wr_data,
  output logic             job_pop,
  output logic [1:0]       patch_release,
  output logic             strip_start,
  output logic             order_push,
  output logic [11:0]      order_data,
  output logic [3:0]       stall_tile,
  output logic             stall_east,
  output logic             strip_flag,
  output logic             idle,
  output logic [3:0]       map_valid,
  output logic [3:0]       map_odd,
  output logic [3:0][95:0] map_code,
  output logic             patch_valid,
  output logic [47:0]      patch_code,
  output logic             patch_swap,
  output logic             patch_pass_start,
  output logic             patch_pass_end,
  output logic             patch_search_start,
  output logic             patch_search_end
);

  logic       core_rst_n;
  logic       last_pass_running;
  logic       shaped_res_valid;
  logic       rd_map_valid;
  logic [6:0] rd_map_row;
  logic [4:0] rd_map_word;
  logic       rd_map_odd;
  logic       rd_patch_valid;
  logic       rd_patch_bank;
  logic [6:0] rd_patch_addr;
  logic       rd_patch_swap;
  logic       rd_patch_pass_start;
  logic       rd_patch_pass_end;
  logic       rd_patch_search_start;
  logic       rd_patch_search_end;
  logic       stall_feeder;

  // Reset both units through the core's reset synchronizer, as in the top
  lmm_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  // Hold the fit unit's result back while a search runs its last pass. Every
  // result written during a search belongs to an order ahead of that search,
  // and the costs of those orders leave the tiles in its first pass.
  assign last_pass_running = u_sequencer.running && u_sequencer.pass_index == 3'd5;
  assign shaped_res_valid  = res_valid && !(SHAPE_RESULTS && last_pass_running);

  lmm_sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .job_valid            (job_valid),
    .job_data             (job_data),
    .job_pop              (job_pop),
    .patch_full           (patch_full),
    .patch_error          (patch_error),
    .patch_release        (patch_release),
    .strip_start          (strip_start),
    .strip_done           (strip_done),
    .strip_bad            (strip_bad),
    .order_push           (order_push),
    .order_data           (order_data),
    .order_full           (order_full),
    .east_idle            (east_idle),
    .res_valid            (shaped_res_valid),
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
    .stall_east           (stall_east),
    .strip_flag           (strip_flag),
    .idle                 (idle)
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

endmodule
