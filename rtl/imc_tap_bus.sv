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

  localparam int WORDS = 12;

  // Detect a frame close
  // frame_closed rises at the clk_s edge C, so a clk_pll flop sees it first at C+1,
  // in the one cycle that follows a clk_s edge.
  logic s_edge_last;
  logic close_seen;

  always_ff @(posedge clk_core) begin
    s_edge_last <= s_edge_next;
  end

  assign close_seen = frame_closed & s_edge_last;

  // Delay the launch
  // Count from C+1 so that word 0 leaves at C+8, four clk_pll cycles after the
  // frame tap register is loaded.
  logic       waiting;
  logic [2:0] wait_count;
  logic       launch;

  assign launch = waiting & (wait_count == 3'd0);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      waiting <= 1'b0;
    end else if (close_seen) begin
      waiting <= 1'b1;
    end else if (launch) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (close_seen) begin
      wait_count <= 3'd6;
    end else if (waiting) begin
      wait_count <= wait_count - 3'd1;
    end
  end

  // Issue the words
  // Word 0 comes straight from frame_taps. Words 1 to 11 are copied at the same
  // edge, because the next frame can reload frame_taps before word 11 leaves.
  logic              sending;
  logic [3:0]        next_word;
  logic [29:0]       word_copy [1:WORDS-1];

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      sending <= 1'b0;
    end else if (launch) begin
      sending <= 1'b1;
    end else if (next_word == 4'(WORDS - 1)) begin
      sending <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (launch) begin
      next_word <= 4'd1;
    end else if (sending) begin
      next_word <= next_word + 4'd1;
    end
  end

  for (genvar c = 1; c < WORDS; c++) begin : g_copy
    always_ff @(posedge clk_core) begin
      if (launch) begin
        word_copy[c] <= frame_taps[30*c +: 30];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      col_valid[0] <= 1'b0;
    end else begin
      col_valid[0] <= launch | sending;
    end
  end

  always_ff @(posedge clk_core) begin
    if (launch) begin
      col_word[0] <= 4'd0;
      col_data[0] <= frame_taps[29:0];
      col_bank[0] <= active_bank;
      col_frame[0] <= frame_number;
      col_emit[0] <= frame_emit;
      col_train[0] <= frame_train;
    end else if (sending) begin
      col_word[0] <= next_word;
      col_data[0] <= word_copy[next_word];
    end
  end

  // Pass the words along the columns
  for (genvar k = 1; k < COLS; k++) begin : g_column
    always_ff @(posedge clk_core) begin
      if (rst_core) begin
        col_valid[k] <= 1'b0;
      end else begin
        col_valid[k] <= col_valid[k-1];
      end
    end

    always_ff @(posedge clk_core) begin
      col_word[k] <= col_word[k-1];
      col_data[k] <= col_data[k-1];
      col_bank[k] <= col_bank[k-1];
      col_frame[k] <= col_frame[k-1];
      col_emit[k] <= col_emit[k-1];
      col_train[k] <= col_train[k-1];
    end
  end

endmodule
