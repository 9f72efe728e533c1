// Result queue of the 150 MHz grade with its result word seen only while
// result_valid is 1, as the port's receiver takes it
module lmm_result_valid_env (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  input  logic [63:0] res_data,
  output logic        res_full,
  output logic [63:0] result_seen,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [7:0]  result_gray,
  output logic        result_empty
);

  logic [63:0] result_data;

  lmm_result_queue u_result_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_full    (res_full),
    .result_data (result_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_gray (result_gray),
    .result_empty(result_empty)
  );

  assign result_seen = result_valid ? result_data : '0;

endmodule
