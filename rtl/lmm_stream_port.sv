// Pixel stream port
module lmm_stream_port #(
  parameter int unsigned ROW_BEATS = 3,
  parameter int unsigned ROWS = 20,
  parameter int unsigned COLUMN_BITS = 2,
  parameter int unsigned ROW_BITS = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [63:0]            tdata,
  input  logic                   tvalid,
  input  logic                   tlast,
  output logic                   tready,

  input  logic                   ready_next,
  output logic                   beat_valid,
  output logic [63:0]            beat_data,
  output logic [COLUMN_BITS-1:0] beat_column,
  output logic [ROW_BITS-1:0]    beat_row,
  output logic                   frame_end,
  output logic                   frame_error,
  output logic                   frame_discard
);

  localparam logic [COLUMN_BITS-1:0] LAST_COLUMN = COLUMN_BITS'(ROW_BEATS - 1);
  localparam logic [ROW_BITS-1:0] LAST_ROW = ROW_BITS'(ROWS - 1);

  logic [63:0]            data_q;
  logic                   valid_q;
  logic                   last_q;
  logic                   ready_q;
  logic                   accepted;
  logic                   at_last_beat;
  logic [COLUMN_BITS-1:0] column;
  logic [ROW_BITS-1:0]    row;
  logic                   dropping;
  logic                   first_frame;

  // Capture the pins and the driven tready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q  <= '0;
      valid_q <= 1'b0;
      last_q  <= 1'b0;
      ready_q <= 1'b0;
      tready  <= 1'b0;
    end else begin
      data_q  <= tdata;
      valid_q <= tvalid;
      last_q  <= tlast;
      ready_q <= tready;
      tready  <= ready_next;
    end
  end

  // Qualify the beat
  assign accepted = valid_q & ready_q;
  assign at_last_beat = (row == LAST_ROW) & (column == LAST_COLUMN);

  // Frame position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column      <= '0;
      row         <= '0;
      dropping    <= 1'b0;
      first_frame <= 1'b1;
    end else if (accepted) begin
      if (last_q) begin
        column      <= '0;
        row         <= '0;
        dropping    <= 1'b0;
        first_frame <= 1'b0;
      end else if (!dropping && at_last_beat) begin
        column   <= '0;
        row      <= '0;
        dropping <= 1'b1;
      end else if (!dropping && column == LAST_COLUMN) begin
        column <= '0;
        row    <= row + 1'b1;
      end else if (!dropping) begin
        column <= column + 1'b1;
      end
    end
  end

  // Beat and frame events. The dropped beats of a late frame stand at position 0, so they write no codes and the frame ends flagged.
  assign beat_valid = accepted;
  assign beat_data = data_q;
  assign beat_column = column;
  assign beat_row = row;
  assign frame_end = accepted & last_q;
  assign frame_error = ~at_last_beat;

  // Drop a first frame that ends early, since it is the tail of a frame cut by the reset
  assign frame_discard = first_frame & ~dropping & ~at_last_beat;

endmodule
