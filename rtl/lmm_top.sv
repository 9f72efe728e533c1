// Landmark matcher top level
module lmm_top #(
  parameter int ENGINES = 27
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out,

  // Patch stream
  input  logic [63:0] patch_tdata,
  input  logic        patch_tvalid,
  input  logic        patch_tlast,
  output logic        patch_tready,

  // Strip stream
  input  logic [63:0] strip_tdata,
  input  logic        strip_tvalid,
  input  logic        strip_tlast,
  output logic        strip_tready,

  // Result port
  output logic [63:0] result_data,
  output logic        result_valid,
  input  logic        result_ready,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq
);

  logic             core_rst_n;
  logic             core_rst_n_pclk;

  logic             patch_wr_valid;
  logic             patch_wr_bank;
  logic [6:0]       patch_wr_addr;
  logic [47:0]      patch_wr_data;
  logic             map_wr_valid;
  logic [1:0]       map_wr_pair;
  logic [7:0]       map_wr_addr;
  logic [95:0]      map_wr_data;
  logic [1:0]       patch_full;
  logic [1:0]       patch_error;
  logic [1:0]       patch_release;
  logic             strip_start;
  logic             strip_done;
  logic             strip_bad;

  logic             job_push;
  logic [20:0]      job_push_data;
  logic             job_full;
  logic [2:0]       job_level;
  logic             job_valid;
  logic [20:0]      job_data;
  logic             job_pop;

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
  logic             stall_east;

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

  logic             cost_valid;
  logic             cost_first;
  logic             cost_last;
  logic [3:0][12:0] cost_data;
  logic [3:1]       unused_cost_valid;
  logic [3:1]       unused_cost_first;
  logic [3:1]       unused_cost_last;

  logic             order_push;
  logic [11:0]      order_data;
  logic             order_full;
  logic             east_idle;
  logic             win_valid;
  logic             win_ready;
  logic [5:0]       win_dx;
  logic [4:0]       win_dy;
  logic [12:0]      win_cost;
  logic [12:0]      win_left;
  logic [12:0]      win_right;
  logic [12:0]      win_up;
  logic [12:0]      win_down;
  logic             win_edge_x;
  logic             win_edge_y;
  logic             min_busy;
  logic             res_valid;
  logic [63:0]      res_data;
  logic             res_full;
  logic [7:0]       result_gray;
  logic             result_empty;

  logic             strip_flag;
  logic             sequencer_idle;
  logic             core_idle;
  logic             unused_inputs;

  // Reset synchronizers
  lmm_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  lmm_reset_sync u_core_reset_pclk (
    .clk      (pclk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_pclk)
  );

  // Census band
  lmm_census_patch u_census_patch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .patch_tdata   (patch_tdata),
    .patch_tvalid  (patch_tvalid),
    .patch_tlast   (patch_tlast),
    .patch_tready  (patch_tready),
    .patch_wr_valid(patch_wr_valid),
    .patch_wr_bank (patch_wr_bank),
    .patch_wr_addr (patch_wr_addr),
    .patch_wr_data (patch_wr_data),
    .patch_full    (patch_full),
    .patch_error   (patch_error),
    .patch_release (patch_release)
  );

  lmm_census_strip u_census_strip (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .strip_tdata (strip_tdata),
    .strip_tvalid(strip_tvalid),
    .strip_tlast (strip_tlast),
    .strip_tready(strip_tready),
    .map_wr_valid(map_wr_valid),
    .map_wr_pair (map_wr_pair),
    .map_wr_addr (map_wr_addr),
    .map_wr_data (map_wr_data),
    .strip_start (strip_start),
    .strip_done  (strip_done),
    .strip_bad   (strip_bad)
  );

  // SRAM column and feeder column
  lmm_feeder u_feeder (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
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

  lmm_sequencer #(
    .ENGINES(ENGINES)
  ) u_sequencer (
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
    .stall_east           (stall_east),
    .strip_flag           (strip_flag),
    .idle                 (sequencer_idle)
  );

  // Tile stack, south to north
  // The hardened tile is built with its own default size, so it takes no
  // parameter here, and ENGINES must equal that default. Every tile drains
  // in the same cycles, so the minimum unit takes the stream flags of tile 0
  // alone.
  lmm_tile u_tile0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4:0]),
    .scan_out          (scan_out[4:0]),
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
    .cost_data         (cost_data[0])
  );

  lmm_tile u_tile1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[9:5]),
    .scan_out          (scan_out[9:5]),
    .stall             (stall_tile[1]),
    .map_valid         (map_valid[1]),
    .map_odd           (map_odd[1]),
    .map_code          (map_code[1]),
    .patch_valid       (patch_valid),
    .patch_code        (patch_code),
    .patch_swap        (patch_swap),
    .patch_pass_start  (patch_pass_start),
    .patch_pass_end    (patch_pass_end),
    .patch_search_start(patch_search_start),
    .patch_search_end  (patch_search_end),
    .cost_valid        (unused_cost_valid[1]),
    .cost_first        (unused_cost_first[1]),
    .cost_last         (unused_cost_last[1]),
    .cost_data         (cost_data[1])
  );

  lmm_tile u_tile2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[14:10]),
    .scan_out          (scan_out[14:10]),
    .stall             (stall_tile[2]),
    .map_valid         (map_valid[2]),
    .map_odd           (map_odd[2]),
    .map_code          (map_code[2]),
    .patch_valid       (patch_valid),
    .patch_code        (patch_code),
    .patch_swap        (patch_swap),
    .patch_pass_start  (patch_pass_start),
    .patch_pass_end    (patch_pass_end),
    .patch_search_start(patch_search_start),
    .patch_search_end  (patch_search_end),
    .cost_valid        (unused_cost_valid[2]),
    .cost_first        (unused_cost_first[2]),
    .cost_last         (unused_cost_last[2]),
    .cost_data         (cost_data[2])
  );

  lmm_tile u_tile3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:15]),
    .scan_out          (scan_out[19:15]),
    .stall             (stall_tile[3]),
    .map_valid         (map_valid[3]),
    .map_odd           (map_odd[3]),
    .map_code          (map_code[3]),
    .patch_valid       (patch_valid),
    .patch_code        (patch_code),
    .patch_swap        (patch_swap),
    .patch_pass_start  (patch_pass_start),
    .patch_pass_end    (patch_pass_end),
    .patch_search_start(patch_search_start),
    .patch_search_end  (patch_search_end),
    .cost_valid        (unused_cost_valid[3]),
    .cost_first        (unused_cost_first[3]),
    .cost_last         (unused_cost_last[3]),
    .cost_data         (cost_data[3])
  );

  // Top chains are stitched after placement
  assign scan_out[31:20] = '0;

  // East band
  lmm_min #(
    .ENGINES(ENGINES)
  ) u_min (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .stall     (stall_east),
    .cost_valid(cost_valid),
    .cost_first(cost_first),
    .cost_last (cost_last),
    .cost_data (cost_data),
    .win_valid (win_valid),
    .win_ready (win_ready),
    .win_dx    (win_dx),
    .win_dy    (win_dy),
    .win_cost  (win_cost),
    .win_left  (win_left),
    .win_right (win_right),
    .win_up    (win_up),
    .win_down  (win_down),
    .win_edge_x(win_edge_x),
    .win_edge_y(win_edge_y),
    .busy      (min_busy)
  );

  lmm_fit u_fit (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .order_push(order_push),
    .order_data(order_data),
    .order_full(order_full),
    .win_valid (win_valid),
    .win_ready (win_ready),
    .win_dx    (win_dx),
    .win_dy    (win_dy),
    .win_cost  (win_cost),
    .win_left  (win_left),
    .win_right (win_right),
    .win_up    (win_up),
    .win_down  (win_down),
    .win_edge_x(win_edge_x),
    .win_edge_y(win_edge_y),
    .min_busy  (min_busy),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_full  (res_full),
    .east_idle (east_idle)
  );

  lmm_result_queue u_result_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_full    (res_full),
    .result_data (result_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_gray (result_gray),
    .result_empty(result_empty)
  );

  // Core idle level
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_idle <= 1'b1;
    end else begin
      core_idle <= !job_valid && sequencer_idle && east_idle && result_empty;
    end
  end

  // APB registers and job FIFO
  lmm_apb_regs #(
    .ENGINES(ENGINES)
  ) u_apb_regs (
    .pclk         (pclk),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .core_rst_n   (core_rst_n_pclk),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr[11:2]),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .job_push     (job_push),
    .job_push_data(job_push_data),
    .job_full     (job_full),
    .job_level    (job_level),
    .result_gray  (result_gray),
    .strip_flag   (strip_flag),
    .core_idle    (core_idle)
  );

  lmm_job_fifo u_job_fifo (
    .pclk     (pclk),
    .prst_n   (core_rst_n_pclk),
    .push     (job_push),
    .push_data(job_push_data),
    .full     (job_full),
    .level    (job_level),
    .clk      (clk),
    .rst_n    (core_rst_n),
    .job_valid(job_valid),
    .job_data (job_data),
    .job_pop  (job_pop)
  );

  // Ignored inputs, kept for lint only
  assign unused_inputs = ^{apb_paddr[1:0], scan_in[31:20], unused_cost_valid, unused_cost_first,
                           unused_cost_last};

endmodule
