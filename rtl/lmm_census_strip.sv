// Strip census unit
module lmm_census_strip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] strip_tdata,
  input  logic        strip_tvalid,
  input  logic        strip_tlast,
  output logic        strip_tready,

  output logic        map_wr_valid,
  output logic [1:0]  map_wr_pair,
  output logic [7:0]  map_wr_addr,
  output logic [95:0] map_wr_data,

  input  logic        strip_start,
  output logic        strip_done,
  output logic        strip_bad
);

  localparam int unsigned CHAIN = 33;

  logic        ready_next;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [2:0]  beat_column;
  logic [6:0]  beat_row;
  logic        frame_end;
  logic        frame_error;
  logic        frame_discard;

  logic        line_clk;
  logic [63:0] chain [CHAIN];
  logic [31:0] chain_tail;
  logic [7:0]  window [5][12];
  logic [7:0]  code_pixels [4][5][5];

  logic        beat_codes;
  logic [6:0]  code_row;
  logic [7:0]  row_base;
  logic [7:0]  beat_addr;
  logic [1:0]  write_left;
  logic        write_half;
  logic [7:0]  write_addr;
  logic [1:0]  write_pair;
  logic        load_open;
  logic        close_pending;
  logic        close_error;
  logic        closing;

  // Census code of a 5x5 window, bit 23 first in raster order
  function automatic logic [23:0] census(input logic [7:0] pixels [5][5]);
    logic [23:0] code;
    int unsigned bit_index;
    bit_index = 23;
    code = '0;
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        if (i != 2 || j != 2) begin
          code[bit_index] = pixels[i][j] < pixels[2][2];
          bit_index = bit_index - 1;
        end
      end
    end
    return code;
  endfunction

  // Stream port
  lmm_stream_port #(
    .ROW_BEATS   (8),
    .ROWS        (76),
    .COLUMN_BITS (3),
    .ROW_BITS    (7)
  ) u_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .tdata         (strip_tdata),
    .tvalid        (strip_tvalid),
    .tlast         (strip_tlast),
    .tready        (strip_tready),
    .ready_next    (ready_next),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_column   (beat_column),
    .beat_row      (beat_row),
    .frame_end     (frame_end),
    .frame_error   (frame_error),
    .frame_discard (frame_discard)
  );

  // Clock the line buffer only on a beat
  lmm_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  // Line buffer, one beat a stage, newest first
  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < CHAIN; p++) begin
        chain[p] <= '0;
      end
      chain_tail <= '0;
    end else begin
      chain[0] <= beat_data;
      for (int p = 1; p < CHAIN; p++) begin
        chain[p] <= chain[p-1];
      end
      chain_tail <= chain[CHAIN-1][63:32];
    end
  end

  // Window of rows R-4 to R over columns 8b-4 to 8b+7 of beat b
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      for (int k = 0; k < 4; k++) begin
        if (i == 0) begin
          window[i][k] = chain_tail[8*k +: 8];
        end else begin
          window[i][k] = chain[8*(4-i)+1][32+8*k +: 8];
        end
      end
      for (int k = 0; k < 8; k++) begin
        window[i][k+4] = chain[8*(4-i)][8*k +: 8];
      end
    end
  end

  // Select the four windows of the word pair being written
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 5; i++) begin
        for (int k = 0; k < 5; k++) begin
          if (write_half) begin
            code_pixels[n][i][k] = window[i][k+n+4];
          end else begin
            code_pixels[n][i][k] = window[i][k+n];
          end
        end
      end
    end
  end

  // Classify the beat
  assign beat_codes = beat_valid & (beat_row >= 7'd4);
  assign code_row = beat_row - 7'd4;

  // Find the pair address, 14 for each group of four code rows
  assign row_base = 8'({code_row[6:2], 4'd0}) - 8'({code_row[6:2], 1'b0});
  assign beat_addr = row_base + 8'({beat_column, 1'b0});

  // Take at most one beat in two cycles, only while a load is open
  assign ready_next = load_open & ~strip_tready & ~frame_end & ~close_pending;

  // Word pair writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_left <= '0;
      write_half <= 1'b0;
      write_addr <= '0;
      write_pair <= '0;
    end else if (beat_codes) begin
      write_pair <= code_row[1:0];
      if (beat_column == 3'd0) begin
        write_left <= 2'd1;
        write_half <= 1'b1;
        write_addr <= beat_addr;
      end else if (beat_column == 3'd7) begin
        write_left <= 2'd1;
        write_half <= 1'b0;
        write_addr <= beat_addr - 1'b1;
      end else begin
        write_left <= 2'd2;
        write_half <= 1'b0;
        write_addr <= beat_addr - 1'b1;
      end
    end else if (write_left != 2'd0) begin
      write_left <= write_left - 1'b1;
      write_half <= 1'b1;
      write_addr <= write_addr + 1'b1;
    end
  end

  // Compute four codes a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_wr_valid <= 1'b0;
      map_wr_pair  <= '0;
      map_wr_addr  <= '0;
      map_wr_data  <= '0;
    end else begin
      map_wr_valid <= write_left != 2'd0;
      if (write_left != 2'd0) begin
        map_wr_pair <= write_pair;
        map_wr_addr <= write_addr;
        for (int n = 0; n < 4; n++) begin
          map_wr_data[24*n +: 24] <= census(code_pixels[n]);
        end
      end
    end
  end

  // Close the load once its last pair is out
  assign closing = close_pending & (write_left == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
      close_error   <= 1'b0;
    end else if (frame_end && !frame_discard) begin
      close_pending <= 1'b1;
      close_error   <= frame_error;
    end else if (closing) begin
      close_pending <= 1'b0;
    end
  end

  // Load state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_open  <= 1'b0;
      strip_done <= 1'b0;
      strip_bad  <= 1'b0;
    end else begin
      strip_done <= closing;
      if (closing) begin
        load_open <= 1'b0;
        strip_bad <= close_error;
      end else if (strip_start) begin
        load_open <= 1'b1;
      end
    end
  end

endmodule
