// Landmark matcher top-level testbench

module lmm_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Bench sizes
  localparam int MAX_STRIP_BEATS = 4096;
  localparam int MAX_PATCH_BEATS = 4096;
  localparam int MAX_JOBS = 80;
  localparam int SEARCH_ROWS = 24;
  localparam int PATCH_BEATS = 60;
  localparam int STRIP_BEATS = 608;

  // Schedule of the phases test, in clk cycles
  localparam int SEARCH_CYCLES = 1056;
  localparam int START_CYCLES = 10;
  localparam int PATCH_LATENCY = 158;
  localparam int STALL_LATENCY = 58;
  localparam int RESULT_LATENCY = 57;

  // Schedule of the first-beat stalls, in clk cycles, as measured on the RTL.
  // For a search that starts on an idle core, the first patch beat reaches
  // the tile input register PATCH_TO_FIRST_BEAT cycles after the patch's
  // last beat is taken, and the result stalls a full queue PATCH_TO_STALL
  // cycles after it, FIT_SKIP_CYCLES fewer for each axis that the fit unit
  // skips. A last beat is taken LAST_BEAT_LATENCY cycles after it is sent,
  // and a stall ends RELEASE_LATENCY cycles after a pulse of result_ready is
  // asked for.
  localparam int FIRST_BEAT_TARGET = 3;
  localparam int PATCH_TO_FIRST_BEAT = 24;
  localparam int PATCH_TO_STALL = 1128;
  localparam int FIT_SKIP_CYCLES = 7;
  localparam int LAST_BEAT_LATENCY = 2;
  localparam int RELEASE_LATENCY = 4;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_JOB = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4C4D_4D01;

  // Drive delay after a rising edge. Inputs change just after the edge so
  // that no simulator lets the design see them at that edge.
  localparam real DRIVE_DELAY_NS = 0.2;

  // Result ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // Clocks, resets and test controls
  real clk_period_ns = 7.518;
  real pclk_period_ns = 20.0;
  real watchdog_ns = 4.0e6;
  string test_name = "workload";
  string cases_root = "tests/cases";
  int unsigned seed = 1;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // Stimulus ports
  logic [63:0] patch_tdata = '0;
  logic patch_tvalid = 1'b0;
  logic patch_tlast = 1'b0;
  logic [63:0] strip_tdata = '0;
  logic strip_tvalid = 1'b0;
  logic strip_tlast = 1'b0;
  logic result_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [31:0] scan_in = '0;

  // Response ports
  wire patch_tready;
  wire strip_tready;
  wire [63:0] result_data;
  wire result_valid;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  wire [31:0] scan_out;

  // Output samples from the middle of each cycle
  logic sampled_patch_tready = 1'b0;
  logic sampled_strip_tready = 1'b0;
  logic sampled_result_valid = 1'b0;
  logic sampled_result_ready = 1'b0;
  logic [63:0] sampled_result_data = '0;
  logic sampled_pready = 1'b0;
  logic sampled_pslverr = 1'b0;
  logic [31:0] sampled_prdata = '0;
  logic sampled_irq = 1'b0;
  bit core_reset_seen = 1'b1;
  bit rst_n_fell = 1'b0;
  bit presetn_fell = 1'b0;

  lmm_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .patch_tdata  (patch_tdata),
    .patch_tvalid (patch_tvalid),
    .patch_tready (patch_tready),
    .patch_tlast  (patch_tlast),
    .strip_tdata  (strip_tdata),
    .strip_tvalid (strip_tvalid),
    .strip_tready (strip_tready),
    .strip_tlast  (strip_tlast),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq)
  );

  // Stream source state
  class stream_source;
    logic [64:0] beats[$];
    logic [64:0] current;
    bit presenting;
    bit withdraw;
    int frame_taken;
    int frames_taken;
    longint beats_taken;
    longint last_taken_cycle;
    int gap_percent;

    function new();
      current = '0;
      presenting = 1'b0;
      withdraw = 1'b0;
      frame_taken = 0;
      frames_taken = 0;
      beats_taken = 0;
      last_taken_cycle = -10;
      gap_percent = 0;
    endfunction

    function void note_taken(longint cycle);
      beats_taken++;
      frame_taken++;
      last_taken_cycle = cycle;
      presenting = 1'b0;
      if (current[64]) begin
        frames_taken++;
        frame_taken = 0;
      end
    endfunction

    function bit idle();
      return !presenting && beats.size() == 0;
    endfunction

    // Keep the rest of a frame that a reset cut and drop every later frame.
    // A frame with no beat taken yet is withdrawn whole.
    function void flush_after_reset();
      int keep;
      if (frame_taken == 0) begin
        beats.delete();
        if (presenting)
          withdraw = 1'b1;
        return;
      end
      if (presenting && current[64]) begin
        beats.delete();
        return;
      end
      keep = 0;
      while (keep < beats.size() && !beats[keep][64])
        keep++;
      while (beats.size() > keep + 1)
        void'(beats.pop_back());
    endfunction
  endclass

  stream_source patch_source = new();
  stream_source strip_source = new();

  // Segment memories
  logic [64:0] strip_memory [0:MAX_STRIP_BEATS-1];
  logic [64:0] patch_memory [0:MAX_PATCH_BEATS-1];
  logic [31:0] job_memory [0:MAX_JOBS-1];
  logic [63:0] result_memory [0:MAX_JOBS-1];
  logic [63:0] mask_memory [0:MAX_JOBS-1];
  logic [31:0] count_memory [0:6];
  int strip_beat_count = 0;
  int patch_beat_count = 0;
  int job_count = 0;
  int result_count = 0;
  int engines = 0;
  int strip_next = 0;
  int patch_next = 0;
  int result_next = 0;

  // Scoreboard
  logic [63:0] expected_word[$];
  logic [63:0] expected_mask[$];
  longint result_cycles[$];
  int results_received = 0;
  int error_count = 0;
  string first_error = "";
  longint clk_cycles = 0;
  longint held_cycles = 0;
  bit hold_pending = 1'b0;
  logic [63:0] hold_data = '0;
  bit outputs_checked = 1'b0;

  // Result ready pattern
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int ready_burst = 0;
  int ready_burst_per_10000 = 3;
  int ready_pulses = 0;

  // Result ready statistics over the whole run
  longint ready_low_cycles = 0;
  longint ready_low_run = 0;
  longint ready_low_longest = 0;
  int results_checked = 0;

  // APB state
  bit apb_lock = 1'b0;
  real apb_last_edge = -1.0;
  real apb_relaxed_until = 0.0;
  event apb_setup_event;
  int apb_gap_max = 2;
  int job_generation = 0;
  int job_writers_active = 0;
  int jobs_accepted = 0;
  int jobs_refused = 0;

  // Random numbers, seeded by +seed. Each process that draws at a clock edge
  // has a generator of its own, so that the order in which a simulator runs
  // the processes of one edge does not change the draws.
  int unsigned random_state = 32'h2545_F491;
  int unsigned patch_random_state = 32'h2545_F491;
  int unsigned strip_random_state = 32'h2545_F491;
  int unsigned ready_random_state = 32'h2545_F491;
  int unsigned writer_random_state = 32'h2545_F491;

  function automatic int unsigned random_draw(ref int unsigned state, input int unsigned high,
                                              input int unsigned low = 0);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return low + state % (high - low + 1);
  endfunction

  function automatic int unsigned random_range(int unsigned high, int unsigned low = 0);
    return random_draw(random_state, high, low);
  endfunction

  function automatic int unsigned random_seed(int unsigned stream);
    return ((seed + stream) * 32'h9E37_79B9) ^ 32'h2545_F491 | 32'd1;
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

  // End the run
  task automatic finish_bench();
    if (expected_word.size() != 0)
      fail($sformatf("%0d expected results never arrived", expected_word.size()));
    $display("[%0.1f ns] %s: %0d results, %0d clk cycles, %0d cycles with a result held",
             $realtime, test_name, results_received, clk_cycles, held_cycles);
    $display("[%0.1f ns] %s: %0d jobs accepted, %0d refused", $realtime, test_name, jobs_accepted,
             jobs_refused);
    $display("[%0.1f ns] %s: seed %0d, %0d results checked against the model", $realtime, test_name,
             seed, results_checked);
    $display("[%0.1f ns] %s: result_ready low in %0d of %0d cycles (%0.1f%%), longest low run %0d cycles",
             $realtime, test_name, ready_low_cycles, clk_cycles,
             clk_cycles > 0 ? 100.0 * ready_low_cycles / clk_cycles : 0.0, ready_low_longest);
    $display("FIGURE cycles %0d", clk_cycles);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period_ns))
      $display("lmm_top_tb: clk period %0.3f ns", clk_period_ns);
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Assert both resets with a falling edge before the first clock edge, so
  // that every asynchronous reset acts from a random start state
  initial begin
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  // Start pclk out of phase with clk
  initial begin
    #3.3;
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // Count cycles
  always @(posedge clk)
    clk_cycles++;

  // Sample the outputs in the middle of the cycle. A process that resumes on
  // the rising edge may already see the flops' new values.
  always @(negedge clk) begin
    sampled_patch_tready = patch_tready;
    sampled_strip_tready = strip_tready;
    sampled_result_valid = result_valid;
    sampled_result_ready = result_ready;
    sampled_result_data = result_data;
    core_reset_seen = rst_n !== 1'b1;
    if (outputs_checked && rst_n === 1'b0) begin
      if (patch_tready !== 1'b0 || strip_tready !== 1'b0 || result_valid !== 1'b0)
        fail("a stream ready or result_valid is not 0 while rst_n is low");
    end
  end

  // Note a reset between the sample and the edge
  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
    rst_n_fell = 1'b1;
  end

  // Check that both resets fall before the first edge of their clocks, so
  // that every asynchronous reset acts from any start state
  initial begin
    @(posedge clk);
    if (!rst_n_fell)
      fail("rst_n did not fall before the first clk edge");
  end

  initial begin
    @(posedge pclk);
    if (!presetn_fell)
      fail("presetn did not fall before the first pclk edge");
  end

  always @(negedge pclk) begin
    sampled_pready = apb_pready;
    sampled_pslverr = apb_pslverr;
    sampled_prdata = apb_prdata;
    sampled_irq = irq;
    if (outputs_checked && presetn === 1'b0 && apb_pready !== 1'b0)
      fail("apb_pready is not 0 while presetn is low");
  end

  // Drive the patch stream
  always @(posedge clk) begin
    if (patch_source.presenting && sampled_patch_tready === 1'b1 && !core_reset_seen)
      patch_source.note_taken(clk_cycles);
    if (patch_source.withdraw) begin
      patch_source.presenting = 1'b0;
      patch_source.withdraw = 1'b0;
    end
    if (!patch_source.presenting && patch_source.beats.size() > 0
        && random_draw(patch_random_state, 99) >= patch_source.gap_percent) begin
      patch_source.current = patch_source.beats.pop_front();
      patch_source.presenting = 1'b1;
    end
    #(DRIVE_DELAY_NS);
    patch_tvalid = patch_source.presenting;
    patch_tdata = patch_source.current[63:0];
    patch_tlast = patch_source.current[64];
  end

  // Drive the strip stream
  always @(posedge clk) begin
    if (strip_source.presenting && sampled_strip_tready === 1'b1 && !core_reset_seen) begin
      if (strip_source.last_taken_cycle == clk_cycles - 1)
        fail("strip port took beats in two consecutive cycles");
      strip_source.note_taken(clk_cycles);
    end
    if (strip_source.withdraw) begin
      strip_source.presenting = 1'b0;
      strip_source.withdraw = 1'b0;
    end
    if (!strip_source.presenting && strip_source.beats.size() > 0
        && random_draw(strip_random_state, 99) >= strip_source.gap_percent) begin
      strip_source.current = strip_source.beats.pop_front();
      strip_source.presenting = 1'b1;
    end
    #(DRIVE_DELAY_NS);
    strip_tvalid = strip_source.presenting;
    strip_tdata = strip_source.current[63:0];
    strip_tlast = strip_source.current[64];
  end

  // Drive result_ready
  always @(posedge clk) begin
    logic ready;
    case (ready_mode)
      READY_HIGH: ready = 1'b1;
      READY_LOW: begin
        ready = ready_pulses > 0;
        if (ready_pulses > 0)
          ready_pulses--;
      end
      default: begin
        if (ready_burst > 0) begin
          ready_burst--;
          ready = 1'b0;
        end else if (random_draw(ready_random_state, 9999) < ready_burst_per_10000) begin
          ready_burst = random_draw(ready_random_state, 4000, 200);
          ready = 1'b0;
        end else begin
          ready = random_draw(ready_random_state, 99) < ready_percent;
        end
      end
    endcase
    if (ready) begin
      ready_low_run = 0;
    end else begin
      ready_low_cycles++;
      ready_low_run++;
      if (ready_low_run > ready_low_longest)
        ready_low_longest = ready_low_run;
    end
    #(DRIVE_DELAY_NS);
    result_ready = ready;
  end

  // Check one result word against the format rules
  function automatic void check_fields(logic [63:0] word);
    int dx;
    int dy;
    int cost;
    int sub_x;
    int sub_y;
    logic [6:0] flags;
    if ($isunknown(word)) begin
      fail($sformatf("result %h has unknown bits", word));
      return;
    end
    dx = word[55:50];
    dy = word[49:45];
    cost = word[44:32];
    sub_x = $signed(word[31:24]);
    sub_y = $signed(word[23:16]);
    flags = word[6:0];
    if (word[15:7] != 0)
      fail($sformatf("result %h has reserved bits set", word));
    if (flags[5] || flags[4]) begin
      if (word[55:16] != 0 || flags[3:0] != 0)
        fail($sformatf("unsearched result %h has search fields", word));
      return;
    end
    if (dx >= engines || dy >= SEARCH_ROWS || cost > 6144)
      fail($sformatf("result %h is out of range", word));
    if (flags[0] != (dx == 0 || dx == engines - 1) || flags[1] != (dy == 0 || dy == SEARCH_ROWS - 1))
      fail($sformatf("result %h has wrong edge flags", word));
    if ((flags[2] && flags[0]) || (flags[3] && flags[1]))
      fail($sformatf("result %h has a plateau flag on an edge", word));
    if (((flags[0] || flags[2]) && sub_x != 0) || ((flags[1] || flags[3]) && sub_y != 0))
      fail($sformatf("result %h has a subpixel offset with an edge or plateau flag", word));
    if (sub_x < -31 || sub_x > 31 || sub_y < -31 || sub_y > 31)
      fail($sformatf("result %h has a subpixel offset out of range", word));
  endfunction

  // Compare a received result with the next expected one
  function automatic void receive(logic [63:0] word);
    logic [63:0] expected;
    logic [63:0] mask;
    check_fields(word);
    results_received++;
    result_cycles.push_back(clk_cycles);
    if (expected_word.size() == 0) begin
      fail($sformatf("unexpected result %h", word));
      return;
    end
    expected = expected_word.pop_front();
    mask = expected_mask.pop_front();
    results_checked++;
    if (((word ^ expected) & mask) !== 64'd0)
      fail($sformatf("result %h, expected %h under mask %h (tag %h)", word, expected, mask, expected[63:56]));
    else
      note($sformatf("result %h matches", word));
  endfunction

  // Monitor the result port
  always @(posedge clk) begin
    if (core_reset_seen) begin
      hold_pending = 1'b0;
    end else begin
      if (hold_pending && (sampled_result_valid !== 1'b1 || sampled_result_data !== hold_data))
        fail($sformatf("result %h was withdrawn or changed before it was taken", hold_data));
      hold_pending = 1'b0;
      if (outputs_checked && sampled_result_valid === 1'b1 && sampled_result_ready === 1'b1)
        receive(sampled_result_data);
      if (outputs_checked && sampled_result_valid === 1'b1 && sampled_result_ready === 1'b0) begin
        held_cycles++;
        hold_pending = 1'b1;
        hold_data = sampled_result_data;
      end
    end
  end

  // Drop the bus when presetn is asserted
  always @(negedge presetn) begin
    presetn_fell = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  // Segment loading

  task automatic load_segment(input string name);
    string directory;
    directory = {cases_root, "/", name};
    for (int index = 0; index < 7; index++)
      count_memory[index] = '0;
    $readmemh({directory, "/count.hex"}, count_memory);
    strip_beat_count = count_memory[0];
    patch_beat_count = count_memory[1];
    job_count = count_memory[2];
    result_count = count_memory[3];
    if (strip_beat_count > MAX_STRIP_BEATS || patch_beat_count > MAX_PATCH_BEATS
        || job_count > MAX_JOBS || result_count > MAX_JOBS || count_memory[4] == 0) begin
      fail($sformatf("segment %s cannot be read or is too large", name));
      return;
    end
    engines = count_memory[4];
    if (strip_beat_count > 0)
      $readmemh({directory, "/strip.hex"}, strip_memory, 0, strip_beat_count - 1);
    if (patch_beat_count > 0)
      $readmemh({directory, "/patch.hex"}, patch_memory, 0, patch_beat_count - 1);
    $readmemh({directory, "/job.hex"}, job_memory, 0, job_count - 1);
    if (result_count > 0) begin
      $readmemh({directory, "/result.hex"}, result_memory, 0, result_count - 1);
      $readmemh({directory, "/mask.hex"}, mask_memory, 0, result_count - 1);
    end
    strip_next = 0;
    patch_next = 0;
    result_next = 0;
    note($sformatf("segment %s: %0d strip beats, %0d patch beats, %0d jobs, %0d results",
                   name, strip_beat_count, patch_beat_count, job_count, result_count));
  endtask

  // Queue the next frames of the segment on a stream
  function automatic void push_strip_frames(int frames);
    while (frames > 0 && strip_next < strip_beat_count) begin
      strip_source.beats.push_back(strip_memory[strip_next]);
      if (strip_memory[strip_next][64])
        frames--;
      strip_next++;
    end
  endfunction

  function automatic void push_patch_frames(int frames);
    while (frames > 0 && patch_next < patch_beat_count) begin
      patch_source.beats.push_back(patch_memory[patch_next]);
      if (patch_memory[patch_next][64])
        frames--;
      patch_next++;
    end
  endfunction

  // Expect the next results of the segment
  function automatic void push_expected(int count);
    while (count > 0 && result_next < result_count) begin
      expected_word.push_back(result_memory[result_next]);
      expected_mask.push_back(mask_memory[result_next]);
      result_next++;
      count--;
    end
  endfunction

  // APB master

  task automatic apb_acquire();
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1'b1;
  endtask

  task automatic apb_release();
    apb_lock = 1'b0;
  endtask

  // One transfer. An access has exactly one wait cycle, except shortly
  // after presetn, when the bus interface may still be leaving reset.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error_response,
                              output bit completed);
    int waits;
    bit relaxed;
    completed = 1'b0;
    error_response = 1'b0;
    read_data = '0;
    while (presetn !== 1'b1)
      @(posedge pclk);

    // Start the setup phase now if the last edge has only just passed
    if (apb_last_edge < 0.0 || $realtime - apb_last_edge > 2.0 * DRIVE_DELAY_NS) begin
      @(posedge pclk);
      apb_last_edge = $realtime;
      #(DRIVE_DELAY_NS);
    end
    if (presetn !== 1'b1)
      return;
    relaxed = $realtime < apb_relaxed_until;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    ->apb_setup_event;

    // Access phase
    @(posedge pclk);
    apb_last_edge = $realtime;
    #(DRIVE_DELAY_NS);
    if (presetn !== 1'b1) begin
      apb_psel = 1'b0;
      return;
    end
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      apb_last_edge = $realtime;
      if (presetn !== 1'b1) begin
        #(DRIVE_DELAY_NS);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      if (sampled_pready === 1'b1)
        break;
      waits++;
      if (waits > 32) begin
        fail($sformatf("APB access to %h never completed", address));
        #(DRIVE_DELAY_NS);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
    end
    read_data = sampled_prdata;
    error_response = sampled_pslverr;
    completed = 1'b1;
    if (!relaxed && waits != 1)
      fail($sformatf("APB access to %h took %0d wait cycles, not 1", address, waits));
    if (relaxed && waits != 1)
      note($sformatf("access to %h after presetn took %0d wait cycles", address, waits));
    if (sampled_pslverr !== 1'b0 && sampled_pslverr !== 1'b1)
      fail($sformatf("APB access to %h has an unknown pslverr", address));
    #(DRIVE_DELAY_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Read a register that must answer without an error
  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit error_response;
    bit completed;
    apb_acquire();
    apb_transfer(1'b0, address, '0, value, error_response, completed);
    apb_release();
    if (!completed)
      fail($sformatf("read of %h was cut", address));
    else if (error_response)
      fail($sformatf("read of %h gave pslverr", address));
    else if ($isunknown(value))
      fail($sformatf("read of %h gave unknown bits %h", address, value));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value,
                                output bit error_response);
    logic [31:0] unused;
    bit completed;
    apb_acquire();
    apb_transfer(1'b1, address, value, unused, error_response, completed);
    apb_release();
    if (!completed)
      fail($sformatf("write of %h was cut", address));
  endtask

  task automatic write_mapped(input logic [11:0] address, input logic [31:0] value);
    bit error_response;
    write_register(address, value, error_response);
    if (error_response)
      fail($sformatf("write of %h to %h gave pslverr", value, address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (((value ^ expected) & mask) !== 32'd0)
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value,
                     expected, mask));
  endtask

  // STATUS fields
  function automatic logic [31:0] status_value(int jobs, bit full, bit core_reset, bit strip_flag,
                                               bit idle, int count);
    return {16'd0, 8'(count), 1'b0, idle, strip_flag, core_reset, full, 3'(jobs)};
  endfunction

  // Wait until the core is idle as seen from pclk
  task automatic wait_idle(input int limit_pclk, input string what);
    logic [31:0] value;
    int waited;
    waited = 0;
    repeat (8)
      @(posedge pclk);
    forever begin
      read_register(ADDRESS_STATUS, value);
      if (value[2:0] == 0 && value[6])
        break;
      waited += 4;
      if (waited > limit_pclk) begin
        fail($sformatf("%s: core not idle, STATUS %h", what, value));
        break;
      end
      repeat (1)
        @(posedge pclk);
    end
  endtask

  // Queue jobs, repeating each refused write
  task automatic write_jobs(input int first, input int count, input int generation);
    logic [31:0] words[$];
    logic [31:0] unused;
    bit error_response;
    bit completed;
    for (int index = first; index < first + count; index++)
      words.push_back(job_memory[index]);
    job_writers_active++;
    foreach (words[index]) begin
      forever begin
        if (generation != job_generation) begin
          job_writers_active--;
          return;
        end
        apb_acquire();
        if (generation != job_generation) begin
          apb_release();
          job_writers_active--;
          return;
        end
        apb_transfer(1'b1, ADDRESS_JOB, words[index], unused, error_response, completed);
        apb_release();
        if (completed && !error_response) begin
          jobs_accepted++;
          break;
        end
        jobs_refused++;
        repeat (random_draw(writer_random_state, 60, 20))
          @(posedge pclk);
      end
      repeat (random_draw(writer_random_state, apb_gap_max))
        @(posedge pclk);
    end
    job_writers_active--;
  endtask

  task automatic start_job_writer(input int first, input int count);
    int generation;
    generation = job_generation;
    fork
      write_jobs(first, count, generation);
    join_none
    #0;
  endtask

  // Wait until every expected result has arrived
  task automatic wait_results(input longint limit_cycles, input string what);
    longint start;
    start = clk_cycles;
    while (expected_word.size() != 0 || job_writers_active != 0) begin
      @(posedge clk);
      if (clk_cycles - start > limit_cycles) begin
        fail($sformatf("%s: %0d results missing after %0d cycles", what, expected_word.size(),
                       limit_cycles));
        expected_word.delete();
        expected_mask.delete();
        return;
      end
    end
  endtask

  // Wait for a number of taken beats of a stream's current frame
  task automatic wait_patch_beats(input int frames, input int beats, input longint limit_cycles);
    longint start;
    start = clk_cycles;
    while (patch_source.frames_taken < frames
           || (patch_source.frames_taken == frames && patch_source.frame_taken < beats)) begin
      @(posedge clk);
      if (clk_cycles - start > limit_cycles) begin
        fail($sformatf("patch beat %0d of frame %0d never taken", beats, frames));
        return;
      end
    end
  endtask

  task automatic wait_strip_beats(input int frames, input int beats, input longint limit_cycles);
    longint start;
    start = clk_cycles;
    while (strip_source.frames_taken < frames
           || (strip_source.frames_taken == frames && strip_source.frame_taken < beats)) begin
      @(posedge clk);
      if (clk_cycles - start > limit_cycles) begin
        fail($sformatf("strip beat %0d of frame %0d never taken", beats, frames));
        return;
      end
    end
  endtask

  task automatic wait_patch_idle(input longint limit_cycles);
    longint start;
    start = clk_cycles;
    while (!patch_source.idle()) begin
      @(posedge clk);
      if (clk_cycles - start > limit_cycles) begin
        fail("patch frames not taken");
        return;
      end
    end
  endtask

  // Run a whole segment with the current traffic settings
  task automatic run_segment(input string name, input longint limit_cycles);
    load_segment(name);
    push_strip_frames(1000);
    push_patch_frames(1000);
    push_expected(1000);
    start_job_writer(0, job_count);
    wait_results(limit_cycles, name);
  endtask

  // Resets

  // Assert rst_n and forget everything that the core loses
  task automatic core_reset_assert();
    rst_n = 1'b0;
    job_generation++;
    expected_word.delete();
    expected_mask.delete();
    patch_source.flush_after_reset();
    strip_source.flush_after_reset();
    note("rst_n asserted");
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    note("rst_n released");
  endtask

  task automatic apb_reset_assert();
    presetn = 1'b0;
    note("presetn asserted");
  endtask

  task automatic apb_reset_release();
    presetn = 1'b1;
    apb_relaxed_until = $realtime + 5 * pclk_period_ns;
    note("presetn released");
  endtask

  // Power-up reset and identity check
  task automatic start_bench(input string first_segment);
    logic [31:0] value;
    #50;
    outputs_checked = 1'b1;
    #153.7;
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_relaxed_until = $realtime + 5 * pclk_period_ns;
    note("resets released");
    load_segment(first_segment);
    repeat (8)
      @(posedge pclk);
    expect_register(ADDRESS_ID, ID_VALUE, '1, "ID");
    read_register(ADDRESS_CONFIG, value);
    if (value !== {8'd0, 8'd4, 8'd24, 8'(engines)})
      fail($sformatf("CONFIG reads %h; the cases were generated for E = %0d", value, engines));
  endtask

  // Measure the interval between results once the pipeline is full
  function automatic void report_patch_cycles(int skip);
    longint span;
    int intervals;
    longint shortest;
    longint longest;
    intervals = result_cycles.size() - 1 - skip;
    if (intervals < 4) begin
      fail("too few results to measure the patch interval");
      return;
    end
    span = result_cycles[result_cycles.size() - 1] - result_cycles[skip];
    shortest = span;
    longest = 0;
    for (int index = skip + 1; index < result_cycles.size(); index++) begin
      if (result_cycles[index] - result_cycles[index - 1] < shortest)
        shortest = result_cycles[index] - result_cycles[index - 1];
      if (result_cycles[index] - result_cycles[index - 1] > longest)
        longest = result_cycles[index] - result_cycles[index - 1];
    end
    note($sformatf("%0d intervals, shortest %0d, longest %0d, mean %0.2f cycles", intervals,
                   shortest, longest, real'(span) / intervals));
    $display("FIGURE patch_cycles %0d", (span + intervals / 2) / intervals);
  endfunction

  // Tests

  // Back-to-back searches in one strip with result_ready high
  task automatic test_workload();
    start_bench("workload");
    ready_mode = READY_HIGH;
    apb_gap_max = 0;
    result_cycles.delete();
    run_segment("workload", 40000);
    report_patch_cycles(2);
  endtask

  // Random result backpressure, stream gaps and strip reloads
  task automatic test_backpressure();
    start_bench("traffic");
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    patch_source.gap_percent = 20;
    strip_source.gap_percent = 30;
    apb_gap_max = 30;
    run_segment("traffic", 200000);
    ready_mode = READY_HIGH;
  endtask

  // Origins, edges, out-of-range jobs, ties, plateaus and fits, then the
  // winners of the up_neighbours segment
  task automatic test_search();
    start_bench("search");
    ready_mode = READY_HIGH;
    run_segment("search", 60000);
    run_segment("up_neighbours", 20000);
  endtask

  // Early and late tlast on both streams
  task automatic test_frames();
    start_bench("frames");
    patch_source.gap_percent = 10;
    strip_source.gap_percent = 10;
    run_segment("frames", 60000);
    expect_register(ADDRESS_STATUS, status_value(0, 0, 0, 0, 1, 16), 32'h0000_FF7F,
                    "STATUS after the frames");
  endtask

  // Queue order, stream waits and a strip withheld behind a result
  task automatic test_sequencing();
    longint start;
    start_bench("sequencing");
    load_segment("sequencing");

    // A strip with no job waiting is not taken
    push_strip_frames(1);
    repeat (2000)
      @(posedge clk);
    if (strip_source.beats_taken != 0)
      fail("strip beats taken with no NEW_STRIP job queued");

    // Two patches are held and the third waits
    push_patch_frames(3);
    repeat (2000)
      @(posedge clk);
    if (patch_source.beats_taken != 2 * PATCH_BEATS)
      fail($sformatf("%0d patch beats taken with no job, expected %0d", patch_source.beats_taken,
                     2 * PATCH_BEATS));
    note("two patches held, third waiting");

    // Job 2 needs a strip that the sender withholds until result 1 is received
    push_patch_frames(1);
    push_expected(4);
    start_job_writer(0, 4);
    start = clk_cycles;
    while (results_received < 2) begin
      @(posedge clk);
      if (clk_cycles - start > 20000) begin
        fail("result of the job before a NEW_STRIP job never came while the strip was withheld");
        break;
      end
    end
    note("result before the withheld strip received");
    push_strip_frames(1);
    wait_results(20000, "jobs 0 to 3");

    // More jobs than patches
    start_job_writer(4, 3);
    push_expected(3);
    for (int index = 0; index < 3; index++) begin
      repeat (1500)
        @(posedge clk);
      push_patch_frames(1);
    end
    wait_results(20000, "jobs 4 to 6");

    // Strip reload behind a stalled result port
    ready_mode = READY_LOW;
    push_patch_frames(4);
    push_strip_frames(1);
    push_expected(4);
    start_job_writer(7, 4);
    repeat (6000)
      @(posedge clk);
    if (results_received != 7)
      fail("a result was taken while result_ready was low");
    ready_mode = READY_HIGH;
    wait_results(30000, "jobs 7 to 10");

    // Unsearched jobs pile up behind a search and a stalled result port
    ready_mode = READY_LOW;
    push_patch_frames(6);
    push_expected(6);
    start_job_writer(11, 6);
    repeat (3000)
      @(posedge clk);
    if (results_received != 11)
      fail("a result was taken while result_ready was low");
    ready_mode = READY_HIGH;
    wait_results(20000, "jobs 11 to 16");
  endtask

  // Backpressure stalls that begin at every beat of a row slot
  // A result stalls the core a fixed time after its search ends. Each patch
  // arrives a random time after the search before it ends, so that the stall
  // lands at a random point of the preload slot and the first pass, while
  // every map row is loading. result_ready stays low except for one cycle
  // that takes a result a random time after the stall began.
  task automatic test_phases();
    longint search_end;
    longint start;
    int lateness;
    int hold;
    start_bench("phases");
    ready_mode = READY_LOW;
    apb_gap_max = 0;
    for (int round = 0; round < 2; round++) begin
      load_segment("phases");
      push_strip_frames(1);
      push_patch_frames(2);
      push_expected(1000);
      start_job_writer(0, job_count);

      // Find the end of search 1 from the result of search 0, which enters
      // an empty queue
      start = clk_cycles;
      while (sampled_result_valid !== 1'b1 && clk_cycles - start < 20000)
        @(posedge clk);
      search_end = clk_cycles - RESULT_LATENCY + SEARCH_CYCLES;

      for (int index = 2; index < job_count; index++) begin
        lateness = (random_range(7) == 0) ? -30 : int'(random_range(60));
        hold = random_range(40, 1);
        while (clk_cycles < search_end - PATCH_LATENCY + lateness)
          @(posedge clk);
        push_patch_frames(1);
        note($sformatf("patch %0d %0d cycles after the search end, result taken %0d cycles into the stall",
                       index, lateness, hold));

        // Release the stall once two results wait ahead of the stalled one
        if (index == 2)
          hold = 0;
        while (clk_cycles < search_end + STALL_LATENCY + hold)
          @(posedge clk);
        if (index > 2)
          ready_pulses = 1;
        if (lateness < 0)
          search_end = search_end + SEARCH_CYCLES + hold;
        else
          search_end = search_end + lateness + SEARCH_CYCLES + START_CYCLES + hold;
      end

      // Drain the queue
      while (clk_cycles < search_end + STALL_LATENCY + 10)
        @(posedge clk);
      ready_mode = READY_HIGH;
      wait_results(20000, "phases round");
      wait_idle(2000, "after a phases round");
      ready_mode = READY_LOW;
    end
    test_first_beat_stalls("first_beats", '{1, 2});
    beat_landing_stalls();
  endtask

  // Wait for a clk edge and let every process of that edge run first
  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY_NS * 2);
  endtask

  task automatic wait_cycle(input longint cycle);
    while (clk_cycles < cycle)
      next_cycle();
  endtask

  // Present the next patch but its last beat, and wait until they are taken
  task automatic send_patch_head();
    int beats;
    longint start;
    beats = 0;
    while (patch_next < patch_beat_count && !patch_memory[patch_next][64]) begin
      patch_source.beats.push_back(patch_memory[patch_next]);
      patch_next++;
      beats++;
    end
    start = clk_cycles;
    while (patch_source.frame_taken < beats && clk_cycles - start < 5000)
      next_cycle();
    if (patch_source.frame_taken < beats)
      fail("patch beats never taken");
  endtask

  // Present the last beat of the patch and return the cycle in which it is taken
  task automatic send_patch_last(output longint last_beat);
    int frames;
    longint start;
    frames = patch_source.frames_taken + 1;
    start = clk_cycles;
    push_patch_frames(1);
    while (patch_source.frames_taken < frames && clk_cycles - start < 5000)
      next_cycle();
    if (patch_source.frames_taken < frames)
      fail("last patch beat never taken");
    last_beat = clk_cycles;
  endtask

  // Stalls that begin on chosen cycles of the first row slot of a search.
  // With the result queue full, each search's result stalls the core a fixed
  // time after the last beat of its patch, later by the stalls that the
  // search met. The next patch's last beat is sent so that the stall begins
  // LANDING cycles after the next search's first patch beat reaches the tile
  // input register. The first eleven searches with a stall sweep landings
  // -1 to 10 but 1. The others take each landing of LANDINGS in turn (the
  // phases run's landing 1 has the first beat in stage 4 and the second in
  // stage 3), with their winners at each dx in turn, so that a register of
  // the first beats that ignores the stall changes a result in every group.
  task automatic test_first_beat_stalls(input string segment_name, input int landings[$]);
    longint last_beat;
    longint stall_start;
    longint previous_stall_start;
    longint start;
    int landing;
    int next_landing;
    int target;
    int hold;
    int skipped;
    int fit_cycles;
    logic [63:0] expected;
    int sweep[$];
    sweep = '{-1, 0, 2, 3, 4, 5, 6, 7, 8, 9, 10};
    load_segment(segment_name);
    ready_mode = READY_LOW;
    push_strip_frames(1);
    push_expected(1000);
    start_job_writer(0, job_count);
    landing = 0;
    stall_start = 0;
    send_patch_head();
    for (int index = 0; index < job_count; index++) begin
      if (index >= FIRST_BEAT_TARGET)
        wait_cycle(stall_start - landing - PATCH_TO_FIRST_BEAT - LAST_BEAT_LATENCY);
      send_patch_last(last_beat);
      if (index >= FIRST_BEAT_TARGET && last_beat != stall_start - landing - PATCH_TO_FIRST_BEAT)
        fail($sformatf("last beat of patch %0d taken in cycle %0d, not %0d", index, last_beat,
                       stall_start - landing - PATCH_TO_FIRST_BEAT));

      // The fit unit skips the division of an axis on an edge or plateau
      expected = result_memory[index];
      skipped = int'(expected[0] | expected[2]) + int'(expected[1] | expected[3]);
      fit_cycles = PATCH_TO_STALL - FIT_SKIP_CYCLES * skipped;

      // Start the sweep on the landing that the last unstalled search allows
      if (index == FIRST_BEAT_TARGET - 1 && (fit_cycles - sweep[0]) % 2 != 0) begin
        sweep[0] = sweep[1];
        sweep[1] = -1;
      end

      // Take the sweep, then each landing for every dx. No search follows
      // the last, whose landing sets only a hold's parity.
      target = index + 1 - FIRST_BEAT_TARGET;
      if (target < sweep.size())
        next_landing = sweep[target];
      else if ((target - sweep.size()) / engines < landings.size())
        next_landing = landings[(target - sweep.size()) / engines];
      else
        next_landing = landings[landings.size() - 1] + 1;

      // The first two results fill the queue, and the third's stalls the core
      previous_stall_start = stall_start;
      if (index < FIRST_BEAT_TARGET) begin
        stall_start = last_beat + fit_cycles;
      end else begin
        // Release the stall that this search meets. Its length sets the
        // parity of the next stall, since the patch port takes a beat only
        // every other cycle.
        hold = 1 + index % 3;
        if ((fit_cycles + hold - next_landing) % 2 != 0)
          hold++;
        fork
          begin
            automatic longint release_cycle = previous_stall_start + hold - RELEASE_LATENCY;
            wait_cycle(release_cycle);
            ready_pulses = 1;
          end
        join_none
        note($sformatf("search %0d: stall of %0d cycles on landing %0d", index, hold, landing));
        stall_start = last_beat + fit_cycles + hold;
      end
      landing = next_landing;
      if (index < job_count - 1)
        send_patch_head();

      // Let the first search load the strip, and start the next two on an
      // idle core
      if (index == 0) begin
        start = clk_cycles;
        while (sampled_result_valid !== 1'b1 && clk_cycles - start < 20000)
          next_cycle();
      end else if (index < FIRST_BEAT_TARGET - 1) begin
        wait_cycle(stall_start + 20);
      end
    end
    wait_cycle(stall_start + 20);
    ready_mode = READY_HIGH;
    wait_results(20000, "first-beat stalls");
    wait_idle(2000, "after the first-beat stalls");
  endtask

  // Stalls around the last beat of a pass's first row slot
  // Landing 9 stalls with stages 3 and 4 empty between the slot's last beat
  // and the next slot's first, and landing 8 holds the last beat in stage 4
  // with stage 3 empty. Landings 7 and -4 stall the map reads as the first
  // beat of row slot 1 or 0 enters the banks' address stage and the last
  // beat of the slot before waits in the banks.
  // The phases run ends with these stalls, and the beat_landings run runs
  // them alone.
  task automatic test_beat_landings();
    start_bench("beat_landings");
    apb_gap_max = 0;
    beat_landing_stalls();
  endtask

  task automatic beat_landing_stalls();
    test_first_beat_stalls("beat_landings", '{9, 8});
    test_first_beat_stalls("map_landings", '{7, -4});
  endtask

  // Winners in tile 0 of passes 1 to 5, whose neighbour above is the last
  // tile's cost of the pass before, and whose fit across-track changes with
  // bit 1 of it. The search run ends with them, and the up_neighbours run
  // runs them alone.
  task automatic test_up_neighbours();
    start_bench("up_neighbours");
    ready_mode = READY_HIGH;
    run_segment("up_neighbours", 20000);
  endtask

  // Clear and check the interrupt state
  task automatic clear_interrupts();
    write_mapped(ADDRESS_IRQ_STATUS, 32'h3);
    repeat (4)
      @(posedge pclk);
    expect_register(ADDRESS_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS after clearing");
    if (sampled_irq !== 1'b0)
      fail("irq set after clearing IRQ_STATUS");
  endtask

  // Check that no interrupt appears while nothing happens
  task automatic expect_no_event(input string what);
    repeat (12)
      @(posedge pclk);
    expect_register(ADDRESS_IRQ_STATUS, 32'h0, 32'h3, what);
    if (sampled_irq !== 1'b0)
      fail($sformatf("%s: irq is set", what));
  endtask

  // Resets of rst_n alone in mid-traffic and mid-frame
  task automatic test_core_reset();
    logic [31:0] value;
    bit error_response;
    int stable;
    int strip_frames_before;
    start_bench("core_reset_1");
    write_mapped(ADDRESS_IRQ_ENABLE, 32'h3);

    // Phase 1: traffic stalled behind the result port
    load_segment("core_reset_1");
    push_strip_frames(1);
    push_patch_frames(7);
    push_expected(1);
    start_job_writer(0, 7);
    wait_results(20000, "first result");
    ready_mode = READY_LOW;
    stable = 0;
    value = '0;
    // Call the core stalled once no result has entered the queue for longer
    // than a search
    while (stable < 4) begin
      logic [31:0] previous;
      previous = value;
      repeat (200)
        @(posedge pclk);
      read_register(ADDRESS_STATUS, value);
      stable = (value[15:8] == previous[15:8] && value[6] == 1'b0 && job_writers_active == 0)
               ? stable + 1 : 0;
    end
    note($sformatf("core stalled with STATUS %h", value));
    if (value[2:0] == 0)
      fail($sformatf("no job left in the job FIFO before the reset, STATUS %h", value));
    clear_interrupts();

    // Reset with jobs queued, a search held and results waiting
    #3.1;
    core_reset_assert();
    repeat (2)
      @(posedge pclk);
    read_register(ADDRESS_STATUS, value);
    if (!value[4] || value[3:0] != 0 || value[15:8] != 0)
      fail($sformatf("STATUS %h while rst_n is low: CORE_RESET, job FIFO or result count wrong", value));
    write_register(ADDRESS_JOB, 32'hEE00_0000, error_response);
    if (!error_response)
      fail("job write while rst_n is low was not refused");

    // Present the next patch and a job write in the first cycle after the reset
    load_segment("core_reset_2");
    push_patch_frames(1);
    push_expected(1);
    ready_mode = READY_HIGH;
    repeat (3)
      @(posedge pclk);
    #1.7;
    core_reset_release();
    start_job_writer(0, 1);
    repeat (12)
      @(posedge pclk);
    read_register(ADDRESS_STATUS, value);
    if (value[4] || value[15:8] != 0 || !value[5])
      fail($sformatf("STATUS %h after rst_n: CORE_RESET, result count or strip flag wrong", value));
    expect_no_event("IRQ_STATUS after rst_n");

    // Phase 2: a job against the kept map, then a patch cut after 30 beats
    wait_results(20000, "job against the kept map");
    repeat (8)
      @(posedge pclk);
    expect_register(ADDRESS_IRQ_STATUS, 32'h1, 32'h3, "IRQ_STATUS after the first result");
    clear_interrupts();
    start_job_writer(1, 1);
    push_patch_frames(1);
    wait_patch_beats(patch_source.frames_taken, 30, 20000);
    #2.3;
    core_reset_assert();
    #80;
    core_reset_release();
    expect_no_event("IRQ_STATUS after a reset in mid-frame");

    // Phase 3: jobs A and B after the cut patch, then a strip cut after 300 beats
    strip_frames_before = strip_source.frames_taken;
    load_segment("core_reset_3");
    push_strip_frames(2);
    push_patch_frames(3);
    push_expected(2);
    start_job_writer(0, 3);
    wait_results(30000, "jobs A and B");
    wait_strip_beats(strip_frames_before + 1, 300, 20000);
    #1.1;
    core_reset_assert();
    #80;
    core_reset_release();

    // Phase 4: a job against the mixed map, then the remnant and a full strip
    load_segment("core_reset_4");
    push_strip_frames(1);
    push_patch_frames(3);
    push_expected(3);
    start_job_writer(0, 3);
    wait_results(30000, "jobs after the cut strip");
    wait_idle(2000, "end of test");
    expect_register(ADDRESS_STATUS, status_value(0, 0, 0, 0, 1, 3), 32'h0000_FF7F,
                    "STATUS at the end");
  endtask

  // Resets of presetn alone, and presetn swept over job writes
  task automatic test_apb_reset();
    logic [31:0] value;
    logic [31:0] count_before;
    bit completed;
    bit error_response;
    int queued;
    int dropped;
    real offset;
    real phases[$];
    start_bench("apb_reset_1");
    write_mapped(ADDRESS_IRQ_ENABLE, 32'h3);

    // Jobs queued and a strip in mid-frame when presetn is asserted
    load_segment("apb_reset_1");
    push_strip_frames(1);
    push_patch_frames(8);
    push_expected(8);
    patch_source.gap_percent = 30;
    start_job_writer(0, 8);
    wait_strip_beats(0, 100, 20000);
    repeat (30)
      @(posedge pclk);
    apb_acquire();
    read_register_unlocked(ADDRESS_STATUS, count_before);
    note($sformatf("STATUS %h before presetn", count_before));
    #2.9;
    apb_reset_assert();
    #80;
    #0.7;
    apb_reset_release();

    // Access in the first cycle after the reset
    read_register_unlocked(ADDRESS_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h right after presetn", value));
    read_register_unlocked(ADDRESS_IRQ_ENABLE, value);
    if (value[1:0] !== 2'b00)
      fail($sformatf("IRQ_ENABLE %h after presetn", value));
    read_register_unlocked(ADDRESS_IRQ_STATUS, value);
    if (value[1:0] !== 2'b00)
      fail($sformatf("IRQ_STATUS %h after presetn", value));
    read_register_unlocked(ADDRESS_STATUS, value);
    if (value[15:8] < count_before[15:8])
      fail($sformatf("result count fell from %0d to %0d across presetn", count_before[15:8],
                     value[15:8]));
    if (sampled_irq !== 1'b0)
      fail("irq set after presetn");
    apb_release();
    wait_results(40000, "jobs queued across presetn");
    wait_idle(2000, "after the queued jobs");
    expect_register(ADDRESS_STATUS, status_value(0, 0, 0, 0, 1, 8), 32'h0000_FF7F,
                    "STATUS after the queued jobs");
    expect_register(ADDRESS_IRQ_STATUS, 32'h1, 32'h3, "IRQ_STATUS after results with presetn");

    // Sweep presetn over the cycles of a job write
    patch_source.gap_percent = 0;
    load_segment("apb_reset_sweep");
    push_strip_frames(1);
    push_patch_frames(1);
    push_expected(1);
    start_job_writer(0, 1);
    wait_results(20000, "first sweep job");
    // Eight phases in each of the write's three cycles, the last two just
    // before the next pclk edge
    queued = 0;
    dropped = 0;
    phases = '{0.5, 3.0, 6.0, 9.0, 12.0, 15.5, 18.5, 19.5};
    for (int step = 1; step < job_count; step++) begin
      offset = pclk_period_ns * ((step - 1) / 8) + phases[(step - 1) % 8] * pclk_period_ns / 20.0;
      push_patch_frames(1);
      wait_patch_idle(5000);
      push_expected(1);
      apb_acquire();
      @(posedge pclk);
      #1;
      fork
        begin
          logic [31:0] unused;
          apb_transfer(1'b1, ADDRESS_JOB, job_memory[step], unused, error_response, completed);
        end
        begin
          @(apb_setup_event);
          #(offset);
          apb_reset_assert();
          #80.3;
          apb_reset_release();
        end
      join
      apb_release();
      wait_idle(4000, "after a presetn step");
      if (expected_word.size() == 0) begin
        queued++;
        note($sformatf("presetn %0.1f ns after setup: job queued", offset));
      end else begin
        dropped++;
        note($sformatf("presetn %0.1f ns after setup: job not queued, written again", offset));
        if (completed && !error_response)
          fail($sformatf("job %h completed without pslverr but was not queued", job_memory[step]));
        start_job_writer(step, 1);
        wait_results(20000, "job written again after presetn");
      end
    end
    note($sformatf("presetn sweep: %0d jobs queued, %0d not queued", queued, dropped));
  endtask

  // Reads and writes for a caller that holds the bus
  task automatic read_register_unlocked(input logic [11:0] address, output logic [31:0] value);
    bit error_response;
    bit completed;
    apb_transfer(1'b0, address, '0, value, error_response, completed);
    if (!completed)
      fail($sformatf("read of %h was cut", address));
    else if (error_response)
      fail($sformatf("read of %h gave pslverr", address));
  endtask

  // Minimum-length resets from random traffic, and rst_n swept over a job write
  task automatic test_reset_sweep();
    logic [31:0] value;
    bit error_response;
    bit completed;
    int kind;
    int kinds[$];
    longint delay_cycles;
    real offset;
    int frames_base;
    int target_frame;
    int target_beat;
    start_bench("pool");
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    ready_burst_per_10000 = 1;
    patch_source.gap_percent = 15;
    strip_source.gap_percent = 15;
    apb_gap_max = 20;

    // Random traffic, then a reset of minimum length at a random time
    kinds = '{0, 1, 2, 0, 1, 2};
    for (int index = kinds.size() - 1; index > 0; index--) begin
      int other;
      other = random_range(index);
      kind = kinds[index];
      kinds[index] = kinds[other];
      kinds[other] = kind;
    end
    foreach (kinds[iteration]) begin
      kind = kinds[iteration];
      load_segment("pool");
      push_strip_frames(1);
      push_patch_frames(1000);
      push_expected(1000);
      frames_base = patch_source.frames_taken;
      start_job_writer(0, job_count);

      // Strike at a random time, or inside a random patch frame in every
      // other iteration of a core reset
      if (kind != 1 && iteration % 2 == 1) begin
        target_frame = random_range(job_count - 1);
        target_beat = random_range(PATCH_BEATS - 1, 1);
        delay_cycles = 0;
        while ((patch_source.frames_taken - frames_base != target_frame
                || patch_source.frame_taken != target_beat) && delay_cycles < 30000) begin
          @(posedge clk);
          delay_cycles++;
        end
      end else begin
        delay_cycles = random_range(6000, 100);
        repeat (delay_cycles)
          @(posedge clk);
      end
      #(random_range(7000) / 1000.0);
      note($sformatf("reset kind %0d after %0d cycles: patch beat %0d, strip beat %0d, %0d results due",
                     kind, delay_cycles, patch_source.frame_taken, strip_source.frame_taken,
                     expected_word.size()));
      if (kind == 1) begin
        apb_acquire();
        #1.3;
        apb_reset_assert();
        #80;
        apb_reset_release();
        read_register_unlocked(ADDRESS_STATUS, value);
        apb_release();
        wait_results(60000, "pool after presetn");
      end else begin
        core_reset_assert();
        if (kind == 2)
          apb_reset_assert();
        #80;
        core_reset_release();
        if (kind == 2)
          apb_reset_release();
        load_segment("pool");
        push_strip_frames(1);
        push_patch_frames(1000);
        push_expected(1000);
        start_job_writer(0, job_count);
        wait_results(60000, "pool after rst_n");
      end
      wait_idle(3000, "after a random reset");
    end

    // Sweep rst_n over a job write and its crossing into clk
    ready_mode = READY_HIGH;
    patch_source.gap_percent = 0;
    strip_source.gap_percent = 0;
    load_segment("crossing");
    for (int step = 0; step < job_count / 2; step++) begin
      offset = 20.0 + step * 3.0;
      write_mapped(ADDRESS_IRQ_ENABLE, 32'h3);
      clear_interrupts();
      push_patch_frames(1);
      wait_patch_idle(5000);
      repeat (60)
        @(posedge clk);
      apb_acquire();
      @(posedge pclk);
      #1;
      fork
        begin
          logic [31:0] unused;
          apb_transfer(1'b1, ADDRESS_JOB, job_memory[2 * step], unused, error_response, completed);
        end
        begin
          @(apb_setup_event);
          #(offset);
          core_reset_assert();
          if (step % 4 == 3)
            apb_reset_assert();
          #80;
          core_reset_release();
          if (step % 4 == 3)
            apb_reset_release();
        end
      join
      apb_release();
      repeat (10)
        @(posedge pclk);
      expect_register(ADDRESS_STATUS, status_value(0, 0, 0, 1, 1, 0), 32'h0000_FF7F,
                      $sformatf("STATUS after rst_n %0.1f ns into a job write", offset));
      expect_no_event("IRQ_STATUS after rst_n in a job write");
      push_patch_frames(1);
      push_expected(1);
      start_job_writer(2 * step + 1, 1);
      wait_results(5000, "check job after rst_n in a job write");
    end
    note($sformatf("rst_n sweep: %0d steps", job_count / 2));

    // Sweep rst_n over the crossing of the result count into pclk. The lost
    // job's result waits in the queue, and rst_n falls a set time after the
    // edge that wrote it. DONE may or may not have been set before the reset.
    load_segment("count_crossing");
    for (int step = 0; step < job_count / 2; step++) begin
      offset = 4.3 + step * 2.9;
      ready_mode = READY_LOW;
      push_patch_frames(1);
      start_job_writer(2 * step, 1);
      delay_cycles = 0;
      @(negedge clk);
      while (result_valid !== 1'b1 && delay_cycles < 5000) begin
        @(negedge clk);
        delay_cycles++;
      end
      if (result_valid !== 1'b1)
        fail("result of a lost job never entered the queue");
      #(offset - clk_period_ns / 2.0);
      core_reset_assert();
      #80;
      core_reset_release();
      repeat (10)
        @(posedge pclk);
      expect_register(ADDRESS_STATUS, status_value(0, 0, 0, 1, 1, 0), 32'h0000_FF7F,
                      $sformatf("STATUS after rst_n %0.1f ns after a result entered the queue", offset));
      clear_interrupts();
      expect_no_event("IRQ_STATUS after rst_n over the result count");
      ready_mode = READY_HIGH;
      push_patch_frames(1);
      push_expected(1);
      start_job_writer(2 * step + 1, 1);
      wait_results(5000, "check job after rst_n over the result count");
      wait_idle(2000, "after a check job");
      expect_register(ADDRESS_STATUS, status_value(0, 0, 0, 1, 1, 1), 32'h0000_FF7F,
                      "STATUS after a check job");
      expect_register(ADDRESS_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS after a check job");
    end
    note($sformatf("rst_n sweep over the result count: %0d steps", job_count / 2));

    // Sweep presetn over a job's crossing into clk. The write has completed
    // without an error, so the job must run.
    load_segment("job_crossing");
    ready_mode = READY_HIGH;
    for (int step = 0; step < job_count; step++) begin
      logic [31:0] unused;
      offset = 0.7 + step * 2.5;
      push_patch_frames(1);
      wait_patch_idle(5000);
      push_expected(1);
      apb_acquire();
      apb_transfer(1'b1, ADDRESS_JOB, job_memory[step], unused, error_response, completed);
      #(offset);
      apb_reset_assert();
      #80.3;
      apb_reset_release();
      apb_release();
      if (!completed || error_response)
        fail($sformatf("job write before presetn at %0.1f ns was not accepted", offset));
      wait_results(5000, $sformatf("job written %0.1f ns before presetn", offset));
    end
    note($sformatf("presetn sweep over the job crossing: %0d steps", job_count));
  endtask

  // Register map, job FIFO full, interrupts
  task automatic test_registers();
    logic [31:0] value;
    bit error_response;
    int accepted;
    bit idle_seen_low;
    logic [11:0] unmapped[$];
    start_bench("registers");

    // Reset values
    expect_register(ADDRESS_STATUS, status_value(0, 0, 0, 1, 1, 0), 32'h0000_FF7F, "STATUS after reset");
    expect_register(ADDRESS_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after reset");
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after reset");
    expect_register(ADDRESS_JOB, 32'h0, '1, "JOB read");
    expect_register(12'h001, ID_VALUE, '1, "ID with address bit 0");
    expect_register(12'h003, ID_VALUE, '1, "ID with address bits 1:0");
    expect_register(12'h006, {8'd0, 8'd4, 8'd24, 8'(engines)}, '1, "CONFIG with address bit 1");
    if (sampled_irq !== 1'b0)
      fail("irq set after reset");

    // Unmapped addresses
    unmapped = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h808, 12'hFFC};
    foreach (unmapped[index]) begin
      logic [11:0] address;
      bit completed;
      logic [31:0] unused;
      address = unmapped[index];
      apb_acquire();
      apb_transfer(1'b0, address, '0, unused, error_response, completed);
      apb_release();
      if (!error_response)
        fail($sformatf("read of unmapped %h gave no pslverr", address));
      write_register(address, 32'hFFFF_FFFF, error_response);
      if (!error_response)
        fail($sformatf("write of unmapped %h gave no pslverr", address));
    end
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after unmapped writes");
    expect_register(ADDRESS_STATUS, status_value(0, 0, 0, 1, 1, 0), 32'h0000_FF7F,
                    "STATUS after unmapped writes");

    // Read-only registers ignore writes
    write_register(ADDRESS_ID, 32'h0, error_response);
    write_register(ADDRESS_CONFIG, 32'h0, error_response);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF, error_response);
    expect_register(ADDRESS_ID, ID_VALUE, '1, "ID after a write");
    expect_register(ADDRESS_CONFIG, {8'd0, 8'd4, 8'd24, 8'(engines)}, '1, "CONFIG after a write");

    // IRQ_ENABLE holds two bits
    write_mapped(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(ADDRESS_IRQ_ENABLE, 32'h3, '1, "IRQ_ENABLE after writing ones");
    write_mapped(ADDRESS_IRQ_ENABLE, 32'h1);
    expect_register(ADDRESS_IRQ_ENABLE, 32'h1, '1, "IRQ_ENABLE after writing 1");

    // Fill the job FIFO with no patch and no strip
    load_segment("registers");
    accepted = 0;
    forever begin
      write_register(ADDRESS_JOB, job_memory[accepted], error_response);
      if (error_response)
        break;
      accepted++;
      repeat (6)
        @(posedge pclk);
      if (accepted > 5)
        break;
    end
    note($sformatf("%0d jobs accepted before the first refusal", accepted));
    if (accepted < 4 || accepted > 5)
      fail($sformatf("%0d jobs accepted before the job FIFO refused one", accepted));
    expect_register(ADDRESS_STATUS, status_value(4, 1, 0, 1, 0, 0), 32'h0000_FF7F,
                    "STATUS with the job FIFO full");
    write_register(ADDRESS_JOB, 32'hFD00_0000, error_response);
    if (!error_response)
      fail("job write to a full FIFO gave no pslverr");
    expect_register(ADDRESS_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS before any result");

    // Run the first six jobs
    push_strip_frames(1);
    push_patch_frames(6);
    push_expected(6);
    start_job_writer(accepted, 6 - accepted);
    idle_seen_low = 1'b0;
    while (expected_word.size() != 0 || job_writers_active != 0) begin
      read_register(ADDRESS_STATUS, value);
      if (!value[6])
        idle_seen_low = 1'b1;
      repeat (50)
        @(posedge pclk);
    end
    if (!idle_seen_low)
      fail("STATUS never showed the core busy");
    wait_idle(2000, "after six jobs");
    expect_register(ADDRESS_STATUS, status_value(0, 0, 0, 0, 1, 6), 32'h0000_FF7F,
                    "STATUS after six jobs");

    // DONE, its enable and its clearing
    expect_register(ADDRESS_IRQ_STATUS, 32'h1, '1, "IRQ_STATUS after results");
    if (sampled_irq !== 1'b1)
      fail("irq not set with DONE enabled");
    write_mapped(ADDRESS_IRQ_ENABLE, 32'h0);
    repeat (3)
      @(posedge pclk);
    if (sampled_irq !== 1'b0)
      fail("irq set with no enabled source");
    write_mapped(ADDRESS_IRQ_STATUS, 32'h2);
    expect_register(ADDRESS_IRQ_STATUS, 32'h1, '1, "IRQ_STATUS after clearing STRIP only");
    write_mapped(ADDRESS_IRQ_STATUS, 32'h1);
    expect_register(ADDRESS_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after clearing DONE");
    write_mapped(ADDRESS_IRQ_ENABLE, 32'h2);

    // A late strip raises the strip-error flag
    push_strip_frames(1);
    push_patch_frames(2);
    push_expected(2);
    start_job_writer(6, 2);
    wait_results(30000, "jobs on the late strip");
    wait_idle(2000, "after the late strip");
    expect_register(ADDRESS_STATUS, status_value(0, 0, 0, 1, 1, 8), 32'h0000_FF7F,
                    "STATUS after the late strip");
    expect_register(ADDRESS_IRQ_STATUS, 32'h3, '1, "IRQ_STATUS after the late strip");
    if (sampled_irq !== 1'b1)
      fail("irq not set with STRIP enabled");
    write_mapped(ADDRESS_IRQ_STATUS, 32'h3);
    repeat (3)
      @(posedge pclk);
    if (sampled_irq !== 1'b0)
      fail("irq set after clearing both sources");

    // A complete strip clears the flag without an event
    push_strip_frames(1);
    push_patch_frames(1);
    push_expected(1);
    start_job_writer(8, 1);
    wait_results(30000, "job on the complete strip");
    wait_idle(2000, "after the complete strip");
    expect_register(ADDRESS_STATUS, status_value(0, 0, 0, 0, 1, 9), 32'h0000_FF7F,
                    "STATUS after the complete strip");
    expect_register(ADDRESS_IRQ_STATUS, 32'h1, '1, "IRQ_STATUS after the complete strip");
    if (sampled_irq !== 1'b0)
      fail("irq set with only DONE pending and only STRIP enabled");

    // Reset the core through the synchronizer bypass of test mode
    clear_interrupts();
    test_mode = 1'b1;
    repeat (2)
      @(posedge pclk);
    core_reset_assert();
    #80;
    core_reset_release();
    repeat (4)
      @(posedge pclk);
    test_mode = 1'b0;
    repeat (6)
      @(posedge pclk);
    expect_register(ADDRESS_STATUS, status_value(0, 0, 0, 1, 1, 0), 32'h0000_FF7F,
                    "STATUS after rst_n in test mode");
    expect_no_event("IRQ_STATUS after rst_n in test mode");
  endtask

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_bench();
  end

  // Select the test
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_root));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_seed(0);
    patch_random_state = random_seed(1);
    strip_random_state = random_seed(2);
    ready_random_state = random_seed(3);
    writer_random_state = random_seed(4);
    $display("lmm_top_tb: test %s, seed %0d", test_name, seed);
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "phases": test_phases();
      "beat_landings": test_beat_landings();
      "up_neighbours": test_up_neighbours();
      "search": test_search();
      "frames": test_frames();
      "sequencing": test_sequencing();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_sweep": test_reset_sweep();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
