// APB registers
module lmm_apb_regs #(
  parameter int unsigned ENGINES = 27
) (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        core_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  output logic        job_push,
  output logic [20:0] job_push_data,
  input  logic        job_full,
  input  logic [2:0]  job_level,

  input  logic [7:0]  result_gray,
  input  logic        strip_flag,
  input  logic        core_idle
);

  localparam logic [31:0] ID_VALUE = 32'h4C4D_4D01;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'd4, 8'd24, 8'(ENGINES)};

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_JOB = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h005;

  logic        apb_rst_n;
  logic        bus_clear_n;
  logic        psel_q;
  logic        psel_last;
  logic        penable_q;
  logic        pwrite_q;
  logic [9:0]  paddr_q;
  logic [20:0] write_data_q;

  logic        access_start;
  logic        mapped;
  logic        job_write;
  logic        job_refused;
  logic [31:0] read_value;
  logic [31:0] status_value;

  logic [7:0]  result_gray_pclk;
  logic [7:0]  result_gray_last;
  logic [7:0]  result_count;
  logic        strip_flag_pclk;
  logic        strip_flag_last;
  logic        core_idle_pclk;
  logic        done_event;
  logic        strip_event;

  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_clear;
  logic [1:0]  write_low;

  // Asynchronous APB reset
  lmm_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // Carry both edges of presetn into pclk for the synchronous clear. The chain has no reset of its own, since an asynchronous one would skip the synchronizer.
  lmm_sync u_bus_clear (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (bus_clear_n)
  );

  // Bus input registers, with the write data bits in job order. They feed the job push, so presetn clears them synchronously and a push is whole or absent.
  always_ff @(posedge pclk) begin
    if (!bus_clear_n) begin
      psel_q    <= 1'b0;
      psel_last <= 1'b0;
      penable_q <= 1'b0;
      pwrite_q  <= 1'b0;
      paddr_q   <= '0;
      write_data_q <= '0;
    end else begin
      psel_q    <= apb_psel;
      psel_last <= psel_q;
      penable_q <= apb_penable;
      pwrite_q  <= apb_pwrite;
      paddr_q   <= apb_paddr;
      write_data_q <= {apb_pwdata[31:24], apb_pwdata[16], apb_pwdata[5:0], apb_pwdata[13:8]};
    end
  end

  // Start on the registered setup phase, or on an access phase whose setup the clear hid after presetn
  assign access_start = psel_q & (~penable_q | ~psel_last);
  assign mapped = paddr_q <= ADDR_IRQ_ENABLE;
  assign job_write = access_start & pwrite_q & (paddr_q == ADDR_JOB);
  assign job_refused = job_full | ~core_rst_n;

  // Push a job
  assign job_push = job_write & ~job_refused;
  assign job_push_data = write_data_q;

  // Core status receivers, reset by the core reset alone
  lmm_sync #(
    .WIDTH (8)
  ) u_result_sync (
    .clk   (pclk),
    .rst_n (core_rst_n),
    .d     (result_gray),
    .q     (result_gray_pclk)
  );

  // Reset the level receivers to the core's own reset values, so that a reset raises no event
  lmm_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_level_sync (
    .clk   (pclk),
    .rst_n (core_rst_n),
    .d     ({strip_flag, core_idle}),
    .q     ({strip_flag_pclk, core_idle_pclk})
  );

  // Detect the events into registers, so that an rst_n assertion can only drop an event and never make one
  always_ff @(posedge pclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result_gray_last <= '0;
      strip_flag_last  <= 1'b1;
      done_event       <= 1'b0;
      strip_event      <= 1'b0;
    end else begin
      result_gray_last <= result_gray_pclk;
      strip_flag_last  <= strip_flag_pclk;
      done_event       <= result_gray_pclk != result_gray_last;
      strip_event      <= strip_flag_pclk & ~strip_flag_last;
    end
  end

  // Convert the result count to binary
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      result_count[i] = ^(result_gray_pclk >> i);
    end
  end

  // Register file, whose write data bits 1:0 are held in the place of x0 bits 1:0
  assign write_low = write_data_q[7:6];
  assign irq_clear = (access_start && pwrite_q && paddr_q == ADDR_IRQ_STATUS) ? write_low : 2'b00;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {strip_event, done_event};
      if (access_start && pwrite_q && paddr_q == ADDR_IRQ_ENABLE) begin
        irq_enable <= write_low;
      end
    end
  end

  // Read multiplexer
  assign status_value = {16'd0, result_count, 1'b0, core_idle_pclk, strip_flag_pclk, ~core_rst_n, job_full, job_level};

  always_comb begin
    case (paddr_q)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CONFIG:     read_value = CONFIG_VALUE;
      ADDR_STATUS:     read_value = status_value;
      ADDR_IRQ_STATUS: read_value = {30'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {30'd0, irq_enable};
      default:         read_value = '0;
    endcase
  end

  // Respond one cycle after the start
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
      irq         <= 1'b0;
    end else begin
      apb_pready  <= access_start;
      apb_pslverr <= access_start & (~mapped | (job_write & job_refused));
      apb_prdata  <= (access_start && !pwrite_q) ? read_value : '0;
      irq         <= |(irq_status & irq_enable);
    end
  end

endmodule
