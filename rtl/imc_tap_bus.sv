// Tap broadcast to the lane columns

module imc_tap_bus #(
  parameter int COLS = 4
) (
  input  logic                  clk_core,
  input  logic                  rst_core,
  input  logic                  s_edge_next,

  input  logic                  frame_closed,
  input  logic [7:0]            frame_number,
  input  logic                  frame_emit,
  input  logic                  frame_train,
  input  logic [359:0]          frame_taps,
  input  logic                  active_bank,

  output logic [COLS-1:0]       col_valid,
  output logic [COLS-1:0][3:0]  col_word,
  output logic [COLS-1:0][29:0] col_data,
  output logic [COLS-1:0]       col_bank,
  output logic [COLS-1:0][7:0]  col_frame,
  output logic [COLS-1:0]       col_emit,
  output logic [COLS-1:0]       col_train
);

endmodule
