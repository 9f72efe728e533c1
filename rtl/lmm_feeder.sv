// Bank feeders and tile-side registers
module lmm_feeder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             stall,

  // Census writes
  input  logic             patch_wr_valid,
  input  logic             patch_wr_bank,
  input  logic [6:0]       patch_wr_addr,
  input  logic [47:0]      patch_wr_data,
  input  logic             map_wr_valid,
  input  logic [1:0]       map_wr_pair,
  input  logic [7:0]       map_wr_addr,
  input  logic [95:0]      map_wr_data,

  // Sequencer reads
  input  logic             rd_map_valid,
  input  logic [6:0]       rd_map_row,
  input  logic [4:0]       rd_map_word,
  input  logic             rd_map_odd,
  input  logic             rd_patch_valid,
  input  logic             rd_patch_bank,
  input  logic [6:0]       rd_patch_addr,
  input  logic             rd_patch_swap,
  input  logic             rd_patch_pass_start,
  input  logic             rd_patch_pass_end,
  input  logic             rd_patch_search_start,
  input  logic             rd_patch_search_end,

  // Tile ports
  output logic [3:0]       map_valid,
  output logic [3:0]       map_odd,
  output logic [3:0][95:0] map_code,
  output logic             patch_valid,
  output logic [47:0]      patch_code,
  output logic             patch_swap,
  output logic             patch_pass_start,
  output logic             patch_pass_end,
  output logic             patch_search_start,
  output logic             patch_search_end
);

  logic [4:0]       row_quad;
  logic [1:0]       row_phase;
  logic [3:0]       even_offset;
  logic [3:0]       odd_offset;

  logic [3:0]       map_write_hit;
  logic [3:0]       map_write_s0;
  logic [3:0]       map_read_s0;
  logic [7:0]       map_even_addr_s0 [4];
  logic [7:0]       map_odd_addr_s0 [4];
  logic [95:0]      map_wdata_s0 [4];
  logic [3:0]       map_enable;
  logic [3:0]       map_read_pin;
  logic [95:0]      map_rdata [4];
  logic [3:0]       map_read_sram;
  logic [95:0]      map_capture_s1 [4];

  logic             map_valid_s0;
  logic             map_odd_s0;
  logic [1:0]       map_phase_s0;
  logic             map_swap_s0;
  logic             map_valid_sram;
  logic             map_odd_sram;
  logic [1:0]       map_phase_sram;
  logic             map_swap_sram;
  logic             map_valid_s1;
  logic             map_odd_s1;
  logic [1:0]       map_phase_s1;
  logic             map_swap_s1;

  logic [1:0]       patch_write_hit;
  logic [1:0]       patch_read_hit;
  logic [1:0]       patch_write_s0;
  logic [1:0]       patch_read_s0;
  logic [6:0]       patch_addr_s0 [2];
  logic [47:0]      patch_wdata_s0 [2];
  logic [1:0]       patch_enable;
  logic [1:0]       patch_read_pin;
  logic [47:0]      patch_rdata [2];
  logic [1:0]       patch_read_sram;
  logic [47:0]      patch_capture_s1 [2];

  logic             patch_valid_s0;
  logic             patch_bank_s0;
  logic [4:0]       patch_flags_s0;
  logic             patch_valid_sram;
  logic             patch_bank_sram;
  logic [4:0]       patch_flags_sram;
  logic             patch_valid_s1;
  logic             patch_bank_s1;
  logic [4:0]       patch_flags_s1;
  logic             broadcast_clk;

  // Map read address terms
  // Tile t reads row rd_map_row + t, which lies in pair (rd_map_row + t) mod 4.
  // The even bank holds word w or w + 1, whichever is even.
  assign row_quad    = rd_map_row[6:2];
  assign row_phase   = rd_map_row[1:0];
  assign even_offset = rd_map_word[4:1] + 4'(rd_map_word[0]);
  assign odd_offset  = rd_map_word[4:1];

  // Map pairs, stages 0 and 1
  for (genvar k = 0; k < 4; k++) begin : g_pair
    logic [4:0]  quad;
    logic [7:0]  base;
    logic        wdata_clk;
    logic        capture_clk;
    logic [95:0] wdata;
    logic [95:0] capture;

    // Compute the pair's row address
    assign quad = row_quad + 5'(k < int'(row_phase));
    assign base = {3'b000, quad} * 8'd14;

    assign map_write_hit[k] = map_wr_valid && map_wr_pair == 2'(k);

    // Address and control at the pins
    // Census writes take the pins even under a stall. The sequencer never
    // reads a pair while the strip census writes it.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        map_write_s0[k]     <= 1'b0;
        map_read_s0[k]      <= 1'b0;
        map_even_addr_s0[k] <= '0;
        map_odd_addr_s0[k]  <= '0;
      end else begin
        map_write_s0[k] <= map_write_hit[k];
        if (map_write_hit[k]) begin
          map_read_s0[k]      <= 1'b0;
          map_even_addr_s0[k] <= map_wr_addr;
          map_odd_addr_s0[k]  <= map_wr_addr;
        end else if (!stall) begin
          map_read_s0[k] <= rd_map_valid;
          if (rd_map_valid) begin
            map_even_addr_s0[k] <= base + 8'(even_offset);
            map_odd_addr_s0[k]  <= base + 8'(odd_offset);
          end
        end
      end
    end

    // Write data at the pins
    lmm_clock_gate u_wdata_gate (
      .clk        (clk),
      .enable     (map_write_hit[k]),
      .test_enable(scan_en),
      .gated_clk  (wdata_clk)
    );

    always_ff @(posedge wdata_clk or negedge rst_n) begin
      if (!rst_n) begin
        wdata <= '0;
      end else begin
        wdata <= map_wr_data;
      end
    end

    assign map_wdata_s0[k] = wdata;

    // Drive the bank pins
    assign map_enable[k]   = map_read_s0[k] | map_write_s0[k];
    assign map_read_pin[k] = map_read_s0[k] & ~stall;

    // Track a read that is inside the banks
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        map_read_sram[k] <= 1'b0;
      end else if (!stall) begin
        map_read_sram[k] <= map_read_s0[k];
      end
    end

    // Capture registers
    // The gated clock is the capture enable, so that nothing but wire lies
    // between A_DOUT and the flops.
    lmm_clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (map_read_sram[k] & ~stall),
      .test_enable(scan_en),
      .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture <= '0;
      end else begin
        capture <= map_rdata[k];
      end
    end

    assign map_capture_s1[k] = capture;
  end

  // Map banks, even words in bank 2k, odd words in bank 2k + 1
  lmm_sram_256x48 u_map_bank0 (
    .clk   (clk),
    .enable(map_enable[0]),
    .write (map_write_s0[0]),
    .read  (map_read_pin[0]),
    .addr  (map_even_addr_s0[0]),
    .wdata (map_wdata_s0[0][47:0]),
    .rdata (map_rdata[0][47:0])
  );

  lmm_sram_256x48 u_map_bank1 (
    .clk   (clk),
    .enable(map_enable[0]),
    .write (map_write_s0[0]),
    .read  (map_read_pin[0]),
    .addr  (map_odd_addr_s0[0]),
    .wdata (map_wdata_s0[0][95:48]),
    .rdata (map_rdata[0][95:48])
  );

  lmm_sram_256x48 u_map_bank2 (
    .clk   (clk),
    .enable(map_enable[1]),
    .write (map_write_s0[1]),
    .read  (map_read_pin[1]),
    .addr  (map_even_addr_s0[1]),
    .wdata (map_wdata_s0[1][47:0]),
    .rdata (map_rdata[1][47:0])
  );

  lmm_sram_256x48 u_map_bank3 (
    .clk   (clk),
    .enable(map_enable[1]),
    .write (map_write_s0[1]),
    .read  (map_read_pin[1]),
    .addr  (map_odd_addr_s0[1]),
    .wdata (map_wdata_s0[1][95:48]),
    .rdata (map_rdata[1][95:48])
  );

  lmm_sram_256x48 u_map_bank4 (
    .clk   (clk),
    .enable(map_enable[2]),
    .write (map_write_s0[2]),
    .read  (map_read_pin[2]),
    .addr  (map_even_addr_s0[2]),
    .wdata (map_wdata_s0[2][47:0]),
    .rdata (map_rdata[2][47:0])
  );

  lmm_sram_256x48 u_map_bank5 (
    .clk   (clk),
    .enable(map_enable[2]),
    .write (map_write_s0[2]),
    .read  (map_read_pin[2]),
    .addr  (map_odd_addr_s0[2]),
    .wdata (map_wdata_s0[2][95:48]),
    .rdata (map_rdata[2][95:48])
  );

  lmm_sram_256x48 u_map_bank6 (
    .clk   (clk),
    .enable(map_enable[3]),
    .write (map_write_s0[3]),
    .read  (map_read_pin[3]),
    .addr  (map_even_addr_s0[3]),
    .wdata (map_wdata_s0[3][47:0]),
    .rdata (map_rdata[3][47:0])
  );

  lmm_sram_256x48 u_map_bank7 (
    .clk   (clk),
    .enable(map_enable[3]),
    .write (map_write_s0[3]),
    .read  (map_read_pin[3]),
    .addr  (map_odd_addr_s0[3]),
    .wdata (map_wdata_s0[3][95:48]),
    .rdata (map_rdata[3][95:48])
  );

  // Map control, stage 0 to stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_valid_s0   <= 1'b0;
      map_odd_s0     <= 1'b0;
      map_phase_s0   <= '0;
      map_swap_s0    <= 1'b0;
      map_valid_sram <= 1'b0;
      map_odd_sram   <= 1'b0;
      map_phase_sram <= '0;
      map_swap_sram  <= 1'b0;
      map_valid_s1   <= 1'b0;
      map_odd_s1     <= 1'b0;
      map_phase_s1   <= '0;
      map_swap_s1    <= 1'b0;
    end else if (!stall) begin
      map_valid_s0   <= rd_map_valid;
      map_odd_s0     <= rd_map_odd;
      map_phase_s0   <= row_phase;
      map_swap_s0    <= rd_map_word[0];
      map_valid_sram <= map_valid_s0;
      map_odd_sram   <= map_odd_s0;
      map_phase_sram <= map_phase_s0;
      map_swap_sram  <= map_swap_s0;
      map_valid_s1   <= map_valid_sram;
      map_odd_s1     <= map_odd_sram;
      map_phase_s1   <= map_phase_sram;
      map_swap_s1    <= map_swap_sram;
    end
  end

  // Rotators, stage 2
  // Tile t takes the pair of its row and gets the lower column in bits 47:0.
  for (genvar t = 0; t < 4; t++) begin : g_rotator
    logic [1:0]  pair;
    logic [95:0] selected;
    logic        rotator_clk;
    logic        odd;
    logic [95:0] code;

    assign pair     = map_phase_s1 + 2'(t);
    assign selected = map_capture_s1[pair];

    lmm_clock_gate u_rotator_gate (
      .clk        (clk),
      .enable     (map_valid_s1 & ~stall),
      .test_enable(scan_en),
      .gated_clk  (rotator_clk)
    );

    always_ff @(posedge rotator_clk or negedge rst_n) begin
      if (!rst_n) begin
        odd  <= 1'b0;
        code <= '0;
      end else begin
        odd <= map_odd_s1;
        if (map_swap_s1) begin
          code <= {selected[47:0], selected[95:48]};
        end else begin
          code <= selected;
        end
      end
    end

    assign map_odd[t]  = odd;
    assign map_code[t] = code;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        map_valid[t] <= 1'b0;
      end else if (!stall) begin
        map_valid[t] <= map_valid_s1;
      end
    end
  end

  // Patch banks, stages 0 and 1
  for (genvar b = 0; b < 2; b++) begin : g_patch_bank
    logic        wdata_clk;
    logic        capture_clk;
    logic [47:0] wdata;
    logic [47:0] capture;

    assign patch_write_hit[b] = patch_wr_valid && patch_wr_bank == 1'(b);
    assign patch_read_hit[b]  = rd_patch_valid && rd_patch_bank == 1'(b);

    // Address and control at the pins
    // The census only writes a bank that the sequencer has released.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        patch_write_s0[b] <= 1'b0;
        patch_read_s0[b]  <= 1'b0;
        patch_addr_s0[b]  <= '0;
      end else begin
        patch_write_s0[b] <= patch_write_hit[b];
        if (patch_write_hit[b]) begin
          patch_read_s0[b] <= 1'b0;
          patch_addr_s0[b] <= patch_wr_addr;
        end else if (!stall) begin
          patch_read_s0[b] <= patch_read_hit[b];
          if (patch_read_hit[b]) begin
            patch_addr_s0[b] <= rd_patch_addr;
          end
        end
      end
    end

    // Write data at the pins
    lmm_clock_gate u_wdata_gate (
      .clk        (clk),
      .enable     (patch_write_hit[b]),
      .test_enable(scan_en),
      .gated_clk  (wdata_clk)
    );

    always_ff @(posedge wdata_clk or negedge rst_n) begin
      if (!rst_n) begin
        wdata <= '0;
      end else begin
        wdata <= patch_wr_data;
      end
    end

    assign patch_wdata_s0[b] = wdata;

    // Drive the bank pins
    assign patch_enable[b]   = patch_read_s0[b] | patch_write_s0[b];
    assign patch_read_pin[b] = patch_read_s0[b] & ~stall;

    // Track a read that is inside the bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        patch_read_sram[b] <= 1'b0;
      end else if (!stall) begin
        patch_read_sram[b] <= patch_read_s0[b];
      end
    end

    // Capture register, clock-gated like the map's
    lmm_clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (patch_read_sram[b] & ~stall),
      .test_enable(scan_en),
      .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture <= '0;
      end else begin
        capture <= patch_rdata[b];
      end
    end

    assign patch_capture_s1[b] = capture;
  end

  // Patch banks, words 0 to 127
  lmm_sram_256x48 u_patch_bank0 (
    .clk   (clk),
    .enable(patch_enable[0]),
    .write (patch_write_s0[0]),
    .read  (patch_read_pin[0]),
    .addr  ({1'b0, patch_addr_s0[0]}),
    .wdata (patch_wdata_s0[0]),
    .rdata (patch_rdata[0])
  );

  lmm_sram_256x48 u_patch_bank1 (
    .clk   (clk),
    .enable(patch_enable[1]),
    .write (patch_write_s0[1]),
    .read  (patch_read_pin[1]),
    .addr  ({1'b0, patch_addr_s0[1]}),
    .wdata (patch_wdata_s0[1]),
    .rdata (patch_rdata[1])
  );

  // Patch control, stage 0 to stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_valid_s0   <= 1'b0;
      patch_bank_s0    <= 1'b0;
      patch_flags_s0   <= '0;
      patch_valid_sram <= 1'b0;
      patch_bank_sram  <= 1'b0;
      patch_flags_sram <= '0;
      patch_valid_s1   <= 1'b0;
      patch_bank_s1    <= 1'b0;
      patch_flags_s1   <= '0;
    end else if (!stall) begin
      patch_valid_s0   <= rd_patch_valid;
      patch_bank_s0    <= rd_patch_bank;
      patch_flags_s0   <= {rd_patch_swap, rd_patch_pass_start, rd_patch_pass_end,
                           rd_patch_search_start, rd_patch_search_end};
      patch_valid_sram <= patch_valid_s0;
      patch_bank_sram  <= patch_bank_s0;
      patch_flags_sram <= patch_flags_s0;
      patch_valid_s1   <= patch_valid_sram;
      patch_bank_s1    <= patch_bank_sram;
      patch_flags_s1   <= patch_flags_sram;
    end
  end

  // Broadcast register, stage 2
  lmm_clock_gate u_broadcast_gate (
    .clk        (clk),
    .enable     (patch_valid_s1 & ~stall),
    .test_enable(scan_en),
    .gated_clk  (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_code         <= '0;
      patch_swap         <= 1'b0;
      patch_pass_start   <= 1'b0;
      patch_pass_end     <= 1'b0;
      patch_search_start <= 1'b0;
      patch_search_end   <= 1'b0;
    end else begin
      patch_code         <= patch_capture_s1[patch_bank_s1];
      patch_swap         <= patch_flags_s1[4];
      patch_pass_start   <= patch_flags_s1[3];
      patch_pass_end     <= patch_flags_s1[2];
      patch_search_start <= patch_flags_s1[1];
      patch_search_end   <= patch_flags_s1[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_valid <= 1'b0;
    end else if (!stall) begin
      patch_valid <= patch_valid_s1;
    end
  end

endmodule
