// Output stage

module imc_output #(
  parameter int H = 16,
  parameter int COLS = 4
) (
  input  logic                  clk_core,
  input  logic                  clk_s,
  input  logic                  rst_core,
  input  logic                  s_edge_next,

  // Lane output terms, in-phase then quadrature
  input  logic [H-1:0]          term_valid,
  input  logic [H-1:0][21:0]    term,

  // Frame tags from the last tap-bus column
  input  logic [COLS-1:0]       col_valid,
  input  logic [COLS-1:0][3:0]  col_word,
  input  logic [COLS-1:0]       col_emit,
  input  logic [COLS-1:0]       col_train,
  input  logic [COLS-1:0][7:0]  col_frame,

  input  logic [31:0]           out_bias,

  // Cancellation port
  output logic                  cancel_valid,
  output logic [15:0]           cancel_i,
  output logic [15:0]           cancel_q,

  // Prediction of a training frame, beside the cancellation sample
  output logic                  pred_valid,
  output logic [7:0]            pred_frame
);

  localparam int LANES = H / COLS;

  function automatic logic [15:0] sat16(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'h7fff;
    end else if (value < -22'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Sum the lane terms west to east, one register per column
  logic signed [26:0] chain [COLS];

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < COLS; k++) begin
      logic signed [26:0] column_sum;
      column_sum = (k == 0) ? 27'sd0 : chain[k-1];
      for (int j = 0; j < LANES; j++) begin
        column_sum = column_sum + 27'($signed(term[k*LANES + j]));
      end
      chain[k] <= column_sum;
    end
  end

  // Latch the tags of the frame that the last column is finishing
  logic       tag_emit;
  logic       tag_train;
  logic [7:0] tag_frame;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      tag_emit <= 1'b0;
    end else if (col_valid[COLS-1] && col_word[COLS-1] == 4'd11) begin
      tag_emit <= col_emit[COLS-1];
    end
  end

  always_ff @(posedge clk_core) begin
    if (col_valid[COLS-1] && col_word[COLS-1] == 4'd11) begin
      tag_train <= col_train[COLS-1];
      tag_frame <= col_frame[COLS-1];
    end
  end

  // Mark the in-phase and quadrature sums leaving the chain
  logic chain_i_valid;
  logic chain_q_valid;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      chain_i_valid <= 1'b0;
      chain_q_valid <= 1'b0;
    end else begin
      chain_i_valid <= term_valid[H-1];
      chain_q_valid <= chain_i_valid;
    end
  end

  // Add the output bias and saturate
  logic [15:0] result;

  assign result = chain_i_valid ? sat16(22'(chain[COLS-1] >>> 6) + 22'($signed(out_bias[15:0])))
                                : sat16(22'(chain[COLS-1] >>> 6) + 22'($signed(out_bias[31:16])));

  // Hold up to two samples until their output edge. Each entry counts the
  // clk_s edges after it is filled and is sent at the sixth, which is 14 clk_s
  // cycles after the frame's band-2 capture.
  logic       write_entry;
  logic [1:0] entry_i_load;
  logic [1:0] entry_q_load;
  logic [2:0] entry_count [2];
  logic       entry_train [2];
  logic [7:0] entry_frame [2];
  logic [15:0] entry_i [2];
  logic [15:0] entry_q [2];
  logic [1:0] entry_due;

  assign entry_i_load = {chain_i_valid & tag_emit & write_entry, chain_i_valid & tag_emit & !write_entry};
  assign entry_q_load = {chain_q_valid & tag_emit & write_entry, chain_q_valid & tag_emit & !write_entry};

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      write_entry <= 1'b0;
      entry_count[0] <= 3'd0;
      entry_count[1] <= 3'd0;
    end else begin
      if (chain_q_valid & tag_emit) begin
        write_entry <= !write_entry;
      end
      for (int e = 0; e < 2; e++) begin
        if (entry_q_load[e]) begin
          entry_count[e] <= 3'd6;
        end else if (s_edge_next && entry_count[e] != 3'd0) begin
          entry_count[e] <= entry_count[e] - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < 2; e++) begin
      if (entry_i_load[e]) begin
        entry_i[e] <= result;
        entry_train[e] <= tag_train;
        entry_frame[e] <= tag_frame;
      end
      if (entry_q_load[e]) begin
        entry_q[e] <= result;
      end
    end
  end

  assign entry_due[0] = (entry_count[0] == 3'd1);
  assign entry_due[1] = (entry_count[1] == 3'd1);

  // Cancellation port registers
  always_ff @(posedge clk_s) begin
    if (rst_core) begin
      cancel_valid <= 1'b0;
      pred_valid <= 1'b0;
    end else begin
      cancel_valid <= |entry_due;
      pred_valid <= entry_due[1] ? entry_train[1] : (entry_due[0] & entry_train[0]);
    end
  end

  always_ff @(posedge clk_s) begin
    cancel_i <= entry_due[1] ? entry_i[1] : entry_i[0];
    cancel_q <= entry_due[1] ? entry_q[1] : entry_q[0];
    pred_frame <= entry_due[1] ? entry_frame[1] : entry_frame[0];
  end

endmodule
