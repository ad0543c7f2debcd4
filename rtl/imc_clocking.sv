// Clock roots, dividers and reset synchronizers

module imc_clocking #(
  parameter int H = 16
) (
  input  logic         clk_pll,
  input  logic         aclk,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         align_strobe,
  input  logic         rst_n,
  input  logic         aresetn,
  input  logic         train_open,

  output logic         clk_core,
  output logic         clk_axi,
  output logic         clk_s_west,
  output logic         clk_s_east,
  output logic         clk_half_east,
  output logic         clk_train_east,
  output logic [H-1:0] clk_train_lane,
  output logic         rst_core,
  output logic         rst_axi,
  output logic         s_edge_next,
  output logic         half_edge_next
);

  // Select the root clocks
  imc_clock_mux u_mux_pll (
    .clk_func  (clk_pll),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_core)
  );

  imc_clock_mux u_mux_aclk (
    .clk_func  (aclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_axi)
  );

  // Synchronize and distribute the resets
  logic rst_n_sync;
  logic aresetn_sync;
  logic reset_stage;

  imc_sync u_sync_rst_n (
    .clk (clk_core),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  always_ff @(posedge clk_core) begin
    reset_stage <= ~rst_n_sync;
    rst_core <= reset_stage;
  end

  imc_sync u_sync_aresetn (
    .clk (clk_axi),
    .d   (aresetn),
    .q   (aresetn_sync)
  );

  assign rst_axi = ~aresetn_sync;

  // Count the clk_pll phase
  // The counter, the strobe register and the enables have no reset, because only
  // the strobe may set the phase that the neighbors share.
  logic       strobe_q;
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic [1:0] s_edge_history;
  logic       s_enable_next;
  logic       half_enable_next;
  logic       train_enable_next;

  assign phase_next = strobe_q ? 2'd1 : phase + 2'd1;

  // Skip an edge of the new phase that comes less than one period after the last
  // rising edge, so that a strobe only stretches the divided clocks.
  assign s_enable_next = (phase_next == 2'd3) & ~s_edge_next & ~s_edge_history[0] & ~s_edge_history[1];
  assign half_enable_next = phase_next[0] & ~half_edge_next;

  // Open the training gates for every edge at which rst_core is sampled high, so
  // that the flops behind them see their reset. reset_stage is rst_core one edge early.
  assign train_enable_next = half_enable_next & (train_open | reset_stage);

  always_ff @(posedge clk_core) begin
    strobe_q <= align_strobe;
    phase <= phase_next;
    s_edge_next <= s_enable_next;
    half_edge_next <= half_enable_next;
    s_edge_history <= {s_edge_history[0], s_edge_next};
  end

  // Gate clk_s
  logic s_west_enable;
  logic s_east_enable;

  always_ff @(posedge clk_core) begin
    s_west_enable <= s_enable_next;
    s_east_enable <= s_enable_next;
  end

  imc_clock_gate u_gate_s_west (
    .clk       (clk_core),
    .enable    (s_west_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_s_west)
  );

  imc_clock_gate u_gate_s_east (
    .clk       (clk_core),
    .enable    (s_east_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_s_east)
  );

  // Gate the free clk_half
  logic half_east_enable;

  always_ff @(posedge clk_core) begin
    half_east_enable <= half_enable_next;
  end

  imc_clock_gate u_gate_half_east (
    .clk       (clk_core),
    .enable    (half_east_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_half_east)
  );

  // Gate the training clk_half
  logic train_east_enable;

  always_ff @(posedge clk_core) begin
    train_east_enable <= train_enable_next;
  end

  imc_clock_gate u_gate_train_east (
    .clk       (clk_core),
    .enable    (train_east_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_train_east)
  );

  for (genvar i = 0; i < H; i++) begin : g_lane
    logic train_enable;

    always_ff @(posedge clk_core) begin
      train_enable <= train_enable_next;
    end

    imc_clock_gate u_gate_train (
      .clk       (clk_core),
      .enable    (train_enable),
      .scan_en   (scan_en),
      .gated_clk (clk_train_lane[i])
    );
  end

endmodule
