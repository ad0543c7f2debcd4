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
  input  logic                  cancel_enable,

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

  // Latch whether the frame that the last column is finishing emits
  logic tag_emit;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      tag_emit <= 1'b0;
    end else if (col_valid[COLS-1] && col_word[COLS-1] == 4'd11) begin
      tag_emit <= col_emit[COLS-1];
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

  // Count clk_s edges, and keep those of the last few clk_pll edges
  localparam int SPAN = 7 + COLS;

  logic [3:0]      s_count;
  logic [SPAN-1:0] s_history;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      s_count <= 4'd0;
    end else begin
      s_count <= s_count + 4'(s_edge_next);
    end
  end

  always_ff @(posedge clk_core) begin
    s_history <= {s_history[SPAN-2:0], s_edge_next};
  end

  // Output buffer
  // An entry is opened when word 0 of the frame reaches the last column at
  // C+SPAN, and it is sent at the 14th clk_s edge after C, which a strobe can
  // push back. Frames close at least three clk_s cycles apart, so no more than
  // five entries are ever open, whatever the strobes do.
  localparam int ENTRIES = 5;

  function automatic logic [2:0] next_entry(input logic [2:0] index);
    return (index == 3'(ENTRIES - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  logic               open_now;
  logic [3:0]         edges_after_close;
  logic [3:0]         open_send_count;
  logic               fill_i;
  logic               fill_q;
  logic               send_now;
  logic [2:0]         open_index;
  logic [2:0]         fill_index;
  logic [2:0]         send_index;
  logic [ENTRIES-1:0] entry_open;
  logic [3:0]         entry_send_count [ENTRIES];
  logic               entry_train [ENTRIES];
  logic [7:0]         entry_frame [ENTRIES];
  logic [15:0]        entry_i [ENTRIES];
  logic [15:0]        entry_q [ENTRIES];

  // Find the output edge from the clk_s edges at C+1 to C+SPAN
  assign open_now = col_valid[COLS-1] && col_word[COLS-1] == 4'd0 && col_emit[COLS-1];

  always_comb begin
    edges_after_close = 4'd0;
    for (int e = 0; e < SPAN; e++) begin
      edges_after_close = edges_after_close + 4'(s_history[e]);
    end
  end

  assign open_send_count = s_count + 4'd13 - edges_after_close;

  assign fill_i = chain_i_valid & tag_emit;
  assign fill_q = chain_q_valid & tag_emit;

  // Send the oldest entry when s_count shows that the next clk_s edge is its own
  assign send_now = entry_open[send_index] && (s_count == entry_send_count[send_index]);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      entry_open <= '0;
      open_index <= 3'd0;
      fill_index <= 3'd0;
      send_index <= 3'd0;
    end else begin
      if (s_edge_next && send_now) begin
        entry_open[send_index] <= 1'b0;
        send_index <= next_entry(send_index);
      end
      if (open_now) begin
        entry_open[open_index] <= 1'b1;
        open_index <= next_entry(open_index);
      end
      if (fill_q) begin
        fill_index <= next_entry(fill_index);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (open_now) begin
      entry_send_count[open_index] <= open_send_count;
      entry_train[open_index] <= col_train[COLS-1];
      entry_frame[open_index] <= col_frame[COLS-1];
    end
    if (fill_i) begin
      entry_i[fill_index] <= result;
    end
    if (fill_q) begin
      entry_q[fill_index] <= result;
    end
  end

  // Check that no entry is reused or filled after it has been sent
  always_ff @(posedge clk_core) begin
    if (!rst_core && open_now) begin
      assert (!entry_open[open_index] || (s_edge_next && send_now && send_index == open_index));
    end
    if (!rst_core && fill_q) begin
      assert (entry_open[fill_index]);
    end
  end

  // Cancellation port registers
  always_ff @(posedge clk_s) begin
    if (rst_core) begin
      cancel_valid <= 1'b0;
      pred_valid <= 1'b0;
    end else begin
      cancel_valid <= send_now & cancel_enable;
      pred_valid <= send_now & entry_train[send_index];
    end
  end

  always_ff @(posedge clk_s) begin
    cancel_i <= entry_i[send_index];
    cancel_q <= entry_q[send_index];
    pred_frame <= entry_frame[send_index];
  end

endmodule
