// Column tap delay

module imc_tap_delay (
  input  logic        clk_core,
  input  logic [29:0] col_data,
  output logic [29:0] taps_2
);

  // Delay the taps by the two cycles of the copy read and its register
  logic [29:0] taps_1;

  always_ff @(posedge clk_core) begin
    taps_1 <= col_data;
    taps_2 <= taps_1;
  end

endmodule
