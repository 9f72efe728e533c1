// Subpixel fit unit
module lmm_fit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        order_push,
  input  logic [11:0] order_data,
  output logic        order_full,
  input  logic        win_valid,
  output logic        win_ready,
  input  logic [5:0]  win_dx,
  input  logic [4:0]  win_dy,
  input  logic [12:0] win_cost,
  input  logic [12:0] win_left,
  input  logic [12:0] win_right,
  input  logic [12:0] win_up,
  input  logic [12:0] win_down,
  input  logic        win_edge_x,
  input  logic        win_edge_y,
  input  logic        min_busy,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_full,
  output logic        east_idle
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    MAGNITUDE,
    DIVIDE,
    SIGN,
    WRITE
  } state_t;

  // Order queue, head in entry 0
  logic [3:0][11:0] order_entry;
  logic [2:0]       order_count;
  logic [2:0]       order_slot;
  logic             order_pop;
  logic             head_valid;
  logic [7:0]       head_tag;
  logic             head_searched;
  logic             head_strip_error;
  logic             head_frame_error;
  logic             head_origin_error;

  // Fit state
  state_t      state;
  logic        axis;
  logic [2:0]  step;
  logic [5:0]  dx;
  logic [4:0]  dy;
  logic [12:0] cost;
  logic [12:0] minus_x;
  logic [12:0] plus_x;
  logic [12:0] minus_y;
  logic [12:0] plus_y;
  logic        edge_x;
  logic        edge_y;
  logic        plateau_x;
  logic        plateau_y;
  logic [7:0]  sub_x;
  logic [7:0]  sub_y;

  // Divider
  logic [13:0] remainder;
  logic [13:0] divisor;
  logic [13:0] difference;
  logic [4:0]  quotient;
  logic        negative;

  logic        take;
  logic        skip;
  logic [12:0] minus;
  logic [12:0] plus;
  logic [13:0] minus_less_plus;
  logic [14:0] trial;
  logic [7:0]  signed_quotient;

  assign head_valid = order_count != '0;
  assign head_tag = order_entry[0][11:4];
  assign head_searched = order_entry[0][3];
  assign head_strip_error = order_entry[0][2];
  assign head_frame_error = order_entry[0][1];
  assign head_origin_error = order_entry[0][0];

  assign order_full = order_count[2];
  assign order_pop = res_valid && !res_full;

  // Write the new record behind the survivors of a pop
  assign order_slot = order_pop ? order_count - 3'd1 : order_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_entry <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (order_push && (order_slot == 3'(i))) begin
          order_entry[i] <= order_data;
        end else if (order_pop) begin
          order_entry[i] <= order_entry[i+1];
        end
      end
      if (order_push && (order_slot == 3'd3)) begin
        order_entry[3] <= order_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_count <= '0;
    end else if (order_push && !order_pop) begin
      order_count <= order_count + 3'd1;
    end else if (order_pop && !order_push) begin
      order_count <= order_count - 3'd1;
    end
  end

  // The sequencer never pushes into a full queue.
  assert property (@(posedge clk) disable iff (!rst_n) order_push |-> !order_full);

  // Take the record of a searched job
  assign win_ready = (state == IDLE) && head_valid && head_searched;
  assign take = win_valid && win_ready;

  // Select the axis operands
  assign minus = axis ? minus_y : minus_x;
  assign plus = axis ? plus_y : plus_x;
  assign skip = axis ? (edge_y || plateau_y) : (edge_x || plateau_x);
  assign minus_less_plus = {1'b0, minus} - {1'b0, plus};

  // Restore on a negative trial
  assign trial = {remainder, 1'b0} - {1'b0, divisor};

  assign signed_quotient = negative ? 8'd0 - {3'd0, quotient} : {3'd0, quotient};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      axis <= 1'b0;
      step <= '0;
      res_valid <= 1'b0;
      dx <= '0;
      dy <= '0;
      cost <= '0;
      minus_x <= '0;
      plus_x <= '0;
      minus_y <= '0;
      plus_y <= '0;
      edge_x <= 1'b0;
      edge_y <= 1'b0;
      plateau_x <= 1'b0;
      plateau_y <= 1'b0;
      sub_x <= '0;
      sub_y <= '0;
      remainder <= '0;
      divisor <= '0;
      difference <= '0;
      quotient <= '0;
      negative <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (head_valid && !head_searched) begin
            dx <= '0;
            dy <= '0;
            cost <= '0;
            edge_x <= 1'b0;
            edge_y <= 1'b0;
            plateau_x <= 1'b0;
            plateau_y <= 1'b0;
            sub_x <= '0;
            sub_y <= '0;
            res_valid <= 1'b1;
            state <= WRITE;
          end else if (take) begin
            dx <= win_dx;
            dy <= win_dy;
            cost <= win_cost;
            minus_x <= win_left - win_cost;
            plus_x <= win_right - win_cost;
            minus_y <= win_up - win_cost;
            plus_y <= win_down - win_cost;
            edge_x <= win_edge_x;
            edge_y <= win_edge_y;
            plateau_x <= !win_edge_x && (win_right == win_cost);
            plateau_y <= !win_edge_y && (win_down == win_cost);
            axis <= 1'b0;
            state <= SETUP;
          end
        end

        // Skip an axis on its edge or plateau
        SETUP: begin
          if (skip) begin
            if (axis) begin
              sub_y <= '0;
              res_valid <= 1'b1;
              state <= WRITE;
            end else begin
              sub_x <= '0;
              axis <= 1'b1;
            end
          end else begin
            difference <= minus_less_plus;
            divisor <= {1'b0, minus} + {1'b0, plus};
            state <= MAGNITUDE;
          end
        end

        // Split the dividend into sign and magnitude
        MAGNITUDE: begin
          remainder <= difference[13] ? 14'd0 - difference : difference;
          negative <= difference[13];
          quotient <= '0;
          step <= '0;
          state <= DIVIDE;
        end

        // Find five quotient bits, the magnitude being below 32
        DIVIDE: begin
          if (trial[14]) begin
            remainder <= {remainder[12:0], 1'b0};
            quotient <= {quotient[3:0], 1'b0};
          end else begin
            remainder <= trial[13:0];
            quotient <= {quotient[3:0], 1'b1};
          end
          step <= step + 3'd1;
          if (step == 3'd4) begin
            state <= SIGN;
          end
        end

        SIGN: begin
          if (axis) begin
            sub_y <= signed_quotient;
            res_valid <= 1'b1;
            state <= WRITE;
          end else begin
            sub_x <= signed_quotient;
            axis <= 1'b1;
            state <= SETUP;
          end
        end

        WRITE: begin
          if (!res_full) begin
            res_valid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Assemble the result word
  assign res_data = {head_tag, dx, dy, cost, sub_x, sub_y, 9'd0, head_strip_error, head_frame_error, head_origin_error, plateau_y, plateau_x, edge_y, edge_x};

  // Report an idle east band
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_idle <= 1'b1;
    end else begin
      east_idle <= (order_count == '0) && !order_push && !min_busy;
    end
  end

endmodule
