// Patch census unit
module lmm_census_patch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] patch_tdata,
  input  logic        patch_tvalid,
  input  logic        patch_tlast,
  output logic        patch_tready,

  output logic        patch_wr_valid,
  output logic        patch_wr_bank,
  output logic [6:0]  patch_wr_addr,
  output logic [47:0] patch_wr_data,

  output logic [1:0]  patch_full,
  output logic [1:0]  patch_error,
  input  logic [1:0]  patch_release
);

  localparam int unsigned CHAIN = 13;

  logic        ready_next;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [1:0]  beat_column;
  logic [4:0]  beat_row;
  logic        frame_end;
  logic        frame_error;
  logic        frame_discard;

  logic        line_clk;
  logic [63:0] chain [CHAIN];
  logic [31:0] chain_tail;
  logic [7:0]  window [5][12];
  logic [7:0]  even_pixels [5][5];
  logic [7:0]  odd_pixels [5][5];

  logic        beat_codes;
  logic        beat_wide;
  logic [3:0]  code_row;
  logic        hold;
  logic [2:0]  write_left;
  logic [1:0]  write_word;
  logic [6:0]  write_addr;
  logic        fill;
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
    .ROW_BEATS   (3),
    .ROWS        (20),
    .COLUMN_BITS (2),
    .ROW_BITS    (5)
  ) u_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .tdata         (patch_tdata),
    .tvalid        (patch_tvalid),
    .tlast         (patch_tlast),
    .tready        (patch_tready),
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
          window[i][k] = chain[3*(4-i)+1][32+8*k +: 8];
        end
      end
      for (int k = 0; k < 8; k++) begin
        window[i][k+4] = chain[3*(4-i)][8*k +: 8];
      end
    end
  end

  // Select the two windows of the word being written
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      for (int k = 0; k < 5; k++) begin
        case (write_word)
          2'd0: begin
            even_pixels[i][k] = window[i][k];
            odd_pixels[i][k]  = window[i][k+1];
          end
          2'd1: begin
            even_pixels[i][k] = window[i][k+2];
            odd_pixels[i][k]  = window[i][k+3];
          end
          2'd2: begin
            even_pixels[i][k] = window[i][k+4];
            odd_pixels[i][k]  = window[i][k+5];
          end
          default: begin
            even_pixels[i][k] = window[i][k+6];
            odd_pixels[i][k]  = window[i][k+7];
          end
        endcase
      end
    end
  end

  // Classify the beat
  assign beat_codes = beat_valid & (beat_row >= 5'd4);
  assign beat_wide = beat_codes & (beat_column == 2'd1);
  assign code_row = 4'(beat_row - 5'd4);

  // Pace the beats. Since tready is registered, lower it after each cycle that may take a beat, and for two more cycles after a middle beat, which writes four words.
  assign ready_next = ~patch_tready & ~hold & ~beat_wide & ~frame_end & ~close_pending & ~patch_full[fill];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= beat_wide;
    end
  end

  // Word writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_left <= '0;
      write_word <= '0;
      write_addr <= '0;
    end else if (beat_codes) begin
      case (beat_column)
        2'd0: begin
          write_left <= 3'd2;
          write_word <= 2'd2;
          write_addr <= {code_row, 3'd0};
        end
        2'd1: begin
          write_left <= 3'd4;
          write_word <= 2'd0;
          write_addr <= {code_row, 3'd2};
        end
        default: begin
          write_left <= 3'd2;
          write_word <= 2'd0;
          write_addr <= {code_row, 3'd6};
        end
      endcase
    end else if (write_left != 3'd0) begin
      write_left <= write_left - 1'b1;
      write_word <= write_word + 1'b1;
      write_addr <= write_addr + 1'b1;
    end
  end

  // Compute two codes a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_wr_valid <= 1'b0;
      patch_wr_bank  <= 1'b0;
      patch_wr_addr  <= '0;
      patch_wr_data  <= '0;
    end else begin
      patch_wr_valid <= write_left != 3'd0;
      if (write_left != 3'd0) begin
        patch_wr_bank <= fill;
        patch_wr_addr <= write_addr;
        patch_wr_data <= {census(odd_pixels), census(even_pixels)};
      end
    end
  end

  // Close the frame once its last word is out
  assign closing = close_pending & (write_left == 3'd0);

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

  // Bank state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill        <= 1'b0;
      patch_full  <= '0;
      patch_error <= '0;
    end else begin
      if (closing) begin
        fill <= ~fill;
      end
      for (int b = 0; b < 2; b++) begin
        if (closing && fill == 1'(b)) begin
          patch_full[b]  <= 1'b1;
          patch_error[b] <= close_error;
        end else if (patch_release[b]) begin
          patch_full[b]  <= 1'b0;
          patch_error[b] <= 1'b0;
        end
      end
    end
  end

endmodule
