// Job FIFO across pclk and clk
module lmm_job_fifo (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        push,
  input  logic [20:0] push_data,
  output logic        full,
  output logic [2:0]  level,

  input  logic        clk,
  input  logic        rst_n,
  output logic        job_valid,
  output logic [20:0] job_data,
  input  logic        job_pop
);

  logic [20:0] entries [4];
  logic [2:0]  write_binary;
  logic [2:0]  write_gray;
  logic [2:0]  write_gray_clk;
  logic [2:0]  read_binary;
  logic [2:0]  read_gray;
  logic [2:0]  read_gray_pclk;
  logic [2:0]  read_binary_pclk;
  logic [2:0]  read_next;
  logic        empty;

  // Write side
  assign full = write_gray == {~read_gray_pclk[2:1], read_gray_pclk[0]};

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      for (int e = 0; e < 4; e++) begin
        entries[e] <= '0;
      end
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push && !full) begin
      entries[write_binary[1:0]] <= push_data;
      write_binary <= write_binary + 1'b1;
      write_gray   <= (write_binary + 1'b1) ^ ((write_binary + 1'b1) >> 1);
    end
  end

  // Count the jobs held, as seen from pclk
  assign read_binary_pclk = {read_gray_pclk[2], read_gray_pclk[2] ^ read_gray_pclk[1], ^read_gray_pclk};
  assign level = write_binary - read_binary_pclk;

  // Pointer crossings
  lmm_sync #(
    .WIDTH (3)
  ) u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_clk)
  );

  lmm_sync #(
    .WIDTH (3)
  ) u_read_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (read_gray),
    .q     (read_gray_pclk)
  );

  // Read side
  assign empty = read_gray == write_gray_clk;
  assign read_next = read_binary + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (job_pop && job_valid) begin
      read_binary <= read_next;
      read_gray   <= read_next ^ (read_next >> 1);
    end
  end

  // Hold the head entry in a clk register, loaded only while the synchronized pointers show it written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_data  <= '0;
    end else if (job_pop && job_valid) begin
      job_valid <= 1'b0;
    end else if (!job_valid && !empty) begin
      job_valid <= 1'b1;
      job_data  <= entries[read_binary[1:0]];
    end
  end

endmodule
