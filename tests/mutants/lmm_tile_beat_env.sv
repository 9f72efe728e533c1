// Tile with the beat shape of the schedule
module lmm_tile_beat_env #(
  parameter int ENGINES = 27,
  parameter bit SHAPE_BEATS = 1'b1,
  parameter bit REFERENCE = 1'b1,
  parameter int COST_GROUP = 3,
  parameter int COST_ENGINE = 0,
  parameter int BEAT_GROUP = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        map_valid,
  input  logic        map_odd,
  input  logic [95:0] map_code,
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
  output logic [12:0] cost_data
);

  logic       core_rst_n;
  logic       beat_before;
  logic       pass_open;
  logic       shaped_swap;
  logic       shaped_pass_start;
  logic [4:0] unused_scan_out;
  logic       primed;
  logic       window_read;
  logic       load_quiet;
  logic [7:0] engine_quiet;
  logic       group_quiet;

  // Reset the tile through the core's reset synchronizer, as in the top
  lmm_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  // Track the beats that the tile takes
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_before <= 1'b0;
      pass_open   <= 1'b0;
    end else if (!stall) begin
      beat_before <= patch_valid;
      if (patch_valid) begin
        pass_open <= 1'b1;
      end
    end
  end

  // In the schedule the beats of a row slot follow one another, the first
  // with a swap, and the first beat after a reset starts a pass. Every other
  // input stays free.
  assign shaped_swap       = patch_swap | (SHAPE_BEATS & patch_valid & !beat_before);
  assign shaped_pass_start = patch_pass_start | (SHAPE_BEATS & patch_valid & !pass_open);

  lmm_tile #(
    .ENGINES(ENGINES)
  ) u_tile (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (1'b0),
    .scan_in           (5'd0),
    .scan_out          (unused_scan_out),
    .stall             (stall),
    .map_valid         (map_valid),
    .map_odd           (map_odd),
    .map_code          (map_code),
    .patch_valid       (patch_valid),
    .patch_code        (patch_code),
    .patch_swap        (shaped_swap),
    .patch_pass_start  (shaped_pass_start),
    .patch_pass_end    (patch_pass_end),
    .patch_search_start(patch_search_start),
    .patch_search_end  (patch_search_end),
    .cost_valid        (cost_valid),
    .cost_first        (cost_first),
    .cost_last         (cost_last),
    .cost_data         (cost_data)
  );

  // Induction lemmas
  // The induction of prove_induct.sh takes every signal of the same name in
  // both designs as equal in one cycle and proves it in the next. A signal
  // that a mutant may change stays out of that set, and the lemmas below
  // state when it must still agree. The invariants hold in the reference
  // alone, and the mutant's copy reads 1, so that the induction proves them.

  // Note the first cost load of the group since the reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      primed <= 1'b0;
    end else if (!stall && u_tile.g_group[COST_GROUP].beat_s5) begin
      primed <= 1'b1;
    end
  end

  // Work window positions 20 to 23 are read only by a beat in stage 4 or a
  // shift without a swap
  assign window_read = u_tile.g_group[2].beat_s4 | (u_tile.patch_valid_s3 & ~u_tile.swap_s3);

  // A stale map_valid_s3 shifts zeros into a load window of zeros
  assign load_quiet = u_tile.map_code_s3 == '0 && !u_tile.map_odd_s3 && u_tile.load_code == '0
                      && !u_tile.load_odd;

  // A stale beat_s4 or beat_s5 of the group adds a popcount of zeros to
  // costs of zero
  for (genvar i = 0; i < 8; i++) begin : g_quiet
    assign engine_quiet[i] = u_tile.g_group[BEAT_GROUP].g_engine[i].u_engine.pop == '0
                             && u_tile.g_group[BEAT_GROUP].g_engine[i].u_engine.cost == '0;
  end

  assign group_quiet = &engine_quiet && u_tile.g_group[BEAT_GROUP].operand == '0
                       && u_tile.work_code[8 * BEAT_GROUP + 8:8 * BEAT_GROUP] == '0;

  (* keep *) logic            lemma_map_valid;
  (* keep *) logic            lemma_beat_s4;
  (* keep *) logic            lemma_beat_s5;
  (* keep *) logic            lemma_load_odd;
  (* keep *) logic [12:0]     lemma_cost;
  (* keep *) logic [3:0][23:0] lemma_window;
  (* keep *) logic            invariant_holds;

  assign lemma_map_valid = load_quiet ? 1'b0 : u_tile.map_valid_s3;
  assign lemma_beat_s4   = group_quiet ? 1'b0 : u_tile.g_group[BEAT_GROUP].beat_s4;
  assign lemma_beat_s5   = &engine_quiet ? 1'b0 : u_tile.g_group[BEAT_GROUP].beat_s5;
  assign lemma_load_odd = (u_tile.load_code == '0) ? 1'b0 : u_tile.load_odd;
  assign lemma_cost     = primed ? u_tile.g_group[COST_GROUP].g_engine[COST_ENGINE].u_engine.cost : '0;
  assign lemma_window   = window_read ? u_tile.work_code[23:20] : '0;

  // Until the group first loads a cost, the first beat of the pass leads
  // its pipeline, and no shadow load can read the cost
  assign invariant_holds = !REFERENCE || !SHAPE_BEATS || (
      beat_before == u_tile.patch_valid_s3
      && (!u_tile.g_group[COST_GROUP].start_s4 || u_tile.g_group[COST_GROUP].beat_s4)
      && (!u_tile.g_group[COST_GROUP].end_s4 || u_tile.g_group[COST_GROUP].beat_s4)
      && (!u_tile.g_group[COST_GROUP].start_s5 || u_tile.g_group[COST_GROUP].beat_s5)
      && (!u_tile.g_group[COST_GROUP].end_s5 || u_tile.g_group[COST_GROUP].beat_s5)
      && (primed || (
          (!u_tile.g_group[COST_GROUP].beat_s5 || u_tile.g_group[COST_GROUP].start_s5)
          && (!u_tile.g_group[COST_GROUP].beat_s4 || u_tile.g_group[COST_GROUP].beat_s5 || u_tile.g_group[COST_GROUP].start_s4)
          && (!u_tile.patch_valid_s3 || u_tile.g_group[COST_GROUP].beat_s4 || u_tile.g_group[COST_GROUP].beat_s5
              || u_tile.pass_start_s3)
          && (pass_open || !(u_tile.patch_valid_s3 || u_tile.g_group[COST_GROUP].beat_s4 || u_tile.g_group[COST_GROUP].beat_s5))
          && (!pass_open || u_tile.patch_valid_s3 || u_tile.g_group[COST_GROUP].beat_s4 || u_tile.g_group[COST_GROUP].beat_s5)
          && !u_tile.shadow_load[COST_GROUP])));

endmodule
