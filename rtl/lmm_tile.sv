// Offset-engine tile
module lmm_tile #(
  parameter int ENGINES = 27
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,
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

  // Sizes
  localparam int SLOT        = (ENGINES + 19) / 4;
  localparam int LOAD_CODES  = 4 * SLOT;
  localparam int WORK_CODES  = ENGINES + 15;
  localparam int WORK_GATES  = (WORK_CODES + 3) / 4;
  localparam int GROUPS      = (ENGINES + 7) / 8;
  localparam int COUNT_WIDTH = $clog2(ENGINES + 1);

  logic                            map_valid_s3;
  logic                            map_odd_s3;
  logic [3:0][23:0]                map_code_s3;
  logic                            patch_valid_s3;
  logic [47:0]                     patch_code_s3;
  logic                            swap_s3;
  logic                            pass_start_s3;
  logic                            pass_end_s3;
  logic                            search_start_s3;
  logic                            search_end_s3;
  logic                            map_input_clk;
  logic                            patch_input_clk;
  logic [SLOT-1:0]                 load_clk;
  logic [LOAD_CODES-1:0][23:0]     load_code;
  logic                            load_odd;
  logic [WORK_GATES-1:0]           work_clk;
  logic [WORK_CODES-1:0][23:0]     work_code;
  logic [GROUPS-1:0]               shadow_load;
  logic [12:0]                     shadow [ENGINES + 1];
  logic                            pass_search_start;
  logic                            drain_first;
  logic                            drain_last;
  logic [COUNT_WIDTH-1:0]          drain_count;
  logic                            draining;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Input registers, stage 3
  lmm_clock_gate u_map_input_gate (
    .clk        (clk),
    .enable     (map_valid & ~stall),
    .test_enable(scan_en),
    .gated_clk  (map_input_clk)
  );

  lmm_clock_gate u_patch_input_gate (
    .clk        (clk),
    .enable     (patch_valid & ~stall),
    .test_enable(scan_en),
    .gated_clk  (patch_input_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_valid_s3   <= 1'b0;
      patch_valid_s3 <= 1'b0;
    end else if (!stall) begin
      map_valid_s3   <= map_valid;
      patch_valid_s3 <= patch_valid;
    end
  end

  always_ff @(posedge map_input_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_odd_s3  <= 1'b0;
      map_code_s3 <= '0;
    end else begin
      map_odd_s3  <= map_odd;
      map_code_s3 <= map_code;
    end
  end

  // Control flags hold their last beat and are read only with patch_valid_s3
  always_ff @(posedge patch_input_clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_code_s3   <= '0;
      swap_s3         <= 1'b0;
      pass_start_s3   <= 1'b0;
      pass_end_s3     <= 1'b0;
      search_start_s3 <= 1'b0;
      search_end_s3   <= 1'b0;
    end else begin
      patch_code_s3   <= patch_code;
      swap_s3         <= patch_swap;
      pass_start_s3   <= patch_pass_start;
      pass_end_s3     <= patch_pass_end;
      search_start_s3 <= patch_search_start;
      search_end_s3   <= patch_search_end;
    end
  end

  // Load window, stage 4
  // Position 0 is the east end beside engine 0. Each beat shifts four codes east.
  for (genvar j = 0; j < SLOT; j++) begin : g_load
    logic [3:0][23:0] codes;
    logic [3:0][23:0] next_codes;

    lmm_clock_gate u_gate (
      .clk        (clk),
      .enable     (map_valid_s3 & ~stall),
      .test_enable(scan_en),
      .gated_clk  (load_clk[j])
    );

    if (j == SLOT - 1) begin : g_west
      assign next_codes = map_code_s3;
    end else begin : g_inner
      assign next_codes = load_code[4 * j + 4 +: 4];
    end

    always_ff @(posedge load_clk[j] or negedge rst_n) begin
      if (!rst_n) begin
        codes <= '0;
      end else begin
        codes <= next_codes;
      end
    end

    assign load_code[4 * j +: 4] = codes;
  end

  // Keep x0 bit 0 of the row in the load window
  always_ff @(posedge load_clk[SLOT - 1] or negedge rst_n) begin
    if (!rst_n) begin
      load_odd <= 1'b0;
    end else begin
      load_odd <= map_odd_s3;
    end
  end

  // Work window
  // A swap beat copies the load window, one code further on for an odd x0, so
  // that engine e always compares positions e and e + 1. Every later beat
  // moves the window two codes toward engine 0.
  for (genvar j = 0; j < WORK_GATES; j++) begin : g_work
    localparam int LOW   = 4 * j;
    localparam int COUNT = (WORK_CODES - LOW < 4) ? WORK_CODES - LOW : 4;

    lmm_clock_gate u_gate (
      .clk        (clk),
      .enable     (patch_valid_s3 & ~stall),
      .test_enable(scan_en),
      .gated_clk  (work_clk[j])
    );

    for (genvar m = 0; m < COUNT; m++) begin : g_code
      localparam int POSITION = LOW + m;

      logic [23:0] code;
      logic [23:0] shifted;

      if (POSITION + 2 < WORK_CODES) begin : g_shift
        assign shifted = work_code[POSITION + 2];
      end else begin : g_end
        // Fill the west end with zeros, which no engine reads
        assign shifted = '0;
      end

      always_ff @(posedge work_clk[j] or negedge rst_n) begin
        if (!rst_n) begin
          code <= '0;
        end else if (swap_s3 && load_odd) begin
          code <= load_code[POSITION + 1];
        end else if (swap_s3) begin
          code <= load_code[POSITION];
        end else begin
          code <= shifted;
        end
      end

      assign work_code[POSITION] = code;
    end
  end

  // Engine groups
  // Each group has its own operand register and copies of the beat control,
  // so that the broadcast and the enables stay local to the group.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = 8 * g;
    localparam int COUNT = (ENGINES - FIRST < 8) ? ENGINES - FIRST : 8;

    logic        operand_clk;
    logic        pop_clk;
    logic        cost_clk;
    logic        shadow_clk;
    logic [47:0] operand;
    logic        beat_s4;
    logic        start_s4;
    logic        end_s4;
    logic        beat_s5;
    logic        start_s5;
    logic        end_s5;

    // Clock gates of the group
    lmm_clock_gate u_operand_gate (
      .clk        (clk),
      .enable     (patch_valid_s3 & ~stall),
      .test_enable(scan_en),
      .gated_clk  (operand_clk)
    );

    lmm_clock_gate u_pop_gate (
      .clk        (clk),
      .enable     (beat_s4 & ~stall),
      .test_enable(scan_en),
      .gated_clk  (pop_clk)
    );

    lmm_clock_gate u_cost_gate (
      .clk        (clk),
      .enable     (beat_s5 & ~stall),
      .test_enable(scan_en),
      .gated_clk  (cost_clk)
    );

    lmm_clock_gate u_shadow_gate (
      .clk        (clk),
      .enable     ((shadow_load[g] | draining) & ~stall),
      .test_enable(scan_en),
      .gated_clk  (shadow_clk)
    );

    // Operand register, stage 4
    always_ff @(posedge operand_clk or negedge rst_n) begin
      if (!rst_n) begin
        operand <= '0;
      end else begin
        operand <= patch_code_s3;
      end
    end

    // Beat control, stages 4 to 6
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beat_s4        <= 1'b0;
        start_s4       <= 1'b0;
        end_s4         <= 1'b0;
        beat_s5        <= 1'b0;
        start_s5       <= 1'b0;
        end_s5         <= 1'b0;
        shadow_load[g] <= 1'b0;
      end else if (!stall) begin
        beat_s4        <= patch_valid_s3;
        start_s4       <= patch_valid_s3 & pass_start_s3;
        end_s4         <= patch_valid_s3 & pass_end_s3;
        beat_s5        <= beat_s4;
        start_s5       <= start_s4;
        end_s5         <= end_s4;
        shadow_load[g] <= end_s5;
      end
    end

    for (genvar i = 0; i < COUNT; i++) begin : g_engine
      lmm_engine u_engine (
        .pop_clk    (pop_clk),
        .cost_clk   (cost_clk),
        .shadow_clk (shadow_clk),
        .rst_n      (rst_n),
        .window_low (work_code[FIRST + i]),
        .window_high(work_code[FIRST + i + 1]),
        .operand    (operand),
        .cost_start (start_s5),
        .shadow_load(shadow_load[g]),
        .shadow_in  (shadow[FIRST + i + 1]),
        .shadow_out (shadow[FIRST + i])
      );
    end
  end

  assign shadow[ENGINES] = '0;

  // Search flags of the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_search_start <= 1'b0;
      drain_first       <= 1'b0;
      drain_last        <= 1'b0;
    end else if (!stall && patch_valid_s3) begin
      if (pass_start_s3) begin
        pass_search_start <= search_start_s3;
      end
      if (pass_end_s3) begin
        drain_first <= pass_search_start;
        drain_last  <= search_end_s3;
      end
    end
  end

  // Drain counter
  // A pass lasts at least 16 S cycles and a drain E cycles, so a shadow load
  // never meets a drain in progress and the search flags hold until it ends.
  assign draining = drain_count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (!stall) begin
      if (shadow_load[0]) begin
        drain_count <= COUNT_WIDTH'(ENGINES);
      end else if (draining) begin
        drain_count <= drain_count - 1'b1;
      end
    end
  end

  // Cost outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
      cost_first <= 1'b0;
      cost_last  <= 1'b0;
      cost_data  <= '0;
    end else if (!stall) begin
      cost_valid <= draining;
      cost_first <= drain_first && drain_count == COUNT_WIDTH'(ENGINES);
      cost_last  <= drain_last && drain_count == COUNT_WIDTH'(1);
      if (draining) begin
        cost_data <= shadow[0];
      end
    end
  end

endmodule
