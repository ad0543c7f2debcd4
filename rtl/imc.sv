// Gondalen-IMC top

module imc #(
  parameter int H = 12
) (
  input  logic        clk_pll,
  input  logic        rst_n,
  input  logic        align_strobe,

  input  logic        tx_valid,
  input  logic [1:0]  tx_band,
  input  logic [15:0] tx_i,
  input  logic [15:0] tx_q,

  input  logic        rx_valid,
  input  logic [15:0] rx_i,
  input  logic [15:0] rx_q,

  output logic        cancel_valid,
  output logic [15:0] cancel_i,
  output logic [15:0] cancel_q,

  input  logic        aclk,
  input  logic        aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int COLS = 4;

  // Clocks and resets
  logic         clk_core;
  logic         clk_axi;
  logic         clk_s_west;
  logic         clk_s_east;
  logic         clk_half_east;
  logic         clk_train_east;
  logic [H-1:0] clk_train_lane;
  logic         rst_core;
  logic         rst_axi;
  logic         s_edge_next;
  logic         half_edge_next;
  logic         train_open;

  // Frames from the front end
  logic         frame_closed;
  logic [7:0]   frame_number;
  logic         frame_emit;
  logic         frame_train;
  logic [359:0] frame_taps;

  // Tap fetch for training
  logic         fetch_req;
  logic [7:0]   fetch_frame;
  logic         fetch_done;
  logic [359:0] fetch_taps;

  // Tap bus columns
  logic [COLS-1:0]       col_valid;
  logic [COLS-1:0][3:0]  col_word;
  logic [COLS-1:0][29:0] col_data;
  logic [COLS-1:0]       col_bank;
  logic [COLS-1:0][7:0]  col_frame;
  logic [COLS-1:0]       col_emit;
  logic [COLS-1:0]       col_train;
  logic                  active_bank;

  // Register requests in the clk_half domain
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_done;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic         core_ready;

  imc_clocking #(.H(H)) u_clocking (
    .clk_pll        (clk_pll),
    .aclk           (aclk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .align_strobe   (align_strobe),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .train_open     (train_open),
    .clk_core       (clk_core),
    .clk_axi        (clk_axi),
    .clk_s_west     (clk_s_west),
    .clk_s_east     (clk_s_east),
    .clk_half_east  (clk_half_east),
    .clk_train_east (clk_train_east),
    .clk_train_lane (clk_train_lane),
    .rst_core       (rst_core),
    .rst_axi        (rst_axi),
    .s_edge_next    (s_edge_next),
    .half_edge_next (half_edge_next)
  );

  imc_frontend u_frontend (
    .clk_core     (clk_core),
    .clk_s        (clk_s_west),
    .rst_core     (rst_core),
    .s_edge_next  (s_edge_next),
    .tx_valid     (tx_valid),
    .tx_band      (tx_band),
    .tx_i         (tx_i),
    .tx_q         (tx_q),
    .frame_closed (frame_closed),
    .frame_number (frame_number),
    .frame_emit   (frame_emit),
    .frame_train  (frame_train),
    .frame_taps   (frame_taps),
    .fetch_req    (fetch_req),
    .fetch_frame  (fetch_frame),
    .fetch_done   (fetch_done),
    .fetch_taps   (fetch_taps)
  );

  imc_tap_bus #(.COLS(COLS)) u_tap_bus (
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .s_edge_next  (s_edge_next),
    .frame_closed (frame_closed),
    .frame_number (frame_number),
    .frame_emit   (frame_emit),
    .frame_train  (frame_train),
    .frame_taps   (frame_taps),
    .active_bank  (active_bank),
    .col_valid    (col_valid),
    .col_word     (col_word),
    .col_data     (col_data),
    .col_bank     (col_bank),
    .col_frame    (col_frame),
    .col_emit     (col_emit),
    .col_train    (col_train)
  );

  imc_axi u_axi (
    .clk_axi       (clk_axi),
    .rst_axi       (rst_axi),
    .clk_half      (clk_half_east),
    .rst_core      (rst_core),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .core_ready    (core_ready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error)
  );

  // Lanes, output stage and training engine
  localparam int LANES = H / COLS;

  logic [COLS-1:0][29:0] col_taps;
  logic [H-1:0]          act_valid;
  logic [H-1:0][7:0]     act;
  logic [H-1:0][7:0]     deriv;
  logic [H-1:0]          term_valid;
  logic [H-1:0][21:0]    term;
  logic [H-1:0][15:0]    pending_pair;
  logic [H-1:0][45:0]    read_word;
  logic [H-1:0]          parity_bad;

  logic                  pred_valid;
  logic [7:0]            pred_frame;
  logic [31:0]           out_bias;
  logic                  cancel_enable;

  // Training commands broadcast to every lane slice
  logic                  cmd_master_read;
  logic                  cmd_master_write;
  logic [3:0]            cmd_master_addr;
  logic                  cmd_access;
  logic [4:0]            cmd_lane;
  logic                  cmd_copy_write;
  logic [4:0]            cmd_copy_addr;
  logic [1:0]            cmd_lanereg_write;
  logic                  cmd_restore;
  logic                  cmd_load_word12;
  logic                  cmd_load_delta;
  logic [1:0]            cmd_phase;
  logic                  cmd_use_word12;
  logic [9:0]            error_i;
  logic [9:0]            error_q;
  logic [29:0]           tap_word;
  logic [3:0]            step;
  logic [31:0]           access_wdata;
  logic                  access_half;
  logic                  access_inject;

  for (genvar k = 0; k < COLS; k++) begin : g_column
    imc_tap_delay u_tap_delay (
      .clk_core (clk_core),
      .col_data (col_data[k]),
      .taps_2   (col_taps[k])
    );
  end

  for (genvar i = 0; i < H; i++) begin : g_lane
    imc_lane #(.LANE(i)) u_lane (
      .clk_core          (clk_core),
      .clk_train         (clk_train_lane[i]),
      .rst_core          (rst_core),
      .col_valid         (col_valid[i / LANES]),
      .col_word          (col_word[i / LANES]),
      .col_bank          (col_bank[i / LANES]),
      .col_taps          (col_taps[i / LANES]),
      .act_valid         (act_valid[i]),
      .act               (act[i]),
      .deriv             (deriv[i]),
      .term_valid        (term_valid[i]),
      .term              (term[i]),
      .cmd_master_read   (cmd_master_read),
      .cmd_master_write  (cmd_master_write),
      .cmd_master_addr   (cmd_master_addr),
      .cmd_access        (cmd_access),
      .cmd_lane          (cmd_lane),
      .cmd_copy_write    (cmd_copy_write),
      .cmd_copy_addr     (cmd_copy_addr),
      .cmd_lanereg_write (cmd_lanereg_write),
      .cmd_restore       (cmd_restore),
      .cmd_load_word12   (cmd_load_word12),
      .cmd_load_delta    (cmd_load_delta),
      .cmd_phase         (cmd_phase),
      .cmd_use_word12    (cmd_use_word12),
      .error_i           (error_i),
      .error_q           (error_q),
      .tap_word          (tap_word),
      .step              (step),
      .access_wdata      (access_wdata),
      .access_half       (access_half),
      .access_inject     (access_inject),
      .pending_act       (pending_pair[i][7:0]),
      .pending_deriv     (pending_pair[i][15:8]),
      .read_word         (read_word[i]),
      .parity_bad        (parity_bad[i])
    );
  end

  imc_output #(.H(H), .COLS(COLS)) u_output (
    .clk_core      (clk_core),
    .clk_s         (clk_s_east),
    .rst_core      (rst_core),
    .s_edge_next   (s_edge_next),
    .term_valid    (term_valid),
    .term          (term),
    .col_valid     (col_valid),
    .col_word      (col_word),
    .col_emit      (col_emit),
    .col_train     (col_train),
    .col_frame     (col_frame),
    .out_bias      (out_bias),
    .cancel_enable (cancel_enable),
    .cancel_valid  (cancel_valid),
    .cancel_i      (cancel_i),
    .cancel_q      (cancel_q),
    .pred_valid    (pred_valid),
    .pred_frame    (pred_frame)
  );

  imc_training #(.H(H), .COLS(COLS)) u_training (
    .clk_core          (clk_core),
    .clk_half          (clk_half_east),
    .clk_train         (clk_train_east),
    .clk_s             (clk_s_east),
    .rst_core          (rst_core),
    .rx_valid          (rx_valid),
    .rx_i              (rx_i),
    .rx_q              (rx_q),
    .frame_closed      (frame_closed),
    .frame_number      (frame_number),
    .fetch_req         (fetch_req),
    .fetch_frame       (fetch_frame),
    .fetch_done        (fetch_done),
    .fetch_taps        (fetch_taps),
    .pred_valid        (pred_valid),
    .pred_frame        (pred_frame),
    .pred_i            (cancel_i),
    .pred_q            (cancel_q),
    .col_valid         (col_valid),
    .col_word          (col_word),
    .col_train         (col_train),
    .col_frame         (col_frame),
    .act_valid         (act_valid),
    .act               (act),
    .deriv             (deriv),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_done          (reg_done),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .core_ready        (core_ready),
    .train_open        (train_open),
    .active_bank       (active_bank),
    .out_bias          (out_bias),
    .cancel_enable     (cancel_enable),
    .cmd_master_read   (cmd_master_read),
    .cmd_master_write  (cmd_master_write),
    .cmd_master_addr   (cmd_master_addr),
    .cmd_access        (cmd_access),
    .cmd_lane          (cmd_lane),
    .cmd_copy_write    (cmd_copy_write),
    .cmd_copy_addr     (cmd_copy_addr),
    .cmd_lanereg_write (cmd_lanereg_write),
    .cmd_restore       (cmd_restore),
    .cmd_load_word12   (cmd_load_word12),
    .cmd_load_delta    (cmd_load_delta),
    .cmd_phase         (cmd_phase),
    .cmd_use_word12    (cmd_use_word12),
    .error_i           (error_i),
    .error_q           (error_q),
    .tap_word          (tap_word),
    .step              (step),
    .access_wdata      (access_wdata),
    .access_half       (access_half),
    .access_inject     (access_inject),
    .pending_pair      (pending_pair),
    .parity_bad        (parity_bad),
    .read_word         (read_word)
  );

  // Scan outputs are driven by the chains stitched after placement
  assign scan_out = '0;

endmodule
