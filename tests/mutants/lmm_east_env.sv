// East band with the stall and the cost streams of the schedule
module lmm_east_env #(
  parameter bit REFERENCE = 1'b1,
  parameter bit SHAPE_STREAMS = 1'b1,
  parameter bit TIMED = 1'b1,
  parameter int LEAD = 16,
  parameter int GAP = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             order_push,
  input  logic [11:0]      order_data,
  input  logic             cost_valid,
  input  logic             cost_first,
  input  logic             cost_last,
  input  logic [3:0][12:0] cost_data,
  input  logic             strip_start,
  input  logic             strip_done,
  input  logic             result_ready,
  output logic [63:0]      result_data,
  output logic             result_valid,
  output logic [7:0]       result_gray,
  output logic             result_empty,
  output logic             order_full,
  output logic             east_idle,
  output logic             stall
);

  logic             core_rst_n;
  logic             pushed;
  logic             searched_push;
  logic             strip_active;
  logic             in_stream;
  logic             record_wait;
  logic [2:0]       waiting;
  logic [7:0]       since_push;
  logic [7:0]       since_stream;
  logic             may_start;
  logic             starts;
  logic             streams;
  logic             shaped_valid;
  logic             shaped_first;
  logic             shaped_last;
  logic             tile_valid;
  logic             tile_first;
  logic             tile_last;
  logic [3:0][12:0] tile_data;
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

  // Reset the band through the core's reset synchronizer, as in the top
  lmm_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  // The sequencer's stall register, from a strip load or a result that
  // meets a full queue. A strip load starts only with no search in flight
  // and the east band idle, as the sequencer's start_load requires.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strip_active <= 1'b0;
      stall        <= 1'b0;
    end else begin
      if (strip_start && !stall && !strip_active && east_idle && waiting == '0 && !in_stream) begin
        strip_active <= 1'b1;
      end else if (strip_done) begin
        strip_active <= 1'b0;
      end
      stall <= strip_active | (res_valid & res_full);
    end
  end

  // The sequencer pushes an order only while the queue has room, and a
  // searched order only once the costs of the search before have begun,
  // since it takes the next search at the follow point of the last pass
  assign pushed        = order_push && !order_full && !(order_data[3] && waiting != '0);
  assign searched_push = pushed && order_data[3];

  // Cost streams, one for each searched order, in order, each of two costs
  // or more, since a search has 6 passes of E costs. A search's first
  // cost reaches the band LEAD cycles or more after its order was pushed,
  // and GAP cycles or more after the last cost of the search before, once
  // the fit unit has taken the record of that search. Only cycles without
  // a stall count, since a stall holds the whole schedule.
  assign may_start = waiting != '0 && !in_stream && !record_wait && int'(since_push) >= LEAD
                     && int'(since_stream) >= GAP;
  assign streams   = in_stream || may_start;
  assign shaped_valid = SHAPE_STREAMS ? (cost_valid && streams && (in_stream || cost_first)) : cost_valid;
  assign shaped_first = SHAPE_STREAMS ? (shaped_valid && !in_stream) : (cost_valid && cost_first);
  assign shaped_last  = SHAPE_STREAMS ? (shaped_valid && cost_last && in_stream) : (cost_valid && cost_last);
  assign starts       = !stall && shaped_first;

  // The tile's cost registers, which hold through a stall
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tile_valid <= 1'b0;
      tile_first <= 1'b0;
      tile_last  <= 1'b0;
      tile_data  <= '0;
    end else if (!stall) begin
      tile_valid <= shaped_valid;
      tile_first <= shaped_first;
      tile_last  <= shaped_last;
      if (shaped_valid) begin
        tile_data <= cost_data;
      end
    end
  end

  // Track the streams, and count the cycles without a stall since the last
  // searched order and since the last cost of a stream
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_stream    <= 1'b0;
      record_wait  <= 1'b0;
      waiting      <= '0;
      since_push   <= '0;
      since_stream <= '0;
    end else begin
      if (!stall && shaped_last) begin
        in_stream <= 1'b0;
      end else if (starts) begin
        in_stream <= 1'b1;
      end
      if (!stall && shaped_last) begin
        record_wait <= 1'b1;
      end else if (win_valid && win_ready) begin
        record_wait <= 1'b0;
      end
      if (searched_push && !starts) begin
        waiting <= waiting + 3'd1;
      end else if (starts && !searched_push) begin
        waiting <= waiting - 3'd1;
      end
      if (searched_push) begin
        since_push <= '0;
      end else if (!stall && since_push != 8'hFF) begin
        since_push <= since_push + 8'd1;
      end
      if (in_stream || starts) begin
        since_stream <= '0;
      end else if (!stall && since_stream != 8'hFF) begin
        since_stream <= since_stream + 8'd1;
      end
    end
  end

  // East band, as in the top
  lmm_min u_min (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .stall     (stall),
    .cost_valid(tile_valid),
    .cost_first(tile_first),
    .cost_last (tile_last),
    .cost_data (tile_data),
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
    .order_push(pushed),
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

  // Induction lemmas
  // As in the tile's environments, a signal that a mutant may change stays
  // out of the compared set, and the mutant's copy reads its invariants as
  // 1, so that each becomes a proof goal of the reference's.
  (* keep *) logic invariant_holds;
  logic [2:0] searched_queued;
  logic       fitting;
  logic       in_flight;
  logic       first_held;
  logic       last_held;
  logic       stages_valid;
  logic       flags_valid;
  logic       stream_order;
  logic [2:0] searched_index;
  logic [4:0] fit_cycles;
  logic       stall_next;
  (* keep *) logic lemma_in_first;
  logic       timed_holds;

  // Searched orders in the fit unit's queue, and the place of the first
  always_comb begin
    searched_queued = '0;
    searched_index = 3'd4;
    for (int i = 3; i >= 0; i--) begin
      if (3'(i) < u_fit.order_count && u_fit.order_entry[i][3]) begin
        searched_queued = searched_queued + 3'd1;
        searched_index = 3'(i);
      end
    end
  end

  // Most cycles that the fit unit can have spent on a record, by its state
  always_comb begin
    case (u_fit.state)
      3'd1: fit_cycles = u_fit.axis ? 5'd9 : 5'd1;
      3'd2: fit_cycles = u_fit.axis ? 5'd10 : 5'd2;
      3'd3: fit_cycles = (u_fit.axis ? 5'd11 : 5'd3) + 5'(u_fit.step);
      3'd4: fit_cycles = u_fit.axis ? 5'd16 : 5'd8;
      default: fit_cycles = 5'd17 + 5'(stall);
    endcase
  end

  // The minimum unit's first flag agrees outside a stall. In a stall the
  // tile holds its own flag, which the mutant's copy may have loaded.
  assign lemma_in_first = stall ? 1'b0 : u_min.in_first;
  assign stall_next     = strip_active || (u_fit.res_valid && res_full);

  // A searched order is queued for every search that waits for its costs,
  // for the one whose costs are on their way, and for the one in the fit
  assign fitting      = u_fit.state != 3'd0 && u_fit.head_searched;
  assign stages_valid = tile_valid || u_min.in_valid || u_min.s1_valid;
  assign in_flight    = in_stream || record_wait || stages_valid || u_min.searching || u_min.record_valid;

  // The first and last costs of the search in flight, in the tile's cost
  // register and the minimum unit's first two stages
  assign first_held = (tile_valid && tile_first) || (u_min.in_valid && u_min.in_first)
                      || (u_min.s1_valid && u_min.s1_first);
  assign last_held  = (tile_valid && tile_last) || (u_min.in_valid && u_min.in_last)
                      || (u_min.s1_valid && u_min.s1_last);

  // Flags come only with a cost, and never both on one
  assign flags_valid = (tile_valid || (!tile_first && !tile_last))
                       && (u_min.in_valid || (!u_min.in_first && !u_min.in_last))
                       && (u_min.s1_valid || (!u_min.s1_first && !u_min.s1_last))
                       && !(tile_first && tile_last) && !(u_min.in_first && u_min.in_last)
                       && !(u_min.s1_first && u_min.s1_last);

  // A stream runs from its first cost to its last, and the next one starts
  // only once the stages are empty and the record has been taken. No cost
  // lies ahead of a first one or behind a last one.
  assign stream_order = !(in_stream && record_wait)
      && (in_stream || record_wait || !(stages_valid || u_min.searching || u_min.record_valid))
      && (!in_stream || (!last_held && !u_min.record_valid))
      && (!record_wait || last_held || u_min.record_valid)
      && (!u_min.searching || !first_held)
      && (!u_min.searching || in_stream || (record_wait && !u_min.record_valid))
      && (!(in_stream || record_wait) || u_min.searching || u_min.record_valid || first_held)
      && (!(tile_valid && tile_first) || (!u_min.in_valid && !u_min.s1_valid))
      && (!(u_min.in_valid && u_min.in_first) || !u_min.s1_valid)
      && (!(u_min.in_valid && u_min.in_last) || !tile_valid)
      && (!(u_min.s1_valid && u_min.s1_last) || (!tile_valid && !u_min.in_valid))
      && (!u_min.record_valid || (record_wait && !stages_valid && !u_min.searching));

  assign invariant_holds = !REFERENCE || !SHAPE_STREAMS || (
      int'(searched_queued) >= int'(waiting) + int'(fitting) + int'(in_flight)
      && u_fit.order_count <= 3'd4
      && (!east_idle || u_fit.order_count == '0)
      && waiting <= 3'd1
      && u_fit.state <= 3'd5
      && u_fit.res_valid == (u_fit.state == 3'd5)
      && (u_fit.state == 3'd0 || u_fit.order_count != '0)
      && (u_fit.state == 3'd0 || u_fit.state == 3'd5 || u_fit.head_searched)
      && flags_valid
      && stream_order
      && (!TIMED || timed_holds));

  // With the streams spaced, the fit unit writes a result only within 36
  // cycles of the last cost of a search, or within 9 of the order that the
  // next search waits for, so that no stall begins where the tile's first
  // flag has just changed
  assign timed_holds = (!stall || (u_min.in_first == tile_first && !tile_first))
      && (!(tile_valid && tile_first) || in_stream)
      && (!u_fit.head_valid || u_fit.head_searched || !in_flight)
      && (stall || !stall_next || (!tile_first && !may_start))
      && (!(tile_valid && tile_last) || since_stream == '0)
      && (!(u_min.in_valid && u_min.in_last) || int'(since_stream) <= 1)
      && (!(u_min.s1_valid && u_min.s1_last) || int'(since_stream) <= 2)
      && (!record_wait || int'(since_stream) <= 3)
      && (!fitting || (!in_stream && !record_wait && !stages_valid && int'(since_stream) <= 3 + int'(fit_cycles)))
      && (u_fit.state != 3'd3 || u_fit.step <= 3'd4)
      && (!(u_fit.head_valid && !u_fit.head_searched && waiting != '0)
          || int'(since_push) + 3 * int'(searched_index) <= 9 + int'(u_fit.res_valid) + int'(u_fit.res_valid && stall)
          || int'(since_stream) + 3 * int'(searched_index) <= 36 + int'(u_fit.res_valid) + int'(u_fit.res_valid && stall))
      && (!strip_active || (!in_flight && !fitting && (stall || waiting == '0 || since_push == '0)));

endmodule
