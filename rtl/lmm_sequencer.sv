// Search sequencer and stall registers
module lmm_sequencer #(
  parameter int ENGINES = 27
) (
  input  logic        clk,
  input  logic        rst_n,

  // Job FIFO
  input  logic        job_valid,
  input  logic [20:0] job_data,
  output logic        job_pop,

  // Census
  input  logic [1:0]  patch_full,
  input  logic [1:0]  patch_error,
  output logic [1:0]  patch_release,
  output logic        strip_start,
  input  logic        strip_done,
  input  logic        strip_bad,

  // East band
  output logic        order_push,
  output logic [11:0] order_data,
  input  logic        order_full,
  input  logic        east_idle,
  input  logic        res_valid,
  input  logic        res_full,

  // Feeder commands
  output logic        rd_map_valid,
  output logic [6:0]  rd_map_row,
  output logic [4:0]  rd_map_word,
  output logic        rd_map_odd,
  output logic        rd_patch_valid,
  output logic        rd_patch_bank,
  output logic [6:0]  rd_patch_addr,
  output logic        rd_patch_swap,
  output logic        rd_patch_pass_start,
  output logic        rd_patch_pass_end,
  output logic        rd_patch_search_start,
  output logic        rd_patch_search_end,

  // Stall copies
  output logic [3:0]  stall_tile,
  output logic        stall_feeder,
  output logic        stall_east,

  // Status
  output logic        strip_flag,
  output logic        idle
);

  localparam int SLOT      = (ENGINES + 19) / 4;
  localparam int X0_LIMIT  = 55 - ENGINES - 14;
  localparam int Y0_LIMIT  = 33;
  localparam int GUARD     = 4;

  localparam logic [3:0] LAST_BEAT = 4'(SLOT - 1);
  localparam logic [3:0] LAST_SLOT = 4'd15;
  localparam logic [2:0] LAST_PASS = 3'd5;

  // The copies are identical by design. Each drives one region (a tile, the
  // feeder column or the east band) from its own flop, so that every stall
  // net closes in one cycle. They must not be merged.
  (* keep = "true" *) logic       stall;
  (* keep = "true" *) logic [3:0] stall_tile_q;
  (* keep = "true" *) logic       stall_feeder_q;
  (* keep = "true" *) logic       stall_east_q;
  logic       stall_next;

  logic       head_valid;
  logic [7:0] head_tag;
  logic       head_new_strip;
  logic [5:0] head_x0;
  logic [5:0] head_y0;
  logic       head_legal;
  logic       head_patch_ready;
  logic       head_patch_error;
  logic [2:0] guard;

  logic       bank_pointer;
  logic [1:0] bank_hold;
  logic       strip_active;
  logic       strip_served;
  logic       strip_error;

  logic       allowed;
  logic       need_load;
  logic       searchable;
  logic       take_ready;
  logic       start_load;
  logic       skip_job;
  logic       start_search;
  logic       follow_point;
  logic       follow_search;
  logic       take_job;

  logic       running;
  logic       preload;
  logic [2:0] pass_index;
  logic [3:0] slot;
  logic [3:0] beat;
  logic [6:0] row_base;
  logic [5:0] search_x0;
  logic       search_bank;
  logic       follow;
  logic [5:0] follow_x0;
  logic [5:0] follow_y0;
  logic       follow_bank;

  logic       last_beat;
  logic       last_slot;
  logic       last_pass;
  logic       follow_slot;
  logic       map_valid_next;
  logic [6:0] map_row_next;
  logic [5:0] map_x0;
  logic [4:0] map_word_next;
  logic       patch_valid_next;
  logic       search_end_next;

  logic [2:0] tail;
  logic       release_bank;
  logic [1:0] release_next;

  // Stall registers
  assign stall_next = strip_active | (res_valid & res_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall          <= 1'b0;
      stall_tile_q   <= '0;
      stall_feeder_q <= 1'b0;
      stall_east_q   <= 1'b0;
    end else begin
      stall          <= stall_next;
      stall_tile_q   <= {4{stall_next}};
      stall_feeder_q <= stall_next;
      stall_east_q   <= stall_next;
    end
  end

  assign stall_tile   = stall_tile_q;
  assign stall_feeder = stall_feeder_q;
  assign stall_east   = stall_east_q;

  // Head job
  // The head is registered every cycle. After each decision the guard
  // waits until the pop, the bank pointer and the order push show in it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid       <= 1'b0;
      head_tag         <= '0;
      head_new_strip   <= 1'b0;
      head_x0          <= '0;
      head_y0          <= '0;
      head_legal       <= 1'b0;
      head_patch_ready <= 1'b0;
      head_patch_error <= 1'b0;
    end else begin
      head_valid       <= job_valid;
      head_tag         <= job_data[20:13];
      head_new_strip   <= job_data[12];
      head_x0          <= job_data[11:6];
      head_y0          <= job_data[5:0];
      head_legal       <= int'(job_data[11:6]) <= X0_LIMIT && int'(job_data[5:0]) <= Y0_LIMIT;
      head_patch_ready <= patch_full[bank_pointer] & ~bank_hold[bank_pointer];
      head_patch_error <= patch_error[bank_pointer];
    end
  end

  // Job decisions, at most one a cycle
  assign allowed       = !stall && guard == '0 && head_valid;
  assign need_load     = head_new_strip && !strip_served;
  assign searchable    = head_legal && !head_patch_error;
  assign take_ready    = allowed && !need_load && head_patch_ready && !order_full;
  assign start_load    = allowed && need_load && !running && tail == '0 && !strip_active && east_idle;
  assign skip_job      = take_ready && !searchable;
  assign start_search  = take_ready && searchable && !running;
  assign follow_point  = running && !preload && last_pass && !last_slot && !follow;
  assign follow_search = take_ready && searchable && follow_point;
  assign take_job      = skip_job | start_search | follow_search;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard <= '0;
    end else if (take_job || start_load) begin
      guard <= 3'(GUARD);
    end else if (guard != '0) begin
      guard <= guard - 3'd1;
    end
  end

  // Job pop and order record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_pop    <= 1'b0;
      order_push <= 1'b0;
      order_data <= '0;
    end else begin
      job_pop    <= take_job;
      order_push <= take_job;
      if (take_job) begin
        order_data <= {head_tag, searchable, strip_error, head_patch_error, !head_legal};
      end
    end
  end

  // Patch bank pairing
  // A bank stays held from its job's decision until the census shows it
  // empty again, since patch_full stays 1 while the bank is searched.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_pointer <= 1'b0;
      bank_hold    <= '0;
    end else begin
      if (take_job) begin
        bank_pointer <= !bank_pointer;
      end
      for (int b = 0; b < 2; b++) begin
        if (take_job && bank_pointer == 1'(b)) begin
          bank_hold[b] <= 1'b1;
        end else if (!patch_full[b]) begin
          bank_hold[b] <= 1'b0;
        end
      end
    end
  end

  // Strip load and strip-error flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_start  <= 1'b0;
      strip_active <= 1'b0;
      strip_served <= 1'b0;
      strip_error  <= 1'b1;
    end else begin
      strip_start <= start_load;
      if (start_load) begin
        strip_active <= 1'b1;
      end else if (strip_active && strip_done) begin
        strip_active <= 1'b0;
        strip_served <= 1'b1;
        strip_error  <= strip_bad;
      end else if (take_job) begin
        strip_served <= 1'b0;
      end
    end
  end

  assign strip_flag = strip_error;

  // Next command
  assign last_beat        = beat == LAST_BEAT;
  assign last_slot        = slot == LAST_SLOT;
  assign last_pass        = pass_index == LAST_PASS;
  assign follow_slot      = !preload && last_pass && last_slot;
  assign map_valid_next   = !follow_slot || follow;
  assign map_x0           = follow_slot ? follow_x0 : search_x0;
  assign map_word_next    = map_x0[5:1] + {beat, 1'b0};
  assign patch_valid_next = !preload && beat < 4'd8;
  assign search_end_next  = patch_valid_next && last_pass && last_slot && beat == 4'd7;

  always_comb begin
    if (preload) begin
      map_row_next = row_base;
    end else if (!last_slot) begin
      map_row_next = row_base + 7'(slot) + 7'd1;
    end else if (!last_pass) begin
      map_row_next = row_base + 7'd4;
    end else begin
      map_row_next = {1'b0, follow_y0};
    end
  end

  // Command register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_map_valid          <= 1'b0;
      rd_map_row            <= '0;
      rd_map_word           <= '0;
      rd_map_odd            <= 1'b0;
      rd_patch_valid        <= 1'b0;
      rd_patch_bank         <= 1'b0;
      rd_patch_addr         <= '0;
      rd_patch_swap         <= 1'b0;
      rd_patch_pass_start   <= 1'b0;
      rd_patch_pass_end     <= 1'b0;
      rd_patch_search_start <= 1'b0;
      rd_patch_search_end   <= 1'b0;
    end else if (!stall) begin
      rd_map_valid          <= running && map_valid_next;
      rd_map_row            <= map_row_next;
      rd_map_word           <= map_word_next;
      rd_map_odd            <= map_x0[0];
      rd_patch_valid        <= running && patch_valid_next;
      rd_patch_bank         <= search_bank;
      rd_patch_addr         <= {slot, beat[2:0]};
      rd_patch_swap         <= patch_valid_next && beat == 4'd0;
      rd_patch_pass_start   <= patch_valid_next && slot == 4'd0 && beat == 4'd0;
      rd_patch_pass_end     <= patch_valid_next && last_slot && beat == 4'd7;
      rd_patch_search_start <= patch_valid_next && pass_index == 3'd0 && slot == 4'd0 && beat == 4'd0;
      rd_patch_search_end   <= search_end_next;
    end
  end

  // Schedule
  // A search is a preload slot and 6 passes of 16 slots. Slot 15 of the last
  // pass loads row 0 of the following search when that search was decided
  // before it, and the following search then needs no preload.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      preload     <= 1'b0;
      pass_index  <= '0;
      slot        <= '0;
      beat        <= '0;
      row_base    <= '0;
      search_x0   <= '0;
      search_bank <= 1'b0;
      follow      <= 1'b0;
      follow_x0   <= '0;
      follow_y0   <= '0;
      follow_bank <= 1'b0;
    end else if (start_search) begin
      running     <= 1'b1;
      preload     <= 1'b1;
      pass_index  <= '0;
      slot        <= '0;
      beat        <= '0;
      row_base    <= {1'b0, head_y0};
      search_x0   <= head_x0;
      search_bank <= bank_pointer;
    end else if (running && !stall) begin
      if (follow_search) begin
        follow      <= 1'b1;
        follow_x0   <= head_x0;
        follow_y0   <= head_y0;
        follow_bank <= bank_pointer;
      end

      // Advance beat, slot and pass
      if (!last_beat) begin
        beat <= beat + 4'd1;
      end else begin
        beat <= '0;
        if (preload) begin
          preload <= 1'b0;
        end else if (!last_slot) begin
          slot <= slot + 4'd1;
        end else if (!last_pass) begin
          slot       <= '0;
          pass_index <= pass_index + 3'd1;
          row_base   <= row_base + 7'd4;
        end else if (follow) begin
          slot        <= '0;
          pass_index  <= '0;
          row_base    <= {1'b0, follow_y0};
          search_x0   <= follow_x0;
          search_bank <= follow_bank;
          follow      <= 1'b0;
        end else begin
          running <= 1'b0;
        end
      end
    end
  end

  // Patch release
  // The tail follows the search's last patch read down to the capture
  // register. The bank is released in the cycle after the capture.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail         <= '0;
      release_bank <= 1'b0;
    end else if (!stall) begin
      tail <= {tail[1:0], running && search_end_next};
      if (running && search_end_next) begin
        release_bank <= search_bank;
      end
    end
  end

  always_comb begin
    release_next = '0;
    if (skip_job) begin
      release_next[bank_pointer] = 1'b1;
    end
    if (tail[2] && !stall) begin
      release_next[release_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_release <= '0;
    end else begin
      patch_release <= release_next;
    end
  end

  // Idle level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !running && !strip_active && tail == '0 && guard == '0;
    end
  end

endmodule
