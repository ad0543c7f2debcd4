// Pending training store

module imc_train_pending #(
  parameter int H = 16,
  parameter int COLS = 4
) (
  input  logic                  clk_core,
  input  logic                  clk_half,

  // Frame tags from the tap bus
  input  logic [COLS-1:0]       col_valid,
  input  logic [COLS-1:0][3:0]  col_word,
  input  logic [COLS-1:0]       col_train,
  input  logic [COLS-1:0][7:0]  col_frame,

  // Activations and derivatives from the lanes
  input  logic [H-1:0]          act_valid,
  input  logic [H-1:0][7:0]     act,
  input  logic [H-1:0][7:0]     deriv,

  // Reads for an update
  input  logic                  read_low,
  input  logic                  read_high,
  input  logic [4:0]            read_slot,
  output logic [H-1:0][15:0]    pair
);

  localparam int LANES = H / COLS;

  // Each column fills one word of its own macro at the slot of the frame.
  // Columns of five lanes put the fifth lane in the upper half of the next
  // macro, one cycle before that macro's own column writes.
  logic [COLS-1:0]       tag_train;
  logic [COLS-1:0][4:0]  tag_slot;
  logic [COLS-1:0]       wen;
  logic [COLS-1:0][5:0]  waddr;
  logic [COLS-1:0][63:0] wdata;
  logic [COLS-1:0][63:0] wmask;
  logic [COLS-1:0]       ren;
  logic [COLS-1:0][5:0]  raddr;
  logic [COLS-1:0][63:0] rdata;
  logic [COLS-1:0][63:0] rdata_high;

  // Latch the tags of each column's frame at word 11
  always_ff @(posedge clk_core) begin
    for (int k = 0; k < COLS; k++) begin
      if (col_valid[k] && col_word[k] == 4'd11) begin
        tag_train[k] <= col_train[k];
        tag_slot[k] <= col_frame[k][7:3];
      end
    end
  end

  // Form the writes
  always_comb begin
    for (int k = 0; k < COLS; k++) begin
      int prior;
      prior = (k + COLS - 1) % COLS;
      wen[k] = act_valid[k*LANES] & tag_train[k];
      waddr[k] = {1'b0, tag_slot[k]};
      wdata[k] = '0;
      wmask[k] = '1;
      for (int j = 0; j < LANES && j < 4; j++) begin
        wdata[k][16*j +: 16] = {deriv[k*LANES + j], act[k*LANES + j]};
      end
      if (LANES > 4 && act_valid[prior*LANES] && tag_train[prior]) begin
        wen[k] = 1'b1;
        waddr[k] = {1'b1, tag_slot[prior]};
        wdata[k] = '0;
        wmask[k] = '0;
        wdata[k][16*prior +: 16] = {deriv[prior*LANES + LANES - 1], act[prior*LANES + LANES - 1]};
        wmask[k][16*prior +: 16] = '1;
      end
    end
  end

  // Read the upper half first, then the words that stay on the outputs
  always_comb begin
    for (int k = 0; k < COLS; k++) begin
      ren[k] = read_low | (read_high && LANES > 4);
      raddr[k] = {read_high, read_slot};
    end
  end

  if (LANES > 4) begin : g_high
    always_ff @(posedge clk_half) begin
      if (read_low) begin
        rdata_high <= rdata;
      end
    end
  end else begin : g_no_high
    assign rdata_high = '0;
  end

  for (genvar k = 0; k < COLS; k++) begin : g_macro
    imc_regfile_pending u_store (
      .wclk  (clk_core),
      .wen   (wen[k]),
      .waddr (waddr[k]),
      .wdata (wdata[k]),
      .wmask (wmask[k]),
      .rclk  (clk_half),
      .ren   (ren[k]),
      .raddr (raddr[k]),
      .rdata (rdata[k])
    );
  end

  // Hand each lane its pair
  always_comb begin
    for (int i = 0; i < H; i++) begin
      int k;
      int j;
      k = i / LANES;
      j = i % LANES;
      if (j < 4) begin
        pair[i] = rdata[k][16*j +: 16];
      end else begin
        pair[i] = rdata_high[(k + 1) % COLS][16*k +: 16];
      end
    end
  end

endmodule
