// Job FIFO with the top's reset synchronizers on two clocks
module lmm_job_fifo_reset_env #(
  parameter bit ALLOW_TEST_MODE = 1'b1,
  parameter int MIN_TICKS = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clk_tick,
  input  logic        pclk_tick,
  input  logic        push,
  input  logic [20:0] push_data,
  input  logic        job_pop,
  output logic        full,
  output logic [2:0]  level,
  output logic        job_valid,
  output logic [20:0] job_data
);

  logic       core_clk;
  logic       core_pclk;
  logic       core_rst_n;
  logic       core_rst_n_pclk;
  logic       started = 1'b0;
  logic       held;
  logic [2:0] low_ticks = 3'd0;
  logic       reset_low;
  logic       mode;
  logic       mode_held;

  // The model's clock is finer than both of the top's clocks. Each of them
  // ticks in the cycles that its free enable chooses, together or apart, and
  // a reset may begin or end in any cycle.
  assign core_clk  = clk & clk_tick;
  assign core_pclk = clk & pclk_tick;

  // Take test_mode in the first cycle and hold it, as a static pin
  assign mode = ALLOW_TEST_MODE && (started ? mode_held : test_mode);

  // Start in reset, and keep each pulse of rst_n low for MIN_TICKS pclk
  // edges at least. The specification's shortest reset, four pclk periods,
  // spans three at least.
  assign reset_low = !started || !rst_n || (held && int'(low_ticks) < MIN_TICKS);

  always_ff @(posedge clk) begin
    started   <= 1'b1;
    mode_held <= mode;
    held      <= reset_low;
    if (!reset_low) begin
      low_ticks <= '0;
    end else if (pclk_tick && low_ticks != 3'd7) begin
      low_ticks <= low_ticks + 3'd1;
    end
  end

  // Reset synchronizers of both clocks, as in the top
  lmm_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (!reset_low),
    .test_mode(mode),
    .rst_n_out(core_rst_n)
  );

  lmm_reset_sync u_core_reset_pclk (
    .clk      (core_pclk),
    .rst_n_in (!reset_low),
    .test_mode(mode),
    .rst_n_out(core_rst_n_pclk)
  );

  lmm_job_fifo u_job_fifo (
    .pclk     (core_pclk),
    .prst_n   (core_rst_n_pclk),
    .push     (push),
    .push_data(push_data),
    .full     (full),
    .level    (level),
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .job_valid(job_valid),
    .job_data (job_data),
    .job_pop  (job_pop)
  );

endmodule
