// Tile with the pass lengths of the schedule
module lmm_tile_pass_env #(
  parameter int ENGINES = 27,
  parameter bit SPACE_ENDS = 1'b1,
  parameter bit REFERENCE = 1'b1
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
  logic [2:0] since_end;
  logic       admitted;
  logic [4:0] unused_scan_out;

  // Reset the tile through the core's reset synchronizer, as in the top
  lmm_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  // Count the cycles since the last pass end entered the tile, up to 7
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      since_end <= 3'd7;
    end else if (!stall) begin
      if (admitted && patch_pass_end) begin
        since_end <= '0;
      end else if (since_end != 3'd7) begin
        since_end <= since_end + 3'd1;
      end
    end
  end

  // In the schedule a pass lasts at least 16 row slots, so a pass end
  // enters at least 7 cycles after the one before. Every other input stays
  // free.
  assign admitted = patch_valid & (!patch_pass_end | !SPACE_ENDS | since_end == 3'd7);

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
    .patch_valid       (admitted),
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

  // Induction lemmas
  // As in the beat environment, a signal that a mutant may change stays out
  // of the compared set, and the lemmas below state when it must agree.
  (* keep *) logic lemma_drain_first;
  (* keep *) logic invariant_holds;

  // A pass end waiting in stage 3 may have loaded its flag early
  assign lemma_drain_first = (u_tile.patch_valid_s3 && u_tile.pass_end_s3) ? 1'b0 : u_tile.drain_first;

  // The pass end reaches the drain counter four cycles after it enters
  // stage 3, so a drain starts only while no pass end waits there
  assign invariant_holds = !REFERENCE || !SPACE_ENDS || (
      (!(u_tile.patch_valid_s3 && u_tile.pass_end_s3) || since_end == 3'd0)
      && (!u_tile.g_group[0].end_s4 || since_end == 3'd1)
      && (!u_tile.g_group[0].end_s5 || since_end == 3'd2)
      && (!u_tile.shadow_load[0] || since_end == 3'd3)
      && (u_tile.drain_count != 5'(ENGINES) || since_end == 3'd4)
      && u_tile.drain_count <= 5'(ENGINES));

endmodule
