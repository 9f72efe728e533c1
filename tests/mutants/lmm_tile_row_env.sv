// Tile with the row loads of the schedule
module lmm_tile_row_env #(
  parameter int ENGINES = 27,
  parameter int ROW_BEATS = 11,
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
  logic [3:0] map_run;
  logic       admitted;
  logic [4:0] unused_scan_out;
  logic [3:0] filled;
  logic [1:0] streak;

  // Reset the tile through the core's reset synchronizer, as in the top
  lmm_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  // Count the map beats that the tile took in a row, up to 11
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      map_run <= '0;
    end else if (!stall) begin
      if (!map_valid) begin
        map_run <= '0;
      end else if (map_run != 4'd11) begin
        map_run <= map_run + 4'd1;
      end
    end
  end

  // In the schedule the swap beat of a row slot follows the 11 map beats
  // that load its row, in the preload slot or in the slot before. Every
  // other input stays free.
  assign admitted = patch_valid & (!patch_swap | (int'(map_run) >= ROW_BEATS));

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

  // Count the load window's shifts since the reset, up to 8, and in a row,
  // up to 2
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      filled <= '0;
      streak <= '0;
    end else if (!stall) begin
      if (u_tile.map_valid_s3 && filled != 4'd8) begin
        filled <= filled + 4'd1;
      end
      if (!u_tile.map_valid_s3) begin
        streak <= '0;
      end else if (streak != 2'd2) begin
        streak <= streak + 2'd1;
      end
    end
  end

  (* keep *) logic [7:0][3:0][23:0] lemma_load_stale;
  (* keep *) logic [1:0][3:0][23:0] lemma_load_idle;
  (* keep *) logic                  invariant_holds;

  // A block left without a reset moves one block east with each shift, and
  // is gone after 8 shifts
  for (genvar j = 0; j < 8; j++) begin : g_stale
    assign lemma_load_stale[j] = (int'(filled) == 7 - j) ? '0 : u_tile.load_code[4 * j +: 4];
  end

  // A block 1 that shifts without a map beat is loaded again by the next
  // shift, and block 0 by the shift after it
  assign lemma_load_idle[1] = (streak == 2'd0) ? '0 : u_tile.load_code[7:4];
  assign lemma_load_idle[0] = (streak != 2'd2) ? '0 : u_tile.load_code[3:0];

  // The swap beat in stage 3 reads a load window whose blocks all agree
  assign invariant_holds = !REFERENCE || (
      map_run <= 4'd11
      && filled <= 4'd8
      && streak <= 2'd2
      && (u_tile.map_valid_s3 == (map_run != '0))
      && (map_run < 4'd3 || streak == 2'd2)
      && (map_run < 4'd2 || streak != 2'd0)
      && (map_run == '0 || int'(filled) >= ((int'(map_run) < 9) ? int'(map_run) - 1 : 8))
      && (!u_tile.patch_valid_s3 || !u_tile.swap_s3 || ROW_BEATS < 11 || (filled == 4'd8 && streak == 2'd2)));

endmodule
