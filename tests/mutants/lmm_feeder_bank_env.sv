// Feeders with the read port of the banks
module lmm_feeder_bank_env #(
  parameter bit HOLD_COMMANDS = 1'b1,
  parameter bit HOLD_WRITES = 1'b1,
  parameter bit REFERENCE = 1'b1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              stall,
  input  logic              patch_wr_valid,
  input  logic              patch_wr_bank,
  input  logic [6:0]        patch_wr_addr,
  input  logic [47:0]       patch_wr_data,
  input  logic              map_wr_valid,
  input  logic [1:0]        map_wr_pair,
  input  logic [7:0]        map_wr_addr,
  input  logic [95:0]       map_wr_data,
  input  logic              rd_map_valid,
  input  logic [6:0]        rd_map_row,
  input  logic [4:0]        rd_map_word,
  input  logic              rd_map_odd,
  input  logic              rd_patch_valid,
  input  logic              rd_patch_bank,
  input  logic [6:0]        rd_patch_addr,
  input  logic              rd_patch_swap,
  input  logic              rd_patch_pass_start,
  input  logic              rd_patch_pass_end,
  input  logic              rd_patch_search_start,
  input  logic              rd_patch_search_end,
  output logic [3:0]        map_valid,
  output logic [3:0]        map_odd,
  output logic [3:0][95:0]  map_code,
  output logic              patch_valid,
  output logic [47:0]       patch_code,
  output logic              patch_swap,
  output logic              patch_pass_start,
  output logic              patch_pass_end,
  output logic              patch_search_start,
  output logic              patch_search_end
);

  logic       core_rst_n;
  logic       released;
  logic       read_held;
  logic [1:0] bank_busy;
  logic       write_held;

  // Reset the feeders through the core's reset synchronizer, as in the top
  lmm_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  // Hold the stall, the read commands and the census writes at 0 during the
  // reset. In the top they come from registers of the sequencer and the
  // census that the same reset clears.
  assign released = core_rst_n | !HOLD_COMMANDS;

  assign read_held = rd_patch_valid & released;

  // Hold a census write to a patch bank that a read is on its way through.
  // In the top the census writes only a bank that the sequencer has
  // released, which it does after the last read of the bank has reached
  // the capture register.
  for (genvar b = 0; b < 2; b++) begin : g_busy
    assign bank_busy[b] = (read_held && rd_patch_bank == 1'(b))
                          || (u_feeder.patch_valid_s0 && u_feeder.patch_bank_s0 == 1'(b))
                          || (u_feeder.patch_valid_sram && u_feeder.patch_bank_sram == 1'(b));
  end

  assign write_held = patch_wr_valid & released & !(HOLD_WRITES & bank_busy[patch_wr_bank]);

  lmm_feeder u_feeder (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (1'b0),
    .stall                 (stall & released),
    .patch_wr_valid        (write_held),
    .patch_wr_bank         (patch_wr_bank),
    .patch_wr_addr         (patch_wr_addr),
    .patch_wr_data         (patch_wr_data),
    .map_wr_valid          (map_wr_valid & released),
    .map_wr_pair           (map_wr_pair),
    .map_wr_addr           (map_wr_addr),
    .map_wr_data           (map_wr_data),
    .rd_map_valid          (rd_map_valid & released),
    .rd_map_row            (rd_map_row),
    .rd_map_word           (rd_map_word),
    .rd_map_odd            (rd_map_odd),
    .rd_patch_valid        (read_held),
    .rd_patch_bank         (rd_patch_bank),
    .rd_patch_addr         (rd_patch_addr),
    .rd_patch_swap         (rd_patch_swap),
    .rd_patch_pass_start   (rd_patch_pass_start),
    .rd_patch_pass_end     (rd_patch_pass_end),
    .rd_patch_search_start (rd_patch_search_start),
    .rd_patch_search_end   (rd_patch_search_end),
    .map_valid             (map_valid),
    .map_odd               (map_odd),
    .map_code              (map_code),
    .patch_valid           (patch_valid),
    .patch_code            (patch_code),
    .patch_swap            (patch_swap),
    .patch_pass_start      (patch_pass_start),
    .patch_pass_end        (patch_pass_end),
    .patch_search_start    (patch_search_start),
    .patch_search_end      (patch_search_end)
  );

  // Induction lemmas
  // As in the tile's environments, a signal that a mutant may change stays
  // out of the compared set, and the lemmas below state when it must agree.
  logic [1:0] read_seen;
  logic [1:0] captured;
  logic [1:0] bank_holds;

  // Note each patch bank's first read and first capture since the reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_seen <= '0;
      captured  <= '0;
    end else begin
      read_seen <= read_seen | u_feeder.patch_read_pin;
      if (!u_feeder.stall) begin
        captured <= captured | u_feeder.patch_read_sram;
      end
    end
  end

  (* keep *) logic [1:0]       lemma_read_s0;
  (* keep *) logic [1:0]       lemma_read_pin;
  (* keep *) logic [1:0]       lemma_enable;
  (* keep *) logic [1:0][47:0] lemma_rdata;
  (* keep *) logic [1:0][47:0] lemma_capture;
  (* keep *) logic             invariant_holds;

  // The read register agrees from the first edge of the reset on, and a
  // bank's output from its first read after the reset
  assign lemma_read_s0  = core_rst_n ? u_feeder.patch_read_s0 : '0;
  assign lemma_read_pin = core_rst_n ? u_feeder.patch_read_pin : '0;
  assign lemma_enable   = core_rst_n ? u_feeder.patch_enable : '0;
  assign lemma_rdata[0] = read_seen[0] ? u_feeder.patch_rdata[0] : '0;
  assign lemma_rdata[1] = read_seen[1] ? u_feeder.patch_rdata[1] : '0;

  // A capture register agrees from its first capture after the reset
  assign lemma_capture[0] = captured[0] ? u_feeder.patch_capture_s1[0] : '0;
  assign lemma_capture[1] = captured[1] ? u_feeder.patch_capture_s1[1] : '0;

  // The reference reads no bank during the reset and captures only after a
  // read, a capture register holds the bank's output until the next read,
  // and with the writes held every read in flight reaches the capture
  // register
  for (genvar b = 0; b < 2; b++) begin : g_invariant
    assign bank_holds[b] = (read_seen[b] || !u_feeder.patch_read_sram[b])
        && (!captured[b] || u_feeder.patch_read_sram[b]
            || u_feeder.patch_capture_s1[b] == u_feeder.patch_rdata[b])
        && (!HOLD_WRITES || (
            (!(u_feeder.patch_valid_s0 && u_feeder.patch_bank_s0 == 1'(b)) || u_feeder.patch_read_s0[b])
            && (!(u_feeder.patch_valid_sram && u_feeder.patch_bank_sram == 1'(b)) || u_feeder.patch_read_sram[b])
            && (!(u_feeder.patch_valid_s1 && u_feeder.patch_bank_s1 == 1'(b)) || captured[b])));
  end

  assign invariant_holds = !REFERENCE || ((core_rst_n || u_feeder.patch_read_pin == '0) && &bank_holds);

endmodule

// Bank model of the proof
// The output changes only on a read, to a word that the proof leaves free
// and gives both designs alike.
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  (* keep *) logic [47:0] read_value;
  logic [47:0] dout;

  // Latch the read word
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      dout <= read_value;
    end
  end

  assign A_DOUT = dout;

endmodule
