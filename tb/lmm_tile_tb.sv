// Offset-engine tile testbench

module lmm_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Sizes
  localparam int ENGINES = 27;
  localparam int SLOT = (ENGINES + 19) / 4;
  localparam int ROW_CODES = 4 * SLOT;
  localparam int PASSES = 6;
  localparam int SLOTS = 16;
  localparam int PATCH_BEATS = 8;
  localparam int PATCH_CODES = 16;

  // Searches of each part of the run
  localparam int DIRECTED_SEARCHES = 34;
  localparam int RANDOM_SEARCHES = 10;
  localparam int FIRST_LANDING = -2;

  // Drive delay after a rising edge
  localparam real DRIVE_DELAY_NS = 0.2;

  // Clock and controls
  real clk_period_ns = 7.518;
  real watchdog_ns = 2.0e6;
  string test_name = "stalls";
  int unsigned seed = 1;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Tile inputs
  logic stall = 1'b0;
  logic map_valid = 1'b0;
  logic map_odd = 1'b0;
  logic [95:0] map_code = '0;
  logic patch_valid = 1'b0;
  logic [47:0] patch_code = '0;
  logic patch_swap = 1'b0;
  logic patch_pass_start = 1'b0;
  logic patch_pass_end = 1'b0;
  logic patch_search_start = 1'b0;
  logic patch_search_end = 1'b0;

  // Tile outputs
  wire [4:0] scan_out;
  wire cost_valid;
  wire cost_first;
  wire cost_last;
  wire [12:0] cost_data;

  // Tile at its default size, E = 27, as the bench overrides no parameter
  lmm_tile dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           (5'd0),
    .scan_out          (scan_out),
    .stall             (stall),
    .map_valid         (map_valid),
    .map_odd           (map_odd),
    .map_code          (map_code),
    .patch_valid       (patch_valid),
    .patch_code        (patch_code),
    .patch_swap        (patch_swap),
    .patch_pass_start  (patch_pass_start),
    .patch_pass_end    (patch_pass_end),
    .patch_search_start(patch_search_start),
    .patch_search_end  (patch_search_end),
    .cost_valid        (cost_valid),
    .cost_first        (cost_first),
    .cost_last         (cost_last),
    .cost_data         (cost_data)
  );

  // One cycle of the input schedule, as the feeders present it
  typedef struct packed {
    logic        map_valid;
    logic        map_odd;
    logic [95:0] map_code;
    logic        patch_valid;
    logic [47:0] patch_code;
    logic        swap;
    logic        pass_start;
    logic        pass_end;
    logic        search_start;
    logic        search_end;
  } beat_t;

  // Expected cost stream, {first, last, cost}
  typedef logic [14:0] cost_t;

  // Loop bounds as variables, so that Verilator does not unroll the loops
  // that build a search into one very large function
  int pass_count = PASSES;
  int slot_count = SLOTS;
  int row_code_count = ROW_CODES;
  int patch_code_count = PATCH_CODES;
  int engine_count = ENGINES;
  int slot_cycles = SLOT;
  int directed_searches = DIRECTED_SEARCHES;
  int random_searches = RANDOM_SEARCHES;

  // Codes of the search being built
  logic [23:0] patch [SLOTS][PATCH_CODES];
  logic [23:0] rows [PASSES][SLOTS][ROW_CODES];
  logic [23:0] next_row [ROW_CODES];
  bit next_odd;

  // Schedule and scoreboard
  beat_t schedule[$];
  int pass_start_index[$];
  int pass_end_index[$];
  cost_t expected[$];
  longint clk_cycles = 0;
  int costs_checked = 0;
  int stall_cycles = 0;
  int error_count = 0;
  string first_error = "";

  // Stalls that the run applies, as cycles of the schedule
  bit stall_before[int];
  int stall_length[int];

  // Random numbers from one generator, seeded by +seed, as in the top's bench
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_range(int unsigned high, int unsigned low = 0);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + random_state % (high - low + 1);
  endfunction

  function automatic logic [23:0] random_code();
    return 24'(random_range(24'hFF_FFFF));
  endfunction

  // Report progress
  function automatic void note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Report a failure
  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
      $display("BENCH FAIL: %s", message);
    end
    $error("%s", message);
  endfunction

  // Count the differing bits of two codes
  function automatic int distance(logic [23:0] a, logic [23:0] b);
    return $countones(a ^ b);
  endfunction

  // Clock
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period_ns))
      $display("lmm_tile_tb: clk period %0.3f ns", clk_period_ns);
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    clk_cycles++;

  // Schedule building

  // Draw the codes of a new search, and the row that a search which follows
  // it loads in the last slot
  function automatic void draw_search(output bit odd);
    odd = next_odd;
    for (int s = 0; s < slot_count; s++)
      for (int c = 0; c < patch_code_count; c++)
        patch[s][c] = random_code();
    for (int p = 0; p < pass_count; p++)
      for (int s = 0; s < slot_count; s++)
        for (int c = 0; c < row_code_count; c++)
          rows[p][s][c] = (p == 0 && s == 0) ? next_row[c] : random_code();
    next_odd = random_range(1);
    for (int c = 0; c < row_code_count; c++)
      next_row[c] = random_code();
  endfunction

  // A map beat: four codes of a row, the lowest column in bits 23:0
  function automatic logic [95:0] map_beat(logic [23:0] row [ROW_CODES], int beat);
    for (int m = 0; m < 4; m++)
      map_beat[24 * m +: 24] = row[4 * beat + m];
  endfunction

  function automatic logic [95:0] map_beat_of(int pass, int slot, int beat);
    logic [23:0] row [ROW_CODES];
    for (int c = 0; c < row_code_count; c++)
      row[c] = rows[pass][slot][c];
    return map_beat(row, beat);
  endfunction

  // Append the schedule of one search. A search that does not follow another
  // starts with a preload slot. The last slot loads the next search's first
  // row when that search follows.
  function automatic void schedule_search(bit odd, bit preload, bit next_follows);
    beat_t beat;
    if (preload) begin
      for (int b = 0; b < slot_cycles; b++) begin
        beat = '0;
        beat.map_valid = 1'b1;
        beat.map_odd = odd;
        beat.map_code = map_beat_of(0, 0, b);
        schedule.push_back(beat);
      end
    end
    for (int p = 0; p < pass_count; p++) begin
      for (int s = 0; s < slot_count; s++) begin
        for (int b = 0; b < slot_cycles; b++) begin
          beat = '0;
          if (s < SLOTS - 1) begin
            beat.map_valid = 1'b1;
            beat.map_odd = odd;
            beat.map_code = map_beat_of(p, s + 1, b);
          end else if (p < PASSES - 1) begin
            beat.map_valid = 1'b1;
            beat.map_odd = odd;
            beat.map_code = map_beat_of(p + 1, 0, b);
          end else if (next_follows) begin
            beat.map_valid = 1'b1;
            beat.map_odd = next_odd;
            beat.map_code = map_beat(next_row, b);
          end
          if (b < PATCH_BEATS) begin
            beat.patch_valid = 1'b1;
            beat.patch_code = {patch[s][2 * b + 1], patch[s][2 * b]};
            beat.swap = b == 0;
            beat.pass_start = s == 0 && b == 0;
            beat.pass_end = s == SLOTS - 1 && b == PATCH_BEATS - 1;
            beat.search_start = p == 0 && s == 0 && b == 0;
            beat.search_end = p == PASSES - 1 && s == SLOTS - 1 && b == PATCH_BEATS - 1;
            if (beat.pass_start)
              pass_start_index.push_back(schedule.size());
            if (beat.pass_end)
              pass_end_index.push_back(schedule.size());
          end
          schedule.push_back(beat);
        end
      end
    end
  endfunction

  // Expect the costs of every pass of the search, dx = 0 first. Engine e
  // compares patch code (s, c) with row code e + c, one further for odd x0.
  function automatic void expect_search(bit odd);
    int cost;
    for (int p = 0; p < pass_count; p++) begin
      for (int e = 0; e < engine_count; e++) begin
        cost = 0;
        for (int s = 0; s < slot_count; s++)
          for (int c = 0; c < patch_code_count; c++)
            cost += distance(patch[s][c], rows[p][s][e + int'(odd) + c]);
        expected.push_back({p == 0 && e == 0, p == PASSES - 1 && e == ENGINES - 1, 13'(cost)});
      end
    end
  endfunction

  // Idle cycles between searches
  function automatic void schedule_gap(int cycles);
    for (int index = 0; index < cycles; index++)
      schedule.push_back('0);
  endfunction

  // Stalls of LENGTH cycles before the schedule's cycle INDEX
  function automatic void stall_at(int index, int length);
    if (index < 0)
      return;
    stall_before[index] = 1'b1;
    stall_length[index] = length;
  endfunction

  // Driving

  // Present one schedule cycle, or random values during a stall, which the
  // tile must ignore
  task automatic drive(input beat_t beat, input bit stalled);
    #(DRIVE_DELAY_NS);
    stall = stalled;
    if (stalled) begin
      map_valid = random_range(1);
      map_odd = random_range(1);
      map_code = {random_code(), random_code(), random_code(), random_code()};
      patch_valid = random_range(1);
      patch_code = {random_code(), random_code()};
      {patch_swap, patch_pass_start, patch_pass_end, patch_search_start, patch_search_end} = 5'(random_range(31));
    end else begin
      map_valid = beat.map_valid;
      map_odd = beat.map_odd;
      map_code = beat.map_code;
      patch_valid = beat.patch_valid;
      patch_code = beat.patch_code;
      patch_swap = beat.swap;
      patch_pass_start = beat.pass_start;
      patch_pass_end = beat.pass_end;
      patch_search_start = beat.search_start;
      patch_search_end = beat.search_end;
    end
  endtask

  // Run the schedule, with a stall before each chosen cycle and random
  // stalls of the given rate
  task automatic run_schedule(input int random_per_1000);
    int index;
    int length;
    index = 0;
    while (index < schedule.size()) begin
      @(posedge clk);
      length = 0;
      if (stall_before.exists(index)) begin
        length = stall_length[index];
        stall_before.delete(index);
      end else if (random_range(999) < random_per_1000) begin
        length = random_range(6, 1);
      end
      repeat (length) begin
        drive(schedule[index], 1'b1);
        stall_cycles++;
        @(posedge clk);
      end
      drive(schedule[index], 1'b0);
      index++;
    end
    schedule.delete();
    pass_start_index.delete();
    pass_end_index.delete();
  endtask

  // Cost checking
  // A cost counts in a cycle in which the tile's stall is 0, as the minimum
  // unit's input registers take it.
  logic sampled_stall = 1'b0;
  logic sampled_valid = 1'b0;
  logic sampled_first = 1'b0;
  logic sampled_last = 1'b0;
  logic [12:0] sampled_data = '0;

  always @(negedge clk) begin
    sampled_stall = stall;
    sampled_valid = cost_valid;
    sampled_first = cost_first;
    sampled_last = cost_last;
    sampled_data = cost_data;
    if (rst_n === 1'b1 && $isunknown({cost_valid, cost_first, cost_last}))
      fail("a cost output flag is unknown");
  end

  always @(posedge clk) begin
    cost_t wanted;
    if (rst_n === 1'b1 && sampled_stall === 1'b0 && sampled_valid === 1'b1) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected cost %0d", sampled_data));
      end else begin
        wanted = expected.pop_front();
        costs_checked++;
        if ({sampled_first, sampled_last, sampled_data} !== wanted)
          fail($sformatf("cost %0d first %0d last %0d, expected %0d first %0d last %0d",
                         sampled_data, sampled_first, sampled_last, wanted[12:0], wanted[14], wanted[13]));
      end
    end
  end

  // Wait for the drain of every expected cost
  task automatic wait_costs(input int limit_cycles);
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d expected costs never arrived", expected.size()));
      expected.delete();
    end
  endtask

  // Tests

  // Directed stalls, then random stalls. Search n of the directed part has
  // a stall before the cycle LANDING = n - 2 cycles after the first beat of
  // every pass, and another as far after the last beat, so that the first
  // and last beats meet a stall in every stage and every pass, as does the
  // start of each drain. Directed searches alternate between a preload slot
  // and following the search before.
  task automatic test_stalls();
    bit odd;
    bit follows;
    bit next_follows;
    int landing;
    int length;
    next_odd = random_range(1);
    for (int c = 0; c < row_code_count; c++)
      next_row[c] = random_code();

    // Directed stalls on the first and last beats of every pass
    follows = 1'b0;
    for (int n = 0; n < directed_searches; n++) begin
      landing = FIRST_LANDING + n;
      length = 1 + n % 3;
      next_follows = n % 2 == 0 && n < DIRECTED_SEARCHES - 1;
      draw_search(odd);
      schedule_search(odd, !follows, next_follows);
      expect_search(odd);
      foreach (pass_start_index[p])
        stall_at(pass_start_index[p] + landing, length);
      foreach (pass_end_index[p])
        stall_at(pass_end_index[p] + landing, length);
      if (!next_follows)
        schedule_gap(3 + n % 5);
      note($sformatf("search %0d: x0 parity %0d, stalls of %0d cycles %0d cycles after the first and last beat of each pass",
                     n, odd, length, landing));
      run_schedule(0);
      follows = next_follows;
    end
    wait_costs(2000);
    note($sformatf("directed part: %0d costs checked, %0d stall cycles", costs_checked, stall_cycles));

    // Random stalls in every phase
    follows = 1'b0;
    for (int n = 0; n < random_searches; n++) begin
      next_follows = random_range(1) && n < RANDOM_SEARCHES - 1;
      draw_search(odd);
      schedule_search(odd, !follows, next_follows);
      expect_search(odd);
      if (!next_follows)
        schedule_gap(random_range(40));
      note($sformatf("random search %0d: x0 parity %0d", n, odd));
      run_schedule(60);
      follows = next_follows;
    end
    wait_costs(2000);
  endtask

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  end

  // Select the test
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      random_state = (seed * 32'h9E37_79B9) ^ 32'h2545_F491 | 32'd1;
    $display("lmm_tile_tb: test %s, seed %0d", test_name, seed);
    #1;
    rst_n = 1'b0;
    repeat (4)
      @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    note("reset released");
    case (test_name)
      "stalls": test_stalls();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("seed %0d, %0d costs checked, %0d stall cycles, %0d clk cycles", seed,
                   costs_checked, stall_cycles, clk_cycles));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  end

endmodule
