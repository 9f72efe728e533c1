// Result queue
module lmm_result_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  input  logic [63:0] res_data,
  output logic        res_full,
  output logic [63:0] result_data,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [7:0]  result_gray,
  output logic        result_empty
);

  // Second entry behind the output register
  logic [63:0] hold_data;
  logic        hold_valid;

  logic       write;
  logic       load;
  logic [7:0] count;
  logic [7:0] next_count;

  // Report full from the second entry alone, ignoring a pop in the same cycle
  assign res_full = hold_valid;
  assign write = res_valid && !res_full;

  // Load the output register from the port's ready through one gate
  assign load = !result_valid || result_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_data <= '0;
    end else if (load && hold_valid) begin
      result_data <= hold_data;
    end else if (load && write) begin
      result_data <= res_data;
    end
  end

  // Copy every write into the second entry, valid or not, so that result_ready
  // does not reach its 64 enables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_data <= '0;
    end else if (write) begin
      hold_data <= res_data;
    end
  end

  // Occupancy, full and empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      hold_valid <= 1'b0;
      result_empty <= 1'b1;
    end else begin
      if (load) begin
        result_valid <= hold_valid || write;
      end
      hold_valid <= !load && (hold_valid || write);
      result_empty <= load && !hold_valid && !write;
    end
  end

  // Convert the Gray count to binary and step it
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      count[i] = ^(result_gray >> i);
    end
  end

  assign next_count = count + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_gray <= '0;
    end else if (write) begin
      result_gray <= next_count ^ (next_count >> 1);
    end
  end

endmodule
