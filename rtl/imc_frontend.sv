// Transmit capture, taps and history

module imc_frontend (
  input  logic         clk_core,
  input  logic         clk_s,
  input  logic         rst_core,
  input  logic         s_edge_next,

  input  logic         tx_valid,
  input  logic [1:0]   tx_band,
  input  logic [15:0]  tx_i,
  input  logic [15:0]  tx_q,

  output logic         frame_closed,
  output logic [7:0]   frame_number,
  output logic         frame_emit,
  output logic         frame_train,
  output logic [359:0] frame_taps,

  input  logic         fetch_req,
  input  logic [7:0]   fetch_frame,
  output logic         fetch_done,
  output logic [359:0] fetch_taps
);

endmodule
