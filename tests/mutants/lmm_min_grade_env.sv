// Minimum unit of the 150 MHz grade with the cost stream of the schedule,
// in which each search's first cost carries the first flag
module lmm_min_grade_env #(
  parameter bit REFERENCE = 1'b1,
  // 0 leaves the first flag free, as a check that the proof needs the shape
  parameter bit SHAPE_FIRST = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stall,
  input  logic             cost_valid,
  input  logic             cost_first,
  input  logic             cost_last,
  input  logic [3:0][12:0] cost_data,
  input  logic             win_ready,
  output logic             win_valid,
  output logic             win_taken,
  output logic [5:0]       win_dx,
  output logic [4:0]       win_dy,
  output logic [12:0]      win_cost,
  output logic [12:0]      win_left,
  output logic [12:0]      win_right,
  output logic [12:0]      win_up,
  output logic [12:0]      win_down,
  output logic             win_edge_x,
  output logic             win_edge_y,
  output logic             busy
);

  logic             core_rst_n;
  logic             closed;
  logic             shaped_valid;
  logic             first_due;
  logic             seen_take;
  logic [5:0]       record_dx;
  logic [4:0]       record_dy;
  logic [12:0]      record_cost;
  logic [12:0]      record_left;
  logic [12:0]      record_right;
  logic [12:0]      record_up;
  logic [12:0]      record_down;
  logic             record_edge_x;
  logic             record_edge_y;

  // Reset the unit through the core's reset synchronizer, as in the top
  lmm_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  // In the schedule the first and last flags come with a cost, and the
  // next search's costs reach the unit only after the fit unit has taken
  // the record of the search before
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      closed <= 1'b0;
    end else if (!stall && shaped_valid && cost_last) begin
      closed <= 1'b1;
    end else if (win_taken) begin
      closed <= 1'b0;
    end
  end

  assign shaped_valid = cost_valid & !closed;

  // The schedule gives the first flag to the first cost after a reset and
  // after each search's last cost, and to no other
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      first_due <= 1'b1;
    end else if (!stall && shaped_valid) begin
      first_due <= cost_last;
    end
  end

  lmm_min u_min (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (1'b0),
    .stall     (stall),
    .cost_valid(shaped_valid),
    .cost_first((SHAPE_FIRST ? first_due : cost_first) & shaped_valid),
    .cost_last (cost_last & shaped_valid),
    .cost_data (cost_data),
    .win_valid (win_valid),
    .win_ready (win_ready),
    .win_dx    (record_dx),
    .win_dy    (record_dy),
    .win_cost  (record_cost),
    .win_left  (record_left),
    .win_right (record_right),
    .win_up    (record_up),
    .win_down  (record_down),
    .win_edge_x(record_edge_x),
    .win_edge_y(record_edge_y),
    .busy      (busy)
  );

  // The fit unit reads the record only in the cycle that takes it
  assign win_taken  = win_valid & win_ready;
  assign win_dx     = win_taken ? record_dx : '0;
  assign win_dy     = win_taken ? record_dy : '0;
  assign win_cost   = win_taken ? record_cost : '0;
  assign win_left   = win_taken ? record_left : '0;
  assign win_right  = win_taken ? record_right : '0;
  assign win_up     = win_taken ? record_up : '0;
  assign win_down   = win_taken ? record_down : '0;
  assign win_edge_x = win_taken & record_edge_x;
  assign win_edge_y = win_taken & record_edge_y;

  // Whether the unit has taken a cost since the reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seen_take <= 1'b0;
    end else if (u_min.advance && u_min.take) begin
      seen_take <= 1'b1;
    end
  end

  // Induction lemmas
  // As in the tile's environments, a signal that a mutant may change stays
  // out of the compared set, and the lemmas below state when it must agree.
  (* keep *) logic [12:0] lemma_best_up;
  (* keep *) logic [2:0]  lemma_best_pass;
  (* keep *) logic        invariant_holds;

  // A cost waiting in stage 1 that will be taken may have written its
  // neighbor above early
  assign lemma_best_up = (u_min.s1_valid && u_min.take) ? '0 : u_min.best_up;

  // The pass of the best cost is read only once a cost has been taken: till
  // then the best tile is 0, so no cost is earlier, and no neighbor below or
  // record waits
  assign lemma_best_pass = seen_take ? u_min.best_pass : '0;

  // Stage 1 without a cost holds one that has been compared, which takes
  // nothing, and a record waits only with both stages empty
  assign invariant_holds = !REFERENCE || (
      (u_min.s1_valid || !u_min.take)
      && (u_min.in_valid || !u_min.in_first)
      && (u_min.s1_valid || !u_min.s1_first)
      && (u_min.in_valid || !u_min.in_last)
      && (u_min.s1_valid || !u_min.s1_last)
      && (!u_min.in_valid || !u_min.in_last || closed)
      && (!u_min.s1_valid || !u_min.s1_last || (closed && !u_min.in_valid))
      && (!closed || !u_min.in_valid || u_min.in_last)
      && (!closed || !u_min.s1_valid || u_min.s1_last || (u_min.in_valid && u_min.in_last))
      && (!u_min.record_valid || (closed && !u_min.s1_valid && !u_min.in_valid))
      && (seen_take || (u_min.best_tile == '0 && !u_min.pending_down && !u_min.record_valid
                        && (!u_min.s1_valid || u_min.s1_first)
                        && (!u_min.in_valid || u_min.in_first || (u_min.s1_valid && u_min.s1_first))
                        && (first_due || (u_min.in_valid && u_min.in_first) || (u_min.s1_valid && u_min.s1_first))
                        && (!first_due || closed || (!u_min.in_valid && !u_min.s1_valid))
                        && (!closed || (u_min.in_valid && u_min.in_first) || (u_min.s1_valid && u_min.s1_first)))));

endmodule
