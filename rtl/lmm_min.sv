// Cost minimum unit
module lmm_min #(
  parameter int ENGINES = 27
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stall,
  input  logic             cost_valid,
  input  logic             cost_first,
  input  logic             cost_last,
  input  logic [3:0][12:0] cost_data,
  output logic             win_valid,
  input  logic             win_ready,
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

  localparam logic [5:0] LAST_DX = 6'(ENGINES - 1);
  localparam logic [2:0] LAST_PASS = 3'd5;
  localparam logic [4:0] LAST_DY = 5'd23;

  // Input registers
  logic             in_valid;
  logic             in_first;
  logic             in_last;
  logic [3:0][12:0] in_cost;

  // Stage 1, winner of the cycle
  logic             s1_valid;
  logic             s1_first;
  logic             s1_last;
  logic [5:0]       s1_dx;
  logic [2:0]       s1_pass;
  logic [3:0][12:0] s1_cost;
  logic [12:0]      s1_best_cost;
  logic [1:0]       s1_best_tile;
  logic [12:0]      s1_left;
  logic [12:0]      s1_up;
  logic [12:0]      s1_down;

  // Stage 2, winner of the search
  logic        searching;
  logic        record_valid;
  logic [12:0] best_cost;
  logic [5:0]  best_dx;
  logic [2:0]  best_pass;
  logic [1:0]  best_tile;
  logic [12:0] best_left;
  logic [12:0] best_right;
  logic [12:0] best_up;
  logic [12:0] best_down;
  logic        pending_right;
  logic        pending_down;

  // Previous pass, tile 3 row
  logic [12:0] row [ENGINES];
  logic [12:0] row_out;

  logic        lt_1_0;
  logic        lt_2_0;
  logic        lt_3_0;
  logic        lt_2_1;
  logic        lt_3_1;
  logic        lt_3_2;
  logic [3:0]  cycle_win;
  logic [12:0] cycle_cost;
  logic [1:0]  cycle_tile;
  logic [12:0] cycle_left;
  logic [12:0] cycle_up;
  logic [12:0] cycle_down;
  logic [5:0]  next_dx;
  logic [2:0]  next_pass;
  logic        advance;
  logic        better;
  logic        equal;
  logic        earlier;
  logic        take;
  logic [12:0] right_cost;
  logic        down_here;

  // Register the tile streams
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
    end else if (!stall) begin
      in_valid <= cost_valid;
      in_first <= cost_first;
      in_last <= cost_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_cost <= '0;
    end else if (!stall && cost_valid) begin
      in_cost <= cost_data;
    end
  end

  // Pairwise compares
  assign lt_1_0 = in_cost[1] < in_cost[0];
  assign lt_2_0 = in_cost[2] < in_cost[0];
  assign lt_3_0 = in_cost[3] < in_cost[0];
  assign lt_2_1 = in_cost[2] < in_cost[1];
  assign lt_3_1 = in_cost[3] < in_cost[1];
  assign lt_3_2 = in_cost[3] < in_cost[2];

  // Pick the least cost, lower tile on ties
  assign cycle_win[0] = !lt_1_0 && !lt_2_0 && !lt_3_0;
  assign cycle_win[1] = lt_1_0 && !lt_2_1 && !lt_3_1;
  assign cycle_win[2] = lt_2_0 && lt_2_1 && !lt_3_2;
  assign cycle_win[3] = lt_3_0 && lt_3_1 && lt_3_2;

  assign cycle_tile[1] = cycle_win[2] || cycle_win[3];
  assign cycle_tile[0] = cycle_win[1] || cycle_win[3];

  assign row_out = row[ENGINES-1];

  // Select the cycle winner and its neighbors
  always_comb begin
    cycle_cost = '0;
    cycle_left = '0;
    for (int t = 0; t < 4; t++) begin
      cycle_cost = cycle_cost | ({13{cycle_win[t]}} & in_cost[t]);
      cycle_left = cycle_left | ({13{cycle_win[t]}} & s1_cost[t]);
    end
  end

  assign cycle_up = ({13{cycle_win[0]}} & row_out)
                  | ({13{cycle_win[1]}} & in_cost[0])
                  | ({13{cycle_win[2]}} & in_cost[1])
                  | ({13{cycle_win[3]}} & in_cost[2]);

  // Leave the tile 3 neighbor below to the next pass
  assign cycle_down = ({13{cycle_win[0]}} & in_cost[1])
                    | ({13{cycle_win[1]}} & in_cost[2])
                    | ({13{cycle_win[2]}} & in_cost[3]);

  // Count the offset of each cost
  always_comb begin
    next_dx = s1_dx + 6'd1;
    next_pass = s1_pass;
    if (in_first) begin
      next_dx = '0;
      next_pass = '0;
    end else if (s1_dx == LAST_DX) begin
      next_dx = '0;
      next_pass = s1_pass + 3'd1;
    end
  end

  // Stage 1 control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
    end else if (!stall) begin
      s1_valid <= in_valid;
      s1_first <= in_first;
      s1_last <= in_last;
    end
  end

  // Stage 1 data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_dx <= '0;
      s1_pass <= '0;
      s1_cost <= '0;
      s1_best_cost <= '0;
      s1_best_tile <= '0;
      s1_left <= '0;
      s1_up <= '0;
      s1_down <= '0;
    end else if (!stall && in_valid) begin
      s1_dx <= next_dx;
      s1_pass <= next_pass;
      s1_cost <= in_cost;
      s1_best_cost <= cycle_cost;
      s1_best_tile <= cycle_tile;
      s1_left <= cycle_left;
      s1_up <= cycle_up;
      s1_down <= cycle_down;
    end
  end

  // Shift the tile 3 row, one pass deep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ENGINES; i++) begin
        row[i] <= '0;
      end
    end else if (!stall && in_valid) begin
      row[0] <= in_cost[3];
      for (int i = 1; i < ENGINES; i++) begin
        row[i] <= row[i-1];
      end
    end
  end

  // Compare with the best so far. An equal cost wins only from a lower tile of
  // the same pass, the one case in which a later cost has the smaller raster index.
  assign advance = !stall && s1_valid;
  assign better = s1_best_cost < best_cost;
  assign equal = s1_best_cost == best_cost;
  assign earlier = (s1_pass == best_pass) && (s1_best_tile < best_tile);
  assign take = s1_first || better || (equal && earlier);

  assign right_cost = s1_cost[best_tile];
  assign down_here = (s1_dx == best_dx) && (s1_pass != best_pass);

  // Track the winner and its pending neighbors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_cost <= '0;
      best_dx <= '0;
      best_pass <= '0;
      best_tile <= '0;
      best_left <= '0;
      best_right <= '0;
      best_up <= '0;
      best_down <= '0;
      pending_right <= 1'b0;
      pending_down <= 1'b0;
    end else if (advance) begin
      if (take) begin
        best_cost <= s1_best_cost;
        best_dx <= s1_dx;
        best_pass <= s1_pass;
        best_tile <= s1_best_tile;
        best_left <= s1_left;
        best_up <= s1_up;
        best_down <= s1_down;
        pending_right <= s1_dx != LAST_DX;
        pending_down <= (s1_best_tile == 2'd3) && (s1_pass != LAST_PASS);
      end else begin
        if (pending_right) begin
          best_right <= right_cost;
          pending_right <= 1'b0;
        end
        if (pending_down && down_here) begin
          best_down <= s1_cost[0];
          pending_down <= 1'b0;
        end
      end
    end
  end

  // Search and record state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      if (advance && s1_first) begin
        searching <= 1'b1;
      end else if (advance && s1_last) begin
        searching <= 1'b0;
      end
      if (advance && s1_last) begin
        record_valid <= 1'b1;
      end else if (win_valid && win_ready) begin
        record_valid <= 1'b0;
      end
    end
  end

  // The tracking registers hold the record, so the next search must not reach
  // them before the fit unit has taken it.
  assert property (@(posedge clk) disable iff (!rst_n) advance && s1_first |-> !record_valid || win_ready);

  // Hide the record in a stall, so that no register changes then
  assign win_valid = record_valid && !stall;
  assign win_dx = best_dx;
  assign win_dy = {best_pass, best_tile};
  assign win_cost = best_cost;
  assign win_left = best_left;
  assign win_right = best_right;
  assign win_up = best_up;
  assign win_down = best_down;
  assign win_edge_x = (best_dx == '0) || (best_dx == LAST_DX);
  assign win_edge_y = (win_dy == '0) || (win_dy == LAST_DY);
  assign busy = in_valid || s1_valid || searching || record_valid;

endmodule
