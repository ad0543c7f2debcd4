// Observation capture and frame count

module imc_train_observe (
  input  logic        clk_s,
  input  logic        rst_core,

  input  logic        rx_valid,
  input  logic [15:0] rx_i,
  input  logic [15:0] rx_q,
  input  logic        frame_closed,

  output logic        rx_toggle,
  output logic [15:0] rx_i_q,
  output logic [15:0] rx_q_q,
  output logic        beat_taken,
  output logic [7:0]  closed_count
);

  logic rx_valid_q;

  // Flip the toggle on every captured beat, and note whether a beat came since the last close
  always_ff @(posedge clk_s) begin
    if (rst_core) begin
      rx_valid_q <= 1'b0;
      rx_toggle <= 1'b0;
      beat_taken <= 1'b0;
      closed_count <= 8'd0;
    end else begin
      rx_valid_q <= rx_valid;
      rx_toggle <= rx_toggle ^ rx_valid;
      beat_taken <= frame_closed ? rx_valid_q : (beat_taken | rx_valid_q);
      if (frame_closed && closed_count != 8'd255) begin
        closed_count <= closed_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk_s) begin
    if (rx_valid) begin
      rx_i_q <= rx_i;
      rx_q_q <= rx_q;
    end
  end

endmodule
