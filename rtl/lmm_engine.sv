// Offset engine
module lmm_engine (
  input  logic        pop_clk,
  input  logic        cost_clk,
  input  logic        shadow_clk,
  input  logic        rst_n,
  input  logic [23:0] window_low,
  input  logic [23:0] window_high,
  input  logic [47:0] operand,
  input  logic        cost_start,
  input  logic        shadow_load,
  input  logic [12:0] shadow_in,
  output logic [12:0] shadow_out
);

  logic [47:0] difference;
  logic [1:0]  sum3 [16];
  logic [2:0]  sum6 [8];
  logic [3:0]  sum12 [4];
  logic [4:0]  sum24 [2];
  logic [5:0]  sum48;
  logic [5:0]  pop;
  logic [12:0] cost;

  // Compare both codes
  assign difference = operand ^ {window_high, window_low};

  // Count differing bits as a balanced tree
  for (genvar i = 0; i < 16; i++) begin : g_sum3
    assign sum3[i] = {1'b0, difference[3 * i]} + {1'b0, difference[3 * i + 1]} + {1'b0, difference[3 * i + 2]};
  end

  for (genvar i = 0; i < 8; i++) begin : g_sum6
    assign sum6[i] = {1'b0, sum3[2 * i]} + {1'b0, sum3[2 * i + 1]};
  end

  for (genvar i = 0; i < 4; i++) begin : g_sum12
    assign sum12[i] = {1'b0, sum6[2 * i]} + {1'b0, sum6[2 * i + 1]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_sum24
    assign sum24[i] = {1'b0, sum12[2 * i]} + {1'b0, sum12[2 * i + 1]};
  end

  assign sum48 = {1'b0, sum24[0]} + {1'b0, sum24[1]};

  // Popcount register
  always_ff @(posedge pop_clk or negedge rst_n) begin
    if (!rst_n) begin
      pop <= '0;
    end else begin
      pop <= sum48;
    end
  end

  // Cost accumulator
  always_ff @(posedge cost_clk or negedge rst_n) begin
    if (!rst_n) begin
      cost <= '0;
    end else if (cost_start) begin
      cost <= {7'd0, pop};
    end else begin
      cost <= cost + {7'd0, pop};
    end
  end

  // Shadow register and drain
  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_out <= '0;
    end else if (shadow_load) begin
      shadow_out <= cost;
    end else begin
      shadow_out <= shadow_in;
    end
  end

endmodule
